# the platform's metal fill on one routed level, for the estimate of what the
# chip's fill costs the macro
source [file join [file dirname [info script]] cut_resistance.tcl]

set out $::env(FILL_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file delete -force $out
file mkdir $out/layout $out/parasitics
file copy $::env(FILL_NETLIST) $out/layout/final.v

read_db $::env(FILL_DATABASE)
set block [ord::get_db_block]
lef_cut_resistance $platform/lef/sg13g2_tech.lef

density_fill -rules $platform/fill.json
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "density_fill placed no fill"
}

# fill as grounded wires
# The extraction leaves fill shapes out, so they are copied onto a ground
# net of their own. Grounded fill couples more than floating fill does, so
# the estimate is an upper bound.
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
array set area {}
foreach fill $fills {
  set box [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  set name [$layer getName]
  if {![info exists area($name)]} {
    set area($name) 0.0
  }
  set area($name) [expr {$area($name) + double([$box dx]) * [$box dy]}]
}
set die [$block getDieArea]
foreach name [lsort [array names area]] {
  puts [format "fill %s %.2f%% of the outline" $name [expr {100.0 * $area($name) / ([$die dx] * double([$die dy]))}]]
}

# slow corner
# The slow SPEF carries the sign-off's factor of 1.12 in its capacitance
# unit, as sign-off writes it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/parasitics/nominal.spef
set source [open $out/parasitics/nominal.spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text]} {
  error "no capacitance unit of 1 PF in the nominal SPEF"
}
set target [open $out/parasitics/slow_1p08V_125C.spef w]
puts -nonewline $target $text
close $target
puts "fill: [llength $fills] shapes"
