// Register port bridge

module xpic_reg_bridge (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk_dsp,
    input  logic        rst_dsp_n,
    output logic        acc_req,
    output logic        acc_we,
    output logic [11:0] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata,
    output logic        acc_wait
);

    logic        req_q;
    logic        we_q;
    logic [11:0] addr_q;
    logic [31:0] wdata_q;
    logic        req_level;
    logic        hold_we;
    logic [11:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        running_seen;
    logic        ack_seen;
    logic        take;
    logic        finish;
    logic        running;
    logic        req_seen;
    logic        busy;
    logic        fell;
    logic        ack_level;
    logic        start;
    logic [31:0] rdata_hold;

    // Register the port
    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    always_ff @(posedge clk_reg) begin
        we_q <= reg_we;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
    end

    // Bring the clk_dsp state across
    xpic_sync u_running_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(running),
        .q(running_seen)
    );

    xpic_sync u_ack_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(ack_level),
        .q(ack_seen)
    );

    // Take a request only once the previous acknowledge level is seen low, and finish it only
    // while clk_dsp runs. The level stays up across a clk_dsp reset, which the front end may
    // not even see, so that clk_dsp performs the access exactly once after its release.
    assign take = req_q && !reg_ack && !req_level && running_seen && !ack_seen;
    assign finish = req_level && ack_seen && running_seen;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            req_level <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            if (take) begin
                req_level <= 1'b1;
            end else if (finish) begin
                req_level <= 1'b0;
            end

            if (finish) begin
                reg_ack <= 1'b1;
            end else if (!req_q) begin
                reg_ack <= 1'b0;
            end

            if (finish) begin
                reg_rdata <= rdata_hold;
            end
        end
    end

    // Hold the request fields
    always_ff @(posedge clk_reg) begin
        if (take) begin
            hold_we <= we_q;
            hold_addr <= addr_q;
            hold_wdata <= wdata_q;
        end
    end

    // Bring the request level across
    xpic_sync u_req_sync (
        .clk(clk_dsp),
        .rst_n(rst_dsp_n),
        .d(req_level),
        .q(req_seen)
    );

    // Start an access on a new request level
    assign start = !busy && req_seen && !ack_level;

    // Tell the sequencer of a request that waits behind an access withdrawn by a clk_reg reset
    assign acc_wait = start || (busy && fell && req_seen);

    always_ff @(posedge clk_dsp) begin
        if (start) begin
            acc_we <= hold_we;
            acc_addr <= hold_addr;
            acc_wdata <= hold_wdata;
        end
    end

    // Acknowledge only a request that stayed up for the whole access. One that fell was
    // withdrawn by a reset, and its acknowledge could be taken for the next request.
    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            running <= 1'b0;
            acc_req <= 1'b0;
            busy <= 1'b0;
            fell <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            running <= 1'b1;
            acc_req <= start;

            if (start) begin
                busy <= 1'b1;
            end else if (acc_done) begin
                busy <= 1'b0;
            end

            if (acc_done) begin
                fell <= 1'b0;
            end else if (busy && !req_seen) begin
                fell <= 1'b1;
            end

            if (acc_done && !fell && req_seen) begin
                ack_level <= 1'b1;
            end else if (!req_seen) begin
                ack_level <= 1'b0;
            end
        end
    end

    // Hold the read data for clk_reg
    always_ff @(posedge clk_dsp) begin
        if (acc_done) begin
            rdata_hold <= acc_rdata;
        end
    end

endmodule
