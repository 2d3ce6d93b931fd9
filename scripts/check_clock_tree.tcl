# Clock tree check of xpic_tx

# Stop with a verdict that the check could not run
proc give_up {message} {
  puts "check_clock_tree: FAIL, $message"
  exit 1
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Read the limits and the kit's folders
set root [file normalize [file join [file dirname [info script]] ..]]
set clock_name [setting CLOCK_NAME clk_dsp]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.5]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set corners [setting CLOCK_CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}]
set sdc_file [setting CLOCK_SDC $root/constraints/xpic_tx_func.sdc]
set worst_count [setting CLOCK_WORST_PINS 5]
foreach variable {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Load the design from a database, or from a netlist with the kit's LEFs
if {[info exists ::env(CLOCK_DB)]} {
  if {![file exists $::env(CLOCK_DB)]} { give_up "no database $::env(CLOCK_DB)" }
  puts "check_clock_tree: database $::env(CLOCK_DB)"
  read_db $::env(CLOCK_DB)
} elseif {[info exists ::env(CLOCK_VERILOG)]} {
  if {![file exists $::env(CLOCK_VERILOG)]} { give_up "no netlist $::env(CLOCK_VERILOG)" }
  puts "check_clock_tree: netlist $::env(CLOCK_VERILOG)"
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob -nocomplain $sram_dir/lef/sky130_sram_*.lef]] { read_lef $lef }
  read_verilog $::env(CLOCK_VERILOG)
  link_design [setting CLOCK_TOP xpic_tx]
} else {
  give_up "set CLOCK_DB to a database or CLOCK_VERILOG to a netlist"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design loaded" }

# Find the macros, whose only Liberty is typical
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr macro_masters [[$inst getMaster] getName] }
}

# Load every corner's Liberty, the macros' typical view at each.
# Each macro view is read once a corner, so its warning that the library exists already is expected.
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  if {![file exists $cell_lib]} { give_up "no Liberty for corner $corner ($cell_lib)" }
  read_liberty -corner $corner $cell_lib
  foreach master [dict keys $macro_masters] {
    set macro_lib $sram_dir/lib/${master}_TT_1p8V_25C.lib
    if {![file exists $macro_lib]} { give_up "no Liberty for macro $master ($macro_lib)" }
    read_liberty -corner $corner $macro_lib
  }
}
puts "check_clock_tree: corners $corners, macros [dict keys $macro_masters] at typical"

# Read the constraints as after the tree, so that the clocks are propagated
if {![file exists $sdc_file]} { give_up "no constraints $sdc_file" }
set ::clock_tree_built 1
read_sdc $sdc_file
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} { give_up "$sdc_file defines no clock $clock_name" }
set source_pins [get_full_name [$clock sources]]
puts "check_clock_tree: clock $clock_name from $source_pins, period [format %.3f [expr {[$clock period] / 1e-9}]] ns"

# Measure nominal insertion, because the OCV derates belong to the timing checks
unset_timing_derate

# Annotate every corner from its SPEF, or every corner from placement
set spef_files {}
foreach corner $corners {
  set spef [setting CLOCK_SPEF_$corner ""]
  if {$spef eq ""} continue
  if {![file exists $spef]} { give_up "no SPEF $spef for corner $corner" }
  dict set spef_files $corner $spef
}
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { set placed 1; break }
}
if {[dict size $spef_files] == [llength $corners]} {
  dict for {corner spef} $spef_files {
    puts "check_clock_tree: $corner parasitics from $spef"
    read_spef -corner $corner $spef
  }
} elseif {[dict size $spef_files]} {
  give_up "SPEF given for [dict keys $spef_files] only, and each corner needs one"
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  puts "check_clock_tree: parasitics estimated from placement"
} else {
  puts "check_clock_tree: no wire parasitics, because nothing is placed"
}

# Collect the sinks, flop and macro clock pins, by database pin
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
  dict set sinks $iterm [list $kind [get_full_name $pin] $pin]
}

