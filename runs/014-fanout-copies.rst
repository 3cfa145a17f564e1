Run 014: fanout copies of the CORDIC flag and the pilot flag
============================================================

The RTL of commit ``c5ebc00`` sends the CORDIC's operation flag as six
register copies, one for each slice of about nine bits of the first
stage's select, and keeps a third copy of the sequencer's pilot flag. The
flow (``make flow-gds`` in a clean clone, 8 threads, floorplan at 50%)
placed it, and ``scripts/fanout.tcl`` was run on each placed database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed WNS slow (ns)
     - Cells
     - Utilization
     - Fanout check
   * - ``c5ebc00``
     - +0.062
     - 63,004
     - 51.2%
     - FAIL: ``u_pilot_corr/cordic_rotate[0]`` drives 60 pins
   * - ``a4f3135``
     - -0.138
     - 62,613
     - 51.2%
     - FAIL: ``u_pilot_corr/rotating`` drives 17 pins
   * - ``82ac213``
     - +0.060
     - 62,477
     - 51.0%
     - PASS: largest 16 (``u_pilot_corr/sign_q[3]``), then 15

At ``c5ebc00`` synthesis had merged the six copies back into one register:
the copies were the bits of one packed vector, and the keep attribute of
the process did not stop the bits of one register from being merged. A
Yosys run of ``rcs_pilot_corr`` alone showed the same merge on that code
and six registers once the copies are an unpacked array (``a4f3135``).
That left the rotation-phase register itself at 17 pins: six copies, the
valid bit and the eight tag bits that it selects. ``82ac213`` gives the
tag select a second register. The bench passed all twelve runs at each
commit; mutants and coverage were run again on ``82ac213`` (29 of 30 and
20 of 20 killed, 99.4% of lines and 98.7% of branches).

The placement figures use placement parasitics and ideal clocks and are
estimates.
