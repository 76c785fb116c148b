# flat timing of the top with every tile copy, one mode and one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_results $::env(FLAT_TILE)
set top_results $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file delete -force $out
file mkdir $out

set started [clock seconds]
proc section {name} {
  puts "section $name at [expr {[clock seconds] - $::started}] s"
  flush stdout
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc clean {name} {
  return [string map {\\ ""} $name]
}

# libraries, the SRAM's fast view is characterized at -55 C
# Standard cells are timed with the platform's copy of the kit's Liberty
# (revision 0.1.3), the one that sign-off reads at both levels. FLAT_LIBERTY=kit
# reads the kit's own release (0.1.4) instead, whose input pins carry a
# capacitance range, for the analysis of that release alone.
switch $::env(FLAT_LIBERTY) {
  platform {
    read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  }
  kit {
    read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
  }
  default {
    error "FLAT_LIBERTY is $::env(FLAT_LIBERTY), not platform or kit"
  }
}
read_liberty [need $kit/sg13g2_sram/lib/${sram}_[string map {m40C m55C} $corner].lib]

# netlists and parasitics
read_verilog [need $tile_results/layout/final.v]
read_verilog [need $top_results/layout/final.v]
link_design merlot_dce
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq "" || [get_property [get_cells $tile] ref_name] ne "tap_tile"} {
    error "$tile is not a linked tap_tile"
  }
}
read_spef [need $top_results/parasitics/$corner.spef]
foreach tile $tiles {
  read_spef -path $tile [need $tile_results/parasitics/$corner.spef]
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# An unannotated driver matters only where its net has loads.
set annotation [open $out/annotation.txt]
set unannotated [open $out/unannotated.tsv w]
set kind ""
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line -> partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    puts $unannotated "unparsed\t$line"
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts $unannotated "$kind\t[clean $name]\tunknown"
    continue
  }
  set loads 0
  if {$net ni {"" NULL}} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        incr loads
      }
    }
  }
  puts $unannotated "$kind\t[clean $name]\t$loads"
}
close $annotation
close $unannotated

# The port delays count from the register nearest the mean arrival, as in
# the routed top, so the tree is taken as built before the SDC is read.
set ::clock_tree_built 1
read_sdc [need constraints/merlot_dce.$mode.sdc]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

section slack
# slack summary
set summary [open $out/slack.tsv w]
foreach {kind side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $summary [format "%s\t%.4f\t%.4f\t%d" $kind $worst $total $failing]
}
close $summary

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $out/hold_paths.txt

# Path ends are freed by the next search, so each is read at once.
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
  }
  return $worst
}

proc path_row {channel label side worst} {
  lassign $worst slack start end
  puts $channel [format "%s\t%s\t%.4f\t%s\t%s" $label $side $slack \
    [clean [get_full_name $start]] [clean [get_full_name $end]]]
}

section crossings
# paths across a tile edge
set crossing_file [open $out/crossings.tsv w]
close [open $out/crossing_paths.txt w]
foreach {label instances patterns} {
  line_tile {u_tile1 u_tile2 u_tile4 u_tile5} {line_in*}
  line_feeder {u_tile0 u_tile3} {line_in*}
  spine_in {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5} {rst_n cmd_* err_* step* leak* tap_req tap_write tap_index* tap_rail tap_wdata* scan_en scan_mode}
  spine_out {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5} {psum_* tap_rdata*}
  scan_in {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5} {scan_in}
  scan_out {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5} {scan_out}
} {
  set pins {}
  foreach instance $instances {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $instance/$pattern]
    }
  }
  if {![llength $pins]} {
    error "no pins for crossing $label"
  }
  foreach side {max min} {
    set worst [worst_path -through $pins -path_delay $side]
    if {![llength $worst]} {
      # Without a path the pins must be open or tied at the top, as the scan
      # pins are while the chains are not stitched.
      set connected 0
      foreach pin $pins {
        # an unconnected hierarchical pin gives the name NULL
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_full_name $other] eq [get_full_name $pin]} {
            continue
          }
          if {[get_property $other is_hierarchical]
              || ![string match "sg13g2_tie*" [get_property [get_cells -of_objects $other] ref_name]]} {
            set connected 1
          }
        }
      }
      puts $crossing_file [format "%s\t%s\tnone\t%s\t%d pins" $label $side \
        [expr {$connected ? "connected" : "tied_or_open"}] [llength $pins]]
      continue
    }
    path_row $crossing_file $label $side $worst
    sta::redirect_file_append_begin $out/crossing_paths.txt
    report_checks -from [lindex $worst 1] -through $pins -to [lindex $worst 2] -path_delay $side -digits 3
    sta::redirect_file_end
  }
}
close $crossing_file

