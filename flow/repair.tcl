# Timing repair of the routed xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage routed
read_corner_libs $hold_corners
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $repair_dont_use

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Note the pins of every net before the repair
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Repair slew, setup and hold with the routed parasitics
step "repair"
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_shift
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_func
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Take the wires off every net whose pins changed or moved, so that they are routed again
set after [net_pins]
set touched 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "repair: wires taken off $touched nets"
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -end_incremental -congestion_iterations $route_congestion_iterations {*}$congestion

# Route the changed nets, then fill and connect again
step "detailed_route"
detailed_route -output_drc $report_dir/repair_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $fill_masters
global_connect
check_antennas -report_file $report_dir/repair_antennas.rpt

write_stage repaired
