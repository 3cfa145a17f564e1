Run 006: floorplan check on a flipped memory
============================================

``scripts/check_floorplan.tcl`` passed on the placed three-lane design of
run 005. To show that it catches a wrong floorplan, a copy of that
database was made with the first R0 lane memory (``u_lane0``) turned to
MX in place, and the check was run on the copy.

.. code-block:: text

   make -f flow/flow.mk flow-check-floorplan-fault

The target writes ``build/flow/fault_flipped.odb`` with
``flow/scripts/flip_macro.tcl``, runs the check on it, and succeeds only
if the check fails. Lines from the check's log:

.. code-block:: text

   FAIL memory u_lane0/u_mem/u_sram is MX, expected R0
   FAIL memory u_lane0/u_mem/u_sram has its pins facing north, away from the logic
   FAIL 64 of 320 read-data registers lie more than 50 um from their memory pin
   check_floorplan: FAIL (3)

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``build/flow/3_place.odb``
     - PASS, every item
   * - ``build/flow/fault_flipped.odb``
     - FAIL, 3 items

The Metal5 strap item still passed on the copy, because the memory grid's
VDD straps lie near both long edges of a memory. Only orientation, pin
direction and register distance detect this fault.
