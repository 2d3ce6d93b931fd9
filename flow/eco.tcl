# Index rounding ECO of xpic_tx
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] wires.tcl]
set base_dir [file normalize $::env(BASE_BUILD_DIR)]
read_db $base_dir/final.odb
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set db [ord::get_db]
set block [ord::get_db_block]
set ones [expr {(1 << 128) - 1}]
set functions {}
set eco_cells {}
set eco_nets {}
set rerouted {}
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# Fill taken out round the new cells, in um
set fill_margin 30
# The router runs once in this session, because a second call works from its own copy of the
# first route's wires and starts again with thousands of markers (run 18's trial on run 17's
# route: 6,716 after its first pass, against 1,850 before it). On a converged base route it goes
# on until no marker is left or for finish_passes passes, whose later passes rip up and repair
# any net in a marker. On a base route that did not converge, its later passes rework every net
# in a marker, base nets too. Run 18's trial on run 17's route took 33 minutes for seven passes
# to 1,850 markers (base route: 1,805), and the eighth had not ended after ten minutes, so
# there it stops after seven.
# The base revision's last route is that of its last antenna round after the repair after
# routing; the routed stage's report (route_drc.rpt) is from before that repair.
set base_report $base_dir/reports/repaired_antenna_drc.rpt
if {![file exists $base_report]} {
  puts "eco: ERROR no detailed-routing report of the base revision at $base_report"
  exit 1
}
set base_marker_keys {}
set base_markers 0
foreach marker [read_markers $base_report] {
  dict set base_marker_keys [lindex $marker 0] 1
  incr base_markers
}
set eco_route_passes [expr {$base_markers > 0 ? 7 : $finish_passes}]
puts "eco: the base route left $base_markers markers, so at most $eco_route_passes passes of the router"
# Farthest that a diode may stand from the gate pin that it protects, in um
set diode_reach 10.0

# Output functions of a cell master as Tcl expressions over the array v, empty for a register
proc cell_functions {master} {
  if {[dict exists $::functions $master]} { return [dict get $::functions $master] }
  set result {}
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne ""} {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] ne "output"} continue
      set function [$port function]
      if {$function eq "" || [regexp {\mIQN?\M} $function]} {
        set result {}
        break
      }
      set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
      set expression [regsub -all {\m1\M} [string map {! ~ * & + |} $expression] {$::ones}]
      lappend result [get_property $port name] $expression
    }
  }
  dict set ::functions $master $result
  return $result
}

# Value of a net that a tie cell drives, empty for any other net
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getInst] getMaster] ne [$::db findMaster $::tie_master]} continue
    return [expr {[[$iterm getMTerm] getName] eq "HI" ? $::ones : 0}]
  }
  return ""
}

# Simulate the logic that depends on the given nets alone, 128 patterns in parallel
proc cone_signatures {sources} {
  set signature $sources
  set queue [dict keys $sources]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs [cell_functions [[$inst getMaster] getName]]
      if {$outputs eq {}} continue
      array unset v
      set ready 1
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set input [$pin getNet]
        set value [expr {$input eq "NULL" ? "" : [dict exists $signature $input] ? [dict get $signature $input] : [tie_value $input]}]
        if {$value eq ""} {
          set ready 0
          break
        }
        set v([[$pin getMTerm] getName]) $value
      }
      if {!$ready} continue
      foreach {pin expression} $outputs {
        set output [[$inst findITerm $pin] getNet]
        if {$output eq "NULL" || [dict exists $signature $output]} continue
        dict set signature $output [expr "($expression) & \$::ones"]
        lappend queue $output
      }
    }
  }
  return $signature
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Nets that carry a function, as pairs of net and polarity
proc nets_with {signatures target} {
  set found {}
  set inverse [expr {~$target & $::ones}]
  dict for {net value} $signatures {
    if {$value == $target} { lappend found $net 1 }
    if {$value == $inverse} { lappend found $net 0 }
  }
  return $found
}

# Stop on a name that the database already holds
proc check_name {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    puts "eco: ERROR the name $name is taken"
    exit 1
  }
}

