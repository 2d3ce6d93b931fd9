# Wires and markers of the detailed router

# Write every signal wire again as one path per segment and one per via, each with its layer
# named. The detailed router reads a stored path with its own layer tracking, which takes a
# segment after a via back down the wrong layer and runs a turn onto a point with an extension
# into one diagonal segment, so a wire that it wrote itself comes back shorted to its
# neighbours. A wire with patches (RECT) is kept as it is, because Tcl cannot read the
# offsets of a patch. The router reads the whole database only on its first run in a session
# and keeps its own wires for later runs, so the wires are written again only once.
proc split_wires {} {
  if {[info exists ::wires_split]} return
  set ::wires_split 1
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set written 0
  set patched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]

    # Decode the wire into segments, vias and pin connections
    $decoder begin $wire
    set items {}
    set layer ""
    set last {}
    set rule ""
    set has_patch 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= 3} {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [expr {$op == $odb::dbWireDecoder_POINT ? [concat [lrange [$decoder getPoint] 0 1] {{}}] : [lrange [$decoder getPoint_ext] 0 2]}]
        if {[llength $last] && [lrange $last 0 1] ne [lrange $point 0 1]} { lappend items [list segment $layer $last $point $rule] }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend items [list [expr {$op == $odb::dbWireDecoder_TECH_VIA ? "tech_via" : "via"}] $layer $last $via $rule]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        if {$rule ne ""} { set rule [[$rule getNonDefaultRule] getLayerRule $layer] }
        set last [list {*}[lrange $last 0 1] {}]
      } elseif {$op == $odb::dbWireDecoder_ITERM} {
        lappend items [list iterm $layer $last [$decoder getITerm] $rule]
      } elseif {$op == $odb::dbWireDecoder_BTERM} {
        lappend items [list bterm $layer $last [$decoder getBTerm] $rule]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set has_patch 1
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set rule [$decoder getRule]
      }
    }

    if {$has_patch} {
      incr patched
      continue
    }

    # Encode each item as a path of its own
    $encoder begin $wire
    set at {}
    foreach item $items {
      lassign $item kind layer point object rule
      set path [list $layer $type {*}[expr {$rule eq "" ? {} : [list $rule]}]]
      lassign $point x y extension
      if {$kind eq "segment"} {
        lassign $object x2 y2 extension2
        $encoder newPath {*}$path
        if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
        if {$extension2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $extension2 }
        set at [list $x2 $y2]
        continue
      }
      if {$at ne [list $x $y] || $kind in {tech_via via}} {
        $encoder newPath {*}$path
        $encoder addPoint $x $y
        set at [list $x $y]
      }
      switch $kind {
        tech_via { $encoder addTechVia $object }
        via { $encoder addVia $object }
        iterm { $encoder addITerm $object }
        bterm { $encoder addBTerm $object }
      }
    }
    $encoder end
    incr written
  }
  puts "wires: $written wires written again with one segment or via a path, $patched with patches kept"
}

# The markers of a router report, each as its key (type, corners and layer) and the names of
# the nets in it
proc read_markers {file} {
  set report [open $file]
  set markers [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end]
  close $report
  set read {}
  foreach marker $markers {
    if {![regexp {^\s*(\S+).*bbox = \(([^)]*)\) - \(([^)]*)\) on Layer (\S+)} $marker -> type low high layer]} {
      puts "wires: ERROR unparsed marker in $file: [string range $marker 0 200]"
      exit 1
    }
    set key [list $type [string map {" " ""} $low] [string map {" " ""} $high] $layer]
    lappend read [list $key [lmap {- name} [regexp -all -inline {net:(\S+)} $marker] { set name }]]
  }
  return $read
}

# Signal nets whose wires on li1 or met1, or whose vias down to them, cross the given cells.
# Their wires would short the new cells' pins, and the router's first passes keep them.
proc nets_over {cells} {
  set margin [dbu 0.14]
  # Sort the boxes into bins, since the repair after routing changes thousands of cells
  set bin [dbu 20.0]
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $cell_box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $cell_box
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set crossing {}
  set clocks 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {li1 met1}} continue
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach box [dict get $bins "$bx,$by"] {
              lassign $box x0 y0 x1 y1
              if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {!$hit} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
      continue
    }
    lappend crossing $net
  }
  puts "wires: [llength $crossing] signal nets and $clocks clock nets cross the new cells"
  return $crossing
}
