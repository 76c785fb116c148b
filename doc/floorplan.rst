Merlot-DCE floorplan
====================

The macro is a 4:1 rectangle. Six hardened tiles stand in one row above a
strip of top-level logic along the south edge, the spine. The four SRAMs
and the combiner form a center column between the two branches, and the
AHB-Lite slave sits in a strip at the west edge beside its pins. Every size
below is computed by ``flow/merlot_dce/floorplan.tcl`` from the tile's
abstract, the SRAM's LEF and the synthesized netlist, so the figures change
when the tile is hardened again. The values quoted are those of the current
tile abstract (544.32 x 786.24 um), from the placement record in ``runs/``.

.. code-block:: text

     north: br0_*  clk_core rst_core_n  br1_*
    +------+-------+-------+-------+---------+-------+-------+-------+--+
    | hclk | tile2 | tile1 | tile0 | SRAM b0 | tile3 | tile4 | tile5 |  |
    | strip|  MY   |  MY   |  MY   | SRAM b1 |  R0   |  R0   |  R0   |  |
    |      |       |       |       |combiner |       |       |       |  |
    |      |=========== spine: partial sums, error, strobes, tap bus ==|  |
    +------+------------------------------------------------------------+
                               south: out_*

Outline
-------

The height is the sum of the spine, the tile and a band along the north edge
that carries the sample pins across to the center. The width of the tile row
is fixed by the tiles, the channels and the SRAM column. The die is then made
4:1 on whichever of the two is larger, and grown row by row until the top's
own cells would take at most 60% of the core that the macros and their halos
leave free.

=========================  ==================================================  ==========
Quantity                   Rule                                                Value (um)
=========================  ==================================================  ==========
core margin                two rows, 16 sites                                  7.56, 7.68
spine height               rounded down to rows                                177.66
north band                 at least 30 um, the rest of the rounded height      34.02
height needed              margins + spine + tile + 30                         1011.36
tile row                   6 tiles + 4 channels + 2 column gaps + SRAM         3840.96
width needed               margins + 80 um west strip + row + 10 um east       3946.32
die                        4 x height, height rounded up to rows               4052.16 x 1013.04
west strip                 core width less the row and the east margin         185.76
=========================  ==================================================  ==========

The height binds, so the width that the 4:1 outline adds beyond the tile row
falls to the west strip. The top's own logic is then far below the 60% bound:
113,473 um2 of cells (7,631 cells after the synthesis buffers are removed)
in 1,136,773 um2 of free core, or 10.0%. Scan replacement, port buffers and
repair raise it further, and the placed figure was not recorded for this
outline.

The first synthesis of the full top netlist gave 7,373 cells and
113,571 um2 without buffers, with 1,094 flip-flops (53,600 um2 before scan
replacement). Buffers added another 436 cells.

Tile row
--------

The tiles are placed by instance name, ``u_tile2``, ``u_tile1`` and
``u_tile0`` west of the column in orientation MY, ``u_tile3`` to ``u_tile5``
east of it in R0, so that every tile's ``line_in`` edge faces the center.
Their spine pins face south. Positions are computed from the tile width and
snapped to the site grid (0.48 um) in x and to the row grid (3.78 um) in y.

=====================  ==========  =========================================
Gap                    Width (um)  Holds
=====================  ==========  =========================================
between tiles          19.68       the delay-line nets, rows for hold buffers
tile to SRAM column    39.84       the feeder outputs to tiles 0 and 3
macro halo             4.8, 7.56   no rows (x, y), from ``cut_rows``
=====================  ==========  =========================================

The channels are below the 40 um limit of the specification. Each keeps
10.08 um of rows after the halos, so that hold buffers on the tile-to-tile
paths can be placed between the tiles they join. Rows narrower than two
halos are removed, because no supply stripe reaches them.

Center column
-------------

The SRAMs have all their signal pins on the bottom edge in R0. Each branch's
two macros are placed face to face, the lower one in MX and the upper one in
R0, with the feeder channel between them. The branch is taken from the first
part of the instance name (``u_feeder0`` or ``u_feeder1``), and branch 0 is
placed on top. The capture register at each macro's output is placed by the
placer in that channel, next to the pins. The channel's height is derived
from the feeder's registers at the pins (see below).

=====================  ===========  ==========================================
Item                   Height (um)  Notes
=====================  ===========  ==========================================
SRAM                   118.78       416.64 wide, column aligned with the tile top
feeder channel         98.28        83.16 of rows, feeder registers at the pins
gap between pairs      28.56        routing between the branches
below the column       249.48       combiner region
=====================  ===========  ==========================================

