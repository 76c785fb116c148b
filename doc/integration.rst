Integration notes
=================

Merlot-DCE is delivered as one hard macro, ``merlot_dce``, of 4052.16 x
1013.04 um in IHP SG13G2. This page gives what the chip needs to place,
connect, time and test it, and how software brings the block up. Ports and
registers are defined in the interface manual, the function and the frame
schedule in the specification.

This page describes release 1.6. The sign-off command passes at both levels
on one build from an empty build folder, begun at commit 2213693 and moved
to commit 9a779bd while the tile was being routed, which differs only in
run records, documents and the sign-off record (``README.md``, section
Targets and results), with SIGNOFF PASS for the tile
(``build/signoff/tap_tile``, 29 checks) and for the top
(``build/signoff/merlot_dce``, 31 checks). They
judged the routed top ``build/merlot_dce/6_final.odb`` (SHA-256
``38999388...``) and the tile database, whose DEF and netlist are those of
releases 1.2 to 1.5. The targets that the project's own checks judge are
met as well. Every figure on this page comes from that database, from
those runs and the own checks that ``make signoff`` ran on them, or from
the views that ``make handoff-views`` wrote from the same database, unless
it names another build. They will change when the macro is built again and
are to be refreshed by the same commands.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the routed top
and then checks them (``scripts/handoff/check_views.py``, report
``check.rpt``). ``make handoff-views`` does the same from the routed database
as it stands, without asking the flow whether its stages are current.

====================  ==========================  ===================================================
View                  File                        Made by
====================  ==========================  ===================================================
layout                ``merlot_dce.gds``          KLayout stream of the top with the tile and SRAM
                                                  layouts merged (``flow/merlot_dce/gds.sh``)
abstract              ``merlot_dce.lef``          ``write_abstract_lef``, then supply pins,
                                                  obstructions and antenna areas rewritten
                                                  (``scripts/handoff/abstract.tcl``)
timing, slow          ``merlot_dce_slow.lib``     ``write_timing_model`` at 1.08 V, 125 C
timing, fast          ``merlot_dce_fast.lib``     ``write_timing_model`` at 1.32 V, -40 C (the
                                                  SRAMs by the kit's -55 C view, its only fast one)
netlist               ``merlot_dce.v``            ``write_verilog`` of the routed top, fill removed
parasitics            ``merlot_dce_slow.spef``,   OpenRCX on the routed top
                      ``merlot_dce_fast.spef``
constraints           ``merlot_dce.func.sdc``,    ``write_sdc`` from the project's constraints
                      ``merlot_dce.shift.sdc``
====================  ==========================  ===================================================

Parasitics are extracted once with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``) and the cut resistances of the technology LEF.
These rules are nominal only, so the corners are formed as the sign-off
extraction forms them: every capacitance is scaled by 1.12 for the slow
corner (maximum RC) and by 0.88 for the fast corner (minimum RC), the spread
of the kit's minimum and maximum rule sets derived from Magic, which neither
extraction reads. Resistance stays nominal at both corners, so the spread of
wire resistance is not in the files. The totals,
349.565 pF slow and 274.658 pF fast over 13,096 nets (``check.rpt`` of the
views of release 1.6).

Each Liberty view is written in an OpenROAD session that holds only its own
corner, with that corner's SPEF, the functional constraints without their
driving cells, propagated clocks and no source latency. The scan ports are
left free, so the views keep the shift arcs, and the chip holds
``scan_en`` and ``scan_mode`` by its own case analysis. Inside the macro the
six tiles are timed by their own Liberty views, so the macro's arcs rest on
the tile's timing model.

The project's constraints (``constraints/merlot_dce.*.sdc``) take every port
delay from the mean clock arrival at the macro's registers by way of a
helper of the sign-off tools. The hand-off copies are written by the timer
after reading them on the routed top at the slow corner, so that each delay
names the register clock pin that stands for the mean arrival
(``-reference_pin``) and the files read without the helper. The written
reason for every timing exception is in the project's files, not in the
copies.

