# Finish the detailed route of xpic_tx: clear the markers that the pass budget left
source [file join [file dirname [info script]] common.tcl]
read_stage routed_first
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Go on routing from the wires of the first stage while markers remain, up to finish_passes
# passes. In a session that has read routed wires, the router's first call goes on from them;
# its later passes rip up and repair every net in a marker. Rerouting the nets of the markers
# and their neighbours, with or without moving or mirroring the cells under them, made more
# markers than it took away on trial exit2's route (run 22).
set markers [drt_markers $report_dir/route_first_drc.rpt]
step "the first route left $markers markers"
file copy -force $report_dir/route_first_drc.rpt $report_dir/route_finish_drc.rpt
if {$markers > 0} {
  detailed_route_again -output_drc $report_dir/route_finish_drc.rpt -verbose 1 -drc_report_iter_step 1 \
    -droute_end_iter [expr {$finish_passes - 1}]
  set markers [drt::detailed_route_num_drvs]
}
step "route finish: $markers markers"
write_stage routed_finish
