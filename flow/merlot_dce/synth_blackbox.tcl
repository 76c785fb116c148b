# The front end leaves the tile's parameter and even its genvars on the black
# box instances, which the netlist readers of the later stages reject. The
# hardened view has no parameters, so every one is taken off.
set dump [tee -q -s result.string dump t:tap_tile]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  lappend names -unset $name
}
if {[llength $names] > 0} {
  setparam {*}[lsort -unique -stride 2 -index 1 $names] t:tap_tile
}