section arrivals
# clock arrivals at every register and SRAM clock pin
set arrival_file [open $out/arrivals.tsv w]
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    continue
  }
  set name [clean [get_full_name $pin]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $arrival_file [format "register\t%s\tclocks=%d\t-\t-" $name [llength $clocks]]
    continue
  }
  puts $arrival_file [format "register\t%s\t%s\t%.4f\t%.4f" $name [get_full_name $clocks] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram"] {
  set pin [get_pins [get_full_name $cell]/A_CLK]
  set clocks [get_property $pin clocks]
  puts $arrival_file [format "sram\t%s\t%s\t%.4f\t%.4f" [clean [get_full_name $pin]] [get_full_name $clocks] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival_file

section neighbours
# delay-line paths into each tile, launch and capture clock pins
set neighbour_file [open $out/neighbours.tsv w]
foreach {from to} {feeder0 u_tile0 u_tile0 u_tile1 u_tile1 u_tile2 feeder1 u_tile3 u_tile3 u_tile4 u_tile4 u_tile5} {
  foreach side {min max} {
    set ends [find_timing_paths -through [get_pins $to/line_in*] -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $ends {
      set launch [get_property $path_end startpoint]
      if {[get_property $launch direction] ne "input"} {
        set launch [get_pins -of_objects [get_cells -of_objects $launch] -filter "is_clock"]
      }
      puts $neighbour_file [format "%s\t%s\t%s\t%.4f\t%s\t%s" $from $to $side [get_property $path_end slack] \
        [clean [get_full_name $launch]] [clean [get_full_name [get_property $path_end endpoint_clock_pin]]]]
    }
  }
}
close $neighbour_file

section loop
# adaptation loop, stage by stage, from the registers that carry the loop's
# value into the data inputs of the next stage's registers, and into those
# inputs from any register; setup and hold at the slow and fast corners in
# func only, since each filtered search takes seconds
set loop_sides {}
if {$mode eq "func"} {
  set loop_sides [dict get {slow_1p08V_125C {max min} fast_1p32V_m40C {max min} typ_1p20V_25C {}} $corner]
}
set registers {}
foreach cell [all_registers -cells] {
  lappend registers [list [clean [get_full_name $cell]] $cell]
}
proc registers_matching {pattern} {
  global registers
  set found {}
  foreach entry $registers {
    if {[regexp $pattern [lindex $entry 0]]} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}
set loop_file [open $out/loop.tsv w]
close [open $out/loop_paths.txt w]
set tile_register {^u_tile[0-5]/}
foreach {stage edge start_pattern end_pattern} [list \
  accumulate_to_psum A "${tile_register}u_mac\\.(accumulator|product)_\[iq\]\\\[" "${tile_register}u_mac\\.psum_\[iq\]\\\[" \
  psum_to_combiner A+1 "${tile_register}u_mac\\.psum_\[iq\]\\\[" {^u_combiner\.sum_[iq]\[} \
  combiner_sum A+2 {^u_combiner\.sum_[iq]\[} {^(u_combiner\.out_[iq]\[|u_error\.held_modulus_)} \
  error_stage A+3 {^(u_combiner\.out_[iq]\[|u_error\.held_modulus_)} {^u_error\.(stage_|decision_)} \
  error_register A+4 {^u_error\.(stage_|decision_)} {^u_error\.error_[iq]\[} \
  error_to_tiles A+5 {^u_error\.error_[iq]\[} "${tile_register}sweep_err_\[iq\]\\\[" \
  update_product T0-1 "${tile_register}sweep_err_\[iq\]\\\[" "${tile_register}u_update\\.product_\[iq\]\\\[" \
  tap_write T0 "${tile_register}u_update\\.product_\[iq\]\\\[" "${tile_register}g_tap\\\[\[0-9\]+\\\]\\.weight_\[iq\]\\\[" \
  coefficient T0 "${tile_register}u_update\\.product_\[iq\]\\\[" "${tile_register}u_mac\\.operand_coef_\[iq\]\\\[" \
  mac_product T0+1 "${tile_register}u_mac\\.operand_coef_\[iq\]\\\[" "${tile_register}u_mac\\.product_\[iq\]\\\[" \
  accumulate T0+2 "${tile_register}u_mac\\.product_\[iq\]\\\[" "${tile_register}u_mac\\.accumulator_\[iq\]\\\[" \
] {
  set starts [registers_matching $start_pattern]
  set ends [registers_matching $end_pattern]
  if {![llength $starts] || ![llength $ends]} {
    puts $loop_file [format "%s\t%s\tnames\t%d\t%d\t%s\t%s" $stage $edge [llength $starts] [llength $ends] $start_pattern $end_pattern]
    continue
  }
  set data_pins [get_pins -of_objects $ends -filter "lib_pin_name == D"]
  foreach side $loop_sides {
    foreach scope {loop all} {
      if {$scope eq "loop"} {
        set worst [worst_path -from $starts -to $data_pins -path_delay $side]
      } else {
        set worst [worst_path -to $data_pins -path_delay $side]
      }
      if {![llength $worst]} {
        puts $loop_file [format "%s\t%s\t%s\t%s\tnone" $stage $edge $scope $side]
        continue
      }
      path_row $loop_file "$stage\t$edge\t$scope" $side $worst
      sta::redirect_file_append_begin $out/loop_paths.txt
      report_checks -from [lindex $worst 1] -to [lindex $worst 2] -path_delay $side -digits 3
      sta::redirect_file_end
    }
  }
}
close $loop_file

set marker [open $out/complete w]
puts $marker "$mode $corner"
close $marker
puts "flat timing $mode $corner written to $out"
