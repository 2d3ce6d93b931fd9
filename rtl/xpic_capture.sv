// Capture control

module xpic_capture #(
    parameter int TAPS = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // Commands
    input  logic               trigger,
    input  logic               abort,
    input  logic [7:0]         fb_delay,
    input  logic               dpd_enable,
    input  logic [TAPS*16-1:0] coef_hv,
    input  logic [TAPS*16-1:0] coef_vh,
    input  logic               disturb,

    // Samples
    input  logic [23:0]        x_h,
    input  logic [23:0]        x_v,
    input  logic               obs_valid,
    input  logic [23:0]        obs_h,
    input  logic [23:0]        obs_v,

    // Status and saved values
    output logic               busy,
    output logic               valid,
    output logic               stale,
    output logic               dpd_saved,
    output logic               ever,
    output logic               done,
    output logic [TAPS*16-1:0] snap_hv,
    output logic [TAPS*16-1:0] snap_vh,

    // Capture writes
    output logic               wr_ref_en,
    output logic               wr_fb_en,
    output logic [8:0]         wr_ref_addr,
    output logic [8:0]         wr_fb_addr,
    output logic [31:0]        wr_ref_h,
    output logic [31:0]        wr_ref_v,
    output logic [31:0]        wr_fb_h,
    output logic [31:0]        wr_fb_v
);

    logic        gclk;
    logic        clock_enable;

    logic        obs_valid_q;
    logic [23:0] obs_h_q;
    logic [23:0] obs_v_q;

    logic [7:0]  delay;
    logic [9:0]  count;
    logic [10:0] fb_count;
    logic        ref_write;
    logic        fb_write;
    logic        finishing;
    logic        fb_complete;

    logic [23:0] ref_h_q;
    logic [23:0] ref_v_q;
    logic [23:0] fb_h_q;
    logic [23:0] fb_v_q;

    // Gate the capture clock
    assign clock_enable = busy | trigger | abort | done;

    xpic_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (clock_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Register the observation port. It runs on the gated clock, which passes the trigger edge
    // and every edge of the capture, so each feedback sample is taken at the same edge as
    // the modulator sample of the same cycle.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            obs_valid_q <= 1'b0;
            obs_h_q     <= 24'd0;
            obs_v_q     <= 24'd0;
        end else begin
            obs_valid_q <= obs_valid;
            obs_h_q     <= obs_h;
            obs_v_q     <= obs_v;
        end
    end

    // Count the capture cycles. The trigger edge takes reference sample 0, and the count
    // reaches i in the cycle that holds reference sample i in x_h and x_v.
    assign fb_count = {1'b0, count} - {3'd0, delay};
    assign ref_write = busy & ~count[9];
    assign fb_write = busy & ~fb_count[10] & ~fb_count[9];
    assign finishing = busy & ~fb_count[10] & fb_count[9];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            valid       <= 1'b0;
            stale       <= 1'b0;
            dpd_saved   <= 1'b0;
            ever        <= 1'b0;
            done        <= 1'b0;
            fb_complete <= 1'b0;
            delay       <= 8'd0;
            count       <= 10'd0;
            snap_hv     <= '0;
            snap_vh     <= '0;
        end else begin
            done <= finishing & ~abort;

            if (abort) begin
                busy  <= 1'b0;
                valid <= 1'b0;
            end else if (trigger) begin
                busy        <= 1'b1;
                valid       <= 1'b0;
                stale       <= disturb;
                dpd_saved   <= dpd_enable;
                fb_complete <= 1'b1;
                delay       <= fb_delay;
                count       <= 10'd0;
                snap_hv     <= coef_hv;
                snap_vh     <= coef_vh;
            end else if (busy) begin
                count <= count + 10'd1;
                if (disturb) begin
                    stale <= 1'b1;
                end
                if (fb_write && !obs_valid_q) begin
                    fb_complete <= 1'b0;
                end
                if (finishing) begin
                    busy  <= 1'b0;
                    valid <= fb_complete;
                    ever  <= 1'b1;
                end
            end
        end
    end

    // Request the writes
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ref_en <= 1'b0;
            wr_fb_en  <= 1'b0;
        end else begin
            wr_ref_en <= ref_write & ~abort;
            wr_fb_en  <= fb_write & ~abort;
        end
    end

    // Hold the write words
    always_ff @(posedge gclk) begin
        wr_ref_addr <= count[8:0];
        wr_fb_addr  <= fb_count[8:0];
        ref_h_q     <= x_h;
        ref_v_q     <= x_v;
        fb_h_q      <= obs_valid_q ? obs_h_q : 24'd0;
        fb_v_q      <= obs_valid_q ? obs_v_q : 24'd0;
    end

    assign wr_ref_h = {8'd0, ref_h_q};
    assign wr_ref_v = {8'd0, ref_v_q};
    assign wr_fb_h = {8'd0, fb_h_q};
    assign wr_fb_v = {8'd0, fb_v_q};

endmodule
