# Floorplan check of xpic_tx
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  puts "settings from $::env(FLOORPLAN_SETTINGS)"
  source $::env(FLOORPLAN_SETTINGS)
}
# Budgets by region, and the evenness of 100 um bins within a region
set density_limits {region 0.66 index 0.55}
set mouth_share 0.6
set density_bin 100.0
set density_bin_excess 0.05
set index_margin 10.0
# Legalization after stitching moves a chain's last flop and its rivals by a few um
set scan_end_tolerance 10.0
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_stage $stage
set block [ord::get_db_block]
set failed 0

# Apply a deliberate change to the database when a test asks for one
if {[info exists ::env(FLOORPLAN_AMEND)]} {
  puts "amending the $stage database with $::env(FLOORPLAN_AMEND)"
  source $::env(FLOORPLAN_AMEND)
}

# Print one item's verdict
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

set core [$block getCoreArea]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
set core_width [expr {$cx1 - $cx0}]
set core_height [expr {$cy1 - $cy0}]
set srams [sram_instances]
set macro_area 0.0
dict for {wrapper inst} $srams {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}

# Outline: the frozen core, 3:2 wide
lassign $core_size frozen_width frozen_height
set ratio [expr {$core_width / $core_height}]
set frozen [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}]
verdict outline [expr {$frozen && abs($ratio - 1.5) <= 0.015}] \
  [format "core %.2f x %.2f um against %.2f x %.2f frozen, %.3f wide to 1 tall (1.5 within 1%%)" \
    $core_width $core_height $frozen_width $frozen_height $ratio]

# Utilization: cells after scan replacement, without taps, over the core that macros leave free.
# The outline is frozen, so the figure may only fall from the target.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build_dir/scan.odb
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set utilization_limit [expr {$target_utilization + $utilization_tolerance}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% against at most %.0f%%, of the free core from %.0f um2 of cells" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}] $cell_area]

# Macros: the plan's ring, corners and orientations, never turned 90 degrees. The captures turn
# their tied read-port edges to the core edges.
set plan {
  u_cap_ref_h north_west MY
  u_table_h1  north      MY
  u_cap_ref_v north_east R0
  u_table_h0  west       R0
  u_table_v1  east       MX
  u_cap_fb_h  south_west R180
  u_table_v0  south      MX
  u_cap_fb_v  south_east MX
}
set upright {R0 MX MY R180}
foreach {wrapper place orient} $plan {
  set index [lsearch -exact $macro_ring $wrapper]
  if {$index < 0 || ![dict exists $srams $wrapper]} {
    verdict "macro $wrapper" 0 "missing from the settings or the database"
    continue
  }
  lassign [lrange $macro_ring $index [expr {$index + 2}]] - set_place set_orient
  set inst [dict get $srams $wrapper]
  set db_orient [$inst getOrient]
  lassign [inst_box $inst] x0 y0 x1 y1
  set column [expr {($x0 + $x1) / 2 < $cx0 + $core_width / 3 ? "west" : ($x0 + $x1) / 2 > $cx1 - $core_width / 3 ? "east" : ""}]
  set row [expr {($y0 + $y1) / 2 < $cy0 + $core_height / 3 ? "south" : ($y0 + $y1) / 2 > $cy1 - $core_height / 3 ? "north" : ""}]
  set db_place [join [concat $row $column] _]
  set problems {}
  if {$set_place ne $place} { lappend problems "settings place it $set_place" }
  if {$db_place ne $place} { lappend problems "placed $db_place" }
  if {$set_orient ni $upright} { lappend problems "settings turn it $set_orient" }
  if {$set_orient ne $orient} { lappend problems "settings give $set_orient for $orient" }
  if {$db_orient ne $set_orient} { lappend problems "placed $db_orient against $set_orient in the settings" }
  verdict "macro $wrapper" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$place, $db_orient"}]
}

# Ring: channels against the outline
# A middle table that stands beside a corner capture leaves a gap of the settings' width there.
set least [expr {$channel_width - $macro_top_pitch / 2}]
foreach {wrapper place orient} $macro_ring {
  dict set wrapper_place $wrapper $place
}
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box x0 y0 x1 y1
  set width [expr {$direction eq "vertical" ? $x1 - $x0 : $y1 - $y0}]
  set gap ""
  lassign [lmap wrapper [split $name /] { dict get $wrapper_place $wrapper }] left right
  foreach {table corner} [list $left $right $right $left] {
    if {[dict exists $middle_table_sides $table] && [lindex [dict get $middle_table_sides $table] 0] eq $corner} {
      set gap [lindex [dict get $middle_table_sides $table] 1]
    }
  }
  if {$gap ne ""} {
    verdict "table gap $name" [expr {abs($width - $gap) <= $site_width}] [format "%.1f um (%.1f within %.2f)" $width $gap $site_width]
  } else {
    verdict "channel $name" [expr {$width >= $least && $width >= $channel_width_min}] [format "%.1f um against at least %.1f um" $width [expr {max($least, $channel_width_min)}]]
  }
}
set sizes {}
foreach {wrapper place orient} $macro_ring {
  if {![dict exists $srams $wrapper]} continue
  set master [[dict get $srams $wrapper] getMaster]
  dict set sizes $place [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [ring_span $sizes] ring_width ring_height
verdict "column height" [expr {$core_height >= $ring_height}] [format "the ring needs %.1f um of %.1f" $ring_height $core_height]
verdict "row width" [expr {$core_width >= $ring_width}] [format "the ring needs %.1f um of %.1f" $ring_width $core_width]

# Edge gaps: each macro's gap to the core edges it faces, within one snap of the macro tops
foreach {wrapper place orient} $macro_ring {
  if {![dict exists $srams $wrapper]} continue
  if {![dict exists $macro_edge_gaps $place]} {
    verdict "edge gap $wrapper" 0 "no entry for $place in macro_edge_gaps"
    continue
  }
  set wanted [dict get $macro_edge_gaps $place]
  lassign [inst_box [dict get $srams $wrapper]] x0 y0 x1 y1
  set measured {}
  set ok 1
  foreach {edge gap} [list north [expr {$cy1 - $y1}] south [expr {$y0 - $cy0}] west [expr {$x0 - $cx0}] east [expr {$cx1 - $x1}]] {
    if {![string match *$edge* $place]} continue
    lappend measured [format "%s %.1f" $edge $gap]
    if {abs($gap - $wanted) > $macro_top_pitch} { set ok 0 }
  }
  verdict "edge gap $wrapper" $ok [format "%s um from the core edge (%.1f within %.1f)" [join $measured ", "] $wanted $macro_top_pitch]
}

# Keep-outs: blockages over both mouths of each vertical channel, the outer one out to the
# core edge, over each side channel out to the core edge, and over each macro's edge gaps
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$blockage isSoft] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set used_blockages {}

# Tell whether two boxes share some area
proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.01 && min($ay1, $by1) - max($ay0, $by0) > 0.01}]
}

# Find an unused blockage with these edges, a list of value or {least most} per edge
proc claim_blockage {edges} {
  set index 0
  foreach blockage $::blockages {
    set ok [expr {![dict exists $::used_blockages $index]}]
    foreach value [lrange $blockage 1 4] edge $edges {
      if {!$ok} break
      lassign $edge least most
      if {$most eq ""} { set most $least }
      if {$value < $least - 0.01 || $value > $most + 0.01} { set ok 0 }
    }
    if {$ok} {
      dict set ::used_blockages $index 1
      return 1
    }
    incr index
  }
  return 0
}

