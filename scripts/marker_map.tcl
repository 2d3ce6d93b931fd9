# Markers of a detailed route by type, layer and place, and the boxes for a marker map.
# MARKER_DB: the database the route ran on (for the macro ring), MARKER_RPT: the router's
# marker report, MARKER_OUT: the report; MARKER_OUT.boxes gets the macros and the markers.
# Fails on a line of the marker report that it does not parse.
source [file join [file dirname [info script]] .. flow common.tcl]
foreach name {MARKER_DB MARKER_RPT MARKER_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL marker_map: $name is not set"; exit 1 }
}
if {![file readable $::env(MARKER_RPT)]} { puts "FAIL marker_map: $::env(MARKER_RPT) is missing"; exit 1 }
read_db $::env(MARKER_DB)
set block [ord::get_db_block]

# Read the markers: type, layer and box in um
set markers {}
set type ""
set file [open $::env(MARKER_RPT)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^violation type: (.+)$} $line -> type]} continue
  if {[regexp {^\s+srcs:} $line] || [regexp {^\s+congestion information:} $line] || [regexp {^\s+comment:} $line]} continue
  if {[regexp {^\s+bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {$type eq ""} { puts "FAIL marker_map: box before any type at line $number"; exit 1 }
    lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    continue
  }
  puts "FAIL marker_map: line $number not parsed: $line"
  exit 1
}
close $file

# Places: over each macro, the centre, each channel, each edge gap, and the rest between them
set places {}
dict for {wrapper inst} [sram_instances] { lappend places [list "over macro $wrapper" [inst_box $inst]] }
lappend places [list centre [central_region]]
foreach channel [macro_channels] {
  lassign $channel name direction box
  lappend places [list "$direction channel $name" $box]
}
foreach gap [edge_gaps] { lappend places [list "edge gap" $gap] }
proc place_of {x y} {
  foreach place $::places {
    lassign [lindex $place 1] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return [lindex $place 0] }
  }
  return "between the channels and the centre"
}

set by_type {}
set by_place {}
set by_bin {}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  dict incr by_type "$type on $layer"
  dict incr by_place [place_of $x $y]
  dict incr by_bin [format "%04d,%04d" [expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}]]
}
set out [open $::env(MARKER_OUT) w]
puts $out "# [llength $markers] markers in $::env(MARKER_RPT)"
puts $out "# by type and layer"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] { puts $out [format "%7d  %s" $count $key] }
puts $out "# by place"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_place] { puts $out [format "%7d  %s" $count $key] }
puts $out "# 100 um bins with the most markers (lower-left corner in um)"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_bin] 0 39] { puts $out [format "%7d  %s" $count $key] }
puts $out "# [dict size $by_bin] bins hold markers"
close $out

# Boxes for the map: the die, each macro, each marker
set boxes [open $::env(MARKER_OUT).boxes w]
set die [$block getDieArea]
puts $boxes "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { puts $boxes "macro [inst_box $inst]" }
}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1
  puts $boxes "marker $layer $x0 $y0 $x1 $y1"
}
close $boxes
puts [exec cat $::env(MARKER_OUT)]
