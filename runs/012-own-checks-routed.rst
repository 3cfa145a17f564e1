Run 012: the project's own checks on the routed database of run 010
===================================================================

``make -k checks DB=build/flow/final.odb SPEF=build/flow/final.spef`` ran
the five own checks on the routed and filled database of run 010. Its RTL
is older than the current one (commit ``796ae69`` with a later CORDIC and
Gold generator): it has neither the register copies of the CORDIC and the
Gold generator nor the split RE registers of the lane multipliers.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - ``scripts/scan_shift.sh``
     - PASS
     - all 8 chains shift a pattern through in exactly their length
       (7 x 1,068 to 1,069 on ``core_clk``, 677 on ``fab_clk``)
   * - ``scripts/xprop.sh``
     - PASS
     - no control output unknown after reset
   * - ``scripts/utilization.tcl``
     - FAIL
     - 56.57% of the core, above the 56% bound (53% targeted at the
       floorplan; the tree, hold buffers and antenna diodes added 2.3
       points after placement)
   * - ``scripts/fanout.tcl``
     - FAIL
     - 23 registers above 16 pins, the worst
       ``u_cordic/g_stage[5].g_register.q[41]`` with 43
   * - ``scripts/stage_balance.tcl``
     - FAIL
     - lane 1 and lane 2 multiplier stage 1 at 96.3% and 96.2%; lane 0
       at 94.5%; second stages 79.5 to 80.7%; CORDIC stages 88.2 to 92.8%

.. code-block:: text

   u_lane1       1       112  u_lane1/x_q[3]$_DFF_PN0_/Q        7.833   96.3%
   u_lane2       1       112  u_lane2/low_digit_q[10]$_DFF_PN0_/Q 7.825   96.2%
   u_cordic      7        53  u_cordic/g_stage[5].g_register.q[55]$_DFF_PN0_/Q 7.553 92.8%
   fanout: FAIL (23 registers drive more than 16 input pins)

The current RTL addresses the fanout of the CORDIC and Gold generator
with register copies and shortens the lane multipliers' first stage by
copying the RE register per output (76 to 86% at placement), but it has
not been routed yet, so these fixes are not yet shown on a routed
database. The utilization after routing sets the floorplan target: the
core must be sized for about 51% at the floorplan to stay near 53% after
routing.
