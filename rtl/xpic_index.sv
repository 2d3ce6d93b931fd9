// Gain table index

module xpic_index (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] u,
    output logic [7:0]  idx
);

    logic signed [11:0] u_i;
    logic signed [11:0] u_q;
    logic [21:0]        square_i_q;
    logic [21:0]        square_q_q;
    logic [22:0]        power;

    assign u_i = u[23:12];
    assign u_q = u[11:0];

    // Square both parts. Each part of u is clamped to 2047 in magnitude, so 22 bits hold
    // its square.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_i_q <= '0;
            square_q_q <= '0;
        end else begin
            square_i_q <= 22'(u_i * u_i);
            square_q_q <= 22'(u_q * u_q);
        end
    end

    // Truncate the squared magnitude
    assign power = square_i_q + square_q_q;
    assign idx = 8'(power >> 15);

endmodule
