Merlot-DCE interface
====================

This manual gives everything that is seen at the ports of ``merlot_dce`` and
of its hardened tile ``tap_tile``, and at the AHB-Lite registers. The function
behind them is defined in the specification (``spec.rst``).

Top-level ports
---------------

All ports are synchronous to the clock named, sampled and driven on its
rising edge. The resets assert asynchronously. ``rst_core_n`` may also be
released at any time, while ``hresetn`` is released synchronously to ``hclk``,
as AHB-Lite requires.

================  =====  =====  ========  =====  ==========================================
Port              Dir    Width  Clock     Edge   Description
================  =====  =====  ========  =====  ==========================================
``clk_core``      in     1                north  core clock, 140 MHz
``rst_core_n``    in     1      async     north  core reset, active low
``br0_valid``     in     1      clk_core  north  branch 0 sample strobe
``br0_i``         in     10     clk_core  north  branch 0 in-phase sample, Q1.9
``br0_q``         in     10     clk_core  north  branch 0 quadrature sample, Q1.9
``br1_valid``     in     1      clk_core  north  branch 1 sample strobe
``br1_i``         in     10     clk_core  north  branch 1 in-phase sample
``br1_q``         in     10     clk_core  north  branch 1 quadrature sample
``out_valid``     out    1      clk_core  south  one-cycle strobe per combined output
``out_i``         out    12     clk_core  south  combined in-phase output, Q2.10
``out_q``         out    12     clk_core  south  combined quadrature output, Q2.10
``hclk``          in     1                west   AHB-Lite clock, 50 MHz
``hresetn``       in     1      hclk      west   AHB-Lite reset, active low
``hsel``          in     1      hclk      west   slave select
``haddr``         in     12     hclk      west   byte address
``htrans``        in     2      hclk      west   transfer type
``hwrite``        in     1      hclk      west   write when high
``hsize``         in     3      hclk      west   transfer size, only 3'b010 accepted
``hburst``        in     3      hclk      west   ignored
``hprot``         in     4      hclk      west   ignored
``hmastlock``     in     1      hclk      west   ignored
``hwdata``        in     32     hclk      west   write data
``hready``        in     1      hclk      west   bus ready
``hreadyout``     out    1      hclk      west   slave ready
``hresp``         out    1      hclk      west   0 OKAY, 1 ERROR
``hrdata``        out    32     hclk      west   read data
``scan_en``       in     1      both      west   scan shift enable
``scan_mode``     in     1      both      west   scan test mode
``scan_in``       in     8      both      west   scan chain inputs
``scan_out``      out    8      both      west   scan chain outputs
================  =====  =====  ========  =====  ==========================================

Until the chains are stitched, ``scan_out`` is tied low in the RTL.
``scan_en`` and ``scan_mode`` must be low in functional operation.

Sample ports
~~~~~~~~~~~~

A sample is taken on every rising edge of ``clk_core`` at which
``brN_valid`` is high. The front end strobes both branches in the same cycle,
once every 14 cycles. A strobe less than 14 cycles after the last accepted
strobe of the same branch is ignored and sets ``STATUS.OVERRUN0`` or
``STATUS.OVERRUN1``. Each branch is otherwise handled on its own, and a frame
starts only when both branches have a pair. Strobes are ignored while the
core is in reset and until the core has applied the reload that follows it,
which ``STATUS.CORE_READY`` shows two to three ``hclk`` cycles later.

Output port
~~~~~~~~~~~

``out_valid`` is high for exactly one cycle per output. ``out_i`` and
``out_q`` change only in that cycle and hold their value until the next
output. Outputs come at least ``TAPS + 8`` cycles apart (26 at
``TAPS = 18``), and exactly 28 cycles apart in steady traffic. A core reset
clears ``out_i`` and ``out_q`` to zero. ``out_valid`` is low during and after
a core reset until the first frame completes.

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite for single 32-bit transfers. SEQ transfers
are treated as NONSEQ, and IDLE and BUSY transfers get a zero-wait OKAY
response. A transfer is accepted when ``hsel``, ``htrans[1]`` and ``hready``
are high.

* Register reads and writes that stay in the hclk domain complete with no wait
  state, except a STATUS write, which takes one wait state because its data
  decides whether it reaches the core.
* An access that reaches the core (a configuration write, an overrun clear or
  a tap access) holds ``hreadyout`` low until the core has carried it out. A
  configuration write or an overrun clear waits at most 28 ``clk_core``
  cycles for its application point in steady traffic, and ``2*TAPS + 14``
  after a late pair (50 at ``TAPS = 18``), plus the synchronizer delays in
  both directions.
* A transfer with ``hsize`` other than 3'b010, or with ``haddr[1:0]`` not
  zero, gets an ERROR response with no wait state before it, also while the
  copy after ``hresetn`` runs, and has no effect.
* An access that reaches the core while the core is in reset, or during which
  the core enters reset before carrying it out, gets an ERROR response, after
  one or more wait states. A write that gets ERROR has no effect on the
  registers. An access that the core carried out before its reset may still
  complete with OKAY.
