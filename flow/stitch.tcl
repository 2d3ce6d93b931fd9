# Scan chains of xpic_tx, stitched by location
source [file join [file dirname [info script]] common.tcl]
read_stage global
set block [ord::get_db_block]

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_source [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]]
  if {![dict exists $scan_chain_clocks $clock]} { error "[$inst getName] is clocked from '$clock', which has no chain" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [um $x] [um $y]]
}

# Order one chain: down the west half of its strip and back up the east half, so that it starts and ends at the north edge
proc order_chain {members} {
  set xs [lsort -real [lmap member $members { lindex $member 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach member $members {
    if {[lindex $member 1] < $middle} { lappend down $member } else { lappend up $member }
  }
  set order [concat [lsort -real -decreasing -index 2 $down] [lsort -real -increasing -index 2 $up]]

  # Shift falling-edge flops first, so that no data passes two stages in one cycle
  set falling {}
  set rising {}
  foreach member $order {
    if {[regexp {n_\d+$} [[[lindex $member 0] getMaster] getName]]} { lappend falling $member } else { lappend rising $member }
  }
  set order [concat $falling $rising]

  # End on no synchronizer's first stage, because its capture of an asynchronous input would be shifted out
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match *first_q* [[lindex $order $last 0] getName]]} { incr last -1 }
  if {$last < 0} { error "a chain holds only synchronizer first stages" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  return [lmap member $order { lindex $member 0 }]
}

# Split each clock's flops into strips of equal count, west to east, one chain a strip
set chains {}
dict for {clock bits} $scan_chain_clocks {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $bits]
  set size [expr {double([llength $members]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $members [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
    lappend chains [lindex $bits $index] $clock [order_chain $strip]
  }
}

# Remove a driver that loads nothing any more, and the buffers behind it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || $driver eq ""} return
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch scan_in through SCD and Q to scan_out
foreach {bit clock order} $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_driver $old
  puts [format "chain %d on %-8s %5d flops from %s to %s" $bit $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

write_stage chains
