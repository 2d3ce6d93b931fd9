# Balancing of the clk_dsp tree by pad buffers, shared by the clock-tree stage (on placement
# estimates) and the global-route stage (on global-route parasitics)

set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_early 0.15
set clock_pad_late 0.05
set clock_pads 0
set clock_closed {}
set clock_latest {}

# Read the rising clock arrival at a pin in ns, at the slowest corner
proc clock_arrival {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] / 1e-9}]
}

# List the clock cells that a clock input drives through the buffer or gate it belongs to
proc clock_children {iterm} {
  set inst [$iterm getInst]
  set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  set children {}
  foreach load [[$output getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [[$load getMTerm] getName] in {A CLK} && [string match sky130_fd_sc_hd__*clk* [$master getName]]} {
      lappend children $load
    }
  }
  return [list $output $children]
}

# Find the latest arrival at the sinks below a clock input, kept until the next estimate
proc latest_sink {iterm} {
  if {[dict exists $::clock_latest $iterm]} { return [dict get $::clock_latest $iterm] }
  lassign [clock_children $iterm] output children
  set latest 0.0
  foreach child $children { set latest [expr {max($latest, [latest_sink $child])}] }
  if {![llength $children]} {
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set latest [expr {max($latest, [clock_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]])}]
    }
  }
  dict set ::clock_latest $iterm $latest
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

# Find the highest inputs below which every sink ends early by more than the pad limit
proc early_inputs {iterm target} {
  if {![dict exists $::clock_closed $iterm] && $target - [latest_sink $iterm] > $::clock_pad_early} { return [list $iterm] }
  set early {}
  foreach child [lindex [clock_children $iterm] 1] { lappend early {*}[early_inputs $child $target] }
  return $early
}

# Pad each subtree that ends early, a pass at a time. The estimates lapse on every net that an edit touches,
# so each pass pads first and measures after, and a pad that takes a sink past the target comes out again.
# update: the script that legalizes the pads and estimates again; reestimate: the one after pads come out.
proc balance_pads {branch_inputs target update reestimate} {
  set ::clock_closed {}
  set kept 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set early {}
    foreach input $branch_inputs { lappend early {*}[early_inputs $input $target] }
    if {![llength $early]} break
    set pads [lmap iterm $early { pad_input $iterm }]
    uplevel #0 $update
    set ::clock_latest {}
    set late {}
    foreach pad $pads iterm $early {
      if {[latest_sink $iterm] > $target + $::clock_pad_late} { lappend late $pad $iterm }
    }
    foreach {pad iterm} $late {
      remove_pad $pad $iterm
      dict set ::clock_closed $iterm 1
    }
    incr kept [expr {[llength $pads] - [llength $late] / 2}]
    step "balance pass $pass: [expr {[llength $pads] - [llength $late] / 2}] pads kept, [expr {[llength $late] / 2}] taken out"
    if {[llength $late]} {
      uplevel #0 $reestimate
      set ::clock_latest {}
    }
  }
  return $kept
}

# Inputs of the top buffers of clk_dsp, which the port drives
proc clock_branch_inputs {} {
  set inputs {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk_dsp] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend inputs $iterm }
  }
  return $inputs
}

# Take every pad out of the tree, joining each pad's load to the net the pad hung from
proc remove_clock_pads {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_pad_* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { error "pad [$inst getName] drives [llength $loads] pins" }
    remove_pad $inst [lindex $loads 0]
    incr removed
  }
  return $removed
}

# Earliest and latest rising arrival at the clk_dsp flop and SRAM clock pins, in ns at the slowest corner
proc clock_sink_spread {} {
  set earliest 1e9
  set latest -1e9
  foreach iterm [clock_sinks] {
    set arrival [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# The clock pins that the clk_dsp tree reaches: flops and SRAM clocks below its top buffers
proc clock_sinks {} {
  set sinks {}
  set front [clock_branch_inputs]
  while {[llength $front]} {
    set next {}
    foreach iterm $front {
      lassign [clock_children $iterm] output children
      lappend next {*}$children
      if {![llength $children]} {
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal]} { lappend sinks $sink }
        }
      }
    }
    set front $next
  }
  return $sinks
}
