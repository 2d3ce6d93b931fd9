# Shared steps of the OpenROAD stages
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $report_dir

# Read the database of a stage
proc read_stage {name} {
  read_db $::build_dir/$name.odb
}

# Write the database of a stage
proc write_stage {name} {
  write_db $::build_dir/$name.odb.tmp
  file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# Load Liberty for the named corners, the SRAMs' typical view at each
proc read_corner_libs {names} {
  set wanted {}
  foreach {corner lib rc} $::corners {
    if {$corner in $names} { lappend wanted $corner $lib }
  }
  define_corners {*}[dict keys $wanted]
  set ::loaded_corners [dict keys $wanted]
  foreach {corner lib} $wanted {
    read_liberty -corner $corner $::cell_lib_dir/$lib
    foreach master $::sram_masters {
      read_liberty -corner $corner $::kit_dir/$master.lib
    }
  }
}

# Set layer and wire parasitics for estimates. The platform's layer values correlate with its
# nominal extraction rules; sign-off extracts each corner with the kit's rules, so each loaded
# corner gets the platform's values scaled to its rules (wire_rc_scale in the settings).
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set layers {}
  set file [open $::platform_dir/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} {
      lappend layers $layer $res $cap
    }
  }
  close $file
  if {[llength $layers] != 18} { error "set_wire_parasitics: [expr {[llength $layers] / 3}] layers read from the platform's setRC.tcl, 6 expected" }
  foreach name $::loaded_corners {
    set rules [lindex [lsearch -exact -inline -index 0 [corner_table] $name] 2]
    lassign [dict get $::wire_rc_scale $rules] res_scale cap_scale
    foreach {layer res cap} $layers {
      set_layer_rc -corner $name -layer $layer -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale}]
    }
    set_wire_rc -corner $name -signal -layer met2
    set_wire_rc -corner $name -clock -layer met3
  }
}

# The corners as a list of {name Liberty rules}
proc corner_table {} {
  return [lmap {corner lib rc} $::corners { list $corner $lib $rc }]
}

# The kit's extraction rules of a corner
proc corner_rules {corner} {
  set rules [lindex [lsearch -exact -inline -index 0 [corner_table] $corner] 2]
  return $::pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
}

# Set the kit's typical via resistances before an extraction, because the technology LEF
# gives none and the extraction would take every via as 0 ohm
proc set_via_resistances {} {
  set in [open "$::pdk_dir/libs.tech/ngspice/r+c/res_typical__cap_typical.spice"]
  set kit_resistances [read $in]
  close $in
  foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp -line "^\\+ *$parameter *= *(\[0-9.eE+-\]+)" $kit_resistances -> ohms]} {
      error "set_via_resistances: no $parameter in the kit's resistances"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Read the extracted parasitics of a stage for every loaded corner
proc read_parasitics {stage} {
  foreach name $::loaded_corners {
    read_spef -corner $name $::build_dir/${stage}_$name.spef
  }
}

# Count the markers in a DRC report of the detailed router
proc drt_markers {report} {
  return [llength [regexp -all -inline -line {^violation type} [exec cat $report]]]
}

# Run the detailed router on a database that holds wires. There the router can stop with DRT-1231,
# a pin without access point, on a net that no edit touched (run 22: the reset pin of
# u_lms.g_pol[0].u_index.square_q_q[19] on trial exit2's route, in every session that read that
# route again). A second call in the same session then routes the whole design from the start, so
# the stage writes the pins to its list and ends with status 3, and make runs it again; each run
# first takes the wires off the nets of the listed pins.
proc detailed_route_again {args} {
  set block [ord::get_db_block]
  set list $::report_dir/$::env(FLOW_STAGE)_no_access.txt
  if {[file exists $list]} {
    set pins [split [string trim [exec cat $list]] \n]
    global_route -start_incremental
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "detailed_route_again: no pin $pin in the database" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "detailed_route_again: wires of [$net getName] taken off for $pin"
    }
    global_route -end_incremental
  }
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] { set pin }]]
  if {[llength $pins] == 0} { error "detailed_route: $message" }
  set file [open $list a]
  foreach pin $pins { puts $file $pin }
  close $file
  puts "detailed_route_again: [llength $pins] pins without access point added to $list, the stage runs again"
  exit 3
}

