Run 022: the 2:1 outline, the stage setup margin and the memory hold margin
===========================================================================

Three changes to the flow were tried together after run 019, first on the
RTL of ``4cdfffe`` up to global routing, then on the fixed reset RTL
(commit ``e1e49aa``) to the routed database in the repeat pair of run 023.

Outline
-------

Up to run 019 the core was sized from the cell area of each run, and the
north row of three memories set its width, which gave a die of 1.84:1.
That row sets the least width, not the most. The floorplan now takes the
frozen outline as constants (``FLOW_CORE_WIDTH`` 2,656.32 um,
``FLOW_CORE_HEIGHT`` 1,315.44 um, 348 rows), a die of 2,676.48 x
1,338.12 um (2.00:1, 3.58 mm2). The extra 112.32 um of width goes to the
east end, where the egress and the detector sit next to the decoder
port. The floorplan check holds the die to these figures and the aspect
ratio to 2:1 within 3%, and ``make place`` shrinks the die of the placed
database by script (``flow/scripts/shrink_die.tcl``) and requires the check
to fail on it:

.. list-table::
   :header-rows: 1

   * - Database
     - Floorplan check
   * - placed, frozen outline
     - pass
   * - die shrunk by ``shrink_die.tcl``
     - fail (``FAIL die``), as required

Placement met setup with +0.020 ns (flow estimate) on the RTL of
``4cdfffe``.

CORDIC first stage
------------------

The worst path into the CORDIC's first stage was read hop by hop with
``scripts/stage_path.tcl`` on the routed databases of runs 018 and 019
(slow corner, flow extraction):

.. list-table::
   :header-rows: 1

   * - Run
     - Cell delay
     - Cells
     - Wire delay
     - Wire length
     - First hop
     - Last hop
     - Slack
   * - 018
     - 6.586 ns
     - 32
     - 0.048 ns
     - 1,142 um
     - 168 um
     - 299 um
     - +0.028 ns
   * - 019
     - 5.655 ns
     - 29
     - 0.041 ns
     - 904 um
     - 99 um
     - 232 um
     - +0.905 ns

The wire itself costs under 0.05 ns in both. The difference is in the
cells: in run 018 the last hop is an ``sg13g2_xnor2_1`` that drives the
stage register 299 um away in 0.873 ns, with a slew of 1.03 ns that
raises the register's setup time to 0.567 ns. The distance from the pilot
correlator (the first hop) is small in both runs. Repair left the path
alone because it had slack.

The fix is in repair rather than in the floorplan. During setup repair,
the clock pins of the balanced stage registers (lane multiplier stages,
CORDIC stages and outputs) carry an extra setup uncertainty of 0.4 ns
(``FLOW_STAGE_SETUP_MARGIN``), so repair sizes and buffers each stage to
95% of the period with that to spare. With the RTL of ``4cdfffe`` the
first stage filled 92.6% of the period after the tree and 84.0% at global
routing, against 99.7% (run 018) and 88.9% (run 019) on the routed
database. The figure on the routed database of the new outline is in run
024.

Memory hold margin
------------------

A memory needs about 0.41 ns of hold at its inputs at the fast corner.
Between the flow's estimate and sign-off the slack of those pins fell by
up to 0.14 ns (runs 013 to 020), while that of the flops moved by a few
ps, so run 019 met it with +0.043 ns and run 020 missed it by 0.036 ns.
During hold repair the memory clock pins were given an extra hold
uncertainty of 0.15 ns (``FLOW_MEMORY_HOLD_MARGIN``), on top of the
general margin of 0.1 ns.

That cost setup. Each lane's high half of the write data
(``A_DIN[63:32]``) is the accumulate sum, straight from the read-data
register through the adder and the saturation, while the low bits of the
sum are a short path from the same register. Hold repair puts its delay
cells at the memory pin, on both paths. On the routed database of commit
``e1e49aa``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - global route, flow estimate
     - -0.142 ns
     -
   * - routed, flow extraction
     - -0.252 ns
     - +0.011 ns
   * - routed, sign-off's parasitics
     - -0.663 ns
     - -0.001 ns

The worst path runs from ``u_lane1/drain_rd_data[49]`` (the read-data
register) to ``u_lane1/u_mem`` ``A_DIN[49]`` through three
``sg13g2_dlygate4sd3_1`` cells of 0.69, 0.69 and 1.09 ns at the slow
corner. The ECO stage of that commit repaired setup only to -0.168 ns
(RSZ-0062) and added nine hold buffers, since it could not take out the
delay cells.

Two changes follow (commits ``79e1baf`` and ``af1a543``):

* The ECO stage turns every delay cell on a path that misses setup on
  sign-off's parasitics into an ``sg13g2_buf_1`` (removing it in the
  incremental route stops with GRT-0703), and repairs hold again on
  sign-off's parasitics with an extra 0.05 ns at the memory pins
  (``FLOW_ECO_MEMORY_HOLD_MARGIN``).
* The extra hold margin at the memory pins in the flow goes down to
  0.08 ns. With the general 0.1 ns that covers the largest loss seen
  between the flow and sign-off (0.14 ns) with about 0.04 ns to spare.

Both margins were run side by side from clean clones in run 024.

Not checked
-----------

The trial on the RTL of ``4cdfffe`` stopped at global routing. The
sign-off run of the repeat pair's database was cut off with the session,
so the figures on sign-off's parasitics above come from the ECO stage's
parasitics run alone.
