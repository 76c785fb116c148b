# Merlot-DCE

Merlot-DCE is the two-branch adaptive equalizing diversity combiner of a
ground-station telemetry receiver, built as one IHP SG13G2 hard macro
clocked at 140 MHz. Each antenna branch is delayed by up to 511 samples in
two 256x32 SRAMs, filtered by three tap tiles of 18 complex taps, and the six
partial sums are combined into one 12-bit I/Q output every 28 cycles. The
taps adapt by LMS from one shared error, decision-directed or constant
modulus, and an AHB-Lite slave on its own clock holds the configuration and
every tap. The tile `tap_tile` is hardened once and placed six times.

![placed top level](runs/merlot_dce_place.png)

The design is **not signed off**. Both levels are synthesized and placed;
clock trees, routing, GDS and a whole `signoff run` are still to come.

## Targets and results

Figures come from commit 66fa2e6 and the runs named, recorded in
`runs/`. Placed timing uses ideal clocks and estimated wires at the slow
corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainties, so it is an estimate of the routed figure.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| placed WNS, slow corner, both clocks | no worse than -0.357 ns at placement | tile +0.023 ns, top -0.018 ns (estimates) | `runs/tile_placement.rst`, `runs/top_placement.rst` | met at placement; routed timing open |
| setup and hold at slow and fast corners, routed | slack not negative | not run (no clock tree or routing) | | open |
| output rate | one every 28 cycles | 28 (`FIGURE cycles_per_output 28`) | bench `test=workload` | closed on RTL |
| adaptation loop | at most 12 cycles | 9 cycles in steady traffic, 12 for a late pair (spec) | RTL assertion in `tap_tile`, bench `test=phase` | closed on RTL; no timing figure yet |
| cells | about 94,000 (tile 14,000) | first synthesis 14,655 per tile and 5,609 top; now 16,941 per tile and 7,917 top | `runs/taps.rst` | TAPS = 18 set |
| skew within clk_core | 0.6 ns | not measured (no clock tree yet) | | open |
| IR drop | 3% (tile 1.0%, top 2.0%) | not measured | | open |
| outline | 4:1, tile at 58% | die 4052.16 x 1013.04 um (4,105,000 um2), tile 544.32 x 786.24 um at 57.9% | `runs/top_placement.rst` | before RTL freeze |
| spine congestion | no overflow | global route overflow 0, busiest cut 353 nets | `runs/top_placement.rst` | met at global route |
| channels between tiles | at most 40 um | 19.68 um | `doc/floorplan.rst` | met |
| mutants, both levels | 26 of 30 and 14 of 20 | top 28/30 and 19/20, tile 29/30 and 19/20 | `make ci-function` | closed |
| four-state reset check | no unknown output | XCHECK PASS | `make xcheck` | closed |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL, the reference model and
the ten-run testbench, which passes with `signoff run --only
lock,design,bench,mutants` at both levels, constraints for both modes and
levels, and the flow from ORFS synthesis through placement for both levels.

Open: clock trees, routing, antenna repair, fill, GDS, the tile's routed
views, scan stitching, the whole `signoff run` of both levels, flat timing,
skew, current density, IR drop, coverage, `make signoff` and the hand-off
views. The list of known weaknesses is in `runs/README.rst`, among them the
surviving mutants and the slave's `hreadyout`, which is low during reset
(`doc/interface.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off checker, run
from the project root), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with its slang front end, Verilator, Icarus Verilog, ImageMagick for the
small layout picture, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make ci` (what `.ci/run` calls): the sign-off command's
lock, design, bench and mutant checks at both levels, the four-state reset
check, the tile's flow through placement with its floorplan check and early
sign-off, and the top's synthesis, placement, floorplan check and early
sign-off.

| Target | Does |
|---|---|
| `make tap_tile-place` | tile from ORFS synthesis through placement |
| `make tap_tile-views` | tile abstract and timing views for the top |
| `make merlot_dce-place` | top from synthesis through placement |
| `make merlot_dce-image` | picture of the placed top |
| `make xcheck` | four-state reset check in Icarus |
| `make bench-taps16` | workload at TAPS = 16 |

`build/` holds every result and is not committed. Stages are redone when the
content of their inputs changes (`scripts/stage.sh`).

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages, by level |
| `signoff/` | sign-off configurations and limits |
| `scripts/` | stage runner, floorplan check, four-state check |
| `doc/` | specification, interface, floorplan, constraints, review, integration |
| `runs/` | run table, run records, layout picture |
