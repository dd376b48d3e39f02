# aoa_top, shift mode at fast_1p32V_m40C, written by views/sdc.tcl from constraints/aoa_shift.sdc with every figure resolved
# Port delays on clk_cfg include the clock arrival at register pin u_cfg_regs.g_step[5].value[11]_reg/CLK of 0.425324 ns late (-max) and 0.370037 ns early (-min).
# Port delays on clk_dsp include the clock arrival at register pin u_filter_bank.partial[0][6]_reg/CLK of 1.382705 ns late (-max) and 1.219117 ns early (-min).

# clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Scan shift is on, so every scan flop takes its scan input and every clock
# gate is held open.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the tester drives each
# reset straight to its flops and the resets are timed like other inputs.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ports on clk_dsp
set_input_delay -clock clk_dsp -max 17.382705 [get_ports {rst_dsp_n stave_valid stave_index[*] stave_i[*] stave_q[*] bus_in_valid bus_in_data[*] angle_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {rst_dsp_n stave_valid stave_index[*] stave_i[*] stave_q[*] bus_in_valid bus_in_data[*] angle_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_dsp -max 14.617295 [get_ports {stave_ready bus_out_valid bus_out_data[*] angle_valid angle_sin[*] angle_weight[*] angle_residual[*] angle_baseline[*] angle_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_dsp -min -1.219117 [get_ports {stave_ready bus_out_valid bus_out_data[*] angle_valid angle_sin[*] angle_weight[*] angle_residual[*] angle_baseline[*] angle_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ports on clk_cfg
set_input_delay -clock clk_cfg -max 16.425324 [get_ports {rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set_input_delay -clock clk_cfg -min 0.370037 [get_ports {rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set_output_delay -clock clk_cfg -max 15.574676 [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_output_delay -clock clk_cfg -min -0.370037 [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]

# test controls, which reach both domains
set_input_delay -clock clk_dsp -max 17.382705 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_dsp -min 1.219117 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_cfg -max 16.425324 -add_delay [get_ports {scan_en test_mode}]
set_input_delay -clock clk_cfg -min 0.370037 -add_delay [get_ports {scan_en test_mode}]

# crossings
# No chain crosses a clock, so the only paths between the domains are the
# functional crossings, which keep the bound of functional mode: one clk_dsp
# period and no hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
