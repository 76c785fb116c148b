source [file join [file dirname [info script]] .. .. flow merlot_dce settings.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff $project_root/build/handoff

# one corner a session, since with several loaded every view gets the slow
# clock-to-output
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $handoff/merlot_dce_$corner.spef

# The views are timed from the pins, so the drivers of the functional
# constraints are left out, as in the tile's views.
set view_sdc $handoff/views_$corner.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# The scan ports are left free so that the views keep the shift arcs, which
# the chip holds by its own case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The constraints measured the clock arrivals, and the timer keeps the nets'
# reduced models from then on, so the parasitics are read again.
read_spef $handoff/merlot_dce_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name merlot_dce_$corner -cell_name merlot_dce $handoff/merlot_dce_$corner.lib

# clock tree arcs
# write_timing_model picks each clock's earliest and latest sink by the
# latency through a tile's own tree, and then writes only the arrival at that
# sink's pin. At the fast corner the latest clk_core sink is a tile's clock
# pin, so its max_clock_tree_path came out below the min. Every arc is set
# here to the full latency of its sink, without derating as in the model.
unset_timing_derate
set file [open $handoff/merlot_dce_$corner.lib]
set view [read $file]
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set latency_report [sta::redirect_string_end]

  set latencies {}
  foreach block [lrange [split [regsub -all -line {^(rise|fall) -> (rise|fall)$} $latency_report "\x01&"] "\x01"] 1 end] {
    regexp {^(\w+) -> (\w+)} $block -> from to
    if {$from ne $to} {
      error "$name: inverted clock tree path $from -> $to"
    }
    set network [regexp -all -inline -line {^ *([-0-9.]+) +network latency } $block]
    if {[llength $network] != 4 || ![regexp -line {^ *([-0-9.]+) +([-0-9.]+) latency$} $block -> low high]} {
      error "$name $from: unparsed clock latency report\n$block"
    }
    dict set latencies $from min [list [lindex $network 1] $low]
    dict set latencies $from max [list [lindex $network 3] $high]
  }
  if {[lsort [dict keys $latencies]] ne {fall rise}} {
    error "$name: clock latency report without both edges\n$latency_report"
  }

  set start [string first "pin(\"$name\") \{" $view]
  set end [string first "\n    \}" $view $start]
  if {$start < 0 || $end < 0} {
    error "$name: no pin group in the written view"
  }
  set pin_group [string range $view $start $end]
  foreach kind {min max} {
    set arc [format {timing_sense : positive_unate;\s*timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp -indices $arc $pin_group -> rise fall]} {
      error "$name: no ${kind}_clock_tree_path arc in the written view"
    }

    # fall first, so that the rise value keeps its place
    foreach edge {fall rise} place [list $fall $rise] {
      set written [string range $pin_group {*}$place]
      lassign [dict get $latencies $edge $kind] network total
      if {abs($written - $network) > 2e-5 && abs($written - $total) > 2e-5} {
        error "$name $kind $edge: written $written, neither the pin arrival $network nor the latency $total"
      }
      set pin_group [string replace $pin_group {*}$place [format %.5f $total]]
      puts "clock tree path $name $kind $edge: written $written, latency $total"
    }
  }
  set view [string replace $view $start $end $pin_group]
}
set file [open $handoff/merlot_dce_$corner.lib w]
puts -nonewline $file $view
close $file
