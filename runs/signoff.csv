name,figure,value
merlot_dce,bench_cycles_per_output,28
merlot_dce,cell_area_um2,216266
merlot_dce,core_area_um2,4.0284e+06
merlot_dce,die_area_um2,4.105e+06
merlot_dce,excepted_endpoints,1520
merlot_dce,exceptions,16
merlot_dce,hold_slack_ns,0.057906
merlot_dce,max_delays_ns,27.1428
merlot_dce,period_ns,7.1428
merlot_dce,power_mw,77.0271
merlot_dce,setup_slack_ns,0.505757
merlot_dce,synth_cells,7990
merlot_dce,timed_endpoints,7217
merlot_dce,wire_length_um,1.72028e+06
tap_tile,bench_cycles_per_output,28
tap_tile,cell_area_um2,294187
tap_tile,core_area_um2,407892
tap_tile,die_area_um2,427966
tap_tile,excepted_endpoints,0
tap_tile,exceptions,2
tap_tile,hold_slack_ns,0.033416
tap_tile,period_ns,7.1428
tap_tile,power_mw,12.0689
tap_tile,setup_slack_ns,0.180903
tap_tile,synth_cells,16941
tap_tile,timed_endpoints,10684
tap_tile,wire_length_um,870665
