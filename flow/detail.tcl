# Detailed placement of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage chains
read_corner_libs [list $setup_corner]
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $repair_dont_use

# Give every constant load its own tie cell
step "tie cells"
repair_tie_fanout -separation 1.0 $tie_master/LO
repair_tie_fanout -separation 1.0 $tie_master/HI

# Buffer the ports, the test controls too, which case analysis hides from buffer_ports
step "port buffers"
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set block [ord::get_db_block]
foreach port [list $scan_enable_port scan_mode] {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [[[$block findBTerm $port] getNet] getName] -buffer_name input_$port
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with the test controls free so that their trees are built too
step "repair_design"
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports scan_mode]

# Repair setup at the slow corner
step "repair_timing"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_buffer_chains
repair_timing -setup -repair_tns 100 -skip_buffering

# Legalize, then mend the slews that the moves spoiled. The reach is 1,500 sites and 300 rows,
# because the hard blockages push tie cells, repeaters and pin registers out of the routing-only
# areas by more than the default 500 sites and 100 rows.
set legal_reach {1500 300}
step "legalize"
set_cell_padding
detailed_placement -max_displacement $legal_reach
remove_piled_repeaters $piled_repeater_distance
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_reach
optimize_mirroring
global_connect
check_placement -verbose

write_stage placed
