# Floorplan check of xpic_tx
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  puts "settings from $::env(FLOORPLAN_SETTINGS)"
  source $::env(FLOORPLAN_SETTINGS)
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_stage $stage
set block [ord::get_db_block]
set failed 0

# Read the open items, whose keys name a kind of item as floorplan.FIRST_SECOND
set open_items {}
if {[file exists $root/signoff/pending]} {
  set pending [open $root/signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s+\S} $line -> key]} { lappend open_items $key }
  }
  close $pending
}

# Print one item's verdict; a listed miss is shown as open and still printed
proc verdict {item ok detail} {
  set key floorplan.[join [lrange [split $item " "] 0 1] _]
  if {$ok} {
    puts "PASS $item: $detail"
  } elseif {$key in $::open_items} {
    puts "OPEN $item: $detail (listed as $key in signoff/pending)"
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

# Outline: a rectangle 3:2 wide
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - 1.5) <= 0.015}] [format "core %.2f x %.2f um, %.3f wide to 1 tall (1.5 within 1%%)" $core_width $core_height $ratio]

# Utilization: cells after scan replacement, without taps, over the core that macros leave free
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build_dir/scan.odb
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the free core from %.0f um2 of cells (%.0f%% within %.0f points)" \
    [expr {100 * $utilization}] $cell_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Macros: the plan's ring, corners and orientations, never turned 90 degrees
set plan {
  u_cap_ref_h north_west {}
  u_table_h1  north      R0
  u_cap_ref_v north_east {}
  u_table_h0  west       R0
  u_table_v1  east       R0
  u_cap_fb_h  south_west {}
  u_table_v0  south      MX
  u_cap_fb_v  south_east {}
}
set upright {R0 MX MY R180}
foreach {wrapper place orient} $plan {
  set entry [lsearch -exact -inline -all $macro_ring $wrapper]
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
  if {$orient ne "" && $set_orient ne $orient} { lappend problems "settings give $set_orient for $orient" }
  if {$db_orient ne $set_orient} { lappend problems "placed $db_orient against $set_orient in the settings" }
  verdict "macro $wrapper" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$place, $db_orient"}]
}

# Ring: channels and edge gaps against the outline
set least [expr {$channel_width - $macro_top_pitch / 2}]
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box x0 y0 x1 y1
  set width [expr {$direction eq "vertical" ? $x1 - $x0 : $y1 - $y0}]
  verdict "channel $name" [expr {$width >= $least && $width >= $channel_width_min}] [format "%.1f um (at least %.1f)" $width $least]
}
set gaps {}
dict for {wrapper inst} $srams {
  lassign [inst_box $inst] x0 y0 x1 y1
  foreach gap [list [expr {$x0 - $cx0}] [expr {$cx1 - $x1}] [expr {$y0 - $cy0}] [expr {$cy1 - $y1}]] {
    if {$gap < $edge_gap + $macro_top_pitch} { lappend gaps $gap }
  }
}
set gaps [lsort -real $gaps]
verdict "edge gaps" [expr {[lindex $gaps 0] >= $edge_gap - $macro_top_pitch}] \
  [format "%.1f to %.1f um from the core edge (about %.0f)" [lindex $gaps 0] [lindex $gaps end] $edge_gap]
