Run 035: first build of the mended DMRS sequence
===============================================

What changed
------------

Commit ``f050800`` mends three faults of release 1.2 at their cause. The
Gold generator makes four 36-bit parts per lane and subframe,
``c(660*i + 6*nb_prb0 + t)`` for DMRS symbols 5, 6, 12 and 13 (TS 36.211,
section 6.10.3A.2), where it kept only part 0. N_acc 4 blocks start where
``10*sfn + sfi`` is a multiple of 4, where they were counted from the
hypothesis's first subframe. The ingress's ready register decodes the
beat being accepted, so ``s_axis_tready`` falls in the cycle after a
closing beat or a short-symbol loss.

The sequencer holds the 144 bits of each running lane, and the generator
keeps the next subframe's 144 bits per lane while the engine uses them,
so the mend adds 648 sequence registers, 54 start-load copies, the lanes'
part select and the generator's 660-step leap.

How it ran
----------

A fresh clone of ``f050800`` with an empty build folder ran ``make
flow-gds flow-power-sources FLOW_THREADS=8`` from synthesis to the GDS
(08:37 to 09:27), then the hand-off views. The views stopped at the
fanout report, and ``make flow-check-fanout-placed`` on the placed
database then failed too, so this database was not judged by sign-off.

What it gave
------------

::

   flow: 3_place        cells 71552  cell_area_um2 1151184  utilization_pct 54.4  wns_slow_ns 0.052
   flow: 5_1_global_route  cells 80176  cell_area_um2 1273665  utilization_pct 57.9  wns_slow_ns 0.136
   flow: eco end, slow corner: setup 0.231 ns, hold 0.219 ns
   flow: eco end, fast corner: setup 2.756 ns, hold 0.068 ns
   flow: utilization_pct      58.0

   registers above 16 input pins:
       19   1   1   17  u_gold/run_x1[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
       18   1   1   16  u_gold/run_count$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
       17   1   1   15  u_sequencer/bc_valid_copy[0]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
   fanout: FAIL (3 registers drive more than 16 input pins, 1 register copies drive more than 14 functional pins)

The detailed router ended with 0 violations. Timing after the ECO stage
is the flow's own estimate on sign-off's parasitics.

Cause and fix
-------------

The leap is a third input of the ``x1`` mux, and the count now holds at 0
through the leaps. Synthesis spread both selects over more gates:
``run_x1[2]`` reached 17 functional pins and ``run_count`` 16.
``bc_valid_copy[0]`` is unchanged in the RTL, but synthesis mapped the
correlator's stage-0 field enables as two gates a bit and gave it 15
functional pins, one over the copy bound. Commit ``0787720`` gives the
``x1`` selects five copies (three before), loads the count only outside the
leap with release 1.2's expression, and loads the correlator's first
symbol and carrier valid copies from ``bc_valid_copy`` (run 036).

Utilization
-----------

Synthesis of the three changed units alone (typical Liberty, no scan)
gives the Gold generator 54,242 um2 (28,289 in release 1.2), the sequencer
92,164 (66,564) and a lane 97,736 (96,643). Placed, the block grew by
about 73,000 um2 of cells, and the routed design needs 58.0% of the
frozen core, above the project's band of 50 to 56%. The cell area by kind
at global routing was read from the database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - scan flip-flops
     - 9,311
     - 591,333
   * - buffers (tree, repair, hold, fanout)
     - 10,308
     - 123,633
   * - tie cells
     - 3,982
     - 28,899
   * - hold delay cells
     - 1,249
     - 20,396

No change to the flow's margins or tie handling could take back the two
points without a layout experiment of its own, and the outline stays as
frozen, so the band is missed (README, Open).
