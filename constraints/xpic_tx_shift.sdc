# Scan shift mode of xpic_tx

# Clocks
create_clock -name clk_dsp -period 50.0 [get_ports clk_dsp]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable and the reset bypass on, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] xpic_tx_common.sdc]

# Budget ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set dsp_clock [at_mean_arrival clk_dsp]
set reg_clock [at_mean_arrival clk_reg]
set dsp_inputs [get_ports {rst_dsp_n mod_valid mod_h[*] mod_v[*] obs_valid obs_h[*] obs_v[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set reg_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set dsp_outputs [get_ports {dac_h[*] dac_v[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

# Every port on its own clock
set_input_delay {*}$dsp_clock -max 10.0 $dsp_inputs
set_input_delay {*}$dsp_clock -min 0.5 $dsp_inputs
set_input_delay {*}$reg_clock -max 10.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.5 $reg_inputs
set_output_delay {*}$dsp_clock -max 10.0 $dsp_outputs
set_output_delay {*}$dsp_clock -min 0.0 $dsp_outputs
set_output_delay {*}$reg_clock -max 10.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs
