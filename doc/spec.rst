Merlot-DCE specification
========================

Merlot-DCE is the two-branch adaptive equalizing diversity combiner of a
ground-station telemetry receiver. It sits between the front end, which
delivers T/2-spaced samples of two antenna branches at 10 MS/s, and the
SOQPSK-TG trellis detector, which takes one combined 12-bit I/Q output every
28 cycles of ``clk_core`` (5 Mb/s). The block is one hard macro in IHP SG13G2,
clocked at 140 MHz.

Each branch is delayed by a programmable number of samples in two 256x32
SRAMs, so that antennas up to 15 km apart can be aligned, and is then filtered
by three tap tiles of ``TAPS`` complex taps each. The six partial sums are
added, rounded and saturated to 12 bits. One error, decision-directed on the
offset I and Q rails or constant modulus, adapts every tap by LMS with a
power-of-two step and leakage. An AHB-Lite slave on ``hclk`` holds the
configuration and gives access to every tap.

Ports, registers and their reset values are listed in the interface manual
(``interface.rst``). This manual defines the function, the frame schedule,
the number formats, the clocking and resets, and the physical plan.

Parameters
----------

===========  ========  ====================================================
Name         Value     Meaning
===========  ========  ====================================================
``TAPS``     18        complex taps per tile, set in ``merlot_pkg``
``TILES``    6         tap tiles, three per branch
sample rate  10 MS/s   one strobe per branch every 14 ``clk_core`` cycles
frame        28        ``clk_core`` cycles per output, two samples per branch
===========  ========  ====================================================

``TAPS`` may lie between 16 and 20 at the same frame rate. The value is held
in one package, read by the tile and by the frame sequencer, and the top
instantiates the tile with no parameter override.

``TAPS`` was set from the first synthesis of both levels (ORFS synthesis,
slow corner, all cells counted), against the planned 14,000 cells per tile
and 94,000 in all:

========  ===========  ==============  ===================
``TAPS``  tile cells   top own cells   macro, six tiles
========  ===========  ==============  ===================
20        15,305       5,609           97,439
19        14,783       5,609           94,307
18        14,655       5,609           93,539
========  ===========  ==============  ===================

About 325 cells go with each tap, so the figure at 19 lies below the trend
by the synthesis tool's run-to-run spread. ``TAPS = 18`` comes nearest the
tile's plan and within 0.5% of the macro's, and it leaves the adaptation
loop two spare cycles. Each branch filters 54 T/2-spaced taps.

Outline
-------

The outline was set at RTL freeze from the synthesized netlists of both
levels. The tile's core holds its scan netlist at 58% utilization in 204 rows
(``doc/constraints.rst``, section Tile outline), and the die is the 4:1
rectangle that holds the six tiles, the four SRAMs, the spine and the top's
own logic at no more than 60% of the core left free by the macros
(``doc/floorplan.rst``, section Outline).

==================  =====================  ==============
Level               Outline (um)           Area (um2)
==================  =====================  ==============
``tap_tile``        544.32 x 786.24        427,966
``merlot_dce``      4052.16 x 1013.04      4,105,000
==================  =====================  ==============

The height binds. It is the spine (177.66 um), the tile (786.24 um), a
north band for the sample pins and two core margins, and the width is four
times that height. The six tiles take 2,567,797 um2, or 63% of the die.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. Any later
change to ``rtl/`` needs a reason from a timing or layout report, a review
row or a failing test, and is recorded in ``runs/`` with that reason.

The changes made since the freeze are recorded in the run record Top RTL
changes after freeze, with their figures:

====================================  ==================================================
Change                                Reason
====================================  ==================================================
Each tile's ``scan_in`` is wired to   The sign-off ``equiv`` check of the routed top
``scan_in[N]`` instead of tied low    found 6 of 1,300 macro inputs different, the tiles'
                                      ``scan_in``, which the layout flow joins to the
                                      chains (run record Top route, section Sign-off).
The top is synthesized without FSM    The sign-off ``rtl`` check found 18 RTL and 19
re-encoding (flow setting)            netlist registers without a partner, the state
                                      registers of ``u_access`` and ``u_ahb``.