The check fails when a view lacks what it must hold: a missing or empty file,
a signal input without gate area or an output without diffusion area, a pin
off its edge or layer, supply pins that are not full-height TopMetal1
stripes at the grid's pitch, an obstruction on TopMetal2 or one that leaves
part of the outline open on Metal1 to TopMetal1, Liberty without the setup,
hold and clock-tree arcs or with equal clock trees at both corners, SPEF
files whose capacitance ratio is not 1.12 to 0.88, an SDC that sources
another file, fill in the netlist, or a GDS cell of another size. Before
this page was written it failed on the earlier views (no antenna data, an
obstruction 7.68 um short of the east edge and over the supply stripes, the
same nominal SPEF under both corner names, SDC that needed the helper), and
``make handoff-check-bad`` runs it on the present views with the antenna
area of ``br0_valid`` removed, where it must fail.

Placement and layers
--------------------

The macro is placed between the front end (north) and the detector (south).
Sample ports, ``clk_core`` and ``rst_core_n`` are on
the north edge near the center, the combined output leaves on the south edge
at the center, and the AHB-Lite port, ``hclk``, ``hresetn`` and scan are on
the west edge. Signal pins are 0.2 um wide and 0.72 um deep, on Metal2 at the
north and south edges and on Metal3 at the west edge.

The macro uses Metal1 to Metal5 and TopMetal1. Its abstract obstructs every
one of these layers over the whole outline, less each pin and its spacing,
so TopMetal1 is open only over the supply stripes. TopMetal2 is free, and
the chip may route over the macro on TopMetal2 alone. No keep-out is needed
beyond the outline.

Metal density and fill
~~~~~~~~~~~~~~~~~~~~~~

The macro's GDS holds no metal fill, and the chip's fill must bring every
layer to the kit's minimum density, inside the macro's outline too. Filler
cells fill the rows, so Activ and GatPoly come from the cells alone. The
kit's density rules were run by
``signoff run signoff/tap_tile.density.toml --only drc`` on the build of
c13cc07, whose tile is that of the release, and by the same run of
``signoff/merlot_dce.density.toml`` on the top of the release (the sign-off
configurations with ``density = true``), each into its own folder under
``build/signoff``; the top's figures below are those of release 1.6. No
layer is over a maximum at either level. Every metal is under its global
minimum, and at the top Activ is too (33.64% against 35%), and Metal1 to
Metal5 are under the 25% minimum of the 800 x 800 um windows (Metal1 in
one window, Metal2 to Metal5 in 20 each). The top's figures take in the
tiles' layout, but the SRAMs by their pin shapes only, as the density run
reads them. The deck prints a figure only for a layer under its minimum,
so GatPoly, which passes at the top, has none there in release 1.6 (21.59%
in release 1.5).

=========  ============  ============  ======
Layer      Limits        ``tap_tile``  top
=========  ============  ============  ======
Activ      35% to 55%    37.27%        33.64%
GatPoly    at least 15%  19.45%        passes
Metal1     35% to 60%    31.51%        26.35%
Metal2     35% to 60%    12.58%        10.93%
Metal3     35% to 60%    16.67%        15.53%
Metal4     35% to 60%    20.42%        16.52%
Metal5     35% to 60%    9.20%         9.85%
TopMetal1  25% to 70%    0.00%         6.18%
TopMetal2  25% to 70%    0.00%         0.00%
=========  ============  ============  ======

