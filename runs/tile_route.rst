Tile routing
============

The tile was taken from its placed database through scan stitching, clock
tree, global and detailed routing, extraction, GDS and views (``make
tap_tile-gds tap_tile-views THREADS=8``), and then through a whole ``signoff
run`` at its own level. Every stage ran with 8 threads. The stages and their
databases are:

==========  ======================  ==============================================
Target      Database                Does
==========  ======================  ==============================================
chain       ``5_2_chain.odb``       scan chain, port buffers, legal placement
cts         ``6_1_cts.odb``         tree, fanout split, enable buffers, repair
grt         ``6_2_grt.odb``         global route, repair, antennas, fill
route       ``6_3_route.odb``       detailed route
eco         ``6_4_eco.odb``         on a setup miss only: sizing, new route
final       ``6_final.odb``         checks, DEF, netlist, extraction, reports
gds         ``6_final.gds``         KLayout stream and via check
views       ``views/``              Liberty by corner, abstract LEF
==========  ======================  ==============================================

Scan chain
----------

One chain runs from ``scan_in`` through all 1,740 scan flip-flops to
``scan_out``. Both ports sit at the south-west corner (x = 20.5 and 21.5 um),
so the chain goes out through 38 bands of the core in alternate directions and
comes back down a 30 um strip along the west edge. The tie on ``scan_out`` is
replaced by a buffer from the last flip-flop, and ``scan_in`` gets a buffer
of its own. Every one of the 29 clock gates has its test enable from
``scan_en`` and ``scan_mode`` only, and every flip-flop is clocked by
``clk_core``, so no chain crosses a clock domain or ends on a synchronizer
(the tile has none).

==========================  ================================
Figure                      Value (``reports/5_2_chain.txt``)
==========================  ================================
flip-flops on the chain     1,740
chain length by placement   29,324 um
mean hop                    16.8 um
longest hop                 239.5 um
==========================  ================================

The long hops cross areas without flip-flops inside a band. The floorplan
check now walks the chain from port to port through buffers and delay cells,
and fails on an open or doubled link, a flip-flop off the chain or a hop over
300 um. ``make tap_tile-check-broken`` opens one scan input in a copy of the
database and expects the check to fail::

    scan_chains    FAIL  scan_in to scan_out 1415 flip-flops 24754 um, longest
                   hop 234.4 um in broken_chain.odb, 2 problems, first
                   g_tap\[0\].weight_i\[3\]$_DFF_PN0_ reaches 0 scan inputs

Clock tree
----------

The tree is built with sink clusters of 8 and buffers every 100 um. A root
that the builder leaves driving more than 8 sinks gets a clone for each
further group of 8, and every clock gate enable driven from over 100 um away
gets an ``sg13g2_buf_4`` at its driver (three enables reached 1.71, 1.06 and
1.03 ns of slew before, against the limit of 1.0 ns).

The builder splits the clock into a macro tree, which takes the 29 clock
gates as sinks, and a register tree for the 25 ungated registers (the tap
port's hit and command registers, ``shift_cmd``, ``sweep_cmd``, ``lead_far``,
``lead_near`` and the MAC's two valid flags)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 29 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 25 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 19 delay buffers

Ten of the delay buffers form one chain of ``sg13g2_buf_16`` from the clock
port up the tile to the register tree's root, about 0.1 ns each at the slow
corner. The gates themselves are reached between 0.46 ns (``u_line``,
``u_pointer_gate``) and 1.03 ns (``u_update.u_pick_gate``), and each gate's
own tree adds 0.5 to 0.9 ns below it, so the builder balances on its own
estimate of those branches. In the previous run the ungated registers came
out last. The update loop launches from them into the gated tap weights and
the MAC's operand register, and the worst path paid 0.26 ns of skew, with no
common clock path to credit, since the chain leaves the port beside the macro
tree's root.

The tree stage now measures, with placement parasitics at the slow corner,
the latest ungated register and the earliest register that a worst path from
the branch captures, and cuts delay buffers from the chain's end until the
first is no later than the second::

    ungated branch: 25 registers, latest at 1.559 ns, earliest capture 1.446 ns, 2 of 10 delay buffers cut

Register clock arrival at the slow corner on the final database with the
scaled extraction, late edge as timed (5% derate included), by the gate that
clocks the register (gate clock before the cut, all in ns):

========================  =====  ==============  ======================  =====================
Branch                    Sinks  Gate clock      Before: min, max, mean  After: min, max, mean
========================  =====  ==============  ======================  =====================
ungated registers         25     none            1.538, 1.570, 1.556     1.342, 1.372, 1.359
``u_mac.u_operand_gate``  52     0.797           1.432, 1.448, 1.439     1.419, 1.436, 1.428
tap gates (18)            792    0.695 to 0.707  1.454, 1.609, 1.517     1.455, 1.577, 1.509
``u_line.u_gate``         400    0.463           1.257, 1.415, 1.379     1.252, 1.408, 1.372
``u_pointer_gate``        162    0.463           1.407, 1.479, 1.430     1.402, 1.478, 1.429
all registers             1,740                  mean 1.469              mean 1.459
========================  =====  ==============  ======================  =====================

The ungated registers now arrive 0.069 ns before the MAC's operand
registers and 0.150 ns before the tap weights on average, a small
useful skew on the update loop. The paths into them start at the ports and
kept over 2.3 ns of setup slack before the cut, and their hold into the gated
registers is repaired by the flow (46 hold buffers after the tree, 2 at
global route). Sign-off's distance between the port registers and the mean
arrival stayed at 0.20 ns (0.202 before, 0.198 after), against its limit of
0.3 ns.

Figures of the final tree from sign-off (mean of early and late arrival over
all registers, as the port budgets use it) and from the views
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk_core``, rising
edge, in the Liberty that the top reads):

