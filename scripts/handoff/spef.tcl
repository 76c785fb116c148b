source [file join [file dirname [info script]] .. .. flow merlot_dce settings.tcl]
source [file join [file dirname [info script]] .. timing cut_resistance.tcl]

set handoff $project_root/build/handoff
file mkdir $handoff
read_db $build_dir/6_final.odb

lef_cut_resistance $platform_dir/lef/sg13g2_tech.lef

# extraction
# The kit's OpenRCX rules are nominal only. The corners scale every
# capacitance by the spread of the kit's minimum and maximum rule sets,
# 1.12 for the slow corner and 0.88 for the fast one, and keep the nominal
# resistance.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $handoff/merlot_dce_nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $handoff/merlot_dce_$corner.spef
}
