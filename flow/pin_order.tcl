# Pin order of xpic_tx
#
# Each group is centred on the mouth of the channel it enters. Pins run west to east
# on the north and south edges and south to north on the west and east edges, in the
# order written. A bus written [23:0] is placed from bit 23 to bit 0.

# West: modulator, through the channel under table_h0
pin_group west u_cap_ref_h/u_table_h0 met3 {
  mod_valid
  mod_h[23:0]
}
pin_group west u_table_h0/u_cap_fb_h met3 {
  mod_v[23:0]
}

# East: DAC interface, through the channel under table_v1
pin_group east u_cap_ref_v/u_table_v1 met3 {
  dac_h[23:0]
}
pin_group east u_table_v1/u_cap_fb_v met3 {
  dac_v[23:0]
}

# South: observation receiver, through the wide channel between the south table and the
# south-east capture
pin_group south u_table_v0/u_cap_fb_v met2 {
  obs_valid
  obs_h[23:0]
  obs_v[23:0]
}

# North: register port with its clock and reset, then clk_dsp, its reset and the test ports,
# all through the wide channel between the north-west capture and the north table
pin_group north u_cap_ref_h/u_table_h1 met2 {
  clk_reg
  rst_reg_n
  reg_req
  reg_we
  reg_addr[11:0]
  reg_wdata[31:0]
  reg_ack
  reg_rdata[31:0]
  scan_mode
  scan_en
  scan_in[7:0]
  rst_dsp_n
  clk_dsp
  scan_out[7:0]
}
