Run 007: scan chains and the lane regions
=========================================

The placed three-lane database of run 005 (``build/flow/3_place.odb``,
synthesized at 18:50 from the RTL of commit ``796ae69`` with the working
tree's ``rcs_cordic.sv`` and ``rcs_gold.sv``) was given its scan chains by
the new stage ``3_2_scan_stitch`` (``flow/scripts/scan_stitch.tcl``), 8
threads.

.. code-block:: text

   FLOW_BUILD=build/flow FLOW_THREADS=8 FLOW_NETLIST=build/flow/1_synth.v \
     openroad -exit -no_init flow/scripts/scan_stitch.tcl

Chains
------

The stage traces each scan flop's clock pin back through buffers and clock
gates to its port. The ``core_clk`` flops are cut into seven strips of
equal count from west to east, and each strip is ordered nearest neighbour
from the flop closest to its ``scan_in`` pin. The ``fab_clk`` flops form
chain 7. The nine synchronizer first stages are plain flops (run 005) and
lie on no chain. Every ``scan_in`` and ``scan_out`` port gets a
``sg13g2_buf_4``, and the tie cell that held each ``scan_out`` low is
removed. The list is written to ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan flops each
   * - 0 to 5
     - ``core_clk``
     - 1,068
   * - 6
     - ``core_clk``
     - 1,069
   * - 7
     - ``fab_clk``
     - 677

``scan_en`` now reaches 8,154 ``SCE`` pins and the five clock gates. The
functional SDC holds it at 0, which would leave that net without buffers
and the shift paths without hold repair, so every stage from here on
lifts that case analysis (``unset_case_analysis``) after reading the SDC.
``buffer_ports`` put a ``sg13g2_buf_4`` on 82 inputs and 78 outputs, and
``repair_design`` then built the ``scan_en`` tree:

.. code-block:: text

   [INFO RSZ-0035] Found 373 fanout violations.
   [INFO RSZ-0038] Inserted 1843 buffers in 379 nets.

Lane regions
------------

The first run of the stage kept the lane strips (``lane0`` to ``lane2``,
``INCLUSIVE`` regions from the floorplan). The detailed placer keeps a
cell of no group out of every region, so each buffer that
``repair_design`` placed inside a strip was moved to the strip's edge.
The same happened to the clock and hold buffers of the first clock tree
(run 008).

.. code-block:: text

   max displacement          290.2 u      (3_2_scan_stitch, strips kept)
   max displacement          313.7 u      (4_cts final legalization, strips kept)

Adding the new cells to the group of the strip they lie in was tried and
failed (``DPL-0017 cannot place instance u_lane1/_07509_``). The stage now
destroys the groups and regions before anything is added. The strips
have done their work by then, since global placement has put every lane's
logic in front of its memory. ``scripts/check_floorplan.tcl`` judges the
strips on ``3_place.odb``, which still has them.

.. list-table::
   :header-rows: 1

   * - 
     - Strips kept
     - Strips released
   * - Max displacement in legalization
     - 290.2 um
     - 34.9 um
   * - WNS slow, placement parasitics
     - -0.129 ns
     - -0.102 ns
   * - TNS slow
     - -0.215 ns
     - -0.161 ns
   * - Cells
     - 63,489
     - 63,489

Not checked in this run: the chains were not shifted in simulation here
(``scripts/scan_shift.sh`` runs on the routed database), and the test
modes were not timed.
