# Clock tree of xpic_tx
source [file join [file dirname [info script]] common.tcl]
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
  return [concat [partition [lrange $sorted 0 $cut-1] $first $size $span] [partition [lrange $sorted $cut end] [expr {$count - $first}] $size $span]]
}

# Pins with their location in um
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
  set margin 10.0
  dict for {wrapper inst} [sram_instances] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -real -index 2 [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
      [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]]
    lassign [lindex $moves 0] x y
  }
  return [list $x $y]
}

# Drive located pins from a new clock buffer at their centroid, or at a given place, and return its located input
proc drive_pins {points name {place {}}} {
  if {[llength $place]} {
    lassign $place x y
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    lassign [clear_of_macros $x $y] x y
  }
  set master $::buffer_master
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

# Build a tree over located sinks: leaves over clusters of at most the cluster size and diameter, then
# the given fanout at each level from the top, with the top buffers at the place given. Return their inputs.
proc build_tree {points fanouts prefix place} {
  set leaves {}
  foreach cluster [partition $points 1 $::clock_cluster_size $::clock_cluster_diameter] {
    lappend leaves [drive_pins $cluster ${prefix}_leaf_[llength $leaves]]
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

# Rising clock arrival at a pin in ns, at the slowest corner
proc clock_arrival {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] / 1e-9}]
}

# Clock cells that a clock input drives through the buffer or gate it belongs to
proc clock_children {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  set children {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] in {A CLK} && [string match sky130_fd_sc_hd__*clk* [[[$load getInst] getMaster] getName]]} {
      lappend children $load
    }
  }
  return [list $output $children]
}

# Latest arrival at the sinks below a clock input
proc latest_leaf {iterm} {
  lassign [clock_children $iterm] output children
  if {[llength $children]} { return [tcl::mathfunc::max {*}[lmap child $children { latest_leaf $child }]] }
  set latest 0.0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal]} { set latest [expr {max($latest, [clock_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]])}] }
  }
  return $latest
}

# Put a pad buffer in front of a clock input, beside its cell, and return the pad
proc pad_input {iterm} {
  set master [[ord::get_db] findMaster $::clock_pad_buffer]
  set name clock_pad_[incr ::clock_pads]
  set pad [odb::dbInst_create [ord::get_db_block] $master $name]
  $pad setSourceType TIMING
  $pad setLocation {*}[[$iterm getInst] getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  set parent [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$pad findITerm X] connect $net
  [$pad findITerm A] connect $parent
  return $pad
}

# Take a pad out again, joining its load to the net it came from
proc remove_pad {pad iterm} {
  set parent [[$pad findITerm A] getNet]
  set net [$iterm getNet]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $parent
}

# Highest inputs below which every leaf ends early by more than the threshold
proc early_inputs {iterm target} {
  if {![dict exists $::clock_closed $iterm] && $target - [latest_leaf $iterm] > $::clock_pad_threshold} { return [list $iterm] }
  set early {}
  foreach child [lindex [clock_children $iterm] 1] { lappend early {*}[early_inputs $child $target] }
  return $early
}

# Build the clk_reg tree, which reaches only the register front end
step "clk_reg tree"
clock_tree_synthesis -clk_nets clk_reg -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

# Collect the clk_dsp sinks and its clock gates
step "clk_dsp tree"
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

# Fanout at each level above the leaves, from the top, for the free branch and for the branch behind each gate by its unit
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

# Build a branch behind each clock gate, with its top buffer beside the gate, and feed the gate from a trunk buffer of its own at the pin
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

# Legalize the tree before it is measured
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Measure nominal arrivals with the clocks propagated
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap input $branch_inputs { latest_leaf $input }]]
puts [format "clk_dsp: latest sink at %.3f ns" $target]

# Pad each subtree that ends early, a pass at a time. The estimates lapse on every net that an edit touches,
# so each pass pads first and measures after, and a pad that takes a leaf past the target comes out again.
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_threshold 0.06
set clock_pads 0
set clock_closed {}
for {set pass 1} {$pass <= 12} {incr pass} {
  set early {}
  foreach input $branch_inputs { lappend early {*}[early_inputs $input $target] }
  if {![llength $early]} break
  set pads [lmap iterm $early { pad_input $iterm }]
  detailed_placement
  estimate_parasitics -placement
  set late {}
  foreach pad $pads iterm $early {
    if {[latest_leaf $iterm] > $target + $clock_pad_threshold} { lappend late $pad $iterm }
  }
  foreach {pad iterm} $late {
    remove_pad $pad $iterm
    dict set clock_closed $iterm 1
  }
  step "balance pass $pass: [expr {[llength $pads] - [llength $late] / 2}] pads kept, [expr {[llength $late] / 2}] taken out"
  if {[llength $late]} { estimate_parasitics -placement }
}
detailed_placement
estimate_parasitics -placement
report_clock_latency
write_db $build_dir/tree.odb
