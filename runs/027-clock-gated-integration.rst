Run 027: the clock-gated RTL through make signoff
=================================================

This run took the first integration of release 1.1 through every stage
and sign-off. The RTL had clock gates in the register file, the
crossings, the ingress, the egress, the pilot correlator, the detector,
the sequencer and the Gold generator, and many datapath registers had lost
their reset. The flow had the corner parasitics, the hold repair kept off
the accumulate loop, the sized reset trees (run 026) and the spare cells.
A clean clone of commit ``f55c731`` ran ``make signoff`` at
``FLOW_THREADS=8``.

Results
-------

The modem configuration's power goals were met at the first attempt,
and the bench workload came down with them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 025)
     - Run 027
   * - Power at the modem's rate
     - 34.05 mW
     - 6.28 mW (goal 6.81)
   * - Energy per subframe period
     - 34,051 nJ
     - 6,275 nJ (goal 6,810)
   * - Clock tree, registers, logic, memories
     - 14.63, 19.28, 0.12, 0.02 mW
     - 5.52, 0.61, 0.12, 0.02 mW
   * - Power in the bench workload
     - 61.75 mW
     - 53.53 mW
   * - Recovery of the core reset
     - +0.005 ns
     - +1.348 ns
   * - Worst setup, ``func`` slow
     - +0.005 ns
     - +0.041 ns (``m_axis_tready`` to ``u_egress/read_addr[3]``)
   * - Placed cells
     - 70,165
     - 77,918

.. code-block:: text

   PASS  power        4 of 4 items passed, 154 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=6.2752
   SIGNOFF FAIL rcs_top (not signed off): 28 passed; failed: rtl, slack, rebuilt, record; not applicable: frozen, levels

The flow itself went through cleanly: 0 router violations after four
rounds, no antenna net, and the ECO stage found nothing to repair on
sign-off's parasitics (setup +0.157 ns, hold +0.043 ns in its reading).

What failed
-----------

``rtl``: 816 of 8,404 registers' next states differed from the RTL.
Without their reset, synthesis read the lanes' unpacked arrays (the
rotation store, the carry-save sums and the products) and the detector's
squares as memories, and merged the lanes' operand copies. The netlist's
registers then had other names than the RTL's (510 unmatched, 246 found
on one side only), and the registers fed by them could not be compared.
The lanes' reset was restored in full and the detector's squares and pair
energy got theirs back. The reset's recovery margin does not depend on
it: in two trial runs to the clock tree on placement of release 1.0's
floorplan, the worst recovery slack was +0.429 ns with the lanes' datapath
resets and +0.448 ns without, while the sized reset trees gave +1.348 ns
here.

``slack``: hold missed by 0.043 ns in ``capture`` at the fast corner, from
``scan_en`` to the SCE pin of the spare clock gate
``spare_lane2_clock_gate``. The spare gates now have GATE and SCE tied
low.

The worst setup path starts at ``m_axis_tready`` and meets by only +0.041
ns at sign-off, while the flow read +0.157 ns on the same parasitics.
``scripts/compare_slack.py`` fails on it:

.. code-block:: text

   compare_slack: 100 worst flow endpoints, largest difference 0.116 ns, mean -0.014 ns (sign-off minus flow), limit 0.050 ns
   compare_slack: FAIL (flow and sign-off differ by 0.116 ns)

Port budgets are set relative to the register whose clock arrival lies
nearest the mean, and the flow picked that register when it read the
SDC, before the parasitics. Sign-off picks it on the extracted tree. The
global routing, final and ECO stages now read the SDC again once the
parasitics are in. The same path carries a hold delay cell
(``sg13g2_dlygate4sd3_1``, 0.74 ns) that hold repair placed while it read
the setup slack 0.116 ns too high.

``rebuilt`` and ``record`` failed as expected, because the hand-off views
and the recorded figures are release 1.0's.

Own checks
----------

``fanout`` failed with 22 registers above 16 pins: the valid bits that
now gate the loads of the data registers behind the clock gates drive
up to 207 pins (``u_pilot_corr/vector_valid``, ``u_detector/in_valid``).
``stage_balance`` found no CORDIC stage register, because the names of
the CORDIC's registers changed with their reset. Its pattern now takes
the new names, and on this run's database it passes, with the CORDIC's
stages at 61.2 to 87.5% of the period. ``utilization``, ``xprop``,
``scan_shift`` and ``spare_cells`` passed.

Where the modem-rate power goes
-------------------------------

Of the 6.28 mW, 4.36 mW are 222 delay buffers (``sg13g2_buf_16``) that
the tree builder put on the root of ``core_clk`` to balance the
ungated sinks against the gated branches. The gated units draw 0.05 to
0.19 mW each. These delay buffers are the next saving.
