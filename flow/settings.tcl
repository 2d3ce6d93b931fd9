# Flow settings for xpic_tx

# Design and folders
set design xpic_tx
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root/build/$design"}]
set report_dir $build_dir/reports
set kit_dir $build_dir/kit
# Cross taps from the RTL unless a run overrides them
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : ""}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 10}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? [file normalize $::env(RTL_DIR)] : "$root/rtl"}]
set sdc_func $root/constraints/xpic_tx_func.sdc
set sdc_shift $root/constraints/xpic_tx_shift.sdc

# Kit
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk_dir/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set site unithd
set site_width 0.46
set row_height 2.72
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use {
  *__probe_p_* *__probec_p_* *__lpflow_* *__dlygate* *__dlymetal* *__clkdlybuf*
  *__edfxtp_* *__edfxbp_* *__sdf* *__sedf* *__sdlclkp_* *__dlclkp_*
}

# Corners: name, standard-cell Liberty, extraction corner
set corners {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib max
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib nom
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib min
}
set setup_corner ss_100C_1v60
# Scale of the platform's layer resistance and capacitance for each corner's extraction rules:
# the ratio of the total resistance and total capacitance of run 14's routed base (47,703 nets)
# extracted with the kit's rules of that corner to the same extracted with the platform's rules
# (max 5.735 / 4.881 Mohm and 574.9 / 549.1 pF, nominal 4.927 Mohm and 524.2 pF, min 4.357 Mohm and 461.2 pF)
set wire_rc_scale {max {1.175 1.047} nom {1.009 0.955} min {0.893 0.840}}

# Synthesis
set synth_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load 5
# Mapping for delay alone gave 75,000 small cells that did not route. At 8 ns every path
# is still mapped at its fastest, and the rest is mapped for area.
set abc_delay_target 8.0

# Floorplan
set target_utilization 0.44
set utilization_tolerance 0.01
set aspect_ratio 1.5
set core_margin 12.0
# Gap from each macro to the core edge. The captures face it with their tied read-port edges,
# which need room only for the tie nets and one row for their tie cells. The north and south
# tables face it with their read ports, the west and east tables with their address pins.
set edge_gap 20.0
set macro_edge_gaps {north_west 10.0 north 20.0 north_east 10.0 west 14.0 east 14.0 south_west 10.0 south 20.0 south_east 10.0}
set channel_width 55.0
# Middle tables that stand beside a corner capture, with the gap between them in um: place, corner
# capture and gap. The north table stands beside the north-east capture and the south table beside
# the south-west one, so that each row has one vertical channel of about 190 um and a gap that
# carries the facing macro pins alone.
set middle_table_sides {north {north_east 20.0} south {south_west 20.0}}
set channel_width_min 40.0
set macro_halo 4.0
set mouth_depth 25.0
# Put macro tops 0.8 um above a multiple of 6.9 um, where the SRAM pins routed; other offsets overflowed
set macro_top_pitch 6.9
set macro_top_offset 0.8
# Outline fixed at RTL freeze, {width height} of the core in um, from 431,092 um2 of cells at 44% and 3:2
set core_size {2078.74 1387.20}

# Macro ring: wrapper, place, orientation
# The captures turn their tied north and east edges (in R0) to the core edges. The east table
# is mirrored so that its read port faces the lower east side channel, beside the south table's
# read data and the vertical predistorter between them.
set macro_ring {
  u_cap_ref_h north_west MY
  u_table_h1  north      MY
  u_cap_ref_v north_east R0
  u_table_h0  west       R0
  u_table_v1  east       MX
  u_cap_fb_h  south_west R180
  u_table_v0  south      MX
  u_cap_fb_v  south_east MX
}
set allowed_orientations {R0 MX MY R180}

# Pins
set pin_order_file $root/flow/pin_order.tcl
set pin_depth 2.0

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.48
set strap4_width 1.6
# Routing sets the met4 pitch, not the drop (0.31% at 40.48 um in run 10). Every strap's via
# stacks block met2 and met3 beside it, so the straps stand 88 tracks apart, which still
# crosses every row segment of the 100 um channels with a strap of each net.
set strap4_pitch 80.96
set strap4_offset 10.12
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6
set ring_width 3.0
set ring_spacing 1.7
set ring_offset 2.0

# Scan
set scan_enable_port scan_en
set scan_chains 8
# Chain by clock: scan_in/scan_out bits
set scan_chain_clocks {clk_dsp {0 1 2 3 4 5 6} clk_reg {7}}