``hreadyout`` is high in reset and    AMBA 3 AHB-Lite asks for HREADYOUT high during
the slave takes ``hresetn`` without   reset. The interface manual listed the low level
a synchronizer                        as a deviation.
The combiner adds the partial sums    The sign-off setup slack of the routed top was
at A+1, the error unit forms the      -0.422 ns at the slow corner on 30 endpoints, from
squares at A+2 and holds carry-save   ``u_combiner.out_q`` into ``u_error.stage_value``,
rows between its stages               and flat timing gave -0.723 ns at A+3.
The combiner saturates its sum at     At placement after the change above, A+2 ended at
A+1, the error unit holds the         -0.011 ns and A+3 at 0.017 ns, short of the 0.8 ns
value -floor(Q / 1024) at A+2 and     margin that the routed clock needs, because of
the DD decision beside the rows of    ripple adders from the mapper and high-fanout
``y * s`` at A+3, and the stages end  selects (run record Top RTL changes after freeze,
in parallel-prefix adders             section Second pass on the combiner and error unit).
``core_access`` answers a             A core reset in the two ``hclk`` cycles before the
configuration read from a held        copy's capture edge could load a mix of old and
register (``cfg_rdata``, no reset)    reset bits into the registers, shown by the
loaded with the acknowledge           four-state check and by the crossing check without
                                      its waiver (run record Top RTL changes after
                                      freeze, section Configuration read data through a
                                      core reset).
====================================  ==================================================

The loop's cycle counts are unchanged. The changes move work only between
A+1 and A+4 (see `Frame schedule`_).

Data path
---------

Number formats
~~~~~~~~~~~~~~

All values are two's complement. A format Qm.f has m integer bits including
the sign and f fraction bits.

====================  =====  ======  =================================================
Quantity              Bits   Format  Notes
====================  =====  ======  =================================================
sample x (I, Q)       10     Q1.9    full scale is 1.0
tap w (I, Q)          22     Q2.20   range -2.0 to just under 2.0
coefficient c         14     Q2.12   w rounded half up, saturated at +8191
MAC product           25     Q4.21   one complex product, per rail
tile accumulator      30     Q9.21   per rail
partial sum p         15     Q2.13   per rail, one per tile, saturated
output y (I, Q)       12     Q2.10   ``out_i``, ``out_q``, saturated
error e (I, Q)        12     Q1.11   saturated
update product P      23     Q3.20   e times conj(x), per rail, in tap units
====================  =====  ======  =================================================

The operators below use ``>>>`` for an arithmetic shift right (rounding toward
minus infinity), ``sat_n`` for saturation to an n-bit signed range, and
``conj`` for the complex conjugate.

Delay buffer and feeder
~~~~~~~~~~~~~~~~~~~~~~~

Each branch has a feeder that writes every accepted sample into a 512-entry
ring held in the branch's two SRAMs, one 20-bit sample per word
(``{i, q}`` in bits 19 to 0, bits 31 to 20 written as zero). Address bit 8
selects the macro. In the cycle after each write the feeder reads the entry
written ``D`` strobes earlier, where ``D`` is the branch's delay (0 to 511).
With ``D = 0`` it reads the sample just written. Entries not written since
the last core reset read as zero. The feeder keeps a saturating count of the
writes since reset, and a read with ``D`` not less than that count returns
zero.

If ``s_b[m]`` is the m-th accepted sample of branch b since the last core
reset (m from 0), the feeder's m-th output is ``s_b[m - D]``, or zero for
``m < D``. Outputs 2j and 2j+1 form pair j, and frame j shifts pair j into
the tiles.

A strobe that comes less than 14 cycles after the last accepted strobe of its
branch is ignored and sets the branch's overrun flag. Each feeder holds up to
three delayed samples waiting for a shift. A sample that completes in the
edge that pops a pair takes a place freed by the pop. A sample that finds all
three places full is dropped and also sets the overrun flag. After a dropped
sample the branch's later samples form pairs in the order they arrive.
Neither case can occur while both branches are strobed in the same cycle, at
least 14 cycles apart, as derived under `Frame sequencer`_.

Delay line
~~~~~~~~~~

Each tile holds ``TAPS + 2`` delay-line entries. Entry 0 is the newest sample.
A shift moves every entry up by two. Tile 0 and tile 3 load entries 0 and 1
from the feeder (entry 0 takes the newer sample of the pair). Every other tile
loads entries 0 and 1 from entries ``TAPS - 2`` and ``TAPS - 1`` of the tile
nearer the center, as they were before the shift, on the same edge. Tile t
of a branch (t = 0, 1, 2) therefore holds branch positions ``t*TAPS`` to
``t*TAPS + TAPS + 1``, and its entries ``k + 2`` hold, after a shift, the
samples that its entries ``k`` held for the previous frame.

