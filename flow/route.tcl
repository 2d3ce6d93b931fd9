# Detailed routing of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage grouted

# Fill the rows, decaps first
filler_placement $fill_masters
global_connect

# Route in at most 30 passes, and leave what remains to the DRC report
step "detailed_route"
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 30 -verbose 1

# Count what is left
step "check_antennas"
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
