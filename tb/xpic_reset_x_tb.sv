// Four-state reset check of xpic_tx

`timescale 1ns / 1ps

module xpic_reset_x_tb;

  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic mod_valid = 1'b0;
  logic [23:0] mod_h = '0;
  logic [23:0] mod_v = '0;
  logic obs_valid = 1'b0;
  logic [23:0] obs_h = '0;
  logic [23:0] obs_v = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [23:0] dac_h;
  wire [23:0] dac_v;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  xpic_tx dut (
    .clk_dsp(clk_dsp),
    .clk_reg(clk_reg),
    .rst_dsp_n(rst_dsp_n),
    .rst_reg_n(rst_reg_n),
    .mod_valid(mod_valid),
    .mod_h(mod_h),
    .mod_v(mod_v),
    .dac_h(dac_h),
    .dac_v(dac_v),
    .obs_valid(obs_valid),
    .obs_h(obs_h),
    .obs_v(obs_v),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #6.25 clk_dsp = ~clk_dsp;

  initial begin
    #3.7;
    forever #20 clk_reg = ~clk_reg;
  end

  int checks = 0;
  int unknown = 0;
  bit watch_dsp = 1'b0;
  bit watch_reg = 1'b0;

  // Check the control outputs on every cycle once reset has acted
  always @(negedge clk_dsp)
    if (watch_dsp) begin
      checks++;
      if ($isunknown(dac_h) || $isunknown(dac_v) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 5)
          $display("reset_x: at %0.1f ns dac_h %h, dac_v %h, scan_out %h", $realtime, dac_h, dac_v, scan_out);
      end
    end

  always @(negedge clk_reg)
    if (watch_reg) begin
      checks++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 5)
          $display("reset_x: at %0.1f ns reg_ack %b", $realtime, reg_ack);
      end
    end

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_reg);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int i = 0; i < 40 && reg_ack !== 1'b1; i++)
      @(negedge clk_reg);
    if (reg_ack !== 1'b1) begin
      unknown++;
      $display("reset_x: access to %h not acknowledged", addr);
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
    @(negedge clk_reg);
  endtask

  initial begin
    $display("reset_x: both resets held from time zero");

    // Watch each domain from the second edge that sees its reset low
    repeat (2) @(posedge clk_dsp);
    @(negedge clk_dsp);
    watch_dsp = 1'b1;
    repeat (2) @(posedge clk_reg);
    @(negedge clk_reg);
    watch_reg = 1'b1;
    repeat (4) @(negedge clk_dsp);

    $display("reset_x: release both resets");
    rst_dsp_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // Stream known samples and make a few accesses
    repeat (4) @(negedge clk_dsp);
    mod_valid = 1'b1;
    mod_h = 24'h123456;
    mod_v = 24'hfedcba;
    obs_valid = 1'b1;
    access(1'b0, 12'h008, '0);
    access(1'b1, 12'h003, 32'h10);
    access(1'b0, 12'h002, '0);
    repeat (40) @(negedge clk_dsp);

    $display("reset_x: %0d checks, %0d unknown", checks, unknown);
    if (unknown == 0)
      $display("reset_x: PASS");
    else
      $display("reset_x: FAIL");
    $finish;
  end

endmodule
