# Fill and net names of the repaired xpic_tx, after the antenna rounds of the repair
source [file join [file dirname [info script]] common.tcl]
read_stage repaired_antenna
set block [ord::get_db_block]

# Fill the rows, decaps first
step "fill"
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Rename each net that shares its name with an instance, because a Verilog netlist has one
# name space for both (the clock tree names a buffer and its output alike). A SPEF reader
# also takes such a net's node NET:N for pin N of the instance and drops it, so the renaming
# comes before the repaired database is extracted (run 18: 700 nets, and the repaired timing
# read -4.415 ns of setup where the same layout with the nets renamed reads -4.667 ns).
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "fill: $renamed nets renamed apart from their instances"

write_stage repaired
