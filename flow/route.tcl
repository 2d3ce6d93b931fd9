# Detailed routing of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage grouted
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1]

# Route in one call, up to the pass budget. The router changes its schedule after its third pass
# and goes on falling (run 16, attempt E: 51,850, 32,702, 30,316, 15,942 and 11,040 markers over
# passes 0 to 4), so no earlier gate stops it. The markers of every pass are written, so that a
# route that ends the budget with markers can be read by type, layer and place. A route converges
# only at zero markers.
step "detailed_route, at most $route_passes passes"
# The router counts its passes from 0 and runs the last one it is given too
detailed_route {*}$route_args -drc_report_iter_step 1 -droute_end_iter [expr {$route_passes - 1}]
set markers [drt::detailed_route_num_drvs]
step "detailed_route: $markers markers"
write_stage routed_first

# Repair antennas on the routed wires, with a diode only where a violation remains, and route
# the changed nets again. Diodes put in before routing made the route worse (run 10).
set diode_master sky130_fd_sc_hd__diode_2
for {set round 1} {$markers == 0 && $round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/route_antennas_$round.rpt]
  step "antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas $diode_master -iterations 1
  global_connect
  detailed_route {*}$route_args
  set markers [drt::detailed_route_num_drvs]
  step "antenna round $round routed: $markers markers"
}
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
