source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

load_timing
read_db $build_dir/6_2_skew.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells [lmap name $dont_use_cells {string cat */ $name}]]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_corner_spef $build_dir/6_2_skew.spef

# skew floor
# The useful skew of the capture gate makes its registers among the latest
# of the clock. Leaves whose registers come more than the spread limit
# before the latest sink get balance buffers ahead of their own input, so
# that their registers keep the leaf's clock slew. An SRAM clock pin counts
# as a register, and the buffer that drives it as its leaf.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tile_delay [lindex [tile_insertion $tile_views/${tile_master}_slow.lib] 1]
set latest 0
set leaves {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq $sram_master && ![string match */A_CLK [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$ref eq $tile_master} {
    set latest [expr {max($latest, $arrival + $tile_delay)}]
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict set leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin] $arrival
}
set floor [expr {$latest - $skew_limit + $skew_floor_margin}]
set floor_report [open $report_dir/skew_floor.rpt w]
puts $floor_report [format "latest %.3f ns, floor %.3f ns (spread limit %.3f, margin %.3f)" $latest $floor $skew_limit $skew_floor_margin]
puts $floor_report "leaf registers early_ns late_ns launch_slack_ns buffers"
eco_begin
set count 0
dict for {leaf pins} $leaves {
  set arrivals [dict values $pins]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  if {$early >= $floor} {
    continue
  }
  set buffers [expr {int(ceil(($floor - $early) / $skew_step))}]
  set slack ""
  foreach pin [dict keys $pins] {
    foreach output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
  }
  # The tree builder's dummy loads, cells whose outputs drive nothing, sit
  # on some leaves to even their load. They move with the leaf and don't
  # count against it.
  set loads 0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
    set dummy 1
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net ne "" && ([llength [get_pins -of_objects $net -filter "direction == input"]] || \
        [llength [get_ports -quiet -of_objects $net]])} {
        set dummy 0
      }
    }
    if {!$dummy} {
      incr loads
    }
  }
  set line [format "%s %d %.3f %.3f %s" $leaf [dict size $pins] $early $late [expr {$slack eq "" ? "-" : [format %.3f $slack]}]]
  if {![string match sg13g2_buf_* [get_property [get_cells $leaf] ref_name]] || $loads != [dict size $pins]} {
    puts $floor_report "$line 0 (not a leaf buffer of registers only)"
    continue
  }
  if {$late + $buffers * $skew_step > $latest} {
    puts $floor_report "$line 0 (would end after the latest register)"
    continue
  }
  if {$slack ne "" && $slack < $buffers * $skew_step + $skew_floor_launch_margin} {
    puts $floor_report "$line 0 (launch slack)"
    continue
  }
  puts $floor_report "$line $buffers"
  set pin [get_pins $leaf/A]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -buffer_cell $balance_buffer -load_pins $pin -buffer_name clock_floor_$count \
      -net_name clock_floor_net_$count -location $location
    incr count
  }
}
close $floor_report
puts "skew floor buffers $count"
eco_finish $report_dir/floor_drc.rpt

write_db $build_dir/6_3_floor.odb
eco_extract $build_dir/6_3_floor.spef