# Find the SRAM instances by master, as a dict of wrapper and instance
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::sram_masters} continue
    set wrapper [lindex [split [$inst getName] "./"] 0]
    dict set found $wrapper $inst
  }
  return $found
}

# Micrometres from database units and back
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Placed bounding box of an instance in um
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels between neighbouring macros of the ring: name, direction and box in um.
# A vertical channel runs north to south between two macros of a row.
proc macro_channels {} {
  set places {}
  set srams [sram_instances]
  foreach {wrapper place orient} $::macro_ring {
    dict set places $place [inst_box [dict get $srams $wrapper]]
    dict set names $place $wrapper
  }
  set channels {}
  foreach {left right} {north_west north north north_east south_west south south south_east} {
    lassign [dict get $places $left] lx0 ly0 lx1 ly1
    lassign [dict get $places $right] rx0 ry0 rx1 ry1
    lappend channels [list [dict get $names $left]/[dict get $names $right] vertical \
      [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]]
  }
  foreach {upper lower} {north_west west west south_west north_east east east south_east} {
    lassign [dict get $places $upper] ux0 uy0 ux1 uy1
    lassign [dict get $places $lower] lx0 ly0 lx1 ly1
    lappend channels [list [dict get $names $upper]/[dict get $names $lower] horizontal \
      [list [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]]
  }
  return $channels
}

# Edge gaps between each macro of the ring and the core edges it faces, as boxes in um.
# A corner macro's box along the north or south edge reaches the core corner.
proc edge_gaps {{wrappers *}} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set srams [sram_instances]
  set gaps {}
  foreach {wrapper place orient} $::macro_ring {
    if {![string match $wrappers $wrapper]} continue
    lassign [inst_box [dict get $srams $wrapper]] mx0 my0 mx1 my1
    set gx0 [expr {[string match *west $place] ? $x0 : $mx0}]
    set gx1 [expr {[string match *east $place] ? $x1 : $mx1}]
    if {[string match north* $place]} { lappend gaps [list $gx0 $my1 $gx1 $y1] }
    if {[string match south* $place]} { lappend gaps [list $gx0 $y0 $gx1 $my0] }
    if {[string match *west $place]} { lappend gaps [list $x0 $my0 $mx0 $my1] }
    if {[string match *east $place]} { lappend gaps [list $mx1 $my0 $x1 $my1] }
  }
  return $gaps
}

# Central region, one channel width inside the ring
proc central_region {} {
  set srams [sram_instances]
  foreach {wrapper place orient} $::macro_ring {
    dict set places $place [inst_box [dict get $srams $wrapper]]
  }
  return [list \
    [expr {[lindex [dict get $places west] 2] + $::channel_width}] \
    [expr {[lindex [dict get $places south] 3] + $::channel_width}] \
    [expr {[lindex [dict get $places east] 0] - $::channel_width}] \
    [expr {[lindex [dict get $places north] 1] - $::channel_width}]]
}

# Supply shapes of a block by layer as boxes in um, a via on both of its metals
proc supply_shapes {block} {
  set shapes {}
  foreach net_name $::supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers { dict lappend shapes $layer $box }
      }
    }
  }
  return $shapes
}

# Count the tracks of a layer that cross a box along its length, and those that no supply shape blocks
proc free_tracks {supply layer_name box along} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[um [$layer getWidth]] / 2 + [um [$layer getSpacing]]}]
  lassign $box x0 y0 x1 y1
  if {$along eq "horizontal"} {
    lassign [$grid getGridPatternY 0] origin count step
    lassign [list $y0 $y1 $x0 $x1] low high start end
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    lassign [list $x0 $x1 $y0 $y1] low high start end
  }
  set origin [um $origin]
  set step [um $step]
  set blocked {}
  if {[dict exists $supply $layer_name]} {
    foreach shape [dict get $supply $layer_name] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$along eq "horizontal"} { lassign [list $sy0 $sy1 $sx0 $sx1] across0 across1 along0 along1 } else { lassign [list $sx0 $sx1 $sy0 $sy1] across0 across1 along0 along1 }
      if {$along1 <= $start || $along0 >= $end || $across1 + $clearance <= $low || $across0 - $clearance >= $high} continue
      set first [expr {int(ceil(($across0 - $clearance - $origin) / $step))}]
      set last [expr {int(floor(($across1 + $clearance - $origin) / $step))}]
      for {set track $first} {$track <= $last} {incr track} { dict set blocked $track 1 }
    }
  }
  set total 0
  set free 0
  for {set track [expr {int(ceil(($low - $origin) / $step))}]} {$origin + $track * $step <= $high} {incr track} {
    incr total
    if {![dict exists $blocked $track]} { incr free }
  }
  return [list $total $free]
}