* Addresses that hold no register read as zero and ignore writes, and writes
  to INFO are ignored, all with OKAY and no wait state.

``hreadyout`` is high and ``hresp`` low while ``hresetn`` is asserted, and no
transfer is accepted then. The slave takes ``hresetn`` without a
synchronizer, so it accepts a transfer whose address phase is the first cycle
after the release. Before it completes any other accepted transfer, the
slave copies the configuration in force in the core into its registers. Such
a transfer accepted before the copy has finished waits in its data phase, and
then completes as it would have later: a register read returns the copied
value, a configuration write merges its field into the copied configuration,
and an access to the core is carried out after the copy. The copy waits two
cycles for the synchronized core state and then takes one handshake with the
core. It is skipped when the core is in reset or has not applied a
configuration since its reset, and the registers then keep their reset
values.

An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high.

Register map
------------

=========  ==========  ======  ==================================================
Offset     Name        Access  Description
=========  ==========  ======  ==================================================
``0x000``  CTRL        RW      adaptation, error mode, decision phase
``0x004``  STEP        RW      step and leakage
``0x008``  LEVEL       RW      DD decision level and CMA radius
``0x00C``  DELAY       RW      branch delays
``0x010``  STATUS      RW1C    reset, overrun and core state
``0x014``  INFO        RO      design constants
``0x800``  TAP window  RW      every tap of every tile, one rail per word
=========  ==========  ======  ==================================================

A write to CTRL, STEP, LEVEL or DELAY updates the register and sends the
whole configuration to the core. Reads of these registers return the
register, with no wait state. Except in the TAP window, bits outside the
listed fields read as zero and ignore writes.

CTRL
~~~~

=====  ========  =====  ===========================================================
Bits   Field     Reset  Description
=====  ========  =====  ===========================================================
0      ADAPT     0      1 enables adaptation (held off after a core reset, see below)
1      CMA       0      0 decision-directed, 1 constant modulus
2      PHASE     0      output n decides I when n mod 2 equals PHASE, else Q
31:3             0      reserved, read as zero
=====  ========  =====  ===========================================================

After a core reset the core runs with adaptation off until a CTRL write is
made with ``STATUS.CORE_RESET`` clear. Writes to STEP, LEVEL and DELAY in
between, and CTRL writes made while the bit is set, are sent with adaptation
off. The register itself holds the value written.

STEP
~~~~

=====  ========  =====  ===========================================================
Bits   Field     Reset  Description
=====  ========  =====  ===========================================================
3:0    STEP      8      update product shift, mu = 2^-STEP in tap units
12:8   LEAK      0      leakage shift, 0 turns leakage off
=====  ========  =====  ===========================================================

LEVEL
~~~~~

=====  ==========  =====  =========================================================
Bits   Field       Reset  Description
=====  ==========  =====  =========================================================
10:0   DD_LEVEL    512    decision level, unsigned Q1.10 (512 is 0.5)
27:16  CMA_RADIUS  256    CMA radius R, unsigned, 2^-10 per unit of ``|y|^2``
=====  ==========  =====  =========================================================

DELAY
~~~~~

=====  ========  =====  ===========================================================
Bits   Field     Reset  Description
=====  ========  =====  ===========================================================
8:0    DELAY0    0      branch 0 delay in samples, 0 to 511
24:16  DELAY1    0      branch 1 delay in samples, 0 to 511
=====  ========  =====  ===========================================================

STATUS
~~~~~~

=====  ============  =====  ===============================================================
Bits   Field         Reset  Description
=====  ============  =====  ===============================================================
0      CORE_RESET    0      set while the core is seen in reset, cleared by writing 1
1      OVERRUN0      0      branch 0 strobe too early or sample dropped, cleared by writing 1
2      OVERRUN1      0      branch 1 strobe too early or sample dropped, cleared by writing 1
8      CORE_IN_RST   0      the core is in reset
9      CORE_READY    0      the core has applied a configuration since its last reset
10     ADAPT_ACTIVE  0      adaptation enabled in the configuration applied by the core
=====  ============  =====  ===============================================================

Bits 1, 2 and 8 to 10 are core state seen through synchronizers, two to three
``hclk`` cycles late. Clearing OVERRUN0 or OVERRUN1 is an access to the core
and completes when the core applies it, with the configuration. The clear
takes effect at that application point, and a new overrun in the same edge
(an early strobe captured one edge before it) wins over it. Clearing
CORE_RESET alone stays in the hclk domain. When ``hresetn`` is released last
of two overlapping resets, the hclk side never sees the core in reset and
CORE_RESET stays clear.

INFO
~~~~

=====  ========  ===========================================================
Bits   Field     Description
=====  ========  ===========================================================
7:0    TAPS      taps per tile
11:8   TILES     number of tiles (6)
=====  ========  ===========================================================

TAP window
~~~~~~~~~~

