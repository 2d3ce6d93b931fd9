# ECO that adds and moves too many cells, moves a macro, and puts a diode far from the gates of its net

# Add 200 buffers beside the first placed cell, 201 cells with the diode below
set master [[$block getDataBase] findMaster sky130_fd_sc_hd__buf_1]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
for {set index 0} {$index < 200} {incr index} {
  set buffer [odb::dbInst_create $block $master eco_bad_buffer$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Move 500 standard cells and one macro by one site, 501 cells in all
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 500} break
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $fill_masters} continue
  if {[string match eco_bad_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 460}] $y
  incr moved
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 460}] $y
  break
}

# Put a diode on the net of a placed cell's first input, 400 um to its right
set diode [odb::dbInst_create $block [[$block getDataBase] findMaster sky130_fd_sc_hd__diode_2] eco_bad_diode]
set gate ""
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [string match eco_bad_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set gate $iterm
      break
    }
  }
  if {$gate ne ""} break
}
[$diode findITerm DIODE] connect [$gate getNet]
lassign [$inst getLocation] x y
$diode setLocation [expr {$x + 400000}] $y
$diode setPlacementStatus PLACED