# Routing passages from the core edges into the centre: the four vertical channels and the four
# side channels, each with the box that reaches the core edge and the line of its inner mouth.
# Names follow the channel order of macro_channels.
proc passages {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set names {north-west north-east south-west south-east "west upper" "west lower" "east upper" "east lower"}
  set found {}
  foreach channel [macro_channels] name $names {
    lassign $channel channel_name direction box
    lassign $box bx0 by0 bx1 by1
    if {$direction eq "vertical"} {
      set north [expr {$by0 + $by1 > $y0 + $y1}]
      set reach [expr {$north ? [list $bx0 $by0 $bx1 $y1] : [list $bx0 $y0 $bx1 $by1]}]
      set mouth_y [expr {$north ? $by0 : $by1}]
      set mouth [list $bx0 $mouth_y $bx1 $mouth_y]
    } else {
      set east [expr {$bx0 + $bx1 > $x0 + $x1}]
      set reach [expr {$east ? [list $bx0 $by0 $x1 $by1] : [list $x0 $by0 $bx1 $by1]}]
      set mouth_x [expr {$east ? $bx0 : $bx1}]
      set mouth [list $mouth_x $by0 $mouth_x $by1]
    }
    lappend found [list $name $direction $reach $mouth $channel_name]
  }
  return $found
}

# The centre inside the ring as two boxes: between the side tables and between the middle tables
proc centre_boxes {} {
  set srams [sram_instances]
  foreach {wrapper place orient} $::macro_ring {
    dict set places $place [inst_box [dict get $srams $wrapper]]
  }
  set wide [list [lindex [dict get $places west] 2] \
    [expr {max([lindex [dict get $places south_west] 3], [lindex [dict get $places south_east] 3])}] \
    [lindex [dict get $places east] 0] \
    [expr {min([lindex [dict get $places north_west] 1], [lindex [dict get $places north_east] 1])}]]
  set tall [list [expr {min([lindex [dict get $places north_west] 2], [lindex [dict get $places south_west] 2])}] \
    [lindex [dict get $places south] 3] \
    [expr {max([lindex [dict get $places north_east] 0], [lindex [dict get $places south_east] 0])}] \
    [lindex [dict get $places north] 1]]
  return [list $wide $tall]
}

# Zone of a point: centre, or the passage nearest to it outside the centre. The centre reaches
# 2 um into the macros, so that a macro pin on an edge that faces the centre belongs to it.
proc point_zone {x y} {
  if {![info exists ::zone_boxes]} {
    set ::zone_centre [lmap box [centre_boxes] {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]
    }]
    set ::zone_boxes [lmap passage [passages] { list [lindex $passage 0] [lindex $passage 2] }]
  }
  foreach box $::zone_centre {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return centre }
  }
  set best ""
  foreach entry $::zone_boxes {
    lassign $entry name box
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Terminals of a net as {kind name zone}, where kind is cell, macro or port; a macro pin stands
# at its own shape, a cell at its centre
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set kind macro
    } else {
      set box [$inst getBBox]
      set kind cell
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend terminals [list $kind $iterm [point_zone $x $y]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend terminals [list port $bterm [point_zone $x $y]]
  }
  return $terminals
}

# Kind of a signal net for the mouth census: clock, port, macro or logic, in that order
proc net_class {terminals} {
  set class logic
  foreach terminal $terminals {
    lassign $terminal kind object
    if {$kind eq "port"} {
      set class port
    } elseif {$kind ne "cell"} {
      if {$class eq "logic"} { set class macro }
    }
  }
  foreach terminal $terminals {
    lassign $terminal kind object
    if {$kind ne "port" && [$object isInputSignal] && [[$object getMTerm] getSigType] eq "CLOCK"} { return clock }
  }
  return $class
}

