Integration notes
=================

``rcs_top`` is delivered as a hard macro: GDS, a LEF abstract, a Liberty
timing model at each corner, the final netlist with and without supply
pins, SPEF for the maximum and minimum RC corners, and the SDC of each
mode. ``make handoff`` writes them into ``build/handoff/`` from the routed
database that sign-off judged. The LEF and the three functional Liberty
models are also committed in ``views/``.

The views in ``views/`` are those of release 1.3 (run 038: commit
``a9ffc5e``, whose flow stages are those of ``9dac5c9``). Release 1.3 is
signed off on that routed database (SIGNOFF PASS, 31 checks), and the
fanout and stage-balance reports meet their targets there: no
``core_clk`` register drives more than 16 input pins (the largest drive
15), and every stage of the lanes and the CORDIC takes 61.5 to 91.5% of
the period. The routed design fills 57.9% of the core, above the
project's own band of 50 to 56% (Open items). A measured figure on this
page names the run that made it; the outline, pins and budgets come from
the floorplan and the constraints, which release 1.3 did not change.

Outline and pins
----------------

The block is a rectangle of 2,676.48 x 1,338.12 um (2.00:1, 3.58 mm2),
long west to east, with its origin at the south-west corner. The core
of 2,656.32 x 1,315.44 um sits inside it with 10 um margins.

The FFT stream enters on the west edge and the decoder stream leaves on
the east edge. The AHB-Lite port, ``fab_clk``, ``fab_rst_n``, the
decisions and ``irq`` are on the north edge, and ``core_clk``,
``core_rst_n`` and the test ports are on the south edge. Pins on the north
and south edges are on Metal2, those on the west and east edges on Metal3.
Metal1 to Metal5 and TopMetal1 are obstructed over the whole block except
at the pins. TopMetal2 is free for the chip.

The table is written by ``make handoff`` from the routed database.

.. include:: integration_pins.rst

Power
-----

The block's supplies are VDD and VSS at 1.2 V. Both come up on TopMetal1
straps that run south to north over the whole core. Each supply has 27
straps, 4 um wide at a pitch of 100 um. The VDD straps are centred at
x = 43.2 um to 2,643.2 um and each VSS strap lies 8 um east of a VDD
strap. The table is written by ``make handoff`` from the routed database.

.. include:: integration_power.rst

Connect them from TopMetal2 straps that run west to east. The block's
static IR drop was judged with feed points where such straps are assumed
to cross its TopMetal1 straps: a pitch of 200 um, VDD and VSS
alternating, the first (VDD) 100 um above the core's south edge, so each
rail is fed every 400 um along each strap. The feed points are written
from the routed database by ``flow/scripts/power_sources.tcl`` into
``signoff/rcs_top.power.toml``. With them the drop inside the block is
0.085% (1.02 mV) of the supply (run 038), of the 3% that the requirement allows
from the chip's supply to the cells. A coarser chip grid must be checked
again with the block's current map.

At the bench workload, a subframe every 1,400 cycles, the block draws
53.7 mW at the typical corner. At the modem's rate, a subframe every
1 ms with each symbol's REs at its FFT time and all three lanes running,
it draws 4.06 mW, which is 4.06 uJ per subframe period (run 038; release
1.2 drew 3.88 mW in run 034, release 1.0.1 34.05 mW in run 025). The
sequence registers of release 1.3 add 0.18 mW, most of it in the clock
tree.
In that case the block idles 99% of the time behind its clock gates, and
most of what is left goes to the clock trunk up to the gates (3.27 mW of
the 4.06). Both figures are estimates from switching activity without
cell delays. Size the rails for the bench workload, the higher of the
two.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift, capture)
   * - ``core_clk``
     - 8.138 ns (122.88 MHz)
     - 40 ns
   * - ``fab_clk``
     - 20.833 ns (48 MHz)
     - 40 ns