Placement regions
-----------------

Four inclusive regions hold the logic that must stay together. Flat
synthesis names only the registers, so each region takes the registers that
match its patterns and every combinational cell in their fan-in up to the
next register. The combiner region claims its fan-in first, then the two
feeders, then the host. Membership is fixed before the SRAMs are placed,
because the feeder channel is sized from it.

==========  ==================================  ==================  ========
Region      Members                             Size (um)           Sized at
==========  ==================================  ==================  ========
combiner    ``u_combiner``, ``u_error``,        704.64 x 249.48     45%
            ``u_sequencer``, ``u_access``
feeder0/1   feeder registers at the SRAM pins   426.24 x 79.38      35%
host        ``u_ahb``                           169.92 x 241.92     45%
==========  ==================================  ==================  ========

The sizes are computed from the members' area before scan replacement. At
60% the combiner and host regions reached 71% and 74% once scan replacement
and repair had added their cells, and global routing overflowed in and
around them.

The combiner region is centered on the mean position of the tiles'
partial-sum pins (``psum_*``, found on the placed tiles), which is the
column's center at 2113.92 um. It spans at least the column and its two
gaps and grows sideways into the spine when the space below the column is
too low for it. The floorplan stops if it would reach past the innermost
partial-sum pins, those of tiles 0 and 3 (1636.8 and 2591.04 um). Without
it the placer pulls the combiner's input registers toward the far tiles and
stretches its adder along the spine, and the error unit drifts toward the
configuration registers.

A feeder region is the rows of the channel between its two SRAMs, as wide
as the macros and their halos. It holds the registers that drive the SRAM
pins or capture their output (``write_address``, ``read_pending``,
``since_accept``, ``write_count``, ``fetch_*``, ``accept``, the capture
registers of ``g_bank[*]``), the capture and ring clock gates, their fan-in
and the tie cells of the SRAM pins. The channel is sized at 35% of their
synthesized area. Placement raises them to about 40% and the tree with its
hold repair to about 52%. The queue registers and their clock gate, with
their fan-in, are held in the channel too, since placed freely part of the
second feeder's queue went into the spine, more than 500 um from its SRAMs.
They make each channel's rows 83 um tall instead of 45 um, which leaves
249 um of rows below the column and widens the combiner's region to 705 um.
The push stage and the overrun flag are left free. Without a
feeder region the placer put each write counter (``write_count``, ten
registers and their compare) in the west strip, 1.7 to 2.1 mm from its
SRAMs, because it reaches the rest of the feeder by a single wire.

The column gaps belong to no region. They are the only passage past the
SRAMs on Metal2 and Metal4, and they take the clock tree's buffers and the
repair buffers. When they were part of the feeder regions, the tree's
buffers joined the feeders there and filled the gaps to 99%, and global
routing after the tree did not converge (``runs/top_regions.rst``).

A region is a rectangle. The global placer spreads a region's cells over
its box and treats a macro inside it as free room, and the detailed placer
then moves the cells that it put there into the nearest rows of the region,
which packs them solid at that end. The combiner's box reaches over the
lower corners of tiles 0 and 3, since the rows below the column reach
72 um above the tiles' lower edge. The floorplan therefore puts a placement blockage wherever
a region's box meets a macro and its halo (listed in
``reports/floorplan.rpt``), which the global placer counts as full. Without
them the strips below the two corners were packed to 85 to 110% while the
rest of the box was about half full, and global routing overflowed at the
combiner's west edge (``runs/top_clock.rst``, section Combiner box over the
tiles' corners).

Port, tie and repair cells that global placement leaves inside a region's
outline are added to it before every detailed placement, since the detailed
placer treats a region as a fence. A port buffer still at the die edge
counts at the core edge. The fill of each region is written at placement,
after the tree and at global route to ``reports/place_regions.rpt``,
``reports/tree_regions.rpt`` and ``reports/groute_regions.rpt``.

Spine
-----

