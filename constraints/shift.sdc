source /opt/signoff/sdc.tcl

# the level sets the core clock's period: sign-off's mode variables and the flow's
# environment both give CORE_PERIOD_NS, and an SDC read without it stops here
set core_period $::env(CORE_PERIOD_NS)

# clocks
# both trees shift at the tester's 25 MHz and are timed together, because chains never cross between them
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# shifting holds scan enable and scan mode high, which selects the scan inputs and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
# scan mode on: the tester drives the resets directly
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# core clock ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# register clock ports
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$register_outside -max 10.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$register_outside -max 10.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# asynchronous resets
# scan mode bypasses the reset synchronizers, so the pins reach every flop's clear; the tester holds them still while shifting
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossing
# these paths only matter in functional mode, but the scan flops keep their data arcs while shifting, so the same bounds apply: request and acknowledge each enter a two-flop synchronizer, and the held request fields and read data stay still while the strobe that samples them rises, so each path is bounded to one core period and its hold check is cut
set request_held [get_cells {u_reg_port.request$* u_reg_port.request_*}]
set request_taken [get_cells {u_reg_port.u_request_sync.stage* u_reg_port.acc_write* u_reg_port.acc_addr* u_reg_port.acc_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $request_held -to $request_taken
# no hold check across the asynchronous boundary
set_false_path -hold -from $request_held -to $request_taken
# acknowledge and read data back to reg_clk
set answer_held [get_cells {u_reg_port.core_ack$* u_reg_port.read_hold*}]
set answer_taken [get_cells {u_reg_port.u_ack_sync.stage* u_reg_port.reg_rdata*}]
set_max_delay $core_period -ignore_clock_latency -from $answer_held -to $answer_taken
# no hold check across the asynchronous boundary
set_false_path -hold -from $answer_held -to $answer_taken
