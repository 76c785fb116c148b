source flow/tap_tile/settings.tcl

load_stage $build/3_scan.odb
read_constraints $func_sdc

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# The horizontal Metal5 stripes are the supply pins, which the top crosses
# with its own vertical stripes.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.84 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid tile -layer $supply_pin_layer -width 2.4 -pitch 50.4 -offset 12.0
add_pdn_connect -grid tile -layers "Metal1 Metal4"
add_pdn_connect -grid tile -layers "Metal4 $supply_pin_layer"
pdngen

supply_check

write_db $build/4_pdn.odb
