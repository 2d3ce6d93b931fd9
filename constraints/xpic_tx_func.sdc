# Functional mode of xpic_tx

# Clocks
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls inactive, because this mode has scan and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] xpic_tx_common.sdc]

# Budget ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp_clock [at_mean_arrival clk_dsp]
set reg_clock [at_mean_arrival clk_reg]

# Modulator
set_input_delay {*}$dsp_clock -max 5.0 [get_ports {mod_valid mod_h[*] mod_v[*]}]
set_input_delay {*}$dsp_clock -min 0.5 [get_ports {mod_valid mod_h[*] mod_v[*]}]

# Observation receiver
set_input_delay {*}$dsp_clock -max 6.5 [get_ports {obs_valid obs_h[*] obs_v[*]}]
set_input_delay {*}$dsp_clock -min 0.5 [get_ports {obs_valid obs_h[*] obs_v[*]}]

# DAC interface
set_output_delay {*}$dsp_clock -max 6.0 [get_ports {dac_h[*] dac_v[*]}]
set_output_delay {*}$dsp_clock -min 0.0 [get_ports {dac_h[*] dac_v[*]}]

# Register port
set_input_delay {*}$reg_clock -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -min 0.5 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports, chains 0 to 6 on clk_dsp and chain 7 on clk_reg
set_input_delay {*}$dsp_clock -max 10.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$dsp_clock -min 0.5 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$reg_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0.5 [get_ports {scan_in[7]}]
set_output_delay {*}$dsp_clock -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$dsp_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$dsp_clock 0.0 [get_ports rst_dsp_n]
set_input_delay {*}$reg_clock 0.0 [get_ports rst_reg_n]

# Bound the asynchronous reset inputs up to their synchronizers and leave their hold to the second stage
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_reg_n}]
