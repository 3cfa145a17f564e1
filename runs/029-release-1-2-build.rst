Run 029: release 1.2 built from nothing
=======================================

What changed
------------

Register copies of the valid and control bits that release 1.1 made into
load enables (specification, Register copies), the read-data registers
held fixed through legalization at placement, and the clock tree stage's
delay after a gate whose registers take memory read data (specification,
Timing repair).

How it ran
----------

A fresh clone of commit ``e6af077`` with an empty build folder and the
locked limits beside it ran ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` from synthesis to its end. No stage was reused.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 029
     - Release 1.1 (run 028)
   * - Sign-off
     - 30 checks pass, ``rebuilt`` fails (the committed views were run 028's)
     - SIGNOFF PASS, 32 checks
   * - Setup, hold, recovery
     - +0.303 ns, +0.080 ns, +2.364 ns
     - +0.177 ns, +0.067 ns, +1.913 ns
   * - Modem-rate power
     - 3.644 mW, 3,644 nJ (clock tree 2.890 mW)
     - 3.65 mW, 3,646 nJ
   * - Bench workload power, IR drop
     - 50.98 mW, 0.082% on VDD
     - 49.32 mW, 0.062%
   * - Flow against sign-off
     - 0.000 ns
     - 0.000 ns
   * - Fanout
     - 1 register above 16 pins (``u_lane2/in_high[4]``, 17)
     - 21 registers above 16, the worst 210
   * - Cells, utilization
     - 75,970 placed, 64,201 synthesized, 55.43%
     - 75,554, 63,560, 55.15%
   * - Stage balance
     - 64.0 to 93.2%
     - 64.6 to 89.7%
   * - Mutants
     - 28 of 30, 16 of 20 (control)
     - 28 of 30, 20 of 20

The tool's lines:

.. code-block:: text

   SIGNOFF FAIL rcs_top (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   fanout: FAIL (1 registers drive more than 16 input pins)
      17   1   1   15  u_lane2/in_high[4]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
   compare_slack: 100 worst flow endpoints, largest difference 0.000 ns, mean -0.000 ns (sign-off minus flow), limit 0.050 ns
   reset_phase_netlist: 574 flip-flops of the copy checked in 950 s, zero delay

The clock tree stage put 7 and 6 clock buffers after the input buffer's
two bank gates, which brought their registers' clock 0.17 and 0.19 ns
after the memory's and bank 0's read path from -0.244 to +0.329 ns at
the tree. The ECO stage added no clock buffer.

After the run, the views of this database were copied into the
repository (commit ``c7d0199``), and ``signoff run --only rebuilt`` on the
same database passed 4 of 4. The full sign-off run was not repeated with
them, and ``signoff run --release`` was not run, so release 1.2 is not
signed off.

What it taught
--------------

Every register copy stayed within 14 functional pins, as placed and
routed. The miss is a lane register that is not a copy: nine lane
registers and four pilot correlator registers have 15 functional pins,
which the placed check passes at 16 with the SCD pin, and the router put
an antenna diode on one of them. The placed check should keep a pin for a
diode on every register, and those thirteen registers need one more copy
each.

Sign-off's mutation analysis found four control survivors in the copies
(a copy without reset, one stuck at 1, one inverted). The locked bench
cannot see them, and ``scripts/prove_copies.sh`` fails on each of them.
