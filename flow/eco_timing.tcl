# ECO timing of xpic_tx on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
set base_report [file normalize $::env(BASE_BUILD_DIR)]/reports/repaired_timing.txt
if {![file exists $base_report]} {
  puts "eco_timing: ERROR no timing report of the base revision at $base_report"
  exit 1
}
read_stage $stage
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set ::clock_tree_built 1
if {![llength [get_cells -quiet eco_*]]} {
  puts "eco_timing: ERROR the $stage database holds no cell of the ECO"
  exit 1
}

# Worst slack of a corner, over all paths or those through the given pins
proc worst_slack {corner delay {through {}}} {
  set worst ""
  set args [list -path_delay $delay -scenes [get_scenes $corner] -group_path_count 1 -sort_by_slack]
  if {[llength $through]} { lappend args -through $through }
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Set the base revision's figures above the ECO's, each mode on its own constraints
set report [open $report_dir/${stage}_timing.txt w]
puts $report [string trimright [string map {repaired base} [exec cat $base_report]]]
set rows {}
foreach mode {func shift} {
  read_mode $mode [list read_parasitics $stage]
  puts $report [format "eco %s %s: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $stage $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set eco_outputs [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
  foreach corner $loaded_corners {
    lappend rows [list $mode $corner [worst_slack $corner max] [worst_slack $corner max $eco_outputs] \
      [worst_slack $corner min] [worst_slack $corner min $eco_outputs]]
  }
}

# Give each corner and mode, over all paths and through the ECO's cells
puts $report "\n# worst slack in ns of the $stage database, over all paths and through the eco_* cells"
puts $report [format "%-6s %-14s %-8s %-10s %-8s %s" mode corner setup setup_eco hold hold_eco]
foreach row $rows { puts $report [format "%-6s %-14s %-8s %-10s %-8s %s" {*}$row] }
close $report
puts [exec cat $report_dir/${stage}_timing.txt]

# Report the worst paths through the new cells
read_mode func [list read_parasitics $stage]
report_checks -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] -format end -group_path_count 8
