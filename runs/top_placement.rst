Top placement
=============

The top was synthesized by ORFS with the tile as a black box, then taken
through the project's floorplan, scan replacement, power grid and placement
stages with the tile's abstract and Liberty views from its placed database
(``make merlot_dce-place``). Timing is at the slow corner with ideal clocks,
estimated wires and the tile's placed Liberty, so paths inside the tiles are
left out and the figures are estimates.

The first placements missed by about 1 ns. The combiner's input registers
drifted toward the far tiles and the error unit followed the configuration
registers into the west strip, and setup repair strung 20 to 30 single-fanout
buffers on critical paths. The fixes were two placement regions found by
instance name (the combiner, error unit, sequencer and core access under the
SRAM column, the AHB-Lite slave beside its pins, each with its registers'
fan-in), removal of the buffer chains followed by sizing alone, and setup
repair after legal placement, since timing-driven global placement stops
with RSZ-2008 on this design. Repeated runs of the same settings still moved
by several tenths of a nanosecond as the RTL changed.

The final run used the tile at 544.32 x 786.24 um::

    Startpoint: u_error.stage_y_q[1]$_DFF_P_
    Endpoint: u_error.err_q[7]$_DFF_PN0_
    -0.018   slack (VIOLATED)

==============================  =============  ==============
Figure                          first run      final run
==============================  =============  ==============
placed WNS, slow                about -1.0 ns  -0.018 ns
placed TNS, slow                               -0.104 ns
global route overflow                          0 on every layer
busiest spine cut (x = 1311)                   353 nets
die                             4067.52 x      4052.16 x
                                1016.82 um     1013.04 um
top's own cells, no buffers     5,609          7,461
==============================  =============  ==============

Global routing used 37.8% of Metal3 and 24.1% of Metal5, with no overflow,
which answers design review row B3 at this stage. The remaining misses are
13 or fewer paths of logic depth in the error unit's second stage and the
combiner's output. Clock tree, hold repair, routing, IR drop and the antenna
cells beside the tile pins were not run.
