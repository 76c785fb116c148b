set build build/tap_tile
set reports $build/reports
file mkdir $reports

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_libs [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $kit_lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set func_sdc constraints/tap_tile.func.sdc
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# floorplan
set utilization 0.58
set die_height_max 790.0
set core_margin_x 7.68
set core_margin_y 7.56

# pins by edge
set south_pins {clk_core rst_n cmd_* err_i* err_q* step* leak* tap_* psum_* scan_*}
set west_pins {line_in*}
set center_pins {clk_core rst_n}
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3

# routing layers
set min_routing_layer Metal2
set max_routing_layer Metal4
set supply_pin_layer Metal5
set layer_adjustment 0.3

# placement
set place_density 0.68
# Timing-driven global placement gained about 2.7 ns of placed slack on this
# tile and ran cleanly with the scan flip-flops in.
set timing_driven 1

# scan chain
set chain_bands 38
set chain_return_width 30.0
set scan_port_buffer sg13g2_buf_2

# clock tree
# The kit's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
set cts_cluster_size 8
set cts_fanout_max 8
set gate_enable_reach 100.0
set gate_enable_buffer sg13g2_buf_4
set cts_buffer_distance 100
set hold_margin 0.04
# Placement parasitics put the update loop about 0.8 ns faster than global
# routing does, so the repair after the tree aims above zero.
set cts_setup_margin 0.3

# corners: capacitance scaled as sign-off scales it (corner_capacitance)
source [file join [file dirname [info script]] .. common corner_rc.tcl]

# global route
# Metal5 carries no signals here, so Metal3 keeps the same adjustment as Metal4.
set route_layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
# decap cells break M1.b, so only plain fillers go in
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# helpers
proc scan_equivalent {master} {
  global scan_flops
  if {[dict exists $scan_flops $master]} {
    return [dict get $scan_flops $master]
  }
  return ""
}

proc port_names {patterns args} {
  set exclude {}
  if {[lindex $args 0] eq "-exclude"} {
    set exclude [lindex $args 1]
  }
  set names {}
  foreach pattern $patterns {
    set found 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} {
        continue
      }
      set found 1
      set excluded 0
      foreach other $exclude {
        if {[string match $other $name]} {
          set excluded 1
        }
      }
      if {!$excluded && $name ni $names} {
        lappend names $name
      }
    }
    if {!$found} {
      utl::error FLW 3 "no port matches $pattern"
    }
  }
  return $names
}

proc supply_check {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 4 "[llength $open] supply pins are unconnected, the first [lindex $open 0]"
  }
}

# Until the chains are stitched after placement, the scan data pins of the
# flip-flops are open. Those are the only unconstrained endpoints allowed.
proc unconstrained_check {file} {
  set open_scan {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL" && [$data getNet] eq "NULL"} {
      dict set open_scan [string map {"\\" ""} [$inst getName]]/SCD 1
    }
  }
  utl::teeStringBegin
  check_setup -verbose
  set output [utl::teeStringEnd]
  set report [open $file w]
  puts -nonewline $report $output
  close $report
  set unconstrained 0
  set allowed 0
  set problems {}
  foreach line [split $output "\n"] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoint} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {^(Warning|Error)} $line]} {
      lappend problems $line
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> item]} {
      if {[dict exists $open_scan $item]} {
        incr allowed
      } else {
        lappend problems $item
      }
    } elseif {[string trim $line] ne ""} {
      lappend problems "unread line: $line"
    }
  }
  if {$unconstrained > $allowed} {
    lappend problems "$unconstrained unconstrained endpoints, $allowed of them open scan inputs"
  }
  if {[llength $problems]} {
    utl::error FLW 5 "check_setup: [llength $problems] problems, the first: [lindex $problems 0]"
  }
  puts "check_setup: clean apart from $allowed open scan inputs"
}

# repair_timing can string long rebuffer chains on side paths. They are
# taken out and the nets repaired again without new buffers.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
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
}

# stage database and constraints
proc load_stage {database} {
  global tech_lef cell_lef slow_libs fast_libs build
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  if {[file extension $database] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_verilog $database
    link_design tap_tile
  } else {
    read_db $database
  }
}

# An SDC name that matches nothing is only a warning in OpenSTA, so the read
# is captured and any warning from it stops the stage.
proc read_constraints {sdc} {
  global platform
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $output]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  source $platform/setRC.tcl
}

