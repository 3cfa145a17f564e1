Design review findings
======================

These findings come from readings of the plan of ``rcs_top`` before
design work, in three parts: ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). A second reading of the plan against the
requirements followed (R). Row L6 concerns the RTL and was added with its
fix. The plan of release 1.1 (clock gating, margins and spare cells) had a
reading of its own (P). Release 1.1 was read again once built (F), and
so was the plan of release 1.2 (Q). Each row gives the failing case, its severity, the fix and the test or
run that exercises it. Bench runs are runs of the self-checking testbench
(``+test=NAME``). Their results on the release RTL, and those of the fab
reset phase run, are given in rcs_top verification, Results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - The DMRS sequence is reinitialized every ``N_acc`` subframes, so a
       hypothesis with ``R = 8`` and ``N_acc = 4`` correlates its second
       block against the wrong sequence and loses half the pilot amplitude.
     - serious
     - The Gold generator produces each subframe's sequence per lane from
       the block index, and the pilots are stripped before correlation and
       before the lane.
     - bench ``nacc``
   * - O2
     - Ports 108 and 110 use the cover code (+1, -1, +1, -1), so a plain
       coherent PRB sum is zero at any SNR.
     - serious
     - The hypothesis holds the port. The detector applies its cover code
       and sums only its CDM group (both groups for distributed).
     - bench ``ports``
   * - O3
     - At low SNR the correlation of a few repetitions is noise, and a full
       correction adds repetitions at random phase.
     - serious
     - Phase gated on the correlation magnitude against ``GATE_THR[L]``,
       frequency on both slot sums. The model's detection rate with and
       without the gate is in the specification.
     - bench ``gate``
   * - O4
     - +1 is not a 14-bit Q1.13 value, so a bypass and 8191 differ by one
       LSB.
     - minor
     - Rotation one is the exact operand (8192, 0) in the 17-bit operand
       register, for the first repetition and for a gated correction.
     - bench ``saturation``, ``levels``
   * - O5
     - A residual frequency of the first repetition can null a PRB sum
       taken across both slots.
     - minor
     - The detector sums per PRB and per slot and adds the energies.
     - bench ``gate`` (frequency offset in the channel)
   * - L1
     - A reset of one domain alone looks like a transfer to the toggle
       crossings, and a write during a core reset can be lost.
     - serious
     - The core reset, taken into ``fab_clk``, also clears the fabric side
       of each toggle crossing (the fab reset does not, see L6), receivers
       load their edge registers from the synchronized level, and the block
       is sent again after a core reset.
     - bench ``core_reset``, ``fab_reset``
   * - L2
     - An AHB access in the first cycle after ``fab_rst_n`` rises is
       accepted while the address-phase register is still in reset.
     - serious
     - ``ahb_hreadyout`` is low until the register file's synchronized
       reset has released.
     - bench ``fab_reset``, ``core_reset``
   * - L3
     - With first symbol 2 the FFT sends 864 REs and nothing marks the end
       of the subframe.
     - serious
     - Configured first symbol, symbol counting, close at the last RE of
       symbol 13, lost and dropped status bits.
     - bench ``framing``
   * - L4
     - Back-to-back streaming cannot meet the decision bound (see B3).
     - serious
     - The bound is specified for last REs at least 1,330 cycles apart.
     - bench ``workload``, ``backpressure``
   * - L5
     - A hypothesis for subframe N+1 could act on the engine's run of
       subframe N.
     - minor
     - Each buffer carries its subframe's number and block. A block
       applies from the subframe whose start took it.
     - bench ``overlap``
   * - L6
     - A fabric reset that asserts at a ``core_clk`` edge at which the core
       takes the block can load part of the configuration copy, because
       it cleared the core side of the commit handshake and the block
       registers asynchronously while ``core_clk`` loaded the copy from
       them. A fabric reset with a commit in flight lets the core take a
       cleared block, neither the old block nor the new one. The register
       access crossing had the same fault in both directions.
     - serious
     - No reset of one domain clears a flip-flop that the other loads. The
       core side of both crossings is reset by ``core_rst_n`` alone, and
       the request toggles and the fabric side's acknowledge and reply
       detection by the core reset taken into ``fab_clk``. The block
       registers have no asynchronous reset. A two-stage copy of the fab
       reset (``fab_down``) clears them at a ``fab_clk`` edge once no
       commit is in flight. A commit in flight at a fab reset is
       completed, and ``COMMIT`` reads busy and block writes get ERROR
       until the core has taken it. A register access is sent one cycle
       after it is held, and its read data have no reset.
     - bench ``fab_reset``. The fab reset phase run, 95 resets around the
       take in five situations (run 021, and the bench run on commit
       ``79e1baf``). The planted fault
       ``tests/cases/faults/clear_in_flight.patch``, a clear that does not
       wait for the commit in flight, which the phase run must fail
       (run 021). The same run on the routed netlist at zero delay, with
       a netlist counterpart of that fault (run 025). Crossing and timing
       checks of a layout of this RTL: runs 024 and 025.
   * - B1
     - The count rule would choose three lanes and break the six-macro
       floorplan.
     - serious
     - ``LANES`` is chosen by placed area of cells and macros against the
       required size.
     - first synthesis and placement (run 001)
   * - B2
     - Synthesis merges fanout copies, and copies of 16 sinks get buffered
       anyway.
     - serious
     - Pass select on the operand register, lane enable on the clock gate,
       rotation-factor copies with keep and at most eight loads.
     - copy count after synthesis (run 014), own fanout check (run 019,
       and run 024 for the release RTL)
   * - B3
     - At full input rate a subframe waits for the engine, and the decision
       comes 1,556 to 1,596 cycles after its last RE (the plan's estimate).
     - serious
     - The bound is specified for paced subframes, the workload paces them,
       and throughput is taken over the data passes.
     - bench ``workload`` figures
   * - B4
     - The block took the whole 3% IR-drop limit that it shares with the
       chip.
     - serious
     - The block takes 1%, judged with feed points at the assumed chip
       strap crossings.
     - sign-off ``ir`` check (run 019, and run 024 for the
       release RTL)
   * - B5
     - ``m_axis_tid`` had no width.
     - minor
     - ``$clog2(LANES)`` bits.
     - interface description
   * - B6
     - The interrupt's domain was stated two ways.
     - minor
     - Status, enables and ``irq`` are in the ``core_clk`` domain.
     - bench ``registers``
   * - B7
     - Most SRAM VDD pins lie within 38.8 um of the signal-pin edge and are
       missed by a regular strap pitch.
     - serious
     - A Metal5 VDD strap in that band on every macro.
     - floorplan check, sign-off ``grid`` and ``ir`` (run 019,
       and run 024 for the release RTL)
   * - R1
     - Data scrambling changes per ``N_acc`` block, and descrambling by
       sign with a channel phase cancels about half the data REs.
     - serious
     - Open. Descrambling needs the candidate's map of scrambling bits to
       REs, which the screener does not have. Data are combined as
       received and are valid only within one scrambling block. The pilots
       and decisions are not affected.
     - open (specification, Data scrambling). Bench ``nacc`` checks
       that data REs across two scrambling blocks are combined as received.
   * - R2
     - A configuration taken at engine start is too late for the ingress
       (first symbol) and the Gold generator, so the block can hang.
     - serious
     - The block is taken at the ingress's subframe start and used by the
       ingress, the Gold generator and the engine for that subframe.
     - bench ``framing``, ``overlap``
   * - R3
     - After a core reset or an aborted subframe the subframe number loses
       alignment and lanes strip the wrong DMRS block.
     - serious
     - Every subframe start counts. After a core reset the number is
       invalid and lanes stay idle until software loads it.
     - bench ``core_reset``, ``framing``
   * - R4
     - Stripped pilots keep a 45-degree phase that the decoder does not
       expect.
     - serious
     - The stripping map leaves exactly +45 degrees, and the interface
       description tells the decoder to remove it.
     - bench ``ports`` (combined pilots bit-exact to the model)
   * - R5
     - If the last repetition is aborted, the lane gives no decision or
       adds a wrong subframe.
     - serious
     - A lost subframe is processed with all REs zero, so counts, scaling
       and the decision proceed.
     - bench ``framing`` (a four-repetition hypothesis whose last repetition
       is cut by an early start)
   * - P1
     - Spare flip-flops off the scan chains, or with a tied clock, fail the
       scan checks of the project and sign-off's constrained check.
     - serious
     - The spare flip-flops sit behind their group's spare clock gate
       (every input tied low, CLK included) with D, SCD and SCE tied low.
       Stitched into the chains they left scan inputs unconstrained, so
       they stay off the chains, and the specification,
       ``scripts/scan_shift.sh``, ``scripts/check_floorplan.tcl`` and the
       stitcher exempt ``spare_*`` by name. Each script fails on a flop
       outside the exemption.
     - sign-off ``constrained`` and the own checks ``scan_shift`` and
       ``check_floorplan`` (run 028), and their fault cases
   * - P2
     - A power goal in the main configuration would bind the bench
       workload, and a goal on the setup margin would turn a miss into an
       open verdict over a figure that the requirements do not set.
     - minor
     - The power goals (6.81 mW, 6,810 nJ) stand in the modem
       configuration only, which ``make signoff`` runs on the database it
       builds. The +0.10 ns setup margin is the project's own target, in
       the README and, if missed, in ``signoff/pending`` under a key
       without a colon.
     - modem sign-off run of ``make signoff`` (run 028)
   * - P3
     - A ban on every delay cell at the memory data pins conflicts with the
       setup margin, because the pins need up to 1.06 ns of hold at the
       slow corner and 0.41 ns at the fast.
     - serious
     - Hold repair keeps its delay cells off paths with less than the
       setup margin, so the accumulate loop gets none. Bits of the write
       data without a loop path may keep delay cells.
     - ``scripts/check_hold_cells.tcl`` on the routed database (runs 026
       and 028)
   * - P4
     - Sign-off's early run and power check cannot judge a placed database
       for clock power or slack.
     - minor
     - Each gate was first judged by its duty in the modem-paced run
       (simulation), and the power and slack only on routed databases by
       sign-off. No placed database was judged for clock power, and the
       flow's own power report after the tree was not used.
     - runs 027 and 028
   * - P5
     - The locked bench holds ``test_mode`` and ``scan_en`` at 0, so it
       cannot reach idle events with a reset or mode term.
     - serious
     - Every gate is proved against its unit with the gates held open,
       with clocks, resets, ``scan_en`` and every input free.
     - ``scripts/prove_clock_gates.sh`` and its fault cases
   * - F1
     - On run 028's routed database 21 ``core_clk`` registers drive more
       than 16 input pins, the worst ``u_detector/in_valid`` with 210: the
       valid bits that release 1.1 made the load enables of data registers.
     - serious
     - Register copies of each such bit, each with at most 14 functional
       pins, with a reset, kept apart from its original and placed with
       its sinks (specification, Register copies). The placed check counts
       the SCD pin and one diode pin for every register. The ECO stage
       holds from its fanout repair every net that is above Liberty's limit
       only through antenna diodes, which it split and rerouted to 18 pins
       in run 031 (specification, Timing repair).
     - ``scripts/fanout.tcl`` placed (``make place``) and routed (``make
       signoff``), runs 029 to 034; ``make flow-check-diode-hold``
   * - F2
     - The clock-gate proofs leave out the lane and CORDIC gates, and the
       register file's proof ties the core copy of the configuration to
       zero.
     - serious
     - The lane and CORDIC join the proofs, and the open copy of each
       gate that is a load enable (lanes, configuration copy) loads with
       that enable. The configuration copy is compared.
     - ``scripts/prove_clock_gates.sh`` units ``lane``, ``cordic`` and
       ``regs``, with the faults ``fault lane``, ``fault cordic``, ``enable
       lane_shift``, ``enable cordic_output`` and ``enable regs_take``
   * - F3
     - The clock-gate proofs compare each unit with itself, so the load
       enables added in release 1.1 rest on simulation.
     - serious
     - Each changed unit is proved against its release 1.0.1 RTL on its
       outputs, data outputs where their consumer takes them, with
       registers without reset free at the start. The sequencer is proved
       by induction from a stated correspondence, since its drain lies
       about 880 cycles after reset.
     - ``scripts/prove_previous_release.sh`` (eight units, the lane's
       select copies included) and ``scripts/prove_previous_sequencer.sh``
       with their fault cases (verification plan, Proofs against release
       1.0.1); each fault case failed again on the RTL of run 034
   * - F4
     - The ECO stage delays the input buffer's bank gate by four clock
       buffers, a repair made for one database.
     - minor
     - The clock tree stage gives every gate whose registers take memory
       read data a clock 0.1 ns after the memory's (specification, Timing
       repair). The ECO step stays for what routing leaves.
     - ``4_cts_memory_read.rpt`` of runs 029 and 034 (run 034: two and six
       buffers after the two bank gates at the tree stage, none added by
       the ECO stage); the late registers are kept off the scan chains'
       ends, since a port meeting one failed sign-off's port skew (run
       037: 0.702 ns; run 038: 0.342 ns, limit 0.5)
   * - F5
     - The integration notes' spare table gave the spare clock gate's CLK
       on ``core_clk`` and counts per group that the database does not
       have.
     - minor
     - The text gives the inputs as the flow ties them, and the counts
       come from the table generated from the database.
     - ``scripts/spare_cells.tcl`` on the databases of runs 029 and 034
   * - Q1
     - A fanout check at placement counts fewer pins than the routed one,
       so a copy at 16 passes CI and fails once routed.
     - serious
     - The placed check counts the SCD pin that stitching adds and one
       diode pin for every register, and copies are held to 14 functional
       pins. Run 029 counted the SCD pin only, and its routed database had
       one lane select copy at 17 pins (15 functional, SCD, diode); the
       diode pin is counted since.
     - ``scripts/fanout.tcl DB placed`` in ``make place``, seen to fail on
       run 028's placed database (21 registers), on the placed database of
       commit 8ac92d3 (11 registers at 17 with the diode pin) and to refuse
       a stitched database; run 030. On run 034 every copy had at most 15
       pins placed and 14 routed (run record of run 034)
   * - Q2
     - A clock gate per register group does not cut the valid bit's
       fanout while the load enable stays, and dropping the enable fails
       the clock-gate proof.
     - minor
     - No gate replaces a load enable. The copies keep every enable.
     - ``scripts/prove_clock_gates.sh`` on the release RTL
   * - Q3
     - Raw outputs differ from release 1.0.1 where data registers now
       hold, so a plain comparison fails on correct RTL.
     - minor
     - Each data output is compared only where its consumer takes it, and
       the qualifiers are listed.
     - verification plan, Proofs against release 1.0.1
   * - Q4
     - A bounded depth never reaches the sequencer's drain, so a short
       drain would pass.
     - serious
     - Induction from a stated correspondence, with the short drain as a
       fault case that fails.
     - ``scripts/prove_previous_sequencer.sh fault drain``
