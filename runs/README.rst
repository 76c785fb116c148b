Runs
====

One row per run that decided something. Placement figures are at the slow
corner with ideal clocks and estimated wires (estimates), hold at the fast
corner before any hold repair. Routed figures of the tile are the sign-off
command's (extracted, both corners), and those of the top are its flow's own
reports with the tile's Liberty views unless the row says otherwise. DRC is
the router's count, and KLayout's deck where the sign-off run reached it.
"sign-off PART" is a run of some checks only (``--only``), all of which
passed, with the figures of sign-off.

===================  =============  ========  ========  ======  ========  ===  ==================  ======================
Run                  Stage reached  WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)          Record
===================  =============  ========  ========  ======  ========  ===  ==================  ======================
tile, TAPS 20/19/18  synthesis                                                 212,982 to 200,860  ``taps.rst``
tile, first          placement      -4.122                                     cells 216,302       ``tile_placement.rst``
tile, Booth pass     placement      -1.953                                                         ``tile_placement.rst``
tile, flow fixes     placement      -1.215    -701      -0.192                                     ``tile_placement.rst``
tile, base           placement      -0.892    -612.5                           die 487.7 wide      ``tile_placement.rst``
tile, run B          placement      -0.350    -129.3                           die 496.3 wide      ``tile_placement.rst``
tile, final          placement      +0.023    0.000     -0.154                 die 427,966         ``tile_placement.rst``
top, first           placement      about -1                                                       ``top_placement.rst``
top, final           global route   -0.018    -0.104            0              die 4,105,000       ``top_placement.rst``
tile, first route    sign-off       -0.245                                0                        ``tile_route.rst``
tile, second route   sign-off       -0.095                                0                        ``tile_route.rst``
tile, routed         sign-off OPEN  -0.076    -0.255    +0.070            0    cells 296,036       ``tile_route.rst``
top, routed          sign-off FAIL  -0.422    -5.644    -0.430  0         0    cells 222,080       ``top_route.rst``
tile, tree trimmed   sign-off FAIL  +0.081    0.000     +0.034  0         0    cells 294,205       ``tile_route.rst``
tile, slew margin    sign-off PASS  +0.181    0.000     +0.033  0         0    cells 294,187       ``tile_route.rst``
top, RTL changes     placement      -0.011    -0.011                           synth cells 8,122   ``top_rtl_changes.rst``
top, clock trunk     sign-off FAIL  -0.278    -0.959    +0.066  0         0                        ``top_clock.rst``
top, regions         placement      -0.016    -0.051            0                                  ``top_regions.rst``
top, regions         tree           -0.713    -6.147    +0.029                                     ``top_regions.rst``
top, feeder channel  placement      +0.190    0.000             0                                  ``top_regions.rst``
top, feeder channel  tree           -1.086    -4.121    -0.002  stopped                            ``top_regions.rst``
top, pin registers   placement      +0.038    0.000             0                                  ``top_regions.rst``
top, pin registers   tree           +0.023    0.000     -0.012                                     ``top_regions.rst``
top, pin registers   global route   -0.141    -0.291    -0.481  0                                  ``top_regions.rst``
top, RTL pass two    placement      -0.010    -0.010                           synth cells 7,919   ``top_rtl_changes.rst``
top, clock second    sign-off PART  +0.206    0.000     +0.064  0         0                        ``top_clock.rst``
top, signed off      sign-off PASS  +0.253    0.000     +0.055  0         0    cells 213,303       ``top_clock.rst``
top, queue channel   sign-off FAIL  -0.594              +0.058  0         0                        ``top_regions.rst``
top, scaled RC       global route   -5.906                      18                                 ``top_regions.rst``
top, boxes at 50%    tree           stopped                                                        ``top_regions.rst``
top, queue in gap    tree           stopped                                                        ``top_regions.rst``
top, queue alone     placement      -1.257                                                         ``top_regions.rst``
top, combiner 50%    global route                               43                                 ``top_regions.rst``
top, sizing round    sign-off PART  -0.285              +0.052  0         0                        ``top_clock.rst``
top, two rounds      route (flow)   -0.531              +0.052  0         0                        ``top_clock.rst``
top, A+4 prefix add  tree           stopped                                    322,481 synth       ``top_regions.rst``
top, box by rows     placement      stopped                                                        ``top_regions.rst``
top, box, old RTL    tree, stopped                                                                 ``top_regions.rst``
top, nested box      placement      stopped                                                        ``top_regions.rst``
top, density 0.45    tree, stopped                                                                 ``top_regions.rst``
top, skew 3 and 4    sign-off PART  +0.031              +0.052  0         0                        ``top_clock.rst``
top, floor by net    sign-off PART  +0.031              +0.021  0         0                        ``top_clock.rst``
top, floor by reg    sign-off PART  -0.039              +0.051  0         0                        ``top_clock.rst``
tile, clean build    sign-off PASS  +0.181    0.000     +0.033  0         0    die 427,966         ``tile_route.rst``
top, e5a00cb         sign-off PASS  +0.043    0.000     +0.052  0         0    cells 213,696       ``top_clock.rst``
top, error rows      placement      -0.688                                     313,522 synth       ``top_clock.rst``
top, rows and adder  sign-off PART  -0.151              +0.040  0         0    319,706 synth       ``top_clock.rst``
top, second pass     sign-off PART  -0.037              +0.050  0         0                        ``top_clock.rst``
top, bit and feeder  global route   -2.621                      0                                  ``top_clock.rst``
both, clean build    sign-off PASS  +0.043    0.000     +0.052  0         0    cells 213,696       ``top_clock.rst``
top, skew floor      sign-off PASS  +0.043    0.000     +0.051  0         0    cells 213,771       ``top_clock.rst``
both, c13cc07 clean  sign-off PASS  +0.043    0.000     +0.051  0         0    cells 213,771       ``top_clock.rst``
both, 66d73ae clean  sign-off PASS  +0.043    0.000     +0.051  0         0    cells 213,771       ``top_clock.rst``
both, kit Liberty    flat timing    -0.225    -7.195    +0.037                                     ``kit_liberty.rst``
both, fill estimate  flat timing    -0.068    -0.721                                               ``fill.rst``
top, A+4 adder       tree, stopped  -0.886    -30.4     +0.051                 322,481 synth       ``top_regions.rst``
top, adder TD place  placement      stopped                                                        ``top_regions.rst``
top, margin round 1  route (flow)   -0.180    -0.193    +0.051            0                        ``eco_margin.rst``
top, margin round 2  sign-off PASS  +0.045    0.000     +0.051  0         0    cells 213,996       ``eco_margin.rst``
both, margin, kit    flat timing    -0.209    -2.008    +0.037                                     ``kit_liberty.rst``
both, margin, fill   flat timing    +0.032    0.000                                                ``fill.rst``
both, 5cf9368 clean  sign-off PASS  +0.045    0.000     +0.051  0         0    cells 213,996       ``eco_margin.rst``
top, ECO in place    route (flow)   -0.230    -0.301    +0.051            0                        ``eco_margin.rst``
top, loop padding    global route   -8.008    -392.4    -2.140  0                                  ``eco_margin.rst``
top, two ECO passes  sign-off PASS  +0.085    0.000     +0.051  0         0    cells 214,114       ``eco_margin.rst``
both, 2 passes kit   flat timing    -0.210    -1.757    +0.037                                     ``kit_liberty.rst``
both, 2 passes fill  flat timing    +0.065    0.000                                                ``fill.rst``
both, 4179fca clean  sign-off PASS  +0.085    0.000     +0.051  0         0    cells 214,114       ``eco_margin.rst``
top, carry select    placement      -0.647    -22.721           17,347         317,806 synth       ``top_regions.rst``
top, select inside   global route   stopped                     29                                 ``top_regions.rst``
top, select, halo    tree           stopped                                                        ``top_regions.rst``
top, select, row     global route   -10.575   -431.7    -3.782  0                                  ``top_regions.rst``
top, members inside  route (flow)   +0.278    0.000     +0.050            0                        ``top_regions.rst``
top, inside, row     global route   -3.777    -171.9    -3.733  0                                  ``top_regions.rst``
top, rows only       route (flow)   -0.346    -0.663    +0.051            0                        ``top_regions.rst``
top, rows, halo      global route   -14.162             -3.344  0                                  ``top_regions.rst``
top, spine default   route (flow)   +0.105    0.000     +0.052            0                        ``top_regions.rst``
top, floor dummies   route (flow)   +0.075    0.000     +0.052            0                        ``top_regions.rst``
top, D signed        sign-off FAIL  +0.075    0.000     +0.052  0         0                        ``top_regions.rst``
top, slew in box     route (flow)   -0.001    -0.001    +0.052            0                        ``top_regions.rst``
top, slew outside    route (flow)   +0.055    0.000     +0.052            0                        ``top_regions.rst``
both, 0c9c674 clean  sign-off PASS  +0.055    0.000     +0.052  0         0    cells 214,584       ``top_regions.rst``
both, 1.5 kit        flat timing    -0.198    -1.725    +0.032                                     ``kit_liberty.rst``
both, 1.5 fill       flat timing    +0.043    0.000                                                ``fill.rst``
top, config read     route (flow)   -2.220    -127.65   -0.661  0         0                        ``top_clock.rst``
top, nodes lower     global route   -7.203    -232.87   -1.877  0                                  ``top_clock.rst``
top, no node rule    global route   -9.847    -429.55   -4.031  0                                  ``top_clock.rst``
top, tap on root     global route   -5.962    -246.91   -1.825  0                                  ``top_clock.rst``
top, west feed       global route   -3.001    -67.597   -0.186  0                                  ``top_clock.rst``
top, feed, host      global route   stopped                     16                                 ``top_clock.rst``
top, feed, Metal3    global route   -0.083    -0.165    -0.158  0                                  ``top_clock.rst``
top, 2be1586 route   route (flow)   -0.858    -20.007   -0.068  0         0                        ``top_clock.rst``
top, 2be1586 ECO     ECO (flow)     -0.530                                                         ``top_clock.rst``
top, critical nets   route (flow)   -2.211    -56.765   -0.008  0         0                        ``top_clock.rst``
top, box blockage    global route   +0.355    0.000     -0.160  0                                  ``top_clock.rst``
top, blockage, M3    global route   +0.298    0.000     -0.087  0                                  ``top_clock.rst``
top, 075fdf5         sign-off FAIL  +0.517    0.000     +0.052  0         0    cells 217,576       ``top_clock.rst``
top, df87d6f         sign-off FAIL  +0.506    0.000     +0.058  0         0    cells 216,266       ``top_clock.rst``
both, 2213693 clean  sign-off PASS  +0.506    0.000     +0.058  0         0    cells 216,320       ``top_clock.rst``
===================  =============  ========  ========  ======  ========  ===  ==================  ======================