=======================  ========  ========  ========
Figure                   Slow      Typical   Fast
=======================  ========  ========  ========
mean arrival, sign-off   1.390 ns  0.890 ns  0.610 ns
``min_clock_tree_path``  1.101 ns  0.713 ns  0.493 ns
``max_clock_tree_path``  1.411 ns  0.910 ns  0.630 ns
=======================  ========  ========  ========

Sign-off measures 0.310 ns of skew (0.335 ns before) and a clock-pin slew of
59 ps. The earliest registers are the delay line's 400 flip-flops behind
their one gate. The top balances its tree against these figures.

Flow against sign-off
---------------------

On the final database of the previous run the flow's own report read
-0.250 ns at the slow corner and sign-off -0.076 ns, on the same worst path
(``port_hit[16]`` into ``u_mac.operand_coef_q[13]``). The flow's data path
was 0.138 ns longer, its launch clock 0.012 ns later and its capture clock
0.023 ns earlier. The path was timed again in sessions of its own, with one
corner loaded as sign-off does, and with the flow's two-corner session:

===================================================  ============================  =========
Liberty                                              SPEF                          Slack
===================================================  ============================  =========
kit release 0.1.4 (``libs.ref/sg13g2_stdcell/lib``)  flow (``6_final_slow.spef``)  -0.250 ns
kit release 0.1.4                                    sign-off                      -0.250 ns
kit release 0.1.4, flow session, both corners        flow                          -0.250 ns
platform copy 0.1.3 (``platforms/ihp-sg13g2/lib``)   flow                          -0.076 ns
platform copy 0.1.3                                  sign-off                      -0.076 ns
===================================================  ============================  =========

Both sides extract with the same rules file and scale capacitance alike, and
the SDC, derates, uncertainty and propagated clocks gave no difference. The
whole gap is the cell Liberty. Sign-off reads the ORFS platform's copy
(revision 0.1.3), and the flow read the kit's own release (0.1.4), whose
delay tables and pin capacitances differ throughout and read about 2% slower
along the loop. Every stage from the tree on, and the views, now read the
platform's copy (``flow/tap_tile/timing.tcl``). On the rebuilt tile the
flow's final report and sign-off agree on setup to the picosecond (+0.181 ns),
and the flow reads hold at the fast corner 7 ps lower (+0.026 against
+0.033 ns).

Synthesis and placement still read the kit's release, so their figures are
slightly pessimistic. Moving them would place the tile again.

Timing closure
--------------

