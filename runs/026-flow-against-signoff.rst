Run 026: flow timing against sign-off, hold cells and the reset trees
=====================================================================

This run finds why the flow read the lanes' accumulate paths 0.44 ns
better than sign-off in release 1.0, keeps hold cells off those paths, and
sizes the reset trees. It starts from release 1.0's databases (run 024)
and reruns only the stages that changed, at ``FLOW_THREADS=4`` and
``FLOW_ROUTE_THREADS=4``: the clock tree from ``3_2_scan_stitch.odb``,
global routing, one detailed route, the final stage and the ECO stage.
Each stage script ran directly with the settings of ``flow/flow.mk``.

Flow against sign-off
---------------------

The worst path of release 1.0's ``final.odb`` runs from
``u_lane1/drain_rd_data[48]`` through the adder and two hold cells into
``u_lane1/u_mem`` ``A_DIN[52]``. Both timings were read in one session on
that database with the flow's libraries and constraints:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow
     - Sign-off
   * - Extraction rules
     - the platform's ``rcx_patterns.rules``
     - the kit's, same MD5
   * - Via resistance
     - the LEF's (20 ohm a cut)
     - the same values, set again
   * - SPEF body
     - as extracted
     - equal net for net (names escaped apart)
   * - Capacitance unit
     - 1 pF at both corners
     - 1.12 pF slow, 0.88 pF fast
   * - Derates, memory view
     - the SDC's 5%, the kit's Liberty
     - the same, same MD5
   * - Memory clock arrival
     - 10.148 ns
     - 10.189 ns
   * - Data arrival
     - 10.501 ns
     - 10.930 ns
   * - Slack
     - -0.201 ns
     - -0.641 ns

The only difference is the capacitance unit. The flow read one nominal
SPEF for both corners, and the weak drivers on the path turned the 12%
into 0.43 ns of arrival: the read-data register drives 0.193 pF with a
slew of 1.22 ns, a ``sg13g2_nand3b_1`` 0.079 pF, and the last two nets to
the pin 0.174 and 0.096 pF. The final and ECO stages now write one SPEF a
corner with sign-off's factors. ``scripts/compare_slack.py`` compares the
100 worst ``core_clk`` endpoints of the flow's report with sign-off's
``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Database
     - Flow reading
     - Largest difference
     - Result
   * - release 1.0 ``final.odb``
     - one nominal SPEF
     - 0.440 ns (``A_DIN[52]``)
     - FAIL, as required
   * - release 1.0 ``final.odb``
     - one SPEF a corner
     - 0.000 ns
     - PASS
   * - this run's ``final.odb``
     - one SPEF a corner
     - 0.000 ns
     - PASS

Global routing's estimate on the same path
------------------------------------------

Global routing was run again on release 1.0's ``5_1_global_route.odb``
and the path timed on its estimate. The estimate read ``A_DIN[52]`` at
+0.20 ns, 0.84 ns better than sign-off on the routed database, with the
same cells. The carry chain agrees within 20%, and the difference sits in
the nets into the memory:

.. list-table::
   :header-rows: 1

   * - Net driver
     - Global route
     - Sign-off
   * - ``u_lane1/_07002_/Y``
     - 0.058 pF
     - 0.079 pF
   * - ``u_lane1/_07052_/Y``
     - 0.025 pF
     - 0.064 pF
   * - ``u_lane1/place9462/X``
     - 0.074 pF
     - 0.174 pF
   * - ``u_lane1/u_mem/hold17354/X``
     - 0.074 pF
     - 0.096 pF

On release 1.0's paths into the sum registers the estimate read up to
0.08 ns better or 0.17 ns worse than sign-off. Hold repair now keeps 0.3 ns
of setup slack, and 0.7 ns more at the memory clock pins (see Timing
repair in the specification). On this run's database a path into a sum
register read 0.41 ns better (see ECO stage).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - This run
   * - tree, hold cells
     - 246
     - 212
   * - tree, setup and hold (slow)
     - +0.202, +0.211 ns
     - +0.204, +0.211 ns
   * - global route, hold cells
     - 6
     - 8
   * - global route, setup (slow), hold (fast)
     - +0.122, +0.102 ns
     - +0.130, +0.103 ns
   * - global route estimate, ``A_DIN[52]`` setup
     - +0.20 ns
     - +1.47 ns
   * - routed, flow's setup (slow), hold (fast)
     - -0.201, +0.005 ns
     - +0.005, -0.006 ns
   * - routed, cells
     - 70,138
     - 70,154

The routed database met detailed routing with no violation after three
antenna rounds, in 53 minutes at four threads.

Sign-off on the routed database
-------------------------------

