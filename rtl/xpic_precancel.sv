// Cross-polarization precanceller

module xpic_precancel #(
    parameter int TAPS = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               mod_valid,
    input  logic [23:0]        mod_h,
    input  logic [23:0]        mod_v,
    input  logic [TAPS*16-1:0] coef_hv,
    input  logic [TAPS*16-1:0] coef_vh,
    output logic [23:0]        x_h,
    output logic [23:0]        x_v,
    output logic [23:0]        u_h,
    output logic [23:0]        u_v
);

    logic               valid_q;
    logic [23:0]        mod_h_q;
    logic [23:0]        mod_v_q;
    wire  [23:0]        line_h [TAPS];
    wire  [23:0]        line_v [TAPS];
    logic [23:0]        x_h_q;
    logic [23:0]        x_v_q;
    logic signed [24:0] direct_h_i;
    logic signed [24:0] direct_h_q;
    logic signed [24:0] direct_v_i;
    logic signed [24:0] direct_v_q;
    logic signed [19:0] prod_hv_ii_q [TAPS];
    logic signed [19:0] prod_hv_qq_q [TAPS];
    logic signed [19:0] prod_hv_iq_q [TAPS];
    logic signed [19:0] prod_hv_qi_q [TAPS];
    logic signed [19:0] prod_vh_ii_q [TAPS];
    logic signed [19:0] prod_vh_qq_q [TAPS];
    logic signed [19:0] prod_vh_iq_q [TAPS];
    logic signed [19:0] prod_vh_qi_q [TAPS];
    logic signed [24:0] sum_h_i;
    logic signed [24:0] sum_h_q;
    logic signed [24:0] sum_v_i;
    logic signed [24:0] sum_v_q;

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

    // Register the modulator port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            mod_h_q <= '0;
            mod_v_q <= '0;
        end else begin
            valid_q <= mod_valid;
            mod_h_q <= mod_h;
            mod_v_q <= mod_v;
        end
    end

    // Enter the zero sample while mod_valid is low
    assign x_h = valid_q ? mod_h_q : '0;
    assign x_v = valid_q ? mod_v_q : '0;

    // Keep earlier samples for the later taps
    assign line_h[0] = x_h;
    assign line_v[0] = x_v;

    for (genvar k = 1; k < TAPS; k++) begin : g_history
        logic [23:0] history_h_q;
        logic [23:0] history_v_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                history_h_q <= '0;
                history_v_q <= '0;
            end else begin
                history_h_q <= line_h[k-1];
                history_v_q <= line_v[k-1];
            end
        end

        assign line_h[k] = history_h_q;
        assign line_v[k] = history_v_q;
    end

    // Multiply each tap by the other polarization
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_h_q <= '0;
            x_v_q <= '0;
            for (int k = 0; k < TAPS; k++) begin
                prod_hv_ii_q[k] <= '0;
                prod_hv_qq_q[k] <= '0;
                prod_hv_iq_q[k] <= '0;
                prod_hv_qi_q[k] <= '0;
                prod_vh_ii_q[k] <= '0;
                prod_vh_qq_q[k] <= '0;
                prod_vh_iq_q[k] <= '0;
                prod_vh_qi_q[k] <= '0;
            end
        end else begin
            x_h_q <= x_h;
            x_v_q <= x_v;
            for (int k = 0; k < TAPS; k++) begin
                prod_hv_ii_q[k] <= $signed(coef_hv[16*k+8 +: 8]) * $signed(line_v[k][23:12]);
                prod_hv_qq_q[k] <= $signed(coef_hv[16*k +: 8]) * $signed(line_v[k][11:0]);
                prod_hv_iq_q[k] <= $signed(coef_hv[16*k+8 +: 8]) * $signed(line_v[k][11:0]);
                prod_hv_qi_q[k] <= $signed(coef_hv[16*k +: 8]) * $signed(line_v[k][23:12]);
                prod_vh_ii_q[k] <= $signed(coef_vh[16*k+8 +: 8]) * $signed(line_h[k][23:12]);
                prod_vh_qq_q[k] <= $signed(coef_vh[16*k +: 8]) * $signed(line_h[k][11:0]);
                prod_vh_iq_q[k] <= $signed(coef_vh[16*k+8 +: 8]) * $signed(line_h[k][11:0]);
                prod_vh_qi_q[k] <= $signed(coef_vh[16*k +: 8]) * $signed(line_h[k][23:12]);
            end
        end
    end

    // Add the taps to the direct sample with the rounding half
    assign direct_h_i = (25'($signed(x_h_q[23:12])) <<< 9) + 25'sd256;
    assign direct_h_q = (25'($signed(x_h_q[11:0])) <<< 9) + 25'sd256;
    assign direct_v_i = (25'($signed(x_v_q[23:12])) <<< 9) + 25'sd256;
    assign direct_v_q = (25'($signed(x_v_q[11:0])) <<< 9) + 25'sd256;

    always_comb begin
        sum_h_i = direct_h_i;
        sum_h_q = direct_h_q;
        sum_v_i = direct_v_i;
        sum_v_q = direct_v_q;
        for (int k = 0; k < TAPS; k++) begin
            sum_h_i = sum_h_i + 25'(prod_hv_ii_q[k]) - 25'(prod_hv_qq_q[k]);
            sum_h_q = sum_h_q + 25'(prod_hv_iq_q[k]) + 25'(prod_hv_qi_q[k]);
            sum_v_i = sum_v_i + 25'(prod_vh_ii_q[k]) - 25'(prod_vh_qq_q[k]);
            sum_v_q = sum_v_q + 25'(prod_vh_iq_q[k]) + 25'(prod_vh_qi_q[k]);
        end
    end

    // Round and clamp to u
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_h <= '0;
            u_v <= '0;
        end else begin
            u_h <= {clamp(sum_h_i[24:9]), clamp(sum_h_q[24:9])};
            u_v <= {clamp(sum_v_i[24:9]), clamp(sum_v_q[24:9])};
        end
    end

endmodule
