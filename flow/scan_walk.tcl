# Scan chain walk of xpic_tx through the cells that routing stages put on a chain, shared by
# the clock and chain mend (flow/mend_clock.tcl) and the floorplan check, which judges the
# final chains. The placed stages' walk (scan_loads in flow/common.tcl) passes buffers only.

# A cell that passes a scan path on: a buffer, or a delay cell that hold repair put in
proc passes_scan {inst} {
  return [regexp {^sky130_fd_sc_hd__((clk)?buf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} [[$inst getMaster] getName]]
}
# Scan flops whose SCD a net reaches through such cells, and the output ports it reaches
proc scan_next {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} { lappend flops $inst }
      if {[passes_scan $inst]} { lappend pending [[$inst findITerm X] getNet] }
    }
  }
  return [list $flops $ports]
}
