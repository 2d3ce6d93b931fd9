# Routing of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage cts
read_corner_libs [list $setup_corner]
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func

# Route signals on met1 to met4 and clocks on met3 and met4, with room left on the lower layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
step "global_route"
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Protect the gates from antenna charge, with the diodes legalized in place
step "repair_antennas"
repair_antennas $diode_master -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill the rows, decaps first
filler_placement $fill_masters
global_connect

step "detailed_route"
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Count what is left
step "check_antennas"
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage routed
