# CLOCKS
create_clock -name clk -period 5.88 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional operation holds scan_en low, so the clock gate follows its enable and the scan muxes their data
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# MATRIX STORE INTERFACE
# One budget serves both instances, so it is set for the one farther from the store's registers. Every input
# is registered at its pin and every output leaves from a register, and the budgets are derived in the
# specification's partition section.
set store_inputs [get_ports {read_data_x[*] read_data_y[*] issue_valid issue_tag[*]}]
set_input_delay {*}$core_clock -max 3.6 $store_inputs
set_input_delay {*}$core_clock -min 0.1 $store_inputs
set store_outputs [get_ports {operand_x[*] operand_y[*] write_enable write_tag[*] write_x[*] write_y[*]}]
set_output_delay {*}$core_clock -max 3.6 $store_outputs
set_output_delay {*}$core_clock -min 0.0 $store_outputs

# JACOBI CONTROL
set control_inputs [get_ports {unit_enable skip_enable turn_active turn_offset[*]}]
set_input_delay {*}$core_clock -max 3.6 $control_inputs
set_input_delay {*}$core_clock -min 0.1 $control_inputs

# RESET
# The synchronous reset is not registered at the pin because it reaches every register of the unit, so it
# gets a shorter outside budget that leaves room for its buffer tree inside
set_input_delay {*}$core_clock -max 2.5 [get_ports rst]
set_input_delay {*}$core_clock -min 0.1 [get_ports rst]

# SCAN
# A quarter of the period is left outside the partition, as for the chains of the top
set_input_delay {*}$core_clock -max 1.47 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_clock -max 1.47 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
