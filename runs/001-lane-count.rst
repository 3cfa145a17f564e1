Run 001: first synthesis and placement, lane count
==================================================

The first synthesis and placement of the full design at four lanes (RTL of
commit ``ff8978e``) counted the block so that ``LANES`` could be set by the
rule of the plan: the lane count, within 3 to 5, whose placed area of cells
and macros comes nearest the required size, 32,000 cells at the measured
mean cell area plus six macros.

What was run
------------

ORFS synthesis (hierarchical, ABC area script, buffers removed), then the
project's floorplan, scan replacement, tap, power-grid and global placement
stages with ``repair_design`` and ``repair_timing`` at the slow corner,
8 threads.

.. code-block:: text

   synthesis   72526 cells   1959072 um2 (900614 um2 of it in 6 macros)
   3_place     cells 76610   cell_area_um2 1219409   mean_cell_area_um2 15.92
               macro_area_um2 900614   utilization_pct 54.4   wns_slow_ns 0.086

Counts by unit after synthesis, four lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - each lane
     - 7,603
     - 1,021
     - 112,846
   * - pilot correlator
     - 9,960
     - 1,258
     - 138,679
   * - detector
     - 9,173
     - 811
     - 115,240
   * - CORDIC
     - 7,349
     - 423
     - 82,587
   * - sequencer
     - 5,288
     - 923
     - 84,450
   * - registers and crossings
     - 5,769
     - 1,420
     - 111,270
   * - Gold generator
     - 1,902
     - 283
     - 30,534
   * - egress, ingress
     - 2,561
     - 516
     - 43,049

The count rule
--------------

A second synthesis with the lane-dependent units at three lanes gave the
share of the correlator, detector, sequencer, Gold generator and registers
that follows the lane count (63,888 um2 per lane). With one lane's own
112,846 um2, a lane adds 176,734 um2 after synthesis, which placement
raises by the measured factor 1.152 (placed cell area over synthesized
logic area) to about 203,600 um2, plus its 150,102 um2 macro.

.. list-table::
   :header-rows: 1

   * - LANES
     - Placed cells and macros (um2)
     - Against the required 1,410,054 um2
   * - 3
     - about 1,766,300 (five macros)
     - +356,300
   * - 4
     - 2,120,023 (measured)
     - +710,000
   * - 5
     - about 2,473,700
     - +1,063,700

The required size is 32,000 x 15.92 um2 + 6 x 150,102 um2. Three lanes come
nearest, so ``LANES`` is set to 3. The macro
count is then five, because a lane brings its own memory. Even at three
lanes the block is about 25% over the required area, so the specification
corrects the planned size. Each unit is larger than the plan's budget,
mostly in flip-flops (9,727 of the 72,526 cells carry 45% of the logic
area): the 14-entry rotation store of each lane, the exact 36-bit slot
sums, the engine-start copies of the hypotheses and thresholds, and the
two copies of the configuration block. None of them was cut, because
each serves the function as specified.

Not checked in this run: routing, the clock tree, hold, and the fanout
and stage-balance targets.
