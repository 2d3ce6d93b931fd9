// Gain table memory

module xpic_table_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        rw_en,
    input  logic        rw_we,
    input  logic [7:0]  rw_addr,
    input  logic [31:0] rw_wdata,
    output logic [31:0] rw_rdata
);

    logic        csb0_q;
    logic        web0_q;
    logic        csb1_q;
    logic [7:0]  addr0_q;
    logic [31:0] din0_q;
    logic [7:0]  addr1_q;
    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        match_q;
    logic [31:0] match_word_q;
    logic        forward_q;
    logic [31:0] forward_word_q;
    logic [31:0] read_data_q;
    logic [31:0] rw_data_q;

    // Reset enables and strobe synchronously, so that they change only on clock edges and a
    // write that meets the reset is either latched whole or not at all.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            csb0_q <= 1'b1;
            web0_q <= 1'b1;
            csb1_q <= 1'b1;
        end else begin
            csb0_q <= !rw_en;
            web0_q <= !rw_we;
            csb1_q <= !rd_en;
        end
    end

    // Register address and data pins
    always_ff @(posedge clk) begin
        addr0_q <= rw_addr;
        din0_q <= rw_wdata;
        addr1_q <= rd_addr;
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clk),
        .csb0(csb0_q),
        .web0(web0_q),
        .wmask0(4'hF),
        .addr0(addr0_q),
        .din0(din0_q),
        .dout0(dout0),
        .clk1(clk),
        .csb1(csb1_q),
        .addr1(addr1_q),
        .dout1(dout1)
    );

    // Forward a word that is written and read in the same cycle, since the macro's read of it
    // is undefined
    always_ff @(posedge clk) begin
        match_q <= !csb0_q && !web0_q && (addr0_q == addr1_q);
        match_word_q <= din0_q;
        forward_q <= match_q;
        forward_word_q <= match_word_q;
    end

    // Capture read data straight from the macro
    always_ff @(posedge clk) begin
        read_data_q <= dout1;
        rw_data_q <= dout0;
    end

    // Select the forwarded word behind the read data register rather than in front of it,
    // because dout1 arrives after the falling edge and leaves that register half a period.
    assign rd_data = forward_q ? forward_word_q : read_data_q;
    assign rw_rdata = rw_data_q;

endmodule