# Add a cell beside the index logic, connected pin by pin
proc add_cell {master name connections} {
  check_name $name
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  check_name $name
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

# Bit patterns of a function of the square values, one bit for each of the 128 pairs
proc pattern_of {body} {
  set pattern 0
  for {set j 0} {$j < 128} {incr j} {
    set i [lindex $::values_i $j]
    set q [lindex $::values_q $j]
    set pattern [expr "\$pattern | ((($body) & 1) << \$j)"]
  }
  return $pattern
}

# Legalize the given cells alone, with every other cell locked where it stands
proc legalize {cells {window ""}} {
  if {$window eq ""} { set window $::eco_window }
  set statuses {}
  foreach inst [$::block getInsts] {
    if {$inst in $cells} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  set failed [catch {detailed_placement -max_displacement $window}]
  set_placement_padding -masters $::tie_master -left 0 -right 0
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  return [expr {!$failed}]
}

# Take out the fill that overlaps any of the given boxes in um, so that new cells find free sites
proc clear_fill {boxes} {
  set cleared 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} continue
    lassign [inst_box $inst] fx0 fy0 fx1 fy1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$fx1 <= $x0 || $fx0 >= $x1 || $fy1 <= $y0 || $fy0 >= $y1} continue
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
  return $cleared
}

# Generate and propagate terms of a span of bits of the squares, in groups of three so that
# the depth grows with the logarithm of the span
proc span_terms {bits square_i square_q prefix} {
  set terms {}
  foreach k $bits {
    set a [dict get $square_i $k]
    set b [dict get $square_q $k]
    set generate [add_net ${prefix}_generate${k}_$k]
    add_cell and2_1 ${prefix}_generate_and$k [list A $a B $b X $generate]
    set propagate [add_net ${prefix}_propagate${k}_$k]
    add_cell or2_1 ${prefix}_propagate_or$k [list A $a B $b X $propagate]
    lappend terms [list $k $k $generate $propagate]
    lappend ::rerouted $a $b
  }
  while {[llength $terms] > 1} {
    set joined {}
    foreach {low middle high} $terms {
      set group [lsearch -all -inline -not [list $low $middle $high] {}]
      if {[llength $group] == 1} {
        lappend joined $low
        continue
      }
      set first [lindex $group 0 0]
      set last [lindex $group end 1]
      lassign [lindex $group 0] - - generate propagate
      set propagates [list $propagate]
      foreach term [lrange $group 1 end] {
        lassign $term - top upper_generate upper_propagate
        set next [add_net ${prefix}_generate${first}_$top]
        add_cell a21o_1 ${prefix}_generate_join${first}_$top [list A1 $upper_propagate A2 $generate B1 $upper_generate X $next]
        set generate $next
        lappend propagates $upper_propagate
      }
      set propagate [add_net ${prefix}_propagate${first}_$last]
      set connections {}
      foreach pin {A B C} input $propagates {
        if {$input ne ""} { lappend connections $pin $input }
      }
      add_cell and[llength $propagates]_1 ${prefix}_propagate_and${first}_$last [concat $connections X $propagate]
      lappend joined [list $first $last $generate $propagate]
    }
    set terms $joined
  }
  return [lrange [lindex $terms 0] 2 3]
}

# Net of the true value, through an inverter where the found net is inverted
proc true_net {found name} {
  lassign $found net polarity
  lappend ::rerouted $net
  if {$polarity} { return $net }
  set inverse [add_net $name]
  add_cell inv_1 ${name}_invert [list A $net Y $inverse]
  return $inverse
}

# Gate pins that an antenna report marks as over their ratio. A pin line names the instance,
# pin and master, and a ratio line below it is marked VIOLATED, or by a star in older
# releases, where the ratio is exceeded.
proc violating_pins {file} {
  set report [open $file]
  set pins {}
  set current ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {(\S+)/(\S+)\s+\((sky130_\S+)\)} $line -> name pin master] ||
        [regexp {^\s+(\S+)\s+\((sky130_\S+)\)\s+(\S+)\s*$} $line -> name master pin]} {
      set current ""
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
      if {$inst ne "NULL"} { set current [$inst findITerm $pin] }
      if {$current eq "" || $current eq "NULL"} {
        puts "eco: ERROR antenna report names an unknown pin $name/$pin"
        exit 1
      }
    }
    if {$current ne "" && [regexp {VIOLATED|\d\*} $line] && $current ni $pins} { lappend pins $current }
  }
  close $report
  return $pins
}

