source [file join [file dirname [info script]] settings.tcl]

load_timing
read_db $build_dir/5_3_groute.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set drc_file $report_dir/detailed_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1

# Diodes found by the check on the routed wires cost another detailed route
# each round, with the fill taken out to make room for them.
set round 0
while {[check_antennas] && $round < $antenna_route_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
  incr round
}
check_antennas -report_file $report_dir/route_antennas.rpt
global_connect

write_db $build_dir/6_1_route.odb
corner_extract $platform_dir/rcx_patterns.rules $build_dir/6_1_route.spef

# routed figures
set violations 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set report [open $report_dir/route_summary.rpt w]
puts $report "router violations      $violations"
puts $report "antenna repair rounds  $round"
close $report
report_stage_timing detailed
