source flow/tap_tile/settings.tcl

load_stage $build/1_synth.v
read_constraints $func_sdc
set_dont_use $dont_use

# synthesis buffers and ties
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_tiehi/L_HI]

# core size
# The core is sized for the scan netlist, since the swap to scan flip-flops
# comes after the floorplan and adds about a tenth of the area.
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set scan_master [scan_equivalent [$master getName]]
  if {$scan_master ne ""} {
    set swapped [[ord::get_db] findMaster $scan_master]
    set area [expr {[$swapped getWidth] * [$swapped getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set row_height 3.78
set site_width 0.48
set rows [expr {int(($die_height_max - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$cell_area / $utilization / $core_height}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "core sizing: $flops flip-flops, cell area with scan [format %.0f $cell_area] um2, $rows rows"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# pins
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $center_pins] \
  -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}]
set_io_pin_constraint -pin_names [port_names $south_pins -exclude $center_pins] -region bottom:*
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set mirrored {}
foreach name [port_names $west_pins] {
  lappend mirrored $name [string map {line_in line_out} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# report
set report [open $reports/2_floorplan.txt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "flip_flops $flops"
puts $report "cell_area_with_scan_um2 [format %.0f $cell_area]"
puts $report "utilization_with_scan [format %.3f [expr {$cell_area / ($core_width * $core_height)}]]"
close $report
write_db $build/2_floorplan.odb
