# Fill of the repaired xpic_tx, after the antenna rounds of the repair
source [file join [file dirname [info script]] common.tcl]
read_stage repaired_antenna
set block [ord::get_db_block]

# Fill the rows, decaps first
step "fill"
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_stage repaired