set routing_areas {}
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box x0 y0 x1 y1
  if {$direction eq "vertical"} {
    set low [list [expr {$y0 + 20}] [expr {$y0 + 30}]]
    set high [list [expr {$y1 - 30}] [expr {$y1 - 20}]]
    if {$y0 + $y1 > $cy0 + $cy1} {
      set inner [claim_blockage [list $x0 $y0 $x1 $low]]
      set outer [claim_blockage [list $x0 $high $x1 $cy1]]
    } else {
      set inner [claim_blockage [list $x0 $high $x1 $y1]]
      set outer [claim_blockage [list $x0 $cy0 $x1 $low]]
    }
    verdict "mouths $name" [expr {$inner && $outer}] \
      "[expr {$inner ? "inner" : "no inner"}] and [expr {$outer ? "outer" : "no outer"}] mouth under a blockage 20 to 30 um into the channel, the outer one from the core edge"
  } else {
    set area [expr {$x0 + $x1 > $cx0 + $cx1 ? [list $x0 $y0 $cx1 $y1] : [list $cx0 $y0 $x1 $y1]}]
    set whole [claim_blockage $area]
    set mouth [expr {$x0 + $x1 > $cx0 + $cx1 ? [list [list [expr {$x0 - 30}] [expr {$x0 - 20}]] $y0 $x0 $y1] : [list $x1 $y0 [list [expr {$x1 + 20}] [expr {$x1 + 30}]] $y1]}]
    set mouth_kept [claim_blockage $mouth]
    lappend routing_areas "side channel $name" $area
    verdict "side channel $name" [expr {$whole && $mouth_kept}] \
      "[expr {$whole ? "kept for routing under a blockage to the core edge" : "open to placement"}], [expr {$mouth_kept ? "inner mouth under a blockage 20 to 30 um into the centre" : "no blockage over the inner mouth"}]"
  }
}
set gaps_blocked 0
set gap_count 0
foreach gap [edge_gaps] {
  incr gaps_blocked [claim_blockage $gap]
  incr gap_count
  lassign $gap gx0 gy0 gx1 gy1
  set gap_name "edge gap"
  dict for {wrapper inst} $srams {
    lassign [inst_box $inst] x0 y0 x1 y1
    foreach {edge touches} [list north [expr {abs($gy0 - $y1) < 0.01}] south [expr {abs($gy1 - $y0) < 0.01}] \
                                 west [expr {abs($gx1 - $x0) < 0.01}] east [expr {abs($gx0 - $x1) < 0.01}]] {
      if {$touches && [overlaps $gap [list [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]]]} { set gap_name "edge gap $wrapper $edge" }
    }
  }
  lappend routing_areas $gap_name $gap
}
verdict "edge blockages" [expr {$gaps_blocked == $gap_count}] "$gaps_blocked of $gap_count macro edge gaps under a blockage"
set elsewhere [expr {[llength $blockages] - [dict size $used_blockages]}]
verdict "blockages" [expr {$elsewhere == 0}] "[llength $blockages] blockages, $elsewhere elsewhere"
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [um [$box xMin]]
  set ry0 [um [$box yMin]]
  set rx1 [um [$box xMax]]
  set ry1 [um [$box yMax]]
  dict for {wrapper inst} $srams {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$rx0 < $x1 + $macro_halo - 0.01 && $x0 - $macro_halo + 0.01 < $rx1 && $ry0 < $y1 + $macro_halo - 0.01 && $y0 - $macro_halo + 0.01 < $ry1} {
      incr crossing
    }
  }
}
verdict "macro halos" [expr {$crossing == 0}] "$crossing rows within $macro_halo um of a macro"

# Routing-only areas: nothing but taps, tie cells and fill in the side channels and edge gaps
set spare_cells [list $tap_master $tie_master *__decap_* *__fill_*]
proc is_spare {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::spare_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Port buffers may stand in a capture's edge gap, beside the pin they serve, because the
# outer channel mouths are kept for the routing of those pins
proc is_port_buffer {inst} {
  if {![is_buffer $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}
set intruders {}
set port_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_spare $inst]} continue
  set box [inst_box $inst]
  foreach {area_name area} $routing_areas {
    if {[overlaps $box $area]} {
      if {[string match "edge gap u_cap_*" $area_name] && [is_port_buffer $inst]} {
        incr port_buffers
        break
      }
      dict lappend intruders $area_name [$inst getName]
      break
    }
  }
}
set intruder_count 0
set worst_areas {}
dict for {area_name names} $intruders {
  incr intruder_count [llength $names]
  lappend worst_areas [list $area_name [llength $names] [lindex $names 0]]
}
set worst_areas [lrange [lsort -integer -decreasing -index 1 $worst_areas] 0 3]
verdict "routing areas" [expr {$intruder_count == 0}] \
  "[expr {$intruder_count ? "$intruder_count logic cells in [dict size $intruders] side channels and edge gaps ([join [lmap area $worst_areas { format {%s: %d, e.g. %s} {*}$area }] {; }])" : "no logic cell in [expr {[llength $routing_areas] / 2}] side channels and edge gaps"}], $port_buffers port buffers beside their pins in capture gaps"