# Count the signal nets that cross each passage's inner mouth: a net crosses when it has a
# terminal in the passage and one outside it. Returns a dict of passage and the crossing nets.
proc mouth_crossings {block} {
  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set zones [lsort -unique [lmap terminal [net_terminals $net] { lindex $terminal 2 }]]
    if {[llength $zones] < 2} continue
    foreach zone $zones {
      if {$zone ne "centre"} { dict lappend crossings $zone $net }
    }
  }
  return $crossings
}

# Read the pin order as a list of edge, channel, layer and the pins bit by bit
proc read_pin_order {file} {
  set ::pin_groups {}
  proc ::pin_group {edge channel layer names} {
    set pins {}
    foreach name $names {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
      } else {
        lappend pins $name
      }
    }
    lappend ::pin_groups [list $edge $channel $layer $pins]
  }
  source $file
  return $::pin_groups
}

# Scan flops by master name
proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]
}

# Name of the clock port behind a clock pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set through ""
    foreach pin {CLK A A_N} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} { set through $input; break }
    }
    if {$through eq ""} break
    set net [$through getNet]
  }
  return ""
}

# Core width and height that the macro ring needs, from a dict of place and {width height}
proc ring_span {sizes} {
  set spans {}
  foreach {index line} {0 {north_west north north_east} 0 {south_west south south_east} 1 {north_west west south_west} 1 {north_east east south_east}} {
    set span [expr {2 * $::channel_width}]
    foreach place [list [lindex $line 0] [lindex $line end]] { set span [expr {$span + [dict get $::macro_edge_gaps $place]}] }
    foreach place $line { set span [expr {$span + [lindex [dict get $sizes $place] $index]}] }
    dict lappend spans $index $span
  }
  return [list [tcl::mathfunc::max {*}[dict get $spans 0]] [tcl::mathfunc::max {*}[dict get $spans 1]]]
}

# Buffers that the flow may put on a net
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# Port that drives a net, traced back through buffers
proc scan_driver {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set next [[[$iterm getInst] findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}

# Scan flops whose SCD a net reaches through buffers, and the output ports it reaches
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} { lappend flops $inst }
      if {[$iterm isInputSignal] && [is_buffer $inst]} { lappend pending [[$inst findITerm X] getNet] }
    }
  }
  return [list $flops $ports]
}

# Print a step with the time of day, to follow a long stage
proc step {label} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $label"
}


# Keep whitespace round the table index logic for the rounding ECO: pad the squaring registers
# and every gate in their fan-out up to the next register
proc pad_index_logic {} {
  set block [ord::get_db_block]
  set seen {}
  set front {}
  foreach inst [$block getInsts] {
    if {[string match $::index_flops [$inst getName]]} { lappend front $inst; dict set seen $inst 1 }
  }
  set flops [llength $front]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[dict exists $seen $other] || ![$load isInputSignal]} continue
          set master [$other getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          dict set seen $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  set cells [lmap inst [dict keys $seen] { sta::find_instance [$inst getName] }]
  set_placement_padding -instances $cells -left $::index_padding -right $::index_padding
  puts [format "index padding: %d sites each side of %d registers and %d gates" $::index_padding $flops [expr {[llength $cells] - $flops}]]
}

# Padding for every legalization: cell_padding free sites to the right of each cell, meant to leave
# the router room for pin access where the rows are dense (run 16: 15,139 of the 20,049 markers
# written after routing pass 1 were met1 shorts and spacing faults, and the repair after global
# routing had filled most centre bins to 70 to 86%), two sites each side of the tie cells, whose
# conb_1 breaks npc.2 beside some cells, and the whitespace round the index logic
# The legalization of new and changed cells among locked ones (legalize_changed) pads no other
# cell: with the locked cells padded too, a new buffer needs its width and a site beside a
# padded neighbour, finds it only far away, and run 16's attempt C went from 5,728 to 14,500
# overflowing global-route cells in one round of repair.
proc set_cell_padding {{global 1}} {
  set_placement_padding -global -left 0 -right [expr {$global ? $::cell_padding : 0}]
  set_placement_padding -masters $::tie_master -left 1 -right 1
  pad_index_logic
}

