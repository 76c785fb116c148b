source flow/tap_tile/settings.tcl

load_stage $build/2_floorplan.odb
read_constraints $func_sdc

# scan flip-flops
# scan_replace crashes on IHP once the power grid is built, so it runs here.
scan_replace

# scan enable
# The chains are stitched after placement. The enable is joined now so that
# placement and repair see its full load.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set joined 0
set plain {}
foreach inst [all_registers -edge_triggered -cells] {
  set odb_inst [sta::sta_to_db_inst $inst]
  set enable [$odb_inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain [$odb_inst getName]
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr joined
  }
}

# report
set report [open $reports/3_scan.txt w]
puts $report "scan_enable_joined $joined"
puts $report "plain_flip_flops [llength $plain]"
close $report
if {[llength $plain]} {
  utl::error FLW 10 "[llength $plain] flip-flops have no scan twin, the first [lindex $plain 0]"
}
write_db $build/3_scan.odb