# Run the detailed router. The markers of the base route are dropped first, because it reads
# them back from the database and reports them again with its own.
proc detailed_passes {} {
  split_wires
  set category [$::block findMarkerCategory DRC]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  detailed_route_again -output_drc $::report_dir/eco_route_drc.rpt -droute_end_iter [expr {$::eco_route_passes - 1}] -verbose 1
  set inherited 0
  set markers [read_markers $::report_dir/eco_route_drc.rpt]
  foreach marker $markers {
    if {[dict exists $::base_marker_keys [lindex $marker 0]]} { incr inherited }
  }
  puts "eco: [llength $markers] markers after the ECO's route, $inherited of them as the base route left them"
  return $markers
}

# Occupied stretches of the rows within reach of the given points, {x y} in dbu: a dict from a
# row's lower edge to its segments and to the stretches taken by placed cells. A tie cell takes
# one site more on each side, as the legalizer's padding gives it.
proc row_occupancy {points reach} {
  set ::rows_at {}
  set ::taken_at {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set near 0
    foreach point $points {
      lassign $point x y
      if {[$box yMax] >= $y - $reach && [$box yMin] <= $y + $reach && [$box xMax] >= $x - $reach && [$box xMin] <= $x + $reach} { set near 1 }
    }
    if {!$near} continue
    set ::row_height [$box dy]
    dict lappend ::rows_at [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set ::taken_at [$box yMin] {}
  }
  if {![dict size $::rows_at]} { return 0 }
  set pad [[[lindex [$::block getRows] 0] getSite] getWidth]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set extra [expr {[[$inst getMaster] getName] eq $::tie_master ? $pad : 0}]
    dict for {y segments} $::rows_at {
      if {[$box yMin] < $y + $::row_height && [$box yMax] > $y} {
        occupy $y [expr {[$box xMin] - $extra}] [expr {[$box xMax] + $extra}]
      }
    }
  }
  return [dict size $::rows_at]
}

proc occupy {y x0 x1} {
  if {[dict exists $::taken_at $y]} { dict lappend ::taken_at $y [list $x0 $x1] }
}

# The free place for a cell of the given master nearest the point {x y} in dbu, within reach:
# its corner, orientation and distance from the point, or an empty list
proc free_site_near {x y master reach} {
  set width [$master getWidth]
  set best ""
  dict for {row_y segments} $::rows_at {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set taken [lsort -integer -index 0 [dict get $::taken_at $row_y]]
    foreach segment $segments {
      lassign $segment sx0 sx1 site orient
      # Walk the free gaps of the segment
      set free_from $sx0
      foreach stretch [concat $taken [list [list $sx1 $sx1]]] {
        lassign $stretch t0 t1
        set gap_end [expr {min($t0, $sx1)}]
        if {$gap_end - $free_from >= $width} {
          set low [expr {$sx0 + (($free_from - $sx0 + $site - 1) / $site) * $site}]
          set high [expr {$sx0 + (($gap_end - $width - $sx0) / $site) * $site}]
          if {$high >= $low} {
            set want [expr {$sx0 + round(double($x - $width / 2 - $sx0) / $site) * $site}]
            set px [expr {min(max($want, $low), $high)}]
            set distance [expr {abs($px + $width / 2 - $x) + $dy}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 3])} {
              set best [list $px $row_y $orient $distance]
            }
          }
        }
        set free_from [expr {max($free_from, $t1)}]
      }
    }
  }
  return $best
}

# Find the four index instances by their square registers
set squares {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_index)\.square_([iq])_q\\\[(\d+)\\\]} [$inst getName] -> owner part bit]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  dict set squares $owner $part $bit [$output getNet]
}
puts "eco: [dict size $squares] index instances: [join [dict keys $squares] {, }]"
if {[dict size $squares] != 4} {
  puts "eco: ERROR expected 4 index instances"
  exit 1
}

