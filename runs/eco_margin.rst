Loop and reset margin in the ECO stage
======================================

Release 1.2 met every target, but three paths kept little margin in flat
timing at the slow corner: loop stage A+1 (+0.047 ns), loop stage A+4
(+0.046 ns) and the core reset synchronizer's recovery path into tile 5
(+0.090 ns). The two analyses beside sign-off failed on the same paths: the
kit's own Liberty release by 0.225 ns (``kit_liberty.rst``) and the
estimate of the chip's fill by 0.068 ns (``fill.rst``). The top's placement
does not take RTL changes on these paths (``top_regions.rst``, section
Prefix adder on the flow of release 1.2), so the margin is sought on the
routed database, in the ECO stage (``flow/merlot_dce/hold.tcl``).

Change
------

The ECO stage sizes cells against the specification's uncertainties with a
margin of 0.08 ns, ahead of hold repair. A second sizing round now follows
it. For that round the capture clock pins of the combiner's sum registers
(end of A+1) and of the error registers (end of A+4) take a setup
uncertainty of 0.65 ns, and the tiles' clock pins 0.8 ns, since the top
reads the tiles' reset inputs through their Liberty view about 0.28 ns
above flat timing. Only paths into those pins then count as violating. The
registers are kept and pins are not swapped. After the round the
uncertainties are removed, and hold repair, slew repair and the route
follow as before. The constraints are unchanged, and every check times
the specification's 0.2 ns.

Probe on the release database
-----------------------------

The round was first tried in a session on the signed-off database of the
clean build of 66d73ae with its extraction, sizing alone, registers and
pin swaps allowed. Figures are the round's own, before any route:

===================================  ==============  ==============  ==============
Figure                               release 1.2     +0.3 ns         +0.45 ns
===================================  ==============  ==============  ==============
cells resized                                        28              44
A+4 into ``u_error.error_*``         +0.046 ns       +0.384 ns       +0.531 ns
A+1 into ``u_combiner.sum_*``        +0.043 ns       +0.389 ns       +0.538 ns
reset into ``u_tile5`` (its view)    +0.367 ns       +0.750 ns       +0.750 ns
===================================  ==============  ==============  ==============

The reset column had the tiles' pins at +0.6 ns in both runs.

Stage runs
----------

Both runs rebuilt the top from synthesis with 6 threads against the tile
of the clean build of 66d73ae. The placed, tree and floor-stage databases
came out byte for byte equal to that build's.

The first run raised the uncertainties for the stage's one sizing round,
with registers and pin swaps allowed, as in the probe. The round resized
49 cells and swapped 24 pins and read +0.478 ns at A+4. After the
route and extraction A+4 read -0.180 ns::

    final |  0 |  49 |  0 |  0 |  24 | +0.0% |  0.028 | ... | u_error.error_i\[17\]$_DFF_PN0_/D
    worst slack max -0.180
    -0.180 u_error.stage_rows_i[65]$_DFF_P_ u_error.error_i[17]$_DFF_PN0_

The launching register ``u_error.stage_rows_i[65]`` had become an
``sg13g2_sdfrbpq_2``. Legalized and routed again, its output net grew from
0.039 to 0.062 pF, and the nets of the chain behind it grew too, so the
path was 0.24 ns slower than before the round. A+1 ended at +0.232 ns.

The second run keeps the stage's round as released (9 cells resized, 4
pins swapped) and adds the second round, with the registers kept and no
pin swaps. It resized 43 cells::

    0*    |  0 |   0 |  0 |  0 |   4 | +0.0% | -0.436 | ... | u_error.error_i\[17\]$_DFF_PN0_/D
    final |  0 |  43 |  0 |  0 |   4 | +0.0% | -0.245 | ... | u_error.error_i\[17\]$_DFF_PN0_/D

Under the raised uncertainty, -0.245 ns at A+4 is +0.205 ns against the
specification's. After the route A+4 read +0.045 ns, as before the change,
A+1 +0.158 ns and the reset into tile 5 +0.739 ns at the tile's view. The
round's gain at A+4 did not survive the route, and the cause was not
traced.

Results
-------

The second run was signed off (``signoff run signoff/merlot_dce.toml``:
SIGNOFF PASS, 31 checks) and timed flat with the own checks. A ``make
signoff THREADS=6`` in a fresh clone of 5cf9368, the commit of the change,
with ``build/`` empty, then wrote the same top database byte for byte and
the tile's DEF, netlist and views of release 1.2, gave SIGNOFF PASS at
both levels (29 and 31 checks) and the same figures, and its own checks
passed (scan shift, flat timing, skew, loop, current density, antenna
deck):

