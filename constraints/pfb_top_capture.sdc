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

# sample bus, west edge
set samp_inputs [get_ports {samp_data[*] samp_beam[*] samp_valid}]
set_input_delay {*}$samp_outside -max 2.6 $samp_inputs
set_input_delay {*}$samp_outside -min 0.0 $samp_inputs

# channel stream, east edge
set chan_outputs [get_ports {chan_data[*] chan_tag[*] chan_valid}]
set_output_delay {*}$samp_outside -max 3.7 $chan_outputs
set_output_delay {*}$samp_outside -min 0.0 $chan_outputs

# fault interrupt, south edge
set_output_delay {*}$samp_outside -max 3.3 [get_ports fault_irq]
set_output_delay {*}$samp_outside -min 0.0 [get_ports fault_irq]

# register ring, south edge
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# scan chains, south edge: the sixth chain of each partition and the top's last two are on clk_ring
set samp_chains {}
set samp_chain_ends {}
set ring_chains {}
set ring_chain_ends {}
for {set bit 0} {$bit < 28} {incr bit} {
  if {$bit % 6 == 5 || $bit >= 26} {
    lappend ring_chains [get_ports scan_in[$bit]]
    lappend ring_chain_ends [get_ports scan_out[$bit]]
  } else {
    lappend samp_chains [get_ports scan_in[$bit]]
    lappend samp_chain_ends [get_ports scan_out[$bit]]
  }
}
set_input_delay {*}$samp_outside -max 16.0 $samp_chains
set_input_delay {*}$samp_outside -min 0.0 $samp_chains
set_output_delay {*}$samp_outside -max 16.0 $samp_chain_ends
set_output_delay {*}$samp_outside -min 0.0 $samp_chain_ends
set_input_delay {*}$ring_outside -max 16.0 $ring_chains
set_input_delay {*}$ring_outside -min 0.0 $ring_chains
set_output_delay {*}$ring_outside -max 16.0 $ring_chain_ends
set_output_delay {*}$ring_outside -min 0.0 $ring_chain_ends

# resets
set resets [get_ports {rst_samp_n rst_ring_n}]
# in test mode the reset synchronizers are bypassed and the reset pins drive every
# register, so the whole reset tree is bounded to half the tester period.
set_max_delay -ignore_clock_latency 20.0 -from $resets
# the tester holds both resets high through shift and capture, so no hold check applies
set_false_path -hold -from $resets
set partition_resets [get_pins {u_beam*/rst_samp_n u_beam*/rst_ring_n}]
# the partitions' reset pins drive their registers through the bypassed synchronizers
set_max_delay -ignore_clock_latency 20.0 -to $partition_resets