# Placement
set place_density 0.60
# Regions of the units in global placement, each a box over the ring edges (see flow/regions.tcl)
# and the units whose cells it takes; the other cells, and those that serve units of several
# regions, are placed freely. Each predistorter stands between the read-data mouths of its two
# tables, with the wrapper of its middle table, and the precanceller between the modulator's
# side channels. Of the three region plans judged at global routing this one overflowed least
# (see the plan, "Region plans").
set default_region ""
set unit_regions {
}
# Partition regions (see flow/regions.tcl): name, box over the ring edges, the passage whose pins
# stand in it, and the share of the cell area that it takes. Each wide vertical channel takes the
# part of the netlist that has the fewest nets to the rest, so that its mouth carries those nets
# alone.
set partition_regions {
  north_channel {$cw $north $tw $core_y1} north-west 0.100
  south_channel {$ste $core_y0 $sce $south} south-east 0.100
}
# Depth in um of the strip beyond each channel's inner mouth, and the share of its rows that
# fixed fill takes in global placement
set exit_screen {40.0 0.4}
set partition_balance 1.0
set partition_seeds 6
set partition_tolerance 0.01
set partition_max_fanout 60
# Sites of padding: each side of a cell in global placement, right of a cell in every legalization
# before global routing. One site of each lengthened the placed wire by 5% (2.35 m against 2.25 m)
# and took the first global route from 3,043 to 5,728 overflowing cells (run 16, attempts B and
# C), so there is none.
set place_padding 0
set cell_padding 0
# Distance in um within which a repair buffer that alone loads another buffer is taken out after
# legalization (273 of the 1,425 repair buffers of trial clip in run 21, most at the centre's corners)
set piled_repeater_distance 40.0
set repair_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__sdlclkp_* *__dlclkp_* *__dlygate* *__dlymetal* *__clkdlybuf*}
set signal_layers {met1 met2 met3 met4}
set min_routing_layer met1
set max_routing_layer met4

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaves of at most 20 sinks within 90 um keep every flop clock pin under 130 ps at tt_025C_1v80
set clock_cluster_size 20
set clock_cluster_diameter 90
set hold_corners {ss_100C_1v60 ff_n40C_1v95}
set hold_cells {*__dlygate* *__clkdlybuf*}
set hold_margin 0.05

# Table read-data registers, moved from the macros' read pins to their loads with a buffer in
# their place (revision 3 of the plan, "table read registers")
set table_read_flops {u_table_*.read_data_q*}
set table_read_buffer sky130_fd_sc_hd__buf_4

# Index logic, kept in whitespace for the rounding ECO
set index_flops {*u_index*}
# Sites left free on each side of the index logic, where the rounding ECO places its gates
set index_padding 2

# Global routing and the repair on its parasitics
# Share of each layer's capacity held back everywhere, and held back on top of that over the rows,
# from the markers of runs 11b and 16: met1 and met2 faults in the logic, few on met3, none in
# the side channels (see flow/groute.tcl)
set route_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set route_row_adjustments {met1 0.5 met2 0.35 met3 0.0 met4 0.0}
set route_row_inset 7.0
set route_congestion_iterations 10
# Share of the nets, by slack, that the global router routes first
set route_critical_percent 10
set report_paths_count 20
# Bound of the setup repair on global-route parasitics
set repair_setup_passes 10
# Rounds of repair on global routes, each on the routes of the round before. A second round changed
# 12,984 cells again and took the overflow from 4,421 to 8,669 cells and setup to -5.14 ns (run 16,
# attempt D, against -4.24 ns after one round in attempt B), and on the wide channels from 808 to
# 1,545 cells and from -3.23 to -5.35 ns (run 20, trial S2b against S2), so there is one.
set repair_rounds 1
# Reach of the legalizer for new and changed cells, {x y} in um, out of the routing-only areas
set legal_reach {1500 300}

# Detailed routing
# Passes of the detailed router before the stage writes its database, markers or not. At seven
# threads 13 passes took about three hours (run 17), which keeps make signoff of both revisions
# within six hours; a pass count, unlike a time limit, repeats at a pinned thread count.
set route_passes 13
# Rounds and passes a round of the router on the first route's wires while markers remain
set finish_rounds 1
set finish_passes 20
# A route with at most this many markers is repaired (antennas, then timing after routing) with its
# markers carried along; one with more keeps its wires (run 18: 1,941)
set repair_marker_limit 100
# Farthest that the first antenna round puts a diode from its gate, in um (Manhattan)
set diode_reach 10.0

# ECO
# Cells that the ECO and its repair may add and move against the base database
set eco_cells_added_limit 200
set eco_cells_moved_limit 500
# Farthest that legalization may move a new or resized cell, in um
set eco_window 60
