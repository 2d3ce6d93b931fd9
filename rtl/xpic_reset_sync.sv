// Reset synchronizer

module xpic_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic first_q;
    logic second_q;

    // Leave both stages without a reset, so that the reset asserts on a clock edge as well as
    // releasing on one. A memory write in flight is then never cut between two edges.
    always_ff @(posedge clk) begin
        first_q <= rst_in_n;
        second_q <= first_q;
    end

    // Bypass in scan mode
    assign rst_out_n = scan_mode ? rst_in_n : second_q;

endmodule
