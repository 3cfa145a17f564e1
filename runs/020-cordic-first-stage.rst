Run 020: the quadrant step alone in the CORDIC's first stage
============================================================

In run 018 the CORDIC's first stage, which takes its inputs from the
pilot correlator across the block, used 99.7% of the period, while the
stage holding micro-rotation 12 alone used 66%. Run 020 tried a schedule
with the quadrant step alone in the first stage and micro-rotations 1 to
12 two per stage (``first_step`` returning ``2*s - 1`` for every stage
after the first), at the same latency. The bench passed 12 of 12 runs
bit-exact with it. ``make signoff FLOW_THREADS=8`` ran in a clean clone of
commit ``c3d52d8`` with that change committed on top, and with the empty
pending list and ``runs/signoff.csv`` of run 019 copied in before the
sign-off step.

.. code-block:: text

   flow: final, slow corner: setup 0.489 ns, hold 0.084 ns
   flow: final, fast corner: setup 2.814 ns, hold -0.006 ns
   PASS  electrical   28 of 28 items passed, 392 s
   FAIL  slack        60 of 63 items passed, 444 s
         fail hold/func/fast_1p32V_m40C: -0.035957 ns (at least 0), u_lane0/sum_i[0]$_DFF_PN0_/Q to u_lane0/u_mem/u_sram/A_DIN[0]; 1 of 16446 endpoints miss

   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 29155, recorded as 29167 (within 0.02)
         fail setup_slack_ns: 0.2677, recorded as 0.50141 (within 0.163)
   SIGNOFF FAIL rcs_top (not signed off): 27 passed; failed: slack, record

Every other check passed, the RTL match included. The stage balance
(own check) passed, and it shows that the first stage's share comes from
the distance to the pilot correlator rather than from micro-rotation 1:

.. list-table::
   :header-rows: 1

   * - CORDIC stage
     - Run 018
     - Run 019
     - Run 020
   * - 1 (from ``u_pilot_corr``)
     - 99.7%
     - 88.9%
     - 88.4%
   * - 7
     - 66.2%
     - 67.6%
     - 83.9%
   * - all stages
     - 66.2 to 99.7%
     - 67.6 to 89.0%
     - 83.9 to 89.8%

Sign-off's setup slack was +0.268 ns (run 019: +0.501 ns, run 018:
+0.028 ns), so the record check, which allows 2% of the period, failed on
it, and on 12 fewer excepted endpoints.

The hold miss is one lane memory input, the case that the 0.1 ns hold
margin covered in runs 018 and 019. It is the kind of last violation
that the ECO stage repairs on sign-off's parasitics, but the ECO and a
second sign-off run on its database were not made. The schedule change is
therefore not part of the RTL proposed for the freeze, and the first
stage's placement-dependent share stays listed in the README.