set sizes {}
foreach {wrapper place orient} $macro_ring {
  if {![dict exists $srams $wrapper]} continue
  set master [[dict get $srams $wrapper] getMaster]
  dict set sizes $place [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [ring_span $sizes] ring_width ring_height
verdict "column height" [expr {$core_height >= $ring_height}] [format "the ring needs %.1f um of %.1f" $ring_height $core_height]
verdict "row width" [expr {$core_width >= $ring_width}] [format "the ring needs %.1f um of %.1f" $ring_width $core_width]

# Keep-outs: soft blockages over each mouth of a vertical channel, over each side channel and
# over the edge gaps, and nowhere else; rows clear of the macro halos
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$blockage isSoft] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.01} { return 0 }
  }
  return 1
}
set matched 0
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box x0 y0 x1 y1
  set mouths 0
  set whole 0
  foreach blockage $blockages {
    lassign $blockage soft bx0 by0 bx1 by1
    if {!$soft} continue
    if {[same_box [list $bx0 $by0 $bx1 $by1] $box]} { incr whole }
    set across [expr {abs($bx0 - $x0) < 0.01 && abs($bx1 - $x1) < 0.01}]
    set depth [expr {$by1 - $by0}]
    set at_end [expr {abs($by0 - $y0) < 0.01 || abs($by1 - $y1) < 0.01}]
    if {$direction eq "vertical" && $across && $at_end && $depth >= 20 && $depth <= 30} { incr mouths }
  }
  if {$direction eq "vertical"} {
    incr matched $mouths
    verdict "mouths $name" [expr {$mouths == 2}] "$mouths of 2 mouths under a soft blockage 20 to 30 um deep"
  } else {
    incr matched $whole
    verdict "side channel $name" [expr {$whole == 1}] "[expr {$whole ? "kept for routing under a soft blockage" : "open to placement"}]"
  }
}
set gaps_blocked 0
foreach gap [edge_gaps] {
  foreach blockage $blockages {
    if {[lindex $blockage 0] && [same_box [lrange $blockage 1 4] $gap]} { incr gaps_blocked }
  }
}
incr matched $gaps_blocked
verdict "edge blockages" [expr {$gaps_blocked == 4}] "$gaps_blocked of 4 edge gaps under a soft blockage"
verdict "blockages" [expr {[llength $blockages] == $matched}] "[llength $blockages] blockages, [expr {[llength $blockages] - $matched}] elsewhere"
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

# Chains: from each scan_in through SCD to its scan_out, on one clock, ending on no synchronizer first stage
set chains 0
dict for {clock bits} $scan_chain_clocks {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set clocks {}
    set last ""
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
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    set ok [expr {$ended ne "" && $length > 0 && [dict keys $clocks] eq [list $clock] && ![string match *first_q* $last]}]
    if {$ok} { incr chains }
    verdict "chain $bit" $ok "$length flops on [join [dict keys $clocks] {, }], last $last, [expr {$ended eq {} ? {not reaching scan_out} : "out on $ended"}]"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
verdict chains [expr {$chains == $scan_chains && $unchained == 0}] "$chains of $scan_chains chains whole, $unchained scan flops on none"

# Density by region: cells over row area
set regions [list central [central_region] central]
foreach channel [macro_channels] {
  lappend regions "channel [lindex $channel 0]" [lindex $channel 2] channel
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
verdict "index instances" [expr {[dict size $index_boxes] > 0}] "[dict size $index_boxes] found by $index_flops"
dict for {owner box} $index_boxes {
  lassign $box x0 y0 x1 y1
  lappend regions "near $owner" [list [expr {$x0 - $index_margin}] [expr {$y0 - $index_margin}] [expr {$x1 + $index_margin}] [expr {$y1 + $index_margin}]] index
}

# Sum the overlap of one box with each region
proc overlap_areas {box regions} {
  lassign $box x0 y0 x1 y1
  set areas {}
  foreach {name region kind} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
    lappend areas [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
  }
  return $areas
}
set used [lrepeat [expr {[llength $regions] / 3}] 0.0]
set free $used
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [lmap total $free area [overlap_areas [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $regions] { expr {$total + $area} }]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set used [lmap total $used area [overlap_areas [inst_box $inst] $regions] { expr {$total + $area} }]
}
foreach {name region kind} $regions total $used room $free {
  set density [expr {$room > 0 ? $total / $room : 0.0}]
  set limit [dict get $density_limits $kind]
  verdict "density $name" [expr {$density <= $limit}] \
    [format "%.1f%% of %.0f um2 of rows, %.0f um2 free (at most %.0f%%)" [expr {100 * $density}] $room [expr {$room - $total}] [expr {100 * $limit}]]
}

# Close with the verdict
if {$failed} {
  puts "FLOORPLAN CHECK FAILED: $failed items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
