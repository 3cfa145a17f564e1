Run 013: first sign-off of the routed block, and the ECO stage
===============================================================

``signoff run signoff/rcs_top.toml -j 6`` judged the views of run 010
(``final.odb``, ``final.gds``, ``1_synth.v``). The ECO stage
(``flow/scripts/eco.tcl``) was then run on ``final.odb`` with sign-off's
parasitics.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, design, size, bench, antenna, placement, coverage, grid,
       macros, parasitics, corners, routing, exceptions, clocks,
       constrained, sdc, lvs (10 of 10), mutants
   * - FAIL
     - structure, crossings, electrical, slack, equiv, gatesim, rtl
   * - ERROR
     - power, ir (the workload fails on the final netlist)

The layout itself holds: ``routing`` (router checker, opens, shorts),
``lvs``, ``antenna``, ``grid`` and ``macros`` pass, and ``clocks`` passes
its 24 items, port skew included. The ``drc`` result was not in when this
record was written.

Functional failure upstream of the back end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gatesim`` fails nine of the twelve bench runs on the synthesized netlist
(``synth``) exactly as on the routed one (``final``), and ``activity``
stops on the same miss:

.. code-block:: text

   fail synth/test=workload: ... ERROR [  52705.8 ns] decision 0 mismatch: expected lane 2 pass 1, got lane 2 pass 0
   fail final/test=workload: ... ERROR [  52705.8 ns] decision 0 mismatch: expected lane 2 pass 1, got lane 2 pass 0

The same bench was built with Verilator against three netlists, with cell
models written by Yosys from the kit's Liberty (``read_liberty``) and
sign-off's models of the clock gate and the memory:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``+test=workload``
   * - ``1_synth.v``
     - fails at 52,705.8 ns, lane 2 decision
   * - ``1_synth.v`` with ``u_lane2`` replaced by the RTL ``rcs_lane``
     - fails at 52,705.8 ns, lane 2 decision
   * - ``3_2_scan_stitch.odb`` (``write_verilog``)
     - fails at 52,705.8 ns, lane 2 decision

The fault is therefore in the synthesized netlist, outside ``u_lane2``,
and not in any stage from placement on. The ``rtl`` check points the same
way (``140 of 1420 macro inputs differ from the RTL:
u_lane2.u_mem.u_sram/A_ADDR[0] ...``). The netlist was synthesized at
18:50 from the RTL described in run 007.

Timing and electrical findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with the platform's rules scaled to max RC (1.12 times
the capacitance) at the slow corner, which is harsher than the flow's own
nominal extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow (run 010)
     - Sign-off
   * - setup, func, slow
     - +0.046 ns
     - -0.302 ns, 14 endpoints (``u_lane2/high3[4]`` to ``sum_i[5]``)
   * - hold, func, fast
     - -0.013 ns
     - -0.029 ns, 4 endpoints (``u_lane2`` ``A_ADDR[8]``)
   * - slew, slow
     - 4 pins, up to 0.65 ns
     - 9 pins, ``u_lane0`` ``A_DIN[56]`` to ``[59]``, up to 0.712 ns
       against 0.595 ns

The worst setup path ends in a ``sg13g2_nand2_1`` (``u_lane2/_06907_``)
that drives 183 fF with a 1.69 ns slew. Its net feeds a buffer towards the
memory's ``A_DIN`` and the register ``u_lane2/sum_i[5]``, which lies
about 450 um away along the lane strip.

The test modes fail on constraints rather than on the layout. In
``shift`` and ``capture`` every recovery check from ``core_rst_n`` misses
by 6.6 to 11.7 ns, because the reset inputs carry a ``fab_clk`` input
delay of 12 ns (``-add_delay``) and the crossing bound ``set_max_delay
8.138 -from [get_clocks fab_clk] -to [get_clocks core_clk]`` then applies
to them. ``core_rst_n`` to ``u_regs/u_core_down_sync/meta`` misses setup
for the same reason. Removal from ``fab_rst_n`` in ``shift`` misses by up
to 0.033 ns at the fast corner, since the flow repairs hold in the
functional mode only, where the raw resets have no hold check.

The other failures are items of the sign-off configuration:
``structure`` wants an ``[[allow]]`` entry for nine unread inputs
(``ahb_htrans[0]``, ``s_axis_tdata[12]`` ...), ``crossings`` wants
``[[crossing]]`` entries (drafts in
``build/signoff/rcs_top/crossings/unlisted.toml``), and ``equiv`` and
``rtl`` compare the scan flops without ``scan_en`` held at 0, because no
``[[inserted]]`` entry lists the scan ports.

ECO stage
---------

The stage reads ``final.odb`` and sign-off's SPEF of each corner, removes
the fill, repairs electrical limits, setup and hold, legalizes with only
new and resized cells free, destroys the wires of every net within 5 um
of a changed cell, routes again, fills and writes ``eco.odb``,
``eco.def`` and ``eco.v``.

.. code-block:: text

   flow: eco start, slow corner: setup -0.302 ns, hold 0.109 ns
   flow: eco start, fast corner: setup 2.822 ns, hold -0.029 ns
   final | 0 | 15 | 0 | 0 | 4 | +0.0% | 0.058 | -56.9 | 0.0 | 0 | u_detector/acc[132]
   [INFO RSZ-0032] Inserted 50 hold buffers.

The first run rerouted only the 169 nets whose pins had changed, and the
router stopped on a pin of an untouched net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress/buf_sfn\[5\]$_DFFE_PN0P_/SCD does not have access point

With the neighbours' nets destroyed too (1,276 nets) it stopped again on
two other ``SCD`` pins in ``u_lane0``. The stage then falls back to
destroying every signal wire and routing again on the kept guides.

The full routing converged (17,803, 3,010, 2,314, 35, 3, 3 and 0
violations), and the run ended as follows:

.. code-block:: text

   [INFO ANT-0002] Found 8 net violations.
   flow: eco end, slow corner: setup 0.058 ns, hold 0.175 ns
   flow: eco end, fast corner: setup 2.822 ns, hold 0.040 ns

.. list-table::
   :header-rows: 1

   * - 
     - ``final`` (run 010)
     - ``eco``
   * - Setup slow, sign-off SPEF
     - -0.302 ns
     - +0.058 ns after repair, before rerouting
   * - Setup slow, OpenRCX after routing
     - +0.046 ns
     - +0.058 ns
   * - Hold slow and fast, OpenRCX
     - +0.051 ns, -0.013 ns
     - +0.175 ns, +0.040 ns
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 8 nets
   * - Cells
     - 67,215
     - 67,281

That run had no antenna repair after routing, so its database is not
used, and ``final.odb`` and ``final.gds`` remain those of run 010. The
stage now repairs antennas after routing in up to two rounds, as
``5_route`` does. That version has not run yet. The memory pin slews were
not looked at after the ECO, and sign-off was not run on ``eco.odb``.

The gate-simulation miss on lane 2 matches the detector fault of the RTL
that this netlist was synthesized from: its 3-entry energy bank rotated
four times per detection window at three lanes, which commit ``37aedcf``
corrected in the RTL. The bench fails the same decisions on that RTL, so
the netlist follows its RTL, and a layout of the current RTL is needed
before ``gatesim``, ``rtl`` and ``power`` can be judged again.