Filter
~~~~~~

For tap k of a tile, with the data vector after the frame's shift:

* ``c = sat14((w + 128) >>> 8)``, which is ``w[21:8] + r`` with
  ``r = w[7] & (w[21:8] != 8191)``, so a tap of 2,097,024 or more gives +8191
* ``m = c * x_k``, a complex product
* ``acc = 128 + sum over k of m``, per rail
* ``p = sat15(acc >>> 8)``, the tile's partial sum, rounded half up

The combiner adds the six partial sums of each rail:

* ``y = sat12((p0 + p1 + p2 + p3 + p4 + p5 + 4) >>> 3)``

Error
~~~~~

The error is formed once per output from the configuration applied for that
frame (see `Configuration and tap access`_).

Decision-directed mode (``CTRL.CMA = 0``) decides one rail per output, since
the I and Q rails of SOQPSK are offset by one bit and each output is one bit.
Outputs are numbered from 0 after each core reset. Output n decides the I rail
when ``n mod 2`` equals ``CTRL.PHASE``, and the Q rail otherwise. With ``L``
the decision level ``LEVEL.DD_LEVEL`` (Q1.10, unsigned) and ``y_r`` the
decided rail:

* ``d = +L`` when ``y_r >= 0``, else ``-L``
* ``e_r = sat12(2 * (d - y_r))``, and the other rail's error is zero

Constant-modulus mode (``CTRL.CMA = 1``) uses ``R = LEVEL.CMA_RADIUS``
(unsigned, 2^-10 per unit of ``|y|^2``):

* ``s = R - ((y_i*y_i + y_q*y_q) >>> 10)``, a 15-bit value
* ``e_i = sat12((y_i * s) >>> 9)`` and ``e_q = sat12((y_q * s) >>> 9)``

Both modes give the error with the same latency. CMA cannot leave all-zero
taps, so software loads a starting tap set before it enables CMA.

Tap update
~~~~~~~~~~

An update applies the error e of one output to every tap of every tile. With
``x_old`` the data vector of that output (entries ``k + 2`` after the next
shift, or entries ``k`` while no shift has taken place), ``STEP`` in 0 to 15
and ``LEAK`` in 0 to 31:

* ``P = e * conj(x_old_k)``, exact, 23 bits per rail
* ``lk = (LEAK == 0) ? 0 : (w >>> LEAK)``
* ``w' = sat22(w - lk + (P >>> STEP))``, per rail

The updated value is forwarded unrounded to the MAC's coefficient operand in
the cycle in which it is written, so the sweep that updates a tap also
filters with its new value. An update is applied only when adaptation was
enabled (``CTRL.ADAPT``) in the configuration that formed the error. The
first output after a core reset is filtered without an update before it.

Frame schedule
--------------

Edges are counted in ``clk_core`` cycles. For frame n, A is the edge at which
the tiles' partial-sum registers load the last accumulate. A sweep is the run
of ``TAPS`` consecutive edges T0 to ``T0 + TAPS - 1`` in which each tile
reads, updates and writes one tap per edge, tap k at ``T0 + k``. The update
product for tap k is registered at ``T0 + k - 1``, the MAC product at
``T0 + k + 1`` and the accumulate at ``T0 + k + 2``, so a filtering sweep
gives ``A = T0 + TAPS + 1``.

========================  =====================================================
Edge                      Event
========================  =====================================================
S                         all six delay lines shift by two, the feeders pop a pair
A                         tile partial-sum registers hold frame n
A+1                       six partial sums added, rounded and saturated at the combiner
A+2                       output register, ``out_valid``, and CMA's
                          ``-floor((y_i*y_i + y_q*y_q) / 1024)`` of the output
A+3                       error stage 1 (DD difference, or CMA ``s`` and the rows of
                          ``y * s`` after one level of full adders)
A+4                       error register, saturated on its way to the tiles
A+5 (at T0-2)             error, step and leakage registered in every tile
T0-1                      first update product
T0 (A+7 at the earliest)  tap 0 written with the error of frame n
A+TAPS+8 at the earliest  last accumulate of frame n+1
========================  =====================================================

