# Stage after routing of xpic_tx: the clock and chain mends on the routed parasitics, or the
# resizer's repair after routing, which is off
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] names.tcl]
read_stage routed
set block [ord::get_db_block]
# Give the nets the names that the routed stage's extraction gave them, which every later stage keeps
rename_nets_apart postroute

# The resizer's repair is off, and the stage mends the clock trees and chain ends instead
# (flow/mend_clock.tcl); hold is mended in a stage of its own (flow/mend_hold.tcl). The
# resizer's repair works (on run 23's route, setup from -2.47 to -0.86 ns with 2,036 cells
# changed; hold, slew, capacitance and fanout alone changed 686), but no way of routing the changed nets again converged within this stage on that route:
# - the 5,664 nets of the 2,036 cells, with the wires of other nets kept over the changed
#   cells: 149,727 markers after the router's first pass, 94,546 of them met1 shorts;
# - every net from its guides (trial C): 72,671, 47,462, 41,009, 23,754, 17,095, 14,368 and
#   13,094 markers over the first seven passes, where the routed stage's first route went
#   from 28,415 to 118;
# - the 2,900 nets of the 686 cells and the nets that cross them, global routes with overflow
#   allowed after 10 iterations (trial D2): 26,487 markers after the first pass and 1,820
#   after the seventh, 954 of them shorts with the SRAMs inside their outlines, where those
#   global routes crossed the tables;
# - the same nets with the global router's default iterations and no overflow (trial D3):
#   75,564 markers after the first pass.
set repair_after_routing 0
set routed_markers [drt_markers $report_dir/route_drc.rpt]
puts "postroute: the routed stage left $routed_markers markers, repair after routing [expr {$repair_after_routing ? "on" : "off"}]"

# Repair only a route with at most repair_marker_limit markers. One with more keeps its wires,
# because another round of passes over its markers would not end in this stage either.
if {$repair_after_routing && $routed_markers <= $repair_marker_limit} {
  read_corner_libs [lmap {corner lib rc} $corners { set corner }]
  set_wire_parasitics
  set ::clock_tree_built 1
  set_dont_use $repair_dont_use

  # Read each mode's constraints alone, with the routed parasitics that the extraction session
  # wrote. Shift mode comes first, while every net has its extracted parasitics; its hold
  # buffers are then estimated in functional mode.
  set reload_routed {read_parasitics routed}
  read_mode shift $reload_routed

  # Each net's pins, to find what the repair touches
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  set before [placement_snapshot]
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }

  # The global router reads the routes of routed nets from their wires, and the resizer could
  # not make a tree of some wires that the antenna rounds left (run 23: RSZ-0074 on net1745 of
  # rebuffer1754, a route to 1 of its 2 pin places). Such a net is listed, the stage ends with
  # status 3 and make runs it again; each run first takes the listed nets' wires off and
  # routes them globally, so that the resizer reads their global routes.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
  set unread_list $report_dir/$::env(FLOW_STAGE)_unread_nets.txt
  set unread {}
  if {[file exists $unread_list]} {
    foreach name [split [string trim [exec cat $unread_list]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "postroute: no net $name in the database" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend unread $net
    }
    step "global_route for [llength $unread] nets without wires"
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
      -congestion_report_file $report_dir/postroute_congestion_unread.rpt
  }
  proc repair_step {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $log -> name]} {
      error $message
    }
    set file [open $::unread_list a]
    puts $file $name
    close $file
    puts "postroute: no tree from the wires of $name, listed in $::unread_list, the stage runs again"
    exit 3
  }

  # Repair shift hold, then slew, capacitance and fanout, and hold in functional mode, with the
  # global router following each edit
  step "repair"
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_step repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  read_mode func $reload_routed
  report_worst_slack -max
  report_worst_slack -min
  repair_step repair_design
  unset_dont_use $hold_cells
  repair_step repair_timing -hold -hold_margin $hold_margin

  # Legalize the new and changed cells only, out of the routing-only areas
  step "legalize"
  legalize_changed $before $legal_reach

  # Take the wires off every net whose pins changed or moved, and route them again
  set after [placement_snapshot]
  set dirty {}
  set changed_cells 0
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set dirty $name $net }
  }
  foreach net $unread { dict set dirty [$net getName] $net }

  # Take the wires off the nets that cross a new or changed cell on li1 or met1 too, because
  # the router's passes keep them over the cell's pins (run 23: 94,546 met1 shorts after the
  # first pass without them)
  set changed_insts [lmap {name entry} $after {
    expr {[dict exists $before $name] && [dict get $before $name] eq $entry ? [continue] : [$block findInst $name]}
  }]
  foreach net [nets_over $changed_insts] { dict set dirty [$net getName] $net }
  puts "postroute: $changed_cells cells new or changed, [dict size $dirty] nets to route again"
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # The router's default congestion iterations, and no overflow: with overflow allowed after 10
  # iterations, the global routes of the rerouted nets crossed the tables, and of 1,820 markers
  # after the router's seventh pass, 954 were shorts with the SRAMs, inside their outlines
  # (trial D2). A global route that cannot end without overflow stops the stage.
  global_route -end_incremental -congestion_report_file $report_dir/postroute_congestion.rpt

  step "detailed_route"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
  split_wires
  detailed_route_again -output_drc $report_dir/postroute_drc.rpt -verbose 1 -drc_report_iter_step 1 \
    -droute_end_iter [expr {$finish_passes - 1}]
  set markers [drt::detailed_route_num_drvs]
  step "detailed_route: $markers markers"
} else {
  # Mend the clock trees and the chain ends on the routed parasitics, and route the changes
  source [file join [file dirname [info script]] mend_clock.tcl]
}

# Give the routed stage's diodes names of their own: the antenna rounds after this stage name
# their diodes as the routed stage's rounds did (antenna_diode_ROUND_N), and the first of them
# found its first name taken (run 23, trial B)
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^antenna_diode_(.*)$} [$inst getName] -> suffix]} {
    $inst rename routed_diode_$suffix
    incr renamed
  }
}
puts "postroute: $renamed diodes of the routed stage renamed routed_diode_ROUND_N"

# Hold is mended on this stage's extraction (flow/mend_hold.tcl), then antenna repair follows
# in sessions of their own (flow/route_antenna.tcl), then fill (flow/fill.tcl)
write_stage postrouted
