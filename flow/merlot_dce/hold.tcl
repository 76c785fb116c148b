source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# The stage runs twice. The second pass sizes again on the extraction of the
# first one's route, because a round times its resized cells on their old
# wires, and in the full rows around the error unit the detailed placer moves
# most of them (runs/eco_margin.rst).
set input $build_dir/$::env(ECO_INPUT)
set output $build_dir/$::env(ECO_OUTPUT)

load_timing
read_db $input.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells [lmap name $dont_use_cells {string cat */ $name}]]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_corner_spef $input.spef

# setup in functional operation, then hold with the scan ports free as in
# the tree's stage, both on the extracted wires of every corner. Setup is
# repaired by sizing and pin swaps only: rebuffering here stopped with
# RSZ-0074 (a tree from global routes that reach fewer pins than the net has).
eco_begin
report_worst_slack -max -digits 3 > $report_dir/eco_setup_before.rpt
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp

# extra margin on the loop and reset paths
set loop_clock_pins [get_pins -of_objects [get_cells $eco_loop_registers] -filter "name == CLK"]
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk_core"]
set registers [all_registers -cells]
set_clock_uncertainty -setup $eco_loop_uncertainty $loop_clock_pins
set_clock_uncertainty -setup $eco_reset_uncertainty $tile_clock_pins
set_dont_touch $registers
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
  -skip_last_gasp
unset_dont_touch $registers
unset_clock_uncertainty -setup $loop_clock_pins
unset_clock_uncertainty -setup $tile_clock_pins

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# slew on the extracted wires
# Buffering fails here as above, so the driver of each pin over the limit
# takes the next drive strength of its cell. A feeder inverter (sg13g2_inv_4)
# drove 800 um of wire to a buffer under tile 0 and reached it at 1.14 ns.
set slew_file $report_dir/eco_slew.rpt
for {set round 0} {$round < 3} {incr round} {
  report_check_types -max_slew -violators > $slew_file
  set source [open $slew_file]
  set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $source]]
  close $source
  set drivers {}
  foreach {line pin} $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  puts "eco slew round $round pins [expr {[llength $pins] / 2}] drivers [dict size $drivers]"
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
      continue
    }
    set stronger {}
    foreach cell [get_lib_cells -quiet */${stem}*] {
      set candidate [get_name $cell]
      if {[regexp "^${stem}(\\d+)\$" $candidate -> size] && $size > $strength && $candidate ni $dont_use_cells
          && ($stronger eq "" || $size < [lindex $stronger 1])} {
        set stronger [list $candidate $size]
      }
    }
    if {$stronger ne ""} {
      replace_cell [get_cells $name] [lindex $stronger 0]
    }
  }
}

eco_finish $report_dir/route_drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $output.odb
write_def $output.def
write_verilog $output.v
eco_extract $output.spef

report_stage_timing route
report_design_area > $report_dir/route_area.rpt
