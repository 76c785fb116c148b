source flow/tap_tile/settings.tcl

load_stage $build/4_pdn.odb
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# The scan ports are left free here, unlike in either sign-off mode, so that
# shift paths get hold repair and buffer_ports reaches them.
unset_case_analysis [get_ports {scan_en scan_mode}]

# global placement
set placement_options [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
write_db $build/5_1_global.odb

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair runs on a legal placement, since legalizing after it cost
# about 1 ns of slack on this tile.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# repair_timing strings long rebuffer chains on side paths. They are taken
# out, and the nets repaired again without new buffers.
set chained {}
foreach inst [get_cells rebuffer*] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend chained [get_full_name $inst]
  }
}
puts "rebuffer chains: [llength $chained] buffers"
# remove_buffers with no argument strips every buffer, so it runs only on a list
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_design
}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
supply_check
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing
estimate_parasitics -placement
unconstrained_check $reports/5_place_unconstrained.txt
report_worst_slack -max -digits 3 > $reports/5_place_wns.txt
report_tns -max -digits 3 > $reports/5_place_tns.txt
report_worst_slack -min -digits 3 > $reports/5_place_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/5_place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/5_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

write_db $build/5_place.odb
