source [file join [file dirname [info script]] settings.tcl]

load_timing
read_db $build_dir/4_pdn.odb
load_constraints
set_dont_use [get_lib_cells [lmap name $dont_use_cells {string cat */ $name}]]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Timing-driven global placement stops in its buffering (RSZ-2008) with the
# regions in place, so timing is repaired after legal placement instead.
global_placement -density $place_density

# port buffers, electrical repair and legal rows
buffer_ports
estimate_parasitics -placement
repair_design
adopt_region_cells
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Repair strings dozens of single-fanout rebuffer cells in series on some
# paths and then fails on them. Every rebuffer chain is taken out and the
# sizing repeated without new buffers. An empty or unmatched list would remove
# every buffer.
set chained {}
foreach inst [get_cells rebuffer*] {
  set load_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
  if {[llength $load_pins] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $load_pins]]]} {
    lappend chained [get_full_name $inst]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  repair_design
  repair_timing -setup -skip_last_gasp -skip_buffering
}
adopt_region_cells
detailed_placement
check_placement -verbose
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/5_place.odb

# placed timing, slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/place_wns.rpt
report_tns -max -digits 3 > $report_dir/place_tns.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $report_dir/place_setup.rpt
report_design_area > $report_dir/place_area.rpt

# congestion across the spine
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

# nets that cross each channel of the tile row within the spine
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set report [open $report_dir/place_spine.rpt w]
puts $report "cut_um nets guides_by_layer"
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  set cut [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  set spine_top [lindex $west 2]
  set nets 0
  set layers {}
  foreach net [$block getNets] {
    set crossed 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] <= $spine_top} {
        dict incr layers [[$guide getLayer] getName]
        set crossed 1
      }
    }
    incr nets $crossed
  }
  puts $report "[expr {$cut / [$block getDbUnitsPerMicron]}] $nets $layers"
}
close $report