The timing views and the SPEF carry no fill, since the extraction leaves
fill shapes out. ``make timing-fill-estimate`` gives an estimate of the
cost: it places the platform's fill (``density_fill`` with the ORFS
platform's rules, 2 x 5 um shapes kept 1.0 um from other metal) on both
routed levels, extracts it as grounded metal, which couples more than the
floating fill of a real chip, and times the macro flat at the slow corner.
On the build of the release the fill raises the wire capacitance by 3.1%
in the tile and 4.2% at the top and takes flat setup from +0.185 ns to
+0.103 ns, on the tile's own path into ``u_mac.operand_coef_q``, and loop
stage A+1 from +0.503 to +0.461 ns. In release 1.2 it gave -0.068 ns, on
the reset synchronizer's recovery path into tile 5 and on loop stage A+1
(``runs/fill.rst``). The same fill adds only
1.1%, 1.7% and 4.3% of the tile's area on Metal2 to Metal4, since the
routing leaves few gaps that wide, so inside each tile these layers stay
under 25%, the minimum that the kit sets for any 800 x 800 um window. A chip fill that must reach that minimum over the
macro needs smaller shapes nearer the wiring (the kit allows 0.42 um), which
will cost more than this estimate.

Antennas
~~~~~~~~

Every signal input that the macro reads carries its gate area in the
abstract, and every output its diffusion area. In release 1.6 no input
carries a diode of the macro's antenna repair, so the chip must protect
the wires that it joins to the inputs. Inside the macro,
``check_antennas`` of the sign-off run finds no violation at either level,
and the kit's KLayout antenna deck finds no marker in the GDS with the tiles
and SRAMs merged (``make antenna-deck`` on the build of release 1.6). A
stricter copy of that deck, which does not count a driver that only a
higher metal joins, finds no marker either (``runs/README.rst``, section
Known weaknesses).

Pins and clocks
---------------

.. include:: integration_tables.rst

The inputs ``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and
``hwdata[31:28]`` are not read by the slave, have no load and no antenna
area, and may be driven or tied. ``clk_core`` drives only the root buffer of
its trunk, and ``hclk`` the root buffer of its tree and one delay buffer,
all ``sg13g2_buf_16``. Each clock pin carries the gate area of its buffers.

==============  =========  ===========================================================
Input           Frequency  Requirement
==============  =========  ===========================================================
``clk_core``    140 MHz    14 times the sample rate, from the front end's clock
``hclk``        50 MHz     the fabric clock, asynchronous to ``clk_core``
``rst_core_n``             low for at least 3 ``hclk`` and 2 ``clk_core`` cycles
``hresetn``                low for at least 2 ``hclk`` cycles
==============  =========  ===========================================================

Both resets may be asserted in any order and at any time. ``rst_core_n`` may
also be released at any time, since the block synchronizes its release.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires,
within the AHB-Lite input budget below. The slave then accepts a transfer in
the first cycle after the release. In the ``shift`` mode both clocks run at
25 MHz with ``scan_en`` and ``scan_mode`` high.

The insertion delays in the table above are those the chip sees at the
macro's clock pins, without derating (`Open items`_ gives how the tiles'
own trees are counted). The specification's 0.6 ns holds for every
``clk_core`` sink, the four SRAM clock pins included. The skew check of the
build of release 1.6 (``make timing-skew``) puts the flat skew over every
sink at 0.541 ns at the slow corner, 0.399 ns typical and 0.307 ns fast,
from the sequencer's ``cmd_update`` register (2.520 ns) to a register of
tile 2 (3.061 ns) at the slow corner. The tiles' registers reach up to
0.22 ns past the largest clock-tree-path arc of the Liberty views, which
count a tile by its view's insertion range (`Open items`_). Neighbours on
the delay line (a feeder and its first tile, or two adjacent tiles) differ
by at most 0.182 ns at the slow corner (tile 0 to tile 1, capture later),
inside the 0.3 ns that the tiles' budgets allow.

Port timing
-----------

=====================================  ===========================================================
Interface                              Budget outside the macro
=====================================  ===========================================================
sample inputs                          2.9 ns input delay (the front end abuts)
detector output                        3.2 ns output delay
AHB-Lite                               11 ns input and output delay, ``hresetn`` release included
``scan_en``, ``scan_mode``             2.5 ns input delay in both modes
``scan_in``, ``scan_out``, ``func``    2.5 ns input and output delay
``scan_in``, ``scan_out``, ``shift``   10 ns input and output delay, a quarter of the 40 ns period
=====================================  ===========================================================

