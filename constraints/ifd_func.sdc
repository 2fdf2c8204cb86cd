# CLOCKS
create_clock -name clk -period 6.45 [get_ports clk]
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
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN PORTS
# The chains carry no functional data, and the shift mode times them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
