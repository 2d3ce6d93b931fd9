# Clock and scan mends of the routed xpic_tx, sourced by flow/postroute.tcl with the routed
# stage's database and its nets renamed as its extraction renamed them.
#
# Run 23's route left the clk_dsp branches out of balance: on the routed parasitics at
# ss_100C_1v60 the u_lms and u_capture branches, whose trunks run from the pin to their clock
# gates, reach their flops 0.4 to 0.5 ns after the free and u_regs branches that the tree stage
# had balanced them to on placement estimates. Hold then failed on scan paths into u_lms at
# every corner, and the clock tree missed its insertion and skew. The clk_reg tree from the tree
# builder drove bridge flops spread over up to 580 um from each leaf (921 ps of clock slew at
# tt_025C_1v80), and clk_dsp leaves of up to 20 pins on a clkbuf_8 reached 150 to 195 ps.
# The tree stage's own fault: it balances on placement estimates and builds clk_reg with the
# tree builder. This mend works on the routed parasitics instead:
# 1. each clk_dsp leaf whose pins exceed the slew bound takes the next larger clock buffer;
# 2. pads (clkbuf_4 in front of a clock input, as the tree stage puts them) come out of the
#    paths of the latest sinks, then new pads go in front of the highest inputs below which
#    every sink ends early, by the measured delay of a pad, so that every sink lies within the
#    window below the latest;
# 3. clk_reg is built again as the tree stage builds clk_dsp: leaves over clusters of at most
#    the cluster size and diameter, then buffers over groups of leaves;
# 4. a scan chain whose last flop is not the one of its flops nearest its scan_out ends on that
#    one instead (chain 7 of run 23: last flop 93 um from scan_out[7], the nearest 73 um).
# The changed nets are routed again here, and hold is mended on the extraction of the result
# (flow/mend_hold.tcl).

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] mend.tcl]
source [file join [file dirname [info script]] scan_walk.tcl]

# Bound of a leaf's pin slew at ss_100C_1v60 in ns. Slews at tt_025C_1v80 are 1.55 to 1.7 times
# smaller on run 23's routed clock, so 0.215 ns keeps the pins under about 0.135 ns at tt against
# the limit of 0.150.
set mend_leaf_slew 0.215
# Window below the latest clk_dsp sink, in ns at ss_100C_1v60 without derating, that every sink
# is padded into. The clock tree's skew limit is 0.6 ns; the window leaves room for the pads'
# spread and the routes that change.
set mend_clock_window 0.40
set clock_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Take the named procedures of the tree stage's script without running the stage
proc source_procs {file names} {
  set in [open $file]
  set text [read $in]
  close $in
  set command ""
  set found {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc (\S+)} $command -> name] && $name in $names} {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  if {[llength $found] != [llength $names]} { error "source_procs: found [lsort $found] of [lsort $names] in $file" }
}
source_procs [file join [file dirname [info script]] cts.tcl] {partition located_pins clear_of_macros drive_pins leaf_buffer build_tree build_levels}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set macro_keepouts {}
dict for {wrapper inst} [sram_instances] {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend macro_keepouts [list [expr {$x0 - 10.0}] [expr {$y0 - 10.0}] [expr {$x1 + 10.0}] [expr {$y1 + 10.0}]]
}

# Time the routed design at ss_100C_1v60 from the routed stage's extraction, without derating
read_corner_libs $setup_corner
set ::clock_tree_built 1
read_mode func [list read_spef -corner $setup_corner $build_dir/routed_$setup_corner.spef]
unset_timing_derate