The budgets count from the mean arrival of the clock at the macro's
registers, so a chip that launches from or captures at a register outside
the macro must add its own clock's offset from that arrival. The Liberty
views hold the resulting setup, hold and clock-to-output arcs. In the
sign-off run of release 1.6 that mean is 2.560 ns for ``clk_core`` and
0.954 ns for ``hclk`` at the slow corner, and no register on a port path
lies more than 0.315 ns (``clk_core``, the combiner's ``sum_q`` registers
on the capture gate, which feed ``scan_out[6]``; limit 0.5 ns) or 0.075 ns
(``hclk``, limit 0.6 ns) from it.

Scan
----

Every flip-flop is a mux-D scan flip-flop in one of eight chains, each of a
single clock domain, stitched by location after placement. The chains of
the build of release 1.6 (``reports/chains.rpt``) hold 11,625 flip-flops:

=====  ============  ============  ========  ===================================
Chain  ``scan_in``   ``scan_out``  Clock     Flip-flops
=====  ============  ============  ========  ===================================
0-5    ``[0]-[5]``   ``[0]-[5]``   clk_core  1,741 each (the 1,740 of tile N,
                                             then 1 top register)
6      ``[6]``       ``[6]``       clk_core  940 top registers
7      ``[7]``       ``[7]``       hclk      239 top registers
=====  ============  ============  ========  ===================================

In the ``shift`` mode both clocks run at 25 MHz (40 ns) with ``scan_en`` and
``scan_mode`` high. ``scan_mode`` enables every clock gate and connects the
``clk_core`` flip-flops' resets straight to ``rst_core_n``, bypassing the
core reset synchronizer, and the ``hclk`` flip-flops take ``hresetn``
directly in every mode, so both resets must be held high by the tester while
shifting. Shift is clocked on the rising edge of each chain's own clock, and
no chain crosses a clock domain.

The chains hold 40 lockup latches (``sg13g2_dllrq_1``): 6 where chains 0 to
5 leave their tile for the top register, 25 between registers whose clocks
come from different clock gates or from a gate and the port, and 9 on hops
longer than 200 um. Each latch is transparent while the launching register's
clock is low, so the capturing flip-flop keeps half a shift period of hold
against the skew between the branches. A latch adds no shift cycle, and the
longest chain takes 1,741 shift cycles, 69.6 us at 25 MHz.

``make merlot_dce-scan-shift`` shifts a pattern through every chain of the
final netlists, and on the build of release 1.6 all eight chains passed.
The simulation is zero-delay, so shift timing rests on static timing, where
the sign-off run gives the ``shift`` mode +1.946 ns of setup at the slow
corner and +0.058 ns of hold at the fast corner.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 stripes of
the table above, 2.2 um wide at a pitch of 75.6 um for each net, running the
full height of the macro. The chip connects them from TopMetal2 with
TopVia2 arrays wherever its straps cross them. The SRAM array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the macro.

The workload draws 77.1 mW at the typical corner in the sign-off run of
release 1.6, of which the six tiles take 72.4 mW, each counted with the
12.07 mW of the tile's own run. That is about 64 mA on each rail at 1.2 V,
or 1.2 mA for each stripe when all are fed. The Liberty views hold no power
data. ``runs/power.rst`` splits the same figure by level and group.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop on each rail and shares it out
between the two levels, whose drops add in series: 1.0% in the tile, from
its Metal5 supply pins to its cells, and 2.0% in the top, from the macro's
TopMetal1 stripes to the top's cells and to the tiles' Metal5 pins. Each
level is analysed with ideal supplies at its own pins, so a cell inside a
tile sees at most the sum of both figures.

=====  ==========  ==========================  =========================  =========
Level  Limit       VDD                         VSS                        Run
=====  ==========  ==========================  =========================  =========
tile   1.0%        0.058% (0.70 mV)            0.066% (0.79 mV)           tap_tile
top    2.0%        0.097% (1.17 mV)            0.070% (0.84 mV)           merlot_dce
sum    3.0%        0.156% (1.87 mV)            0.136% (1.64 mV)
=====  ==========  ==========================  =========================  =========

The figures are the static analysis at 1.2 V with the workload's power of
the sign-off runs of release 1.6 (``build/signoff/tap_tile`` and
``build/signoff/merlot_dce``). The worst points of the two levels do
not lie at the same place, so the sum is an upper bound. In the top, read
from the sign-off's voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), the worst ``VDD`` point lies in the top row at
the north edge, at (2143, 1001) um among the input and hold buffers of
branch 1's sample pins, midway between the TopMetal1 stripes at x = 2100
and 2176 um, and the worst ``VSS`` point at the clock trunk's spine buffer
near (2123, 174) um.

The limits give the whole 3% to the macro, measured from its stripes, so the
macro's figures hold only if the chip's grid brings the supply to every
stripe as the analysis assumed: each of the 53 ``VDD`` and 54 ``VSS``
stripes fed along its length, not at its ends alone. A chip that holds its
own cells to the same 3% from its pads can spend on its grid what the macro
leaves, 2.84% of ``VDD`` and 2.86% of ``VSS`` (34 mV) with the present
figures, and must then keep every point of the macro's stripes within that
drop. The allowance shrinks if a later build of the macro comes closer to
its limits.

Timing views and the loop
-------------------------