There are three kinds of sweep:

* fused: update with the last error and filter the new data
* update-only: update with the last error, no MAC, reading the unshifted line
* filter-only: filter the new data without an update

Frame sequencer
~~~~~~~~~~~~~~~

The sequencer follows these rules, in edges of the tiles:

1. A pair is ready three edges after it is complete in both feeders. The
   shift S takes place at the first edge at which a pair is ready, at least
   ``TAPS`` edges after the start of the last sweep (so ``S >= A - 1`` after a
   filtering sweep), and, if an update is owed, no later than A+10.
2. After a shift, a sweep starts at ``T0 = max(A + 7, S + 2)``, or ``S + 2``
   before the first frame. It is fused when an update is owed and filter-only
   otherwise.
3. If an update is owed and no shift has taken place by A+10, an update-only
   sweep starts at ``T0 = A + 12``. The next shift is then at
   ``T0 + TAPS = A + 12 + TAPS`` or later, and is followed by a filter-only
   sweep at ``S + 2``.
4. An update is owed from A+4 of a frame whose error was formed with
   adaptation enabled, until a sweep has applied it.

The adaptation loop, from the last accumulate to the first tap written with
that output's error, is therefore ``T0 - A``: ``27 - TAPS`` cycles in steady
traffic (9 at ``TAPS = 18``), at most ``S + 2 - A <= 12`` when the pair comes late, and
exactly 12 for an update-only sweep. The limit is 12 cycles. The loop bound
is held by an assertion in the tile, and the slack of each of its stages on
the routed layout is recorded in ``loop_slack.rst``.

In steady traffic the second strobe of pair j is captured at edge t, its
delayed sample is complete at t+4, ready at t+7, and the line shifts at
``S = t + 7``. Pairs come every 28 cycles. At ``TAPS = 20`` a fused sweep
ends its frame 28 edges after the previous one, so frames follow the pairs
with one output every 28 cycles and a loop of 7 cycles. At ``TAPS < 20`` the
spare cycles fall before the sweep and the loop is ``27 - TAPS`` cycles.
The latency from the capture of a pair's second strobe to ``out_valid`` is
``7 + 2 + TAPS + 1 + 2 = TAPS + 12`` cycles when the line is free, plus any
wait for the shift. After an update-only sweep the following pairs wait up to
about 20 cycles for their shift, and frames follow every ``TAPS + 8`` cycles
until they have caught up with the pairs.

A pair that misses A+10 waits for the update-only sweep, at most until
``A + 12 + TAPS``, which is A+32 at the largest ``TAPS``. Its second sample was complete at A+5 or later,
so the next sample is complete at A+19 or later and the one after at A+33 or
later. At most three samples therefore wait in a feeder.

Configuration and tap access
----------------------------

The registers on ``hclk`` hold the configuration as written. Every write to a
configuration register, and every tap access, is carried to the core over
one four-phase handshake, so accesses take effect in bus order. Each
completes on the bus only after the core has carried it out.

The core applies a configuration at A+2 of a frame, so that the frame's error
stage at A+3 uses it, or at once when the sequencer is idle (no sweep running
or owed, and no frame between the edge before its shift and its error
register). Frame n's error, its update and the step and leakage of that
update use the configuration in force at A+3 of frame n. A branch delay takes
effect at the next feeder read.

Tap accesses are carried out in edges where no sweep runs, one tap rail per
access. A write is seen by the next sweep, which adapts from the written value
when an update is owed. A read returns the value after the last sweep.

Clocks
------

=============  =========  ==========  ===========================================
Clock          func       shift       Drives
=============  =========  ==========  ===========================================
``clk_core``   140 MHz    25 MHz      sample path, feeders, tiles, combiner, error
``hclk``       50 MHz     25 MHz      AHB-Lite slave and its registers
=============  =========  ==========  ===========================================

The clocks are asynchronous. Every crossing goes through a two-flop
synchronizer (``sync_2ff``), either on a handshake signal that guards stable
address and data registers, or on a static status level.

Every register bank that is not written every cycle is clock-gated through
the ``clock_gate`` wrapper on ``sg13g2_slgcp_1``: each complex tap, each delay
line, the MAC and update pipelines, the combiner, output and error registers,
and the handshake data registers. ``scan_mode`` enables every clock gate.

Crossings
~~~~~~~~~

