# Global routing of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage cts
read_corner_libs $hold_corners
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func

# Route signals on met1 to met4 and clocks on met3 and met4, with room left on the lower layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1

# Keep an overflowing route for detailed routing to finish when the settings allow it
step "global_route"
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $route_congestion_iterations {*}$congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair antennas with jumpers and diodes. Rerouting the changed nets with 30 congestion
# iterations each did not finish in 40 minutes, and with none the repair takes minutes.
step "repair_antennas"
grt::set_congestion_iterations 0
repair_antennas $diode_master -iterations 5 -ratio_margin 30 -allow_congestion
global_connect

# Report the estimated timing in both modes, worst over the loaded corners
estimate_parasitics -global_routing
set report [open $report_dir/grouted_timing.txt w]
foreach mode {func shift} {
  read_sdc [set sdc_$mode]
  puts $report [format "grouted %s: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $report
puts [exec cat $report_dir/grouted_timing.txt]

write_stage grouted
