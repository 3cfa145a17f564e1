Run 008: clock trees and the memory clock
=========================================

The new stage ``4_cts`` (``flow/scripts/cts.tcl``) builds the trees of
``core_clk`` and ``fab_clk`` on the stitched database of run 007, reads
the functional SDC again with ``clock_tree_built`` set, and repairs setup
and then hold with both corners loaded (slow and fast Liberty of the cells
and of the memory), 8 threads.

.. code-block:: text

   clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
     -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
     -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

The cluster size is 8 because Liberty limits every pin, clock pins
included, to a fanout of 8. The tree builder splits ``core_clk`` into a
register tree (3,526 sinks) and a tree for the memories and clock gates,
which then drive their own trees:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks
     - Leaf buffers
   * - ``core_clk_regs``
     - 3,526
     - 452
   * - ``u_lane0/gclk_regs``, ``u_lane1``, ``u_lane2``
     - 1,046 to 1,059
     - 131 to 134
   * - ``u_regs/u_cdc_cfg/take_clk``
     - 636
     - 96
   * - ``u_cordic/gclk``
     - 454
     - 63
   * - ``fab_clk``
     - 757
     - 111

Memory clock
------------

The first tree, before any repair, decided how the memories are clocked.
Their clock pins arrive at 2.51 to 2.87 ns at the slow corner, inside the
1.09 to 2.93 ns spread of the ``core_clk`` flops.

.. code-block:: text

   memory clock u_ingress/u_ibuf0/u_sram/A_CLK arrival 2.807 ns
   memory clock u_lane2/u_mem/u_sram/A_CLK arrival 2.513 ns

.. list-table::
   :header-rows: 1

   * - Check at the memories, first tree
     - Slow
     - Fast
   * - Worst hold at an input (``u_ibuf1`` ``A_DIN[0]``)
     - -0.68 ns
     - -0.32 ns
   * - Worst setup at an input (``u_lane2`` ``A_DIN[36]``, accumulate loop)
     - +0.73 ns
     - +4.86 ns
   * - Worst setup from ``A_DOUT`` (``u_ibuf0`` to ``read_data[92]``)
     - +0.26 ns
     - +4.96 ns

An earlier memory clock would have to come 0.68 ns ahead of the flops to
clear the hold at the slow corner, and the accumulate loop into ``A_DIN``
has only 0.73 ns of setup to give. The memories therefore stay on the
balanced tree, and hold repair puts delay cells at their inputs. The read
path from ``A_DOUT`` also gains nothing from a later memory clock, so none
was tried.

Repair
------

Setup was repaired with a margin of 0.05 ns, then hold with a margin of
0.04 ns at both corners:

.. code-block:: text

   [INFO RSZ-0094] Found 19 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 323 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 341 hold buffers.
   flow: 4_cts, slow corner: setup -0.011 ns, hold 0.062 ns
   flow: 4_cts, fast corner: setup 2.610 ns, hold 0.029 ns

The first run of this stage still had the lane strips (run 007), and its
final legalization moved a hold buffer or a resized cell by 313.7 um into
a lane adder. Against the run with the strips released:

.. list-table::
   :header-rows: 1

   * - 
     - Strips kept
     - Strips released
   * - First tree, setup slow
     - -0.449 ns
     - -0.221 ns
   * - First tree, hold slow
     - -0.676 ns
     - -0.677 ns
   * - Hold buffers
     - 366
     - 341
   * - Max displacement, final legalization
     - 313.7 um
     - 29.9 um
   * - 4_cts, setup slow
     - -0.583 ns (``u_lane0/sum_q[8]``)
     - -0.011 ns (``u_detector/acc[94]``)
   * - 4_cts, hold slow and fast
     - +0.045 ns, +0.031 ns
     - +0.062 ns, +0.029 ns

Weaknesses
----------

The tree is not well balanced: the ``core_clk`` flops span 1.09 ns (the
detector, on the register tree) to 2.93 ns (the CORDIC, behind its clock
gate), and the tree builder's latency balancing inserted only 46 delay
buffers. Repair absorbs the skew for now, but it costs hold buffers and
will show in sign-off's port skew check for the registers at the ports.
The gating check of the lane clock gates sees 1.88 ns of skew between the
enable registers and the gates' clock pins. The parasitics are placement
estimates, and the test modes were not timed.
