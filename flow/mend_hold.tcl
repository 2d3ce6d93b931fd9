# Hold mend of the routed xpic_tx, on the extraction of the stage after routing
#
# Every endpoint whose hold slack lies under the margin at any corner, in either mode, gets a
# delay cell in front of its pin, beside the pin's cell: the smallest of the delay cells that
# takes the worst corner over the margin without taking setup at that pin under its own margin.
# The changed nets are then routed again. Run 23's route missed hold on scan inputs at every
# corner (-0.101, -0.136 and -0.106 ns at ss, tt and ff), where the resizer's repair after
# routing left changes that no route converged on (flow/postroute.tcl).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] mend.tcl]
source [file join [file dirname [info script]] names.tcl]
read_stage postrouted
set block [ord::get_db_block]
# Give the clock mend's new nets the names that the extraction gave them
rename_nets_apart held
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set ::clock_tree_built 1
set reload {read_parasitics postrouted}

# Margins in ns: hold after the delay cell, and setup that the delay cell must leave at the pin
set mend_hold_margin 0.05
set mend_setup_margin 0.5
# Delay cells from the smallest delay up
set hold_masters {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}

# Worst hold slack at each endpoint under the margin, over every corner, in the mode loaded
# at a cell pin, by the database's name of the pin, or at a port, by the port's name
proc hold_endpoints {} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::mend_hold_margin] {
    set endpoint [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    set pin [expr {$iterm eq "NULL" || $iterm eq "" ? [get_full_name $endpoint] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
  }
  return $worst
}
proc pin_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Shift mode first, with the extraction as read; the edits are made in functional mode
step "hold mend: endpoints"
read_mode shift $reload
set shift_endpoints [hold_endpoints]
puts [format "hold mend: shift %d endpoints under %.2f ns, worst hold %.3f ns" [dict size $shift_endpoints] $mend_hold_margin [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_mode func $reload
set func_endpoints [hold_endpoints]
puts [format "hold mend: func %d endpoints under %.2f ns, worst hold %.3f ns, worst setup %.3f ns" [dict size $func_endpoints] \
  $mend_hold_margin [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set endpoints $func_endpoints
dict for {pin slack} $shift_endpoints {
  if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} { dict set endpoints $pin $slack }
}

# Only flop and macro data pins take a delay cell; ports and clock pins are listed
mend_start_routing
set before [placement_snapshot]
set pins_before [net_pin_map]
set mended {}
set left {}
set index 0
foreach {pin slack} [lsort -real -stride 2 -index 1 $endpoints] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    # A port, or a clock pin
    lappend left [list $pin $slack "not a cell's data pin"]
    continue
  }
  set setup_before [pin_slack $pin max]
  set hold_before [pin_slack $pin min]
  lassign [$iterm getAvgXY] - x y
  set name hold_mend_[incr index]
  insert_buffer -buffer_cell [lindex $hold_masters 0] -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name ${name}_net
  # The new cell drives the pin now, whatever name insert_buffer gave it
  set inst ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set inst [$other getInst] }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne [lindex $hold_masters 0]} { error "hold mend: no delay cell in front of $pin" }
  set chosen ""
  # The delay cell adds the same in both modes, so its gain in functional mode, where the
  # edits are timed, lifts the worst slack of either mode; an endpoint timed in shift mode
  # alone takes the largest cell
  foreach master $hold_masters {
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$setup < min($setup_before, $mend_setup_margin)} break
    set chosen $master
    if {$hold_before < 1e8 && $slack + $hold - $hold_before >= $mend_hold_margin} break
  }
  if {$chosen eq ""} {
    # No delay cell leaves setup whole: take it out again
    set buffer_net [[$inst findITerm X] getNet]
    set source_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer_net
    $iterm connect $source_net
    lappend left [list $pin $slack [format "setup %.3f ns leaves no room" $setup_before]]
    continue
  }
  if {[[$inst getMaster] getName] ne $chosen} { $inst swapMaster [[ord::get_db] findMaster $chosen] }
  lappend mended [list $pin $slack $chosen [expr {$slack + [pin_slack $pin min] - $hold_before}] [pin_slack $pin max]]
}
foreach entry $mended {
  puts [format "hold mend: %s from %.3f ns, %s, hold %.3f ns predicted, setup %.3f ns" {*}$entry]
}
foreach entry $left {
  puts [format "hold mend: left %s at %.3f ns, %s" {*}$entry]
}
puts [format "hold mend: %d delay cells put in, %d endpoints left, worst hold now %.3f ns in functional mode on the new cells' unrouted nets" \
  [llength $mended] [llength $left] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Route the changes
set markers [mend_route held $before $pins_before $finish_passes]
write_stage held
