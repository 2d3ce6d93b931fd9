# Detailed routing of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage grouted

# Fill the rows, decaps first
filler_placement $fill_masters
global_connect

# Route in two passes and leave what remains to the DRC report. At the present congestion a
# pass takes about 50 minutes and removes a quarter of the markers (run 07).
step "detailed_route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 1 -verbose 1

# Count what is left
step "check_antennas"
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
