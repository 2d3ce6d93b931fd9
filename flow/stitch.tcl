# Scan chains of xpic_tx, stitched by location
source [file join [file dirname [info script]] common.tcl]
read_stage global
set block [ord::get_db_block]

# Move each table read-data register to its loads, and put a buffer in its place beside the
# macro's read pins. Global placement leaves the register at the outer end of its channel, where
# the read pins are, and its output then carries some 350 um of wire to the multiplier in the
# multiply cycle (run 15: -5.45 ns on global routes, a 0.39 pF load with a 5.7 ns slew). The read
# data leave the macro after the falling edge, so the half period up to the register has some
# 4.4 ns for the buffer and that wire; the macro's output drives at most 27.6 fF, so the buffer
# stands where the register stood. This runs before the chains are ordered, which then follow
# the registers' new places.
proc move_table_read_registers {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::table_read_buffer]
  if {$buffer_master eq "NULL"} { error "no master $::table_read_buffer" }
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if {![string match $::table_read_flops [$inst getName]]} continue
    set d [$inst findITerm D]
    set q [$inst findITerm Q]
    if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} {
      error "table read register [$inst getName] has no D or Q net"
    }
    set loads {}
    foreach iterm [[$q getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 0} { error "table read register [$inst getName] drives nothing" }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [$load getLocation] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    lassign [$inst getLocation] x y
    set tx [expr {round($sx / [llength $loads])}]
    set ty [expr {round($sy / [llength $loads])}]

    set name "table_read_buffer_$moved"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set data [$d getNet]
    $d disconnect
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $net
    $d connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $inst setLocation $tx $ty
    set distance [expr {$distance + [um [expr {abs($tx - $x) + abs($ty - $y)}]]}]
    incr moved
  }
  if {$moved == 0} { error "no table read register matches $::table_read_flops" }
  puts [format "table read registers: %d moved to their loads, %.0f um on average, a %s in each one's place" \
    $moved [expr {$distance / $moved}] $::table_read_buffer]
}
move_table_read_registers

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
