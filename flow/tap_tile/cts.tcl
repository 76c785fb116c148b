source flow/tap_tile/settings.tcl
source flow/tap_tile/timing.tcl
source flow/tap_tile/reports.tcl

load_stage $build/5_2_chain.odb
read_constraints $func_sdc
corner_rc $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
unset_case_analysis [get_ports {scan_en scan_mode}]

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# clock fanout
# The tree builder can leave a branch root driving more sinks than the kit's
# limit of 8. Such a buffer gets clones beside it, each taking a group of
# its sinks by position, which keeps the branch's latency.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xMin] [$box yMin]]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $cts_fanout_max} {
    continue
  }
  set buffer [$driver getInst]
  if {![regexp {^(clkbuf|delaybuf)_} [$buffer getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set groups [expr {int(ceil([llength $sinks] / double($cts_fanout_max)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
  for {set group 1} {$group < $groups} {incr group} {
    set clone [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$group"]
    lassign [$buffer getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input
    set output [odb::dbNet_create $block "[$net getName]_split$group"]
    $output setSigType CLOCK
    [$clone findITerm X] connect $output
    foreach item [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set sink [lindex $item 0]
      $sink disconnect
      $sink connect $output
    }
    incr split
  }
}
puts "clock fanout: $split clone buffers"

# clock gate enables
# A gate sits among its registers, often far from the logic that drives its
# enable, and the resizer leaves such a long enable net over the slew limit.
# Each one longer than the reach gets a buffer at its driver.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate [$inst findITerm GATE]
  set net [$gate getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [$inst getLocation] gate_x gate_y
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / $micron > $gate_enable_reach} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_enable_buffer] "[$inst getName]_enable_buffer"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "[$net getName]_buffered"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $gate disconnect
      $gate connect $output
      incr buffered
    }
  }
}
puts "clock gate enables: $buffered buffered"

# ungated branch
# The builder takes the clock gates as macro sinks and holds the ungated
# registers back by a chain of delay buffers to its own estimate of the gated
# branches. That estimate came out late, and the ungated registers launch the
# update loop into the gated tap weights and the MAC's operand register. The
# chain is cut from its end until the latest ungated register arrives no
# later than the earliest register that a worst path from the branch captures.
set regs_net [$block findNet clk_core_regs]
if {$regs_net eq "NULL"} {
  utl::error FLW 60 "the tree has no ungated branch clk_core_regs"
}
set regs_root [[$regs_net getFirstOutput] getInst]
set chain {}
set net [[$regs_root findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    break
  }
  set buffer [$driver getInst]
  if {![string match delaybuf_* [$buffer getName]]} {
    break
  }
  lappend chain $buffer
  set net [[$buffer findITerm A] getNet]
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set ungated {}
set nets [list $regs_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    } elseif {[dict exists $clock_pins [string map {\\ {}} [$iterm getName /]]]} {
      lappend ungated [string map {\\ {}} [$iterm getName /]]
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
set target ""
foreach pin $ungated {
  set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  set register [get_cells -of_objects [get_pins $pin]]
  set path [lindex [find_timing_paths -path_delay max -from $register] 0]
  if {$path eq ""} {
    continue
  }
  set capture [get_property $path endpoint_clock_pin]
  if {$capture ne "" && [dict exists $clock_pins [get_full_name $capture]] && [get_full_name $capture] ni $ungated} {
    set arrival [get_property $capture arrival_max_rise]
    if {$target eq "" || $arrival < $target} {
      set target $arrival
    }
  }
}
if {![llength $ungated] || $target eq ""} {
  utl::error FLW 61 "[llength $ungated] ungated registers, no gated capture found"
}
set root_arrival [get_property [get_pins [$regs_root getName]/A] arrival_max_rise]
set cut 0
set gain 0.0
while {$latest - $gain > $target && $cut < [llength $chain]} {
  set buffer [lindex $chain $cut]
  incr cut
  set gain [expr {$root_arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
}
puts [format "ungated branch: %d registers, latest at %.3f ns, earliest capture %.3f ns, %d of %d delay buffers cut" \
  [llength $ungated] $latest $target $cut [llength $chain]]
if {$cut > 0} {
  set feed [[[lindex $chain [expr {$cut - 1}]] findITerm A] getNet]
  set input [$regs_root findITerm A]
  $input disconnect
  $input connect $feed
  foreach buffer [lrange $chain 0 [expr {$cut - 1}]] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
global_connect
estimate_parasitics -placement
detailed_placement

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $func_sdc
corner_rc $platform/setRC.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
supply_check

# clock and timing reports
estimate_parasitics -placement
stage_reports 6_1_cts

write_db $build/6_1_cts.odb
