source flow/tap_tile/settings.tcl

# one corner a session, since with several loaded every view gets the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set views $build/views
file mkdir $views
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database

# clock tree from the stage after placement on
set stage [scan [file tail $database] %d]
if {$stage >= 6} {
  set ::clock_tree_built 1
}

# The views are timed from the pins, so the drivers that the functional
# constraints put on the inputs are left out.
set view_sdc $views/tap_tile_views.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_constraints $view_sdc

# The scan ports are left free so that the views keep the shift arcs, which
# the top holds by its own case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

if {[file exists [file rootname $database].spef]} {
  read_spef [file rootname $database].spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 6} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tap_tile_$corner -cell_name tap_tile $views/tap_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tap_tile.lef
}
