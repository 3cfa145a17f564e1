Run 034: release 1.2, the ECO stage's fanout judged with antenna diodes aside
=============================================================================

What changed
------------

The ECO stage holds from ``repair_design`` every net that is above
Liberty's fanout limit of 8 only through its antenna diodes and has no
slew or capacitance miss (``hold_diode_fanout_nets`` in
``flow/scripts/repair.tcl``, commit ``b9f36b6``). Sign-off's electrical
check sets antenna diodes aside, so the limit that the flow repaired there
was one that sign-off does not hold. In run 031 that repair split the net
of ``u_cordic/out_cos[5]`` for its nine diodes, the router routed it
again, and the register ended at 18 input pins. ``make
flow-check-diode-hold`` (in ``make ci``) tests the hold on a small netlist
and fails without it.

This is the third attempt at the routed fanout bound: the first (run 030,
``8ac92d3``) left 11 registers at 17 placed pins, the second (run 031,
``a07412d``) met the bound on the routed database but not after the ECO
stage.

How it ran
----------

A fresh clone of ``b9f36b6`` with an empty build folder and the locked
limits beside it ran ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` from synthesis (19:35 to 21:20 UTC to the views). The
views it wrote were committed (``1b190e0``); the sign-off run that had
started with run 031's views was stopped after its ``rebuilt`` check
failed, since it could not pass. The clone pulled ``1b190e0`` and ran
``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` again to its end:
every flow stage was reused, because no file that a stage reads had
changed. The record was committed (``07c95a4``) and ``signoff run
signoff/rcs_top.toml -D stage=eco --release`` ran on the same database at
that commit.

The second ``make signoff`` ended with exit status 0 after 8,564 s: the
sign-off run took 37 minutes, and the fab reset phase run on the routed
netlist 70 minutes (574 of 574 bits of the copy found, 95 of 95 steps).

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 034
     - Run 031
   * - Sign-off (``--record``)
     - SIGNOFF PASS, 31 checks (frozen, levels and record not applicable)
     - 30 pass, ``rebuilt`` fails
   * - ``--release``
     - SIGNOFF PASS, 32 checks (lock 3 of 3, rebuilt 4 of 4, record 18
       of 18; frozen and levels not applicable)
     - not run
   * - Setup, hold, recovery
     - +0.137 ns (``u_lane1/drain_rd_data[48]`` to ``u_lane1/sum_q[8]``),
       +0.060 ns at fast, +2.279 ns
     - +0.158 ns, +0.065 ns, +2.266 ns
   * - Modem-rate power
     - 3.875 mW, 3,875 nJ (clock tree 3.117 mW)
     - 3.870 mW, 3,870 nJ
   * - Bench workload power, IR drop
     - 51.44 mW, 0.074% on VDD, 0.071% on VSS
     - 51.45 mW, 0.074%, 0.071%
   * - Flow against sign-off
     - 0.000 ns
     - 0.000 ns
   * - Fanout, ``final.odb``
     - none above 16, largest 15
     - none above 16, largest 15
   * - Fanout, ``eco.odb`` (the database judged)
     - none above 16, largest 15 (``u_detector/square_low[3]``: 13
       functional, SCD, one diode)
     - ``u_cordic/out_cos[5]`` 18
   * - Cells, utilization
     - 76,460 placed, 64,408 synthesized, 55.74%
     - 76,475, 64,408, 55.74%
   * - Stage balance
     - lanes 84.0 to 92.8%, CORDIC 65.5 to 86.5%
     - 65.6 to 91.6%
   * - Mutants, coverage
     - 28 of 30, 17 of 20; 99.51% and 96.73%
     - the same
   * - Hold cells, spares, scan, four-state, views
     - none of 1,157 below 0.1 ns of setup; 690 spares (0.90%); 8 of 8
       chains; 416 samples, none unknown; 173 to 176 ports, at most 1.0 ps
     - none of 1,157; 690; 8 of 8; none unknown; views pass

Each register copy's placed and routed pin counts are in
``034-fanout-copies.rst``, written by ``make fanout-copies RUN=034`` from
this run's placed database and ``eco.odb``: 220 copies, at most 13
functional pins, 15 pins placed and 14 routed, none with a diode once
routed.

The tool's lines:

.. code-block:: text

   flow: eco start, fast corner: setup 2.783 ns, hold -0.055 ns
   flow: 6 nets above the fanout limit of 8 only through antenna diodes held from repair_design (905 diode pins in all)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   [INFO GRT-0015] Inserted 8 diodes.
   flow: eco end, fast corner: setup 2.784 ns, hold 0.060 ns
   fanout: PASS
   SIGNOFF PASS rcs_top: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels   (--release)

What it taught
--------------

With the six nets held, the ECO stage repaired one slew miss and 71 hold
endpoints and added eight diodes, and no register went above the bound:
the fanout of the database that sign-off judges now equals that of the
routed database within a pin. Every other figure stays within a few
picoseconds and a few microwatts of run 031, which built the same RTL.
The setup slack fell from +0.158 to +0.137 ns, with the worst path now a
lane's accumulate path instead of the input buffer's read data; it keeps
the own target of +0.10 ns.

The first ``make signoff`` could not pass ``rebuilt``, since the views
that it holds the database to are committed only once the database
exists. Stopping it at the views and running it again on the same
stages costs one extraction and one hand-off step, and leaves a record
whose inputs are one commit.
