source [file join [file dirname [info script]] settings.tcl]

load_timing
read_db $build_dir/3_scan.odb
load_constraints

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the vertical supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_width -pitch $supply_pitch -offset $supply_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# tiles end in horizontal Metal5 stripes
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# sram straps across the Metal4 supply pins
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/4_pdn.odb
