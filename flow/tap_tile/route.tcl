source flow/tap_tile/settings.tcl
source flow/tap_tile/timing.tcl

load_stage $build/6_2_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc
corner_rc $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# detailed route
set route_options [list -output_drc $reports/6_3_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antennas left by the router
# A diode needs room, so the fillers are taken out around each repair and put back.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas $antenna_diode -iterations 5
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_options
}
check_placement -verbose
global_connect
supply_check

write_db $build/6_3_route.odb
