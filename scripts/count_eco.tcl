# ECO cell count against the base database
source [file join [file dirname [info script]] .. flow settings.tcl]
set cells_added_limit $eco_cells_added_limit
set cells_moved_limit $eco_cells_moved_limit
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set failures 0

proc verdict {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} { incr ::failures }
}

# Read both databases
foreach {kind variable} {base BASE_DB eco ECO_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $kind database: $variable names no file"
    exit 1
  }
  set database($kind) [odb::dbDatabase_create]
  puts "count_eco: reading the $kind database $::env($variable)"
  odb::read_db $database($kind) $::env($variable)
  set blocks($kind) [[$database($kind) getChip] getBlock]
}

# Apply a deliberate change to the ECO database when a test asks for one
if {[info exists ::env(ECO_AMEND)]} {
  puts "count_eco: amending the ECO database with $::env(ECO_AMEND)"
  set block $blocks(eco)
  source $::env(ECO_AMEND)
}

# Record each base cell's master and place, fill apart
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}
set places {}
set fill_base 0
foreach inst [$blocks(base) getInsts] {
  if {[is_fill $inst]} {
    incr fill_base
    continue
  }
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Compare the ECO's cells with them
set added {}
set moved {}
set resized {}
set fill_eco 0
foreach inst [$blocks(eco) getInsts] {
  if {[is_fill $inst]} {
    incr fill_eco
    continue
  }
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $places $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  dict unset places $name
}
set removed [dict keys $places]

# Print the changes and judge them
foreach name $added { puts "count_eco: added $name" }
foreach name $moved { puts "count_eco: moved $name" }
foreach name $resized { puts "count_eco: resized $name" }
foreach name $removed { puts "count_eco: removed $name" }
puts "count_eco: fill cells $fill_base in the base, $fill_eco in the ECO"
verdict "cells added" [expr {[llength $added] <= $cells_added_limit}] "[llength $added] cells against at most $cells_added_limit cells"
verdict "cells moved" [expr {[llength $moved] <= $cells_moved_limit}] "[llength $moved] cells against at most $cells_moved_limit cells"
verdict "cells removed" [expr {[llength $removed] == 0}] "[llength $removed] cells against at most 0 cells"

# The macros are frozen, whatever else moves
set moved_macros [lmap name $moved { expr {[[[$blocks(eco) findInst $name] getMaster] isBlock] ? $name : [continue]} }]
verdict macros [expr {![llength $moved_macros]}] \
  "[llength $moved_macros] moved[expr {[llength $moved_macros] ? ": [join $moved_macros {, }]" : ""}]"

# Every added diode stands beside a gate pin of its net: the nearest input pin of another cell
# on the net, from the diode's centre, no farther than diode_reach
set diode_reach 10.0
set far_diodes 0
set diodes 0
foreach name $added {
  set inst [$blocks(eco) findInst $name]
  set master [$inst getMaster]
  if {![string match *diode* [$master getName]]} continue
  incr diodes
  set iterm [$inst findITerm DIODE]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    puts "count_eco: diode $name is on no net"
    incr far_diodes
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
    if {[string match *diode* [[[$other getInst] getMaster] getName]]} continue
    lassign [$other getAvgXY] ok px py
    if {!$ok} continue
    set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double([$blocks(eco) getDbUnitsPerMicron])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  if {$nearest eq ""} {
    puts "count_eco: diode $name has no gate pin on [$net getName]"
    incr far_diodes
    continue
  }
  lassign $nearest distance pin
  puts [format "count_eco: diode %s is %.2f um from %s" $name $distance $pin]
  if {$distance > $diode_reach} { incr far_diodes }
}
verdict "diodes beside their gates" [expr {$far_diodes == 0}] "$far_diodes of $diodes added diodes farther than $diode_reach um from a gate pin of their net"
puts "count_eco: [llength $resized] cells resized"

if {$failures} {
  puts "count_eco: $failures checks failed"
  puts "END count_eco: $failures failed"
  exit 1
}
puts "count_eco: every check passed"
puts "END count_eco: 0 failed"
