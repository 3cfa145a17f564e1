Run 039: back-to-back periods by the number of lanes correcting
===============================================================

Why
---

The bench's throughput measurement loads a hypothesis on every lane, so
its periods (1,265 cycles per subframe from symbol 0, 977 from symbol 4)
hold for a stream in which every lane corrects. The documents also give
the period when fewer lanes correct.

How it ran
----------

On commit ``81fa7fb`` (the RTL of release 1.3) and on release 1.2, the testbench was built
with Verilator as ``scripts/random_start.sh`` builds it, from a copy of
``tb/rcs_tb.sv`` in a scratch folder outside the repository whose only
change is a plusarg ``hyp_lanes`` in ``measure_throughput``: the loop that
writes ``HYP_A`` and ``HYP_B`` covers lanes 0 to ``hyp_lanes - 1`` instead
of every lane. The other lanes keep their reset value, no hypothesis. Each
run was ``rcs_tb +test=workload +period_ns=8.138 +hyp_lanes=N``. The copy
is not committed; the runs with fewer than three lanes end in the bench's
own error that not every lane is running, which is expected for them and
comes after both periods are measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - lanes with a hypothesis
     - cycles per subframe, symbol 0
     - cycles per subframe, symbol 4
     - back-pressure per subframe, cycles
     - data pass, REs per cycle
   * - 0
     - 1214.0
     - 926.0
     - 206
     - 1.000
   * - 1
     - 1231.0
     - 943.0
     - 223
     - 1.000
   * - 2
     - 1248.0
     - 960.0
     - 240
     - 1.000
   * - 3 (every lane; the committed bench)
     - 1265.0
     - 977.0
     - 257
     - 1.000

The run with three lanes is the committed bench's measurement and ended in
``BENCH PASS``. Each lane that corrects adds 17 cycles per subframe to the
period at either first symbol. Back-pressure is the period less one cycle
per RE (1,008 REs from symbol 0, 720 from symbol 4), so the same at both.

The same four runs on release 1.2 (commit ``07c95a4``, its own bench with
the same one change) gave the same periods to the cycle: 1214.0 and 926.0,
1231.0 and 943.0, 1248.0 and 960.0, 1265.0 and 977.0, 1.000 RE per cycle in
each; the run with three lanes ended in ``BENCH PASS``.

Not run
-------

Lanes at their first repetition or with a gate that keeps the rotation at
one were not measured. The correlator's setup phase (``rcs_pilot_corr.sv``)
was read instead: it takes one branch for every lane whose
``rotation_one`` is set, and that bit is the OR of no running hypothesis,
first repetition and the gate's low flag, so such a lane skips its
rotations exactly as a lane without a hypothesis does. A correcting lane
spends four setup and fourteen rotation cycles where a skipping lane
spends one, which is the 17 cycles per lane measured above.