=====================================  =======================  =======================
Figure                                 release 1.2 (66d73ae)    with the second round
=====================================  =======================  =======================
sign-off setup, func slow              +0.043 ns                +0.045 ns
sign-off hold, fast / slow             +0.051 / +0.133 ns       +0.051 / +0.133 ns
port-register skew, clk_core           0.130 ns                 0.132 ns
cell area, top                         213,771 um2              213,996 um2
flat setup, func slow                  +0.046 ns                +0.045 ns
loop A+1                               +0.047 ns                +0.123 ns
loop A+4                               +0.046 ns                +0.045 ns
reset synchronizer into tile 5         +0.090 ns                +0.481 ns
clk_core skew, slow / typical / fast   0.568 / 0.368 / 0.297    0.571 / 0.368 / 0.284
kit Liberty, flat setup, func slow     -0.225 ns (143           -0.209 ns (115
                                       endpoints, TNS -7.195)   endpoints, TNS -2.008)
kit Liberty, A+1 / A+4 / reset         -0.207 / -0.225 /        -0.089 / -0.209 /
                                       -0.014 ns                +0.377 ns
fill estimate, flat setup, func slow   -0.068 ns                +0.032 ns
IR drop, top, VDD / VSS                0.122 / 0.121%           0.082 / 0.121%
power, workload                        77.11 mW                 77.11 mW
=====================================  =======================  =======================

With the platform's fill, grounded, the worst paths are A+4 (+0.032 ns),
A+1 (+0.050 ns) and the reset into tile 5 (+0.358 ns), and the top's wire
capacitance rises from 326.228 to 339.241 pF (+4.0%). With the kit's
Liberty release the macro still misses at A+4, at A+1 and on two paths
inside the tiles (T0 coefficient -0.040 ns, tap write -0.021 ns), which
the top's flow does not reach.

The clk_core spread at the slow corner rose by 0.003 ns. The registers
and the clock tree are not sized, but the stage routes the trunk's nets
again in every round (``flow/merlot_dce/eco_round.tcl``), around the
signal wires that the round changed. The latest register,
``u_combiner.sum_q[21]``, moved from 3.238 to 3.253 ns.

Not run with the change: the fast corner and the shift mode with fill, as
before.

Room around the error unit
--------------------------

The cause of the lost gain at A+4 was traced on the databases of the clean
build of 5cf9368. The second round was repeated in a session on the floor
stage's database with its extraction, as ``hold.tcl`` runs it, and the
resized cells were compared with the final database.

* Before the ECO stage A+4 reads -0.194 ns. The two rounds resize 9 and 43
  cells, and the round's own timing reads +0.205 ns at A+4.
* The detailed placer moves 40 of the 50 resized cells (median 12.9 um, 33
  of them further than 4 um and 14 further than 20 um, at most 162 um for
  ``wire3651``), because every cell that was not resized is held in place
  and the rows around the error unit are full. Counted in 20 um bins by
  cell centers, the placed cells cover 67 to 133% of the bins between
  x = 1780 and 1880 um and y = 20 and 140 um, next to the combiner box's
  west edge, and 36 to 69% of those east of x = 1900 um below y = 100 um.
* The routed worst path into ``u_error.error_i[17]`` runs through two of
  the moved cells (``_06008_`` 41.9 um and ``_06012_`` 36.5 um from their
  places), where the round's worst path had run through other cells::

      round
           3    0.046    0.165    0.180    3.527 ^ _06006_/Y (sg13g2_nand2_2)
                         0.165    0.004    3.531 ^ _06011_/A (sg13g2_nand3_1)
                         0.147    0.007    6.686 ^ _06112_/A (sg13g2_nand2_2)
                                           0.205   slack (MET)
      routed
           3    0.052    0.180    0.195    3.558 ^ _06006_/Y (sg13g2_nand2_2)
           1    0.042    0.243    0.279    3.844 v _06008_/Y (sg13g2_nand2_2)
                         0.198    0.002    6.820 ^ _06112_/B (sg13g2_nand2_2)
                                           0.045   slack (MET)

So the round times its resized cells on their old wires, and its gain
rests on moves that the route then pays for. Two changes were tried
against this cause, and neither was kept:

* In place. The round was repeated up to four times, each time
  legalizing a trial placement and taking back every resize that moved
  its cell further than 4 um. The passes took back 32, 6, 3 and 1 resizes,
  and the last one read -0.585 ns under the raised uncertainty, so -0.135
  ns against the specification's. After the route A+4 read -0.230 ns and
  A+4's next bit -0.071 ns.
