# Clock of the long branch case
create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]
