Tile size and TAPS
==================

The first synthesis of the tile was run at three values of ``TAPS`` with the
project's ORFS settings (``flow/tap_tile/config.mk``: slang front end, Booth
multipliers, ABC area script, slow corner). The RTL was the first complete
tile. Each count is every cell in ``synth_stat.txt``.

========  ===========  ===============  ==========================
``TAPS``  tile cells   tile area (um2)  macro with top's own 5,609
========  ===========  ===============  ==========================
20        15,305       212,982          97,439
19        14,783       206,238          94,307
18        14,655       200,860          93,539
========  ===========  ===============  ==========================

About 325 cells and 6,000 um2 go with each tap (delay-line entry, two tap
rails, their clock gate and the select), so the figure at 19 falls below the
trend by ABC's run-to-run spread of a few hundred cells. ``TAPS = 18`` is
nearest the plan's 14,000 cells per tile and within 0.5% of its 94,000 in all,
and was set in ``merlot_pkg``. It also frees two cycles of the adaptation
loop (9 cycles in steady traffic).

Later RTL changes for timing moved the tile's synthesized count to 14,009
cells (12,943 without buffers, 194,064 um2), and the top's own logic to 7,461
cells without buffers once the hclk side and the error unit were complete.
These later figures were not used to revisit ``TAPS``.
