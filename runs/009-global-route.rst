Run 009: global routing, memory diodes and repair
=================================================

The new stage ``5_1_global_route`` (``flow/scripts/global_route.tcl``)
routed the clock-tree database of run 008 globally, repaired timing on the
global routes and repaired antennas, 8 threads.

Memory pins
-----------

The memory's LEF carries no antenna values, so ``check_antennas`` cannot
judge the nets that cross its edge. Before global routing the stage puts
an ``sg13g2_antennanp`` beside each memory input that a cell drives (tied
inputs aside) and beside each gate that ``A_DOUT`` drives, then legalizes:

.. code-block:: text

   flow: 700 diodes at the memory pins
   max displacement           52.2 u

Layers and capacity
-------------------

Signals and clocks use Metal2 to Metal5. Metal1 carries the rails and the
pins only. Capacity is held back by 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5, and the tracks are those of the floorplan (0.48 um
in x and 0.42 um in y on Metal1 to Metal5).

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       667290        221882          66.75%
   Metal3     Horizontal     834523        398897          52.20%
   Metal4     Vertical       674321        538490          20.14%
   Metal5     Horizontal     825964        678520          17.85%

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          221882        112818           50.85%             0 /  0 /  0
   Metal3          398897        168456           42.23%             0 /  0 /  0
   Metal4          538490        111597           20.72%             0 /  0 /  0
   Metal5          678520         82998           12.23%             0 /  0 /  0
   Total          1837789        475869           25.89%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 4731256 um

The router needed five of its extra iterations and ended with no overflow.
The estimated congestion of the routed database is in
``runs/img/congestion.png``. It is highest in the logic band between the
north and south lane memories.

Timing on the global routes
---------------------------

The global routes are longer than the placement estimate, and the slack at
the slow corner fell from -0.011 ns to -0.750 ns (239 endpoints). One
round of ``repair_design``, setup and hold repair (margins 0.05 and 0.04
ns) followed, with incremental global routing, and then
``repair_antennas``:

.. code-block:: text

   0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.750 | -99.7 | -67.5 | 239 | u_cordic/out_sin[6]
   final | 0 | 213 | 263 | 0 | 165 | +0.2% | -0.108 | -59.2 | -1.6 | 26 | u_cordic/out_sin[6]
   [INFO RSZ-0032] Inserted 59 hold buffers.
   [INFO GRT-0015] Inserted 207 diodes.
   [INFO GRT-0302] Inserted 8 jumpers for 7 nets.
   [INFO GRT-0012] Found 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - 
     - After the first global route
     - Stage result
   * - Setup slow (WNS, TNS)
     - -0.750 ns, -67.490 ns
     - -0.167 ns, -3.162 ns
   * - Hold slow, fast
     - not reported
     - +0.180 ns, +0.041 ns
   * - Setup fast
     - 
     - +2.847 ns
   * - Cells
     - 66,618
     - 67,166
   * - Utilization
     - 56.4%
     - 56.6%

The diodes of the antenna repair load the nets that they protect, which
took the slack from -0.108 ns after repair to -0.167 ns. Every failing
endpoint is a result register of the CORDIC's last stage (``out_cos``,
``out_sin``), starting at ``u_cordic/g_stage[5].g_register.q[55]``.
Detailed routing was started with this miss, because it lies in one
output stage and is small against the period (2%). Whether detailed
routing recovers it, or the ECO stage must, is in the next run.

The first run of this stage stopped after the repair, because
``repair_antennas`` no longer takes the diode as ``CELL/PIN``
(``GRT-0069``). It now finds the kit's antenna cell by itself, and the
antenna cell was taken off the stage's dont-use list.
