# Timing room for the index rounding ECO
source [file join [file dirname [info script]] .. flow common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set failed 0

# Cells that the ECO stage puts in series between an output of the adder and an index net, one
# list a chain: master, input pin, output pin, and the other pins that the ECO connects to the
# output. The carries into index bits 5 and 7 start either at the ones of the four low index bits
# or at the rounding bit, and the top carry reaches the clamp of every lower bit and the OR of
# bit 7. A sum bit passes its flip and its clamp.
set rounding_chains {
  ones {
    {and4_1 A X {and2_1 B}}
    {and3_1 B X {and2_1 A xor2_1 B}}
    {and3_1 A X {a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 or2_4 B}}
    {a21o_4 A1 X {}}
  }
  round {
    {xor2_1 B X {xor2_1 B and2_1 A and3_1 A and4_1 A and2_1 A}}
    {and3_1 A X {and2_1 A xor2_1 B}}
    {and3_1 A X {a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 a21o_4 A1 or2_4 B}}
    {a21o_4 A1 X {}}
  }
  sum {
    {xor2_1 A X {}}
    {a21o_4 B1 X {}}
  }
}
if {[info exists ::env(ECO_ROOM_SETTINGS)]} {
  puts "eco_room: settings from $::env(ECO_ROOM_SETTINGS)"
  source $::env(ECO_ROOM_SETTINGS)
}

# Read the stage with its slow-corner SPEF, or else with parasitics estimated from placement
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "eco_room: FAIL no database $database"
  exit 1
}
puts "eco_room: reading $database"
read_db $database
read_corner_libs [list $setup_corner]
set_wire_parasitics
set ::clock_tree_built [expr {$stage in {cts grouted routed repaired final}}]
set spef $build_dir/${stage}_$setup_corner.spef
if {[file exists $spef]} {
  puts "eco_room: parasitics from $spef"
  read_mode func [list read_spef -corner $setup_corner $spef]
} else {
  puts "eco_room: no $spef, parasitics estimated from placement"
  read_mode func {estimate_parasitics -placement}
}
puts "eco_room: functional mode at $setup_corner, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Find the index instances by their square registers
set owners {}
foreach cell [get_cells -quiet *u_index.square_*] {
  if {[regexp {^(.*u_index)\.square_[iq]_q} [get_full_name $cell] -> owner]} { dict set owners $owner 1 }
}
set owners [lsort [dict keys $owners]]
puts "eco_room: [llength $owners] index instances: [join $owners {, }]"
if {[llength $owners] != 4} {
  puts "eco_room: FAIL [llength $owners] of 4 index instances found by their square registers"
  exit 1
}

# Take the worst setup path from each instance's squares, and the endpoints they reach
set worst {}
foreach owner $owners {
  set paths [find_timing_paths -from [get_pins $owner.square_*/CLK] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL $owner: no timed path from its squares"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_property $path endpoint]
  set net [lindex [get_nets -of_objects $endpoint] 0]
  dict set worst $owner [list [get_property $path slack] [get_full_name $endpoint] [llength $paths] \
    [get_full_name $net] [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
}

# Build each chain in memory beside the worst endpoint, driven by the net at its data pin, and
# take the delay from its input to the clamp's output. The clamp drives as much as that net
# carries and every other cell the pins listed for it. The database is never written.
set number 0
proc chain_delay {links source load} {
  set block [ord::get_db_block]
  set driver [lindex [get_pins -of_objects [get_nets $source] -filter "direction == output"] 0]
  set place [[[sta::sta_to_db_pin $driver] getInst] getLocation]
  set net [[sta::sta_to_db_pin $driver] getNet]
  set first ""
  foreach link $links {
    lassign $link master input output others
    set name eco_room_cell[incr ::number]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    [$inst findITerm $input] connect $net
    if {$first eq ""} { set first $name/$input }
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    set cap 0.0
    foreach {other pin} $others {
      set cap [expr {$cap + [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__$other/$pin] 0] capacitance]}]
    }
    set last $name/$output
    if {$cap > 0} { set_load $cap [get_nets ${name}_out] }
  }
  set_load $load [get_nets [$net getName]]
  set start [expr {max([get_property [get_pins $first] arrival_max_rise], [get_property [get_pins $first] arrival_max_fall])}]
  set end [expr {max([get_property [get_pins $last] arrival_max_rise], [get_property [get_pins $last] arrival_max_fall])}]
  return [expr {$end - $start}]
}

# Judge each instance: its worst slack must cover the longest chain
set rows {}
foreach owner $owners {
  if {![dict exists $worst $owner]} continue
  lassign [dict get $worst $owner] slack endpoint count source load
  set added 0.0
  set longest ""
  set delays {}
  foreach {name links} $rounding_chains {
    set delay [chain_delay $links $source $load]
    lappend delays [format "%s %.3f" $name $delay]
    if {$delay > $added} {
      set added $delay
      set longest $name
    }
  }
  puts [format "eco_room: %s chains from %s (%.4f pF): %s ns" $owner $source $load [join $delays ", "]]
  lappend rows [list $owner $slack $added [expr {$slack - $added}] $longest $endpoint $count]
}
puts [format "%-24s %8s %8s %8s %-6s %s" instance slack_ns added_ns margin chain "worst endpoint (endpoints)"]
foreach row $rows {
  puts [format "%-24s %8.3f %8.3f %8.3f %-6s %s (%d)" {*}$row]
}
foreach row $rows {
  lassign $row owner slack added margin longest
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%s %s: %.3f ns against at least %.3f ns, the worst setup slack from its squares against the delay of the %s chain, margin %.3f ns" \
    $verdict $owner $slack $added $longest $margin]
}

# Close with the verdict
if {$failed} {
  puts "ECO ROOM FAILED at $stage: $failed items"
  puts "END eco_room: $failed failed"
  exit 1
}
puts "ECO ROOM PASSED at $stage"
puts "END eco_room: 0 failed"
