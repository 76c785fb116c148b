source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

load_timing
read_db $build_dir/6_2_skew.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells [lmap name $dont_use_cells {string cat */ $name}]]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_corner_spef $build_dir/6_2_skew.spef

# setup in functional operation, then hold with the scan ports free as in
# the tree's stage, both on the extracted wires of every corner. Setup is
# repaired by sizing and pin swaps only: rebuffering here stopped with
# RSZ-0074 (a tree from global routes that reach fewer pins than the net has).
eco_begin
report_worst_slack -max -digits 3 > $report_dir/eco_setup_before.rpt
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
eco_finish $report_dir/route_drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
eco_extract $build_dir/6_final.spef

report_stage_timing route
report_design_area > $report_dir/route_area.rpt