* Room at placement. The 3,877 cells in the fan-in of the combiner's sum
  registers and the error unit's stage and error registers were legalized
  with one free site on each side (``set_placement_padding``). The first
  legalization moved cells 5% further in total (179,204 against
  170,117 um). At global route A+4 read -2.308 ns before repair and -0.953
  ns after, the second global route ended with GRT-0115, and the stage
  read -8.008 ns with 48 slew misses up to 8.86 ns (``_08195_/A``), where
  the released flow reads +0.009 ns and none. The run was stopped there.

=====================================  ==============  ==============  ==============
Figure                                 released        in place        room at
                                                                       placement
=====================================  ==============  ==============  ==============
resizes kept in the ECO rounds         50              30 (after 4     not reached
                                                       passes)
A+4, round's own timing                +0.205 ns       -0.135 ns       not reached
A+4 after the route                    +0.045 ns       -0.230 ns       not reached
global route, worst setup              +0.009 ns       +0.009 ns       -8.008 ns
=====================================  ==============  ==============  ==============

The ECO stage as released keeps the moves, which gain 0.239 ns at A+4 over
the floor stage's database (-0.194 to +0.045 ns). More margin at A+4 needs
room beside the error unit's adder that the placement keeps, without
spreading the adder itself, or fewer logic levels in that stage
(``kit_liberty.rst``).

Second pass on the extraction
-----------------------------

Since the round's estimate goes wrong through the moves that the route
pays for, the ECO stage now runs twice (``flow/merlot_dce/hold.tcl`` with
``ECO_INPUT`` and ``ECO_OUTPUT``, rule ``merlot_dce-eco``). The first pass
is the stage as before and writes ``6_4_hold``. The second reads that
database with its own extraction, so its rounds start from the wires of
the first pass's route, and writes ``6_final``. Each pass is a session of
its own, because the extraction drops the router's patches from the
database in memory.

On the build of 4179fca, the commit of the change, the second pass
resized 1 cell in the first round and 19 in the second, which read
-0.350 ns under the raised uncertainty (+0.100 ns against the
specification's), and routed 78 nets again::

    final |  0 |   1 |  0 |  0 |  0 | +0.0% |  0.100 | ... | u_error.error_i\[17\]$_DFF_PN0_/D
    final |  0 |  19 |  0 |  0 |  0 | +0.0% | -0.350 | ... | u_error.error_i\[17\]$_DFF_PN0_/D
    eco cells new or resized 18
    eco nets routed again 78

After the route A+4 read +0.085 ns. A third pass, run once in a session on
that result, resized 3 cells and left A+4 at +0.085 ns, so the stage stops
at two passes. Every figure below is from the sign-off run of that build
and the own checks on it:

=====================================  =======================  =======================
Figure                                 one pass (5cf9368)       two passes (4179fca)
=====================================  =======================  =======================
sign-off setup, func slow              +0.045 ns                +0.085 ns
sign-off hold, fast / slow             +0.051 / +0.133 ns       +0.051 / +0.133 ns
port-register skew, clk_core           0.132 ns                 0.133 ns
cell area, top                         213,996 um2              214,114 um2
flat setup, func slow                  +0.045 ns                +0.085 ns
loop A+1                               +0.123 ns                +0.264 ns
loop A+4                               +0.045 ns                +0.085 ns
reset synchronizer into tile 5         +0.481 ns                +0.482 ns
clk_core skew, slow / typical / fast   0.571 / 0.368 / 0.284    0.571 / 0.367 / 0.285
kit Liberty, flat setup, func slow     -0.209 ns (115           -0.210 ns (106
                                       endpoints, TNS -2.008)   endpoints, TNS -1.757)
kit Liberty, A+1 / A+4                 -0.089 / -0.209 ns       +0.030 / -0.210 ns
fill estimate, flat setup, func slow   +0.032 ns                +0.065 ns
IR drop, top, VDD / VSS                0.082 / 0.121%           0.082 / 0.121%
power, workload                        77.11 mW                 77.11 mW
=====================================  =======================  =======================

With the kit's Liberty release the second pass mends the worst path of
release 1.3 into ``u_error.error_i[17]`` (a rising output of
``stage_rows_i[65]`` through ``_06050_``), as it does with sign-off's
Liberty. The path with the opposite edges into the same register, through
the ``sg13g2_nand3_1`` cells ``_06017_``, ``_06024_``, ``_06035_`` and
``_06037_``, then reads -0.210 ns, so the miss at A+4 stays where it was
(``kit_liberty.rst``).
