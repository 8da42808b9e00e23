# isv functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both test controls are held low in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever the core runs. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] isv_corner.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival pclk]

# clk: ingress
set ingress_inputs [get_ports {in_valid in_data[*] in_len[*] in_session[*] in_seq[*] in_posdup}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 625 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# clk: egress
set egress_outputs [get_ports {out_valid out_data[*] out_len[*] out_session[*] out_seq[*]}]
set_output_delay {*}$core -max 625 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 500 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# clk: resend requests
set request_outputs [get_ports {rr_req rr_tag[*] rr_session[*] rr_seq[*] rr_last[*]}]
set request_inputs [get_ports {rr_ack rr_ack_tag[*]}]
set_output_delay {*}$core -max 650 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs
set_input_delay {*}$core -max 650 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# clk: test ports
# Chains 0 to 14 hold core registers and chain 15 the APB registers.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 500 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 625 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# pclk: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$host -max 2250 $apb_inputs
set_input_delay {*}$host -min 0 $apb_inputs
set_output_delay {*}$host -max 2250 $apb_outputs
set_output_delay {*}$host -min 0 $apb_outputs

# pclk: test ports
set_input_delay {*}$host -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[15]}]

# Crossings
# clk to pclk paths end in the APB synchronizers or in registers that a
# synchronized handshake enables, so one core period bounds them and hold is moot.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk paths end in the core synchronizers or in command registers that
# a synchronized handshake enables, so one core period bounds them.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous and reaches only the core reset synchronizer, so we
# bound its wire to one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# rst_n has no clock and so no hold check. The bound above stays.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only the APB reset synchronizer.
set_max_delay -ignore_clock_latency 1250 -from [get_ports presetn]
# presetn has no clock and so no hold check. The bound above stays.
set_false_path -hold -from [get_ports presetn]