# Choose 128 pairs of square values. A quarter are random. The rest put the squared magnitude
# next to a half step, next to one where the index bits below some bit are all set, or in
# the last entry, where the rounding carries far or is clamped, which random values seldom do.
expr {srand(20)}
set pairs_i {}
set pairs_q {}
set square_max [expr {(1 << 22) - 1}]
for {set j 0} {$j < 128} {incr j} {
  set k [expr {int(rand() * 256)}]
  set near [expr {32768 * $k + 16384 + int(rand() * 4) - 2}]
  switch [expr {$j % 4}] {
    0 { set power [expr {int(rand() * (2 * $square_max))}] }
    1 { set power $near }
    2 { set power [expr {$near | (((1 << int(rand() * 9)) - 1) << 15)}] }
    3 { set power [expr {255 * 32768 + int(rand() * 32767)}] }
  }
  set power [expr {min(max($power, 0), 2 * $square_max)}]
  set low [expr {max(0, $power - $square_max)}]
  set value [expr {$low + int(rand() * (min($power, $square_max) - $low + 1))}]
  lappend pairs_i $value
  lappend pairs_q [expr {$power - $value}]
}

# Give each square register bit its pattern, keeping only the bits that have a register
set targets {}
set places {}
dict for {owner parts} $squares {
  set mask_i 0
  set mask_q 0
  dict for {bit net} [dict get $parts i] { set mask_i [expr {$mask_i | (1 << $bit)}] }
  dict for {bit net} [dict get $parts q] { set mask_q [expr {$mask_q | (1 << $bit)}] }
  set values_i [lmap value $pairs_i { expr {$value & $mask_i} }]
  set values_q [lmap value $pairs_q { expr {$value & $mask_q} }]
  set sources {}
  dict for {bit net} [dict get $parts i] { dict set sources $net [pattern_of "\$i >> $bit"] }
  dict for {bit net} [dict get $parts q] { dict set sources $net [pattern_of "\$q >> $bit"] }

  # Compute the index bits, truncated and rounded, the carries below bit 15, and the generate
  # and propagate terms of the bits from k to 13
  set index_patterns {}
  set rounded_patterns {}
  for {set b 0} {$b < 8} {incr b} {
    lappend index_patterns [pattern_of "(\$i + \$q) >> (15 + $b)"]
    lappend rounded_patterns [pattern_of "min(((\$i + \$q) + 16384) >> 15, 255) >> $b"]
  }
  set carry_patterns [list 0]
  set generate_patterns [list 0]
  set propagate_patterns [list 0]
  for {set k 1} {$k <= 14} {incr k} {
    set low_mask [expr {(1 << $k) - 1}]
    lappend carry_patterns [pattern_of "((\$i & $low_mask) + (\$q & $low_mask)) >> $k"]
    set span_mask [expr {(1 << (14 - $k)) - 1}]
    lappend generate_patterns [pattern_of "(((\$i >> $k) & $span_mask) + ((\$q >> $k) & $span_mask)) >> (14 - $k)"]
    lappend propagate_patterns [pattern_of "(((\$i ^ \$q) >> $k) & $span_mask) == $span_mask"]
  }
  set signatures [cone_signatures $sources]
  puts "eco: $owner has [dict size $signatures] nets that depend on its squares alone"

  # Find the nets of each index bit that no other net of that bit drives
  set roots {}
  for {set b 0} {$b < 8} {incr b} {
    set matches [nets_with $signatures [lindex $index_patterns $b]]
    set matched [dict keys $matches]
    foreach {net polarity} $matches {
      set driver [driver_of $net]
      set inner 0
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] in $matched} { set inner 1 }
      }
      if {!$inner} { dict lappend roots $b [list $net $polarity] }
    }
    if {![dict exists $roots $b]} {
      puts "eco: ERROR no net of $owner carries index bit $b"
      exit 1
    }

    # Refuse a root that the adder reads back, since its new value would reach other bits
    foreach entry [dict get $roots $b] {
      foreach pin [[lindex $entry 0] getITerms] {
        if {![$pin isInputSignal]} continue
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [dict exists $signatures [$output getNet]] && [$output getNet] ni $matched} {
            puts "eco: ERROR index bit $b of $owner feeds [[$pin getInst] getName] inside the adder"
            exit 1
          }
        }
      }
    }
  }

  # Take the carry into bit 14 from the adder, or join a lower carry to the adder's generate
  # and propagate terms of the bits above it. Ripple from the highest carry found otherwise.
  set carry {}
  set ripple {}
  for {set k 14} {$k >= 1 && $carry eq {}} {incr k -1} {
    set carries [nets_with $signatures [lindex $carry_patterns $k]]
    if {![llength $carries]} continue
    if {$k == 14} {
      set carry [list 14 [lrange $carries 0 1] {} {}]
      break
    }
    set generates [lrange [nets_with $signatures [lindex $generate_patterns $k]] 0 1]
    set propagates [lrange [nets_with $signatures [lindex $propagate_patterns $k]] 0 1]
    if {[llength $generates] && [llength $propagates]} {
      set carry [list $k [lrange $carries 0 1] $generates $propagates]
    } elseif {$ripple eq {}} {
      set ripple [list $k [lrange $carries 0 1] {} {}]
    }
  }
  if {$carry eq {}} {
    set carry [expr {$ripple eq {} ? [list 0 {} {} {}] : $ripple}]
  }
  dict set targets $owner [list $roots $carry $sources $rounded_patterns $index_patterns]
  lassign $carry low - generates propagates
  puts "eco: $owner index roots [join [lmap {b list} $roots { expr {"$b:[llength $list]"} }] { }],\
    carry into bit $low [expr {[llength $generates] ? "with" : "without"}] the adder's terms of the bits above it"
}

