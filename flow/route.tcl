# Detailed routing of xpic_tx, up to the pass budget
source [file join [file dirname [info script]] common.tcl]
read_stage grouted
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Route in one call, up to the pass budget. The router changes its schedule after its third pass
# and goes on falling (run 16, attempt E: 51,850, 32,702, 30,316, 15,942 and 11,040 markers over
# passes 0 to 4), so no earlier gate stops it. The markers of every pass are written, so that a
# route that ends the budget with markers can be read by type, layer and place. The next stage
# takes the markers that are left and repairs antennas.
step "detailed_route, at most $route_passes passes"
# The router counts its passes from 0 and runs the last one it is given too
detailed_route -output_drc $report_dir/route_first_drc.rpt -verbose 1 -drc_report_iter_step 1 \
  -droute_end_iter [expr {$route_passes - 1}]
step "detailed_route: [drt::detailed_route_num_drvs] markers"
write_stage routed_first
