# isv scan shift mode, in ps and fF

# Clocks
# The tester shifts both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shifting holds scan_en and test_mode high, and test_mode keeps both resets off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] isv_corner.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival pclk]

# clk: every core port
# Chains 0 to 14 hold core registers and chain 15 the APB registers.
set core_inputs [get_ports {in_valid in_data[*] in_len[*] in_session[*] in_seq[*] in_posdup out_ready rr_ack rr_ack_tag[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_len[*] out_session[*] out_seq[*] rr_req rr_tag[*] rr_session[*] rr_seq[*] rr_last[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# pclk: APB and chain 15
set host_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set host_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[15]}]
set_input_delay {*}$host -max 4000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 4000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Crossings
# The functional crossings keep their bound, since no chain crosses clocks.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The functional crossings keep their bound, since no chain crosses clocks.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous. test_mode blocks it here, and the bound is that of
# the functional mode.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# rst_n has no clock and so no hold check. The bound above stays.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, and test_mode blocks it here as well.
set_max_delay -ignore_clock_latency 1250 -from [get_ports presetn]
# presetn has no clock and so no hold check. The bound above stays.
set_false_path -hold -from [get_ports presetn]
