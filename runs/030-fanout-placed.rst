Run 030: fanout of the second repair, judged at placement
==========================================================

What changed
------------

Run 029's routed database had one register above the fanout bound,
``u_lane2/in_high[4]`` at 17 pins (15 functional, the SCD pin that
stitching adds and an antenna diode), and 13 registers at 15 functional
pins. Two changes answer it (specification, Register copies):

* ``scripts/fanout.tcl`` in its placed mode now counts, for every register
  without a diode, one pin for a diode that routing may add, beside the
  SCD pin. A register passes placed only with at most 14 functional pins.
* More copies: eight ``in_high``, ``in_pilot`` and ``high3`` copies in each
  lane (five before), 14 exponent copies in the pilot correlator (10), eight
  phase-load copies (6), a second copy of the vector index
  (``which_step_copy``), and in the sequencer one pilot and one high copy
  per lane (one per two lanes).

How it ran
----------

Three placements in one build folder, each ``make flow-place
flow-check-fanout-placed FLOW_THREADS=8`` from synthesis, about 10 minutes
each:

#. Commit ``8ac92d3`` (run 029's RTL) with the new check.
#. The lane, exponent, phase-load and index copies.
#. As 2, with one sequencer pilot and high copy per lane: commit
   ``a07412d``.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Registers above 16 (SCD and diode counted)
     - Largest
     - Slack after placement (flow, slow)
   * - 1, ``8ac92d3``
     - 11: ``in_high[4]``, ``in_pilot[0]``, ``high3[4]`` in each lane,
       ``u_pilot_corr/norm_exponent[24]`` and ``[49]``
     - 17 (15 functional)
     - -0.214 ns
   * - 2
     - 2: ``u_sequencer/bc_pilot[0]`` 20 (18 functional),
       ``u_sequencer/bc_high[0]`` 19 (17)
     - 20
     - +0.041 ns
   * - 3, ``a07412d``
     - none
     - 16 (14 functional): ``u_regs/u_cdc_cfg/cfg[564]`` and
       ``u_sequencer/data_active``
     - -0.065 ns

The tool's lines of placement 3:

.. code-block:: text

   7853 registers on core_clk checked, 2 reset synchronizer registers left out
       16   1   1   14  u_regs/u_cdc_cfg/cfg[564]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
       16   1   1   14  u_sequencer/data_active$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
   registers above 16 input pins:
     none
   fanout: PASS

On placement 1 the two phase-load copies and the index bit that run 029's
routed database showed at 15 functional pins had 13, 14 and 5 here.
Functional pins follow synthesis and the repair of placement, so the
copies of run 029's report were added even where this placement did not
show them over.

What it taught
------------

The check fails on the database that it should fail on (placement 1, 11
registers) and passes the repaired one. Copies that load from a register
shared by two lanes move the load onto that register: eight copies in each
of two lanes gave the sequencer's shared copy 18 pins, so the sequencer now
gives each lane its own. The slack after placement moves by about 0.25 ns
between these placements, as before (run 029 ended at +0.303 ns routed);
the worst path after placement is a lane's drain read data into
``sum_q``, which the clock tree stage takes up.
