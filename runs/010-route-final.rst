Run 010: detailed routing, fill and the final views
===================================================

The stages ``5_route`` (``flow/scripts/detail_route.tcl``) and ``final``
(``flow/scripts/final.tcl``) took the global routes of run 009 to a
routed, filled database with its DEF, netlist, SPEF and GDS. The router
ran with its thread count pinned to 8.

Detailed routing
----------------

The router converged without help. Its violation count per iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 17,679
     - 6 min 49 s
   * - 1
     - 3,729
     - 6 min 50 s
   * - 2
     - 3,060
     - 6 min 18 s
   * - 3
     - 52
     - 2 min 42 s
   * - 4 to 6
     - 1, 1, 0
     - seconds

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:48:32, elapsed time = 00:22:56, memory = 3372.34 (MB)
   Total wire length = 3492425 um.
   Total number of vias = 477844.

``check_antennas`` then found 23 nets over the limit. Two rounds of
``repair_antennas`` and incremental detailed routing cleared them
(23 nets, then 2, then 0), each round about 8 minutes, most of it pin
access. The stage took 56 minutes in all, and the final database has no
router violation and no antenna violation.

Fill and views
--------------

``final`` places ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1`` (no decap
cells, which break M1.b on this kit), writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef``, and times both corners on OpenRCX
parasitics of the platform's rules. The GDS is streamed by KLayout with
ORFS's ``def2stream.py``, merging the kit's cell GDS and the memory GDS,
with the technology file written beside ``final.def`` so that its LEF
paths resolve.

.. code-block:: text

   flow: final, slow corner: setup 0.046 ns, hold 0.051 ns
   flow: final, fast corner: setup 2.742 ns, hold -0.013 ns

.. list-table::
   :header-rows: 1

   * - 
     - 5_1_global_route
     - final
   * - Setup slow (WNS, TNS)
     - -0.167 ns, -3.162 ns
     - +0.046 ns, 0.000 ns
   * - Hold slow, fast
     - +0.180 ns, +0.041 ns
     - +0.051 ns, -0.013 ns
   * - Cells (no fill)
     - 67,166
     - 67,215
   * - Cell area
     - 1,077,108 um2
     - 1,077,374 um2
   * - Utilization
     - 56.6%
     - 56.6%

As the notes for this kit lead one to expect, setup came out better after
detailed routing than on the global routes. The two worst hold paths at
the fast corner end at memory inputs (``u_lane2`` ``A_ADDR[8]`` -0.01 ns,
``u_lane0`` ``A_DIN[48]`` 0.00 ns). ``report_check_types`` still shows
slew above the memory's 0.60 ns limit on ``u_lane0`` ``A_DIN[56]`` to
``[59]`` (up to 0.65 ns), and fanout above 8 on three nets
(``u_sequencer/bc_pair[13]`` drives 16 pins), which includes the antenna
diodes.

The KLayout run ends with exit status 8, because the memory's LEF also
defines eight ``RM_IHPSG13_1P_BITKIT_*`` cells that have no GDS. The
design uses none of them, and the log ends with ``No orphan cells in the
final layout``. The GDS has the top cell ``rcs_top``, the memory cell with
its content, and pins with labels on Metal2, Metal3 and TopMetal1.

``runs/img/place.png`` shows the placed block (``3_place.odb``) and
``runs/img/route.png`` the routed one without supplies and fill.