The specification's targets are checked by the sign-off command at the
slow, typical and fast corners with 5% derate on the routed, extracted
layout. In the sign-off run of release 1.6 the top, with the tiles timed
by their Liberty views, meets setup by 0.506 ns at the slow corner, from
feeder 1's write address into the enable of its first SRAM (``A_MEN``),
and hold by 0.058 ns at the fast corner. Timed flat with the six tiles' own
netlists and parasitics (``make timing-flat``,
``build/checks/flat_timing.rpt``), the macro meets setup by 0.185 ns,
inside each tile (``u_mac.operand_coef_q``, the tile's own path), and hold
by 0.058 ns, and the adaptation loop's worst stage is A+1, the tiles'
partial sums into the combiner, at +0.503 ns. The loop's worst
slack as recorded, stage by stage at both corners, is in
``loop_slack.rst``.

Open items
----------

No target of the specification is open in release 1.6.

The flat ``clk_core`` skew over every sink, the four SRAM clock pins
included, is 0.541 ns at the slow corner. The combiner's capture gate,
which ends loop stage A+1, runs two balance steps late, and the floor
stage of the top's flow delays the earliest leaves of its tree after
routing (``runs/top_clock.rst``, sections Skew floor and Combiner box over
the tiles' corners). The stage reads each tile by its view's insertion
range, which fell 0.117 ns short of the flat arrival of tile 2's latest
register on the build of df87d6f, so that the stage's latest sink (a top
register) lay 0.045 ns before flat timing's. Its margin of 0.10 ns covers
that, and the flat spread of release 1.6 keeps 0.059 ns under the limit.
A+1 keeps +0.503 ns in flat timing, and the reset synchronizer's
recovery path into the tiles +0.789 ns.

When a member of a placement region straddles the left edge of its box,
the detailed placer packs the whole region toward the box's corners.
Feeder 1 of release 1.4 was placed that way. Since release 1.5 the top's
flow moves every member inside its box before each legalization, so no
region of this release is packed (``runs/top_regions.rst``, sections
Legalization of the regions and Members inside with the tree's buffers on
rows). The placer's fault itself remains, and a later change of the flow
must keep that step ahead of every legalization.

The views have the following limitations, which are not misses of the
design but which the chip must allow for:

* Resistance in the SPEF is nominal at both corners. The kit's OpenRCX
  rules that the extraction reads are nominal only, so only the capacitance
  is scaled (1.12 slow, 0.88 fast), exactly as the sign-off's own corner
  extraction does, and the spread of wire resistance is in neither.
* The hand-off SDC names reference registers chosen at the slow corner, and
  the same registers stand for the mean arrival at the fast corner.
* The abstract gives the gate and diffusion area of each pin, but no partial
  metal area for the wiring inside the macro.
* The clock-tree-path arcs run from the earliest to the latest clock sink
  of the macro, where a tile counts with the arrival at its clock pin plus
  the insertion range of the tile's own view (0.493 to 0.630 ns fast), not
  with its registers. ``write_timing_model`` picks the sinks by that sum but
  writes only the pin arrival, which at the fast corner of the build of
  c13cc07 gave ``max_clock_tree_path`` of ``clk_core`` as 0.741 ns (the
  clock pin of ``u_tile3``), below the 1.072 ns minimum.
  ``scripts/handoff/views.tcl`` therefore writes every arc again as the
  full latency that ``report_clock_latency -include_internal_latency``
  gives for the same sink (1.283 ns for that arc in this release, where
  the tool wrote 0.653 ns, against a minimum of 1.001 ns), and the view
  check fails on a maximum below its minimum. With 5% derate this maximum
  reads 1.347 ns, while the flat analysis of the release, which also
  drives the clock port, puts the fast ``clk_core`` register clock pins
  between 1.062 and 1.369 ns (late arrival).
* The standard cells are timed, in the views as in sign-off, with the ORFS
  platform's copy of the kit's Liberty (revision 0.1.3). The kit's own
  release (0.1.4) gives each input pin a capacitance range whose upper end
  lies about 10% above 0.1.3's value. Timed flat with it, the macro misses
  setup at the slow corner by 0.040 ns on 102 endpoints inside the tiles
  (``u_mac.operand_coef_q`` the worst), while every stage of the adaptation
  loop and every path across a tile edge pass, and meets hold (+0.037 ns)
  and every other corner and mode (``make timing-kit-liberty``,
  ``runs/kit_liberty.rst``). A chip that is signed off with the release
  must allow for this, for example by a lower ``clk_core`` frequency at the
  slow corner. Every failing path is a single-cycle path of ``clk_core``,
  whose setup slack moves one for one with the period, so the miss stands
  for a period of 7.183 ns (139.2 MHz) at the slow corner. That figure is
  derived from the slack and was not timed.
* The macro carries no metal fill, and its layers are under the kit's
  minimum densities (`Metal density and fill`_). The chip's fill covers
  them, and its effect on the macro's timing is not in the views. Estimated
  with grounded fill of the platform's shapes, it leaves the slow corner's
  setup slack at +0.103 ns (+0.043 ns in release 1.5, -0.068 ns in
  release 1.2).

Software bring-up
-----------------

After power-on, and after every core reset:

1. Wait for ``STATUS.CORE_READY``.
2. Write ``STATUS`` with bits 0 to 2 set, which clears ``CORE_RESET`` and both
   overrun flags.
3. Write STEP, LEVEL and DELAY.
4. Load a starting tap set through the TAP window. CMA cannot leave all-zero
   taps, so the set must not be all zero before CMA is enabled.
5. Write CTRL with ADAPT and CMA set for acquisition, and later with CMA clear
   for decision-directed tracking.

A CTRL write made while ``STATUS.CORE_RESET`` is set leaves adaptation off, so
software that sees the bit set must reload the taps before it enables
adaptation again.

Each write to CTRL, STEP, LEVEL or DELAY, each overrun clear and each tap
access waits on the bus until the core has carried it out, at most 28
``clk_core`` cycles in steady traffic and ``2*TAPS + 14`` after a late pair
(50 at ``TAPS = 18``), plus the synchronizer delays in both directions.
Accesses to the core while it is in reset complete with an ERROR response.