# Rising arrival in ns at a pin, and its slew
proc pin_arrival {name} {
  return [clock_arrival $name]
}
proc pin_slew {name} {
  return [get_property [get_pins $name] slew_max]
}
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Walk the clk_dsp tree from its port: for each clock input, its sinks, its pads above, and
# its clock children. Fills the globals sink_arrival, sink_pads, node_sinks, node_children.
proc walk_clock_tree {} {
  set ::sink_arrival {}
  set ::sink_pads {}
  set ::node_sinks {}
  set ::node_children {}
  set ::node_parent {}
  sta::find_timing_cmd 0
  foreach input [clock_branch_inputs] { walk_clock_node $input {} }
}
proc walk_clock_node {iterm pads} {
  if {[dict exists $::node_sinks $iterm]} return
  set inst [$iterm getInst]
  if {[string match clock_pad_* [$inst getName]] || [string match clock_mend_pad_* [$inst getName]]} { lappend pads $inst }
  lassign [clock_children $iterm] output children
  set sinks {}
  foreach child $children {
    dict lappend ::node_parent $child $iterm
    walk_clock_node $child $pads
    lappend sinks {*}[dict get $::node_sinks $child]
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal] || $load in $children || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set name [iterm_name $load]
    dict set ::sink_arrival $load [pin_arrival $name]
    dict set ::sink_pads $load $pads
    lappend sinks $load
  }
  dict set ::node_sinks $iterm $sinks
  dict set ::node_children $iterm $children
}
proc node_span {iterm} {
  set arrivals [lmap sink [dict get $::node_sinks $iterm] { dict get $::sink_arrival $sink }]
  if {![llength $arrivals]} { return {} }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc tree_span {} {
  set arrivals [dict values $::sink_arrival]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

step "clock mend: measure"
walk_clock_tree
lassign [tree_span] earliest latest
puts [format "clock mend: %d clk_dsp sinks from %.3f to %.3f ns at %s, skew %.3f ns, on the routed parasitics" \
  [dict size $sink_arrival] $earliest $latest $setup_corner [expr {$latest - $earliest}]]

# Open the global router's incremental mode before the first edit, and note the netlist
mend_start_routing
set mend_before [placement_snapshot]
set mend_pins_before [net_pin_map]

# 1. Leaves over the slew bound take a larger clock buffer, the smallest whose drive scales
# their worst pin slew under the bound
set clock_strength {sky130_fd_sc_hd__clkbuf_4 4 sky130_fd_sc_hd__clkbuf_8 8 sky130_fd_sc_hd__clkbuf_16 16}
set resized {}
dict for {iterm children} $node_children {
  if {[llength $children]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_strength $master]} continue
  set worst 0.0
  foreach sink [dict get $node_sinks $iterm] { set worst [expr {max($worst, [pin_slew [iterm_name $sink]])}] }
  if {$worst <= $mend_leaf_slew} continue
  set strength [dict get $clock_strength $master]
  set new_master $master
  dict for {candidate candidate_strength} $clock_strength {
    if {$candidate_strength <= $strength} continue
    set new_master $candidate
    if {$worst * $strength / $candidate_strength <= $mend_leaf_slew} break
  }
  if {$new_master eq $master} continue
  set swapped [$inst swapMaster [[ord::get_db] findMaster $new_master]]
  if {$swapped ne "" && !$swapped} { error "clock mend: $new_master does not fit [$inst getName]" }
  lappend resized [list [$inst getName] $master $new_master $worst]
}
foreach entry $resized {
  puts [format "clock mend: leaf %s %s to %s, worst pin slew %.3f ns" {*}$entry]
}
puts "clock mend: [llength $resized] leaves resized"

# Measure again with the new leaves on the same wires
step "clock mend: measure the resized tree"
walk_clock_tree
lassign [tree_span] earliest latest
puts [format "clock mend: sinks from %.3f to %.3f ns with the leaves resized" $earliest $latest]

# Delay of each pad: the arrival at its load against the arrival at its input
set pad_delay {}
dict for {iterm children} $node_children {
  set inst [$iterm getInst]
  if {![string match clock_pad_* [$inst getName]] || [llength $children] != 1} continue
  dict set pad_delay $inst [expr {[pin_arrival [iterm_name [lindex $children 0]]] - [pin_arrival [iterm_name $iterm]]}]
}
set delays [lsort -real [dict values $pad_delay]]
set pad_step [lindex $delays [expr {[llength $delays] / 2}]]
puts [format "clock mend: %d pads, delay %.3f to %.3f ns, median %.3f ns" [llength $delays] [lindex $delays 0] [lindex $delays end] $pad_step]

# 2a. Take the lowest pad out of the latest sink's path while it has one
set removed {}
while {1} {
  set late ""
  dict for {sink arrival} $sink_arrival {
    if {$late eq "" || $arrival > [dict get $sink_arrival $late]} { set late $sink }
  }
  set pads [lmap pad [dict get $sink_pads $late] { expr {$pad in $removed ? [continue] : $pad} }]
  if {![llength $pads]} break
  set pad [lindex $pads end]
  lappend removed $pad
  set gain [dict get $pad_delay $pad]
  set node [$pad findITerm A]
  foreach sink [dict get $node_sinks $node] { dict set sink_arrival $sink [expr {[dict get $sink_arrival $sink] - $gain}] }
}
lassign [tree_span] earliest latest
puts [format "clock mend: %d pads to take out of the latest paths, sinks then from %.3f to %.3f ns" [llength $removed] $earliest $latest]
set target $latest

# 2b. Pad each input below which every sink ends early, from the top, as many pads as keep
# its latest sink within the target
set added {}
proc plan_pads {iterm} {
  set span [node_span $iterm]
  if {![llength $span]} return
  lassign $span low high
  set floor [expr {$::target - $::mend_clock_window}]
  if {$low >= $floor} return
  # A pad that comes out takes none, and its load stands in its place
  if {[$iterm getInst] in $::removed} {
    foreach child [dict get $::node_children $iterm] { plan_pads $child }
    return
  }
  set count [expr {min(int(ceil(($floor - $low) / $::pad_step)), int(floor(($::target - $high) / $::pad_step)))}]
  if {$count > 0} {
    lappend ::added [list $iterm $count]
    foreach sink [dict get $::node_sinks $iterm] {
      dict set ::sink_arrival $sink [expr {[dict get $::sink_arrival $sink] + $count * $::pad_step}]
    }
    set low [expr {$low + $count * $::pad_step}]
  }
  if {$low >= $floor} return
  foreach child [dict get $::node_children $iterm] { plan_pads $child }
}
foreach input [clock_branch_inputs] { plan_pads $input }
lassign [tree_span] earliest latest
set pad_count [tcl::mathop::+ 0 {*}[lmap entry $added { lindex $entry 1 }]]
puts [format "clock mend: %d pads at %d inputs to add, sinks then from %.3f to %.3f ns (skew %.3f ns predicted)" \
  $pad_count [llength $added] $earliest $latest [expr {$latest - $earliest}]]
set low_sinks [lmap {sink arrival} $sink_arrival { expr {$arrival < $latest - $mend_clock_window ? $sink : [continue]} }]
puts "clock mend: [llength $low_sinks] sinks still below the window"
foreach sink [lrange $low_sinks 0 9] {
  puts [format "clock mend: below the window %s at %.3f ns" [iterm_name $sink] [dict get $sink_arrival $sink]]
}
if {[info exists ::env(MEND_PLAN_ONLY)]} {
  puts "clock mend: plan only, nothing written"
  exit 0
}

# Apply the pads: take each planned one out, joining its load to the net it hangs from, then
# put the new ones in, chained in front of their inputs beside the input's cell
proc chain_pads {iterm count} {
  set master [[ord::get_db] findMaster $::clock_pad_buffer]
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_mend_pad_[incr ::mend_pads]
    set pad [odb::dbInst_create $block $master $name]
    $pad setSourceType TIMING
    $pad setLocation {*}[[$iterm getInst] getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set parent [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$pad findITerm X] connect $net
    [$pad findITerm A] connect $parent
    set iterm [$pad findITerm A]
  }
}
set mend_pads 0
step "clock mend: pads"
# Diodes on the nets that go are taken out with them, and the antenna rounds protect the new nets
set dropped_diodes 0
proc drop_diodes {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      odb::dbInst_destroy [$iterm getInst]
      incr ::dropped_diodes
    }
  }
}
foreach pad $removed {
  drop_diodes [[$pad findITerm X] getNet]
  set loads [lmap iterm [[[$pad findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "clock mend: pad [$pad getName] drives [llength $loads] pins" }
  remove_pad $pad [lindex $loads 0]
}
foreach entry $added {
  chain_pads {*}$entry
}
puts "clock mend: [llength $removed] pads taken out, $mend_pads put in"

# 3. Build clk_reg again: take its tree buffers out, then leaves over clusters of its sinks and
# buffers over groups of four leaves, the top ones beside the clk_reg pin
step "clock mend: clk_reg"
set reg_port [$block findBTerm clk_reg]
set reg_net [$reg_port getNet]
set reg_buffers {}
set reg_sinks {}
set pending [list $reg_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend reg_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend reg_sinks $iterm
    }
  }
}
foreach inst $reg_buffers { drop_diodes [[$inst findITerm X] getNet] }
foreach iterm $reg_sinks {
  $iterm disconnect
  $iterm connect $reg_net
}
foreach inst $reg_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "clock mend: clk_reg had [llength $reg_buffers] buffers over [llength $reg_sinks] sinks; $dropped_diodes diodes on the nets taken out with pads and clk_reg buffers"
set box [lindex [$reg_port getBPins] 0 ]
set pin_box [$box getBBox]
set core [$block getCoreArea]
set reg_x [um [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + [dbu 8.0]), [$core xMax] - [dbu 8.0])}]]
set reg_y [um [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + [dbu 8.0]), [$core yMax] - [dbu 8.0])}]]
set reg_place [clear_of_macros $reg_x $reg_y]
set leaf_count [llength [partition [located_pins $reg_sinks] 1 $clock_cluster_size $clock_cluster_diameter]]
set reg_fanouts [expr {$leaf_count > 16 ? {2 4} : {4}}]
foreach point [build_tree [located_pins $reg_sinks] $reg_fanouts clock_reg $reg_place] {
  [lindex $point 0] connect $reg_net
}
puts "clock mend: clk_reg built again with $leaf_count leaves, fanouts $reg_fanouts from ([format %.1f [lindex $reg_place 0]], [format %.1f [lindex $reg_place 1]])"
global_connect

