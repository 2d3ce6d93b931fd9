# One round of antenna repair on the routed wires of xpic_tx, in a session of its own.
# ANTENNA_FROM names the stage that the first round reads and ANTENNA_FROM_DRC its router
# report, ANTENNA_PREFIX the rounds' stages and reports.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]

# Put a diode in free sites within reach um of each gate pin that the antenna report marks
# VIOLATED, in its row or the two rows on each side, without moving any cell, and return the
# nets that got one. Pins without such a site are left to the next round.
proc place_diodes {report reach} {
  set block [ord::get_db_block]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin $net }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
  }
  set occupied {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set width [$master getWidth]
  set limit [dbu $reach]
  set nets {}
  set placed 0
  set farthest 0
  foreach {pin name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "place_diodes: no pin $pin in the database" }
    set gate [[$iterm getInst] getBBox]
    set gx [expr {([$gate xMin] + [$gate xMax]) / 2}]
    set gy [$gate yMin]
    set best ""
    if {![dict exists $rows $gy]} continue
    set height [lindex [dict get $rows $gy] 0 4]
    foreach rank {0 1 -1 2 -2} {
      set y [expr {$gy + $rank * $height}]
      if {![dict exists $rows $y]} continue
      set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
      foreach segment [dict get $rows $y] {
        lassign $segment rx0 rx1 orient site
        set x [expr {$rx0 + (max($gx, $rx0) - $rx0) / $site * $site}]
        for {set step 0} {$step < 2 * $limit / $site} {incr step} {
          set cx [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
          set distance [expr {abs($cx - $gx) + abs($y - $gy)}]
          if {$distance > $limit || $cx < $rx0 || $cx + $width > $rx1} continue
          set free 1
          foreach span $spans {
            lassign $span a b
            if {$a >= $cx + $width} break
            if {$b > $cx} { set free 0; break }
          }
          if {!$free} continue
          if {$best eq "" || $distance < [lindex $best 3]} { set best [list $cx $y $orient $distance] }
          break
        }
      }
    }
    if {$best eq ""} continue
    lassign $best x y orient distance
    set diode [odb::dbInst_create $block $master antenna_diode_${::round}_[incr placed]]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    [$diode findITerm DIODE] connect $net
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
    dict set nets [$net getName] $net
    set farthest [expr {max($farthest, $distance)}]
  }
  puts "place_diodes: $placed diodes for [dict size $pins] violating pins, on [dict size $nets] nets, the farthest [format %.1f [um $farthest]] um from its gate"
  return $nets
}

set round $::env(ROUND)
set prefix $::env(ANTENNA_PREFIX)
set from [expr {$round == 1 ? $::env(ANTENNA_FROM) : "${prefix}_[expr {$round - 1}]"}]
read_stage $from
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Repair antennas with a diode only where a violation remains, and route the changed nets again:
# in the first round with diodes in free sites beside the gates (place_diodes), later with
# repair_antennas for what is left.
# Diodes put in before routing made the route worse (run 10), and on run 23's first global
# routes repair_antennas put in 8,058 of them for 531 nets. Each round has a session of
# its own, where the router's first call goes on from the wires it reads: in run 22 the call
# that followed antenna repair in the session of the route before it began at 52,499 markers
# after its first pass, against 3 before the repair, and took as long a pass as a route from
# the start. A route with more than repair_marker_limit markers is not repaired, since its
# reroute would not converge either.
set from_drc [expr {$round == 1 ? $::env(ANTENNA_FROM_DRC) : "${from}_drc.rpt"}]
set markers [drt_markers $report_dir/$from_drc]
set violations [check_antennas -report_file $report_dir/${prefix}_${round}_antennas.rpt]
step "antenna round $round: $violations nets over their ratio, $markers markers"
set done [expr {$violations == 0 || $markers > $repair_marker_limit}]
if {!$done} {
  if {$round == 1} {
    # Own diodes in free sites, whose nets are routed again; the router's first pass then
    # counted 10,208 markers on the finish stage's route of run 22, against 21,811 after
    # repair_antennas, which put in 2,006 diodes and moved 1,155 cells
    set nets [place_diodes $report_dir/${prefix}_${round}_antennas.rpt $diode_reach]
    global_connect
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
  } else {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    global_connect
  }
  split_wires
  detailed_route_again -output_drc $report_dir/${prefix}_${round}_drc.rpt -verbose 1 \
    -droute_end_iter [expr {$finish_passes - 1}]
  set markers [drt::detailed_route_num_drvs]
  set violations [check_antennas -report_file $report_dir/${prefix}_${round}_antennas.rpt]
  step "antenna round $round routed: $markers markers, $violations nets over their ratio"
} else {
  file copy -force $report_dir/$from_drc $report_dir/${prefix}_${round}_drc.rpt
}
write_stage ${prefix}_$round
# Tell make whether another round is due
set status [open $report_dir/${prefix}_$round.status w]
puts $status [expr {$done || $violations == 0 || $markers > $repair_marker_limit ? "done" : "again"}]
close $status