# Pin registers: the wrapper registers that drive the macro pins or take their read data
proc is_register {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}
set pin_registers {}
set unregistered 0
dict for {wrapper inst} $srams {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set mterm [$pin getMTerm]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match clk* [$mterm getName]]} continue
    set found {}
    if {[$mterm getIoType] eq "INPUT"} {
      set source ""
      for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set source ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            set output [[$iterm getMTerm] getName]
          }
        }
        if {$source eq "" || ![is_buffer $source]} break
        set net [[$source findITerm A] getNet]
      }
      if {$source ne "" && [is_register $source]} {
        lappend found [list $source $output driving]
      } elseif {$source ne "" && [[$source getMaster] getName] eq $tie_master} {
        continue
      }
    } else {
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          if {[is_register $sink]} { lappend found [list $sink [[$load getMTerm] getName] capturing] }
          if {[is_buffer $sink]} { lappend pending [[$sink findITerm X] getNet] }
        }
      }
    }
    if {![llength $found] && ([$mterm getIoType] eq "INPUT" || [llength [$net getITerms]] > 1)} { incr unregistered }
    foreach entry $found {
      lassign $entry register register_pin role
      lassign [[$register findITerm $register_pin] getAvgXY] - rx ry
      lassign [$pin getAvgXY] - px py
      lappend pin_registers [list $register $role [um [expr {abs($rx - $px) + abs($ry - $py)}]] "[$inst getName]/[$mterm getName]" $wrapper]
    }
  }
}
set registers {}
set stray {}
set outside 0
foreach entry $pin_registers {
  lassign $entry register role distance pin wrapper
  if {[dict exists $registers $register]} continue
  dict set registers $register 1
  if {![string match $wrapper.* [$register getName]]} { incr outside }
  set box [inst_box $register]
  foreach {area_name area} $routing_areas {
    if {[overlaps $box $area]} { lappend stray "[$register getName] in $area_name" }
  }
}
set farthest {}
foreach role {driving capturing} {
  set entries [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 $pin_registers $role]]
  if {![llength $entries]} continue
  lassign [lindex $entries 0] register - distance pin
  lappend farthest [format "farthest %s %s %.1f um from %s" $role [$register getName] $distance $pin]
}
verdict "pin registers" [expr {[dict size $registers] && ![llength $stray]}] \
  [format "%d registers at %d macro pins (%d pins without one, %d registers outside their wrapper), %d in routing areas%s; %s" \
    [dict size $registers] [llength [lsort -unique [lmap entry $pin_registers { lindex $entry 3 }]]] $unregistered $outside \
    [llength $stray] [expr {[llength $stray] ? " ([join [lrange $stray 0 3] {, }])" : ""}] [join $farthest "; "]]

# Pins: each interface on its edge, as the pin order says, on signal layers
set sides {mod_* west dac_* east obs_* south reg_* north clk_* north rst_* north scan_* north}
set ordered {}
foreach group [read_pin_order $pin_order_file] {
  foreach pin [lindex $group 3] { dict set ordered $pin [lindex $group 0] }
}
set die [$block getDieArea]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  set placed ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { set placed north }
      if {[$box yMin] == [$die yMin]} { set placed south }
      if {[$box xMin] == [$die xMin]} { set placed west }
      if {[$box xMax] == [$die xMax]} { set placed east }
      if {[[$box getTechLayer] getName] ni $signal_layers} { lappend wrong "$name on [[$box getTechLayer] getName]" }
    }
  }
  set listed [expr {[dict exists $ordered $name] ? [dict get $ordered $name] : "unlisted"}]
  if {$side eq "" || $placed ne $side || $listed ne $side} {
    lappend wrong "$name placed $placed, listed $listed, planned [expr {$side eq "" ? "nowhere" : $side}]"
  }
  incr count
}
verdict pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] of $count wrong: [join [lrange $wrong 0 5] {; }]" : "$count pins on their edges and layers"}]

# Layers: signals on met1 to met4, met5 for supplies alone
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { lappend upper [$net getName] }
}
verdict layers [expr {$max_routing_layer eq "met4" && [lindex $signal_layers end] eq "met4" && ![llength $upper]}] \
  "signals up to $max_routing_layer, [llength $upper] signal nets with special wiring"

# Scan: every flop a scan flop with its enable on scan_en
set plain {}
set free {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} { lappend plain [$inst getName] }
  if {![is_scan_flop $inst]} continue
  dict set scan_flops $inst 0
  if {[scan_driver [[$inst findITerm SCE] getNet]] ne $scan_enable_port} { lappend free [$inst getName] }
}
verdict "scan flops" [expr {![llength $plain] && ![llength $free]}] \
  "[dict size $scan_flops] scan flops, [llength $plain] without scan, [llength $free] with SCE off $scan_enable_port"

# Chains: from each scan_in through SCD to its scan_out, on one clock, ending on no synchronizer first stage.
# SCAN_STAGE names the database whose chains are judged, when it is not the one above: the
# stage after routing ends a chain on another flop (flow/mend_clock.tcl), so sign-off judges
# the chains of the final database. Its chains pass through the delay cells of hold repair.
set scan_stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : $stage}]
if {$scan_stage ne $stage} {
  set chain_db [odb::dbDatabase_create]
  odb::read_db $chain_db $build_dir/$scan_stage.odb
  set block [[$chain_db getChip] getBlock]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict set scan_flops $inst 0 }
  }
  puts "chains of the $scan_stage database, [dict size $scan_flops] scan flops"
}
source [file join [file dirname [info script]] .. flow scan_walk.tcl]
proc scan_loads {net} {
  return [scan_next $net]
}
set chains 0
set walks {}
set own_ends {}
set clock_ends {}
dict for {clock bits} $scan_chain_clocks {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set last_place {}
    set ends {}
    set ended ""
    while {1} {
      lassign [scan_loads $net] next outs
      if {[llength $next] != 1} {
        if {[llength $next] == 0 && "scan_out\[$bit\]" in $outs} { set ended "scan_out\[$bit\]" }
        break
      }
      set inst [lindex $next 0]
      if {[dict get $scan_flops $inst]} break
      dict set scan_flops $inst 1
      dict set clocks [clock_source [$inst findITerm CLK]] 1
      set last [$inst getName]
      set last_place [lmap value [$inst getLocation] { um $value }]
      if {![string match *first_q* $last] && ![regexp {n_\d+$} [[$inst getMaster] getName]]} { lappend ends $last_place }
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    set ok [expr {$ended ne "" && $length > 0 && [dict keys $clocks] eq [list $clock] && ![string match *first_q* $last]}]
    dict set walks $bit [list $ok $length [join [dict keys $clocks] {, }] $last $last_place $ended]
    dict set own_ends $bit $ends
    dict lappend clock_ends $clock {*}$ends
  }
}

# Chain ends: the last flop is the one nearest its scan_out of the chain's flops that can end a
# chain (rising edge, no synchronizer first stage), and among the clock's nearest as many as it has chains
proc reach {place port} {
  return [expr {abs([lindex $place 0] - [lindex $port 0]) + abs([lindex $place 1] - [lindex $port 1])}]
}
dict for {clock bits} $scan_chain_clocks {
  foreach bit $bits {
    lassign [dict get $walks $bit] ok length clocks last last_place ended
    set box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    set port [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set own [lsort -real [lmap place [dict get $own_ends $bit] { reach $place $port }]]
    set all [lsort -real [lmap place [dict get $clock_ends $clock] { reach $place $port }]]
    set distance [expr {[llength $last_place] ? [reach $last_place $port] : 0.0}]
    set own_nearest [expr {[llength $own] ? [lindex $own 0] : 0.0}]
    set clock_nearest [expr {[llength $all] >= [llength $bits] ? [lindex $all [llength $bits]-1] : 0.0}]
    set whole [expr {$ok && [llength $own] && $ended ne {}}]
    if {$whole} { incr chains }
    set reach_limit [expr {min($own_nearest, $clock_nearest) + $scan_end_tolerance}]
    set detail [format "%d flops on %s, last %s (nearest of the chain %.0f um, %d nearest on %s within %.0f um), %s" \
      $length $clocks $last $own_nearest [llength $bits] $clock $clock_nearest \
      [expr {$ended eq {} ? {not reaching scan_out} : "out on $ended"}]]
    # Give the distance as a figure only on a whole chain, so that a broken one is never open
    if {$whole} {
      verdict "chain $bit" [expr {$distance <= $reach_limit}] [format "%.0f um against at most %.0f um, from scan_out\[%d\], %s" $distance $reach_limit $bit $detail]
    } else {
      verdict "chain $bit" 0 [format "broken, last %.0f um from scan_out\[%d\], %s" $distance $bit $detail]
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
verdict chains [expr {$chains == $scan_chains && $unchained == 0}] "$chains of $scan_chains chains whole, $unchained scan flops on none"
set block [ord::get_db_block]

# Mouths: the nets that cross each inner mouth of a vertical channel, every class counted, within
# the share of the free met2 and met4 tracks across the channel
source $root/flow/regions.tcl
set supply [supply_shapes $block]
set crossings [mouth_crossings $block]
foreach passage [passages] {
  lassign $passage name direction reach mouth
  if {$direction ne "vertical"} continue
  set met2 [lindex [free_tracks $supply met2 $reach vertical] 1]
  set met4 [lindex [free_tracks $supply met4 $reach vertical] 1]
  set nets [expr {[dict exists $crossings $name] ? [llength [dict get $crossings $name]] : 0}]
  set budget [expr {int(floor($mouth_share * ($met2 + $met4)))}]
  verdict "mouth $name" [expr {$met2 > 0 && $nets <= $budget}] \
    [format "%d nets against at most %d nets, %.0f%% of %d free met2 and met4 tracks (budget at %.0f%%), %.0f%% of met2 alone" \
      $nets $budget [expr {100.0 * $nets / ($met2 + $met4)}] [expr {$met2 + $met4}] [expr {100 * $mouth_share}] [expr {100.0 * $nets / max($met2, 1)}]]
}

# Density by region: cells over the rows open to placement in each unit region, and in 100 um
# bins of each against the region's mean. Rows under the mouth blockages are left out.
set ring_edges [ring_edges]
set regions {}
foreach {name box} [region_boxes] {
  lappend regions "region $name" $box region
}
set index_boxes {}
foreach inst [$block getInsts] {
  if {![string match $index_flops [$inst getName]] || ![is_scan_flop $inst]} continue
  regexp {^(.*?u_index[^.]*)\.} [$inst getName] -> owner
  lassign [inst_box $inst] x0 y0 x1 y1
  if {[dict exists $index_boxes $owner]} {
    lassign [dict get $index_boxes $owner] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  dict set index_boxes $owner [list $x0 $y0 $x1 $y1]
}
verdict "index instances" [expr {[dict size $index_boxes] == 4}] "[dict size $index_boxes] of 4 found by $index_flops"
dict for {owner box} $index_boxes {
  lassign $box x0 y0 x1 y1
  lappend regions "near $owner" [list [expr {$x0 - $index_margin}] [expr {$y0 - $index_margin}] [expr {$x1 + $index_margin}] [expr {$y1 + $index_margin}]] index
}

# Add a box's overlap with each region, times a weight, to the region's total and to its bins
proc spread {box weight totals_name bins_name} {
  upvar $totals_name totals $bins_name bins
  lassign $box x0 y0 x1 y1
  set number 0
  foreach {name region kind} $::regions {
    lassign $region rx0 ry0 rx1 ry1
    set ox0 [expr {max($x0, $rx0)}]
    set oy0 [expr {max($y0, $ry0)}]
    set ox1 [expr {min($x1, $rx1)}]
    set oy1 [expr {min($y1, $ry1)}]
    if {$ox1 > $ox0 && $oy1 > $oy0} {
      if {![dict exists $totals $number]} { dict set totals $number 0.0 }
      dict set totals $number [expr {[dict get $totals $number] + $weight * ($ox1 - $ox0) * ($oy1 - $oy0)}]
      if {$kind ne "index"} {
        set step $::density_bin
        for {set column [expr {int(($ox0 - $rx0) / $step)}]} {$rx0 + $column * $step < $ox1} {incr column} {
          set bx0 [expr {max($ox0, $rx0 + $column * $step)}]
          set bx1 [expr {min($ox1, $rx0 + ($column + 1) * $step)}]
          for {set row [expr {int(($oy0 - $ry0) / $step)}]} {$ry0 + $row * $step < $oy1} {incr row} {
            set by0 [expr {max($oy0, $ry0 + $row * $step)}]
            set by1 [expr {min($oy1, $ry0 + ($row + 1) * $step)}]
            if {$bx1 <= $bx0 || $by1 <= $by0} continue
            set key [list $number $column $row]
            if {![dict exists $bins $key]} { dict set bins $key 0.0 }
            dict set bins $key [expr {[dict get $bins $key] + $weight * ($bx1 - $bx0) * ($by1 - $by0)}]
          }
        }
      }
    }
    incr number
  }
}
set row_totals {}
set row_bins {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  spread $row_box 1.0 row_totals row_bins
  foreach blockage $blockages {
    lassign [lrange $blockage 1 4] bx0 by0 bx1 by1
    lassign $row_box rx0 ry0 rx1 ry1
    set blocked [list [expr {max($bx0, $rx0)}] [expr {max($by0, $ry0)}] [expr {min($bx1, $rx1)}] [expr {min($by1, $ry1)}]]
    if {[lindex $blocked 2] > [lindex $blocked 0] && [lindex $blocked 3] > [lindex $blocked 1]} { spread $blocked -1.0 row_totals row_bins }
  }
}
set cell_totals {}
set cell_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match *__decap_* [[$inst getMaster] getName]] || [string match *__fill_* [[$inst getMaster] getName]]} continue
  spread [inst_box $inst] 1.0 cell_totals cell_bins
}

set number 0
foreach {name region kind} $regions {
  set room [expr {[dict exists $row_totals $number] ? [dict get $row_totals $number] : 0.0}]
  set total [expr {[dict exists $cell_totals $number] ? [dict get $cell_totals $number] : 0.0}]
  set density [expr {$room > 0 ? $total / $room : 0.0}]
  set limit [dict get $density_limits $kind]
  if {$kind eq "index"} {
    verdict "density $name" [expr {$room > 0 && $density < $limit}] \
      [format "%.1f%% against less than %.0f%%, of %.0f um2 of open rows, %.0f um2 free" [expr {100 * $density}] [expr {100 * $limit}] $room [expr {$room - $total}]]
    incr number
    continue
  }
  verdict "density $name" [expr {$room > 0 && $density <= $limit}] \
    [format "%.1f%% against at most %.0f%%, of %.0f um2 of open rows, %.0f um2 free" [expr {100 * $density}] [expr {100 * $limit}] $room [expr {$room - $total}]]

  # Judge the bins with at least half their area in rows
  lassign $region rx0 ry0
  set worst {}
  set counted 0
  dict for {key rows} $row_bins {
    lassign $key bin_region column row
    if {$bin_region != $number || $rows < $density_bin * $density_bin / 2} continue
    incr counted
    set cells [expr {[dict exists $cell_bins $key] ? [dict get $cell_bins $key] : 0.0}]
    set bin_density [expr {$cells / $rows}]
    if {$worst eq {} || $bin_density > [lindex $worst 0]} {
      set worst [list $bin_density [expr {$rx0 + $column * $density_bin}] [expr {$ry0 + $row * $density_bin}]]
    }
  }
  if {$worst eq {}} {
    verdict "evenness $name" 0 "no $density_bin um bin with half its area in open rows"
  } else {
    lassign $worst bin_density bin_x bin_y
    set excess [expr {$bin_density - $density}]
    verdict "evenness $name" [expr {$excess <= $density_bin_excess}] \
      [format "%.2f points against at most %.0f points, the worst of %d bins %.1f%% at (%.0f, %.0f) against the mean of %.1f%%" \
        [expr {100 * $excess}] [expr {100 * $density_bin_excess}] $counted [expr {100 * $bin_density}] $bin_x $bin_y [expr {100 * $density}]]
  }
  incr number
}

# Close with the verdict
if {$failed} {
  puts "FLOORPLAN CHECK FAILED: $failed items"
  puts "END check_floorplan: $failed failed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
puts "END check_floorplan: 0 failed"
