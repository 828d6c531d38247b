source /opt/signoff/sdc.tcl

# clocks
# the 133 MHz grade sets core_period to 7.5 before this file is read
if {![info exists core_period]} {
    set core_period 8.333
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

set reg_period 33.333
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional operation holds scan_mode low, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# and scan_en low, so the flops load their data and the lane clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# pixel and result streams
set stream_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_sol res_ready}]
set stream_outputs [get_ports {pix_ready res_valid res_data[*] res_sof res_sol}]
set core_side [at_mean_arrival clk_core]
set_input_delay {*}$core_side -max 3.3 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 4.2 $stream_outputs
set_output_delay {*}$core_side -min 0.0 $stream_outputs

# scan ports, idle here but timed alike so that the chain ends stay short
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_side -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set register_side [at_mean_arrival clk_reg]
set_input_delay {*}$register_side -max 15.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 15.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# resets
set_input_delay {*}$core_side 0.0 [get_ports rst_core_n]
set_input_delay {*}$register_side 0.0 [get_ports rst_reg_n]
# The core reset pin is asynchronous and reaches only the first stage of its synchronizer, so its
# wire is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer samples the core reset at any time, so it has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]
# The register reset pin likewise reaches only its own synchronizer, bounded to one register period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# The synchronizer samples the register reset at any time, so it has no hold relation.
set_false_path -hold -from [get_ports rst_reg_n]

# crossings
# The request toggle and the port's ready flag enter two-flop synchronizers, and the request word is
# held while the toggles differ. The wires are bounded to one core period, inside the two cycles
# that the synchronizer takes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks have no phase relation, so these crossings have no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge toggle and the core's ready flag enter two-flop synchronizers, and the response
# word is held while the toggles agree. The wires get the same one core period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks have no phase relation, so these crossings have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
