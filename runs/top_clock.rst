Top clock distribution
======================

``clk_core`` is distributed by a trunk that the flow builds from the
floorplan, with the register trees below it. After detailed routing, two
changes on the routed database balance the clock on extracted wires and
repair hold. The stages are ``merlot_dce-cts``, ``-groute``, ``-route``,
``-skew`` and ``-eco`` (``flow/merlot_dce/cts.tcl``, ``clock_tree.tcl``,
``route.tcl``, ``skew.tcl``, ``hold.tcl`` and ``eco_round.tcl``), all run by
``make merlot_dce-gds THREADS=4``.

The record has two parts. The first pass built the trunk on the placement
and scan chains of ``runs/top_route.rst`` and left the skew stage out of the
chain, since the change rounds opened the trunk's spine net. The second pass
(section Second pass) found that fault and closed it, and rebuilt the top
on the netlist of ``runs/top_rtl_changes.rst`` and the signed-off tile's
views.

Figures without a sign-off name are the flow's own (OpenROAD, the tiles by
their Liberty views). Those at the tree and at global route rest on
estimated wires and are estimates.

First pass
----------

Cause of the routed skew
~~~~~~~~~~~~~~~~~~~~~~~~

The earlier tree was balanced to 0.15 ns at the slow corner on placement
estimates and spread 0.81 ns once extracted (``reports/6_final_clock_slow.rpt``
of that run)::

    top registers       851  min 3.607  max 4.415  mean 3.863  spread 0.809
    tile  u_tile1  pin 2.664  registers 3.939
    tile  u_tile5  pin 2.296  registers 3.572

Its clock arrivals were compared pin by pin at the slow corner,
``5_2_cts.odb`` with placement estimates against ``6_final.odb`` with its
extraction, each in an OpenROAD session of its own.

The root buffer stood in the spine at (1309, 151) um, 1.6 mm of Metal2 and
Metal3 away from the port on the north edge. Its input arrival was
estimated at 0.547 ns with a 0.864 ns slew, and extracted at 0.160 ns with
a 0.214 ns slew. Every long clock net behaved alike:

===============================  ==========  =========  =========
Net, driver to load (um)         Routed um   Estimate   Extracted
===============================  ==========  =========  =========
port to root buffer              1,676       0.547      0.160
trunk to west-strip leaf         2,259       0.309      0.158
  (1285,170) to (164,344)
trunk to east leaf               1,378       0.234      0.094
  (2042,480) to (2962,170)
trunk to center leaf             2,259       0.172      0.063
  (1285,170) to (1895,352)
===============================  ==========  =========  =========

(arrival at the input, or wire delay, in ns)

The platform estimates clock wires at 2.49 ohm/um and 0.145 fF/um. The
extracted clock nets longer than 300 um have 0.83 ohm/um and 0.147 fF/um
on the mix of Metal2 to Metal5 that they took (Metal3 30.0 mm, Metal2
17.3 mm, Metal4 6.5 mm, Metal5 6.6 mm, TopMetal1 0.2 mm over all clock
nets). The estimate fits short nets, whose vias dominate (2.42 ohm/um over
all clock nets), and is three times too resistive for long ones. Short
nets came out slightly slower than estimated (buffer delays rose by up to
0.05 ns from the larger extracted load). Branches with long wires therefore
arrived early after routing, by the amount of long wire on their path:

=============================  =====  ========  =========  ======
Sinks, late arrival (slow)     Count  Estimate  Extracted  Change
=============================  =====  ========  =========  ======
top registers, center          831    4.561     4.108      -0.454
top registers, west strip      20     4.551     3.828      -0.723
SRAM clock pins                4      4.557     4.285      -0.272
pin of ``u_tile1``             1      3.253     2.812      -0.441
pin of ``u_tile2``             1      3.209     2.662      -0.547
pin of ``u_tile3``             1      3.230     2.552      -0.678
pin of ``u_tile5``             1      3.215     2.423      -0.792
=============================  =====  ========  =========  ======

A path from the port to a center register passed 28 cells, most of them
the builder's 132 delay buffers and the 355 balance buffers that brought
the top registers 1.3 ns behind the tile pins. The balance was right for
the wires as estimated, and the routed tree kept its structure but not its
wire delays. Detours were small: the longest net was routed 2,259 um
against about 1,900 um of pin-to-pin distance.

Distribution
~~~~~~~~~~~~

