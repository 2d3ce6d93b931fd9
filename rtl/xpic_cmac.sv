// Complex multiply and round

module xpic_cmac #(
    parameter int A_WIDTH = 13,
    parameter int B_WIDTH = 13
) (
    input  logic                            clk,
    input  logic signed [A_WIDTH-1:0]       a_re,
    input  logic signed [A_WIDTH-1:0]       a_im,
    input  logic signed [B_WIDTH-1:0]       b_re,
    input  logic signed [B_WIDTH-1:0]       b_im,
    input  logic                            conj_b,
    input  logic [4:0]                      shift,
    output logic signed [A_WIDTH+B_WIDTH:0] result_re,
    output logic signed [A_WIDTH+B_WIDTH:0] result_im
);

    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
    localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

    logic signed [PRODUCT_WIDTH-1:0] product_rr;
    logic signed [PRODUCT_WIDTH-1:0] product_ii;
    logic signed [PRODUCT_WIDTH-1:0] product_ri;
    logic signed [PRODUCT_WIDTH-1:0] product_ir;
    logic                            conj_q;
    logic [4:0]                      product_shift;

    logic signed [SUM_WIDTH-1:0]     sum_re;
    logic signed [SUM_WIDTH-1:0]     sum_im;
    logic [4:0]                      sum_shift;

    logic signed [SUM_WIDTH:0]       extended_re;
    logic signed [SUM_WIDTH:0]       extended_im;
    logic signed [SUM_WIDTH:0]       half_re;
    logic signed [SUM_WIDTH:0]       half_im;

    // Multiply the parts
    always_ff @(posedge clk) begin
        product_rr    <= a_re * b_re;
        product_ii    <= a_im * b_im;
        product_ri    <= a_re * b_im;
        product_ir    <= a_im * b_re;
        conj_q        <= conj_b;
        product_shift <= shift;
    end

    // Add the parts
    always_ff @(posedge clk) begin
        if (conj_q) begin
            sum_re <= SUM_WIDTH'(product_rr) + SUM_WIDTH'(product_ii);
            sum_im <= SUM_WIDTH'(product_ir) - SUM_WIDTH'(product_ri);
        end else begin
            sum_re <= SUM_WIDTH'(product_rr) - SUM_WIDTH'(product_ii);
            sum_im <= SUM_WIDTH'(product_ir) + SUM_WIDTH'(product_ri);
        end
        sum_shift <= product_shift;
    end

    // Round to nearest at the shift. A zero appended below the sum makes shift 0 exact, and
    // bit 0 of the shifted value is then the half that rounds up.
    assign extended_re = {sum_re, 1'b0};
    assign extended_im = {sum_im, 1'b0};
    assign half_re = extended_re >>> sum_shift;
    assign half_im = extended_im >>> sum_shift;

    always_ff @(posedge clk) begin
        result_re <= half_re[SUM_WIDTH:1] + SUM_WIDTH'(half_re[0]);
        result_im <= half_im[SUM_WIDTH:1] + SUM_WIDTH'(half_im[0]);
    end

endmodule
