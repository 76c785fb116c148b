set project_root [file normalize [file join [file dirname [info script]] .. ..]]
source $project_root/flow/common/corner_rc.tcl
set build_dir $project_root/build/merlot_dce
set report_dir $build_dir/reports
file mkdir $report_dir

# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_master tap_tile
set tile_views $project_root/build/tap_tile/views

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_sram/lef/$sram_master.lef \
  $tile_views/$tile_master.lef]
# Standard cells are timed with the platform's copy of the kit's Liberty
# (revision 0.1.3), the one that sign-off reads. The kit's own release (0.1.4)
# reads about 2% slower on the same database.
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
  $tile_views/${tile_master}_slow.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib \
  $tile_views/${tile_master}_fast.lib]

set netlist $build_dir/1_synth.v
set func_sdc $project_root/constraints/merlot_dce.func.sdc

# outline
set aspect_ratio 4.0
set max_top_utilization 0.60
set core_margin 7.56
set spine_height 180.0
set north_band 30.0
set west_strip_min 80.0
set east_margin 10.0

# tile row and center column
set tile_channel 20.0
set column_gap 40.0
set pair_gap 30.0
set macro_halo_x 4.8
set macro_halo_y 7.56

# placement regions
set combiner_cells {u_combiner.* u_error.* u_sequencer.* u_access.*}
set host_cells {u_ahb.*}
set region_utilization 0.45
# Only the address, enable and capture registers of a feeder, its clock gates
# and their fan-in are held in its channel. Port, tie and repair cells raise
# them by about 20% at placement, and the tree with its hold repair by about
# 25% more, so the channel is sized at 35% of their synthesized area and is
# about half full after the tree.
set feeder_pin_cells {g_bank* write_* since_accept* read_* fetch_* accept* u_ring_gate* queue* u_queue_gate*}
set feeder_utilization 0.35
set host_strip_width 170.0
set partial_sum_pins {psum_*}

# pins
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set north_west_pins {br0_*}
set north_center_pins {clk_core rst_core_n}
set north_east_pins {br1_*}
set south_center_pins {out_valid out_i* out_q*}
set west_bus_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata*}
set west_scan_pins {scan_en scan_mode scan_in* scan_out*}
set pin_pitch 1.68

# power grid
set supply_pitch 75.6
set supply_width 2.2
set supply_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 3.0

# scan chains
# The tile's chain length is that of its own stitched netlist.
set tile_scan_length 1740
set sync_first_stage {*.stage$_DFF*}
set scan_port_buffer sg13g2_buf_1
set shift_sdc $project_root/constraints/merlot_dce.shift.sdc

# lockup latches
# A hop longer than one clock buffer span of the tree lands on another
# top-level branch, so it gets a latch like a hop between clock gates.
set lockup_cell sg13g2_dllrq_1
set lockup_tie sg13g2_tiehi
set lockup_hop_length 200.0

# scan enable trees
# scan_en, scan_mode and the clock gates' test enable are constant in both
# modes' SDC, so no later repair sees them. Their trees are sized here in
# shift, with room for the loads that later stages hang on them.
set scan_tree_ports {scan_en scan_mode}
set scan_tree_slew_margin 60

# placement
set place_density 0.55
set routing_layers Metal2-TopMetal1
set clock_routing_layers Metal2-Metal5
# With 0.5 on Metal3 and 0.15 above, a few global-route cells along the
# SRAMs' pin edge overflowed, and the detailed router refuses congested guides.
# With 0.3 on Metal3 the extracted wires of the worst path read about twice
# global routing's estimate, and one pass of the ECO stage's reroutes ran
# 83 minutes (runs/top_clock.rst, section Skew over every sink against stage
# A+1).
set routing_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.1 Metal5 0.1 TopMetal1 0.15}

