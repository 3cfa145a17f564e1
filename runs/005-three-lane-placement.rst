Run 005: three-lane synthesis and placement
===========================================

The lane count was set to three (run 001). This run took the RTL of the
working tree on top of commit ``c4c8fd9`` (``LANES`` = 3, three
``rcs_lane`` instances, five memories), synthesized it and ran every stage
through placement with 8 threads. North row: ``u_ibuf0``, ``u_lane0``,
``u_lane1`` in R0. South row: ``u_ibuf1``, ``u_lane2`` in MX.

.. code-block:: text

   make -f flow/flow.mk FLOW_THREADS=8 flow-place flow-check flow-check-floorplan

Synthesis
---------

59,415 cells with the five memories, of them 3,896 buffers that the
floorplan removes, and 8,163 flip-flops. Cell area 869,000 um2 without the
memories (750,512 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - each lane
     - 7,610 to 7,633
     - 113,000 to 114,000
   * - pilot correlator
     - 8,442
     - 120,000
   * - detector
     - 7,568
     - 94,800
   * - CORDIC
     - 7,329
     - 82,600
   * - sequencer
     - 4,332
     - 68,500
   * - registers and crossings
     - about 4,700
     - about 94,800
   * - Gold generator
     - 1,994
     - 27,300
   * - egress, ingress
     - 2,161
     - 42,500

Floorplan and placement
-----------------------

The core was sized for 53% with every flop at its scan twin's area:
2544.00 x 1270.08 um, die 2564.16 x 1292.76 um. Each lane strip is
268.4 um deep. 320 read-data registers were pinned at their memories.

.. code-block:: text

   flow: stage                3_place_legal
   flow: wns_slow_ns          -0.237
   flow: tns_slow_ns          -0.521
   flow: stage                3_place
   flow: cells                61478
   flow: cell_area_um2        999088
   flow: mean_cell_area_um2   16.25
   flow: utilization_pct      54.1
   flow: wns_slow_ns          0.004
   flow: tns_slow_ns          0.000

The second repair round (run 004) took the legalized placement from
-0.237 ns to +0.004 ns. The worst paths at the slow corner in func, with
ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ns)
   * - ``u_lane0/high3[4]``
     - ``u_lane0/sum_i[3]``
     - 0.004
   * - ``u_lane0/high3[4]``
     - ``u_lane0/sum_i[4]``
     - 0.06
   * - ``u_lane1/sum_q[1]``
     - ``u_detector/acc[94]``
     - 0.09
   * - ``u_cordic/g_stage[5].g_register.q[55]``
     - ``u_cordic/out_cos[6]``, ``[7]``, ``[8]``
     - 0.12 to 0.13
   * - ``u_cordic/g_stage[5].g_register.q[55]``
     - ``u_cordic/out_sin[5]``, ``[10]``, ``[8]``, ``[9]``
     - 0.13 to 0.17

The two worst lie inside lane 0. ``fab_clk`` has 6.23 ns of slack (``ahb_hwdata[0]`` to
``u_regs/ahb_hrdata[2]``), the recovery checks of the core reset 0.78 ns
and the bounded crossings 5.83 ns. No slew, capacitance or fanout limit
is violated.

Checks
------

``flow-check`` passed: no unconstrained endpoint besides the 16,308 scan
inputs that wait for stitching, no constraint of the three modes that
matches nothing, five legal memories, every supply pin connected and both
grids in one piece. ``flow-check-floorplan`` passed every item
(utilization 54.1% against 53%, orientations, halos, the lane channel, the
lane strips, 320 read-data registers within 50 um of their pins, pin sides,
Metal5 VDD straps 12.00 um and 19.34 um from the pin edges, layers, 8,154
scan flops with nine synchronizer first stages left plain).

The early sign-off run on the placed database, with a draft configuration
that names the three modes and their SDC files, missed nothing:

.. code-block:: text

   signoff run build/flow/rcs_top_early.toml --early build/flow/3_place.odb --out build/flow/signoff_early -j 2

   PASS  lock         1 of 1 items passed
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
           note: 16308 scan pins have no driver yet, which only an early run allows
   PASS  sdc          30 of 30 items passed
   figures: timed_endpoints=50346 exceptions=14 excepted_endpoints=36788 max_delays_ns=8.138
   SIGNOFF PARTIAL rcs_top_early (not signed off): 4 passed

Not done or not good yet
------------------------

* Hold is not repaired: with ideal clocks the worst hold slack is
  -0.245 ns at the fast corner and -0.586 ns at the slow corner.
* Global placement ended with 15% of its tiles over the routing estimate
  (``Number of overflowed tiles: 9559``), and the first legalization moved
  cells by up to 281.4 um. Global routing was not run.
* The RTL was an uncommitted working tree. Its file hashes are kept with
  the build, not in the repository.
* The scan chains are not stitched, so the early run could not judge the
  scan outputs' delays or the shift paths.
