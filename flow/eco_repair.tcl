# Timing repair of the ECO revision
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]
read_stage patched
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set_wire_parasitics
set ::clock_tree_built 1
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set reload_patched {read_parasitics patched}

# Route at most as many passes as the ECO stage did: finish_passes where its route converged,
# seven where it left markers, whose later passes rip up and repair every net in a marker
set patched_report $report_dir/eco_route_drc.rpt
if {![file exists $patched_report]} {
  puts "eco_repair: ERROR no detailed-routing report of the patched database at $patched_report"
  exit 1
}
set patched_markers [read_markers $patched_report]
set patched_marker_keys {}
foreach marker $patched_markers { dict set patched_marker_keys [lindex $marker 0] 1 }
set route_passes [expr {[llength $patched_markers] ? 7 : $finish_passes}]
puts "eco_repair: the patched route left [llength $patched_markers] markers, so at most $route_passes passes of the router"

# Nets that the ECO stage left without wires, the nets of its diodes, which this route takes on
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $net }
}
puts "eco_repair: [llength $unrouted] nets without wires from the ECO stage"

# Count the cells that the ECO stage added, which share the limit with the repair's
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} { lappend eco_cells $inst }
}
set budget [expr {$eco_cells_added_limit - [llength $eco_cells]}]
puts "eco_repair: [llength $eco_cells] cells added by the ECO stage, so the repair may add $budget"
if {$budget < 0} {
  puts "eco_repair: ERROR the ECO stage added more than $eco_cells_added_limit cells"
  exit 1
}

# Take out the fill and decaps, so that new and larger cells find sites. remove_fillers leaves
# the decaps, and with them 17 of the 33 cells that run 18's repair resized found no site within
# the window.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} { odb::dbInst_destroy $inst }
}

# Take every cell of the ECO's nets, and every gate of the paths through the ECO's cells that
# miss setup in functional mode
read_mode func $reload_patched
set candidates {}
foreach inst $eco_cells {
  dict set candidates $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] { dict set candidates [$other getInst] 1 }
  }
}
set eco_outputs [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
foreach path [find_timing_paths -path_delay max -through $eco_outputs -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst ne "NULL"} { dict set candidates $inst 1 }
  }
}

# Keep macros, taps, tie cells, clock-tree cells and cells already untouchable out of it
set free {}
foreach inst [dict keys $candidates] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {!$drives_clock} { dict set free $inst 1 }
}

# Open a net to the repair only when every pin on it is on a free cell or a diode, because the
# resizer stops with RSZ-3006 when it buffers in front of a load that it may not touch
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
  set open 1
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $free $inst]} continue
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![$inst isDoNotTouch]} {
      lappend diodes $inst
      continue
    }
    set open 0
    break
  }
  if {!$open} continue
  dict set open_nets $net 1
  foreach inst $diodes { dict set free $inst 1 }
}

# Hold everything else with dont_touch, noting it to clear it before the database is written
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $free $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $open_nets $net] || [$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco_repair: [dict size $free] cells and [dict size $open_nets] nets open to the repair"

# Keep every register at its master, so that the clock tree's sinks stay as they were
set registers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} { lappend registers [$master getName] }
  }
}
set_dont_use $registers

# Repair with the router following each edit
set before [placement_snapshot]
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
global_route -start_incremental -allow_congestion
set cells [llength [$block getInsts]]