# clock trees
# The kit's fanout limit of 8 binds the clock nets too, so clusters and the
# macro tree take at most 8 sinks a driver.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_macro_cluster_size 4
set cts_buffer_distance 200
set clock_fanout_limit 8
set balance_buffer sg13g2_buf_2
set balance_leaf_buffer sg13g2_buf_4
set clock_gate_cell sg13g2_slgcp_1
set balance_step 0.15
set balance_rounds 6
# Each round aims at the latest sink, so a buffer that legalization moves far
# from its loads makes a later target and more buffers. A rise past this
# stops the stage.
set balance_rise_limit 0.3
set hold_margin 0.05
set skew_limit 0.6
set neighbour_skew_limit 0.3
set line_neighbours {u_tile0 u_tile1 u_tile1 u_tile2 u_tile3 u_tile4 u_tile4 u_tile5}
# Useful skew at the post-route skew stage, in balance steps after the top's
# latest register, by clock gate. The combiner's capture gate clocks the
# partial-sum registers that end loop stage A+1, the tiles' outputs into the
# combiner's adder: the build of 7b1b1d7 met that stage at sign-off with this
# gate about 0.2 ns after the tiles' middle (+0.253 ns; -0.016 ns without).
# The error gate, which ends stage A+4, had four steps until the build of
# 075fdf5, where A+4 kept 1.88 ns of slack with them at the floor stage
# while its registers were the latest of the clock and put the spread over
# every sink at 0.72 ns in the flow's estimate. With the capture gate at two
# steps and the error gate at none, the same build's floor stage estimated
# 0.52 ns, and the ECO stage's first pass ended setup at +0.506 ns
# (runs/top_clock.rst, section Combiner box over the tiles' corners).
set skew_useful_steps {u_combiner.u_gate_capture.u_cell 2}
# The skew step is the extracted delay of one balance buffer with its short
# net at the slow corner, about two thirds of the estimate that the tree's
# stage works with. The floor stage lifts every leaf whose earliest register
# is more than the spread limit less the floor margin before the latest
# register, if the paths its registers launch keep the launch margin. The
# top reads the tiles' reset inputs through their Liberty view 0.28 ns above
# flat timing (0.473 against 0.196 ns from the reset synchronizer into tile 5
# on the build of e5a00cb), hence that margin. The floor margin covers the
# tiles' own trees, which the stage reads by their view's insertion range:
# on the build of df87d6f tile 2's latest register arrived 0.117 ns after
# its pin's arrival plus the view's longest insertion in flat timing, so the
# flat spread came to 0.597 ns where the stage had estimated 0.524 ns.
set skew_step 0.10
set skew_floor_margin 0.10
set skew_floor_launch_margin 0.25

# repair on the routed database
# Setup is sized on the extracted wires ahead of hold. The round's own
# figures run ahead of the extraction after it: -0.386 ns sized to +0.102 ns
# read -0.285 ns once routed again. A second round in the skew stage, with
# a margin of 0.25 ns, read -0.531 ns at the end, so there is one round.
set eco_setup_margin 0.08
# A+1 into the combiner's sum and the core reset's recovery into the tiles
# are the paths that the kit's own Liberty release and the chip's fill press
# hardest (runs/kit_liberty.rst, runs/fill.rst), with A+4 into the error
# register. A second sizing round gives their capture clock pins a setup
# uncertainty 0.45 ns above the specification's 0.2 ns, and the tiles' pins
# 0.6 ns above it, since the top reads the tiles' reset inputs about 0.28 ns
# early. Registers are kept and pins are not swapped in that round. With
# both allowed, a larger launching register and swapped pins were routed
# again longer, and A+4 read -0.180 ns after the route against +0.478 ns in
# the round.
set eco_loop_registers {u_combiner.sum_* u_error.error_*}
set eco_loop_uncertainty 0.65
set eco_reset_uncertainty 0.8

# repair
# Extracted slews ran past the limit at the tile pins and their diodes with
# the margins of placement, so repair aims at half the limit.
set slew_margin 50
set cap_margin 20

# routing
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_route_rounds 2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc load_timing {} {
  global slow_libs fast_libs func_sdc platform_dir
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# The wire estimates stay nominal up to global route. Scaled by corner, they
# brought 382 repair buffers at global route, whose reroute overflowed at the
# combiner's west edge, where the same floorplan with nominal estimates
# routed without overflow. The extractions after routing are scaled as
# sign-off scales them.
proc load_constraints {} {
  global func_sdc platform_dir
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# A region takes the cells that match its patterns and their combinational
# fan-in up to the next register, since flat synthesis names only the
# registers. Cells of an earlier region stay there. Returns the members' area.
proc add_region {name patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  # named cells, then their combinational fan-in up to the next register
  set queue {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend queue $inst
        break
      }
    }
  }
  set area 0
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && [$master isCore] && ![$master isSequential] && [$source getGroup] eq "NULL"} {
          lappend queue $source
        }
      }
    }
  }
  if {$area == 0} {
    error "region $name holds no instance"
  }
  return $area
}

