# Global placement of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage scan
read_corner_libs [list $setup_corner]
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $repair_dont_use

# Place each unit in its region. Global placement counts every placement blockage as fixed area
# in every region, which leaves a region no room at all, so the blockages are lifted while it
# runs; the rows under the hard ones are already cut. The regions guide global placement alone
# and go once it is done, so that repair and legalization stay free.
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set ring_edges [ring_edges]
set members [partition_members $block [region_members $block [unit_owners $block]]]
report_regions $block $members
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}

# Hold the rows under the soft blockages (the captures' edge gaps, kept for tie cells) with
# fixed fill while the blockages are lifted
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_8]
set fill_width [$fill_master getWidth]
set keepout_fill {}
foreach blockage $blockages {
  lassign $blockage bx0 by0 bx1 by1 soft
  if {!$soft} continue
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $by0 || [$row_box yMax] > $by1 || [$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + max(0, ($bx0 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    for {} {$x + $fill_width <= min($bx1, [$row_box xMax])} {incr x $fill_width} {
      set fill [odb::dbInst_create $block $fill_master keepout_fill_[llength $keepout_fill]]
      $fill setOrient [$row getOrient]
      $fill setLocation $x [$row_box yMin]
      $fill setPlacementStatus FIRM
      lappend keepout_fill $fill
    }
  }
}
puts "keep-out fill: [llength $keepout_fill] cells under the soft blockages"

# Take a share of the rows beyond each channel's inner mouth with fixed fill while global
# placement runs. The channel's nets, port buffers and repeaters enter the centre there, and the
# detailed router left most of its markers at three of those exits (trial chain, run 21).
lassign $exit_screen exit_depth exit_share
set screen_fill 0
set row_index 0
set pitch [expr {int(round($fill_width / $exit_share))}]
set core [$block getCoreArea]
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box cx0 cy0 cx1 cy1
  if {$direction eq "vertical"} {
    if {$cy0 + $cy1 > [um [$core yMin]] + [um [$core yMax]]} {
      set box [list $cx0 [expr {$cy0 - $exit_depth}] $cx1 $cy0]
    } else {
      set box [list $cx0 $cy1 $cx1 [expr {$cy1 + $exit_depth}]]
    }
  } elseif {$cx0 + $cx1 > [um [$core xMin]] + [um [$core xMax]]} {
    set box [list [expr {$cx0 - $mouth_depth - $exit_depth}] $cy0 [expr {$cx0 - $mouth_depth}] $cy1]
  } else {
    set box [list [expr {$cx1 + $mouth_depth}] $cy0 [expr {$cx1 + $mouth_depth + $exit_depth}] $cy1]
  }
  lassign [lmap value $box { dbu $value }] bx0 by0 bx1 by1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $by0 || [$row_box yMax] > $by1 || [$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
    set site_width [[$row getSite] getWidth]
    set start [expr {max($bx0, [$row_box xMin]) + ($row_index % 4) * $pitch / 4}]
    incr row_index
    for {set x $start} {$x + $fill_width <= min($bx1, [$row_box xMax])} {incr x $pitch} {
      set sx [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
      set fill [odb::dbInst_create $block $fill_master screen_fill_$screen_fill]
      $fill setOrient [$row getOrient]
      $fill setLocation $sx [$row_box yMin]
      $fill setPlacementStatus FIRM
      lappend keepout_fill $fill
      incr screen_fill
    }
  }
}
puts "screen fill: $screen_fill cells beyond the channels' inner mouths"

foreach {name box} [region_boxes] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst_name [dict get $members $name] {
    $group addInst [$block findInst $inst_name]
  }
}

# Spread the cells over the channels and the centre, inflating those in congested places. The
# routability mode cannot reach its target here and keeps its least congested iteration, which
# still took the first global route from 1,793 to 999 overflowing cells and the setup slack on
# global routes from -16.3 to -5.6 ns (run 17, attempt J against run 16, attempt E). Timing-driven
# mode is left off, because it ran for over half an hour at 85,000 cells. Stop at 5% overflow
# rather than 10%, which leaves fewer dense bins in each region. Each cell can be placed
# place_padding sites wider on each side (none: see the settings).
set_cell_padding
global_placement -density $place_density -overflow 0.05 -pad_left $place_padding -pad_right $place_padding -routability_driven
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach fill $keepout_fill {
  odb::dbInst_destroy $fill
}
foreach blockage $blockages {
  lassign $blockage x0 y0 x1 y1 soft density
  set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} { $restored setSoft }
  if {$density > 0} { $restored setMaxDensity $density }
}
global_connect

write_stage global
