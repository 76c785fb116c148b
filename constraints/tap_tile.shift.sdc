create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift and test mode are on throughout shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads
set spine_inputs [get_ports {rst_n cmd_* err_i* err_q* step* leak* tap_req tap_write tap_index* tap_rail tap_wdata*}]
set spine_outputs [get_ports {psum_i* psum_q* tap_rdata*}]
set line_inputs [get_ports {line_in0_* line_in1_*}]
set line_outputs [get_ports {line_out0_* line_out1_*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $spine_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $line_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in}]
set_load 0.02 $spine_outputs
set_load 0.01 $line_outputs
set_load 0.01 [get_ports scan_out]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# spine ports, 2 mm flight along the spine
set_input_delay {*}$outside -max 2.5 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 2.5 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# delay line between neighbouring tiles
# The neighbour may be clocked up to 0.3 ns earlier, and the channel between
# tiles has no room for hold buffers, so the hold margin is kept inside the tile.
set_input_delay {*}$outside -max 3.65 $line_inputs
set_input_delay {*}$outside -min -0.3 $line_inputs
set_output_delay {*}$outside -max 3.65 $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# scan ports, half the shift period on each side of the tile
set_input_delay {*}$outside -max 2.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in]
set_input_delay {*}$outside -min -0.3 [get_ports scan_in]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