# 4. End each chain on its flop nearest its scan_out: that flop leaves its place in the chain,
# its successor takes its scan input, and it takes the old last flop's output and drives the
# scan_out path in its place
step "clock mend: chain ends"
proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc reach_from {inst place} {
  lassign [$inst getLocation] x y
  return [expr {abs([um $x] - [lindex $place 0]) + abs([um $y] - [lindex $place 1])}]
}
# Take out the buffers left driving nothing, from a net back towards its driver
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
    }
    if {$loads || $driver eq "" || ![passes_scan $driver]} return
    set input [[$driver findITerm A] getNet]
    drop_diodes $net
    puts "clock mend: buffer [$driver getName] drives nothing, taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
set chains_ended 0
dict for {clock bits} $scan_chain_clocks {
  foreach bit $bits {
    set flops {}
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    while {1} {
      lassign [scan_next $net] next outs
      if {[llength $next] != 1 || [lindex $next 0] in $flops} break
      lappend flops [lindex $next 0]
      set net [[[lindex $flops end] findITerm Q] getNet]
    }
    if {[llength $next] || "scan_out\[$bit\]" ni $outs} { error "clock mend: chain $bit does not reach scan_out\[$bit\] after [llength $flops] flops" }
    puts "clock mend: chain $bit has [llength $flops] flops"
    set port [port_place "scan_out\[$bit\]"]
    set last [lindex $flops end]
    set nearest $last
    foreach inst $flops {
      if {[string match *first_q* [$inst getName]] || [regexp {n_\d+$} [[$inst getMaster] getName]]} continue
      if {[reach_from $inst $port] < [reach_from $nearest $port]} { set nearest $inst }
    }
    if {$nearest eq $last || [reach_from $last $port] - [reach_from $nearest $port] < 1.0} continue
    set position [lsearch -exact $flops $nearest]
    set successor [lindex $flops [expr {$position + 1}]]
    set into [[$nearest findITerm SCD] getNet]
    set last_net [[$last findITerm Q] getNet]
    # The pin or port on the old last flop's output that leads to scan_out
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    while {$out_net ne $last_net} {
      set driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![passes_scan $driver]} { error "clock mend: scan_out\[$bit\] is not reached from [$last getName] through buffers" }
      set out_term [$driver findITerm A]
      set out_net [$out_term getNet]
    }
    set successor_pin [$successor findITerm SCD]
    set old_successor_net [$successor_pin getNet]
    $successor_pin disconnect
    $successor_pin connect $into
    [$nearest findITerm SCD] disconnect
    [$nearest findITerm SCD] connect $last_net
    $out_term disconnect
    $out_term connect [[$nearest findITerm Q] getNet]
    drop_dangling $old_successor_net
    incr chains_ended
    puts [format "clock mend: chain %d ends on %s, %.0f um from scan_out\[%d\], in place of %s at %.0f um" $bit [$nearest getName] \
      [reach_from $nearest $port] $bit [$last getName] [reach_from $last $port]]
  }
}
puts "clock mend: $chains_ended chains ended again"

# Route the changes
set mend_markers [mend_route postroute $mend_before $mend_pins_before $finish_passes]
