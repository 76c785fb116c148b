source flow/tap_tile/settings.tcl
source flow/tap_tile/timing.tcl
source flow/tap_tile/reports.tcl

load_stage $build/6_3_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics of the routed tile
file mkdir $build/eco
# adjust_rc sets the session's factor over the last extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner scale} $corner_capacitance {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/eco/$corner.spef
  read_spef -corner $corner $build/eco/$corner.spef
}
stage_reports 6_4_eco_before

# A route that meets setup on its own extraction is kept. The pass below
# takes up every wire, and its fresh route moved the worst paths by as much
# as the sizing gained, so it runs only on a miss. Extraction has already
# dropped the router's patches here, so the routed database is copied.
set routed_slack [scene_slack slow max]
if {$routed_slack >= 0.0} {
  puts [format "eco: setup met at %.3f ns on extracted parasitics, route kept" $routed_slack]
  file copy -force $build/6_3_route.odb $build/6_4_eco.odb
  file copy -force $reports/6_3_route_drc.rpt $reports/6_4_eco_drc.rpt
  exit
}

# sizing on extracted parasitics
# Buffering fails here (RSZ-0074, no tree from the global routes), so the
# repair only resizes cells and swaps pins. The margin covers the change of
# slack that the fresh route below brings (-0.27 ns after a sizing to +0.05).
remove_fillers
set eco_setup_margin 0.25
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
global_route -end_incremental

# The router read its own port wires back as non-orthogonal (DRT-1010) and
# a partial route of the changed nets ran with tens of thousands of markers,
# so every signal wire is taken up and the tile is routed again.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $reports/6_4_eco_congestion.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
filler_placement $filler_cells
check_placement -verbose
global_connect
supply_check

# detailed route
set route_options [list -output_drc $reports/6_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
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

write_db $build/6_4_eco.odb
