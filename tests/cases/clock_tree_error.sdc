# Clock of the long branch case, then an error

create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]

# Stop the check on a command that OpenSTA does not have
set_clock_latency_late 1.0 [get_clocks clk_dsp]