The spine carries the six partial sums to the combiner, the error, step,
leakage and command strobes to the tiles, the tap access bus, and the
handshake between the west strip and the core. The widest cross-section is
the channel between tiles 1 and 0. Metal1 to Metal5 carry tracks on the cell
grid, 0.48 um apart across and 0.42 um along the rows, as in the tile.
Global routing uses adjustments of 0.65 on Metal2, 0.4 on Metal3 and 0.1 on
Metal4 and Metal5. With 0.5 on Metal3 and 0.15 above, a few cells along the
SRAMs' pin edge overflowed. With 0.3 on Metal3 the extracted wires of the
worst path read about twice global routing's estimate, and the ECO stage's
reroutes took over an hour a pass (``runs/top_clock.rst``, section Skew over
every sink against stage A+1). The routed run of ``runs/top_route.rst`` shows
no overflow on any layer after repair.

==========================  =====  ======  ======
Channel (cut x in um)       Nets   Metal3  Metal5
==========================  =====  ======  ======
tile2 to tile1 (747)        334    183     153
tile1 to tile0 (1311)       396    193     220
tile0 to tile3 (2113)       330    291     94
tile3 to tile4 (2916)       201    120     92
tile4 to tile5 (3480)       135    82      52
==========================  =====  ======  ======

At the 0.42 um pitch the 177.66 um spine has 423 tracks on each of Metal3
and Metal5, or 635 after the adjustments, so the widest cut uses about 62%.
The west cuts carry more nets than the east ones because the handshake
between the AHB slave and the core crosses the west half of the spine. The
table counts the nets whose global-route guides cross each channel below the
tile row (the center cut runs under the SRAM column), and the guides on the
two horizontal layers. The figures are written to
``reports/groute_spine.rpt``, and at placement to ``reports/place_spine.rpt``.

Pins
----

Pins are placed by group and edge, in bus order, with a pitch of at least
1.68 um. The vertical pins are on Metal2 and the horizontal ones on Metal3.

=========  ============================================  =======================
Edge       Ports                                         Position
=========  ============================================  =======================
north      ``clk_core``, ``rst_core_n``                  SRAM column center
north      ``br0_*``                                     just west of them
north      ``br1_*``                                     just east of them
south      ``out_valid``, ``out_i``, ``out_q``           SRAM column center
west       ``hclk``, ``hresetn``, the AHB-Lite ports     centered on the edge
west       ``scan_en``, ``scan_mode``, ``scan_in``,      just below the tile row
           ``scan_out``
=========  ============================================  =======================

Power grid
----------

The standard cells have Metal1 rails joined by via stacks to vertical
TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um for each net. The
stripes run over the whole die and are the macro's supply pins, so the chip
connects them from TopMetal2. The tile's grid ends in horizontal Metal5
stripes, its supply pins, and the TopMetal1 stripes are connected to them
where they cross. Each SRAM gets Metal5 straps, 2.0 um wide at a pitch of
15 um, across its Metal4 pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and the
straps are connected to the TopMetal1 stripes. ``VDDARRAY!`` is joined to
``VDD``. Both nets pass ``check_power_grid`` after detailed placement. The
static drop has not been analysed yet. The specification's limit at this
level is 2.0%.

Signal routing is allowed on Metal2 to TopMetal1. The tile's abstract
obstructs Metal1 to Metal5 over its whole area, so over the tiles only
TopMetal1 is free, and every long net between the tiles runs in the spine.

Placement and timing
--------------------

Placement is global placement at a target density of 0.55, port buffering,
electrical repair, detailed placement, setup repair and a second detailed
placement. Timing-driven global placement is not used, because its buffering
stops with RSZ-2008 on this design. Setup repair strings long chains of
single-fanout buffers on some paths, so every chain of that kind is removed
and sizing is repeated without buffering.

Timing is reported at the slow corner with the tiles' Liberty views, ideal
clocks, the functional constraints and estimated parasitics. Standard cells
are timed with the ORFS platform's copy of the kit's cell Liberty (revision
0.1.3), which is the one that sign-off reads. The kit's own release (0.1.4)
reads about 0.15 ns worse on the same placement. Synthesis still maps with
the kit's release. The figures are those of the second pass in
``runs/top_regions.rst``, with the tile's signed-off views.

=======================  =========  ================================================
Figure                   Value      Where
=======================  =========  ================================================
worst setup slack        +0.038 ns  ``u_access.cfg_applied[10]`` through the delay
                                    compare to ``A_MEN`` of ``u_feeder0.g_bank[1]``
total negative slack     0
global route overflow    0          all layers, at placement
=======================  =========  ================================================

The error unit's stages, about 40 cells deep with little wire delay,
follow at +0.085 ns (``u_error.held_sum[9]``). The combiner's output
register drives the ports and the Booth rows of both squares, so with the
fan-out limit of 8 the error unit reaches it through buffers worth about
0.5 ns.
