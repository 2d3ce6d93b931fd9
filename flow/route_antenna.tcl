# One round of antenna repair on the routed wires of xpic_tx, in a session of its own.
# ANTENNA_FROM names the stage that the first round reads and ANTENNA_FROM_DRC its router
# report, ANTENNA_PREFIX the rounds' stages and reports.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]
set round $::env(ROUND)
set prefix $::env(ANTENNA_PREFIX)
set from [expr {$round == 1 ? $::env(ANTENNA_FROM) : "${prefix}_[expr {$round - 1}]"}]
read_stage $from
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Repair antennas with a diode only where a violation remains, and route the changed nets again.
# Diodes put in before routing made the route worse (run 10). Each round has a session of its
# own, where the router's first call goes on from the wires it reads: in run 22 the call that
# followed antenna repair in the session of the route before it began at 52,499 markers after
# its first pass, against 3 before the repair, and took as long a pass as a route from the start. A route with more than repair_marker_limit markers is not repaired, since its
# reroute would not converge either.
set from_drc [expr {$round == 1 ? $::env(ANTENNA_FROM_DRC) : "${from}_drc.rpt"}]
set markers [drt_markers $report_dir/$from_drc]
set violations [check_antennas -report_file $report_dir/${prefix}_${round}_antennas.rpt]
step "antenna round $round: $violations nets over their ratio, $markers markers"
set done [expr {$violations == 0 || $markers > $repair_marker_limit}]
if {!$done} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  global_connect
  split_wires
  detailed_route_again -output_drc $report_dir/${prefix}_${round}_drc.rpt -verbose 1 \
    -droute_end_iter [expr {$finish_passes - 1}]
  set markers [drt::detailed_route_num_drvs]
  set violations [check_antennas -report_file $report_dir/${prefix}_${round}_antennas.rpt]
  step "antenna round $round routed: $markers markers, $violations nets over their ratio"
} else {
  file copy -force $report_dir/$from_drc $report_dir/${prefix}_${round}_drc.rpt
}
write_stage ${prefix}_$round
# Tell make whether another round is due
set status [open $report_dir/${prefix}_$round.status w]
puts $status [expr {$done || $violations == 0 || $markers > $repair_marker_limit ? "done" : "again"}]
close $status
