Run 031: a07412d built from nothing for its views
=================================================

What changed
------------

The second fanout repair of release 1.2 (run 030): eight lane select
copies, 14 exponent and eight phase-load copies in the pilot correlator,
``which_step_copy``, one sequencer pilot and high copy per lane, and the
placed fanout check that counts a diode pin for every register.

How it ran
----------

A fresh clone of commit ``a07412d`` with an empty build folder and the
locked limits beside it ran ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` from synthesis to its end. No stage was reused. Its hand-off
views were copied into the repository as soon as they were written
(commit ``29f2a39``), so that the release build (run 032) could hold its
own views to them. A CI rehearsal of ``a07412d`` (``.ci/run`` in a clean
clone with an empty home) ran beside it and passed in 36 minutes.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 031
     - Run 029
   * - Sign-off
     - 30 checks pass, ``rebuilt`` fails (1 of 4: the committed Liberty
       models were run 029's)
     - the same
   * - Setup, hold, recovery
     - +0.158 ns (an input buffer macro's read data), +0.065 ns at fast,
       +2.266 ns
     - +0.303 ns, +0.080 ns, +2.364 ns
   * - Modem-rate power
     - 3.870 mW, 3,870 nJ (clock tree 3.111 mW)
     - 3.644 mW, 3,644 nJ
   * - Bench workload power, IR drop
     - 51.45 mW, 0.074% on VDD, 0.071% on VSS
     - 50.98 mW, 0.082%
   * - Flow against sign-off
     - 0.000 ns
     - 0.000 ns
   * - Fanout, routed before the ECO stage (``final.odb``)
     - none above 16, largest 15
     - ``u_lane2/in_high[4]`` 17
   * - Fanout, the database judged (``eco.odb``)
     - 1 register above 16: ``u_cordic/out_cos[5]`` 18 (3 functional,
       SCD, 14 antenna diodes)
     - 1 register, 17
   * - Cells, utilization
     - 76,475 placed, 64,408 synthesized, 55.74%
     - 75,970, 64,201, 55.43%
   * - Stage balance
     - 65.6 to 91.6%
     - 64.0 to 93.2%
   * - Mutants
     - 28 of 30, 17 of 20 (control)
     - 28 of 30, 16 of 20

The tool's lines:

.. code-block:: text

   SIGNOFF FAIL rcs_top (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   flow: eco start, fast corner: setup 2.796 ns, hold -0.056 ns
   [INFO RSZ-0035] Found 5 fanout violations.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   [INFO GRT-0015] Inserted 12 diodes.
   flow: eco end, fast corner: setup 2.796 ns, hold 0.065 ns
   fanout: FAIL (1 registers drive more than 16 input pins)
       18   1  14    3  u_cordic/out_cos[5]$_SDFF_PP1_ (sg13g2_sdfrbpq_1)

What it taught
--------------

Every register copy and every lane select register now stays within the
bound, placed and routed. The one register above it drives three
functional pins: ``u_cordic/out_cos[5]`` reaches one ``rot_data[19]``
register in each lane, across the die. Global routing's antenna repair
gave that net three diodes at each of the three lane registers, nine in
all, so the net had twelve input pins. Liberty's fanout limit is 8 for
every cell and counts the diode pins, so the ECO stage's ``repair_design``
split the net with two buffers, the router routed it again, and the
antenna repair added five more diodes: 14 diodes, 18 pins. Before the ECO
stage the register had 13 pins.

Two changes to the antenna repair were tried on this run's clock-tree
database, each judged at global route in a build folder of its own
(``/var/cache``, not kept): jumpers before diodes (``repair_antennas
-jumper_only`` first; 52 jumpers on 49 nets, then 234 diodes) and no
ratio margin (``-ratio_margin 0``; 234 diodes). Both left nine diodes on
``out_cos[5]`` and on ``u_sequencer/bc_re_q[3]``, so neither is the fix.
The diodes follow from long wires into small gates, so the next attempt
is to shorten those wires before routing (a wire-length bound in the
repair of the placement and tree stages), and to have the route stage
keep the diode pins within Liberty's fanout limit so that the ECO stage
does not split and reroute such nets.

Modem-rate power rose by 0.23 mW, all of it in the clock tree (the 27
more lane select copies and the pilot correlator's copies are clocked
while their units run); it stays below the goal of 6.81 mW.
