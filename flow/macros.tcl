# Macro ring of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage floorplan

set core [[ord::get_db_block] getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set srams [sram_instances]

# Snap a top edge to the macro grid, rounding up, down or to the nearest
proc snap_top {top direction} {
  set steps [expr {($top - $::macro_top_offset) / $::macro_top_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps) : $direction eq "down" ? floor($steps) : round($steps)}]
  return [expr {$steps * $::macro_top_pitch + $::macro_top_offset}]
}

# Place the rows of the ring
foreach {wrapper place orient} $macro_ring {
  set master [[dict get $srams $wrapper] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set gap [dict get $macro_edge_gaps $place]
  switch -glob $place {
    *west { set x [expr {$x0 + $gap}] }
    *east { set x [expr {$x1 - $gap - $width}] }
    default { set x [expr {($x0 + $x1 - $width) / 2}] }
  }
  switch -glob $place {
    north* { set y [expr {[snap_top [expr {$y1 - $gap}] nearest] - $height}] }
    south* { set y [expr {[snap_top [expr {$y0 + $gap + $height}] nearest] - $height}] }
    default { set y {} }
  }
  set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
  dict set plan $wrapper [list $x $y $width $height $orient $place]
}

# Stand a middle table beside one of its corner captures, where the settings say so, so that the
# row keeps one wide vertical channel and a narrow gap that holds no rows
dict for {place side} $middle_table_sides {
  lassign $side neighbour gap
  foreach {wrapper table_place orient} $macro_ring {
    if {$table_place eq $place} { set table $wrapper }
    if {$table_place eq $neighbour} { set corner $wrapper }
  }
  lassign [dict get $plan $table] x y width height orient
  lassign [dict get $plan $corner] corner_x - corner_width
  if {[string match *east $neighbour]} {
    set x [expr {$corner_x - $gap - $width}]
  } else {
    set x [expr {$corner_x + $corner_width + $gap}]
  }
  set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
  dict set plan $table [list $x $y $width $height $orient $place]
}

# Place each side table between its corner macros, keeping the wider of the two snaps
foreach {wrapper place orient} $macro_ring {
  if {$place ni {west east}} continue
  lassign [dict get $plan $wrapper] x y width height
  foreach {other_wrapper other_place other_orient} $macro_ring {
    if {$other_place eq "north_$place"} { set ceiling [lindex [dict get $plan $other_wrapper] 1] }
    if {$other_place eq "south_$place"} {
      lassign [dict get $plan $other_wrapper] - floor - other_height
      set floor [expr {$floor + $other_height}]
    }
  }
  set centre_top [expr {($ceiling + $floor + $height) / 2}]
  set best {}
  foreach direction {down up} {
    set top [snap_top $centre_top $direction]
    set narrowest [expr {min($ceiling - $top, $top - $height - $floor)}]
    if {$best eq {} || $narrowest > [lindex $best 1]} { set best [list $top $narrowest] }
  }
  dict set plan $wrapper [list $x [expr {[lindex $best 0] - $height}] $width $height $orient $place]
}

# Fix the macros
dict for {wrapper entry} $plan {
  lassign $entry x y width height orient place
  set inst [dict get $srams $wrapper]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-10s %-4s %9.3f %9.3f" $wrapper $place $orient $x $y]
}

# Keep cells off the macro edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Keep the side channels with their inner mouths, the tables' edge gaps and the mouths of the
# vertical channels out to the core edge for routing alone. Without a mouth, the side channels'
# nets overflowed where they enter the centre among the corner's pin registers (trial S1, run 20). Under soft blockages repair and legalization still put 400 cells there,
# pin registers among them (trial t1), so these are hard. The captures' edge gaps stay soft, because
# the tie cells of their read ports are legalized into them.
proc block_for_routing {box {kind hard}} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$kind eq "soft"} {
    $blockage setSoft
    return
  }

  # Take the rows out from under a hard blockage, so that no tap, rail or fill stands there
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [dbu $y0] || [$row_box yMin] >= [dbu $y1] || [$row_box xMax] <= [dbu $x0] || [$row_box xMin] >= [dbu $x1]} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_y0 [$row_box yMin]
    set sites [expr {([$row_box xMax] - $row_x0) / $pitch}]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ([dbu $x0] - $row_x0) / $pitch)}]
    set east_first [expr {min($sites, int(ceil(([dbu $x1] - $row_x0) / double($pitch))))}]
    if {$west_sites * $pitch >= [dbu 14.0]} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $pitch
    }
    if {($sites - $east_first) * $pitch >= [dbu 14.0]} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_x0 + $east_first * $pitch}] $row_y0 $orient HORIZONTAL [expr {$sites - $east_first}] $pitch
    }
  }
}
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box cx0 cy0 cx1 cy1
  set outer_north [expr {$cy0 + $cy1 > $y0 + $y1}]
  set outer_east [expr {$cx0 + $cx1 > $x0 + $x1}]
  if {$direction eq "vertical"} {
    block_for_routing [list $cx0 [expr {$outer_north ? $cy0 : $y0}] $cx1 [expr {$cy0 + $mouth_depth}]]
    block_for_routing [list $cx0 [expr {$cy1 - $mouth_depth}] $cx1 [expr {$outer_north ? $y1 : $cy1}]]
    puts [format "channel %-24s %-10s %6.1f um, mouths blocked" $name $direction [expr {$cx1 - $cx0}]]
  } else {
    block_for_routing [list [expr {$outer_east ? $cx0 : $x0}] $cy0 [expr {$outer_east ? $x1 : $cx1}] $cy1]
    block_for_routing [list [expr {$outer_east ? $cx0 - $mouth_depth : $cx1}] $cy0 [expr {$outer_east ? $cx0 : $cx1 + $mouth_depth}] $cy1]
    puts [format "channel %-24s %-10s %6.1f um, blocked for routing with its inner mouth" $name $direction [expr {$cy1 - $cy0}]]
  }
}
foreach gap [edge_gaps u_table_*] {
  block_for_routing $gap
}
foreach gap [edge_gaps u_cap_*] {
  block_for_routing $gap soft
}

write_stage macros
