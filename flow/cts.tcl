# Clock tree of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage placed
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $repair_dont_use

# Build the trees from strong clock buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Budget the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.txt

# Repair setup, then hold at every corner with delay cells allowed
repair_timing -setup -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_stage cts