# Open incremental global routing before the netlist changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
# Same layer adjustments as the base revision's global routing
set route_adjustments {met1 0.3 met2 0.2 met3 0.05 met4 0.0}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
step "global_route -start_incremental"
global_route -start_incremental -allow_congestion

set old_drivers {}
set instance_cells {}

# Patch each instance. The old driver of an index net now feeds the rounding logic, which
# drives the net again in the net's own polarity.
foreach {owner target} $targets {
  lassign $target roots carry
  regsub -all {[^A-Za-z0-9]+} $owner _ prefix
  set prefix eco_[string trim $prefix _]
  set square_i [dict get $squares $owner i]
  set square_q [dict get $squares $owner q]
  set drivers {}
  set first_cell [llength $eco_cells]

  # Move each root net's driver onto a net of its own
  set index_true {}
  set sums {}
  foreach b [lsort -integer [dict keys $roots]] {
    set copy 0
    foreach entry [dict get $roots $b] {
      lassign $entry net polarity
      set driver [driver_of $net]
      lappend drivers [$driver getInst]
      set sum [add_net ${prefix}_sum${b}_$copy]
      $driver disconnect
      $driver connect $sum
      lappend sums $b $net $sum
      dict lappend old_drivers $owner [list $b $sum $polarity]
      lappend rerouted $net
      if {$copy == 0} {
        if {$polarity} {
          dict set index_true $b $sum
        } else {
          dict set index_true $b [add_net ${prefix}_index$b]
          add_cell inv_1 ${prefix}_index_invert$b [list A $sum Y [dict get $index_true $b]]
        }
      }
      incr copy
    }
  }

  # Form the carry into bit 14 from the carry found and the generate and propagate terms of
  # the bits above it, building the terms from the squares where the adder lacks them. A
  # span of up to three bits ripples instead.
  lassign $carry low found_carry found_generate found_propagate
  if {$low == 0} {
    set carry_net [add_net ${prefix}_carry1]
    add_cell and2_1 ${prefix}_carry_and [list A [dict get $square_i 0] B [dict get $square_q 0] X $carry_net]
    lappend rerouted [dict get $square_i 0] [dict get $square_q 0]
    set low 1
  } else {
    set carry_net [true_net $found_carry ${prefix}_carry$low]
  }
  set bits {}
  for {set k $low} {$k < 14} {incr k} {
    lappend bits $k
  }
  if {[llength $bits] <= 3 && $found_generate eq {}} {
    foreach k $bits {
      set next [add_net ${prefix}_carry[expr {$k + 1}]]
      add_cell maj3_1 ${prefix}_carry_maj$k [list A [dict get $square_i $k] B [dict get $square_q $k] C $carry_net X $next]
      lappend rerouted [dict get $square_i $k] [dict get $square_q $k]
      set carry_net $next
    }
  } elseif {[llength $bits]} {
    if {$found_generate ne {} && $found_propagate ne {}} {
      set generate [true_net $found_generate ${prefix}_generate$low]
      set propagate [true_net $found_propagate ${prefix}_propagate$low]
    } else {
      lassign [span_terms $bits $square_i $square_q $prefix] generate propagate
    }
    set next [add_net ${prefix}_carry14]
    add_cell a21o_1 ${prefix}_carry_lookahead [list A1 $propagate A2 $carry_net B1 $generate X $next]
    set carry_net $next
  }

  # Round up when bit 14 is set: the carry into index bit b is the rounding bit with every
  # index bit below b set
  # Two xor2 cells rather than one xor3: an xor3_2 is 20 sites wide, and the widest free
  # stretch within reach of u_predistort_v.u_index, fill taken out, was 14 (run 18)
  set round_half [add_net ${prefix}_round_half]
  add_cell xor2_1 ${prefix}_round_xor_half [list A [dict get $square_i 14] B [dict get $square_q 14] X $round_half]
  set round [add_net ${prefix}_round]
  add_cell xor2_1 ${prefix}_round_xor [list A $round_half B $carry_net X $round]
  lappend rerouted [dict get $square_i 14] [dict get $square_q 14]
  set ones4 [add_net ${prefix}_ones4]
  add_cell and4_1 ${prefix}_ones4_and [list A [dict get $index_true 0] B [dict get $index_true 1] C [dict get $index_true 2] D [dict get $index_true 3] X $ones4]
  set carries [list $round]
  foreach {b master inputs} [list 1 and2_1 {round 0} 2 and3_1 {round 0 1} 3 and4_1 {round 0 1 2} 4 and2_1 {round ones4} \
    5 and3_1 {round ones4 4} 6 and2_1 {carry5 5} 7 and3_1 {carry5 5 6}] {
    set connections {}
    foreach pin {A B C D} input $inputs {
      if {$input eq ""} continue
      switch $input {
        round { set input_net $round }
        ones4 { set input_net $ones4 }
        carry5 { set input_net [lindex $carries 5] }
        default { set input_net [dict get $index_true $input] }
      }
      lappend connections $pin $input_net
    }
    lappend carries [add_net ${prefix}_carry_index$b]
    add_cell $master ${prefix}_carry_index_and$b [concat $connections X [lindex $carries end]]
  }

  # Clamp at entry 255: a carry out of the top bit sets every lower bit again, and bit 7 is
  # the OR of its old value and its carry. The top bit, which the adder gives last, then
  # passes one gate.
  set top [dict get $index_true 7]
  set carry_top [lindex $carries 7]

  # Drive every root net again. The new driver takes the old one's loads behind one more gate,
  # so it is sized up to four.
  set copy 0
  set last_bit -1
  foreach {b net sum} $sums {
    set copy [expr {$b == $last_bit ? $copy + 1 : 0}]
    set last_bit $b
    set polarity [lindex [dict get $roots $b] $copy 1]
    set carry_in [lindex $carries $b]
    if {$b == 7} {
      if {$polarity} {
        add_cell or2_4 ${prefix}_index_or${b}_$copy [list A $sum B $carry_in X $net]
      } else {
        add_cell and2b_4 ${prefix}_index_and${b}_$copy [list A_N $carry_in B $sum X $net]
      }
      continue
    }
    set flipped [add_net ${prefix}_flipped${b}_$copy]
    if {$polarity} {
      add_cell xor2_1 ${prefix}_index_xor${b}_$copy [list A $sum B $carry_in X $flipped]
      add_cell a21o_4 ${prefix}_index_clamp${b}_$copy [list A1 $carry_top A2 $top B1 $flipped X $net]
    } else {
      add_cell xnor2_1 ${prefix}_index_xnor${b}_$copy [list A $sum B $carry_in Y $flipped]
      add_cell a21oi_4 ${prefix}_index_clamp${b}_$copy [list A1 $carry_top A2 $top B1 $flipped Y $net]
    }
  }

  # Start the new cells at the old drivers
  set x 0
  set y 0
  foreach inst $drivers {
    lassign [$inst getLocation] dx dy
    incr x $dx
    incr y $dy
  }
  foreach inst [lrange $eco_cells $first_cell end] {
    dict set places $inst [list [expr {$x / [llength $drivers]}] [expr {$y / [llength $drivers]}]]
  }
  dict set instance_cells $owner [lrange $eco_cells $first_cell end]
  puts "eco: $owner takes [expr {[llength $eco_cells] - $first_cell}] cells"
}
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added"

