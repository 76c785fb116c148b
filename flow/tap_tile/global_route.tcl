source flow/tap_tile/settings.tcl
source flow/tap_tile/timing.tcl
source flow/tap_tile/reports.tcl

load_stage $build/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
corner_rc $platform/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
pin_access
global_route -congestion_report_file $reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports 6_2_grt_first

# repair on global-route parasitics
# A 200 um net read 0.99 ns of slew here and 1.016 ns once routed and
# extracted (the limit is 1.0 ns), so the repair keeps a margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# The reroute after repair and the diodes cost slack, so setup is repaired
# once more before the rows are filled.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The repair times the nets that it changes by placement estimates, and
# their global routes cost the slow corner 0.3 ns again (-0.12 to -0.44 ns).
# The cells are therefore sized once more on the routes themselves, with no
# new buffers, whose nets would need another route.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
global_route -start_incremental
detailed_placement
global_route -end_incremental

# fill
filler_placement $filler_cells
check_placement -verbose
global_connect
supply_check

estimate_parasitics -global_routing
stage_reports 6_2_grt

write_db $build/6_2_grt.odb