================================  =========  ====================================
Signal                            Direction  Scheme
================================  =========  ====================================
access request                    to core    synchronizer, guards command and data
access acknowledge, busy          to hclk    synchronizer, guard read data
core in reset, ready, overruns,   to hclk    synchronizer, static levels
adaptation active
configuration and tap read data   to hclk    held data, read under the handshake
================================  =========  ====================================

The command, address and data registers of the handshake have no reset. They
load only while the handshake is idle, and stay unchanged until it is idle
again, so a transfer in flight when either reset asserts is carried out
exactly as sent or not at all. The read data registers have no reset either.
They load in the edge that raises ``ack`` and are read by the hclk side only
with the synchronized ``ack``, so a core reset cannot change what it captures.

The core side raises ``busy`` when it takes a request and ``ack`` when it has
carried it out, and drops both once it sees the request low. After a core
reset the core side stays busy until it has seen the request low. The hclk
side raises a new request only while both ``busy`` and ``ack`` are seen low.

Resets
------

Both resets are active low and assert asynchronously. ``rst_core_n`` is
released through a two-stage reset synchronizer on ``clk_core``, so the core
leaves reset at the second rising edge of ``clk_core`` after the pin rises
(in scan mode at once, see `Scan`_). AHB-Lite releases
``hresetn`` synchronously to ``hclk``, so the hclk side takes the pin without
a synchronizer and accepts a transfer in the first cycle after the release.
Such a transfer of valid size and alignment waits in its data phase until
the copy described below has finished, so that it sees the configuration in
force.

========================  ===============================================================
Event                     Behaviour
========================  ===============================================================
``rst_core_n`` alone      Taps, delay lines, feeders, sequencer and pipelines clear.
                          Strobes are ignored and ``out_valid`` stays low. Accesses to
                          the core get an ERROR response. ``STATUS.CORE_RESET`` is set.
                          After the release the hclk side reloads its configuration into
                          the core with adaptation held off. Strobes are ignored until
                          the core has applied that reload, which ``STATUS.CORE_READY``
                          shows two to three ``hclk`` cycles later.
``hresetn`` alone         The hclk registers take their reset values. The core keeps
                          running with its applied configuration and taps. Before it
                          completes any accepted bus transfer of valid size and
                          alignment, the hclk side copies the core's applied
                          configuration into its registers, which then read back the
                          values in force.
both, overlapping         Both sides take their reset values. The copy is skipped when
                          the core is in reset, and the reload sends the reset values.
========================  ===============================================================

Adaptation stays off after a core reset until software has cleared
``STATUS.CORE_RESET`` and then written ``CTRL``. A ``CTRL`` write made while
the bit is set is sent with adaptation off. This keeps a control write that
was planned before an unnoticed core reset from starting CMA on zero taps.

Minimum lengths
~~~~~~~~~~~~~~~

==============  ===========  ===============  ==================================================
Reset           hclk cycles  clk_core cycles  Reason
==============  ===========  ===============  ==================================================
``rst_core_n``  3            2                the hclk side must sample the core's reset through
                                              its synchronizer
``hresetn``     2            0                clears the hclk domain only
==============  ===========  ===============  ==================================================

Both figures of a row apply together. With the nominal clocks the minimum of
``rst_core_n`` is 60 ns and that of ``hresetn`` is 40 ns.

Scan
----

Every flip-flop is a mux-D scan flip-flop. Chains hold one clock domain each
and never end on the first stage of a synchronizer. Each tile has one chain
on its ports. The top stitches eight chains at the west edge: chains 0 to 5
each run through one tile and then part of the top's ``clk_core`` registers,
chain 6 holds the rest of the top's ``clk_core`` registers, and chain 7 holds
the ``hclk`` registers. In the ``shift`` mode both clocks run at 25 MHz with
``scan_en`` and ``scan_mode`` high. ``scan_mode`` enables every clock gate and
connects the ``clk_core`` flip-flops' resets straight to ``rst_core_n``,
bypassing its synchronizer, so that the tester controls them. The ``hclk``
flip-flops take ``hresetn`` directly in every mode.

A lockup latch sits on every top-level hop between a tile and a top
register, between registers whose clocks come from different clock gates or
from a gate and the port, and between registers more than 200 um apart. It is transparent while the launching register's clock is
low, so the capturing register keeps half a shift period of hold against the
skew between the branches. A lockup latch adds no shift cycle, so a chain's
length is still the number of its flip-flops.

