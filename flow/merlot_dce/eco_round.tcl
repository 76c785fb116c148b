# One engineering change on the routed database: the fill comes out, the
# edits are made, only the new and resized cells are legalized, the wires of
# every net they touch are taken out and routed again, and fill goes back.

proc eco_begin {} {
  global eco_masters
  set eco_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
}

proc eco_finish {drc_file} {
  global eco_masters fill_cells antenna_cell antenna_ratio_margin antenna_route_rounds
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_masters $name] || [dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco cells new or resized [llength $changed]"
  adopt_region_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }

  # The trunk's nets are routed again whole in every round. Left routed,
  # part of the spine net was rerouted by the detailed router, which dropped
  # the Metal3 piece between its new via stack and the old Metal2 wire and
  # wrote the net back open.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco nets routed again [dict size $nets]"
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1

  set round 0
  while {[check_antennas] && $round < $antenna_route_rounds} {
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $drc_file -verbose 1
    incr round
  }
  filler_placement $fill_cells
  global_connect
}

proc eco_extract {spef} {
  global platform_dir
  corner_extract $platform_dir/rcx_patterns.rules $spef
}
