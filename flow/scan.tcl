# Scan replacement of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop for its scan twin under the same name, with SCE on scan enable.
# SCD holds the flop's own output until the chains are stitched after placement.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix flop]} continue
  set twin [$db findMaster ${prefix}s$flop]
  if {$twin eq "NULL"} { error "[$inst getName]: [$master getName] has no scan twin" }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  dict incr swapped [$twin getName]
}
global_connect

# Report the swaps
set total 0
dict for {master count} $swapped {
  puts [format "%-28s %6d" $master $count]
  incr total $count
}
puts [format "%-28s %6d" "scan flops" $total]

write_stage scan
