# Clock of the long branch case, then a crash

create_clock -name clk_dsp -period 12.5 [get_ports clk_dsp]

# Stop the check as a segmentation fault would, after its design and Liberty are loaded
exec kill -SEGV [pid]
