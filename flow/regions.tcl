# Unit regions of xpic_tx

# Edges of the macro ring in um. Along x: west is the west table's inner edge, cw and ce the
# vertical channels' outer edges (the corner captures), tw and te the middle tables' edges,
# east the east table's inner edge, and scw, sce, stw and ste the same edges in the south row.
# Along y: south and north the middle tables' inner edges,
# cs and cn the corner captures' inner edges, and the core's own edges.
proc ring_edges {} {
  set srams [sram_instances]
  foreach {wrapper place orient} $::macro_ring {
    dict set places $place [inst_box [dict get $srams $wrapper]]
  }
  set core [[ord::get_db_block] getCoreArea]
  return [dict create \
    core_x0 [um [$core xMin]] core_y0 [um [$core yMin]] core_x1 [um [$core xMax]] core_y1 [um [$core yMax]] \
    west [lindex [dict get $places west] 2] east [lindex [dict get $places east] 0] \
    cw [lindex [dict get $places north_west] 2] ce [lindex [dict get $places north_east] 0] \
    tw [lindex [dict get $places north] 0] te [lindex [dict get $places north] 2] \
    south [lindex [dict get $places south] 3] north [lindex [dict get $places north] 1] \
    cs [lindex [dict get $places south_west] 3] cn [lindex [dict get $places north_west] 1] \
    scw [lindex [dict get $places south_west] 2] sce [lindex [dict get $places south_east] 0] \
    stw [lindex [dict get $places south] 0] ste [lindex [dict get $places south] 2]]
}

# Box of a region in um, from its expressions over the ring edges
proc region_box {expressions} {
  dict with ::ring_edges {}
  return [lmap expression $expressions { expr $expression }]
}

# Region of each cell: the region whose units own it alone, else the default region, if any.
# Cells of no region are placed freely.
proc region_members {block owners} {
  set members {}
  foreach {name box units} $::unit_regions {
    dict set members $name {}
  }
  dict for {inst_name inst_units} $owners {
    if {[[[$block findInst $inst_name] getMaster] isBlock]} continue
    set found ""
    foreach unit $inst_units {
      set region $::default_region
      foreach {name box patterns} $::unit_regions {
        foreach pattern $patterns {
          if {[string match $pattern $unit]} { set region $name }
        }
        if {$region ne $::default_region} break
      }
      if {$found eq ""} {
        set found $region
      } elseif {$found ne $region} {
        set found $::default_region
        break
      }
    }
    if {$found ne ""} { dict lappend members $found $inst_name }
  }
  return $members
}

# Rows of a box and the tap cells on them, in um2
proc box_rows {block box} {
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} { set rows [expr {$rows + double($width) * $height}] }
  }
  set taps 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tap_master} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= $x0 && [$inst_box xMax] <= $x1 && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
      set taps [expr {$taps + double([$inst_box getDX]) * [$inst_box getDY]}]
    }
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list [expr {$rows / $scale}] [expr {$taps / $scale}]]
}

# Print each region's cells, taps included, against its rows
proc report_regions {block members} {
  puts [format "%-12s %-34s %7s %10s %10s %8s" region box cells "cells um2" "rows um2" density]
  foreach {name expressions patterns} $::unit_regions {
    set box [region_box $expressions]
    set area 0.0
    foreach inst_name [dict get $members $name] {
      set master [[$block findInst $inst_name] getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_rows $block $box] rows taps
    set area [expr {$area + $taps}]
    puts [format "%-12s %-34s %7d %10.0f %10.0f %7.1f%%" $name [join [lmap value $box { format %.1f $value }] " "] \
      [llength [dict get $members $name]] $area $rows [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
  }
}