The two clocks are asynchronous to each other and every crossing is
inside the block. The clock insertion delay from each clock pin to the
register clock pins, measured on the routed database of run 038 with
sign-off's parasitics (``scripts/handoff/insertion.tcl``, one corner in
each session, no derating), is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - slow, 1.08 V, 125 C
     - ``core_clk``
     - registers
     - 8,570
     - 2.290
     - 2.502
     - 3.218
   * - slow, 1.08 V, 125 C
     - ``core_clk``
     - memories
     - 5
     - 2.425
     - 2.579
     - 2.746
   * - slow, 1.08 V, 125 C
     - ``fab_clk``
     - registers
     - 687
     - 1.189
     - 1.351
     - 1.401
   * - fast, 1.32 V, -40 C
     - ``core_clk``
     - registers
     - 8,570
     - 0.996
     - 1.075
     - 1.426
   * - fast, 1.32 V, -40 C
     - ``core_clk``
     - memories
     - 5
     - 1.070
     - 1.138
     - 1.235
   * - fast, 1.32 V, -40 C
     - ``fab_clk``
     - registers
     - 687
     - 0.513
     - 0.584
     - 0.631
   * - typical, 1.2 V, 25 C
     - ``core_clk``
     - registers
     - 8,570
     - 1.458
     - 1.588
     - 2.052
   * - typical, 1.2 V, 25 C
     - ``core_clk``
     - memories
     - 5
     - 1.556
     - 1.648
     - 1.759
   * - typical, 1.2 V, 25 C
     - ``fab_clk``
     - registers
     - 687
     - 0.761
     - 0.862
     - 0.899

The registers' mean arrival at the slow corner is 0.34 ns later than in
release 1.1 (2.502 ns against 2.167 ns, run 028): balance the chip's tree
to these figures, not to release 1.1's. Balance the chip's tree to the
mean at the registers. The memories' clock
pins lie within the registers' spread, and that is inside the block's own
timing.

Every port is registered inside the block. Budgets count from the mean
clock arrival at the block's registers, which is how the Liberty models
state them: an input's setup and hold arcs and an output's clock-to-output
arcs are the block's own delays from the clock at its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block (func)
   * - FFT stream, west
     - ``core_clk``
     - inputs and ``s_axis_tready`` 3.3 ns
   * - Decoder stream, east
     - ``core_clk``
     - outputs and ``m_axis_tready`` 3.7 ns
   * - Decision and ``irq``, north
     - ``core_clk``
     - outputs 4.4 ns
   * - AHB-Lite, north
     - ``fab_clk``
     - inputs and outputs 10.4 ns
   * - Scan ports, south
     - both
     - 2.45 ns on the ``core_clk`` chains and 6.25 ns on the ``fab_clk``
       chain. In shift and capture every scan port has 12.0 ns, 30% of the
       40 ns test period.

The inputs are timed with an ``sg13g2_buf_4`` driver and the outputs
with a 10 fF load. Each Liberty model comes with a ``_min`` twin that
holds the earliest clock-to-output arrivals, which the normal model
replaces by the latest ones. Use the twin for hold at the chip's
registers. The shift and capture models differ only in the scan ports'
arcs.

The check of the views (``make check-views``) reads the block's boundary
through its Liberty model and through the routed netlist with its SPEF at
each corner. They agreed within 1.0 ps at every port with a budget, 173 to 176 ports in each mode and corner (tolerance 5 ps; run 034).

Every clock gate of the block is an ``sg13g2_slgcp_1`` placed near the
registers that it clocks, and the tree builder builds a branch below each.
The table gives each gate's place, the arrival at its clock pin and the
first and last arrival at the registers and memories that it clocks,
measured on the routed database at the slow corner with sign-off's
parasitics (``scripts/handoff/gates.tcl``, written by ``make handoff``). The
spare clock gates have every input tied low and clock nothing.

.. include:: integration_gates.rst

Resets
------

Both resets are active low, may be asserted at any time, and are released
through synchronizers inside the block. At power-on apply both, with
``fab_clk`` running.

* ``core_rst_n`` alone resets the ``core_clk`` domain. The lanes go idle
  and the input buffers empty. ``s_axis_tready``, ``m_axis_tvalid``,
  ``decision_valid`` and ``irq`` are low while it is asserted and for
  three ``core_clk`` edges after it rises. The configuration registers
  keep their values and are sent to the core again once it is out of
  reset.
* ``fab_rst_n`` alone resets the AHB-Lite slave and the configuration
  registers, which return to 0 at the third ``fab_clk`` edge. The core
  keeps the block that it has taken and goes on running. A commit in
  flight is completed first. ``ahb_hreadyout`` is low during the reset
  and for four ``fab_clk`` edges after it.

The interface description, Resets, gives the details.

Scan and test
-------------

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
are clocked by ``core_clk`` and chain 7 by ``fab_clk``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 6
     - ``core_clk``
     - 1,223 or 1,224 (run 038)
   * - 7
     - ``fab_clk``
     - 681

Both test modes run the clocks at 25 MHz. Hold ``test_mode`` high in
both, and ``scan_en`` high during shift and low in capture. In test mode
the reset ports act directly on the flip-flops, without the
synchronizers. Every flip-flop is on a chain except the first stage of
each synchronizer.

