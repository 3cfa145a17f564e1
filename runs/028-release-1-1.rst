Run 028: release 1.1
====================

This run built release 1.1 from the RTL of commit ``32182b0`` (run 027's
RTL with the lanes' resets restored and the detector's squares and pair
energy reset again) in a clone of the project at ``FLOW_THREADS=8``, with
the locked limits beside it. It started from synthesis at commit
``32182b0``. Three fixes then went in while it ran, each found on this
run's database, and ``make signoff`` was started again after each in the
same build, so that only the stages whose inputs had changed ran again:

* the spare clock gates got every input tied low, CLK included (stage
  ``3_1_spares`` and all after it);
* the ECO stage got its clock buffers after a gate whose registers take
  memory read data (stage ``eco`` and after);
* the ECO stage got a buffer at each register clock pin above 0.19 ns of
  slew at the slow corner (stage ``eco`` and after).

The last ``make signoff``, with ``SIGNOFF_FLAGS=--record``, ran at commit
``4e45c96``, and ``signoff run --release`` ran at the commit that adds
its record. Every stage key equals what a clean clone of that commit
computes, and the flow repeats exactly at a fixed thread count (run 023),
but no clean clone of the final commit was built from scratch.

Spare clock gates
-----------------

In run 027 the spare clock gates had CLK on ``core_clk``. The tree builder
put their clock pins 4.2 to 4.5 ns late, behind 222 delay buffers
(``sg13g2_buf_16``) that toggled at every edge and drew 4.36 mW of the
6.28 mW at the modem's rate. With every input tied low, the gates are no
sinks of the tree. This run's tree has 116 delay buffers.

The input buffer's read data
----------------------------

The routed database missed setup by 0.093 ns on sign-off's parasitics, at
the read data registers of the input buffer's first half. The memory's
clock came at 2.678 ns and the registers', behind their bank gate, at
2.258 ns, and the memory's clock-to-output at the slow corner is 6.8 ns:

.. code-block:: text

   2.678    2.678   clock network delay (propagated)
   6.805    9.482 ^ u_ingress/u_ibuf0/u_sram/A_DOUT[53] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   ...
   2.258   10.396   clock network delay (propagated)
                   -0.093   slack (VIOLATED)

Repair resized nothing useful (``RSZ-0075 makeBufferedNet failed`` on
every memory output, ``RSZ-0062``). The registers' own paths into the
sequencer had 5.2 ns to spare, so the ECO stage now delays such a gate's
branch with clock buffers after the gate:

.. code-block:: text

   flow: clock gate u_ingress/g_bank\[0\].u_bank_gate/u_cell delayed by 4 buffers: -0.093 ns of setup at its registers' inputs, 5.219 ns on their outputs

Clock slew
----------

The first sign-off of the repaired database failed ``clocks`` on one pin:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 154.1 ps (at most 150), u_sequencer/lane_enable[1]$_DFF_PN0_/CLK; 1 of 8334 pins over

The pin hangs on a leaf net of the register tree over a long wire (0.223
ns at the slow corner, where its neighbours on the net see 0.180 ns). The
ECO stage now gives each register clock pin above 0.19 ns at the slow
corner a buffer of its own.

Results
-------

The sign-off run with ``--record`` passed every check but ``rebuilt``,
whose views still came from the ECO database before the clock slew fix.
The views of this database were then committed, with the record, and
``signoff run --release`` judged the same database at commit ``d6b9e0b``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 147 s
   PASS  clocks       24 of 24 items passed, 287 s
   PASS  power        4 of 4 items passed, 419 s
   PASS  ir           2 of 2 items passed, 494 s
   PASS  lvs          10 of 10 items passed, 551 s
   PASS  rtl          7 of 7 items passed, 594 s
   PASS  drc          3 of 3 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 635 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rcs_top (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

``signoff run signoff/rcs_top.toml -D stage=eco --release`` at commit
``d6b9e0b``, with the lock beside the clone:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels

The modem configuration on the same database:

.. code-block:: text

   PASS  power        4 of 4 items passed, 154 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=3.6459

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (release 1.0.1)
     - Run 027
     - Run 028
   * - Power at the modem's rate
     - 34.05 mW
     - 6.28 mW
     - 3.65 mW (goal 6.81)
   * - Energy per subframe period
     - 34,051 nJ
     - 6,275 nJ
     - 3,646 nJ (goal 6,810)
   * - Clock tree, registers, logic, memories
     - 14.63, 19.28, 0.12, 0.02 mW
     - 5.52, 0.61, 0.12, 0.02 mW
     - 2.90, 0.61, 0.11, 0.02 mW
   * - Power in the bench workload
     - 61.75 mW
     - 53.53 mW
     - 49.32 mW
   * - Worst setup, every mode
     - +0.005 ns
     - +0.041 ns
     - +0.177 ns
   * - Recovery of the core reset
     - +0.005 ns
     - +1.348 ns
     - +1.913 ns
   * - Worst hold
     - +0.100 ns
     - -0.043 ns
     - +0.067 ns
   * - Flow against sign-off, 100 worst endpoints
     - 0.44 ns
     - 0.116 ns
     - 0.000 ns
   * - Placed cells
     - 70,165
     - 77,918
     - 75,554

By unit at the modem's rate (``scripts/power_units.py``), the gated units
draw 0.002 mW (egress) to 0.24 mW (register file, which keeps the AHB
watchers and the ``fab_clk`` handshakes on the free clock), and the lanes
0.10 mW each. The clock tree's own buffers draw 1.01 mW and the 116 delay
buffers on the root 1.17 mW; the ingress's 0.59 mW includes its bank
gate's four clock buffers. What stays clocked while the block idles is
the trunk up to the gates, the ungated registers of the sequencer, the
ingress and the register file, the crossings' synchronizers, and the
reset synchronizers.

Own checks on the ECO database: ``stage_balance``, ``utilization``,
``xprop``, ``scan_shift``, ``spare_cells``, ``hold_cells`` and
``check_views`` passed (utilization 55.15%, eight chains of 1,092 and 681
flops, views within 0.9 ps of flat timing). The fab reset phase run on
the routed netlist passed 95 of 95 steps with all 574 bits of the copy
found, at zero delay, and the random-start runs, the Gold phase proofs and
the clock-gate proofs passed. ``make signoff`` exited with an error
because of the sign-off run's ``rebuilt`` miss and the ``fanout`` check.
``fanout`` failed with 21 registers above 16 pins, the worst
``u_detector/in_valid`` at 210; it stands in ``signoff/pending``.
``scripts/compare_slack.py`` gave 0.000 ns between the flow's routed
timing and sign-off's on the 100 worst ``core_clk`` endpoints.
