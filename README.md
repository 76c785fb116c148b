# Merlot-DCE

Merlot-DCE is the two-branch adaptive equalizing diversity combiner of a
ground-station telemetry receiver, built as one IHP SG13G2 hard macro
clocked at 140 MHz. Each antenna branch is delayed by up to 511 samples in
two 256x32 SRAMs, filtered by three tap tiles of 18 complex taps, and the six
partial sums are combined into one 12-bit I/Q output every 28 cycles. The
taps adapt by LMS from one shared error, decision-directed or constant
modulus, and an AHB-Lite slave on its own clock holds the configuration and
every tap. The tile `tap_tile` is hardened once and placed six times.

![routed top level](runs/merlot_dce_route.png)

Release 1.6 (tag `v1.6`) is signed off: one `make signoff THREADS=6` in a
clone whose `build/` began empty gives SIGNOFF PASS for `tap_tile` and for
`merlot_dce`, and the own checks pass (section Targets and results). Since
release 1.5 the configuration copy after `hresetn` reads a register that no
core reset clears, the skew check and the top's clock stages count the four
SRAM clock pins as `clk_core` sinks, and the top's floorplan and clock
settings changed so that loop stage A+1 and the skew over every sink are met
together (`runs/top_clock.rst`, sections West trunk over the north band and
Combiner box over the tiles' corners). The flow holds no ECO script or patch
outside its stages: every change of the routed databases is a stage of
`make tap_tile-gds` or `make merlot_dce-gds`.

## Targets and results

Figures come from one `make signoff THREADS=6` in a clone of commit
2213693 whose `build/` began empty, with its checkout moved to commit
9a779bd while the tile was being routed. The two commits differ in run
records, documents, `runs/signoff.csv` and `signoff/pending`, none of which
a stage reads. `signoff run` gives SIGNOFF PASS for `tap_tile` (29 checks)
and for `merlot_dce` (31 checks, `record` included). `runs/signoff.csv` was
written by a `--record` run on the layout of commit df87d6f, whose flow differs
from this one's in the skew floor stage's margin alone (`runs/top_clock.rst`).
The tile is byte for byte that of releases 1.2 to 1.5 in its DEF and
netlist. Sign-off times the slow corner (1.08 V, 125 C) with maximum RC and
the fast corner (1.32 V, -40 C) with minimum RC, 5% derate and the
specification's uncertainties, on extracted parasitics.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| setup, every mode and corner, tile | slack not negative | +0.181 ns func slow, +18.0 ns shift | `signoff run signoff/tap_tile.toml` | met |
| hold, every mode and corner, tile | slack not negative | +0.033 ns (fast) | same | met |
| setup, top (tiles by their Liberty) | slack not negative | +0.506 ns func slow (`u_feeder1.write_address[0]` into an SRAM's `A_MEN`), +1.946 ns shift slow | `signoff run signoff/merlot_dce.toml` | met |
| hold, top | slack not negative | +0.058 ns (fast), +0.179 ns (slow) | same | met |
| port-register skew, top | 0.5 ns (clk_core), 0.6 ns (hclk) | 0.315 ns (clk_core, the capture gate's `u_combiner.sum_q` feeding `scan_out[6]`), 0.075 ns (hclk), slow | same | met |
| slew, capacitance, fanout | 1.0 ns, Liberty limits, 8 | no pin over, both modes | sign-off `electrical` | met |
| flat setup and hold across both levels | slack not negative | setup +0.185 ns func slow, hold +0.058 ns fast, +0.179 ns slow | `make timing-flat` | met |
| clk_core skew, every sink (registers of the top and all tiles, SRAM clock pins) | 0.6 ns | 0.541 ns slow, 0.399 ns typical, 0.307 ns fast (from `u_sequencer.cmd_update` at 2.520 ns to a register of tile 2 at 3.061 ns, slow); hclk 0.139 ns | `make timing-skew` | met |
| neighbour skew on the delay line | 0.3 ns | 0.182 ns slow (tile 0 to tile 1, capture later) | `make timing-skew` | met |
| adaptation loop, worst stage | slack not negative | +0.503 ns at A+1 (partial sums into the combiner), +1.506 ns at A+4; every stage in `doc/loop_slack.rst` | `make timing-loop`, `make timing-loop-table` | met |
| adaptation loop length | at most 12 cycles | 9 cycles in steady traffic, 12 for a late pair | RTL assertion, bench `test=phase` | closed on RTL |
| output rate | one every 28 cycles | 28 | bench `test=workload`, sign-off figure | closed |
| IR drop | tile 1.0%, top 2.0% | tile 0.066%, top 0.097% | sign-off `ir` | met |
| current density, every strap and via | DC limits of the technology LEF | tile 9.8%, top 20.2% of the limit (Metal1 rails) | `make power-density` | met |
| DRC, LVS | no violation | 0 and clean at both levels | sign-off `drc`, `lvs` | met |
| antennas | no violation | 0 at both levels; the kit's KLayout deck on the merged GDS and its stricter copy (not judged) 0 markers at both levels (`runs/README.rst`) | sign-off `antenna`, `make antenna-deck` | met |
| equivalence, RTL against netlist | every register and port matched | pass at both levels | sign-off `equiv`, `rtl` | met |
| clock domain crossings | every crossing listed with its structure | 10 of 10 items at the top; the configuration and tap read data cross as held registers under the handshake | sign-off `crossings` | met |
| scan shift through every chain | every bit arrives | tile 1 chain of 1,740; top 8 chains (6 x 1,741, 940, 239) with 40 lockup latches, sum 11,625 | `make tap_tile-scan-shift merlot_dce-scan-shift` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` | met |
| mutants | 85% of 30, 70% of 20 | top 29/30 and 19/20 (survivors 11 and 108; 108, the former 107, is proved equivalent under the tile's port rules, `runs/coverage.rst`); tile 27/30 and 19/20 with the tile bench `tb/tile_tb.sv`, an extra bench that a release run does not count (27/30 and 17/20 from the top's bench alone); the tile's survivors 6, 10, 17 and 94 are proved equivalent under its port rules by `tb/proofs/tile_mutants.sh`, and the tile bench catches 99 and 109 | sign-off `mutants` | met |
| four-state reset check | no unknown control output; registers in force or at reset after a core reset in each hclk edge of the copy | PASS (FAIL on the RTL of release 1.5) | `make xcheck` | met |
| arithmetic units | each multiplier and adder unit equal to its arithmetic | 85 instances in 15 parameter sets: Booth rows and squares exhaustive, adders proved (trees level by level) | `make arith` | met |
| outline | 4:1, tile at 58% | die 4052.16 x 1013.04 um (4,105,000 um2), tile 544.32 x 786.24 um (427,966 um2) | sign-off `goals` | met |
| cells | about 94,000 (estimate) | sign-off figure `all_levels_cells` 101,826; synthesized 16,941 a tile and 7,990 top; placed 19,574 a tile and 13,606 top | sign-off figures | recorded |
| power, workload | none set | 77.1 mW at the typical corner: six tiles 72.4 mW (each counted with its own run's 12.07 mW), top's own cells and SRAMs 4.6 mW; split by group: clock tree 34.7%, registers 30.5%, logic 34.7%, SRAMs 0.2% (`runs/power.rst`) | sign-off `power`, `make power-breakdown` | recorded |

## Closed and open

Closed: the specification and interface manual, the RTL with its changes
after freeze, the reference model, the twelve-run testbench with the
reset matrix at 100% line and branch coverage, the three-run bench at the
tile's ports, constraints for both modes and levels, and the flow of both
levels from ORFS synthesis through scan stitching with lockup latches,
clock trees (the top's a trunk designed from the floorplan), routing, hold,
skew and slew ECO stages, antenna repair, fill, GDS and hand-off views.
In release 1.6 both levels pass `signoff run --release`, and flat timing
across both levels, the clock skew over every `clk_core` sink, loop slack,
scan shift through every chain, current density, the kit's antenna deck on
the merged GDS and the proofs of the arithmetic units pass. The copy of the
configuration after `hresetn` reads a register that no core reset clears;
the four-state check and the sign-off crossing check show the fault on the
RTL of release 1.5 (`runs/top_rtl_changes.rst`, section Configuration read
data through a core reset). `signoff/pending` is empty.

Open against a model that sign-off does not read: sign-off and the flow
time the standard cells with the ORFS platform's copy of the kit's Liberty
(revision 0.1.3). The kit's own release (0.1.4) gives every input pin a
capacitance range whose upper end lies about 10% higher, and timed flat
with it the macro misses setup at the slow corner by 0.040 ns on 102
endpoints, as many as the tile's own paths of release 1.5's listing (into
`u_mac.operand_coef_q` and the tap write), with `u_mac.operand_coef_q` the
worst in each tile, while every stage of the adaptation loop, every path across a tile
edge, hold and every other corner pass (`make timing-kit-liberty`,
`runs/kit_liberty.rst`; -0.198 ns on 104 endpoints in release 1.5, where
loop stage A+4 at the top failed as well). All of them are single-cycle
paths of `clk_core`, so the miss stands for a period of 7.183 ns
(139.2 MHz), derived from the slack and not timed. The tile is unchanged
since release 1.2, and its own flow was not run with the kit's release.

Closed in the top's flow: when one member of a placement region straddles
the left edge of its box, the detailed placer packs the whole region
toward the box's corners, as it did feeder 1 of release 1.4; the flow moves
every member inside its box before each legalization (release 1.5,
`runs/top_regions.rst`, section Members inside with the tree's buffers on
rows). Where a region's box reaches over a macro, the global placer spreads
members over the macro and the detailed placer packs them into the rows
beside it; the floorplan blocks those parts of the box (release 1.6,
`runs/top_clock.rst`, section Combiner box over the tiles' corners). The
placer's faults themselves remain, worked round by these steps.

Left to the chip: the layout carries no metal fill, so the kit's density
rules, run by `signoff/tap_tile.density.toml` and
`signoff/merlot_dce.density.toml`, fail on every metal's minimum while no
layer is over a maximum. The platform's fill shapes, extracted as grounded
metal, take the slow corner's flat setup from +0.185 to +0.103 ns, on the
tile's own path, and loop stage A+1 from +0.503 to +0.461 ns
(`make timing-fill-estimate`, `runs/fill.rst`; +0.043 ns in release 1.5,
-0.068 ns in release 1.2).
That fill leaves Metal2 to Metal4 under the kit's 25% window minimum
inside the tiles, and a denser fill was not timed.

Limits of the hand-off views, listed in `doc/integration.rst`: the SPEF
keeps nominal resistance at both corners, as the sign-off extraction does;
the hand-off SDC picks its reference registers at the slow corner; the
clock-tree-path arcs count a tile's own tree by its view's insertion range,
and `scripts/handoff/views.tcl` writes them again because
`write_timing_model` leaves that tree out. Other known weaknesses, the
surviving mutants among them, are listed in `runs/README.rst`.

## Release 1.6

`v1.6` holds the RTL, both testbenches and the reference model, the
constraints, the flow, the sign-off configurations and limits, the own
checks, the documents and the run records. The views (GDS with tiles and
SRAMs merged, LEF abstract, Liberty at the slow and fast corners, netlist,
SPEF per corner, SDC per mode) are rebuilt by `make signoff` and
`make handoff` into `build/handoff`, and are not committed. `v1.1` added
the skew floor stage of the top's flow, `v1.2` own checks and analyses,
`v1.3` the second sizing round of the top's ECO stage, `v1.4` a second
pass of that stage and `v1.5` kept the members of the top's placement
regions inside their boxes (tag `v1.5` on commit 279ebe8). `v1.6` changes
the RTL of the configuration read (a held read-data register in
`core_access`), counts the SRAM clock pins in the skew check and in the
top's clock stages, feeds the trunk's west node over the north band, blocks
the parts of region boxes that lie over a macro, gives the error gate no
useful skew and the capture gate two steps, and raises the floor stage's
margin, so the top's netlist, database and views differ from those of
`v1.5`. The tile is unchanged.

| Level | `make signoff` (clean build, commits 2213693 and 9a779bd) | `signoff run --release` on that build |
|---|---|---|
| `tap_tile` | SIGNOFF PASS, 29 checks | PASS (29 checks) |
| `merlot_dce` | SIGNOFF PASS, 31 checks | PASS (31 checks) |

Own checks on the same build: flat setup +0.185 ns and hold +0.058 ns,
clk_core skew over every sink 0.541 ns slow, 0.399 ns typical and
0.307 ns fast, loop worst stage +0.503 ns (A+1), scan shift 8 chains of
11,625 flip-flops, current density 20.2% (top) and 9.8% (tile) of the
limit, the kit's antenna deck and its stricter copy without a marker at
both levels, hand-off view check: pass, timing self-test (every planted
fault caught, the late SRAM clock pin among them), floorplan and chain
checks (`make merlot_dce-check tap_tile-check` on the same databases):
pass.

Not judged by the release runs, as their notes say: the kit's extra DRC
rules, which a release run of more than 10,000 cells leaves out at both
levels, and metal density. The full runs of `make signoff` hold the extra
rules (862 rules at each level, no marker), and density is left to the chip as above.
At the top the tile and the SRAMs are black boxes to DRC, the tile having
passed at its own level. Power leaves out glitches, since the activity
comes from a simulation without cell delays.

## RTL freeze

The RTL was frozen at commit 1162eb7, with the outline derived in
`doc/spec.rst` (section Outline): a tile of 544.32 x 786.24 um and a die of
4052.16 x 1013.04 um, 4,105,000 um2. Later changes to `rtl/` need a reason
from a report, a review row or a failing test. The changes made since are
listed with their reasons in `doc/spec.rst` (section RTL freeze) and
`runs/top_rtl_changes.rst`.

## Tools

The project needs the machine's `signoff` command (the sign-off checker, run
from the project root), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout,
Python 3, ImageMagick for the small layout pictures, and the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2`. The sign-off command is the project's sign-off;
where it cannot judge a target, the own checks below stand in.

## Use

The test command is `make ci` (what `.ci/run` calls): the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, the
four-state reset check, the proofs of the arithmetic units, and both levels' flows through placement and scan
stitching with their floorplan and chain checks and early sign-off.

| Target | Does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` whole at both levels, scan shift, flat timing, skew, loop slack, current density and the kit's antenna deck |
| `make tap_tile-gds` | tile from ORFS synthesis to GDS |
| `make tap_tile-views` | tile abstract and Liberty per corner, from the latest tile database |
| `make merlot_dce-gds` | top from synthesis to GDS, with the tile and SRAM layouts merged |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC of the macro, then the check of every view (`make handoff-views` from the routed top as it stands, `make handoff-check-bad` on a planted fault) |
| `make handoff-doc`, `make timing-loop-table`, `make power-breakdown` | the generated tables `doc/integration_tables.rst`, `doc/loop_slack.rst` and `runs/power.rst` |
| `make tap_tile-scan-shift`, `make merlot_dce-scan-shift` | shift simulation through every chain of the final netlists |
| `make timing-checks` | flat timing, clock skew and loop slack from the sign-off runs' netlists and parasitics |
| `make power-density` | current density of the grids from the sign-off runs' drop analysis |
| `make antenna-deck` | the kit's KLayout antenna deck on the tile's and the merged top's GDS, with a stricter copy reported beside it (`make antenna-deck-bad` on a planted fault) |
| `make timing-fill-estimate` | flat timing at the slow corner with the platform's fill placed on both routed levels and extracted as grounded metal, an estimate of the chip's fill (`runs/fill.rst`) |
| `make timing-kit-liberty` | the same timing checks with the kit's own Liberty release (0.1.4) for the standard cells; fails at present (`runs/kit_liberty.rst`) |
| `make timing-selftest`, `make power-selftest`, `make *-scan-shift-self-test` | the own checks on planted bad inputs, each expected to fail |
| `make xcheck` | four-state reset check in Icarus, with a core reset whose clear lands in the capture window of each hclk edge of the copy after hresetn |
| `make arith`, `make arith-bad` | every multiplier and adder unit at each parameter set of the design against its arithmetic, by exhaustive simulation or ABC proof, and the same checks on altered units (`runs/arith.rst`) |
| `make bench-taps16` | workload at TAPS = 16 |

Stages are pinned to the thread count (`THREADS`, part of each stage's
command), so a run repeats exactly at the same count. `build/` holds every
result and is not committed. Stages are redone when the content of their
inputs changes (`scripts/stage.sh`).

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of the top and the tile, reference model, planted-fault runs, proofs of mutants and of the arithmetic units |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages, by level |
| `signoff/` | sign-off configurations and limits, and the configurations of the density runs |
| `scripts/` | stage runner, floorplan and chain check, four-state check, scan shift, flat timing, current density, antenna deck, fill estimate, hand-off views |
| `doc/` | specification, interface, floorplan, constraints, review, integration |
| `runs/` | run table, run records, recorded sign-off figures, layout pictures |
