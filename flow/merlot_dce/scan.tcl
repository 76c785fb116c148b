source [file join [file dirname [info script]] settings.tcl]

load_timing
read_db $build_dir/2_floorplan.odb
load_constraints

# mux-d flip-flops
scan_replace

# every scan enable follows the port, scan data waits for the chains
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr replaced
}

set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "flip-flops without scan: [lrange $plain 0 9]"
}

set report [open $report_dir/scan.rpt w]
puts $report "scan flip-flops  $replaced"
close $report

write_db $build_dir/3_scan.odb
