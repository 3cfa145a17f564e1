Run 036: placed fanout of the second build
==========================================

Commit ``0787720`` answered run 035's fanout misses: five copies of the
Gold generator's ``x1`` selects, the count loaded only outside the leap,
and the correlator's first symbol and carrier valid copies loaded from
``bc_valid_copy``. A fresh clone with an empty build folder ran ``make
flow-gds flow-power-sources FLOW_THREADS=8``, and ``scripts/fanout.tcl``
judged its placed database while the clock tree stage ran::

   largest fanouts (input pins, scan pins, diode pins, functional pins):
       17   1   1   15  u_sequencer/bc_valid_copy[1]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
       16   1   1   14  u_gold/align_copy[11]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
   fanout: FAIL (1 registers drive more than 16 input pins, 1 register copies drive more than 14 functional pins)

The Gold selects passed. The run was stopped at the clock tree stage.

Synthesis maps each enabled field bit of the correlator's stage 0 either
as a mux (one pin of the valid copy) or as a NAND and an OAI gate (two
pins). ``bc_valid_copy`` enabled seven field bits and now also loaded two
valid copies, so it reached 15 functional pins; in run 035 ``bc_valid``
had done the same with five field bits and three valid copies. Commit
``491b6e6`` gives the correlator a third valid copy from the sequencer
(five in all): pilot and PRB load under ``bc_valid``, the symbol under
``bc_valid_copy`` and the carrier under ``bc_valid_field``, at most about
12 pins each, and the valid copies load from ``bc_valid`` as in release
1.2. Run 037's placement passed the check (largest 16 input pins, 14
functional, ``u_gold/align_copy[11]``).
