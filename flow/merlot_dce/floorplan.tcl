source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
load_timing
read_verilog $netlist
link_design merlot_dce
load_constraints

# synthesis buffers are rebuilt at placement
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc grid_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc grid_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# measured areas
set cell_count 0
set cell_area 0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
  } elseif {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
if {[llength $tiles] != 6 || [llength $srams] != 4} {
  error "expected 6 tiles and 4 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set cell_area_um2 [expr {double($cell_area) / $dbu / $dbu}]

# outline from the row, the column and the top's own area
set margin_x [grid_up [expr {$core_margin * $dbu}] $site_width]
set margin_y [grid_up [expr {$core_margin * $dbu}] $row_height]
set channel [grid_down [expr {$tile_channel * $dbu}] $site_width]
set gap [grid_down [expr {$column_gap * $dbu}] $site_width]
set row_width [expr {6 * $tile_width + 4 * $channel + 2 * $gap + $sram_width}]
set width_needed [expr {2 * $margin_x + $west_strip_min * $dbu + $row_width + $east_margin * $dbu}]
set height_needed [expr {2 * $margin_y + ($spine_height + $north_band) * $dbu + $tile_height}]
set halo_x [expr {$macro_halo_x * $dbu}]
set halo_y [expr {$macro_halo_y * $dbu}]
set macro_area [expr {6.0 * ($tile_width + 2 * $halo_x) * ($tile_height + 2 * $halo_y) \
  + 4.0 * ($sram_width + 2 * $halo_x) * ($sram_height + 2 * $halo_y)}]

set core_height [grid_up [expr {max($height_needed, $width_needed / $aspect_ratio) - 2 * $margin_y}] $row_height]
while {1} {
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [grid_up [expr {$die_height * $aspect_ratio}] $site_width]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set free_area [expr {double($core_width) * $core_height - $macro_area}]
  set top_utilization [expr {$cell_area / $free_area}]
  if {$top_utilization <= $max_top_utilization} {
    break
  }
  incr core_height $row_height
}

initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
    [expr {double($die_width - $margin_x) / $dbu}] [expr {double($die_height - $margin_y) / $dbu}]] \
  -site CoreSite
# The platform's tracks miss the cell grid, so Metal1 to Metal5 take the
# site width and a ninth of the row, as in the tile.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# tile row, west to east
set west_strip [grid_down [expr {$core_width - $row_width - $east_margin * $dbu}] $site_width]
set tile_y [expr {$margin_y + [grid_down [expr {$spine_height * $dbu}] $row_height]}]
set x [expr {$margin_x + $west_strip}]
set tile_x {}
foreach index {2 1 0} {
  dict set tile_x $index $x
  set x [expr {$x + [grid_up $tile_width $site_width] + $channel}]
}
set column_x [expr {$x - $channel + $gap}]
set x [expr {$column_x + [grid_up $sram_width $site_width] + $gap}]
foreach index {3 4 5} {
  dict set tile_x $index $x
  set x [expr {$x + [grid_up $tile_width $site_width] + $channel}]
}

foreach inst $tiles {
  if {![regexp {u_tile(\d)$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no index"
  }
  set orient [expr {$index < 3 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -exact -orientation $orient \
    -location [list [expr {double([dict get $tile_x $index]) / $dbu}] [expr {double($tile_y) / $dbu}]]
}

# tie cells beside their loads
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# region members
# Membership is fixed before the macros are placed, since each feeder channel
# is sized from its members' area. The combiner goes first, and a cell of an
# earlier region stays there.
set sram_groups {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  dict lappend sram_groups [lindex [split [$inst getName] .] 0] $inst
}
if {[dict size $sram_groups] != 2} {
  error "SRAMs do not form two branches: [dict keys $sram_groups]"
}
set combiner_area [add_region combiner $combiner_cells]
set feeder_areas {}
foreach branch [dict keys $sram_groups] {
  set name [string map {u_ {}} $branch]
  dict set feeder_areas $name [add_region $name [lmap pattern $feeder_pin_cells {string cat $branch . $pattern}]]
}
set host_area [add_region host $host_cells]

# The feeder cells that drive the SRAM pins or capture their output live in
# the rows of the channel between the two macros, sized from their own area.
# The rest of the feeder, the column gaps and the tree's buffers stay free.
set halo_row [grid_up $halo_y $row_height]
set channel_width [expr {[grid_up $sram_width $site_width] + 2 * [grid_up $halo_x $site_width]}]
set feeder_area [tcl::mathfunc::max {*}[dict values $feeder_areas]]
set channel_y [expr {[grid_up [expr {$feeder_area / $feeder_utilization / $channel_width}] $row_height] + 2 * $halo_row}]

# sram pairs, branch 0 on top, each pair facing its feeder channel
set pair_y [grid_down [expr {$pair_gap * $dbu}] $row_height]
set top_y [grid_down [expr {$tile_y + $tile_height - $sram_height}] $row_height]
foreach {branch pair} $sram_groups {
  set upper [lindex $pair 1]
  set lower [lindex $pair 0]
  set lower_y [grid_down [expr {$top_y - $channel_y - $sram_height}] $row_height]
  place_macro -macro_name [$upper getName] -exact -orientation R0 \
    -location [list [expr {double($column_x) / $dbu}] [expr {double($top_y) / $dbu}]]
  place_macro -macro_name [$lower getName] -exact -orientation MX \
    -location [list [expr {double($column_x) / $dbu}] [expr {double($lower_y) / $dbu}]]
  set top_y [grid_down [expr {$lower_y - $pair_y - $sram_height}] $row_height]
}

# SRAM pins onto the routing grid
# The SRAM's signal pins are 0.26 um squares in one row along its edge, and
# their x positions take every phase of the 0.48 um Metal2 pitch, so no x
# offset puts them all on a vertical track. Each SRAM is moved instead so
# that a horizontal track runs through the middle of its pin row, which
# gives every pin an access point on the grid.
set pin_layer [[ord::get_db_tech] findLayer $vertical_pin_layer]
set track_ys [[$block findTrackGrid $pin_layer] getGridY]
foreach inst $srams {
  set bottoms {}
  set tops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  set bottom [tcl::mathfunc::min {*}$bottoms]
  set top [tcl::mathfunc::max {*}$tops]
  if {$top - $bottom > $row_height} {
    error "[$inst getName] has its signal pins in more than one row"
  }
  set middle [expr {($bottom + $top) / 2}]
  set shift ""
  foreach track $track_ys {
    if {$shift eq "" || abs($track - $middle) < abs($shift)} {
      set shift [expr {$track - $middle}]
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts "[$inst getName] moved [expr {double($shift) / $dbu}] um to put its pins on a track"
}

# Rows narrower than two halos are dropped, since no supply stripe reaches
# the strip left beside the last tile.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width [expr {2 * $macro_halo_x}]

# pins by edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc pin_span {patterns} {
  global pin_pitch
  return [expr {[llength [port_names $patterns]] * $pin_pitch}]
}

set center [expr {($column_x + $sram_width / 2.0) / $dbu}]
set die_top [expr {double($die_height) / $dbu}]
set center_span [pin_span $north_center_pins]
set x1 [expr {$center - $center_span / 2.0}]
set x2 [expr {$center + $center_span / 2.0}]
set_io_pin_constraint -pin_names [port_names $north_center_pins] -region top:$x1-$x2 -group -order
set_io_pin_constraint -pin_names [port_names $north_west_pins] \
  -region top:[expr {$x1 - [pin_span $north_west_pins] - $pin_pitch}]-[expr {$x1 - $pin_pitch}] -group -order
set_io_pin_constraint -pin_names [port_names $north_east_pins] \
  -region top:[expr {$x2 + $pin_pitch}]-[expr {$x2 + [pin_span $north_east_pins] + $pin_pitch}] -group -order
set south_span [pin_span $south_center_pins]
set_io_pin_constraint -pin_names [port_names $south_center_pins] \
  -region bottom:[expr {$center - $south_span / 2.0}]-[expr {$center + $south_span / 2.0}] -group -order

set spine_top [expr {double($tile_y) / $dbu}]
set scan_span [pin_span $west_scan_pins]
set_io_pin_constraint -pin_names [port_names $west_scan_pins] \
  -region left:[expr {$spine_top - $scan_span}]-$spine_top -group -order
set bus_span [pin_span $west_bus_pins]
set bus_y [expr {$die_top / 2.0}]
set_io_pin_constraint -pin_names [port_names $west_bus_pins] \
  -region left:[expr {$bus_y - $bus_span / 2.0}]-[expr {$bus_y + $bus_span / 2.0}] -group -order

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# region boxes
# Placed freely, the combiner's input registers drift toward the far tiles and
# stretch its adder over the spine, and the feeders' write counters went to
# the west strip, 1.7 mm from their macros.
set psum_sum 0.0
set psum_count 0
set psum_west 0
set psum_east [expr {$die_width}]
foreach inst $tiles {
  regexp {u_tile(\d)$} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    if {![string match $partial_sum_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set psum_sum [expr {$psum_sum + $x}]
    incr psum_count
    if {$index < 3} {
      set psum_west [expr {max($psum_west, $x)}]
    } else {
      set psum_east [expr {min($psum_east, $x)}]
    }
  }
}
if {$psum_count == 0} {
  error "no tile pin matches $partial_sum_pins"
}
set psum_center [expr {$psum_sum / $psum_count}]

# The combiner region spans at least the column and its gaps, and grows
# sideways into the spine when the rows below the column are too few, but
# never past the innermost partial-sum pins of either branch.
set combiner_width [expr {[grid_down $sram_width $site_width] + 2 * ($gap - [grid_up $halo_x $site_width])}]
set below_column [grid_down [expr {$lower_y - $halo_y - $margin_y}] $row_height]
set needed_width [grid_up [expr {$combiner_area / $region_utilization / $below_column}] $site_width]
if {$needed_width > $combiner_width} {
  set widen [grid_up [expr {($needed_width - $combiner_width) / 2}] $site_width]
  set combiner_width [expr {$combiner_width + 2 * $widen}]
}
set combiner_x [grid_down [expr {int($psum_center - $combiner_width / 2)}] $site_width]
if {$combiner_x < $psum_west || $combiner_x + $combiner_width > $psum_east} {
  error "combiner region does not fit between the partial-sum pins"
}
set combiner_height [grid_up [expr {$combiner_area / $region_utilization / $combiner_width}] $row_height]
if {$combiner_height > $below_column} {
  error "combiner region does not fit below the SRAM column"
}
odb::dbBox_create [$block findRegion combiner] $combiner_x $margin_y \
  [expr {$combiner_x + $combiner_width}] [expr {$margin_y + $combiner_height}]

set feeder_fill {}
set sram_west [expr {$column_x - [grid_up $halo_x $site_width]}]
foreach {branch pair} $sram_groups {
  set name [string map {u_ {}} $branch]
  set channel_bottom [grid_up [expr {[[[lindex $pair 0] getBBox] yMax] + $halo_y}] $row_height]
  set channel_top [grid_down [expr {[[[lindex $pair 1] getBBox] yMin] - $halo_y}] $row_height]
  odb::dbBox_create [$block findRegion $name] $sram_west $channel_bottom [expr {$sram_west + $channel_width}] $channel_top
  lappend feeder_fill $name [expr {[dict get $feeder_areas $name] / $channel_width / double($channel_top - $channel_bottom)}]
}

set host_width [expr {min($west_strip - [grid_up [expr {$macro_halo_x * $dbu}] $site_width], \
  [grid_down [expr {$host_strip_width * $dbu}] $site_width])}]
set host_height [grid_up [expr {$host_area / $region_utilization / $host_width}] $row_height]
set host_y [grid_down [expr {$bus_y * $dbu - $host_height / 2}] $row_height]
odb::dbBox_create [$block findRegion host] $margin_x $host_y [expr {$margin_x + $host_width}] [expr {$host_y + $host_height}]

# A region box that reaches over a macro's halo gets a placement blockage
# there. The global placer spreads a region's members over its whole box and
# counts a macro inside it as free room, and the detailed placer then moves
# the members that it put there into the nearest rows: the combiner's box
# reaches over the lower corners of tiles 0 and 3, and the strips below them
# were packed to 85-110% where the rest of the box was about half full
# (runs/top_clock.rst, section Combiner box over the tiles' corners).
set region_blockages {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst [concat $tiles $srams] {
      set macro [$inst getBBox]
      set x1 [expr {max([$box xMin], [$macro xMin] - round($halo_x))}]
      set y1 [expr {max([$box yMin], [$macro yMin] - round($halo_y))}]
      set x2 [expr {min([$box xMax], [$macro xMax] + round($halo_x))}]
      set y2 [expr {min([$box yMax], [$macro yMax] + round($halo_y))}]
      if {$x1 < $x2 && $y1 < $y2} {
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        lappend region_blockages [list [$region getName] [$inst getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}

# record of the derivation
set micron [expr {double($dbu)}]
set report [open $report_dir/floorplan.rpt w]
puts $report "top cells without buffers  $cell_count"
puts $report "top cell area um2          [format %.0f $cell_area_um2]"
puts $report "tile size um               [expr {$tile_width / $micron}] x [expr {$tile_height / $micron}]"
puts $report "sram size um               [expr {$sram_width / $micron}] x [expr {$sram_height / $micron}]"
puts $report "die um                     [expr {$die_width / $micron}] x [expr {$die_height / $micron}]"
puts $report "core um                    [expr {$core_width / $micron}] x [expr {$core_height / $micron}]"
puts $report "width needed um            [expr {$width_needed / $micron}]"
puts $report "height needed um           [expr {$height_needed / $micron}]"
puts $report "west strip um              [expr {$west_strip / $micron}]"
puts $report "spine height um            [expr {($tile_y - $margin_y) / $micron}]"
puts $report "tile channel um            [expr {$channel / $micron}]"
puts $report "column gap um              [expr {$gap / $micron}]"
puts $report "feeder channel um          [expr {$channel_y / $micron}], rows [expr {($channel_y - 2 * $halo_row) / $micron}]"
puts $report "below sram column um       [expr {$below_column / $micron}]"
puts $report "north band um              [expr {($die_height - $margin_y - $tile_y - $tile_height) / $micron}]"
puts $report "free area um2              [format %.0f [expr {$free_area / $micron / $micron}]]"
puts $report "top utilization            [format %.3f $top_utilization]"
puts $report "partial-sum pins um        [expr {$psum_west / $micron}] to [expr {$psum_east / $micron}], center [format %.2f [expr {$psum_center / $micron}]]"
puts $report "combiner region um         [expr {$combiner_width / $micron}] x [expr {$combiner_height / $micron}] at [expr {$combiner_x / $micron}]"
puts $report "combiner utilization       [format %.3f [expr {$combiner_area / double($combiner_width) / $combiner_height}]]"
foreach {name utilization} $feeder_fill {
  puts $report "[format %-26s "$name utilization"] [format %.3f $utilization]"
}
puts $report "host region um             [expr {$host_width / $micron}] x [expr {$host_height / $micron}]"
foreach blockage $region_blockages {
  lassign $blockage region inst x1 y1 x2 y2
  puts $report [format "%-26s %s over %s, %.2f %.2f %.2f %.2f" "blockage um" $region $inst \
    [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x2 / $micron}] [expr {$y2 / $micron}]]
}
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $report

write_db $build_dir/2_floorplan.odb