The word at ``0x800 + tile*0x100 + tap*8 + rail*4`` holds one rail of one
tap, with tile 0 to 5, tap 0 to ``TAPS - 1`` and rail 0 (I) or 1 (Q). Bits
21 to 0 hold the 22-bit tap. A read returns it sign-extended to 32 bits, and a
write ignores bits 31 to 22. Words of the window beyond ``TAPS`` or tile 5
read as zero and ignore writes, without reaching the core.

Requests that meet
------------------

=====================================  ===============================================
Case                                   Outcome
=====================================  ===============================================
tap access and a sweep                 The access waits for an edge where no sweep
                                       runs. A write is seen by the next sweep, a read
                                       returns the value after the last sweep.
configuration write, then tap access   Carried out in bus order. The tap access is not
                                       taken until the configuration is applied.
tap write, then configuration write    Carried out in bus order.
configuration write and a frame        Applied at A+2 of the next frame, or at once
                                       when the sequencer is idle. Frame n uses the
                                       configuration in force at its A+3.
any access to the core made while      ERROR response, no effect. A transfer in flight
``rst_core_n`` is asserted             when it asserts is carried out exactly or not
                                       at all.
any access while ``hresetn``           No transfer is accepted, and ``hreadyout``
is asserted                            stays high. One in flight in the core is
                                       completed there, and the hclk side waits for
                                       the core to go idle before the next.
a transfer in the first cycle after    Accepted. A transfer of wrong size or
``hresetn`` is released                alignment gets its ERROR at once. Any other
                                       waits in its data phase for the copy of the
                                       core's configuration, then completes with the
                                       copied registers. With the core in
                                       reset an access to the core gets ERROR and a
                                       register access completes with the reset
                                       values.
strobes closer than 14 cycles          The later strobe is ignored and sets OVERRUN.
a fourth waiting sample                Dropped, sets OVERRUN. Cannot occur while both
                                       branches are strobed in the same cycle, at
                                       least 14 cycles apart.
late pair                              Shifted up to A+10 with a fused sweep at S+2.
                                       Otherwise an update-only sweep at A+12, and the
                                       pair waits until A+12+TAPS.
strobe on one branch only              The branch is handled alone, and the frame
                                       starts once both branches have a pair.
=====================================  ===============================================

Tile ports
----------

``tap_tile`` registers every input from the spine at its pins, with at most
a decoder or a clock-gate enable in front of the register, and drives every
output to the spine from a register. Delay-line ports go between
neighbouring tiles, or from the feeder to tiles 0 and 3, and load delay-line
entries directly.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
``clk_core``       in     1      clock
``rst_n``          in     1      reset from the top's synchronizer, active low
``cmd_shift``      in     1      shift the delay line one edge after it is sampled
``cmd_sweep``      in     1      start a sweep two edges after it is sampled
``cmd_update``     in     1      with ``cmd_sweep``: the sweep updates the taps
``cmd_filter``     in     1      with ``cmd_sweep``: the sweep runs the MAC
``err_i``          in     12     error, taken with ``cmd_sweep``
``err_q``          in     12     error, taken with ``cmd_sweep``
``step``           in     4      STEP, taken with ``cmd_sweep``
``leak``           in     5      LEAK, taken with ``cmd_sweep``
``tap_req``        in     1      tap access, carried out one edge after it is sampled
``tap_write``      in     1      with ``tap_req``: write when high
``tap_index``      in     5      with ``tap_req``: tap number
``tap_rail``       in     1      with ``tap_req``: 0 for I, 1 for Q
``tap_wdata``      in     22     with ``tap_req``: write data
``tap_rdata``      out    22     read data, held until the next read
``line_in0_i``     in     10     sample for entry 0 (the newer of the pair)
``line_in0_q``     in     10
``line_in1_i``     in     10     sample for entry 1
``line_in1_q``     in     10
``line_out0_i``    out    10     entry ``TAPS - 2``, to the next tile's entry 0
``line_out0_q``    out    10
``line_out1_i``    out    10     entry ``TAPS - 1``, to the next tile's entry 1
``line_out1_q``    out    10
``psum_i``         out    15     partial sum, loaded at A
``psum_q``         out    15
``scan_en``        in     1      scan shift enable
``scan_mode``      in     1      scan test mode
``scan_in``        in     1      scan chain input
``scan_out``       out    1      scan chain output
=================  =====  =====  ===============================================

Command timing at the tile pins, with E the edge at which the command is
sampled:

* ``cmd_shift`` at E: the line shifts at ``S = E + 1``, loading entries 0 and
  1 from ``line_in*``, which must hold the pair at that edge.
* ``cmd_sweep`` at E: ``T0 = E + 2``. ``err_*``, ``step`` and ``leak`` are
  taken at E. The first update product is registered at ``E + 1``. With
  ``cmd_filter`` the partial sum is loaded at ``A = E + TAPS + 3``.
* ``tap_req`` at E: the tap is written, or ``tap_rdata`` loaded, at ``E + 1``.
  The edge ``E + 1`` must not lie inside a sweep.

The frame sequencer never issues a shift inside ``T0 .. T0 + TAPS - 1`` of a
running sweep, nor a sweep that overlaps another.
