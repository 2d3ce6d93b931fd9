// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int Chains = 8;
    localparam int MaxShifts = 16384;
    localparam int AlternatingBits = 16;
    localparam int WalkingBits = 32;
    localparam int RandomBits = 80;
    localparam int PatternBits = AlternatingBits + WalkingBits + RandomBits;
    localparam int ExtraShifts = 64;
    localparam real HalfPeriod = 25.0;
    localparam real DriveDelay = 10.0;
    localparam real SampleDelay = 30.0;

    logic        clk_dsp = 1'b0;
    logic        clk_reg = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire  [23:0] dac_h;
    wire  [23:0] dac_v;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // Hold resets released and the functional inputs still, with scan on
    xpic_tx dut (
        .clk_dsp   (clk_dsp),
        .clk_reg   (clk_reg),
        .rst_dsp_n (1'b1),
        .rst_reg_n (1'b1),
        .mod_valid (1'b0),
        .mod_h     (24'd0),
        .mod_v     (24'd0),
        .dac_h     (dac_h),
        .dac_v     (dac_v),
        .obs_valid (1'b0),
        .obs_h     (24'd0),
        .obs_v     (24'd0),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (12'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run both clocks in phase at the shift rate
    always #(HalfPeriod) clk_dsp = ~clk_dsp;
    always #(HalfPeriod) clk_reg = ~clk_reg;

    int   length [Chains];
    logic pattern [Chains][PatternBits];
    logic trace [Chains][MaxShifts];

    // Build each chain's pattern: alternating bits, a walking one, then a pseudo-random run
    task automatic build_patterns();
        logic [15:0] lfsr;
        for (int chain = 0; chain < Chains; chain++) begin
            lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
            for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
                if (bit_index < AlternatingBits) begin
                    pattern[chain][bit_index] = (bit_index + chain) % 2;
                end else if (bit_index < AlternatingBits + WalkingBits) begin
                    pattern[chain][bit_index] = (bit_index == AlternatingBits + 4 + 3 * chain);
                end else begin
                    pattern[chain][bit_index] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    endtask

    // Check whether the pattern comes out whole after a given number of shifts
    function automatic bit emerges_after(int chain, int shifts);
        for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
            if (trace[chain][shifts + bit_index] !== pattern[chain][bit_index]) return 0;
        end
        return 1;
    endfunction

    // Find the first pattern bit that differs after the expected shifts
    function automatic int first_mismatch(int chain, int shifts);
        for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
            if (trace[chain][shifts + bit_index] !== pattern[chain][bit_index]) return bit_index;
        end
        return -1;
    endfunction

    int total_shifts;
    int given;
    int failures;
    int found;
    int mismatch;

    initial begin
        // Read the chain lengths
        total_shifts = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            given = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
                $display("scan_shift: FAIL, no length given for chain %0d (+length%0d=N)", chain, chain);
                $fatal(1);
            end
            length[chain] = given;
            if (length[chain] > total_shifts) total_shifts = length[chain];
        end
        total_shifts += PatternBits + ExtraShifts;
        if (total_shifts > MaxShifts) begin
            $display("scan_shift: FAIL, %0d shifts exceed the trace of %0d", total_shifts, MaxShifts);
            $fatal(1);
        end
        build_patterns();
        $display("scan_shift: %0d shifts of %0d pattern bits into %0d chains", total_shifts, PatternBits, Chains);

        // Shift, driving scan_in after each rising edge and sampling scan_out before the next
        for (int shift = 0; shift < total_shifts; shift++) begin
            @(posedge clk_dsp);
            #(DriveDelay);
            for (int chain = 0; chain < Chains; chain++) begin
                scan_in[chain] = shift < PatternBits ? pattern[chain][shift] : 1'b0;
            end
            #(SampleDelay - DriveDelay);
            for (int chain = 0; chain < Chains; chain++) begin
                trace[chain][shift] = scan_out[chain];
            end
            if ((shift + 1) % 256 == 0) $display("scan_shift: %0d of %0d shifts", shift + 1, total_shifts);
        end

        // Judge each chain
        failures = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            if (emerges_after(chain, length[chain])) begin
                $display("scan_shift: chain %0d PASS, %0d bits out after exactly %0d shifts", chain, PatternBits, length[chain]);
                continue;
            end
            failures++;
            mismatch = first_mismatch(chain, length[chain]);
            found = -1;
            for (int shifts = 0; shifts + PatternBits <= total_shifts && found < 0; shifts++) begin
                if (emerges_after(chain, shifts)) found = shifts;
            end
            if (found >= 0) begin
                $display("scan_shift: chain %0d FAIL, pattern came out after %0d shifts, expected %0d", chain, found, length[chain]);
            end else begin
                $display("scan_shift: chain %0d FAIL, pattern never came out whole, and after %0d shifts bit %0d came out %b, not %b",
                         chain, length[chain], mismatch, trace[chain][length[chain] + mismatch], pattern[chain][mismatch]);
            end
        end
        if (failures) begin
            $display("scan_shift: FAIL, %0d of %0d chains", failures, Chains);
            $fatal(1);
        end
        $display("scan_shift: PASS, all %0d chains", Chains);
        $finish;
    end

endmodule
