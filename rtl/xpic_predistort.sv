// Predistorter

module xpic_predistort (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dpd_enable,
    input  logic [23:0] u,
    output logic [7:0]  tbl_addr,
    input  logic [31:0] tbl0_data,
    input  logic [31:0] tbl1_data,
    output logic [23:0] dac
);

    logic [23:0]        u_delay_q [6];
    logic signed [11:0] u_i;
    logic signed [11:0] u_q;
    logic signed [11:0] gain0_i;
    logic signed [11:0] gain0_q;
    logic signed [11:0] gain1_i;
    logic signed [11:0] gain1_q;
    logic signed [23:0] prod0_ii_q;
    logic signed [23:0] prod0_qq_q;
    logic signed [23:0] prod0_iq_q;
    logic signed [23:0] prod0_qi_q;
    logic signed [23:0] prod1_ii_q;
    logic signed [23:0] prod1_qq_q;
    logic signed [23:0] prod1_iq_q;
    logic signed [23:0] prod1_qi_q;
    logic signed [24:0] delayed_i_q;
    logic signed [24:0] delayed_q_q;
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic signed [15:0] scaled_i_q;
    logic signed [15:0] scaled_q_q;
    logic [23:0]        y;

    // Clamp a rounded part to +/-2047
    function automatic logic [11:0] clamp(input logic signed [15:0] value);
        if (value > 16'sd2047) begin
            return 12'sd2047;
        end
        if (value < -16'sd2047) begin
            return -12'sd2047;
        end
        return value[11:0];
    endfunction

    // Form the table index
    xpic_index u_index (
        .clk(clk),
        .rst_n(rst_n),
        .u(u),
        .idx(tbl_addr)
    );

    // Delay u to meet the table data, then the DAC register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 6; i++) begin
                u_delay_q[i] <= '0;
            end
        end else begin
            u_delay_q[0] <= u;
            for (int i = 1; i < 6; i++) begin
                u_delay_q[i] <= u_delay_q[i-1];
            end
        end
    end

    assign u_i = u_delay_q[3][23:12];
    assign u_q = u_delay_q[3][11:0];
    assign gain0_i = tbl0_data[23:12];
    assign gain0_q = tbl0_data[11:0];
    assign gain1_i = tbl1_data[23:12];
    assign gain1_q = tbl1_data[11:0];

    // Multiply u by both gains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod0_ii_q <= '0;
            prod0_qq_q <= '0;
            prod0_iq_q <= '0;
            prod0_qi_q <= '0;
            prod1_ii_q <= '0;
            prod1_qq_q <= '0;
            prod1_iq_q <= '0;
            prod1_qi_q <= '0;
        end else begin
            prod0_ii_q <= u_i * gain0_i;
            prod0_qq_q <= u_q * gain0_q;
            prod0_iq_q <= u_i * gain0_q;
            prod0_qi_q <= u_q * gain0_i;
            prod1_ii_q <= u_i * gain1_i;
            prod1_qq_q <= u_q * gain1_q;
            prod1_iq_q <= u_i * gain1_q;
            prod1_qi_q <= u_q * gain1_i;
        end
    end

    // Add P0 of this sample to P1 of the previous one, and round
    assign sum_i = 26'(prod0_ii_q) - 26'(prod0_qq_q) + 26'(delayed_i_q) + 26'sd512;
    assign sum_q = 26'(prod0_iq_q) + 26'(prod0_qi_q) + 26'(delayed_q_q) + 26'sd512;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed_i_q <= '0;
            delayed_q_q <= '0;
            scaled_i_q <= '0;
            scaled_q_q <= '0;
        end else begin
            delayed_i_q <= 25'(prod1_ii_q) - 25'(prod1_qq_q);
            delayed_q_q <= 25'(prod1_iq_q) + 25'(prod1_qi_q);
            scaled_i_q <= 16'(sum_i >>> 10);
            scaled_q_q <= 16'(sum_q >>> 10);
        end
    end

    // Clamp and choose the DAC sample
    assign y = {clamp(scaled_i_q), clamp(scaled_q_q)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac <= '0;
        end else begin
            dac <= dpd_enable ? y : u_delay_q[5];
        end
    end

endmodule
