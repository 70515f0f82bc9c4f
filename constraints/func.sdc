source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# input stream, west edge
set core_outside [at_mean_arrival core_clk]
set input_stream [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.5 $input_stream
set_input_delay {*}$core_outside -min 0.0 $input_stream
set_output_delay {*}$core_outside -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# output stream, east edge
set output_stream [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.3 $output_stream
set_output_delay {*}$core_outside -min 0.0 $output_stream
set_input_delay {*}$core_outside -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# register port, south edge
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 9.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 9.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan ports, quiet in functional mode
set_input_delay {*}$core_outside -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# each reset pin only feeds the clear pins of its own reset synchronizer, so its assertion is bounded to a period and its release is retimed there
set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
