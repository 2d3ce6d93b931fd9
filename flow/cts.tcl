# Clock tree of xpic_tx
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_stage placed
read_corner_libs $hold_corners
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]

# Split located pins into count groups of equal size, cutting each set across its longer side,
# and keep splitting any group that has more than size pins or spans more than span um
proc partition {points count {size 0} {span 0}} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$size && ([llength $points] > $size || max($width, $height) > $span)} {
    set count [expr {max(2, $count, ([llength $points] + $size - 1) / $size)}]
  }
  if {$count == 1} { return [list $points] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  set low [partition [lrange $sorted 0 $cut-1] $first $size $span]
  set high [partition [lrange $sorted $cut end] [expr {$count - $first}] $size $span]
  return [concat $low $high]
}

# Locate pins in um
proc located_pins {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [um $x] [um $y]]
  }
  return $points
}

# Move a point out of the SRAMs and their halo, to the nearest side
proc clear_of_macros {x y} {
  foreach box $::macro_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -real -index 2 [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
      [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]]
    lassign [lindex $moves 0] x y
  }
  return [list $x $y]
}

# Drive located pins from a new clock buffer at their centroid, or at a given place, and return its located input
proc drive_pins {points name {place {}} {master {}}} {
  if {[llength $place]} {
    lassign $place x y
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    lassign [clear_of_macros $x $y] x y
  }
  if {$master eq {}} { set master $::buffer_master }
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setSourceType TIMING
  $buffer setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach point $points {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $net
  }
  [$buffer findITerm X] connect $net
  return [list [$buffer findITerm A] $x $y]
}

# Size a leaf buffer to its sinks, a clkbuf_4 up to twelve and a clkbuf_8 up to a full cluster
proc leaf_buffer {sinks} {
  return [[ord::get_db] findMaster [expr {$sinks <= 12 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]]
}

# Build a tree over located sinks: leaves over clusters of at most the cluster size and diameter, then
# the given fanout at each level from the top, with the top buffers at the place given. Return their inputs.
proc build_tree {points fanouts prefix place} {
  set leaves {}
  foreach cluster [partition $points 1 $::clock_cluster_size $::clock_cluster_diameter] {
    lappend leaves [drive_pins $cluster ${prefix}_leaf_[llength $leaves] {} [leaf_buffer [llength $cluster]]]
  }
  return [build_levels $leaves $fanouts $prefix $place]
}

# Drive located inputs with the given fanout at each level from the top, and return the inputs of the top buffers
proc build_levels {points fanouts prefix {place {}}} {
  set inputs {}
  set index 0
  foreach group [partition $points [lindex $fanouts 0]] {
    if {[llength $fanouts] > 1} { set group [build_levels $group [lrange $fanouts 1 end] ${prefix}_$index] }
    lappend inputs [drive_pins $group ${prefix}_$index $place]
    incr index
  }
  return $inputs
}

# Build the clk_reg tree, which reaches only the register front end
step "clk_reg tree"
clock_tree_synthesis -clk_nets clk_reg -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

# Build clk_dsp level by level rather than with the tree builder, which put the SRAM clock pins on a branch
# of their own about 1.9 ns behind the flops. Collect its sinks and gates, and the SRAM outlines kept 10 um clear.
step "clk_dsp tree"
set macro_keepouts {}
dict for {wrapper inst} [sram_instances] {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend macro_keepouts [list [expr {$x0 - 10.0}] [expr {$y0 - 10.0}] [expr {$x1 + 10.0}] [expr {$y1 + 10.0}]]
}
set port_net [[$block findBTerm clk_dsp] getNet]
set gates {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
}
puts "clk_dsp: [llength $sinks] flop and SRAM clock pins, [llength $gates] clock gates"

# Fanout at each level above the leaves, from the top: the free branch, then each gated branch by its unit
set clock_fanouts {
  free      {4 4}
  u_lms     {1 4 6}
  u_capture {1 4}
  u_regs    {1 1}
}

# Build the free branch over the flops and SRAM clock pins. Its top buffers sit at the pin,
# so that the port drives only short stubs and each trunk carries one quarter of the die.
set pin_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set pin_place [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[um [[$block getCoreArea] yMax]] - 8.0}]]
set branch_inputs {}
foreach point [build_tree [located_pins $sinks] [dict get $clock_fanouts free] clock_dsp $pin_place] {
  [lindex $point 0] connect $port_net
  lappend branch_inputs [lindex $point 0]
}

# Build a branch behind each clock gate. The gate drives only one buffer beside it, because its output is weak,
# and a trunk buffer of its own at the pin gives it a sharp edge.
foreach gate $gates {
  set unit [lindex [split [$gate getName] .] 0]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lassign [located_pins [list [$gate findITerm GCLK]]] gate_point
  foreach point [build_tree [located_pins $loads] [dict get $clock_fanouts $unit] clock_$unit [lrange $gate_point 1 2]] {
    [lindex $point 0] connect $gated_net
  }
  set trunk [drive_pins [located_pins [list [$gate findITerm CLK]]] clock_trunk_$unit $pin_place]
  [lindex $trunk 0] connect $port_net
  lappend branch_inputs [lindex $trunk 0]
}
global_connect

# Legalize the tree before it is measured, out of the routing-only areas
step "legalize"
set_cell_padding
detailed_placement -max_displacement $legal_reach

# Measure nominal arrivals with the clocks propagated
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set clock_latest {}
set target [tcl::mathfunc::max {*}[lmap input $branch_inputs { latest_sink $input }]]
puts [format "clk_dsp: latest sink at %.3f ns" $target]

# Pad each subtree that ends early
set kept [balance_pads $branch_inputs $target {detailed_placement -max_displacement $legal_reach; estimate_parasitics -placement} \
  {estimate_parasitics -placement}]

# Legalize the pads
detailed_placement -max_displacement $legal_reach

# Budget the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set ::mode_read func
estimate_parasitics -placement

# Repair setup with 50 ps in hand for the legalization after it, then hold at both corners with delay cells allowed
step "repair setup"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_buffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
step "repair hold"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Repair hold in shift mode too, whose 50 ns clocks and scan enable open the chain paths, on its
# own constraints alone
step "repair shift hold"
read_mode shift {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin

# Legalize, then report the slack in shift mode and, with its constraints back alone, in functional mode
detailed_placement -max_displacement $legal_reach
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
puts [format "cts shift: worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_mode func {estimate_parasitics -placement}
report_tns > $report_dir/cts_timing.txt
report_worst_slack -max >> $report_dir/cts_timing.txt
report_worst_slack -min >> $report_dir/cts_timing.txt
puts [format "cts func: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_stage cts
