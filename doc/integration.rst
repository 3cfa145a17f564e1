Integration notes
=================

``rcs_top`` is delivered as a hard macro with its GDS, LEF, a Liberty model
per corner, the final netlist, SPEF and the SDC of each mode. This page
gives what you need to place it in the chip.

Outline and pins
----------------

The block is a rectangle of 2,676.48 x 1,338.12 um (2.00:1, 3.58 mm2),
long west to east. The FFT stream
enters on the west edge and the decoder stream leaves on the east edge.
The AHB-Lite port, ``fab_clk``, ``fab_rst_n``, the decisions and ``irq``
are on the north edge, and ``core_clk``, ``core_rst_n`` and the test ports
are on the south edge, each in the channel between the input buffer and the
first lane memory. All signal pins are on Metal2 to Metal5.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget at the block's pins (func)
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
   * - Test ports, south
     - both
     - 30% of the 40 ns test period

Budgets count from the mean clock arrival at the block's registers. Every
port is registered inside the block. The inputs are timed with an
``sg13g2_buf_4`` driver and the outputs with a 10 fF load. ``core_clk`` and
``fab_clk`` are asynchronous to each other, and every crossing is inside
the block. Both clocks are driven at 25 MHz in the test modes.

Resets
------

Both resets are active low and may be asserted at any time. The block
synchronizes their release in its own domains. The interface description
gives what each reset alone does at the ports.

Power
-----

The block's supplies are VDD and VSS, both on TopMetal1 straps that run
south to north. TopMetal2 is left to the chip. The requirement allows a
static IR drop of 3% per rail from the chip's supply to the cells. The
block takes 1% of it, and the chip takes 2% down to the block's TopMetal1
pins.

The block's drop is judged with feed points where the chip's TopMetal2
straps are assumed to cross the block's TopMetal1 straps. The chip's
straps are assumed to run west to east at a pitch of 200 um, VDD and VSS
alternating, the first (VDD) 100 um above the core's south edge, so each
rail is fed every 400 um along each of its TopMetal1 straps. The feed
points are written from the routed database by
``flow/scripts/power_sources.tcl`` into ``signoff/rcs_top.power.toml``,
and ``make signoff`` stops if the committed file differs from the layout. A coarser chip grid must be checked again with the block's
current map.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
are clocked by ``core_clk`` and chain 7 by ``fab_clk``. ``test_mode`` must
be held high in both test modes and ``scan_en`` high during shift. In test
mode the reset ports act directly on the flip-flops.
