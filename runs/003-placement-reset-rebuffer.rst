Run 003: timing-driven placement stopped on the reset net
=========================================================

The first global placement of the four-lane design (RTL of commit
``ff8978e``, 8 threads) stopped in the first timing-driven iteration,
while the resizer rebuffered the net of the synchronized core reset.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 6427 buffers in 1434 nets.
   [CRITICAL RSZ-2008] buffering pin u_core_reset_sync/_7_/Y: wire step options empty

Cause
-----

``u_core_reset_sync/_7_`` is the test-mode multiplexer at the output of the
core reset synchronizer. Its net ``core_rst_sync_n`` reaches 8,846 clear
pins in every unit, lanes included, and the rebuffering of such a net
fails inside the resizer.

Fix
---

The place stage finds the nets that leave the reset synchronizers (by
module name in the synthesized netlist) and marks them dont-touch for the
global placement only: ``core_rst_sync_n`` (8,846 loads),
``fab_rst_sync_n`` (673) and the two cross-domain resets in ``u_regs``
(3 and 2). ``repair_design`` buffers them after placement, and the
recovery checks are then repaired with the rest.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Global placement
     - RSZ-2008 at iteration 259
     - finished at iteration 897
   * - 3_place, WNS at the slow corner (func)
     - none
     - +0.086 ns
