# Global routing of xpic_tx, and repair on its parasitics before detailed routing
source [file join [file dirname [info script]] common.tcl]
read_stage cts
read_corner_libs $hold_corners
set_wire_parasitics
set ::clock_tree_built 1
read_mode func {}
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Hold back part of met1 and met2 for pin access and the via stacks of the straps. On the
# run 11 placement, 0.3, 0.2 and 0.05 on met1 to met3 left 2,310 overflowing gcells after
# 10 congestion iterations, and 0.2 and 0.1 left 1,001.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
pad_index_logic

# Route, keeping any overflow for the record. More congestion iterations detour nets round
# the macro ring: 30 left 6,992 overflowing gcells and -18.4 ns of setup where 10 left 2,310
# and -9.3 ns, and 3 left 5,103 and -3.3 ns. The most critical nets are routed first.
step "global_route"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -critical_nets_percentage $route_critical_percent \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Report each mode on its own constraints: slack, slew and capacitance, and the worst paths
proc report_grouted {label} {
  set lines {}
  foreach mode {func shift} {
    read_mode $mode {estimate_parasitics -global_routing}
    report_paths $::report_dir/grouted_paths_${label}_$mode.txt $::report_paths_count "global route $label, $mode mode"
    lappend lines [format "grouted %s %s: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns, %d slew and %d capacitance misses" \
      $label $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  read_mode func {estimate_parasitics -global_routing}
  return $lines
}
set lines [report_grouted before]

# Repair slew, capacitance and fanout, then setup, on the global routes as they stand, and
# route again once. With the global router following each edit, repair_design made no
# progress in 16 minutes on run 07 and in 11 minutes on run 14's database, and stopped with
# GRT-0232 on run 15's: every net it touched was routed again through the same congestion.
# Setup repair has a bound of passes; what it leaves goes to the repair after routing.
step "repair design"
set before [placement_snapshot]
set started [clock seconds]
repair_design
step "repair setup"
repair_timing -setup -repair_tns 100 -max_passes $repair_setup_passes
remove_buffer_chains

step "legalize"
set changed [legalize_changed $before $legal_reach]
step "global_route again"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -critical_nets_percentage $route_critical_percent \
  -congestion_report_file $report_dir/route_congestion_repaired.rpt -verbose
lappend lines [format "grouted repair: %d cells new or changed in %d s" $changed [expr {[clock seconds] - $started}]]
lappend lines {*}[report_grouted after]

set report [open $report_dir/grouted_timing.txt w]
puts $report [join $lines \n]
close $report
puts [exec cat $report_dir/grouted_timing.txt]

write_stage grouted
