# Wire parasitics by corner, shared by both levels
# Sign-off times the slow corner with the extraction rules' capacitance times
# 1.12 and the fast corner with 0.88, the spread of the kit's minimum and
# maximum rule sets, and keeps the nominal resistance. The estimates and the
# extractions of every stage after placement are scaled alike, so that the
# flow's slack predicts sign-off's.
set ::corner_capacitance {slow 1.12 fast 0.88}

# the corners of a session with their factors, all of them by default
proc corner_scales {{corners {}}} {
  global corner_capacitance
  if {$corners eq ""} {
    return $corner_capacitance
  }
  set scales {}
  foreach corner $corners {
    if {![dict exists $corner_capacitance $corner]} {
      utl::error FLW 7 "no capacitance factor for corner $corner"
    }
    dict set scales $corner [dict get $corner_capacitance $corner]
  }
  return $scales
}

# the platform's wire estimates, capacitance scaled by corner
proc corner_rc {setrc {corners {}}} {
  set file [open $setrc]
  set lines [split [read $file] "\n"]
  close $file
  set scaled 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach {corner scale} [corner_scales $corners] {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      corner_wire_rc $kind $resistance $capacitance $corners
      incr scaled
    }
  }
  if {$scaled < 7} {
    utl::error FLW 6 "only $scaled wire settings read from $setrc"
  }
}

# one wire estimate (-signal or -clock), capacitance scaled by corner
proc corner_wire_rc {kind resistance capacitance {corners {}}} {
  foreach {corner scale} [corner_scales $corners] {
    set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# One nominal extraction, written as SPEF, and a SPEF for each corner read
# into that corner. adjust_rc sets the session's factor over the last
# extraction, so one extraction serves every corner in turn.
proc corner_extract {rules spef} {
  # A second extraction in one session came out with the slow corner scaled
  # by 1.12 / 0.88, the factors of the first one compounded.
  if {[info exists ::corner_extracted]} {
    utl::error FLW 8 "a second extraction in one session would scale the corners twice"
  }
  set ::corner_extracted 1
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach {corner scale} [corner_scales] {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef [corner_spef $spef $corner]
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# the SPEF of each corner that corner_extract wrote beside a nominal one
proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner[file extension $spef]
}

proc read_corner_spef {spef {corners {}}} {
  foreach {corner scale} [corner_scales $corners] {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