The chains are stitched by location (``flow/scripts/scan_stitch.tcl``).
No chain starts or ends on a register behind the input buffer's bank
gates, whose clock the flow delays for the memories' read data, so every
``scan_in`` and ``scan_out`` meets a register near the mean clock
arrival: the functional ``core_clk`` port skew is 0.342 ns at the slow
corner (run 038), within sign-off's 0.5 ns.

Spare cells
-----------

The flow adds spare cells for later metal-only changes after global
placement and before the scan chains are stitched
(``flow/scripts/spares.tcl``). About 1% of the placed cells are spares,
in one group beside each lane, the CORDIC, the sequencer and the register
file. Each group has enough for a small state machine or a compare. The
flow scales one mix of cells to 1% of the placed cells, so the counts of
a group follow the size of the design. The table at the end of this
section gives the counts of the release database.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - tied low
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - tied low
   * - ``sg13g2_sdfrbpq_1``
     - D, SCD and SCE tied low, RESET_B tied high, CLK on the group's spare clock gate
   * - ``sg13g2_slgcp_1``
     - GATE, SCE and CLK tied low

A spare is named ``spare_GROUP_KIND_N``, for example
``spare_lane0_nand2_3``, and its tie cell stands beside it with ``_low``
or ``_high`` added to the name. Every spare has a tie cell of its own,
so you can free one spare without touching the others. The gates and the
tie cells are dont_touch, so no repair resizes, rewires or removes them.
The flip-flops and the clock gate are not dont_touch, because the clock
tree builder stops on a dont_touch flip-flop.

The spare flip-flops of a group are clocked through the group's spare
clock gate, whose inputs, CLK included, are tied low. The gate is
therefore no sink of the clock tree, and the spare flip-flops stand still
in every mode. They are the only flip-flops off the scan chains besides
the synchronizers' first stages (specification, Clocks, resets and
modes), so the chains keep their lengths.

To use spares in a metal-only change, disconnect the inputs that you
need from the tie net, route them to the new logic, and leave the tie
cell in place. For a spare flip-flop, connect its D, join the group's
clock gate CLK to the nearest ``core_clk`` net of the tree, and drive its
GATE from the new enable, or from the flip-flop's ``_high`` tie for a
free-running clock. Time the joined branch again, since the tree was not
balanced for it. The flip-flop's scan pins stay tied, so it stays off the
chains.

``scripts/spare_cells.tcl DB RST`` counts the spares of a database by
group and cell type and writes the table below. It fails on a database
without spares and on a spare input that no tie cell drives, clock
inputs and the clock gates' SCE aside. The table comes from the release
database (run 038). A centre is the mean of the spares'
centres in the group, in um from the block's origin.

.. include:: integration_spares.rst

The spares cost no clock power. With their clock gates on ``core_clk``,
as first built, the tree builder put those gates 4.2 to 4.5 ns late behind
222 delay buffers that drew 4.36 mW of the block's 6.28 mW at the modem's
rate (run 027). With every input tied the gates are no sinks of the tree.

What the decoder must know
--------------------------

* The combined DMRS REs in each packet carry the channel turned by +45
  degrees relative to the combined data. Turn them back by 45 degrees
  (multiply by ``exp(-j*pi/4)``) before using them as a channel estimate.
* ``m_axis_tid`` gives the lane, and the packets of different lanes never
  interleave. They come in the order of the decisions.
* Data REs are combined as received, without descrambling, so the
  combined data are valid only where every repetition lies within one
  scrambling block (for example ``N_acc = 4`` with at most four
  repetitions from the block's start). See the specification, Data
  scrambling.
* A decision comes within 1,475 ``core_clk`` cycles of the accepted last
  RE of the subframe that holds the candidate's last repetition, when the
  last REs of successive subframes are at least 1,330 cycles apart. The
  modem's 1 ms subframes are 122,880 cycles apart. The bench workload
  decided at most 1,122 cycles after the last RE.

Open items
----------

* Size. The block holds 79,952 placed cells (67,522 synthesized, with
  708 spares) and five memories, against the required 32,000 cells and
  six memories, in 57.9% of the core (run 038), above the project's own
  utilization band of 50 to 56%. The outline is kept as frozen at RTL
  freeze; the four DMRS sequence parts of release 1.3 take the difference.
* Data scrambling (review item R1). Combined data are valid only within
  one scrambling block, as above.
* The kit's extra DRC rules are not part of sign-off. Run apart on the
  GDS of run 025, they reported no marker; they were not run on release
  1.3's GDS.
* Setup meets with +0.375 ns at sign-off (slow corner) and hold with
  +0.097 ns at the fast corner in every mode (run 038).
* A core-backed register access whose wait a fabric reset cuts, and a
  core reset during such a wait, are described in the interface
  description, Resets, but no bench run makes them.
