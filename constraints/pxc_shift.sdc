source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clocks from one source in shift, so they are timed together.
set shift_period 50.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift holds scan_mode high, so the reset pins act directly through the synchronizer bypass
set_case_analysis 1 [get_ports scan_mode]
# and scan_en high, so every flop loads its chain input and the lane clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port on the tester's budget
set port_budget [expr {0.4 * $shift_period}]

# scan chains and core ports
set core_inputs [get_ports {scan_in[*] rst_core_n pix_valid pix_data[*] pix_sof pix_sol res_ready}]
set core_outputs [get_ports {scan_out[*] pix_ready res_valid res_data[*] res_sof res_sol}]
set core_side [at_mean_arrival clk_core]
set_input_delay {*}$core_side -max $port_budget $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max $port_budget $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# register port
set register_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set register_side [at_mean_arrival clk_reg]
set_input_delay {*}$register_side -max $port_budget $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max $port_budget $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs
