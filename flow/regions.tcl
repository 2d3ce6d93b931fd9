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
  foreach {name box} [region_boxes] {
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

# Name and box in um of every region, unit regions first, then partition regions. Each box is cut
# to the rows inside it, because global placement spreads a region's cells over its whole box:
# with the channel's mouths in the box, a sixth of its cells were placed where no row stands and
# legalization packed them into the rows beside the mouths (bins to 97%).
proc region_boxes {} {
  set boxes {}
  foreach {name expressions patterns} $::unit_regions {
    lappend boxes $name [row_extent [region_box $expressions]]
  }
  foreach {name expressions passage share} $::partition_regions {
    lappend boxes $name [row_extent [region_box $expressions]]
  }
  return $boxes
}

# Smallest box in um that holds every row area inside a box
proc row_extent {box} {
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  set extent {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set rx0 [expr {max($x0, [$row_box xMin])}]
    set ry0 [expr {max($y0, [$row_box yMin])}]
    set rx1 [expr {min($x1, [$row_box xMax])}]
    set ry1 [expr {min($y1, [$row_box yMax])}]
    if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
    if {$extent eq {}} {
      set extent [list $rx0 $ry0 $rx1 $ry1]
    } else {
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($ex0, $rx0)}] [expr {min($ey0, $ry0)}] [expr {max($ex1, $rx1)}] [expr {max($ey1, $ry1)}]]
    }
  }
  if {$extent eq {}} { error "region box $box holds no row" }
  return [lmap value $extent { um $value }]
}

# Zone of the centre of an odb box in um
proc box_zone {box} {
  return [point_zone [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Partition regions: for each in turn, cut from the free cells the share of the cell area that has
# the fewest nets to the rest of the design. The macro pins and ports of the region's passage stand
# on its side; every other pin, and every cell that is fixed, has no signal net (taps) or is already
# in a region, stands on the other as a fixed terminal of each of its nets. The cut is made by
# TritonPart on the netlist as a hypergraph (cell area as the weight, clock nets and nets of more
# than partition_max_fanout pins left out) and counts the nets that will cross the passage's mouth.
# Returns the members with the regions' cells added. The integer-programming start of TritonPart
# stops on an assertion with the south channel's hypergraph, so it is left out.
proc partition_members {block members} {
  if {![llength $::partition_regions]} { return $members }
  set work $::build_dir/partition
  file mkdir $work
  set taken {}
  dict for {name inst_names} $members {
    foreach inst_name $inst_names { dict set taken $inst_name 1 }
  }

  # Movable cells with their area, and each net as its movable cells and its fixed terminals'
  # zones (a fixed cell's zone is "fixed")
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set signal 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {$signal} { dict set areas [$inst getName] [expr {max(1, round([um [$master getWidth]] * [um [$master getHeight]] * 10))}] }
  }
  set nets {}
  set left_out 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set size [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$size < 2} continue
    if {$size > $::partition_max_fanout} {
      incr left_out
      continue
    }
    set cells {}
    set zones {}
    set clock 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend zones [box_zone [$iterm getBBox]]
      } elseif {[dict exists $areas [$inst getName]]} {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        lappend cells [$inst getName]
      } else {
        lappend zones fixed
      }
    }
    foreach bterm [$net getBTerms] {
      lappend zones [box_zone [$bterm getBBox]]
    }
    if {!$clock} { lappend nets [list [lsort -unique $cells] $zones] }
  }

  foreach {name expressions passage share} $::partition_regions {
    # Vertices: the free cells, then one fixed terminal for each side that a net reaches outside them
    set count 0
    set weights {}
    set fixed {}
    set cell_vertex {}
    set vertex_cell {}
    set total 0
    dict for {inst_name area} $areas {
      if {[dict exists $taken $inst_name]} continue
      incr count
      lappend weights $area
      lappend fixed -1
      incr total $area
      dict set cell_vertex $inst_name $count
      dict set vertex_cell $count $inst_name
    }
    set edges {}
    foreach net $nets {
      lassign $net cells zones
      set vertices {}
      set sides {}
      foreach inst_name $cells {
        if {[dict exists $cell_vertex $inst_name]} {
          lappend vertices [dict get $cell_vertex $inst_name]
        } else {
          dict set sides 0 1
        }
      }
      foreach zone $zones {
        dict set sides [expr {$zone eq $passage ? 1 : 0}] 1
      }
      foreach side [dict keys $sides] {
        lappend vertices [incr count]
        lappend weights 1
        lappend fixed $side
      }
      if {[llength $vertices] > 1} { lappend edges $vertices }
    }
    set out [open $work/$name.hgr w]
    puts $out "[llength $edges] $count 10"
    foreach edge $edges { puts $out [join $edge " "] }
    foreach weight $weights { puts $out $weight }
    close $out
    set out [open $work/$name.fixed w]
    puts $out [join $fixed "\n"]
    close $out
    # TritonPart holds the share only loosely, so each seed's cut is kept only within
    # partition_tolerance below the share, and the least cut of those is taken. The share is
    # a ceiling, because repair and legalization add more density to the region: run 23's
    # first placement took 10.3% for north_channel, 71.1% of its rows at global placement and
    # 73.5% after repair, against the plan's 66%.
    set best {}
    for {set seed 1} {$seed <= $::partition_seeds} {incr seed} {
      file delete -force $work/$name.hgr.part.2
      triton_part_hypergraph -hypergraph_file $work/$name.hgr -fixed_file $work/$name.fixed -num_parts 2 \
        -balance_constraint $::partition_balance -base_balance [list [expr {1.0 - $share}] $share] -seed $seed \
        -num_vertices_threshold_ilp 0
      if {![file exists $work/$name.hgr.part.2]} { error "partition of $name wrote no solution" }
      set in [open $work/$name.hgr.part.2]
      set parts [split [string trim [read $in]] "\n"]
      close $in
      if {[llength $parts] != $count} { error "partition of $name has [llength $parts] entries for $count vertices" }
      set area 0
      dict for {vertex inst_name} $vertex_cell {
        if {[lindex $parts [expr {$vertex - 1}]] == 1} { incr area [lindex $weights [expr {$vertex - 1}]] }
      }
      set cut 0
      foreach edge $edges {
        if {[llength [lsort -unique [lmap vertex $edge { lindex $parts [expr {$vertex - 1}] }]]] > 1} { incr cut }
      }
      set fraction [expr {double($area) / $total}]
      set kept [expr {$fraction <= $share && $fraction >= $share - $::partition_tolerance}]
      puts [format "partition %s seed %d: %.1f%% of the free cell area, %d nets cut%s" $name $seed [expr {100 * $fraction}] $cut [expr {$kept ? "" : ", outside the share"}]]
      if {$kept && ($best eq {} || $cut < [lindex $best 0])} { set best [list $cut $seed $parts $area] }
    }
    if {$best eq {}} { error "partition of $name: no seed of $::partition_seeds came within $::partition_tolerance below the share $share" }
    lassign $best cut seed parts area
    set out [open $work/$name.part w]
    puts $out [join $parts "\n"]
    close $out
    set cells {}
    dict for {vertex inst_name} $vertex_cell {
      if {[lindex $parts [expr {$vertex - 1}]] != 1} continue
      lappend cells $inst_name
      dict set taken $inst_name 1
    }
    dict set members $name $cells
    puts [format "partition %-14s %6d cells, %8.0f um2 (%.1f%% of the free cell area), %d nets cut at seed %d, %d nets of over %d pins left out" \
      $name [llength $cells] [expr {$area / 10.0}] [expr {100.0 * $area / $total}] $cut $seed $left_out $::partition_max_fanout]
  }
  return $members
}
