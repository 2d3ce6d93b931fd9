// Register bank and access control

module xpic_regs #(
    parameter int TAPS = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Access from the bridge
    input  logic             acc_req,
    input  logic             acc_wait,
    input  logic             acc_we,
    input  logic [11:0]      acc_addr,
    input  logic [31:0]      acc_wdata,
    output logic             acc_done,
    output logic [31:0]      acc_rdata,

    // Datapath and capture control
    output logic             dpd_enable,
    output logic [7:0]       fb_delay,
    output logic             capture_trigger,
    output logic             capture_abort,
    output logic             capture_disturb,
    input  logic             capture_busy,
    input  logic             capture_valid,
    input  logic             capture_stale,
    input  logic             capture_dpd,
    input  logic             capture_ever,
    input  logic             capture_done,

    // Adaptation engine
    output logic             start_tap,
    output logic             start_table,
    output logic             pass_abort,
    output logic [4:0]       mu_taps,
    output logic [4:0]       mu_table,
    input  logic             pass_busy,
    input  logic             pass_done,
    input  logic [15:0]      busy_cycles,
    output logic             tap_we,
    output logic [3:0]       tap_sel,
    output logic [15:0]      tap_wdata,
    input  logic [15:0]      tap_rdata,

    // Table read-write ports, H0, H1, V0, V1
    input  logic             table_rw_busy,
    input  logic [3:0]       engine_table_en,
    input  logic [3:0]       engine_table_we,
    input  logic [3:0][7:0]  engine_table_addr,
    input  logic [3:0][31:0] engine_table_wdata,
    output logic [3:0]       table_en,
    output logic [3:0]       table_we,
    output logic [3:0][7:0]  table_addr,
    output logic [3:0][31:0] table_wdata,
    input  logic [3:0][31:0] table_rdata,

    // Capture read-write ports, ref H, ref V, fb H, fb V
    input  logic             capture_wr_ref_en,
    input  logic             capture_wr_fb_en,
    input  logic [8:0]       capture_wr_ref_addr,
    input  logic [8:0]       capture_wr_fb_addr,
    input  logic [3:0][31:0] capture_wr_data,
    input  logic             engine_capture_en,
    input  logic [8:0]       engine_capture_addr,
    output logic [3:0]       capture_en,
    output logic [3:0]       capture_we,
    output logic [3:0][8:0]  capture_addr,
    output logic [3:0][31:0] capture_wdata,
    input  logic [3:0][31:0] capture_rdata
);

    localparam logic [31:0] IDENT = 32'h5850_0100 + 32'(TAPS);

    typedef enum logic [3:0] {
        TARGET_NONE,
        TARGET_CONTROL,
        TARGET_COMMAND,
        TARGET_STATUS,
        TARGET_FB_DELAY,
        TARGET_MU_TAPS,
        TARGET_MU_TABLE,
        TARGET_PASS_COUNT,
        TARGET_BUSY_CYCLES,
        TARGET_IDENT,
        TARGET_TAP,
        TARGET_TABLE,
        TARGET_CAPTURE
    } target_t;

    // A memory read walks the wrapper's pin, macro and data registers.
    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_PERFORM,
        ACCESS_PIN,
        ACCESS_MACRO,
        ACCESS_DATA
    } access_state_t;

    typedef enum logic [2:0] {
        SEQUENCE_IDLE,
        SEQUENCE_CAPTURE,
        SEQUENCE_CAPTURING,
        SEQUENCE_PASS,
        SEQUENCE_PASSING
    } sequence_state_t;

    logic            bank_clk;
    logic            bank_enable;

    target_t         target_next;
    target_t         target;
    logic [1:0]      memory_sel;

    access_state_t   access_state;
    access_state_t   access_next;
    logic            perform;
    logic            perform_write;
    logic            access_finish;
    logic            load_rdata;
    logic [31:0]     register_word;
    logic [31:0]     memory_word;

    logic            auto_enable;
    logic            pass_kind;
    logic            restart_q;
    logic [15:0]     pass_count;
    logic            status_capture_done;
    logic            status_pass_done;
    logic            status_dropped;
    logic            status_pass_error;
    logic            status_access_error;
    logic [12:0]     status_word;

    logic            write_control;
    logic            write_status;
    logic            write_fb_delay;
    logic            write_mu_taps;
    logic            write_mu_table;
    logic            dpd_change;
    logic            auto_rise;

    logic            command;
    logic            abort_command;
    logic            trigger_command;
    logic            tap_command;
    logic            table_command;
    logic            drop_command;
    logic            pass_command_refused;
    logic            manual_trigger;
    logic            manual_start;
    logic            manual_refuse;

    logic            capture_running;
    logic            pass_running;
    logic            table_pass_running;

    logic            memory_target;
    logic            memory_refused;
    logic            memory_port_free;
    logic            memory_issue;
    logic            access_refused;
    logic [3:0]      register_table_en;
    logic [3:0]      register_capture_en;

    sequence_state_t sequence_state;
    sequence_state_t sequence_next;
    logic            sequence_quiet;
    logic            sequence_table;
    logic            sequence_refused;
    logic            sequence_trigger;
    logic            sequence_start;
    logic            sequence_refuse;
    logic            last_tap;

    logic            start_any;
    logic            start_kind;

    // Gate the bank clock
    xpic_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (bank_enable),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    // Decode the access address
    always_comb begin
        target_next = TARGET_NONE;
        if (acc_addr[11]) begin
            target_next = TARGET_CAPTURE;
        end else if (acc_addr[10]) begin
            target_next = TARGET_TABLE;
        end else if (acc_addr[9:4] == 6'h04) begin
            if (int'(acc_addr[2:0]) < TAPS) begin
                target_next = TARGET_TAP;
            end
        end else if (acc_addr[9:4] == 6'h00) begin
            case (acc_addr[3:0])
                4'h0:    target_next = TARGET_CONTROL;
                4'h1:    target_next = TARGET_COMMAND;
                4'h2:    target_next = TARGET_STATUS;
                4'h3:    target_next = TARGET_FB_DELAY;
                4'h4:    target_next = TARGET_MU_TAPS;
                4'h5:    target_next = TARGET_MU_TABLE;
                4'h6:    target_next = TARGET_PASS_COUNT;
                4'h7:    target_next = TARGET_BUSY_CYCLES;
                4'h8:    target_next = TARGET_IDENT;
                default: target_next = TARGET_NONE;
            endcase
        end
    end

    always_ff @(posedge bank_clk) begin
        if (acc_req) begin
            target     <= target_next;
            memory_sel <= acc_addr[11] ? acc_addr[10:9] : acc_addr[9:8];
            tap_sel    <= acc_addr[3:0];
        end
    end

    // Count a start pulse as running, because busy rises only at the edge that takes it.
    assign capture_running    = capture_busy | capture_trigger;
    assign pass_running       = pass_busy | start_tap | start_table;
    assign table_pass_running = pass_running & pass_kind;

    // Classify the access
    assign perform       = access_state == ACCESS_PERFORM;
    assign perform_write = perform & acc_we;
    assign memory_target = target == TARGET_TABLE || target == TARGET_CAPTURE;

    always_comb begin
        if (target == TARGET_TABLE) begin
            memory_refused   = acc_we & table_pass_running;
            memory_port_free = ~table_rw_busy;
        end else begin
            memory_refused   = acc_we & pass_running;
            memory_port_free = ~capture_running & ~capture_wr_ref_en & ~capture_wr_fb_en & ~engine_capture_en;
        end
    end

    assign memory_issue   = perform & memory_target & ~memory_refused & memory_port_free;
    assign access_refused = perform_write & ((target == TARGET_TAP & pass_running) | (memory_target & memory_refused));

    assign access_finish = (perform & ~memory_target)
                         | (perform & memory_target & memory_refused)
                         | (memory_issue & acc_we)
                         | (access_state == ACCESS_DATA);

    // Step the access
    always_comb begin
        access_next = access_state;
        unique case (access_state)
            ACCESS_IDLE: begin
                if (acc_req) begin
                    access_next = ACCESS_PERFORM;
                end
            end
            ACCESS_PERFORM: begin
                if (access_finish) begin
                    access_next = ACCESS_IDLE;
                end else if (memory_issue) begin
                    access_next = ACCESS_PIN;
                end
            end
            ACCESS_PIN:   access_next = ACCESS_MACRO;
            ACCESS_MACRO: access_next = ACCESS_DATA;
            ACCESS_DATA:  access_next = ACCESS_IDLE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            acc_done     <= 1'b0;
        end else begin
            access_state <= access_next;
            acc_done     <= access_finish;
        end
    end

    // Decode register writes
    assign write_control  = perform_write & target == TARGET_CONTROL;
    assign write_status   = perform_write & target == TARGET_STATUS;
    assign write_fb_delay = perform_write & target == TARGET_FB_DELAY;
    assign write_mu_taps  = perform_write & target == TARGET_MU_TAPS;
    assign write_mu_table = perform_write & target == TARGET_MU_TABLE;
    assign dpd_change     = write_control & (acc_wdata[0] != dpd_enable);
    assign auto_rise      = write_control & acc_wdata[1] & ~auto_enable;

    // Decode commands by priority
    assign command         = perform_write & target == TARGET_COMMAND;
    assign abort_command   = command & acc_wdata[3];
    assign trigger_command = command & ~acc_wdata[3] & acc_wdata[0];
    assign tap_command     = command & ~acc_wdata[3] & ~acc_wdata[0] & acc_wdata[1];
    assign table_command   = command & ~acc_wdata[3] & ~acc_wdata[0] & ~acc_wdata[1] & acc_wdata[2];

    assign drop_command = (trigger_command | tap_command | table_command)
                        & (auto_enable | capture_running | pass_running);

    assign pass_command_refused = ~capture_ever | ~capture_valid | capture_stale
                                | (table_command & ~capture_dpd);

    assign manual_trigger = trigger_command & ~drop_command;
    assign manual_start   = (tap_command | table_command) & ~drop_command & ~pass_command_refused;
    assign manual_refuse  = (tap_command | table_command) & ~drop_command & pass_command_refused;

    // Start nothing while an access is open or waits in the bridge. A capture then never
    // begins under a waiting capture access, and a tap, table or dpd_enable change never
    // meets a trigger.
    assign sequence_quiet   = access_state == ACCESS_IDLE && !acc_req && !acc_wait;
    assign sequence_table   = last_tap & dpd_enable;
    assign sequence_refused = ~capture_ever | ~capture_valid | capture_stale
                            | (sequence_table & ~capture_dpd);

    always_comb begin
        sequence_next    = sequence_state;
        sequence_trigger = 1'b0;
        sequence_start   = 1'b0;
        sequence_refuse  = 1'b0;
        unique case (sequence_state)
            SEQUENCE_IDLE: begin
                if (auto_enable) begin
                    sequence_next = SEQUENCE_CAPTURE;
                end
            end
            SEQUENCE_CAPTURE: begin
                if (!auto_enable) begin
                    sequence_next = SEQUENCE_IDLE;
                end else if (sequence_quiet && !capture_running && !pass_running) begin
                    sequence_trigger = 1'b1;
                    sequence_next    = SEQUENCE_CAPTURING;
                end
            end
            SEQUENCE_CAPTURING: begin
                if (capture_done) begin
                    sequence_next = SEQUENCE_PASS;
                end
            end
            SEQUENCE_PASS: begin
                if (!auto_enable) begin
                    sequence_next = SEQUENCE_IDLE;
                end else if (sequence_quiet && sequence_refused) begin
                    sequence_refuse = 1'b1;
                    sequence_next   = SEQUENCE_CAPTURE;
                end else if (sequence_quiet) begin
                    sequence_start = 1'b1;
                    sequence_next  = SEQUENCE_PASSING;
                end
            end
            SEQUENCE_PASSING: begin
                if (pass_done) begin
                    sequence_next = SEQUENCE_CAPTURE;
                end
            end
        endcase
        if (abort_command) begin
            sequence_next = SEQUENCE_IDLE;
        end
    end

    // Keep the pass order, restarting it whenever auto mode is switched on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_state <= SEQUENCE_IDLE;
            last_tap       <= 1'b0;
            restart_q      <= 1'b0;
        end else begin
            sequence_state <= sequence_next;

            // Let a restart win over the end of a pass that was still running
            if (auto_rise) begin
                last_tap  <= 1'b0;
                restart_q <= sequence_state == SEQUENCE_PASSING;
            end else if (sequence_state == SEQUENCE_PASSING && pass_done) begin
                last_tap  <= ~pass_kind & ~restart_q;
                restart_q <= 1'b0;
            end
        end
    end

    // Issue commands to capture and engine
    assign start_any  = manual_start | sequence_start;
    assign start_kind = manual_start ? table_command : sequence_table;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_trigger <= 1'b0;
            start_tap       <= 1'b0;
            start_table     <= 1'b0;
        end else begin
            capture_trigger <= manual_trigger | sequence_trigger;
            start_tap       <= start_any & ~start_kind;
            start_table     <= start_any & start_kind;
        end
    end

    // Abort in the cycle of the decision. A capture or pass that ends at this edge is then
    // either stopped by it or already idle, never completed and invalidated.
    assign capture_abort = abort_command & (capture_running | pass_running);
    assign pass_abort    = abort_command & pass_running;

    // Write taps and mark disturbances
    assign tap_we    = perform_write & target == TARGET_TAP & ~pass_running;
    assign tap_wdata = acc_wdata[15:0];

    assign capture_disturb = tap_we | (memory_issue & acc_we & target == TARGET_TABLE) | dpd_change;

    // Hold the register bank
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            dpd_enable          <= 1'b0;
            auto_enable         <= 1'b0;
            fb_delay            <= 8'd0;
            mu_taps             <= 5'd0;
            mu_table            <= 5'd0;
            pass_kind           <= 1'b0;
            pass_count          <= 16'd0;
            status_capture_done <= 1'b0;
            status_pass_done    <= 1'b0;
            status_dropped      <= 1'b0;
            status_pass_error   <= 1'b0;
            status_access_error <= 1'b0;
        end else begin
            if (write_control) begin
                dpd_enable <= acc_wdata[0];
            end

            if (write_control) begin
                auto_enable <= acc_wdata[1];
            end else if (abort_command) begin
                auto_enable <= 1'b0;
            end

            if (write_fb_delay) begin
                fb_delay <= acc_wdata[7:0];
            end

            if (write_mu_taps) begin
                mu_taps <= acc_wdata[4:0];
            end

            if (write_mu_table) begin
                mu_table <= acc_wdata[4:0];
            end

            if (start_any) begin
                pass_kind <= start_kind;
            end

            if (pass_done) begin
                pass_count <= pass_count + 16'd1;
            end

            // Let a set win over a clear in the same cycle, so that no event is lost.
            if (capture_done) begin
                status_capture_done <= 1'b1;
            end else if (write_status && acc_wdata[8]) begin
                status_capture_done <= 1'b0;
            end

            if (pass_done) begin
                status_pass_done <= 1'b1;
            end else if (write_status && acc_wdata[9]) begin
                status_pass_done <= 1'b0;
            end

            if (drop_command) begin
                status_dropped <= 1'b1;
            end else if (write_status && acc_wdata[10]) begin
                status_dropped <= 1'b0;
            end

            if (manual_refuse || sequence_refuse) begin
                status_pass_error <= 1'b1;
            end else if (write_status && acc_wdata[11]) begin
                status_pass_error <= 1'b0;
            end

            if (access_refused) begin
                status_access_error <= 1'b1;
            end else if (write_status && acc_wdata[12]) begin
                status_access_error <= 1'b0;
            end
        end
    end

    // Enable the bank clock on every event the bank loads
    assign load_rdata = (perform & ~acc_we & ~memory_target) | (access_state == ACCESS_DATA);

    assign bank_enable = acc_req
                       | load_rdata
                       | write_control
                       | write_status
                       | write_fb_delay
                       | write_mu_taps
                       | write_mu_table
                       | abort_command
                       | drop_command
                       | start_any
                       | manual_refuse
                       | sequence_refuse
                       | access_refused
                       | capture_done
                       | pass_done;

    // Show a completion in the cycle it arrives, because the busy bit has already fallen then
    assign status_word = {
        status_access_error,
        status_pass_error,
        status_dropped,
        status_pass_done | pass_done,
        status_capture_done | capture_done,
        2'b00,
        capture_dpd,
        capture_stale,
        capture_valid,
        pass_kind,
        pass_busy,
        capture_busy
    };

    always_comb begin
        case (target)
            TARGET_CONTROL:     register_word = {30'd0, auto_enable, dpd_enable};
            TARGET_STATUS:      register_word = {19'd0, status_word};
            TARGET_FB_DELAY:    register_word = {24'd0, fb_delay};
            TARGET_MU_TAPS:     register_word = {27'd0, mu_taps};
            TARGET_MU_TABLE:    register_word = {27'd0, mu_table};
            TARGET_PASS_COUNT:  register_word = {16'd0, pass_count};
            TARGET_BUSY_CYCLES: register_word = {16'd0, busy_cycles};
            TARGET_IDENT:       register_word = IDENT;
            TARGET_TAP:         register_word = {16'd0, tap_rdata};
            default:            register_word = 32'd0;
        endcase
    end

    always_comb begin
        if (target == TARGET_TABLE) begin
            memory_word = table_rdata[memory_sel];
        end else begin
            memory_word = capture_rdata[memory_sel];
            memory_word[31:24] = 8'd0;
        end
    end

    always_ff @(posedge bank_clk) begin
        if (load_rdata) begin
            acc_rdata <= access_state == ACCESS_DATA ? memory_word : register_word;
        end
    end

    // Share the table read-write ports
    always_comb begin
        for (int t = 0; t < 4; t++) begin
            register_table_en[t] = memory_issue & target == TARGET_TABLE & memory_sel == 2'(t);
            if (table_rw_busy) begin
                table_en[t]    = engine_table_en[t];
                table_we[t]    = engine_table_we[t];
                table_addr[t]  = engine_table_addr[t];
                table_wdata[t] = engine_table_wdata[t];
            end else begin
                table_en[t]    = register_table_en[t];
                table_we[t]    = register_table_en[t] & acc_we;
                table_addr[t]  = acc_addr[7:0];
                table_wdata[t] = acc_wdata;
            end
        end
    end

    // Share the capture read-write ports. The engine reads all four at most once a slot of
    // two or more cycles, so a register access that yields to it waits one cycle at most.
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            register_capture_en[c] = memory_issue & target == TARGET_CAPTURE & memory_sel == 2'(c);
            if (c < 2 ? capture_wr_ref_en : capture_wr_fb_en) begin
                capture_en[c]    = 1'b1;
                capture_we[c]    = 1'b1;
                capture_addr[c]  = c < 2 ? capture_wr_ref_addr : capture_wr_fb_addr;
                capture_wdata[c] = capture_wr_data[c];
            end else if (engine_capture_en) begin
                capture_en[c]    = 1'b1;
                capture_we[c]    = 1'b0;
                capture_addr[c]  = engine_capture_addr;
                capture_wdata[c] = {8'd0, acc_wdata[23:0]};
            end else begin
                capture_en[c]    = register_capture_en[c];
                capture_we[c]    = register_capture_en[c] & acc_we;
                capture_addr[c]  = acc_addr[8:0];
                capture_wdata[c] = {8'd0, acc_wdata[23:0]};
            end
        end
    end

endmodule
