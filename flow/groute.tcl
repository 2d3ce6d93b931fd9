# Global routing of xpic_tx, and repair on its parasitics before detailed routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_stage cts
read_corner_libs $hold_corners
set_wire_parasitics
set ::clock_tree_built 1
read_mode func {}
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Hold back routing capacity where the rows are, and little where there are none. Pins, rails and
# the pin access of dense rows take met1 and part of met2 in the logic; the side channels, the
# tables' edge gaps and the channel mouths hold no rows, so their met1 is free. With one
# holdback everywhere (0.2 and 0.1 on met1 and met2), run 11b's global route offered met1 and
# met2 in the centre that the detailed router did not realize (6,358 met1 shorts and 2,000 met1
# spacing faults of 11,447 markers, spread over every bin with logic), and run 14's side
# channels looked full, so the router sent pin nets round the corner captures through their edge
# gaps (549 nets over 1.5 times their span). The layer holdback applies everywhere, and the row
# holdback on top of it over every block of rows. In run 16 the holdback over the rows took
# the router's count after three passes from 50,705 to 32,371 (attempts A and B); met3, which
# pins do not use, is not held back, since 10% there left 5,728 overflowing cells against
# 1,954 on the same placement (attempts C and D) and detoured the clock, which runs on met3
# and met4.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc row_rectangles {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set rectangles {}
  dict for {span heights} $spans {
    lassign $span x0 x1
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] start end
    foreach height [lrange $heights 1 end] {
      lassign $height y0 y1
      if {$y0 <= $end} {
        set end [expr {max($end, $y1)}]
      } else {
        lappend rectangles [list $x0 $start $x1 $end]
        lassign $height start end
      }
    }
    lappend rectangles [list $x0 $start $x1 $end]
  }
  return $rectangles
}
set row_area 0.0
set rectangles [row_rectangles]
# Each block is inset by one global-routing cell (6.9 um): a region adjustment on a cell that
# straddles a macro edge, whose capacity the obstruction has already taken to zero, wraps round
# (GRT-0113 and GRT-0114, 13.9 million met1 resources where there are 0.33 million)
foreach rectangle $rectangles {
  lassign $rectangle x0 y0 x1 y1
  set box [list [expr {[um $x0] + $route_row_inset}] [expr {[um $y0] + $route_row_inset}] \
    [expr {[um $x1] - $route_row_inset}] [expr {[um $y1] - $route_row_inset}]]
  if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} continue
  set row_area [expr {$row_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  dict for {layer adjustment} $route_row_adjustments {
    if {$adjustment > 0.0} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
}
puts [format "row holdback: %d blocks of rows, %.0f um2, %s" [llength $rectangles] $row_area $route_row_adjustments]
set_cell_padding

# Route, keeping any overflow for the record. More congestion iterations detour nets round
# the macro ring: 30 left 6,992 overflowing gcells and -18.4 ns of setup where 10 left 2,310
# and -9.3 ns, and 3 left 5,103 and -3.3 ns. The most critical nets are routed first.
step "global_route"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -critical_nets_percentage $route_critical_percent \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Report the clock tree on its global routes
proc clock_report {label} {
  read_mode func {estimate_parasitics -global_routing}
  lassign [clock_sink_spread] earliest latest
  return [format "grouted clock %s: clk_dsp sinks from %.3f to %.3f ns at ss with the derates, skew %.3f ns" \
    $label $earliest $latest [expr {$latest - $earliest}]]
}
set lines [list [clock_report before]]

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
lappend lines {*}[report_grouted before]

# Repair slew, capacitance and fanout, then setup, on the global routes as they stand, and
# route again. With the global router following each edit, repair_design made no progress in
# 16 minutes on run 07 and in 11 minutes on run 14's database, and stopped with GRT-0232 on run
# 15's: every net it touched was routed again through the same congestion. Without it, the new
# and changed nets have no route while the repair runs (EST-0026), so their drivers are sized
# on too little wire: run 16's worst path after one round ran through a buf_1 that the next
# global route gave 0.147 pF and a 2.7 ns slew. So the repair runs in rounds, each on the
# routes that the round before left. Setup repair has a bound of passes in each round; what
# the rounds leave goes to the repair after routing.
proc repair_round {round} {
  step "repair round $round: design"
  set before [placement_snapshot]
  set started [clock seconds]
  repair_design
  step "repair round $round: setup"
  repair_timing -setup -repair_tns 100 -max_passes $::repair_setup_passes
  remove_buffer_chains
  step "repair round $round: legalize"
  set changed [legalize_changed $before $::legal_reach]
  step "repair round $round: global_route"
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion \
    -critical_nets_percentage $::route_critical_percent \
    -congestion_report_file $::report_dir/route_congestion_round$round.rpt -verbose
  estimate_parasitics -global_routing
  return [format "grouted repair round %d: %d cells new or changed in %d s" $round $changed [expr {[clock seconds] - $started}]]
}
for {set round 1} {$round <= $repair_rounds} {incr round} {
  lappend lines [repair_round $round]
}
lappend lines {*}[report_grouted after]
lappend lines [clock_report after]

# Global routes over the macros: a guide more than 10 um inside a macro runs where the macro's own
# metal leaves no track, and the detailed router then draws the wire there over the macro's supply
# rings (run 18: the VDD to VSS short and the wires at the inner met1 of two tables). The detailed
# route is judged with this count beside the overflow.
proc guides_over_macros {} {
  set block [ord::get_db_block]
  set inset [dbu 10.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  set guides 0
  set nets {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {met1 met2 met3 met4}} continue
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr guides
          dict set nets [$net getName] $name
          break
        }
      }
    }
  }
  set examples [lrange [dict keys $nets] 0 4]
  return [format "grouted guides over macros: %d guide boxes of %d nets more than 10 um inside a macro on met1 to met4%s" \
    $guides [dict size $nets] [expr {[llength $examples] ? ", e.g. [join $examples {, }]" : ""}]]
}
lappend lines [guides_over_macros]

set report [open $report_dir/grouted_timing.txt w]
puts $report [join $lines \n]
close $report
puts [exec cat $report_dir/grouted_timing.txt]

write_stage grouted
