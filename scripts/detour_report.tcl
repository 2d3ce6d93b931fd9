# Routed length against span for every signal net of a routed database: how many nets go
# the long way, and which ones pass through the edge gaps between the ring and the core edge.
# DETOUR_DB: the routed database, DETOUR_OUT: the report.
source [file join [file dirname [info script]] .. flow common.tcl]
foreach name {DETOUR_DB DETOUR_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL detour_report: $name is not set"; exit 1 }
}
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set gaps [edge_gaps]

# Span: half-perimeter of the pin boxes. Length: the sum of the wire's segments.
set rows {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  incr nets
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  # Wire length inside the edge gaps, from the wire's segments
  set in_gap 0.0
  set length 0.0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} { set last {}; continue }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {$length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        set mx [um [expr {($x0 + $x1) / 2}]]
        set my [um [expr {($y0 + $y1) / 2}]]
        foreach gap $gaps {
          lassign $gap gx0 gy0 gx1 gy1
          if {$mx >= $gx0 && $mx <= $gx1 && $my >= $gy0 && $my <= $gy1} {
            set in_gap [expr {$in_gap + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
            break
          }
        }
      }
      set last $point
    }
  }
  lappend rows [list [$net getName] $span $length $in_gap]
}

# Summary by ratio, then the nets with the most extra wire
set out [open $::env(DETOUR_OUT) w]
puts $out "# detour report of $::env(DETOUR_DB): $nets routed signal nets"
foreach {ratio floor} {1.5 100 2.0 100 3.0 100} {
  set count 0
  set extra 0.0
  foreach row $rows {
    lassign $row name span length in_gap
    if {$length > $ratio * max($span, 1.0) && $length - $span > $floor} { incr count; set extra [expr {$extra + $length - $span}] }
  }
  puts $out [format "nets over %.1f times their span and %d um longer: %d, %.0f um of extra wire" $ratio $floor $count $extra]
}
set gap_nets 0
set gap_wire 0.0
foreach row $rows {
  if {[lindex $row 3] > 50.0} { incr gap_nets; set gap_wire [expr {$gap_wire + [lindex $row 3]}] }
}
puts $out [format "nets with over 50 um of wire in the edge gaps: %d, %.0f um there" $gap_nets $gap_wire]
set total [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
set spans [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
puts $out [format "wire %.0f um against a span sum of %.0f um" $total $spans]
puts $out [format "%-60s %10s %10s %10s" net span_um length_um gap_um]
foreach row [lrange [lsort -real -decreasing -command {apply {{a b} { expr {([lindex $a 2] - [lindex $a 1]) < ([lindex $b 2] - [lindex $b 1]) ? -1 : 1} }}} $rows] 0 59] {
  puts $out [format "%-60s %10.1f %10.1f %10.1f" {*}$row]
}
close $out
puts [exec head -8 $::env(DETOUR_OUT)]
