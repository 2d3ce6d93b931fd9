// Two-flop synchronizer

module xpic_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;

    // Resample in two stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= '0;
            second_q <= '0;
        end else begin
            first_q <= d;
            second_q <= first_q;
        end
    end

    assign q = second_q;

endmodule
