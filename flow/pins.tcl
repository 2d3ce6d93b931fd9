# Pin placement of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set channels {}
foreach channel [macro_channels] {
  dict set channels [lindex $channel 0] [lindex $channel 2]
}

# Check that the order names every port once
set listed {}
set groups [read_pin_order $pin_order_file]
foreach group $groups {
  foreach pin [lindex $group 3] {
    if {[$block findBTerm $pin] eq "NULL"} { error "pin order names $pin, which is no port" }
    if {[dict exists $listed $pin]} { error "pin order names $pin twice" }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} { error "pin order leaves out [$bterm getName]" }
}

# Place each group on the tracks of its layer, two tracks apart, centred on its channel
foreach group $groups {
  lassign $group edge channel layer pins
  lassign [dict get $channels $channel] cx0 cy0 cx1 cy1
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set pitch [um [lindex [$grid getGridPatternX 0] 2]]
    set centre [expr {($cx0 + $cx1) / 2}]
    set size [list 0.3 $pin_depth]
  } else {
    set origin [um [lindex [$grid getGridPatternY 0] 0]]
    set pitch [um [lindex [$grid getGridPatternY 0] 2]]
    set centre [expr {($cy0 + $cy1) / 2}]
    set size [list $pin_depth 0.3]
  }
  set step [expr {2 * $pitch}]
  set first [expr {$centre - $step * ([llength $pins] - 1) / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $step}]
    switch $edge {
      north { set location [list $along [expr {[um [$die yMax]] - $pin_depth / 2}]] }
      south { set location [list $along [expr {[um [$die yMin]] + $pin_depth / 2}]] }
      west { set location [list [expr {[um [$die xMin]] + $pin_depth / 2}] $along] }
      east { set location [list [expr {[um [$die xMax]] - $pin_depth / 2}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "%-6s %-24s %-5s %3d pins from %.2f to %.2f" $edge $channel $layer [llength $pins] $first [expr {$first + ($index - 1) * $step}]]
}

write_stage pins