# Check the patched logic: every index net now carries the rounded bit, and every old driver
# still the truncated one
dict for {owner target} $targets {
  lassign $target roots carry sources rounded_patterns index_patterns
  set signatures [cone_signatures $sources]
  dict for {b entries} $roots {
    foreach entry $entries {
      lassign $entry net polarity
      set expected [lindex $rounded_patterns $b]
      if {!$polarity} { set expected [expr {~$expected & $ones}] }
      if {![dict exists $signatures $net] || [dict get $signatures $net] != $expected} {
        puts "eco: ERROR [$net getName] of $owner does not carry the rounded index bit $b"
        exit 1
      }
    }
  }
  foreach entry [dict get $old_drivers $owner] {
    lassign $entry b net polarity
    set expected [lindex $index_patterns $b]
    if {!$polarity} { set expected [expr {~$expected & $ones}] }
    if {![dict exists $signatures $net] || [dict get $signatures $net] != $expected} {
      puts "eco: ERROR the old driver of index bit $b of $owner no longer gives the truncated bit"
      exit 1
    }
  }
  puts "eco: $owner gives the rounded index on every index net, over 128 pairs of squares"
}

# Pull each new cell towards the cells that it connects to, since an added load far from
# its driver slows the adder's own paths
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $eco_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [expr {[dict exists $places $neighbour] ? [dict get $places $neighbour] : [$neighbour getLocation]}] nx ny
        set sum_x [expr {$sum_x + $nx}]
        set sum_y [expr {$sum_y + $ny}]
        incr count
      }
    }
    if {$count} { dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
  }
}
foreach inst $eco_cells {
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

# Take out the fill round each instance's new cells. The rows are filled again afterwards
# wherever no new cell lands.
set boxes {}
dict for {owner cells} $instance_cells {
  set xs [lmap inst $cells { um [lindex [dict get $places $inst] 0] }]
  set ys [lmap inst $cells { um [lindex [dict get $places $inst] 1] }]
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $fill_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $fill_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $fill_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $fill_margin}]]
}
puts "eco: [clear_fill $boxes] fill cells taken out"