# Port, tie and repair cells that global placement leaves inside a region's
# outline join its group, because the detailed placer treats every region as
# a fence and would otherwise push them past it to the nearest free row. A
# port buffer still at the die edge counts where it will enter the core. A
# cell in a macro's halo, off every row, counts at the region within one
# halo of it: the feeder regions fill the channels between their SRAMs, so a
# buffer at an SRAM pin has no other row nearby, and the placer would move
# it past the channel's end, 200 um away.
proc adopt_region_cells {} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set reach_x [expr {round($macro_halo_x * $micron)}]
  set reach_y [expr {round($macro_halo_y * $micron)}]
  set rows [lmap row [$block getRows] {$row getBBox}]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set boundaries [$region getBoundaries]
    set x1 [tcl::mathfunc::min {*}[lmap box $boundaries {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boundaries {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boundaries {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boundaries {$box yMax}]]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        $group addInst $inst
      } elseif {$x >= $x1 - $reach_x && $x <= $x2 + $reach_x && $y >= $y1 - $reach_y && $y <= $y2 + $reach_y} {
        set on_row 0
        foreach row $rows {
          if {$x >= [$row xMin] && $x <= [$row xMax] && $y >= [$row yMin] && $y <= [$row yMax]} {
            set on_row 1
            break
          }
        }
        if {!$on_row} {
          $group addInst $inst
        }
      }
    }

    # Every member that crosses the box's edge or lies outside it starts
    # inside. The detailed placer moves a member that straddles the left
    # edge of its region to the outside first, where its search for a site
    # finds none, and a single member without a site makes it drop the whole
    # group's placement and pack every member toward the region's corners,
    # by up to 150 um (runs/top_regions.rst, section Legalization of the
    # regions).
    foreach inst [$group getInsts] {
      if {[$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {min(max([$box xMin], $x1), $x2 - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y1), $y2 - [$box getDY])}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
      }
    }
  }
}

# nearest point on a placement row to a point, both in um
proc row_point {x y} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin] / $micron), [$box xMax] / $micron)}]
    set row_y [expr {min(max($y, [$box yMin] / $micron), [$box yMax] / $micron)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $row_x $row_y]
    }
  }
  return $point
}

# Fill of each region box, the area of its members against the area of the
# rows inside the box, so that macros and their halos count as no room.
proc report_regions {path} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set report [open $path w]
  puts $report "region box_um room_um2 cells area_um2 fill"
  foreach region [$block getRegions] {
    set name [$region getName]
    set members [[$block findGroup $name] getInsts]
    set total_room 0.0
    set total_area 0.0
    foreach box [$region getBoundaries] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set room 0.0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
        set height [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
          set room [expr {$room + double($width) * $height}]
        }
      }
      set cells 0
      set area 0.0
      foreach inst $members {
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          incr cells
          set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
      }
      set total_room [expr {$total_room + $room}]
      set total_area [expr {$total_area + $area}]
      puts $report [format "%-10s %8.2f %7.2f %8.2f %7.2f %9.0f %5d %8.0f %5.3f" $name \
        [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}] \
        [expr {$room / $micron / $micron}] $cells [expr {$area / $micron / $micron}] \
        [expr {$room > 0 ? $area / $room : 0}]]
    }
    puts $report [format "%-10s %-36s %9.0f %5d %8.0f %5.3f" $name total \
      [expr {$total_room / $micron / $micron}] [llength $members] [expr {$total_area / $micron / $micron}] \
      [expr {$total_room > 0 ? $total_area / $total_room : 0}]]
  }
  close $report
}

# Nets whose global-route guides cross each channel of the tile row below
# the tiles, with the guides on each layer.
proc report_spine {path} {
  global tile_master
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set report [open $path w]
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
}

# The tile's registers lie behind its own tree, whose delay the view gives
# as the clock-tree-path arcs of clk_core (min and max, in ns).
proc tile_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
        $text -> value]} {
      error "$lib_file has no ${kind}_clock_tree_path arc"
    }
    lappend delays $value
  }
  return $delays
}

# slack and electrical figures of a stage, setup paths at the slow corner and
# hold paths at the fast one. Setup is read in functional operation, hold
# with the scan ports free as well.
proc report_stage_timing {stage} {
  global report_dir
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  report_worst_slack -max -digits 3 > $report_dir/${stage}_wns.rpt
  report_tns -max -digits 3 > $report_dir/${stage}_tns.rpt
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -format slack_only -digits 3 \
      > $report_dir/${stage}_setup_$corner.rpt
  }
  report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_worst_slack -min -digits 3 > $report_dir/${stage}_hold.rpt
  report_tns -min -digits 3 > $report_dir/${stage}_hold_tns.rpt
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min -format slack_only -digits 3 \
      > $report_dir/${stage}_hold_$corner.rpt
  }
  report_checks -scenes fast -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_hold_paths.rpt
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Setup repair strings dozens of single-fanout rebuffer cells in series on
# some paths and then fails on them. Every rebuffer chain is taken out and the
# sizing repeated without new buffers. An empty or unmatched list would remove
# every buffer, the clock tree too.
proc repair_setup {} {
  global slew_margin cap_margin
  repair_timing -setup -skip_last_gasp
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set load_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
    if {[llength $load_pins] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $load_pins]]]} {
      lappend chained [get_full_name $inst]
    }
  }
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -skip_last_gasp -skip_buffering
  }
}
