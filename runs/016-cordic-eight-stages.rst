Run 016: the CORDIC in eight stages
===================================

With the rebuffer chains removed (commit ``e48f892``, clean clone, 8
threads) the tree stage met its margin, but global routing still missed
by 0.9 ns, again only on the CORDIC's output registers:

.. code-block:: text

   flow: removing 67 rebuffer cells in chains of three or more
   flow: 4_cts, slow corner: setup 0.192 ns, hold 0.056 ns
   flow: removing 119 rebuffer cells in chains of three or more
   flow: 5_1_global_route, slow corner: setup -0.901 ns, hold 0.204 ns

On the global-route database with placement parasitics the worst of these
paths (``g_stage[5].g_register.q[60]``, the rotate flag, to
``out_sin[12]``) met by 0.20 ns, so the routed estimate added 1.1 ns. The
path itself had 48 levels, 7.3 ns from the clock pin: the direction of
micro-rotation 12 from the flag, the select of both directions, the
18-bit adder, the direction of the folded micro-rotation 13 from that
adder's sign, a 6-bit add of the low bits and the 16-bit rounding adder
with saturation. At 8.138 ns, with 0.25 ns of uncertainty, 0.33 ns of
setup and 0.29 ns by which the stage register's clock arrived after the
output register's, that stage could not close once routed.

Commit ``a8c11e4`` gives the CORDIC an eighth stage: micro-rotation 12
alone in the seventh, and only the rounding in the eighth. The results
are bit-exact as before (twelve bench runs pass), and the decision
latency grows from 1,120 to 1,122 cycles against at most 1,475. Its flow
(clean clone, 6 threads, the same scripts):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seven stages (``e48f892``)
     - Eight stages (``a8c11e4``)
   * - placement, WNS slow
     - +0.060 ns, 62,477 cells, 51.0%
     - +0.106 ns, 62,901 cells, 51.1%
   * - first tree, WNS slow
     - -0.601 ns
     - -0.291 ns
   * - after the tree, setup slow / hold fast
     - +0.192 / +0.040 ns
     - +0.255 / +0.042 ns
   * - global route, setup slow / hold fast
     - -0.901 / +0.061 ns, TNS -26.8 ns
     - +0.151 / +0.059 ns, TNS 0
   * - cells, utilization at global route
     - 68,540, 53.5%
     - 68,393, 53.3%

Global routing had no overflow in either. The seven-stage run had reached
0 violations in detailed routing when it was stopped; the eight-stage run
went on to detailed routing (run 017). All figures before extraction use
the flow's estimated parasitics and are estimates.