step "detailed_placement"
if {![legalize $eco_cells]} {
  # Where the whitespace round an instance is short, take out the fill as far as the window
  # reaches and try again, before the window grows
  set wide_boxes [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    set grow [expr {$eco_window - $fill_margin}]
    list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
  }]
  puts "eco: the new cells found no legal sites within $eco_window um, so [clear_fill $wide_boxes] more fill cells are taken out"
  foreach inst $eco_cells { $inst setLocation {*}[dict get $places $inst] }
  if {![legalize $eco_cells]} {
    puts "eco: ERROR the new cells found no legal sites within $eco_window um"
    foreach inst $eco_cells {
      if {![$inst isPlaced]} continue
      lassign [dict get $places $inst] px py
      puts [format "eco: %s starts at (%.2f, %.2f)" [$inst getName] [um $px] [um $py]]
    }
    exit 1
  }
}
set farthest 0.0
foreach inst $eco_cells {
  lassign [dict get $places $inst] px py
  lassign [$inst getLocation] lx ly
  set farthest [expr {max($farthest, [um [expr {abs($lx - $px) + abs($ly - $py)}]])}]
}
puts [format "eco: new cells legalized at most %.1f um from their start" $farthest]

# Fill the cleared rows again and connect the supplies
filler_placement $fill_masters
global_connect