``signoff run signoff/rcs_top.toml --only parasitics -D stage=final``
extracted and timed this run's ``final.odb`` in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - setup (func, slow)
     - -0.641 ns
     - +0.005 ns
   * - recovery (func, slow)
     - +0.484 ns
     - +2.390 ns
   * - hold (func, fast)
     - -0.006 ns
     - -0.009 ns
   * - lane memory write data, hold (fast)
     - +0.139 ns
     - +0.145 ns
   * - hold cells
     - 951
     - 932
   * - hold cells on the upper write data
     - 28
     - 6
   * - hold cells below 0.1 ns of setup
     - 8 (worst -0.641 ns)
     - 1 (+0.050 ns)

The worst setup path, into ``u_lane1/sum_q[2]``, carries no hold cell. A
``sg13g2_nand2_1`` drives the register in 1.33 ns there, which the ECO
stage repairs. The one hold cell below 0.1 ns, ``u_lane1/hold17301``, sits
on the path into ``u_lane1/sum_q[1]``. The six hold cells on the upper
write data keep at least +1.154 ns of setup. The hold miss is at a scan
input (``scan_in[6]`` to ``u_pilot_corr/angle[60]``, pin SCD), as in
release 1.0. In release 1.0 the recovery slack fell from +0.484 ns to
+0.005 ns in the ECO stage, whose bare ``repair_design`` split a reset net
with an ``sg13g2_buf_1``. The stage now sizes the reset trees after its
``repair_design``, as the earlier stages do.

ECO stage
---------

The ECO stage read sign-off's parasitics of the routed database and
repaired it, since setup stood below 0.1 ns and hold below zero. With the
earlier stages' slew and load margins, ``repair_design`` buffered 27 nets
that sign-off had found within their limits. The resizer timed the new
nets without wires (``EST-0027``), so setup read +0.150 ns as repaired and
-0.474 ns once routed, on the flow's extraction and on sign-off's alike:
an ``sg13g2_buf_1`` now drove the path into ``u_lane1/sum_q[4]``. The
stage's ``repair_design`` runs without margins again (commit ``7191577``),
and the ECO stage was run once more on the same routed database.

The second run inserted seven buffers for the five fanout violations,
sized two cells for setup and added 11 hold buffers, then routed 502 nets
and repaired four antennas with no violation left. ``signoff run
signoff/rcs_top.toml --only parasitics -D stage=eco`` timed the result in
every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 024)
     - This run
   * - setup, data paths (func, slow)
     - +0.187 ns
     - +0.239 ns
   * - recovery (func, slow)
     - +0.005 ns
     - +1.530 ns
   * - hold (func, fast)
     - +0.100 ns
     - +0.101 ns
   * - setup, shift and capture (slow)
     - +5.134 ns
     - +5.186 ns
   * - hold cells below 0.1 ns of setup
     - not run
     - none (worst +0.239 ns)

The flow's own extraction read the same +0.239 ns and +0.101 ns. Slew and
load show no violation at sign-off, and one register drives nine loads
against the limit of eight (``u_sequencer/g_lane[0].start_bits[6]``),
where release 1.0's report listed two lines as well.

The sum registers share the adder's output with the memory's write data,
so the hold cell ``u_lane1/hold17371``, put in before routing between
``_07051_`` and ``_07052_``, sits on the loop into ``u_lane1/sum_q[4]``.
Its path read +0.532 ns on the global-route estimate and +0.121 ns at
sign-off. The extra setup uncertainty during hold repair covers only the
memory clock pins, not the sum registers.

Commands
--------

Each stage ran as ``openroad -exit -no_init flow/scripts/STAGE.tcl`` with
the environment that ``flow/flow.mk`` passes, in the order ``cts``,
``global_route``, ``detail_route``, ``final`` and ``eco``. The checks:

.. code-block:: text

   signoff run signoff/rcs_top.toml --only parasitics -D stage=final \
     --out build/signoff/eco_parasitics -j 4
   scripts/compare_slack.py build/flow/reports/final_endpoints.rpt \
     build/signoff/eco_parasitics/timing/func/slow_1p08V_125C/sta.tsv
   scripts/check_hold_cells.tcl build/flow/final.odb \
     build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef
   signoff run signoff/rcs_top.toml --only parasitics -D stage=eco \
     --out build/signoff/eco_check -j 4
   scripts/check_hold_cells.tcl build/flow/eco.odb \
     build/signoff/eco_check/parasitics/slow_1p08V_125C.spef

The hold cell check failed on release 1.0's ``final.odb`` with sign-off's
parasitics of it, as required.

Not checked
-----------

* The full sign-off run (``make signoff``) on this run's ECO database,
  with its electrical, DRC, LVS and other checks.
* A clean run from synthesis; the clock tree stage started from release
  1.0's ``3_2_scan_stitch.odb``.
* The margins on the new RTL with clock gates in most units.