The picture ``merlot_dce_place.png`` is the top placement of the clean
build of release 1.6 (commits 2213693 and 9a779bd), drawn by
``make merlot_dce-image`` (``flow/merlot_dce/image.tcl``) and reduced to
800 x 200 pixels with ImageMagick (``convert -resize 800x200 -colors 64``);
the two squares at the lower corners of tiles 0 and 3 are the placement
blockages of the combiner's box. ``merlot_dce_route.png`` is the routed top
of the same build, drawn by ``make merlot_dce-route-image`` and reduced the
same way.

Known weaknesses
----------------

* The tile's tree builder balances its 29 clock gates against the ungated
  registers by its own estimate. The tree stage cuts the ungated branch's
  delay chain by measured arrival (two of ten buffers in the last run), which
  is tied to the builder's naming of that branch (``clk_core_regs``,
  ``delaybuf_*``) and stops the stage if the branch is missing
  (``tile_route.rst``).
* The top's clock is balanced after routing at the slow corner only (by
  clock gate, by trunk branch and, in the floor stage, by leaf), and its spread at the fast corner rose
  from 0.13 to 0.25 ns in that step. The tiles are balanced by the middle of
  their view's insertion range, not by the mean of their registers
  (``top_clock.rst``). The floor stage reads a tile's latest register from
  that range too, and on the build of df87d6f tile 2's latest register
  arrived 0.117 ns later in flat timing, 0.045 ns after the stage's latest
  sink; the floor margin of 0.10 ns covers that, and the flat spread of
  release 1.6 keeps 0.059 ns under the limit (section Combiner box over
  the tiles' corners).
* The sizing round on the routed database reads its own result ahead of
  the extraction that follows it (+0.102 ns in the round, -0.285 ns after
  the route), and rebuffering there stops with RSZ-0074. The second round,
  which gives A+1, A+4 and the reset path more margin, read +0.205 ns at
  A+4 and kept +0.045 ns after the route, because the detailed placer
  moves most resized cells out of the full rows around the error unit (up
  to 162 um) and the round times them on their old wires. Sizing kept in
  place, and free sites beside the loop's logic at placement, both ended
  worse (``eco_margin.rst``, section Room around the error unit). A
  second pass of the stage on the first pass's extraction takes A+4 to
  +0.085 ns, and a third gained nothing.
* The detailed placer drops a region's placement and packs all its members
  toward the box's corners when one member straddles the left edge of the
  box (``top_regions.rst``, section Legalization of the regions). The flow
  moves every member inside its box before each legalization since commit
  7ac7488, so no region is packed, but the placer's fault is worked round,
  not removed: a legalization that the flow does not precede by
  ``adopt_region_cells`` would meet it again.
* The spine node's net takes the default rule, since under the trunk's
  rule the global router took it over the die's north edge. The strip
  below the tile row at the combiner's west edge holds the partial sums of
  tiles 0 to 2 and the delay line, and a wide wire finds little room there
  (``top_regions.rst``, section Members inside with the tree's buffers on
  rows).
* Synthesis at both levels and the tile's placement time the standard cells
  with the kit's Liberty release (0.1.4), while sign-off, the top's own
  stages and the tile's stages from the tree on read the ORFS platform's
  copy (0.1.3). Timed flat with the release, the macro misses setup at the
  slow corner by 0.040 ns in release 1.6 (``kit_liberty.rst``), on two
  paths inside each tile; A+4 and feeder 1's SRAM enables, which failed
  with it in earlier releases, pass.
* At placement the combiner and error unit keep the 0.8 ns margin that the
  routed clock needs in every stage from A+2 to A+5, but A+1 ends at
  0.753 ns (``top_rtl_changes.rst``).
* The release runs of the sign-off command leave out the kit's extra DRC
  rules at both levels (more than 10,000 cells). The full runs of
  ``make signoff`` hold them: 862 rules at each level of the build of
  c13cc07, against 590 in a release run, without a marker.
* The layout carries no metal fill. The kit's density rules, run apart from
  sign-off by ``signoff/tap_tile.density.toml`` and
  ``signoff/merlot_dce.density.toml`` on the build of c13cc07 (the tile)
  and of release 1.6 (the top), find no layer over a maximum and every
  metal under its minimum (Metal2 at 12.58% in the tile and 10.93% at the
  top, against 35%), so the chip's fill must cover
  the macro. Fill of the platform's shapes, extracted as grounded metal,
  takes the slow corner's flat setup from +0.185 to +0.103 ns in release
  1.6 (``fill.rst``, -0.068 ns before the ECO stage's second sizing
  round), and
  fill dense enough for the kit's window minimum would cost more.
* The top's bench checks that its transfers of wrong size or alignment
  get ERROR, but not the wait states before it (``tb/merlot_tb.sv``,
  transfers that never reach the core), and issues none in the first cycle
  after ``hresetn``. No test checks that such a transfer gets its ERROR
  with no wait state before it, also while the copy of the core's
  configuration runs (interface manual, AHB-Lite slave and Requests that
  meet).
* The scan shift simulation is zero-delay and uses the typical Liberty's
  functions, so shift timing is left to static timing.
* The current-density check judges straps and vias, not segments into cell
  or macro pins, and shares a via's current evenly among its cuts.
* Flat timing takes port budgets from the mean arrival over top and tile
  registers together, so its port paths differ slightly from sign-off's.
* The tile's abstract carries gate and diffusion areas on its pins, but no
  metal areas of the tile's own wiring. The top still places a diode beside
  every tile input and every gate that a tile output drives. The 160
  diodes of the delay-line inputs of tiles 1, 2, 4 and 5 find no row in the
  gap between the tiles and stand about 425 um from their pins
  (``top_route.rst``, section Routing).
* The kit's KLayout antenna deck finds nothing in the tile's GDS or in the
  top's GDS with the tiles and SRAMs merged (``make antenna-deck``). A
  stricter copy of the deck, which does not count a driver that only a
  higher metal joins, is reported beside it and not judged. On the build
  of release 1.5 it finds nothing at either level. In release 1.4 it found
  one top net, into two gates of ``_09328_`` (a ``sg13g2_mux2_1`` near the
  west edge), at a cumulative Metal1 and Metal2 ratio of 200.013 against
  200, which was not repaired.
* Mutants that survive the bench in the signed-off run of 5cf9368: at the
  top 1 of 30 (``u_feeder0.read_pending`` never reset) and none of 20 in
  control logic, in the tile 3 of 30 and 3 of 20. In the run of c13cc07 one
  control mutant survived at the top (``u_tile3.u_update.product_load``
  stuck at 1), whose proof by the sign-off command ran out of time on a
  busy machine. The project's own proofs show some of them equivalent, which the
  sign-off figures do not count (``coverage.rst``). The tile bench
  ``tb/tile_tb.sv`` catches tile mutants 99 and 109, which leaves 3 of 30
  and 1 of 20 in the tile, all proved equivalent, but it is an extra bench,
  which a release run does not count. The mutant numbers
  change with the RTL, since the draw follows its text.
* ``make arith`` checks every hand-written arithmetic unit at each
  parameter set of the design against its arithmetic, the Booth rows and the
  squares by exhaustive simulation and the adders by ABC proofs
  (``arith.rst``). The carry-save trees are proved level by level, and the
  step from the levels to the whole tree is argued, not proved. The wiring
  of the units into the MAC, the update, the combiner and the error unit is
  checked by the testbenches only, and the synthesized netlist is not
  compared here.
* ABC's results move by about 0.25 ns between equivalent netlists.
* The flow check of the continuous integration places the top against the
  tile's views from the placed tile, since no routed tile exists there, so
  its placement and chain order can differ from those of ``make signoff``.
  In release 1.5 it counted 43 lockup latches against 42, one more scan hop
  being longer than the lockup hop length; in release 1.6 both count 40
  (CI's run of commit 9a779bd and the clean build). The thread count plays
  no part: the top placed at 4 threads against the routed tile's views of
  the clean build of 66d73ae gave the same placement database (md5) and the
  same latches as at 6 threads.
* The hand-off SPEF scales the nominal extraction's capacitance by 1.12 and
  0.88 as sign-off does, but keeps nominal resistance at both corners.
* The feeder queues are held in the channels beside the SRAMs, where they
  push the combiner's box into the spine and stretch the error unit's adder
  (``top_regions.rst``). Setup at A+1 is met with the combiner's capture
  gate two balance steps late, which makes those registers among the latest
  of the clock; A+4 takes no useful skew since commit df87d6f. The floor
  stage then delays the earliest leaves of the top's tree, and the flat
  clk_core skew over every sink is 0.541 ns in release 1.6
  (``top_clock.rst``, sections Skew floor and Combiner box over the tiles'
  corners). A+1 keeps +0.503 ns in flat timing in release 1.6.
* The combiner's box reaches over the lower corners of tiles 0 and 3. The
  global placer counted those parts as free and the detailed placer packed
  their cells into the strips below, where global routing overflowed and
  its rip-up took one net far around (a clock trunk net, a partial sum or
  a crossing net by turns). The floorplan blocks every part of a region box
  that meets a macro and its halo since commit 075fdf5 (``top_clock.rst``,
  section Combiner box over the tiles' corners), which works round the
  placer's behaviour without removing it: a region box laid over a macro
  without that blockage would meet it again.
* The top's placement moves with every change of its netlist, so a change
  of the RTL trades the paths that it mends for others (``top_clock.rst``,
  section Error rows in stage 1). Global placement is by wire length
  alone, since timing-driven placement stops with RSZ-2008, in its virtual
  mode too (``top_regions.rst``, section Prefix adder on the flow of
  release 1.2).
* ``write_timing_model`` leaves a tile's own insertion out of the
  clock-tree-path arcs where a tile's clock pin is the earliest or latest
  sink. ``scripts/handoff/views.tcl`` writes the arcs again from
  ``report_clock_latency -include_internal_latency`` (fast clk_core maximum
  1.283 ns in release 1.6, where the tool wrote 0.653 ns), and the view check fails on a
  maximum below its minimum. A tile counts in those arcs by its view's
  insertion range, not by its registers (``doc/integration.rst``).
