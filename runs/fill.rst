Metal density and fill
======================

The layout carries no metal fill. The kit's density rules were run apart
from sign-off on the clean build of c13cc07, with the sign-off
configurations and ``density = true``
(``signoff/tap_tile.density.toml``, ``signoff/merlot_dce.density.toml``,
``--only drc``). No layer is over a maximum. Every metal is under its
global minimum at both levels, Activ too at the top, and at the top Metal1
to Metal5 are under the 25% minimum of the 800 x 800 um windows:

.. code-block:: text

   tap_tile    Metal2     Density % = 12.58%  [Min = 35.00%,  Max = 60.00%]
   merlot_dce  Metal2     Density % = 11.00%  [Min = 35.00%,  Max = 60.00%]
   merlot_dce  fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
               coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

The layer table is in ``doc/integration.rst`` (section Metal density and
fill).

Fill estimate
-------------

OpenRCX leaves fill shapes out: the tile extracted before and after
``density_fill`` gave the same 151.729 pF. ``make timing-fill-estimate``
(``scripts/timing/fill.tcl``) therefore copies the fill onto a ground net of
its own before extraction, which couples more than the floating fill of a
chip and makes the estimate an upper bound for these shapes. It places the
ORFS platform's fill (``fill.json``: 2 x 5 um shapes, 1.2 um apart and
1.0 um from other metal) on the sign-off databases of both levels and times
the macro flat at the slow corner. On the build of c13cc07
(``TIMING_CHECKS=build/checks.s8``):

=================================  ===============  ====================
Figure                             without fill     with grounded fill
=================================  ===============  ====================
wire capacitance, tile (nominal)   151.729 pF       156.468 pF (+3.1%)
wire capacitance, top (nominal)    326.407 pF       339.429 pF (+4.0%)
flat setup, func slow              +0.046 ns        -0.068 ns (23 endpoints)
reset synchronizer into tile 5     +0.090 ns        -0.068 ns
loop A+1                           +0.047 ns        -0.019 ns
flat hold, func slow               +0.133 ns        +0.182 ns
=================================  ===============  ====================

The fill covers 1.07%, 1.73% and 4.31% of the tile on Metal2 to Metal4, and
36%, 45% and 45% on Metal5, TopMetal1 and TopMetal2, because the tile's
routing leaves few gaps of 4.4 um. At the top it covers 1.4% to 7.7% of the
outline on Metal1 to Metal5. The fast corner and the shift mode were not
timed with fill.

With the second sizing round
----------------------------

``make timing-fill-estimate`` on the sign-off results of the build that
added the ECO stage's second sizing round (``eco_margin.rst``) gave a
positive slack. The tile is unchanged, with 156.468 pF of nominal wire
capacitance with fill.

=================================  ===============  ====================
Figure                             without fill     with grounded fill
=================================  ===============  ====================
wire capacitance, top (nominal)    326.228 pF       339.241 pF (+4.0%)
flat setup, func slow              +0.045 ns        +0.032 ns
loop A+4                           +0.045 ns        +0.032 ns
loop A+1                           +0.123 ns        +0.050 ns
reset synchronizer into tile 5     +0.481 ns        +0.358 ns
flat hold, func slow               +0.133 ns        +0.182 ns
=================================  ===============  ====================

The estimate rests on the platform's fill shapes, grounded, and not on the
chip's fill, so the chip's own fill must still be timed with the macro.

With the second pass of the ECO stage
-------------------------------------

``make timing-fill-estimate`` on the sign-off results of the build of
4179fca, whose ECO stage runs in two passes (``eco_margin.rst``), gave:

=================================  ===============  ====================
Figure                             without fill     with grounded fill
=================================  ===============  ====================
wire capacitance, top (nominal)    326.254 pF       339.271 pF (+4.0%)
flat setup, func slow              +0.085 ns        +0.065 ns
loop A+4                           +0.085 ns        +0.070 ns
loop A+1                           +0.264 ns        +0.190 ns
reset synchronizer into tile 5     +0.482 ns        +0.358 ns
flat hold, func slow               +0.133 ns        +0.182 ns
=================================  ===============  ====================

With fill the worst path is now feeder 1's write address into the enable
of its first SRAM (``A_MEN``, +0.065 ns), ahead of A+4.

Release 1.5
-----------

``make timing-fill-estimate`` on the sign-off results of the build of
release 1.5 (``README.md`` of tag ``v1.5``, section Targets and results of release 1.5) gave:

=================================  ===============  ====================
Figure                             without fill     with grounded fill
=================================  ===============  ====================
wire capacitance, top (nominal)    326.463 pF       340.201 pF (+4.2%)
flat setup, func slow              +0.055 ns        +0.043 ns
loop A+4                           +0.055 ns        +0.043 ns
loop A+1                           +0.310 ns        +0.263 ns
reset synchronizer into tile 5     +0.594 ns        +0.485 ns
flat hold, func slow               +0.161 ns        +0.196 ns
=================================  ===============  ====================

With fill the worst path is A+4 again, from ``u_error.stage_rows_i[64]``
to ``u_error.error_i[17]``. Feeder 1's SRAM enable, the worst path with
fill in release 1.4, is no longer among the three worst.

Release 1.6
-----------

``make timing-fill-estimate`` on the sign-off results of the build of
release 1.6 (``README.md``, section Targets and results) gave:

=================================  ===============  ====================
Figure                             without fill     with grounded fill
=================================  ===============  ====================
wire capacitance, tile (nominal)   151.729 pF       156.468 pF (+3.1%)
wire capacitance, top (nominal)    312.112 pF       325.215 pF (+4.2%)
flat setup, func slow              +0.185 ns        +0.103 ns
loop A+4                           +1.506 ns        +1.449 ns
loop A+1                           +0.503 ns        +0.461 ns
reset synchronizer into the tiles  +0.789 ns        +0.653 ns
flat hold, func slow               +0.179 ns        +0.236 ns
=================================  ===============  ====================

The worst path with fill is the tile's own ``u_mac.operand_coef_q``, as
without it; at the top A+1 stays the worst stage of the loop. The top's
totals are summed over the ``*D_NET`` lines of the sign-off run's and of
the fill run's SPEF.