# Reroute every net whose pins changed, and the nets that cross the new cells
set rerouted [lsort -unique [concat $eco_nets $rerouted [nets_over $eco_cells]]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
step "global_route -end_incremental"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
step "detailed_route"
detailed_passes

# Put a diode beside each gate pin that the antenna check still finds on the rerouted nets
step "check_antennas"
global_route -start_incremental -allow_congestion
set diodes {}
set diode_pins {}
set failing {}
# The nets of the diodes are left without wires, and the timing repair routes them in its own
# session, because a second route in this one would start again from thousands of markers. Their
# extracted parasitics in the patched stage are therefore missing. On a base route that did not
# converge the nets stay over their ratio, listed by name.
set diode_route [expr {$base_markers == 0}]
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
foreach net $rerouted {
  if {[check_antennas -net [$net getName] -report_file $report_dir/eco_antenna_net.rpt] == 0} continue
  lappend failing $net
  set pins [violating_pins $report_dir/eco_antenna_net.rpt]
  if {![llength $pins]} {
    puts "eco: ERROR no violating pin read from the antenna report of [$net getName]"
    exit 1
  }
  if {!$diode_route} continue
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    set inst [add_cell diode_2 eco_diode[llength $diodes] [list DIODE $net]]
    lappend diodes $inst
    dict set diode_pins $inst [list $iterm $x $y]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$diode_route} {
  puts "eco: [llength $failing] rerouted nets over their antenna ratio, [llength $diodes] diodes added"
} else {
  puts "eco: [llength $failing] rerouted nets over their antenna ratio, left without diodes because the base route did not converge"
  foreach net $failing { puts "eco: over its antenna ratio: [$net getName]" }
}
if {[llength $diodes]} {
  # Clear the fill as far round each gate pin as round the new cells, then put each diode on
  # the free sites nearest its pin. The legalizer placed all diodes at once in run 14, and
  # when one found no site within its window, the retry with a window of 240 um put that
  # one 663.5 um from its pin.
  set boxes {}
  foreach inst $diodes {
    lassign [dict get $diode_pins $inst] - x y
    lappend boxes [list [expr {[um $x] - $fill_margin}] [expr {[um $y] - $fill_margin}] [expr {[um $x] + $fill_margin}] [expr {[um $y] + $fill_margin}]]
  }
  clear_fill $boxes
  set row_ys {}
  foreach inst $diodes {
    lassign [dict get $diode_pins $inst] - x y
    dict set row_ys [list $x $y] 1
  }
  set occupancy [row_occupancy [dict keys $row_ys] [dbu $diode_reach]]
  set placed {}
  foreach inst $diodes {
    lassign [dict get $diode_pins $inst] iterm x y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set site [free_site_near $x $y $diode_master [dbu $diode_reach]]
    if {$site eq ""} {
      puts "eco: no free site within $diode_reach um of $pin, so [$inst getName] is taken out and its net stays over its ratio"
      set eco_cells [lmap cell $eco_cells { expr {$cell eq $inst ? [continue] : $cell} }]
      odb::dbInst_destroy $inst
      continue
    }
    lassign $site px py orient distance
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    occupy $py $px [expr {$px + [$diode_master getWidth]}]
    lappend placed $inst
    puts [format "eco: %s beside %s, %.2f um from its pin" [$inst getName] $pin [um $distance]]
  }
  set diodes $placed
  # Legalize the diodes where they stand, so that the legalizer reads the rows again before it
  # fills them: it keeps the rows of its last run, and the fill cells placed after that run
  # were filled over again (5,009 overlaps in run 18's trial)
  if {[llength $diodes] && ![legalize $diodes 1]} {
    puts "eco: ERROR the diodes are not on legal sites"
    exit 1
  }
  filler_placement $fill_masters
  global_connect
  foreach net [nets_over $diodes] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net
  }
  set rerouted [lsort -unique $rerouted]
}
global_route -end_incremental -allow_congestion
if {[llength $diodes]} {
  puts "eco: [llength $diodes] diodes placed, whose nets the timing repair routes"
}
check_placement -verbose

# Record the new cells and the rerouted nets
set report [open $report_dir/eco_changes.txt w]
foreach inst $eco_cells {
  puts $report "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach net $rerouted {
  puts $report "net [$net getName]"
}
close $report
puts "eco: [llength $eco_cells] cells added, [llength $rerouted] nets routed again"

# Write the patched database
write_stage patched
