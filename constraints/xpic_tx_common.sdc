# Drivers, loads and derates shared by both modes

# Set drivers and loads
set clock_ports [get_ports {clk_dsp clk_reg}]
set data_inputs [get_ports {rst_dsp_n rst_reg_n mod_valid mod_h[*] mod_v[*] obs_valid obs_h[*] obs_v[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_en scan_mode scan_in[*]}]
set data_outputs [get_ports {dac_h[*] dac_v[*] reg_ack reg_rdata[*] scan_out[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.020 $data_outputs

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further, because their only Liberty is typical
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold every pin to the cells' own slew limit, the SRAM address and mask pins too, because no cell meets the 40 ps of their Liberty at ss_100C_1v60
set_max_transition 1.5 [current_design]

# Bound the crossings between the asynchronous clocks and leave their hold to the synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