The update loop (tap port hits and read selects, the read mux over 18 taps,
the update adder, into the weights and the MAC's coefficient register) sets
the slack. Setup repair after the tree aims 0.3 ns above zero, since
placement parasitics put the loop about 0.8 ns faster than global routing
does. repair_timing's chains of ``rebuffer`` cells are removed after every
setup repair.

At global route the repair times the nets that it changes by placement
estimates, and their global routes took the slow corner from -0.118 ns (the
repair's last figure) to -0.435 ns at the end of the stage. The stage now
sizes the cells once more on the new routes, with no new buffers, which gave
-0.213 ns, and the tile was routed from there (first rebuild). Its first
repair now also keeps 20% of slew margin, since one 200 um net (``_29969_``
into ``tap_rdata[21]``) read 0.99 ns of slew at global route and 1.016 ns
once routed, which failed sign-off's ``electrical`` in the first rebuild.
With both changes the stage ended at -0.120 ns (final rebuild).

The sizing on extracted parasitics with a full second route (``eco.tcl``)
took about 80 minutes and gained 0.013 ns of worst slack in the previous run
(its fresh route moved the worst paths by as much as the sizing gained). It
now runs only when the routed tile misses setup on its own extraction, and
both rebuilds kept their route::

    eco: setup met at 0.181 ns on extracted parasitics, route kept

Setup at the slow corner, func mode. The flow's figures of the previous run
were read with the kit's Liberty. Those marked as re-timed were read again
from the saved databases with sign-off's Liberty, in a session of their own:

=============================  ==============  ==================  =============  =============
Stage                          Previous, flow  Previous, re-timed  First rebuild  Final rebuild
=============================  ==============  ==================  =============  =============
tree, placement parasitics     -0.015 ns       +0.170 ns           +0.249 ns      +0.249 ns
global route, end of stage     -0.532 ns       -0.335 ns           -0.213 ns      -0.120 ns
routed, extracted              -0.263 ns                           +0.081 ns      +0.181 ns
after sizing and second route  -0.250 ns                           not run        not run
sign-off                       -0.076 ns                           +0.081 ns      +0.181 ns
=============================  ==============  ==================  =============  =============

Every run routed with 0 router markers and 0 antenna violations.

Sign-off
--------

The first rebuild (slew margin not yet set) passed every check but
``electrical``, on the one net above, and ``slack``, which asked for the
tile's pending row to be removed, since nothing failed under it any more::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst tap_rdata[21]$_DFF_PN0_/D 1.016 ns (at most 1), _29969_/Y 1.016 ns (at most 1)
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tap_tile:slack:setup/func/slow_1p08V_125C: remove the row

On the final rebuild, ``signoff run signoff/tap_tile.toml --out
build/signoff/tap_tile -j 8 --record`` passed every check and wrote the
tile's figures to ``runs/signoff.csv`` (``record`` not compared in that
run). The same command without ``--record`` then gave::

    PASS  electrical   19 of 19 items passed, 40 s
    PASS  slack        42 of 42 items passed, 40 s
    PASS  clocks       10 of 10 items passed, 319 s
    PASS  drc          3 of 3 items passed, 413 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tap_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The worst setup path is still the update loop's ``port_hit[16]`` into
``u_mac.operand_coef_q[13]``, now at +0.181 ns. The tile's row is removed
from ``signoff/pending``.

Results
-------

==========================================  ===========================  ================================
Figure                                      Value                        Source
==========================================  ===========================  ================================
stage reached                               GDS, views                   ``6_final.odb``, ``6_final.gds``
setup, func, slow / typical / fast          +0.181 / +1.886 / +2.378 ns  sign-off, final rebuild
setup TNS, func, slow                       0                            sign-off, final rebuild
hold, func, slow / typical / fast           +0.151 / +0.079 / +0.033 ns  sign-off, final rebuild
setup, shift, slow                          +18.019 ns                   sign-off, final rebuild
hold, shift, fast                           +0.033 ns                    sign-off, final rebuild
flow setup / hold, slow / fast (scan free)  +0.181 / +0.026 ns           ``reports/6_final_timing.txt``
router markers                              0                            ``reports/6_final_route.txt``
antenna violations                          0 (4 diodes)                 ``reports/6_final_antennas.txt``
die, core (um2)                             427,966 and 407,892          sign-off figures
cell area, no fill                          294,187 um2                  sign-off figures
placed cells                                19,574                       sign-off figures
utilization                                 72.1% of the core            sign-off figures
utilization at the floorplan, with scan     57.9%                        ``reports/2_floorplan.txt``
signal wire                                 870,665 um                   sign-off figures
vias                                        133,583                      sign-off figures
hold buffers                                48                           tree and global-route logs
scan chain                                  1,740 flip-flops             ``reports/5_2_chain.txt``
chain length by placement                   29,324 um                    ``reports/5_2_chain.txt``
power, workload                             12.06 mW                     sign-off figures
static drop                                 0.066% (limit 1.0%)          sign-off figures
==========================================  ===========================  ================================

The worst hold path at the fast corner comes in from the spine
(``tap_wdata[14]`` into ``port_wdata[14]``, +0.033 ns), and the delay-line
and ``scan_in`` inputs meet hold at their budget of -0.3 ns (review row B4).
Cell area grew from 236,228 um2 at the
floorplan (the synthesized netlist with scan flip-flops) to 294,187 um2
(utilization 57.9% to 72.1%), mostly from the placement repair, the clock
tree (``sg13g2_buf_16`` throughout), the setup repair's upsizing and
buffering, and the port and hold buffers.

The picture ``tap_tile_route.png`` is the routed tile of the final rebuild
without supply nets and fill, drawn by ``flow/tap_tile/image.tcl`` (``make
tap_tile-image``) and reduced to 330 x 477 pixels with ImageMagick
(``convert -resize 330x477 -colors 32``).

Checks and their failing inputs
-------------------------------

* The GDS is streamed by ORFS's ``def2stream.py`` with a technology file whose
  LEF paths are written relative to the DEF's folder. ``gds_vias.py`` then
  counts the signal via cuts of the DEF on each cut layer and requires at
  least as many cuts in the GDS. ``make tap_tile-gds-moved`` streams a copy
  of the DEF from another folder with the same technology file, and the
  check fails as it should (figures of the previous run)::

      Via1: 63779 signal cuts in the DEF, 8612 cuts in the GDS, MISSING
      Via2: 55908 signal cuts in the DEF, 8612 cuts in the GDS, MISSING
      Via3: 13175 signal cuts in the DEF, 8612 cuts in the GDS, MISSING

* The abstract written by ``write_abstract_lef`` stopped its obstruction at
  y = 778.9 um and had no ``SYMMETRY`` line. ``views.tcl`` rewrites the
  obstruction of Metal1 to Metal5 to the whole outline less every pin and
  its spacing, and adds ``SYMMETRY X Y``.

* The abstract also had no antenna data, so the top could not judge a net
  across the tile's edge. ``views.tcl`` now gives each pin, from the final
  database and the kit's cell LEF (``ANTENNAGATEAREA`` and
  ``ANTENNADIFFAREA`` of the cell pins on its net), the gate area of the
  inputs that it reaches inside the tile and the diffusion area of its
  drivers and diodes. 112 inputs carry gate area (``clk_core`` 2.90 um2, a
  command input 0.11 to 0.18 um2) and 93 outputs diffusion area (0.71 um2 on
  a delay-line output), and OpenROAD reads the abstract back with 112 gate
  models. A pin whose net yields no value stops the views (FLW-52). Run by
  hand on the previous final database with a copy of the cell LEF without
  its gate areas, the step failed as it should::

      [ERROR FLW-0052] 112 pins have no antenna data from the cells on their nets, the first clk_core

Build from an empty build folder
--------------------------------

The tile was built from a fresh clone with an empty ``build/`` (``make
tap_tile-gds tap_tile-views THREADS=8``). The first attempt stopped in the
final stage, which read ``reports/6_4_eco_drc.rpt``: the ECO stage keeps a
route that meets setup on its own extraction and had written no DRC report
of its own, so only older builds had left that file behind. The ECO stage
now keeps the route's report with the route (commit 720c155). The rebuild
gives the same final netlist and the same abstract and Liberty views (md5)
as the signed-off build, and ``signoff run signoff/tap_tile.toml
--release`` on it gives SIGNOFF PASS (29 checks passed, lock included;
frozen, macros, rebuilt, levels and faults not applicable). The release
run counts the top's bench alone, so the tile's mutant figure is 27 of 30
and 17 of 20 there, survivors 6, 10, 17, 94, 99 and 109.

Not run or open
---------------

* The top has not been rebuilt against the new views, GDS and clock
  latency, so its ``levels`` check still waits, now for a run on this GDS.
  The top's flow also reads the kit's Liberty release (0.1.4) for its own
  cells, against sign-off's platform copy.
* Synthesis and placement of the tile still time with the kit's Liberty
  release (0.1.4), so their reports are about 0.17 ns pessimistic on the
  update loop.
* No check compares the tile's Liberty views with its own flat timing.
* The scan chain was checked for structure only (``make tap_tile-check``).
  No shift simulation was run here.
* Flat timing of the tile inside the top was not run here.
* Sign-off's ``drc`` did not check density, and the kit's stricter antenna
  deck from the closing notes was not run on the tile. The abstract's
  antenna data gives gate and diffusion areas only, no metal areas of the
  tile's own wiring.
* Each of the 27 clock gates whose enable driver sits over 100 um away gets a
  buffer, so the enables reach their gates later. No gating check failed.
