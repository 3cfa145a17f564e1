Run 002: power grid, rails cut off by Metal5 straps
===================================================

The first power grid of the four-lane floorplan (RTL of commit ``ff8978e``)
stopped in ``pdngen``. The grid then had Metal1 followpins, Metal5 straps
west to east every 40 um across the whole core, TopMetal1 straps every
100 um, and a memory grid of Metal5 straps over each SRAM.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 215.2400) - (2554.0800, 230.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 256.8200) - (2554.0800, 272.3800) on Metal1 for nets: VDD
   ...
   [WARNING PDN-0178] Remaining channel (1739.5200, 1334.1200) - (1759.2000, 1542.4600) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The Metal5 straps run parallel to the Metal1 rails. Where a strap of one
net lies over a rail of the other net, it covers that rail over the whole
width of the core, and no via stack from the rail to TopMetal1 can pass.
Twenty-two bands across the core were left without a connection. The
second kind of channel is the 20 um of rows that remain between the two
north lane memories after their 10 um halos. No TopMetal1 strap crossed
it, and its rows touch no other row.

Fix
---

Metal5 straps are now drawn only by the memory grid, where they cross the
memories' Metal4 supply pins and join the TopMetal1 straps. The rails
join TopMetal1 directly. TopMetal1 straps come in VDD and VSS pairs (4 um
wide, 4 um apart) every 100 um, and the pitch's offset is computed from
the lane memories so that one pair is centred on the channel between them
(offset 33.12 um, pair centred at x = 1749.20 um).

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - ``pdngen``
     - PDN-0179, no database
     - clean, core grid and six memory grids
   * - Metal5 VDD strap to pin edge, R0 memories
     - not built
     - 12.00 um
   * - Metal5 VDD strap to pin edge, MX memories
     - not built
     - 19.34 um

The distances come from ``scripts/check_floorplan.tcl``, whose limit is
38.8 um. Static IR drop was not analysed in this run.