The port sits on the north edge above the SRAM column, the tile pins lie
on the tiles' south edges along the spine, and the top's registers lie in
the center column and the spine below it. The 20 registers in the west
strip (the feeders' write counters) hang on the feeders' ring clock gates,
which stand in the center, so ``clk_core`` has no direct sink there. The
trunk follows the floorplan:

==================  ============================  ====================================
Buffer              Place                         Drives
==================  ============================  ====================================
root                under the port                the spine node
spine node          spine, below the port         west node, east node, center tap
west node           spine, mean x of its loads    tile branches 0 to 2
east node           spine, mean x of its loads    tile branches 3 to 5
tile branch (6)     beside each tile's pin        the tile's ``clk_core``
center tap          mean of its sinks             the top's 90 direct sinks
==================  ============================  ====================================

The trunk buffers are ``sg13g2_buf_16`` and the tile branches
``sg13g2_buf_8``. The nets out of the root and the three nodes take a
non-default rule of twice the width and spacing on Metal3 to TopMetal1
(sign-off's routing check holds them to the LEF's spacing only), and the
nets into the tile pins keep the default rule, since the pins are 0.2 um
wide. A tap for sinks in the west strip is made when there are any. The
trunk is built with ``insert_buffer`` on the net of the port and found again
by the pins it drives, never by the names that the tools give.

The tree builder then builds the trees behind the 18 clock gates and the
whole of ``hclk``. It accepts a tap's net as a root (CTS-0001) but builds
nothing below it, so the tap's tree is made by the fanout split: every clock
net over the fanout limit of 8 has its loads halved across the longer side
of their box until each part has at most 8, and each part gets a buffer at
its center, repeated until no net is over the limit. Setup repair later
clones the two ring gates to reach the west strip (in run A below also the
tap, whose clone then counts as a branch of its own). Clock wires are estimated at the
extracted figures above (``set_clock_wire_rc`` in ``clock_tree.tcl``).

Balance is done in three steps. At the tree, the trunk's branches are
balanced first, each as a whole, with buffers ahead of the branch until its
latest register reaches the latest of all, a tile counting with its pin
arrival plus the mean insertion of its view (1.276 ns slow). Then the gates,
leaf nets, tile pins and SRAM pins are balanced as before. After detailed
routing, ``skew.tcl`` reads the extraction, takes the middle of the range of
the branch holding the latest register as the target, and gives every other
branch the number of ``sg13g2_buf_2`` that brings the middle of its own
range nearest to it (0.10 ns each, extracted). The buffers stand beside the
branch buffer, and the change is routed by an incremental round
(``eco_round.tcl``). That stage is not part of the chain to the GDS.

Change rounds on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round takes out the fill, opens an incremental global route, makes its
edits, legalizes only the new and resized cells (every other cell is locked
for the detailed placement), destroys the wires of every net those cells
touch, closes the incremental route, routes in detail, repairs antennas
with up to two more detailed routes and puts the fill back. ``hold.tcl`` is such a round with ``repair_timing
-hold`` at a 0.05 ns margin on the extraction of the first route, with the
scan ports free, so shift hops get repair too.

The earlier trial of such a round stopped with DRT-1010 (non-orthogonal
wire) at the SRAM pins. Detailed routing on the unchanged earlier
``6_final.odb`` ran its first iteration without the error, so the routed
wires as stored are read correctly, and none of the rounds below met it.
Every one of the 86 signal pins of each SRAM is off the Metal2 tracks
(DRT-0418, ``has no pins on routing grid``): the pins are 0.26 um squares
in the macro's LEF (``A_DOUT[0]`` at x = 10.62 to 10.88 um), whose centers
lie 0.17 to 0.19 um off the 0.48 um track pitch, and the macros' origins are
snapped to that pitch. The router reaches them with off-track stubs and wire
extensions, which is the pattern that the router's reader is known to turn
into a diagonal segment when it reads a route back next to a turn. That is
the most likely cause of the earlier stop, not a proven one. Placing the
SRAMs 0.29 um east of the site grid (x = 0.29 modulo 0.48 um) would put
every pin on a track. That change belongs to the floorplan and was not made
here.

Results
~~~~~~~

The arrivals are the mean of early and late, per corner and in a session of
its own (``reports/*_clock_{slow,fast}.rpt``). Tiles count with their pin
arrival plus the mean insertion of their view (mean) or with its minimum and
maximum (extremes). The earlier figures are those of ``runs/top_route.rst``,
the others those of the final scripts.

================================  ===========  ===========  ===========  ===========  ===========
clk_core (ns)                     earlier,     earlier,     tree         routed       final
                                  tree         routed
================================  ===========  ===========  ===========  ===========  ===========
slow: top registers, spread       0.152        0.809        0.123        0.398        0.400
slow: with tiles, mean            0.152        0.844        0.208        0.398        0.400
slow: with tiles, extremes        0.419        1.032        0.466        0.540        0.562
slow: top registers, mean         4.296        3.863        2.406        2.407        2.230
fast: top registers, spread       0.500        0.318        0.295        0.139        0.138
fast: with tiles, mean            0.565        0.318        0.295        0.172        0.188
fast: with tiles, extremes        0.656        0.345        0.337        0.264        0.321
fast: top registers, mean         2.196        1.779        1.185        1.160        1.038
clock pin slew, slow, max         0.164        0.167        0.091        0.092        0.092
hclk spread, slow / fast          0.134/0.064  0.132/0.059  0.126/0.059  0.133/0.062  0.144/0.067
================================  ===========  ===========  ===========  ===========  ===========

"Routed" is ``6_1_route.odb`` and "final" ``6_final.odb``, after the hold
round. The final layout has the trunk's spine net open (see the runs of the
change rounds below), which cuts the center tap and the east node off from
the spine buffer in the extraction, so its arrivals and spreads are not
those of a working tree. The routed figures are the last ones of an intact
trunk. The tree is balanced to the tiles' registers, which are the latest
at the tree (2.64 ns), so the top's registers sit 0.2 ns below them there.
Once routed, the trunk's wide wires came out faster than the calibration,
and the tile pins arrived 0.35 to 0.45 ns earlier than estimated while the
top's registers kept their estimate (2.41 ns). The spread inside the center
tap's tree grew from 0.12 to 0.40 ns at the slow corner, the gated
registers of the combiner being the latest.

The flow's timing (setup with the scan ports held low, hold with them free):

=================  =========  =========  =========  =========  ==========
Stage              WNS slow   TNS slow   WNS fast   hold slow  hold fast
=================  =========  =========  =========  =========  ==========
earlier, routed    -0.460     -10.277    +2.662     -0.544     -0.224
tree               -0.010     -0.050     +2.656     +0.138     +0.051
global route       -0.804     -26.578    +2.794     +0.054     -0.075
routed             -0.175     -2.114     +2.827     -0.048     -0.081
final              -0.175     -2.112     +2.826     +0.244     +0.052
=================  =========  =========  =========  =========  ==========

Global route is timed with the platform's layer resistances, under which
the trunk's long nets look slower than they extract, so its figures are
the most pessimistic of the run.

Sign-off was run on the routed checks of the final layout, ``signoff run
signoff/merlot_dce.toml --only slack,clocks,electrical,routing,antenna -j
4`` (out ``build/signoff/clock-final``, run D below, and again on a
rebuild of the same scripts with the same result, out
``build/signoff/clock-final3``), and on the layout of run A (out
``build/signoff/clock-check``):

=====================  ==================================  ==================================  ===================================
Item                   earlier layout                      run A                               final (run D)
=====================  ==================================  ==================================  ===================================
setup, func slow       -0.422 ns, 30 endpoints             -0.133 ns, 2 endpoints              -0.278 ns, 14 endpoints
hold, all corners      -0.430 slow, -0.215 fast            met, +0.050 ns                      met, +0.066 ns
port skew, slow        0.519 ns (``u_input1.valid``)       met                                 met
fanout                 met                                 12 at the center tap                met
slew                   11 pins over 1 ns, worst 1.28 ns    23 pins, worst 1.43 ns              17 pins, worst 1.59 ns
routing                passed                              passed                              spine net open, 2 Metal3 min-area
antenna                passed                              passed                              passed
=====================  ==================================  ==================================  ===================================

The setup misses of both new layouts start at the applied configuration
(``u_access.cfg_applied``) and end at an SRAM's ``A_MEN``, since the SRAM
clock pins now arrive with the top's registers rather than after them. The
slew misses are all on the ``scan_en`` tree, at the test enables of the
clock gates and the clones of the ring gates, with the diodes beside them.
Both runs flag the hold and port-skew rows of ``signoff/pending`` as
matching nothing. Those rows were left in place, since the final layout is
not one to sign off.

The own skew check was run on the layout and extraction of run A
(``make timing-skew FLAT_TOP=build/signoff/clock-check
FLAT_TILE=build/signoff/tile-parasitics FLAT_RUNS=build/checks/clock-flat
TIMING_CHECKS=build/checks/clock-flat-report FLAT_JOBS=2``, the tile's
layout and parasitics from ``signoff run signoff/tap_tile.toml --only
parasitics``) and passed. It was not run on the final layout, whose open
trunk makes the figure meaningless.

=============  ===========  ===========  =========
clk_core flat  earlier      run A        limit
=============  ===========  ===========  =========
slow           0.924        0.507        0.6
typical                     0.366        0.6
fast           0.327        0.272        0.6
=============  ===========  ===========  =========

The worst neighbour skew of run A is +0.195 ns (``u_tile4`` to ``u_tile5``,
launch later, slow), inside the tiles' 0.3 ns. ``hclk`` spreads 0.155 ns
flat at the slow corner.

Runs of the change rounds
^^^^^^^^^^^^^^^^^^^^^^^^^

The rounds were run five times in all, and two faults were found on the
way, both at the trunk's spine net, the wide net from the spine node to the
two half-row nodes and the center tap.

=====  ===========================  ==============================================
Run    Rounds                       Result
=====  ===========================  ==============================================
A      skew, hold                   first scripts, whose fanout split left the
                                    center tap driving 12 buffers; spread after
                                    the rounds 0.279 ns slow, 0.174 ns fast
                                    (0.458 and 0.258 with the tiles' extremes);
                                    sign-off (``build/signoff/clock-check``):
                                    setup -0.133 ns on 2 endpoints, hold and port
                                    skew met, fanout 12 at the tap
B, C   skew, hold                   the hold round stopped with DRT-0206
                                    (``checkConnectivity break, net
                                    clock_trunk_spine3985``), once with the skew
                                    buffers ahead of the branch buffers and once
                                    after them
D      hold on the routed database  the final scripts; sign-off
                                    (``build/signoff/clock-final``) found the
                                    spine net open (``clock_tap_center3985/A ...
                                    does not reach clock_trunk_spine3988/X``) and
                                    two Metal3 minimum-area marks on it at
                                    x = 2339 um
E      as D, without diodes         the spine net open all the same, and two
                                    antenna misses (``build/signoff/clock-final2``)
=====  ===========================  ==============================================

In every round that broke the net, the extraction after the round showed
the center tap and the east node cut off from the spine buffer's
resistance network, so their arrivals fell by 0.13 to 0.18 ns, while the
extraction of the first route has the net whole. Run E shows that the
first detailed route of the round opens it, not the antenna repair after
it, and the router's own connectivity check at the end of the round did not
report it. Run A differed in the tap's fanout, so the cells and wires near
the spine node differed too. The cause in the router was not found. The
skew stage stays out of the chain, and the hold round stays in it, so that
sign-off shows the open until it is mended.

Not done
~~~~~~~~

* The clock nets are not routed ahead of the signal nets. The global router
  takes every net in one pass, and the trunk has only its non-default rule
  and the clock layers (Metal2 to Metal5). The trunk is balanced on its own
  extraction only after the whole design is routed, by the skew stage.
* Nothing balances the tree on extracted wires in the final chain. The
  skew stage balances branches as a whole at the slow corner only, and the
  spread inside the center tap's tree, left by the estimate at the tree's
  stage, is corrected by no stage.
* A tile's own registers spread 0.377 ns at the slow corner by its view, so
  the spread with the tiles' extremes cannot come below that.
* The final layout has the trunk's spine net open after the hold round
  (runs B to E), so it cannot be signed off. Why the router opens a wide
  net that no edit touched was not found. The next step is to reroute the
  trunk's nets in the round (destroy their wires with the changed nets) or
  to route the trunk ahead of the signal nets and hold it fixed.
* The SRAMs' pins stay off the Metal2 tracks (DRT-0418). Moving the macros
  is a floorplan change and was not made, and the DRT-1010 stop of the
  earlier trial was not reproduced.
* The flow has no check of its own for opens after a round. Sign-off's
  routing check found the open of run D.
* The clock gates' test enables on the ``scan_en`` tree still break the
  slew limit (the clones of the ring gates that setup repair makes sit far
  from the tree).
* drc was not run, and the flat timing of the own checks was run only as
  written below.

Second pass
-----------

The top was rebuilt from synthesis on the netlist of
``runs/top_rtl_changes.rst`` and the views of the signed-off tile, whose
``clk_core`` insertion is 1.101 to 1.411 ns slow and 0.493 to 0.630 ns fast
(``make -o tap_tile-views merlot_dce-gds THREADS=4``, build
``build/merlot_dce``). The tree's stage balances the tiles by the middle of
the new view's range (1.256 ns slow, from its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs), so no script holds the latency as a number.
Four faults of the first pass were found and mended.

Open spine net after a change round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed wires of the spine net (``clock_trunk_spine3985``) were compared
between ``6_1_route.odb`` and the ``6_final.odb`` of run D, written as DEF.
The hold round had rerouted the part of the net from the spine buffer's
output to a via stack at (2339.04, 174.72) um. In the routed database that
stack was joined to the Metal2 drop at x = 2347.68 um by a Metal3
segment::

    NEW Metal3 ( 2339040 174720 200 ) ( 2347680 * 200 )

After the round only a point of Metal3 was left at the via stack::

    NEW Metal3 ( 2339040 174720 200 )

so the east node and the center tap were cut off from the spine buffer, and
the point itself gave the two Metal3 minimum-area marks at x = 2339 um. No
edit of the round touched the net. The detailed router reroutes parts of an
already routed net in its repair iterations, and with the wide wires of the
non-default rule it dropped the piece between its new wire and the old one
when it wrote the net back. Its own connectivity check did not see it.

Each round now destroys the wires of every net with a non-default rule (the
four trunk nets) together with the nets of the changed cells, so that the
router routes them whole from their global-route guides
(``eco_round.tcl``). With that, the skew stage is in the chain again, ahead
of the hold round (``rules.mk``: ``merlot_dce-eco`` reads ``6_2_skew.odb``),
and sign-off's routing check passes on the final layout (below). It was not
run on ``6_2_skew.odb`` by itself, whose round the hold round follows.

SRAM pins off the routing grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass read the DRT-0418 warnings as every SRAM pin lying 0.17 to
0.19 um off the Metal2 pitch. A query of the macro's pins gave a different
picture: the 186 signal pins are 0.26 um squares along one edge, and their
x centers take every phase of the 0.48 um pitch, so no x offset puts them
all on a vertical track. The warnings came from the two SRAMs placed ``MX``
only, 86 pins each, exactly those pins that no vertical track crosses. The
``MX`` SRAMs have their pin row at the top edge, 0.34 um above a multiple of
the 0.42 um horizontal pitch, so no horizontal track crossed it either,
while the ``R0`` SRAMs have their pins on a horizontal track at their lower
edge.

``floorplan.tcl`` now moves each SRAM after placing it, by the distance from
the middle of its signal pin row to the nearest horizontal track of
Metal2, taken from the pin boxes and the track grid of the database. The
``MX`` SRAMs moved 0.21 um down and the ``R0`` SRAMs 0.13 um down
(``logs/2_floorplan.log``). The routed first pass logged DRT-0418 172
times (86 terms of ``u_feeder0.g_bank[0]`` and of ``u_feeder1.g_bank[0]``),
and the detailed routes of this run did not log it at all
(``6_1_route.log``, ``6_2_skew.log``, ``6_3_hold.log``). DRT-1010 did not occur.

Slew on the scan enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clones of the feeders' ring gates (``clone_1_u_feeder0.u_ring_gate.u_cell``
and its twin) are not made by setup repair, whose logs show no cloned gate
at placement, tree or global route. They are made by the tree builder,
which clones a clock gate whose sinks lie far apart (here the ring gates
with the write counters of the west strip). Counting the instances named
``clone_*`` in one session showed none before ``clock_tree_synthesis`` and
two after it. The clones keep the original's test enable net.

The slews were left because both electrical repairs of the flow ran in
functional operation, where ``scan_en`` and ``scan_mode`` are held low by
the SDC, and the resizer left their nets alone. The tree's stage and the
global-route stage now run ``repair_design`` with the two ports free, and
``repair_timing`` at global route clones no gate
(``-skip_gate_cloning``). At the tree the repair found 17 slew, 2
capacitance and 1 fanout violations and inserted 20 buffers on 9 nets. The
clones stay, since they shorten the write counters' clock wires.

A ``set_dont_touch`` of the clock gates ahead of setup repair was tried and
dropped. It does not stop the tree builder, and ``global_connect`` skips an
instance marked so, which left the clones' supply pins unconnected
(ODB-0383). A ``repair_design`` with the scan ports free inside the hold
round was dropped too, since the resizer stopped on a net of the round
without its global route (RSZ-0074).

Clock gates balanced after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the trunk balanced, the spread at the slow corner was that of the
center tap's own tree, 0.389 ns after routing against 0.154 ns at the tree.
Its earliest registers were the feeders' write counters in the west strip
(2.082 ns, below the ring gates' clones) and its latest the sample registers
of ``u_input1`` (2.470 ns), the same effect of long wires as in the first
pass, now inside the tap's tree. The skew stage now first gives each clock
gate buffers ahead of its clock pin, as many steps of 0.10 ns as keep its
latest register at or before the top's latest, and no more than leave one
step of setup slack on the paths its registers launch. The trunk's branches
are then balanced as before, against the middle of the center tap's range
with the gates' buffers counted in (``reports/skew_branches.rpt``).

Results
~~~~~~~

Flow figures as in the first pass (mean of early and late arrival, tiles by
their view), from ``reports/*_clock_{slow,fast}.rpt`` of the final build.
"Routed" is ``6_1_route.odb``, "skew" ``6_2_skew.odb`` and "final"
``6_final.odb`` after the hold round. The tiles count with the middle of
their view's insertion range (1.256 ns slow, 0.562 ns fast), and their
extremes with its ends.

================================  ===========  ===========  ===========  ===========
clk_core (ns)                     tree         routed       skew         final
================================  ===========  ===========  ===========  ===========
slow: top registers, spread       0.154        0.389        0.240        0.240
slow: with tiles, mean            0.226        0.389        0.240        0.240
slow: with tiles, extremes        0.398        0.481        0.360        0.358
slow: top registers, mean         2.378        2.302        2.425        2.417
fast: top registers, spread       0.296        0.129        0.248        0.248
fast: with tiles, mean            0.296        0.153        0.248        0.248
fast: with tiles, extremes        0.323        0.222        0.248        0.248
fast: top registers, mean         1.189        1.108        1.160        1.153
clock pin slew, slow, max         0.098        0.101        0.101        0.101
hclk spread, slow / fast          0.055/0.026  0.060/0.029  0.060/0.029  0.060/0.029
================================  ===========  ===========  ===========  ===========

The skew round gave 17 of the 21 gates 27 buffers (4 ahead of the clone of
``u_feeder1``'s ring gate, 3 ahead of ``u_feeder0``'s) and every tile branch
3, and the slow spread with the tiles' extremes fell from 0.481 to 0.358
ns. The gates were balanced at the slow corner only, and at the fast corner
the top's spread rose from 0.129 to 0.248 ns, which stays inside the aim of
0.45 ns. Neighbouring tiles differ by at most 0.015 ns.

The flow's timing (setup with the scan ports held low, hold with them
free):

=================  =========  =========  =========  =========  ==========
Stage              WNS slow   TNS slow   WNS fast   hold slow  hold fast
=================  =========  =========  =========  =========  ==========
tree               +0.024     0.000      +2.827     +0.017     +0.036
global route       -0.014     -0.026     +2.901     +0.045     -0.067
routed             +0.285     0.000      +2.929     -0.009     -0.006
final              +0.128     0.000      +2.926     +0.123     +0.039
=================  =========  =========  =========  =========  ==========

Global route had no overflow. The detailed routes ended with no violation
(``route_summary.rpt``, and the last iteration of each round's log).

Sign-off
~~~~~~~~

``signoff run signoff/merlot_dce.toml --only
slack,clocks,electrical,routing,antenna,equiv,rtl,crossings --out
build/signoff/int-check2 -j 4`` on the final layout: every one of the eight
checks passed (SIGNOFF PARTIAL, since the others were left out). Against
run D of the first pass, on the older netlist and tile:

=====================  ==================================  ==================================
Item                   first pass, run D                   second pass, run G
=====================  ==================================  ==================================
setup, func slow       -0.278 ns, 14 endpoints             +0.206 ns (``u_tile5/psum_q[1]`` to
                                                           ``u_combiner.sum_q[14]``)
hold, all corners      met, +0.066 ns                      met, +0.064 ns fast
port skew, clk_core    met                                 0.138 ns slow (at most 0.5)
slew, slow             17 pins, worst 1.59 ns              met in func and shift, worst
                                                           0.831 ns (a data pin)
routing                spine net open, 2 Metal3 min-area   passed, 0 of 13,530 nets open
antenna                passed                              passed
equiv, rtl, crossings  not run                             passed
=====================  ==================================  ==================================

The five rows of ``signoff/pending`` for these checks (setup, hold, port
skew, slew and the equivalence of the tiles' scan inputs) matched nothing
and were removed. The tile's row under ``levels`` still matches: that check
(``--only levels``, out ``build/signoff/int-levels``) finds the tile's own
run older than the top-level RTL files, and its reason was brought up to
date.

The flat skew check was run on this layout with the tile's sign-off run,
which holds the tile's netlist and its parasitics at all three corners
(``make timing-skew FLAT_TOP=build/signoff/int-check2
FLAT_TILE=build/signoff/tap_tile FLAT_RUNS=build/checks/int-flat2
TIMING_CHECKS=build/checks/int-flat2-report FLAT_JOBS=2``):

=============  ===========  ===========  ===========  =========
clk_core flat  first pass,  second pass  second pass  limit
               run A        run F        run G
=============  ===========  ===========  ===========  =========
slow           0.507        0.490        0.405        0.6
typical        0.366        0.281        0.307        0.6
fast           0.272        0.206        0.248        0.6
=============  ===========  ===========  ===========  =========

The check passed in both modes. The worst neighbour skew of run G is
+0.134 ns (``u_tile0`` to ``u_tile1``, launch later, slow), inside the
tiles' 0.3 ns, and ``hclk`` spreads 0.068 ns flat at the slow corner.

Runs of the second pass
^^^^^^^^^^^^^^^^^^^^^^^

=====  ===============================  =============================================
Run    Scripts                          Result
=====  ===============================  =============================================
F      trunk rerouted in each round,    sign-off (``build/signoff/int-check``): all
       SRAMs on the grid, scan enable   eight checks passed, setup +0.216 ns, hold
       repaired with the ports free,    +0.063 ns, slew 0 pins over, no open net;
       skew stage for branches only     flow spread 0.389 ns slow (0.467 with the
                                        tiles' extremes), 0.128 ns fast; flat skew
                                        0.490 ns slow
G      as F, with the gates balanced    the final build, above
       in the skew stage
=====  ===============================  =============================================

Two builds before F stopped short of it. In the first, the clock gates had
``set_dont_touch`` ahead of setup repair, and global route left the clones'
supply pins unconnected (ODB-0383). The second had a ``repair_design`` in the
hold round, which stopped with RSZ-0074. Both changes were dropped, as said
above. The layout of run F is kept only in ``build/signoff/int-check``,
since run G rebuilt the skew and hold stages in place.

Not met and not run
~~~~~~~~~~~~~~~~~~~

* drc, lvs, grid, power, ir and the other sign-off checks were not run on
  this layout, nor the scan shift simulation or the flat timing and loop
  checks other than the skew check.
* The tile's views give only the ends of its insertion range, and the flow
  balances the tiles by its middle (1.256 ns slow). The tile's own sign-off
  puts the mean of its registers at 1.390 ns, so the tiles sit about
  0.13 ns later than the flow's "with tiles, mean" reckons. The spread with
  the tiles' extremes does not depend on it.
* The gates are balanced at the slow corner only. The fast corner's spread
  doubled (0.128 to 0.248 ns) and is left as it is.
* Sign-off's routing check was run on the final layout only, not on
  ``6_2_skew.odb`` between the two rounds.
* The flow still has no open-net check of its own after a round, and the
  cause in the router (a partial reroute of an NDR net) was seen in the
  routed wires, not in the router's code.

Build with the placement regions and the second RTL pass
---------------------------------------------------------

The same clock scripts were run on the top of commit 7b1b1d7, which also
holds the feeder and combiner regions, the lockup latches
(``top_regions.rst``) and the second pass on the combiner and error unit
(``top_rtl_changes.rst``), with 8 threads from synthesis to GDS
(``make merlot_dce-gds THREADS=8``, about 20 minutes). The whole sign-off
run then passed at the top (SIGNOFF PASS, 30 checks, drc included).

A build of commit 96b1e42, before the skew stage balanced the clock gates,
missed setup at sign-off by 0.016 ns on four endpoints from the tiles'
partial sums into ``u_combiner.sum_i``. With the gates balanced the
capture gate of the combiner is three balance buffers later, and setup
passed:

===================================  ============  ============
Figure                               96b1e42       7b1b1d7
===================================  ============  ============
sign-off setup, func slow            -0.016 ns     +0.253 ns
sign-off hold, worst corner          +0.059 ns     +0.055 ns
top registers, spread (flow, slow)   0.254 ns      0.610 ns
with the tiles' extremes (flow)      0.564 ns      0.610 ns
flat clk_core skew, slow             not run       0.663 ns
===================================  ============  ============

The gate balance takes the latest register of the top as its target, and
after the route of this build that was an ungated register of the centre
tap at 2.983 ns, about 0.3 ns after the rest. Every gate was moved toward
it, so the top's own spread rose from 0.25 to 0.61 ns and the flat skew
check fails (0.663 ns against 0.6). The target should be the trunk's
target, with the centre tap's late register brought back by its own
branch, and the gain in setup at A+1 kept by the combiner's capture gate
alone. That change was not made in this build, and the flat skew stays
open in ``signoff/pending``.

Skew stage without the SRAMs
----------------------------

The latest "register" that the gate balance aimed at in the build of
7b1b1d7 was not a register: ``all_registers -clock_pins`` also returns the
SRAMs' clock pins, and ``u_feeder1.g_bank[1].u_sram.u_macro/A_CLK`` arrived
at 2.983 ns after the route, 0.25 ns after the latest register (2.736 ns).
The SRAMs' pins are outside the skew limit, and their own paths are timed as
such, so the stage now leaves them out of the target and of the branches'
ranges. Two gates get useful skew on top of the balance, named in
``flow/merlot_dce/settings.tcl``: the combiner's capture gate (stage A+1)
and the error gate (stage A+4), two steps each.

The flow's extractions after routing are now scaled by corner as sign-off
scales them (``flow/common/corner_rc.tcl``). With nominal extraction the
flow read -0.182 ns where sign-off read -0.594 ns on the same database; on
the scaled extraction the route stage of the rebuild read -0.594 ns. The
skew and hold stages then size the worst setup paths on those wires before
hold repair. Rebuffering there stopped with RSZ-0074, so the rounds size and
swap pins only. A single round in the hold stage took the error unit's
adder from -0.386 to +0.102 ns in its own estimate, and the route after it
read -0.285 ns, so a first round runs in the skew stage and both aim
0.25 ns above zero.

The flat checks were run on the build with both rounds (``signoff run
--only parasitics`` into ``build/signoff/merlot_dce.par``, then
``make timing-checks`` on it). Its skew stage is the one of this commit, so
the skew figures stand for it; its setup figure is that of the second
round:

The build of commit 8c8dd93 (one round, 8 threads) was checked the same
way, with ``signoff run --only parasitics,slack`` into
``build/signoff/merlot_dce.head``:

=========================================  ============  =====================  =====================
Figure                                     7b1b1d7       both sizing rounds     8c8dd93, one round
=========================================  ============  =====================  =====================
flat clk_core skew, slow                   0.649 ns      0.518 ns               0.519 ns
flat clk_core skew, typical                0.448 ns      0.380 ns               0.381 ns
flat clk_core skew, fast                   0.350 ns      0.293 ns               0.295 ns
neighbour skew, worst                      0.301 ns      0.188 ns               0.190 ns (tile 3 to 4)
flat setup, func slow                      +0.185 ns     -0.531 ns (A+4)        -0.285 ns (A+4)
flow's setup after the last round, slow    +0.504 ns     -0.531 ns              -0.285 ns
sign-off setup, func slow                  +0.253 ns     not run                -0.285 ns, 7 endpoints
flat hold, worst                           +0.061 ns     +0.051 ns              +0.051 ns
=========================================  ============  =====================  =====================

The skew check passes with the stage of this commit. The flow's figure now
equals the flat check's and sign-off's on the same database, where it read
0.25 ns better than sign-off before the extractions were scaled. Setup is
not met: the sizing round takes A+4 from -0.386 to -0.285 ns, and A+1 ends
at -0.024 ns. Sign-off's other checks were not run on this build.

Useful skew within the spread
-----------------------------

On the build of 8c8dd93 both misses were a few tenths of a nanosecond at
most, A+4 (-0.285 ns) and A+1 (-0.024 ns), and both capture gates launch
into paths with more than a nanosecond to spare (``skew_branches.rpt``:
1.28 ns after the capture gate into A+2, 1.10 ns after the error gate into
the tiles). Their useful skew was raised by 0.1 ns steps. Each build ran
from synthesis with 8 threads and was checked with ``signoff run --only
parasitics,slack`` and ``make timing-checks``:

=================================  =======  ========  =========  =========  ===========
Figure (ns)                        8c8dd93  3 and 4   floor by   floor by   floor by
                                            steps     leaf net   register   register, 4
                                                                            and 4 steps
=================================  =======  ========  =========  =========  ===========
sign-off setup, func slow          -0.285   +0.031    +0.031     -0.039     -0.195
sign-off hold                      +0.052   +0.052    +0.021     +0.051     +0.020
flat setup, func slow              -0.285   +0.044    -0.060     -0.072     -0.195
flat clk_core skew, slow           0.519    0.639     0.553      0.566      4.003
loop's worst stage                 -0.285   +0.044    +0.011     -0.072     -0.195
=================================  =======  ========  =========  =========  ===========

With three steps on the capture gate and four on the error gate, setup is
met at sign-off and in flat timing, but those registers become the latest
of the clock (3.238 ns late arrival in flat timing) while the core reset
synchronizer stays at 2.599 ns, so the spread is 0.639 ns against 0.6.

Three builds added a floor to the skew stage, delaying every top register
whose clock arrived more than the spread limit less one step before the
latest, as far as the paths it launches allowed:

* One buffer ahead of each early leaf net. A buffer that drives a leaf
  net's wire and five clock pins added 0.2 ns, twice the step, and the
  reset synchronizer's recovery path into the far end of tile 5's reset
  tree fell to -0.060 ns in flat timing, where the top's own view through
  the tile's Liberty had shown 0.387 ns.
* A chain for each early register (152 buffers on 154 registers). Spread
  and reset path came out as intended, but A+1 ended at -0.039 ns: the
  route after the stage put three antenna diodes on the trunk's spine and
  the capture clock arrived 0.05 ns earlier.
* The same with a fourth step on the capture gate. The clocks of some
  ``u_access.captured`` registers arrived at 6.5 ns after the stage's
  route, and the spread read 4.0 ns. The cause was not traced.

The floor was dropped. This commit keeps three and four steps without it,
so setup is met and the flat clk_core skew stays open at 0.639 ns
(``signoff/pending``). The route-to-route change of A+1 between builds
that differ only after the tree (0.03 to 0.07 ns) is larger than the
margin that remains there.

The build of commit e5a00cb (``make signoff THREADS=8`` in a fresh clone)
repeats the figures of the three-and-four build: sign-off setup +0.043 ns
at A+4, hold +0.052 ns, flat setup +0.043 ns and hold +0.051 ns, loop
+0.043 ns, clk_core skew 0.635 ns slow, 0.400 ns typical and 0.313 ns
fast, neighbour skew at most 0.191 ns. Its first whole sign-off run, at
86743a9, failed ``electrical`` on one pin (``wire1943/A``, 1.137 ns): a
feeder inverter (``sg13g2_inv_4``) drove 800 um of wire to a buffer under
tile 0. The ECO stage now gives the driver of each pin over the slew limit
the next drive strength, and the run at e5a00cb passed all 30 design
checks, ``record`` aside, which the ``--record`` run renewed.

Error rows in stage 1
---------------------

The spread at e5a00cb is set by A+4 and A+1 together. A+4 ended at
+0.043 ns only with the error gate four steps late, and A+1 with the
capture gate three steps late, so both groups were the latest registers
of the clock while the error unit's stage-1 registers, which launch A+4,
could not be delayed at all. A+3 had +1.117 ns. A fourth attempt moved
work from A+4 into A+3 in the RTL and gave the skew stage the means to
place the useful skew of A+1 and A+2 together. The changes are kept on
the branch ``skew-error-rows`` and are not part of this release:

* Stage 1 joins the DD decision and the last Booth row's correction to the
  four rows of ``y * s`` and takes the six to four with a second level of
  full adders. The four rows are held and end at A+4 in two carry-save
  levels and a 27-bit ``prefix_adder``. Bit 26 of the first row is always
  one and is added back at A+4 rather than held.
* The feeders' read address (``write_address + ~delay``) is a 9-bit
  ``prefix_adder``.
* The tiles' trunk branches are balanced one step ahead of the top's
  target, the capture gate asks for three useful steps and the output and
  modulus gates, which end A+2, for two each. A useful-skew gate whose own
  launch slack cut its steps is tried again once every other buffer is in
  place, leaving 0.07 ns instead of a whole step.

Each build ran from synthesis with 6 threads and was checked with
``signoff run --only parasitics,slack`` and ``make timing-checks``:

=====================================  ==========  ==========  ==========  ==========
Figure (ns)                            rows only   prefix      second      row bit,
                                                   adder       pass        feeder
=====================================  ==========  ==========  ==========  ==========
placement setup                        -0.688      +0.148      +0.148      +0.177
global route setup                                 -0.104      -0.104      -4.233
sign-off setup, func slow                          -0.151      -0.037
sign-off hold                                      +0.040      +0.050
flat setup, func slow                              -0.183      -0.037
A+1 / A+2 / A+3 / A+4 (flat)                       -0.183 /    -0.028 /
                                                   +0.236 /    +0.216 /
                                                   +1.334 /    +1.120 /
                                                   +1.352      +1.354
flat clk_core skew, slow                           0.448       0.514
flat clk_core skew, typical / fast                 0.305 /     0.323 /
                                                   0.244       0.244
=====================================  ==========  ==========  ==========  ==========

* Rows only: with the mapper's own adder, A+4 left placement at -0.688 ns
  through 25 small gates in series behind the carry-save levels, and the
  run was stopped there.
* Prefix adder: A+4 gained 1.3 ns and the spread fell to 0.448 ns, but
  the capture gate got no step, since its own launch paths (A+2) had
  0.033 ns at the skew stage. A+1 missed by 0.183 ns in flat timing.
* Second pass: the capture gate took two steps on the second pass
  (0.391 ns of launch slack once the output and modulus gates were
  delayed). A+1 came to -0.028 ns in flat timing, where the top's view
  through the tile's Liberty read it as met, and one feeder path,
  ``u_feeder0.write_address[1]`` into the SRAM's ``A_MEN`` through a
  ripple of the read adder, missed by 0.037 ns. The spread was 0.514 ns.
  The sign-off ``rtl`` check failed on this RTL: synthesis proved
  ``stage_rows_i[26]`` and ``stage_rows_q[26]`` constant and removed them.
  The function checks passed (bench 16 of 16, coverage, mutants 29 of 30
  and 19 of 20).
* Row bit and feeder: with bit 26 no longer held, ``rtl`` passed against
  the netlist of the second pass, and the function checks passed again
  (bench 16 of 16, coverage, mutants 29 of 30 and 19 of 20, structure,
  crossings, ``tb/proofs/feeder_read_pending.sh``). The new netlist placed
  differently. At global route ``u_tile0/psum_q[5]`` drove 0.751 pF with a
  4.6 ns slew to gates 560 um away, and A+1 read -4.233 ns (-2.621 ns
  after repair), where the tree stage had read -0.112 ns. The run was
  stopped during detailed routing, since it was not converging.

The attempt shows that the spread limit can be met with the error unit's
rows moved into stage 1 (0.448 and 0.514 ns), but none of its builds met
setup. The top's placement moves with every change of the netlist
(``top_rtl_changes.rst``, section Not met and not run), so each RTL step
trades the paths that it mends for others, and the release keeps the
signed-off database of e5a00cb with the spread open at 0.635 ns.
