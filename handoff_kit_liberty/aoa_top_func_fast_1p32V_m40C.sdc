# aoa_top, func mode at fast_1p32V_m40C, written by views/sdc.tcl from constraints/aoa_func.sdc with every figure resolved
# Port delays on clk_cfg include the clock arrival at register pin u_cfg_regs.g_step[5].value[11]_reg/CLK of 0.425324 ns late (-max) and 0.370037 ns early (-min).
# Port delays on clk_dsp include the clock arrival at register pin u_filter_bank.partial[0][6]_reg/CLK of 1.382705 ns late (-max) and 1.219117 ns early (-min).

# clocks
create_clock -name clk_dsp -period 7.27 [get_ports clk_dsp]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Scan shift is off, so every scan flop captures its functional input and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the path outside test.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# stave link
set_input_delay -clock clk_dsp -max 4.282705 [get_ports {stave_valid stave_index[*] stave_i[*] stave_q[*]}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {stave_valid stave_index[*] stave_i[*] stave_q[*]}]
set_output_delay -clock clk_dsp -max 1.517295 [get_ports stave_ready]
set_output_delay -clock clk_dsp -min -1.219117 [get_ports stave_ready]

# imaging bus
set_input_delay -clock clk_dsp -max 4.982705 [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {bus_in_valid bus_in_data[*]}]
set_output_delay -clock clk_dsp -max 2.217295 [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay -clock clk_dsp -min -1.219117 [get_ports {bus_out_valid bus_out_data[*]}]

# angle port
set_input_delay -clock clk_dsp -max 4.682705 [get_ports angle_ready]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports angle_ready]
set_output_delay -clock clk_dsp -max 1.917295 [get_ports {angle_valid angle_sin[*] angle_weight[*] angle_residual[*] angle_baseline[*] angle_last}]
set_output_delay -clock clk_dsp -min -1.219117 [get_ports {angle_valid angle_sin[*] angle_weight[*] angle_residual[*] angle_baseline[*] angle_last}]

# register port
set_input_delay -clock clk_cfg -max 11.425324 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock clk_cfg -min 0.370037 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay -clock clk_cfg -max 10.574676 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock clk_cfg -min -0.370037 [get_ports {cfg_ack cfg_rdata[*]}]

# test ports, 40% of the period of the chain's clock
set_input_delay -clock clk_dsp -max 4.290705 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_dsp -max 1.525295 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_dsp -min -1.219117 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_cfg -max 8.425324 [get_ports {scan_in[7]}]
set_input_delay -clock clk_cfg -min 0.370037 [get_ports {scan_in[7]}]
set_output_delay -clock clk_cfg -max 7.574676 [get_ports {scan_out[7]}]
set_output_delay -clock clk_cfg -min -0.370037 [get_ports {scan_out[7]}]
set_input_delay -clock clk_dsp -max 4.290705 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_cfg -max 8.425324 -add_delay [get_ports {scan_en test_mode}]
set_input_delay -clock clk_cfg -min 0.370037 -add_delay [get_ports {scan_en test_mode}]

# resets
# Both resets are asserted asynchronously and released through a synchronizer,
# so we bound each port's path to one clk_dsp period and drop its hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_cfg_n}]

# crossings
# The commit request and the staging table go from clk_cfg to clk_dsp, where
# the table is captured under the synchronized request, so the paths are
# bounded to one clk_dsp period and have no hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
# The acknowledges, status levels and counter snapshot go from clk_dsp to
# clk_cfg through synchronizers or under a synchronized acknowledge, and get
# the same bound.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