# Report the paths through the ECO's cells at each corner, each mode on its own constraints
proc eco_slack {label} {
  set eco_outputs [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
  set line "eco_repair: $label:"
  foreach corner $::loaded_corners {
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] -through $eco_outputs -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      append line [format " %s %s %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    }
  }
  puts $line
}

# Repair slew, capacitance, setup and hold in functional mode, at every corner. Shift mode is
# only timed here: after the timer is cleared for a second mode, the resizer stops with ORD-2018
# on its next command, and the paths through the new cells hold the same in both modes.
# Repair setup to a margin of 0.1 ns, which covers the changed nets that the router then
# routes again
set setup_margin 0.1
proc buffer_percent {} {
  set added [expr {[llength [$::block getInsts]] - $::cells}]
  return [expr {100.0 * max($::budget - $added, 0) / $::cells}]
}
eco_slack "func before"
step "repair_design"
repair_design
eco_slack "func after repair_design"
step "repair_timing -setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_buffer_percent [buffer_percent]
eco_slack "func after setup repair"
step "repair_timing -hold"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [buffer_percent]
set_dont_use $hold_cells
eco_slack "func after hold repair"
read_mode shift $reload_patched
eco_slack "shift after repair"

# Clear the holds of the repair
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Legalize the new and resized cells alone, with every other cell locked where it stands
set after [placement_snapshot]
set changed {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed $inst
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
step "detailed_placement of [llength $changed] cells"
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_master -left 1 -right 1

# Widen the window where a crowded instance leaves no site in it (run 18: six cells at
# u_lms.g_pol[0].u_index found none within 60 um, every fill and decap taken out)
set window $eco_window
while {[catch {detailed_placement -max_displacement $window} message]} {
  set window [expr {2 * $window}]
  if {$window > 4 * $eco_window} break
  puts "eco_repair: no legal sites for every cell, so the window grows to $window um"
}
dict for {inst status} $statuses { $inst setPlacementStatus $status }
set_placement_padding -masters $tie_master -left 0 -right 0
if {$window > 4 * $eco_window} {
  puts "eco_repair: ERROR the new and resized cells found no legal sites within [expr {4 * $eco_window}] um: $message"
  exit 1
}

# Sort the changes against the patched database
set added {}
set resized {}
set moved {}
set placed [placement_snapshot]
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] x y master orient
  lassign [dict get $placed $name] new_x new_y new_master new_orient
  if {$new_master ne $master} { lappend resized $inst }
  if {[list $new_x $new_y $new_orient] ne [list $x $y $orient]} { lappend moved $inst }
}
set farthest 0.0
foreach inst $moved {
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, [um [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
}
puts [format "eco_repair: %d cells added, %d resized, %d moved, the farthest %.1f um" [llength $added] [llength $resized] [llength $moved] $farthest]
if {[llength $added] > $budget} {
  puts "eco_repair: ERROR the repair added [llength $added] cells where $budget remained"
  exit 1
}

# Take the wires off every net whose pins changed or moved, and off the nets whose lower wires
# cross a changed cell
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty $net 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set dirty $net 1 }
}
if {[llength $changed]} {
  foreach net [nets_over $changed] { dict set dirty $net 1 }
}
foreach net $unrouted { dict set dirty $net 1 }
set rerouted [dict keys $dirty]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_repair: [llength $rerouted] nets to route again"

# Route them again
step "global_route -end_incremental"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_repair_congestion.rpt
step "detailed_route"
split_wires
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
detailed_route_again -output_drc $report_dir/eco_repair_drc.rpt -droute_end_iter [expr {$route_passes - 1}] -verbose 1
set markers [read_markers $report_dir/eco_repair_drc.rpt]
set inherited 0
foreach marker $markers {
  if {[dict exists $patched_marker_keys [lindex $marker 0]]} { incr inherited }
}
puts "eco_repair: [llength $markers] markers after the route, $inherited of them as the patched route left them"

# List the rerouted nets over their antenna ratio
set failing {}
foreach net $rerouted {
  if {[check_antennas -net [$net getName]] > 0} { lappend failing [$net getName] }
}
puts "eco_repair: [llength $failing] rerouted nets over their antenna ratio"
foreach name $failing { puts "eco_repair: over its antenna ratio: $name" }

# Fill the rows again and connect the supplies
step "fill"
filler_placement $fill_masters
global_connect
check_placement -verbose

# Record the changes
set report [open $report_dir/eco_repair_changes.txt w]
foreach kind {added resized moved} {
  foreach inst [set $kind] { puts $report "$kind [$inst getName] [[$inst getMaster] getName]" }
}
foreach net $rerouted { puts $report "net [$net getName]" }
puts $report "markers [llength $markers]"
close $report

# Write the database and the DEF
write_stage final
write_def $build_dir/final.def

# Stream the GDS as the base revision does
stream_gds
