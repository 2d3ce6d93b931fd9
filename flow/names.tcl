# Net names of xpic_tx apart from its instance names

# Rename each net that shares its name with an instance, because a Verilog netlist has one name
# space for both (the clock tree names a buffer and its output alike), and a SPEF reader takes
# such a net's node NET:N for pin N of the instance and drops it (run 18: 700 nets, and the
# repaired timing read -4.415 ns of setup where the same layout with the nets renamed reads
# -4.667 ns). The extraction renames them in its own session before it writes SPEF, each
# session that reads that SPEF with the database renames them alike before it reads it, and
# the stage after routing writes them into its database, which every later stage keeps.
proc rename_nets_apart {label} {
  set block [ord::get_db_block]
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
  puts "$label: $renamed nets renamed apart from their instances"
}