# Sort the macros' clock pins into clocked and tied. A pin held by a tie cell or a supply,
# through buffers, is tied. Every other connected pin must be reached by the clock.
proc tie_source {net} {
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    if {[$net getSigType] in {POWER GROUND}} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *__conb_* $master]} { return "[$driver getName] ($master)" }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}
set expected_macro_pins [setting CLOCK_MACRO_PINS 12]
set macro_clock_pins {}
set tied_pins {}
set open_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {![get_property $port is_clock]} continue
    set iterm [$inst findITerm [get_property $port name]]
    set pin_name "[$inst getName]/[get_property $port name]"
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend open_pins $pin_name
      continue
    }
    set tie [tie_source [$iterm getNet]]
    if {$tie ne ""} {
      lappend tied_pins "$pin_name by $tie"
    } else {
      lappend macro_clock_pins $iterm
    }
  }
}
puts "check_clock_tree: [llength $macro_clock_pins] macro clock pins to reach ($expected_macro_pins expected), [llength $tied_pins] tied, [llength $open_pins] unconnected"
foreach pin $tied_pins { puts "check_clock_tree: tied $pin" }
foreach pin $open_pins { puts "check_clock_tree: unconnected $pin" }

# Tell whether a cell input passes the clock on: a buffer or inverter input, or a clock gate's clock pin
proc passes_clock {master pin} {
  global passing
  if {![dict exists $passing $master/$pin]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set kind ""
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    } elseif {$port ne "" && [get_property $port is_clock]} {
      set kind gate
    }
    dict set passing $master/$pin $kind
  }
  return [dict get $passing $master/$pin]
}

# Walk the clock network from its source, counting buffers and inverters and keeping a load of each net
set pending {}
foreach pin [$clock sources] {
  set term [$block findBTerm [get_full_name $pin]]
  if {$term eq "NULL"} { set term [$block findITerm [get_full_name $pin]] }
  if {$term eq "NULL"} { give_up "clock source [get_full_name $pin] is not in the database" }
  lappend pending [$term getNet]
}
set passing {}
set tree_cells {}
set net_loads {}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $sinks $iterm]} {
      dict set net_loads $net [lindex [dict get $sinks $iterm] 2]
      continue
    }
    set inst [$iterm getInst]
    set kind [passes_clock [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    if {$kind eq ""} continue
    if {$kind eq "buffer"} { dict set tree_cells $inst 1 }
    dict set net_loads $net [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend pending [$output getNet] }
    }
  }
}
set tree_size [dict size $tree_cells]
if {$tree_size} {
  set_propagated_clock [get_clocks $clock_name]
  puts "check_clock_tree: $tree_size buffers and inverters in the tree of $clock_name"
} else {
  unset_propagated_clock $clock_name
  puts "check_clock_tree: no buffer or inverter between $source_pins and its sinks, so $clock_name is judged as an ideal clock and its insertion delay is not measured"
}

# Check that the SPEF covers every net of the clock network
if {[dict size $spef_files]} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set bare {}
    dict for {net load} $net_loads {
      if {![sta::parasitics_annotated $load $scene]} { lappend bare [$net getName] }
    }
    if {[llength $bare]} { give_up "[llength $bare] clock nets have no parasitics in [dict get $spef_files $corner] ([lrange $bare 0 3])" }
  }
  puts "check_clock_tree: [dict size $net_loads] clock nets annotated at every corner"
}

# Read the rising arrival of each sink at each corner from its path tags
sta::worst_slack_cmd max
set rise_time [$clock time rise]
set arrivals {}
set clock_kind {}
set unparsed 0
dict for {iterm sink} $sinks {
  set vertex [lindex [[lindex $sink 2] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner tag_clock edge kind]} {
      incr unparsed
      continue
    }
    if {$tag_clock ne $clock_name || $edge ne "^"} continue
    dict set arrivals $corner $iterm [expr {([$path arrival] - $rise_time) / 1e-9}]
    dict set clock_kind $corner $kind
  }
  $paths finish
}
if {$unparsed && ![dict size $arrivals]} { give_up "no path tag could be read ($unparsed tried)" }