Units
-----

Each unit is one module in one file under ``rtl/``.

=====================  =======  =================================================
Module                 Level    Function
=====================  =======  =================================================
``merlot_pkg``         both     parameters and the configuration record
``merlot_dce``         top      connects the units below
``sample_input``       top      input registers of one branch at the north pins
``feeder``             top      ring writes, delayed reads, three waiting samples
``sram_256x32``        top      wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``frame_sequencer``    top      shifts, sweeps, application points, tap grants
``core_access``        top      core side of the access handshake
``combiner``           top      six-input sum, rounding and saturation at capture,
                                output register
``error_unit``         top      DD and CMA error, from the squares at A+2 to the
                                error register at A+4
``ahb_slave``          top      AHB-Lite slave, registers, hclk side of the handshake
``tap_tile``           tile     taps, update, MAC, delay line, tap port
``booth_rows``         both     radix-4 Booth partial-product rows of one product
``carry_save_tree``    both     carry-save reduction of rows and one final adder
``carry_save_reduce``  top      carry-save reduction of rows to a sum and a carry row
``square_sum``         top      ``OFFSET - a*a - b*b`` as a sum and a carry row
``prefix_adder``       top      Kogge-Stone adder with kept tree nodes
``clock_gate``         both     wrapper of ``sg13g2_slgcp_1``
``sync_2ff``           both     two-flop synchronizer
``reset_sync``         top      core reset synchronizer with the scan bypass
=====================  =======  =================================================

Every multiplier is built from ``booth_rows`` and one ``carry_save_tree`` per
rail, so that the two products of a complex rail, the coefficient's rounding
rows and any constant reach a single final adder. A generic multiply operator
would give each product its own adder in series. The CMA squares are not
Booth products. ``square_sum`` adds each pair of bits' product once, at
double weight, and ``carry_save_reduce`` leaves its sum and carry rows. The
rows of ``y * s`` are registered after one level of full adders and added at
A+4. The adders that end the combiner's sum, the squares and ``s`` are
``prefix_adder``, whose nodes are kept nets, because the mapper otherwise
turns them into ripple carries wherever its own delay estimate allows.

The SRAM wrapper ties ``A_DLY`` high, ``A_BM`` to all ones and the BIST
inputs off.

Access handshake
~~~~~~~~~~~~~~~~

The channel between ``ahb_slave`` (hclk) and ``core_access`` (clk_core)
carries one operation at a time.

===================  ========  =====  ===============================================================================
Signal               From      Width  Description
===================  ========  =====  ===============================================================================
``acc_req``          hclk      1      request level, reset to 0
``acc_op``           hclk      2      0 configuration write, 1 configuration read, 2 tap write, 3 tap read (no reset)
``acc_tile``         hclk      3      tile of a tap access (no reset)
``acc_tap``          hclk      5      tap of a tap access (no reset)
``acc_rail``         hclk      1      rail of a tap access (no reset)
``acc_wdata``        hclk      22     tap write data (no reset)
``acc_cfg``          hclk      53     configuration record (no reset)
``acc_clear``        hclk      2      overrun clears sent with a configuration write (no reset)
``acc_busy``         clk_core  1      request taken and not yet released
``acc_ack``          clk_core  1      operation carried out
``acc_rdata``        clk_core  22     tap read data (no reset)
``cfg_rdata``        clk_core  53     configuration read data (no reset)
``core_ready``       clk_core  1      a configuration has been applied since reset
``overrun``          clk_core  2      sticky overrun flags
``adapt_active``     clk_core  1      adaptation enabled in the applied configuration
``rst_core_sync_n``  clk_core  1      output of the core's reset synchronizer
===================  ========  =====  ===============================================================================

The configuration record, most significant field first, is ``adapt`` (1),
``cma`` (1), ``phase`` (1), ``step`` (4), ``leak`` (5), ``dd_level`` (11),
``cma_radius`` (12), ``delay0`` (9) and ``delay1`` (9).

A configuration write waits for the sequencer's next application point. A
configuration read is answered at once. ``cfg_rdata`` takes the applied
configuration in the edge that raises ``ack``, so after the copy that
follows ``hresetn`` the registers hold either the values in force or, when a
core reset comes before that edge, the reset values. A tap access waits for
an edge at which the sequencer grants the tap port.
