# Shared steps of the mends on the routed xpic_tx: note the netlist before an edit, and route
# again what the edit changed

# Each signal net's pins, by name, to find the nets whose pins an edit changes
proc net_pin_map {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

# Open the global router's incremental mode before the edits, with no layer adjustment and two
# congestion iterations, both given when the mode opens. It reads the routed wires as the
# grid's use, which leaves little room anywhere, and with the ECO stage's adjustments and its
# default iterations it sent the changed nets far round: on the first run of the clock mend on
# run 23's route the 1,838 nets that changed went from 342.5 to 455.5 mm of wire, a 9.7 um net
# to 3,543 um and the clk_dsp branch net clock_dsp_3 from 1,752 to 5,055 um, and setup read
# -64 ns. With these settings the 1,056 nets that changed went from 236.4 to 238.5 mm, the
# most (clock_dsp_0_1) from 1,180 to 1,397 um. Options given only when the mode closes
# changed none of its guides.
proc mend_start_routing {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock met3-$::max_routing_layer
  foreach layer $::signal_layers {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental -allow_congestion -congestion_iterations 2
}

# Legalize the new and changed cells within the ECO window, with the other cells locked. A
# resized cell that finds no site (run 23: clk_dsp leaves beside the SRAMs, resized to a
# clkbuf_16) takes its old master and place back; where a new cell finds none, the cells within
# 10 um of it are freed too. The placer then runs again, up to three times.
proc mend_legalize {before} {
  set block [ord::get_db_block]
  set freed {}
  set_cell_padding 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set after [placement_snapshot]
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $freed $name]} continue
      if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement [list $::eco_window $::eco_window]} message]
    set log [utl::teeStringEnd]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {!$failed} break
    set stuck [lmap {all name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $log] { set name }]
    if {![llength $stuck] || $attempt == 4} { error "mend_legalize: $message" }
    set margin [dbu 10.0]
    set new_cells {}
    foreach name $stuck {
      set inst [$block findInst $name]
      if {![dict exists $before $name]} {
        lappend new_cells $name
        continue
      }
      lassign [dict get $before $name] x y master orient
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      puts "mend_legalize: $name finds no site, so it keeps $master"
    }
    foreach name $new_cells {
      set box [[$block findInst $name] getBBox]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} continue
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
            [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
        dict set freed [$inst getName] 1
      }
    }
    puts "mend_legalize: [llength $stuck] cells found no site, [llength $new_cells] of them new, [dict size $freed] cells within 10 um of those freed"
  }
  global_connect
}

# Legalize the new and changed cells alone within the ECO window, take the wires off every net
# whose pins changed or whose cells moved and off the nets that cross a changed cell on li1 or
# met1, and route them again. label names the reports; passes bounds the detailed router.
# Returns the router's marker count.
proc mend_route {label before pins_before passes} {
  set block [ord::get_db_block]
  step "$label: legalize"
  mend_legalize $before
  set after [placement_snapshot]
  set changed {}
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    lappend changed [$block findInst $name]
  }
  set farthest 0.0
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x y
    lassign [dict get $after $name] new_x new_y
    set farthest [expr {max($farthest, [um [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
  }
  set dirty {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  dict for {name pins} [net_pin_map] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set dirty $name [$block findNet $name] }
  }
  if {[llength $changed]} {
    foreach net [nets_over $changed] { dict set dirty [$net getName] $net }
  }
  puts [format "%s: %d cells new, changed or moved (an old cell at most %.1f um), %d nets to route again" $label [llength $changed] $farthest [dict size $dirty]]
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  step "$label: global_route -end_incremental"
  global_route -end_incremental -allow_congestion -congestion_iterations 2 -congestion_report_file $::report_dir/${label}_congestion.rpt
  step "$label: detailed_route"
  split_wires
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  detailed_route_again -output_drc $::report_dir/${label}_drc.rpt -droute_end_iter [expr {$passes - 1}] -verbose 1
  set markers [drt_markers $::report_dir/${label}_drc.rpt]
  step "$label: $markers markers after the route"
  return $markers
}
