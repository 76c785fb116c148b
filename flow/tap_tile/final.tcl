source flow/tap_tile/settings.tcl
source flow/tap_tile/timing.tcl
source flow/tap_tile/reports.tcl

load_stage $build/6_4_eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# routing checks
check_antennas -report_file $reports/6_final_antennas.txt
set drc [open $reports/6_4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set report [open $reports/6_final_route.txt w]
puts $report "router_drc_markers $markers"
puts $report "routed [expr {[design_is_routed] ? "yes" : "no"}]"
close $report
if {![design_is_routed]} {
  utl::error FLW 40 "the tile has unrouted nets"
}

# Database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing, the nominal SPEF and one for each corner
corner_extract $platform/rcx_patterns.rules $build/6_final.spef
stage_reports 6_final
report_design_area
