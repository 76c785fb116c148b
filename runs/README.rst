Runs
====

One row per run that decided something. Placement figures are at the slow
corner with ideal clocks and estimated wires (estimates), hold at the fast
corner before any hold repair. No run has reached clock tree, routing or DRC,
so those columns are empty.

==================  ==============  =========  =========  ========  ========  =====  ===============  =====================
Run                 Stage reached   WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Area (um2)       Record
==================  ==============  =========  =========  ========  ========  =====  ===============  =====================
tile, TAPS 20/19/18 synthesis                                                        212,982 to       ``taps.rst``
                                                                                     200,860
tile, first         placement       -4.122                                           cells 216,302    ``tile_placement.rst``
tile, Booth pass    placement       -1.953                                                            ``tile_placement.rst``
tile, flow fixes    placement       -1.215     -701       -0.192                                      ``tile_placement.rst``
tile, base          placement       -0.892     -612.5                                die 487.7 wide   ``tile_placement.rst``
tile, run B         placement       -0.350     -129.3                                die 496.3 wide   ``tile_placement.rst``
tile, final         placement       +0.023     0.000      -0.154                     die 427,966      ``tile_placement.rst``
top, first          placement       about -1                                                          ``top_placement.rst``
top, final          global route    -0.018     -0.104                0               die 4,105,000    ``top_placement.rst``
==================  ==============  =========  =========  ========  ========  =====  ===============  =====================

The picture ``merlot_dce_place.png`` is the final top placement, drawn by
``make merlot_dce-image`` (``flow/merlot_dce/image.tcl``) and reduced to
800 x 200 pixels with ImageMagick (``convert -resize 800x200 -colors 64``).

Known weaknesses
----------------

* Placed timing rests on ideal clocks and the tile's placed Liberty. Skew,
  hold after the tree and the flat timing across both levels are not
  measured.
* ABC's results move by about 0.25 ns between equivalent netlists, and the
  top's placed slack moved by several tenths between runs of the same
  settings.
* Scan chains are not stitched. Every scan flip-flop's data input is open.
* Mutants that survive the bench: at the top a lost reset of the feeder's
  read flag and of the core side's busy flag, and an inverted tap-grant match
  in the core access (unreachable at the specified clock ratio by analysis);
  in the tile an always-enabled update product gate and a partial sum
  reloaded on every product, neither visible at the top's ports. Each has a
  written argument in the bench work and none a formal proof.
* The hand-written multipliers are shown equal to the specification's
  formulas by simulation (exhaustive for the MAC's coefficient and sample
  pairs), not by a formal proof.