# Buffer that drives a buffer's input with no other load, or an empty string
proc sole_buffer_driver {inst} {
  set loads 0
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads == 1 && $driver ne "" && [is_buffer $driver]} { return $driver }
  return ""
}

# Take out buffers that setup repair strung in series. Rebuffering in front of one load can
# buffer the same net again in each pass, and run 09's worst path held fourteen buf_1 so.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![is_buffer $inst]} continue
    if {[sole_buffer_driver $inst] ne ""} { lappend chained [$inst getName] }
  }
  puts "buffer chains: [llength $chained] buffers fed alone by another buffer removed"
  if {[llength $chained]} { remove_buffers {*}$chained }
}

# Remove each repair buffer that is the only load of another buffer standing within the given
# distance in um. Repair places repeaters along a net's route, and those over a channel without
# rows are legalized into the first rows at its end, where they stand in chains of two to four.
proc remove_piled_repeaters {distance} {
  set reach [dbu $distance]
  set piled {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(wire|rebuffer|split|load_slew|max_length|max_cap|fanout)} [$inst getName]] || ![is_buffer $inst]} continue
    set driver [sole_buffer_driver $inst]
    if {$driver eq ""} continue
    set here [$inst getBBox]
    set there [$driver getBBox]
    if {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin]) < $reach} { lappend piled [$inst getName] }
  }
  puts "piled repeaters: [llength $piled] buffers within $distance um of the buffer that drives them alone removed"
  if {[llength $piled]} { remove_buffers {*}$piled }
}

# Read one mode's constraints alone. OpenSTA adds what read_sdc reads to what it holds, so a
# second mode read over the first keeps the first one's exceptions (the functional reset bound
# gave shift mode -11.7 ns on placement estimates against +6.9 ns alone). Clear the timer first;
# the clock-arrival helper that the constraints source keeps its own list of referenced input
# delays, which goes with them. The timer's parasitics go too: reload them with the script given.
proc read_mode {mode reload} {
  if {[info exists ::mode_read]} {
    sta::clear_sta
    if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
  }
  set ::mode_read $mode
  read_sdc [set ::sdc_$mode]
  uplevel #0 $reload
}

# Write the worst paths of the mode loaded, one line each, over all path groups: slack, start,
# end, and the largest slew on the path with its pin and the load on that pin's net
proc report_paths {file count label} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set worst_slew 0.0
    set worst_pin ""
    set worst_cap 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_cap 0.0
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [lindex $net 0] ne "NULL"} { set worst_cap [sta::capacitance_sta_ui [[lindex $net 0] capacitance [sta::cmd_scene] max]] }
      }
    }
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $worst_slew $worst_cap $worst_pin]
  }
  set out [open $file w]
  puts $out "# $label: $count worst setup paths over all path groups, one per endpoint"
  puts $out [format "%-8s %-44s %-44s %-8s %-8s %s" slack_ns startpoint endpoint slew_ns cap_pf "worst slew at"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $out [format "%-8.3f %-44s %-44s %-8.3f %-8.3f %s" {*}$row]
  }
  close $out
}

# Note each cell's place, master and orientation, to find what a repair touched
proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}

# Legalize only the cells that are new or changed since a snapshot, out of the routing-only
# areas, with the tie and index padding; the others are locked while the placer runs
proc legalize_changed {before reach} {
  set after [placement_snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_cell_padding 0
  detailed_placement -max_displacement $reach
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  return [expr {[dict size $after] - [llength $locked]}]
}

# Stream build_dir/final.def to build_dir/DESIGN.gds, merging the cell and SRAM layouts
proc stream_gds {} {
  set gds_files [list $::platform_dir/gds/sky130_fd_sc_hd.gds]
  foreach master $::sram_masters {
    lappend gds_files $::sram_dir/gds/$master.gds
  }
  step "stream $::design.gds"
  puts [exec klayout -zz -rd design=$::design -rd lyt=$::kit_dir/$::design.lyt -rd def_file=$::build_dir/final.def \
    -rd gds_files=$gds_files -rd gds_file=$::build_dir/$::design.gds -r $::root/flow/stream.py 2>@1]
}
