# CLOCKS
create_clock -name clk -period 5.88 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional operation holds both test inputs low, so the clock gates follow their enables and the scan muxes their data
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports chn_ready]
set_load 0.020 [get_ports {rpt_valid rpt_data[*] reg_ack reg_rdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# SCAN CHAINS
# Chains 0 to 14 shift on the core clock and chain 15 on the register clock; a quarter of the period is left
# outside the block
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 1.47 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 1.47 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[15]}]

# CHANNELIZER LINK
set channel_inputs [get_ports {chn_valid chn_data[*]}]
set_input_delay {*}$core_clock -max 2.9 $channel_inputs
set_input_delay {*}$core_clock -min 0.0 $channel_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports chn_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports chn_ready]

# REPORT LINK
set_input_delay {*}$core_clock -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_clock -max 3.5 $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 8.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 8.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# RESET PINS
# Each reset pin is asynchronous and enters only the two-flop synchronizer of its own domain, so it is bounded
# from the pin rather than timed to a clock edge, and its hold is left to the synchronizer
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The register port and the core exchange request and acknowledge levels through two-flop synchronizers, and the
# address, data and read data are held from before each level changes until after it is seen. One core period
# therefore bounds every path between the domains, and hold across them is not checked.
set_max_delay 5.88 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5.88 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
