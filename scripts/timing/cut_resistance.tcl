# via resistance
# The flow's setRC.tcl stored a tenth of the technology LEF's cut resistance
# in the database. Each cut layer gets the LEF's own value back, as the
# sign-off extraction does.
proc lef_cut_resistance {lef} {
  set tech [[ord::get_db] getTech]
  set file [open $lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER (\w+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END } $line]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      puts "via resistance $layer $ohms"
    }
  }
  close $file
}
