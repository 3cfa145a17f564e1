Run 011: placement of the current RTL, and the rebuffer chain
============================================================

The CI flow (``make ci`` from a clean clone of commit ``5ef89e9``, whose RTL
equals that of ``37aedcf``, 8 threads) placed the current three-lane RTL
with the CORDIC in seven carry-select stages and the fanout copies. It took
28 minutes for the whole of ``make ci``.

.. code-block:: text

   flow: stage                3_place_legal
   flow: wns_slow_ns          -0.273
   flow: stage                3_place
   flow: wns_slow_ns          -0.901
   flow: tns_slow_ns          -6.302

The second repair round made the worst path 0.63 ns worse. The path report
shows why: from ``u_cordic/g_stage[5].g_register.y_copy[4]`` to
``u_cordic/out_angle[15]``, ``repair_timing`` had strung 45
``sg13g2_buf_1`` cells named ``rebuffer*`` one after the other, 4.9 ns of
the 8.4 ns arrival.

.. code-block:: text

   1    0.01    0.06    0.15    1.74 ^ u_cordic/rebuffer13806/X (sg13g2_buf_1)
   ...
   1    0.00    0.04    0.10    6.53 ^ u_cordic/place9319/X (sg13g2_buf_1)
                                  8.40   data arrival time
                                 -0.90   slack (VIOLATED)

The second round is there to recover the reset trees' recovery paths and
a few lane adders after legalization, which sizing and swapping can do. It
now runs ``repair_timing -skip_buffering``; the first round keeps
buffering. The same clone, with only that change, placed again:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS slow (ns)
     - TNS slow (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - second round with buffering
     - -0.901
     - -6.302
     - 63,132
     - 1,021,997
     - 54.4%
   * - second round without buffering
     - -0.048
     - -0.383
     - 63,022
     - 1,021,206
     - 54.3%

The remaining misses are the CORDIC's output stage
(``g_stage[5].g_register.y_copy[4]`` to ``out_sin`` and ``out_cos``,
-0.02 to -0.05 ns), inside the -0.41 ns allowed at placement. The worst
recovery path of the core reset has +0.43 ns. These figures use placement
parasitics and ideal clocks, so they are estimates. Hold was not repaired
at this stage.