# Judge each corner
set failed 0
set items_failed 0
foreach corner $corners {
  set measured [expr {[dict exists $arrivals $corner] ? [dict get $arrivals $corner] : {}}]
  set counts {flop 0 macro 0}
  dict for {iterm time} $measured { dict incr counts [lindex [dict get $sinks $iterm] 0] }
  set kind [expr {[dict exists $clock_kind $corner] ? [dict get $clock_kind $corner] : "no"}]
  puts ""
  puts "corner $corner, $kind clock"
  puts [format "  pins       %d flops, %d of %d clocked macro pins on %s, %d macro pins tied" [dict get $counts flop] [dict get $counts macro] [llength $macro_clock_pins] $clock_name [llength $tied_pins]]
  set problems {}
  set missing {}
  foreach iterm $macro_clock_pins {
    if {![dict exists $measured $iterm]} { lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {[llength $missing]} { lappend problems "macro reach" "[llength $missing] macro clock pins not reached ([lrange $missing 0 3])" }
  if {[llength $macro_clock_pins] != $expected_macro_pins} { lappend problems "macro count" "[llength $macro_clock_pins] clocked macro clock pins against $expected_macro_pins" }
  if {[llength $open_pins]} { lappend problems "macro connections" "[llength $open_pins] macro clock pins unconnected ([lrange $open_pins 0 3])" }
  if {![dict get $counts flop]} { lappend problems flops "no flop clock pin reached" }
  if {!$tree_size} {
    puts "  insertion  not measured, because the clock is ideal"
    lappend problems tree "ideal clock, no tree to measure"
  } elseif {[dict size $measured]} {
    set order [lsort -real -stride 2 -index 1 $measured]
    set earliest [lindex $order 1]
    set latest [lindex $order end]
    set skew [expr {$latest - $earliest}]
    puts [format "  insertion  min %.3f ns, max %.3f ns (limit %.3f ns)" $earliest $latest $insertion_limit]
    puts [format "  skew       %.3f ns (limit %.3f ns)" $skew $skew_limit]
    set macro_times {}
    foreach iterm $macro_clock_pins {
      if {[dict exists $measured $iterm]} { lappend macro_times [dict get $measured $iterm] }
    }
    set macro_times [lsort -real $macro_times]
    if {[llength $macro_times]} {
      puts [format "  macros     min %.3f ns, max %.3f ns over %d clock pins" [lindex $macro_times 0] [lindex $macro_times end] [llength $macro_times]]
    }
    set count [expr {min($worst_count, [dict size $measured])}]
    foreach {iterm time} [lrange [lsort -real -decreasing -stride 2 -index 1 $measured] 0 [expr {2 * $count - 1}]] {
      puts [format "  latest     %.3f %s" $time [lindex [dict get $sinks $iterm] 1]]
    }
    foreach {iterm time} [lrange $order 0 [expr {2 * $count - 1}]] {
      puts [format "  earliest   %.3f %s" $time [lindex [dict get $sinks $iterm] 1]]
    }
    set latest_pin [lindex [dict get $sinks [lindex $order end-1]] 1]
    if {$latest > $insertion_limit} {
      lappend problems insertion [format "%.3f ns against at most %.3f ns, at %s" $latest $insertion_limit $latest_pin]
    }
    if {$skew > $skew_limit} {
      lappend problems skew [format "%.3f ns against at most %.3f ns, from %.3f to %.3f ns" $skew $skew_limit $earliest $latest]
    }
  } else {
    lappend problems arrivals "no arrival of $clock_name at any sink"
  }

  # Print one line for each failing item, with its figure where it has one
  foreach {item text} $problems {
    puts "FAIL $corner $item: $text"
    incr items_failed
  }
  if {[llength $problems]} {
    incr failed
  } else {
    puts "PASS $corner"
  }
}

puts ""
if {$failed} {
  puts "check_clock_tree: FAIL at $failed of [llength $corners] corners"
  puts "END check_clock_tree: $items_failed failed"
  exit 1
}
puts "check_clock_tree: PASS at every corner"
puts "END check_clock_tree: 0 failed"
exit 0
