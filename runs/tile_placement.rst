Tile placement
==============

The tile was taken from ORFS synthesis through the project's floorplan, scan
replacement, power grid and placement stages (``make tap_tile-place``), and
judged by placed timing at the slow corner with ideal clocks, estimated wires,
5% derate and 0.2 ns of setup uncertainty. The aim was a worst slack no worse
than -0.357 ns (5% of the period). Every run used 4 threads.

First runs
----------

The first complete tile placed at -4.122 ns. The worst path ran from the tap
port's command register through the update adder into a tap, through 45
``rebuffer`` cells that ``repair_timing`` had strung on it::

    port_cmd$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)          0.490
    ... rebuffer2395/X ... rebuffer2350/X (sg13g2_buf_1)
    g_tap[5].weight_i[0]$_DFF_PN0_/D                10.731
    slack (VIOLATED)                                 -4.122

The tap port was moved off the update adder in the RTL, and the flow now
removes such chains after repair and sizes again without buffering. Global
placement was made timing driven, which took the next netlist from -4.6 to
about -1.9 ns.

Arithmetic
----------

The MAC product then led at -1.953 ns: Yosys's ``booth`` pass ends each
product with its own carry-propagate adder, so a complex rail had two adders
in series. The MAC, the update product and the error unit's CMA stages were
rewritten as radix-4 Booth rows reduced in one carry-save tree with one final
adder. Unplaced, averaged over ten synthesis runs, the MAC product went from
-0.33 to +1.04 ns and the update product from +0.12 to +1.07 ns.

Update loop
-----------

The loop (tap read select, leak shift, three-input add, saturation, write and
forward) then bound at -0.892 ns. Copies of the flow under ``build/`` tried
one change at a time:

=====  ==============================================================  =========  ==========  ===========
Run    Change                                                          WNS (ns)   TNS (ns)    width (um)
=====  ==============================================================  =========  ==========  ===========
base   committed RTL and flow                                          -0.892     -612.5      487.7
A      ABC delay target 5,000 ps                                       -0.892     -612.5      487.7
B      replicated pointers, registered lead selects, one-hot shifts    -0.350     -129.3      496.3
C      B with an exclusive region around the loop                      failed     (DPL-0036)
D      B without Yosys's generic ABC pass (``-noabc``)                 +0.023     0           544.3
E, F   D at 64% and 66% utilization                                    +0.033     0           494.4
G, I   committed RTL with ``-noabc``, 58% and 66%                      +0.030     0           537.6
=====  ==============================================================  =========  ==========  ===========

Run A gave the same netlist, because ORFS's area script for ABC takes no
delay target. Yosys's own ``abc -fast`` pass, which runs before ORFS's ABC,
relaxes every path to the longest one and leaves the update adder as a ripple
chain that the second pass cannot rebuild, so ``-noabc`` was kept with a
written reason. The region of run C failed legalization twice, because
timing-driven placement put 3,605 repair buffers inside it, and the loop is
about half the tile anyway, so it was dropped. The RTL changes of run B were
kept: after global placement they stand at -0.344 ns against -0.479 ns
without them.

Result
------

=========================  ===============  =====================
Figure                     before (base)    after (main tree)
=========================  ===============  =====================
placed WNS, slow           -0.892 ns        +0.023 ns
placed TNS, slow           -612.5 ns        0.000 ns
placed hold, fast          -0.19 ns         -0.154 ns (not repaired before the tree)
synthesized cells          14,770           16,941
tile outline               487.68 x 786.24  544.32 x 786.24 um
utilization with scan      0.579            0.579
=========================  ===============  =====================

The ``-noabc`` netlist is about 10% larger at synthesis, and the floorplan
sizes the core at 58% of it, so the tile grew by 57 um in width. Hold at the
fast corner is left to the clock-tree stage, and the delay-line inputs carry
their budgeted -0.3 ns. Clock tree, routing and extraction were not run.
