Kit Liberty release
===================

Sign-off, the flow and the hand-off views time the standard cells with the
ORFS platform's copy of the kit's Liberty (revision 0.1.3). The kit itself
ships a later release (0.1.4, ``libs.ref/sg13g2_stdcell/lib``). The two
were compared file by file at the slow corner:

* The delay and transition tables agree within 0.2% and 0.7%.
* Every input pin of 0.1.4 carries a ``rise_capacitance_range`` and a
  ``fall_capacitance_range`` in place of a single value. The upper end lies a
  median 10% above the value of 0.1.3 (mean 11%, at most 63%, over 206
  pins), and the timer takes the upper end for late paths. The plain
  ``capacitance`` values are unchanged.
* A few setup and hold constraint tables differ by up to 13%, and the power
  tables by up to 29%.

So the release reads every late path slower through the loads that its
gates see, and the design was closed and signed off on 0.1.3 alone.

Flat timing with the release
----------------------------

``make timing-kit-liberty`` runs the flat sessions and the own timing checks
again with ``FLAT_LIBERTY=kit`` (``scripts/timing/flat.tcl``). On the sign-off
results of the clean build of c13cc07 it gave the figures below
(``TIMING_CHECKS=build/checks.s8``, reports in ``build/checks.s8/kit_liberty``).
``make timing-checks`` into the same folder, with the platform's copy, gave
the first column again.

=================================  ===================  ===================
Figure                             platform copy 0.1.3  kit release 0.1.4
=================================  ===================  ===================
flat setup, func slow              +0.046 ns            -0.225 ns
failing endpoints, func slow       0                    143 (TNS -7.195 ns)
flat hold, worst (func fast)       +0.051 ns            +0.037 ns
loop A+1 (``psum_to_combiner``)    +0.047 ns            -0.207 ns
loop A+4 (``error_register``)      +0.046 ns            -0.225 ns
reset synchronizer into tile 5     +0.090 ns            -0.014 ns
flat clk_core skew, slow / fast    0.568 / 0.297 ns     0.582 / 0.308 ns
=================================  ===================  ===================

.. code-block:: text

   flat setup WNS func slow -0.225 ns
   flat setup TNS func slow -7.195 ns (143 failing endpoints)
   loop setup psum_to_combiner A+1 -0.207 ns
   loop setup error_register A+4 -0.225 ns
   spine into the tiles  func slow  setup  -0.014  u_core_reset.rst_sync_n$_DFF_PN0_/Q  u_tile5/g_tap[1].weight_q[10]$_DFF_PN0_/RESET_B

Every other session (func fast and typical, shift slow and fast) meets setup
and hold. The misses are the two loop stages that useful skew already
carries (A+1 and A+4) and the reset synchronizer's recovery path into tile
5, whose launch the skew floor delays. With the release the macro does not
meet 140 MHz at the slow corner. Every failing path is a single-cycle path
of ``clk_core`` (loop stages and the reset synchronizer's recovery checks;
the ``hclk`` and ``set_max_delay`` groups keep +3.842 and +0.849 ns), whose
setup slack moves one for one with the period, so the release would meet the
slow corner at a period of 7.368 ns (135.7 MHz). That figure is derived from
the slack and was not timed. The sign-off command reads the platform's copy,
and under it both levels pass, so the release's figures are an analysis
beside sign-off. One change aimed at this gap, a parallel-prefix adder at
A+4, was tried on the flow of release 1.2 and not kept, since the top's
placement lost A+1 with it (``top_regions.rst``, section Prefix adder on the
flow of release 1.2). The target stays met as signed off, and this gap is an
open item of the integration notes.

With the second sizing round
----------------------------

The ECO stage's second sizing round (``eco_margin.rst``) sizes the top's
part of A+1 and of the reset path for more margin. ``make
timing-kit-liberty`` on the sign-off results of the build of the commit
that added it gave:

=================================  ===================  ===================
Figure (kit release 0.1.4)         release 1.2          second round
=================================  ===================  ===================
flat setup, func slow              -0.225 ns            -0.209 ns
failing endpoints, func slow       143 (TNS -7.195 ns)  115 (TNS -2.008 ns)
flat hold, worst (func fast)       +0.037 ns            +0.037 ns
loop A+1 (``psum_to_combiner``)    -0.207 ns            -0.089 ns
loop A+4 (``error_register``)      -0.225 ns            -0.209 ns
reset synchronizer into tile 5     -0.014 ns            +0.377 ns
T0 coefficient, inside the tiles   -0.040 ns            -0.040 ns
T0 tap write, inside the tiles     -0.021 ns            -0.021 ns
flat clk_core skew, slow / fast    0.582 / 0.308 ns     0.582 / 0.294 ns
=================================  ===================  ===================

The macro still misses 140 MHz at the slow corner with the release, now by
0.209 ns at A+4, which stands for a period of 7.352 ns (136.0 MHz),
derived from the slack in the same way and not timed.

With the second pass of the ECO stage
-------------------------------------

The ECO stage's second pass (``eco_margin.rst``, section Second pass on
the extraction) sizes the top's part of A+1 and A+4 once more on the
extraction of the first pass. ``make timing-kit-liberty`` on the sign-off
results of the build of 4179fca, and a one-off listing of every failing
endpoint in the same session setup (``report_checks -slack_max 0``, script
not kept) on that build and on release 1.3, gave:

