# clocks
create_clock -name clk_samp -period 40.0 [get_ports clk_samp]
set_clock_uncertainty -setup 0.22 [get_clocks clk_samp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_samp]

# in a capture cycle the tester pulses clk_ring half a period after clk_samp, so a path
# between the two clocks has 20 ns and takes no hold risk from the clock trees' skew.
create_clock -name clk_ring -period 40.0 -waveform {20.0 40.0} [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# scan capture: functional paths selected, clock gates open, memories disabled and resets bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set samp_outside [at_mean_arrival clk_samp]
set ring_outside [at_mean_arrival clk_ring]

# scan chains: five on clk_samp, one on clk_ring, with the shift budgets
set samp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$samp_outside -max 20.0 $samp_chains
set_input_delay {*}$samp_outside -min 0.0 $samp_chains
set samp_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$samp_outside -max 20.0 $samp_chain_ends
set_output_delay {*}$samp_outside -min 0.0 $samp_chain_ends
set_input_delay {*}$ring_outside -max 20.0 [get_ports scan_in[5]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[5]]
set_output_delay {*}$ring_outside -max 20.0 [get_ports scan_out[5]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[5]]

# functional ports keep their functional budgets
set samp_inputs [get_ports {in_data[*] in_valid in_first}]
set_input_delay {*}$samp_outside -max 2.5 $samp_inputs
set_input_delay {*}$samp_outside -min 0.0 $samp_inputs
set samp_outputs [get_ports {out_data[*] out_channel[*] out_valid chk_valid chk_fail[*] coef_ack}]
set_output_delay {*}$samp_outside -max 1.5 $samp_outputs
set_output_delay {*}$samp_outside -min 0.0 $samp_outputs
set ring_inputs [get_ports {coef_addr[*] coef_data[*] coef_req ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# resets
set resets [get_ports {rst_samp_n rst_ring_n}]
# in test mode the reset synchronizers are bypassed and the reset pins drive every
# register, so the whole reset tree is bounded to half the tester period.
set_max_delay -ignore_clock_latency 20.0 -from $resets
# the tester holds both resets high through shift and capture, so no hold check applies
set_false_path -hold -from $resets
