Run 004: first placements, flow check and second repair round
=============================================================

Two placements of the four-lane design (RTL of commit ``ff8978e``, 8
threads) set up the place stage. Both ran every stage from synthesis
through placement, and the flow changed between them as described below.

First placement
---------------

.. code-block:: text

   flow: cells                76610
   flow: cell_area_um2        1219409
   flow: utilization_pct      54.4
   flow: wns_slow_ns          0.086
   flow: tns_slow_ns          0.000

The flow check then failed, and the placement showed three weaknesses.

.. code-block:: text

   FAIL supply pin u_detector/place13617/VDD is unconnected
   ...
   FAIL 15074 more supply pins are unconnected

* Buffers added by ``repair_design`` and ``repair_timing`` had no supply
  connections. The place stage now runs ``global_connect`` after
  legalization.
* The lane strips had been sized from the cell area before scan
  replacement, and global placement had to raise their density to 0.89
  (``Automatically adjusting to uniform density 0.8900``). The floorplan
  now counts every flop at the area of its scan twin and sizes each strip
  for a density of 0.6 (257.0 um became 264.6 um deep).
* Eight ``A_DIN`` pins had slews up to 0.84 ns against the memory's
  0.60 ns limit, and ``A_DOUT`` pins drove up to 0.07 pF against 0.06 pF,
  because read-data registers lay up to several hundred um along the
  memory from their pins. The place stage now pins each register that
  ``A_DOUT`` drives into one of the two rows outside the halo, under its
  own pin, and holds it there through global placement (384 registers).

Second placement
----------------

.. code-block:: text

   flow: cells                75965
   flow: cell_area_um2        1214469
   flow: utilization_pct      54.3
   flow: wns_slow_ns          -0.528
   flow: tns_slow_ns          -21.833

Legalization after the repair moved cells by up to 278.4 um and added 14%
to the wire length. The worst paths were the recovery checks of the core
reset, through a chain of eleven ``sg13g2_buf_1`` that ``repair_design``
had built and legalization had pulled apart, followed by the carry-save
adder of lane 1 (-0.21 ns).

.. code-block:: text

   u_core_reset_sync/held$_DFF_PN0_/Q  u_lane3/drain_rd_data[19]$_DFF_PN0_/RESET_B  -0.53
   u_lane1/x_i[3]$_DFF_PN0_/Q          u_lane1/cs_sum[18]$_DFF_PN0_/D               -0.21

The place stage now legalizes, estimates parasitics again and runs a
second round of ``repair_design`` and ``repair_timing`` before the final
legalization. A third four-lane placement with that change was stopped
when the lane count was set to three (run 001), and its result is in
run 005.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS slow (ns)
     - TNS slow (ns)
     - Cells
     - Cell area (um2)
     - Unconnected supply pins
   * - first
     - +0.086
     - 0.000
     - 76,610
     - 1,219,409
     - 15,084
   * - second
     - -0.528
     - -21.833
     - 75,965
     - 1,214,469
     - not checked

Hold was not repaired (ideal clocks, no tree). The worst hold slack with
ideal clocks after the first placement was -0.31 ns.