=================================  ===================  ===================
Figure (kit release 0.1.4)         release 1.3          two passes
=================================  ===================  ===================
flat setup, func slow              -0.209 ns            -0.210 ns
failing endpoints, func slow       115 (TNS -2.008 ns)  106 (TNS -1.757 ns)
flat hold, worst (func fast)       +0.037 ns            +0.037 ns
loop A+1 (``psum_to_combiner``)    -0.089 ns            +0.030 ns
loop A+4 (``error_register``)      -0.209 ns            -0.210 ns
reset synchronizer into tile 5     +0.377 ns            +0.377 ns
flat clk_core skew, slow / fast    0.582 / 0.294 ns     0.580 / 0.296 ns
=================================  ===================  ===================

The failing endpoints of the two passes are:

=====================================================  =========  ==========
Endpoints                                              Count      Worst (ns)
=====================================================  =========  ==========
``u_error.error_i[17]`` and ``[16]`` (A+4)             2          -0.210
feeder 1's SRAMs, ``A_MEN`` (write address registers)  2          -0.054
each tile, ``u_mac.operand_coef_q`` (T0 coefficient)   6 x 12     -0.040
each tile, ``g_tap[*].weight_q`` (T0 tap write)        6 x 5      -0.021
=====================================================  =========  ==========

Release 1.3 failed on the same endpoints and on nine of the combiner's
``sum_q`` registers (A+1, -0.089 ns), which now pass. The two SRAM enables
of feeder 1 were among the 115 failing endpoints of release 1.3 already
(-0.054 ns), and the list of misses above this section left them out.
Every failing path is a single-cycle path of ``clk_core``, so the miss
stands for a period of 7.353 ns (136.0 MHz), derived from the slack and not
timed.

Carry-select adder at A+4
-------------------------

A carry-select adder for the error register's sum, in place of the ripple
carry that A+4's worst path runs through, added 1.09 ns of slack to A+4
in a synthesis of the error unit alone with ideal clocks and no wires (an
estimate). In the top's flow it was lost at placement, where the detailed
placer packed the combiner's region, and with that packing avoided, in the
tree and global route stages (``top_regions.rst``, sections Carry-select
adder at A+4 on the flow of release 1.4 and Legalization of the regions).
It is the fourth change at A+4's logic or placement that the top's flow
did not carry through, after the prefix adder, the error rows in stage 1
(``top_clock.rst``) and the padding of the loop's cells
(``eco_margin.rst``). The miss of this record stands.

Release 1.5
-----------

``make timing-kit-liberty`` on the sign-off results of the build of
release 1.5 (``README.md`` of tag ``v1.5``, section Targets and results of release 1.5), whose top keeps
every placement region's members inside their box
(``top_regions.rst``, section Members inside with the tree's buffers on
rows), and a one-off listing of every failing endpoint in the same session
setup (``report_checks -slack_max 0``, script not kept), gave:

=================================  ===================  ===================
Figure (kit release 0.1.4)         release 1.4          release 1.5
=================================  ===================  ===================
flat setup, func slow              -0.210 ns            -0.198 ns
failing endpoints, func slow       106 (TNS -1.757 ns)  104 (TNS -1.725 ns)
flat hold, worst (func fast)       +0.037 ns            +0.032 ns
loop A+1 (``psum_to_combiner``)    +0.030 ns            +0.093 ns
loop A+4 (``error_register``)      -0.210 ns            -0.198 ns
reset synchronizer into tile 5     +0.377 ns            +0.492 ns
flat clk_core skew, slow / fast    0.580 / 0.296 ns     0.569 / 0.240 ns
=================================  ===================  ===================

=====================================================  =========  ==========
Endpoints                                              Count      Worst (ns)
=====================================================  =========  ==========
``u_error.error_i[17]`` and ``[16]`` (A+4)             2          -0.198
each tile, ``u_mac.operand_coef_q`` (T0 coefficient)   6 x 12     -0.040
each tile, ``g_tap[*].weight_q`` (T0 tap write)        6 x 5      -0.02
=====================================================  =========  ==========

The two enables of feeder 1's SRAMs, which failed by 0.054 ns in releases
1.3 and 1.4, where the detailed placer had packed feeder 1's region, now
pass. The tile paths are the tile's own, unchanged since release 1.2, and
the listing gives their slack to two decimals. Every failing path is a
single-cycle path of ``clk_core``, so the miss stands for a period of
7.341 ns (136.2 MHz), derived from the slack and not timed. The miss of
this record stands.

Release 1.6
-----------

``make timing-kit-liberty`` on the sign-off results of the build of
release 1.6 (``README.md``, section Targets and results), whose top gives
stage A+4 no useful skew and has A+1 and A+4 well inside the period, gave:

=================================  ===================  ===================
Figure (kit release 0.1.4)         release 1.5          release 1.6
=================================  ===================  ===================
flat setup, func slow              -0.198 ns            -0.040 ns
failing endpoints, func slow       104 (TNS -1.725 ns)  102 (TNS -1.435 ns)
flat hold, worst (func fast)       +0.032 ns            +0.037 ns
loop A+1 (``psum_to_combiner``)    +0.093 ns            +0.272 ns
loop A+4 (``error_register``)      -0.198 ns            +1.246 ns
reset synchronizer into the tiles  +0.492 ns (tile 5)   +0.690 ns (tile 0)
flat clk_core skew, slow / fast    0.569 / 0.240 ns     0.553 / 0.317 ns
=================================  ===================  ===================

Every stage of the adaptation loop and every path across a tile edge
passes. The five worst endpoints of the slow session are
``u_mac.operand_coef_q[13]`` in five tiles (-0.040 ns), the tile's own
path of the listing above, and the 102 failing endpoints are as many as
that listing's tile paths (6 x 12 + 6 x 5); they were not listed one by one
on this build. The skew over every sink, the SRAM clock pins included,
stays inside 0.6 ns with the kit's release as well. The miss stands for a
period of 7.183 ns (139.2 MHz), derived from the slack and not timed. The
miss of this record stands, inside the tile.
