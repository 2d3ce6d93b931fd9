# Floorplan of xpic_tx
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/$master.lef
}
read_verilog $build_dir/synth.v
link_design $design

# Measure cell area with every flop at its scan twin's area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {[regexp {__e?df} [$master getName]] && $twin ne "NULL"} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core from the utilization at 3:2
set core_from_cells [expr {$macro_area + $cell_area / $target_utilization}]
set cells_width [expr {sqrt($core_from_cells * $aspect_ratio)}]
set cells_height [expr {$cells_width / $aspect_ratio}]

# Grow it where the macro ring needs more
set sizes {}
foreach {wrapper place orient} $macro_ring {
  set master [[dict get [sram_instances] $wrapper] getMaster]
  dict set sizes $place [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [ring_span $sizes] ring_width ring_height
set scale [expr {max(1.0, $ring_width / $cells_width, $ring_height / $cells_height)}]
set width [expr {$cells_width * $scale}]
set height [expr {$cells_height * $scale}]

# Keep the outline once it is fixed
if {[llength $core_size] == 2} {
  lassign $core_size width height
}

# Snap the core to sites and rows
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $platform_dir/make_tracks.tcl

# Record the sizes
set free [expr {$width * $height - $macro_area}]
set summary [open $report_dir/floorplan.txt w]
foreach {label value} [list \
    "standard-cell area after scan, um2" [format %.0f $cell_area] \
    "flops counted at scan area" $flops \
    "macro area, um2" [format %.0f $macro_area] \
    "core from utilization, um" [format "%.1f x %.1f" $cells_width $cells_height] \
    "core for the macro ring, um" [format "%.1f x %.1f" $ring_width $ring_height] \
    "core, um" [format "%.2f x %.2f" $width $height] \
    "utilization, %" [format %.1f [expr {100.0 * $cell_area / $free}]]] {
  puts $summary [format "%-40s %s" $label $value]
}
close $summary
puts [exec cat $report_dir/floorplan.txt]
write_stage floorplan
