# Global placement of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage scan
read_corner_libs [list $setup_corner]
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $repair_dont_use

# Thin out the logic where channels open into the centre. Global routing on the run 11
# placement overflowed most at the inner ends of the side channels and in the south channels
# above the feedback captures, where the pin nets of two macros meet the logic, and run 16's
# routes kept most markers at the inner ends of the north-east and south-east channels. The
# partial blockages guide global placement alone and go once it is done.
set core [[ord::get_db_block] getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set thin_blockages {}
set thin_density 0.50
set side_thin_reach 180.0
set side_thin_margin 15.0
set vertical_thin_south 120.0
set vertical_thin_north 120.0
foreach channel [macro_channels] {
  lassign $channel name direction box
  lassign $box cx0 cy0 cx1 cy1
  set outer_north [expr {$cy0 + $cy1 > $y0 + $y1}]
  set outer_east [expr {$cx0 + $cx1 > $x0 + $x1}]
  if {$direction eq "vertical"} {
    set reach [expr {$outer_north ? $vertical_thin_north : $vertical_thin_south}]
    set inner_y [expr {$outer_north ? $cy0 + $mouth_depth : $cy1 - $mouth_depth}]
    set far_y [expr {$outer_north ? $inner_y + $reach : $inner_y - $reach}]
    set thin_box [list $cx0 [expr {min($inner_y, $far_y)}] $cx1 [expr {max($inner_y, $far_y)}]]
  } else {
    set inner_x [expr {$outer_east ? $cx0 : $cx1}]
    set far_x [expr {$outer_east ? $inner_x - $side_thin_reach : $inner_x + $side_thin_reach}]
    set thin_box [list [expr {min($inner_x, $far_x)}] [expr {$cy0 - $side_thin_margin}] [expr {max($inner_x, $far_x)}] [expr {$cy1 + $side_thin_margin}]]
  }
  lassign $thin_box bx0 by0 bx1 by1
  if {$bx1 - $bx0 < 1.0 || $by1 - $by0 < 1.0} continue
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]]
  $blockage setMaxDensity [expr {$thin_density * 100.0}]
  lappend thin_blockages $blockage
  puts [format "channel %-24s thinned to %.0f%% over %.0f x %.0f um" $name [expr {$thin_density * 100}] [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]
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
foreach blockage $thin_blockages {
  odb::dbBlockage_destroy $blockage
}
global_connect

write_stage global
