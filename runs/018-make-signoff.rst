Run 018: the first make signoff from a clean checkout
=====================================================

Run 017 left setup, hold, removal, slew, load, antenna, fanout and RTL
match misses. Commit ``3b20cda`` changed the RTL and the flow for them,
and ``make signoff FLOW_THREADS=8`` ran in a clean clone of that commit
with an empty build folder: synthesis to GDS, the full sign-off run and
the own checks, in 2 h 25 min (flow 1 h 44 min, sign-off 29 min).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in run 017
     - Cause
     - Change
   * - Setup -0.180 ns in ``u_lane1``, flow +0.168 ns
     - the flow estimated and extracted at nominal RC, sign-off at 1.12
       times the capacitance at slow; weak drivers on long nets read
       0.35 ns apart
     - estimates scale the layer capacitance by 1.12 at slow and 0.88
       at fast (``set_corner_rc``)
   * - Removal -0.021 ns at ``u_fab_reset_in_core`` in shift and capture
     - the raw reset reaches the synchronizer's clear pins straight from
       the port buffer, and only test modes time that path
     - a delay cell in front of every raw-reset pin of each reset
       synchronizer after the tree
   * - Hold -0.039 ns at the lane memory inputs
     - routing took up to 0.07 ns of the 0.06 ns margin
     - hold margin 0.1 ns
   * - Memory input slews to 0.760 ns (limit 0.595), a 318 fF load
     - diodes at the memory pins and routed detours after a 15% margin
     - slew margin 40%, load margin 25%
   * - Fanout 22 and 23 at the input sign bits, 17 at ``sign_q[3]``
     - each sign bit was written four more times into both input buffers
     - zeros above each 12-bit component, sign extended after the read;
       six pilot sign copies
   * - DRC without a result
     - one extra-rule part ran for over 90 minutes
     - extra rules left out, as a release does above 10,000 cells

The core height was fixed at 363 rows (1,372.14 um), the outline proposed
for the freeze; the power feed points are the same as before.

Results
-------

.. code-block:: text

   flow: 4_cts, slow corner: setup 0.196 ns, hold 0.256 ns
   flow: 4_cts, fast corner: setup 2.691 ns, hold 0.067 ns
   flow: 5_1_global_route, slow corner: setup 0.126 ns, hold 0.344 ns
   flow: 5_1_global_route, fast corner: setup 2.824 ns, hold 0.099 ns
   [INFO ANT-0002] Found 30 net violations.   (then 2, then 0)
   flow: final, slow corner: setup 0.360 ns, hold 0.259 ns
   flow: final, fast corner: setup 2.842 ns, hold 0.059 ns
   SIGNOFF FAIL rcs_top (not signed off): 23 passed; failed: antenna, drc, slack, electrical, record; open: rtl

Antenna, drc, slack and electrical failed only on their stale rows in
``signoff/pending`` ("nothing fails under the pending row"); their items
all passed. Setup slack was +0.028 ns and hold +0.055 ns at sign-off,
routed with 0 violations and 0 antenna nets, at 69,389 cells and 53.32%
of the core. The record check had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup, func, slow (sign-off)
     - -0.180 ns
     - +0.028 ns
   * - Hold, fast (sign-off)
     - -0.039 ns
     - +0.055 ns
   * - Memory input slew (limit 0.595 ns)
     - 0.760 ns
     - within the limit
   * - Antenna nets
     - 1
     - 0
   * - Largest register fanout (limit 16)
     - 23
     - 16
   * - RTL match
     - 820 next states differ
     - 826 next states differ

Still failing
-------------

- ``rtl``: 826 of 8,286 next states and 6 of 1,420 memory inputs differ.
  Yosys recodes ``u_sequencer.state`` one-hot and merges its START bit
  into one of the kept ``start_load`` copies, the same register by
  function. The comparison finds no partner for the state, and every
  register whose next state reads it is listed, through the engine loop
  up to the input buffers' enables. Fixed in run 019.
- Stage balance (own check): the CORDIC's first stage used 99.7% of the
  period (8.110 ns from ``u_pilot_corr/cordic_x[0]``), above the 95%
  bound; every other stage was within 60 to 95%. Utilization (53.32%),
  fanout (16 at most), the four-state check and the scan shift passed.
