Run 021: fab reset against the take of the configuration block
===============================================================

The interface description says that ``fab_rst_n`` alone leaves the core
running with the block that it has taken. Up to commit ``7c3ff1b`` a fab
reset cleared the block registers and, through ``fab_seen_n``, the core
side of the commit handshake (``block_pending``, ``acknowledge_toggle``)
asynchronously, while ``core_clk`` loads the core's copy from those
registers through the take clock gate. Which of the two clears reaches its
flops first decides what a take in the same instant loads (review item
L6).

The fab reset phase run (``scripts/reset_phase.sh``, verification plan,
Fab reset phase run) was written for this case. It drops ``fab_rst_n`` at
19 offsets from -4000 to +4000 ps around an anchor edge in five situations
and checks the core's copy at every ``core_clk`` edge and at every change.

On the old RTL
--------------

In zero-delay simulation the old RTL passes every step, since both clears
act in the same instant: the clock gate's latch is open while ``core_clk``
is low, so a reset just before the edge cancels the take, and at exactly
0 ps the copy captures before the clear passes the reset synchronizer.

.. code-block:: text

   rcs_reset_phase_tb: 95 steps, 66 ended with the old block, 29 with the new, 0 with neither, 0 failed
   reset_phase: PASS

The race needs a delay between the two clears. With the old
``rcs_regs.sv`` and ``rcs_cdc_cfg.sv`` copied to a build folder,
``core_cross_rst_n`` assigned 0.4 ns late (``assign #0.4``) and the
thresholds cleared by a copy of ``fab_rst_n`` 0.3 ns late, which stands for
skew in the reset tree, the same run fails in the commit-in-flight
situation at the take, at -100, -10, -3 and -1 ps:

.. code-block:: text

   ERROR [ 279454.851 ns] phase -100 ps, commit in flight, at the take: copy on a change holds a mix: old none; new gate_thr[0] ... det_thr[8]; cleared first_sym nb_prb0 ...
   rcs_reset_phase_tb: 95 steps, 62 ended with the old block, 29 with the new, 4 with neither, 4 failed
   reset_phase: FAIL (see build/reset_phase/run.log)

A gate-level run of the routed netlist with delays was not made.

The fix
-------

Commit ``4266bd4`` takes every clear of one domain out of what the other
domain loads or qualifies with:

* The core side of both crossings is reset by ``core_rst_n`` alone. The
  fab reset no longer reaches the core domain, and ``u_fab_reset_in_core``
  is gone.
* The request toggles and the fab-side registers that detect the
  acknowledge are cleared only by the core reset taken into ``fab_clk``,
  together with the core side, so a fab reset never moves them and no
  transfer is seen.
* The block registers have no asynchronous reset. A two-stage copy of the
  fab reset (``fab_down``) clears them at a ``fab_clk`` edge once no commit
  is in flight. A commit in flight at a fab reset is completed, and
  ``COMMIT`` reads busy until the core has taken it.
* The register access is sent one cycle after it is held, and its read data
  have no reset.

On the fixed RTL the run passes every step, the copy holding the whole old
block or the whole new one:

.. code-block:: text

   rcs_reset_phase_tb: 95 steps, 19 ended with the old block, 76 with the new, 0 with neither, 0 failed
   reset_phase: PASS

Planted fault
-------------

The first version of the run anchored its earliest reset four ``core_clk``
edges before the take. A planted fault that clears the block registers at
once, without waiting for the commit in flight
(``tests/cases/faults/clear_in_flight.patch``), passed it, because the
two-stage copy of the fab reset lands after the take. A fifth situation
now presents the start beat 48 edges ahead and drops the reset 40 edges
before the take, and the fault fails it:

.. code-block:: text

   ERROR [  68452.787 ns] phase -4000 ps, commit in flight, 40 edges before the take: copy on a change holds a cleared block
   reset_phase: FAIL (see build/reset_phase/run.log)

Sign-off plants the same fault (``[[fault]] clear_in_flight``), and
``signoff run --only faults`` passed it (1 of 1, 110 s).

Other checks
------------

On commit ``4266bd4``: the bench 12 of 12 runs (16 of 16 items), decision
latency 1,122 cycles, 1.0 RE per cycle; mutants 29 of 30 and 20 of 20;
coverage 99.45% of lines and 98.56% of branches. On ``e1e49aa`` ``make
bench`` passed, the phase run included. The ``fab_reset`` case changed with
the model, which now completes a commit in flight. One new branch is not
covered: the wait of a core-backed access for the reply of one that a fab
reset cut, since no run cuts a core-backed access with a fab reset. A core
reset at the ``fab_clk`` edge where the fab side takes an acknowledge or a
reply can still cut that one response, without any false transfer. The
crossing check on a layout of this RTL is part of the closing run.
