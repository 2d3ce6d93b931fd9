# Scan chain with two links swapped
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain [expr {[info exists ::env(SCAN_CHAIN)] ? $::env(SCAN_CHAIN) : 3}]

# Find the scan input that a net reaches, through buffers
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm X] getNet] }
    }
  }
  error "no scan input on [$net getName]"
}

# Swap the scan inputs of the chain's first two flops, which drops the first from the chain
set first [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
set second [next_scan_input [[[$first getInst] findITerm Q] getNet]]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName] in chain $chain"

write_verilog $::env(SCAN_NETLIST)
