// Transmit cross-polarization canceller and predistorter

module xpic_tx #(
    parameter int TAPS = 1
) (
    input  logic        clk_dsp,
    input  logic        clk_reg,
    input  logic        rst_dsp_n,
    input  logic        rst_reg_n,

    input  logic        mod_valid,
    input  logic [23:0] mod_h,
    input  logic [23:0] mod_v,

    output logic [23:0] dac_h,
    output logic [23:0] dac_v,

    input  logic        obs_valid,
    input  logic [23:0] obs_h,
    input  logic [23:0] obs_v,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic                 rst_dsp_sync_n;
    logic                 rst_reg_sync_n;

    logic                 acc_req;
    logic                 acc_we;
    logic [11:0]          acc_addr;
    logic [31:0]          acc_wdata;
    logic                 acc_done;
    logic                 acc_wait;
    logic [31:0]          acc_rdata;

    logic [TAPS*16-1:0]   coef_hv;
    logic [TAPS*16-1:0]   coef_vh;
    logic [TAPS*16-1:0]   snap_hv;
    logic [TAPS*16-1:0]   snap_vh;
    logic [23:0]          x_h;
    logic [23:0]          x_v;
    logic [23:0]          u_h;
    logic [23:0]          u_v;
    logic                 dpd_enable;

    logic [7:0]           read_addr_h;
    logic [7:0]           read_addr_v;
    logic [3:0][31:0]     table_read_data;

    logic [7:0]           fb_delay;
    logic                 capture_trigger;
    logic                 capture_abort;
    logic                 capture_disturb;
    logic                 capture_busy;
    logic                 capture_valid;
    logic                 capture_stale;
    logic                 capture_dpd;
    logic                 capture_ever;
    logic                 capture_done;
    logic                 capture_wr_ref_en;
    logic                 capture_wr_fb_en;
    logic [8:0]           capture_wr_ref_addr;
    logic [8:0]           capture_wr_fb_addr;
    logic [3:0][31:0]     capture_wr_data;

    logic                 start_tap;
    logic                 start_table;
    logic                 pass_abort;
    logic [4:0]           mu_taps;
    logic [4:0]           mu_table;
    logic                 pass_busy;
    logic                 pass_done;
    logic [15:0]          busy_cycles;
    logic                 tap_we;
    logic [3:0]           tap_sel;
    logic [15:0]          tap_wdata;
    logic [15:0]          tap_rdata;

    logic                 engine_capture_en;
    logic [8:0]           engine_capture_addr;

    logic                 table_rw_busy;
    logic [3:0]           engine_table_en;
    logic [3:0]           engine_table_we;
    logic [3:0][7:0]      engine_table_addr;
    logic [3:0][31:0]     engine_table_wdata;

    logic [3:0]           table_en;
    logic [3:0]           table_we;
    logic [3:0][7:0]      table_addr;
    logic [3:0][31:0]     table_wdata;
    logic [3:0][31:0]     table_rdata;

    logic [3:0]           capture_en;
    logic [3:0]           capture_we;
    logic [3:0][8:0]      capture_addr;
    logic [3:0][31:0]     capture_wdata;
    logic [3:0][31:0]     capture_rdata;

    // Synchronize resets
    xpic_reset_sync u_reset_dsp (
        .clk       (clk_dsp),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_dsp_sync_n)
    );

    xpic_reset_sync u_reset_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_reg_sync_n)
    );

    // Register port
    xpic_reg_bridge u_bridge (
        .clk_reg   (clk_reg),
        .rst_reg_n (rst_reg_sync_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk_dsp   (clk_dsp),
        .rst_dsp_n (rst_dsp_sync_n),
        .acc_req   (acc_req),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_done  (acc_done),
        .acc_rdata (acc_rdata),
        .acc_wait  (acc_wait)
    );

    xpic_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk                 (clk_dsp),
        .rst_n               (rst_dsp_sync_n),
        .scan_en             (scan_en),
        .acc_req             (acc_req),
        .acc_wait            (acc_wait),
        .acc_we              (acc_we),
        .acc_addr            (acc_addr),
        .acc_wdata           (acc_wdata),
        .acc_done            (acc_done),
        .acc_rdata           (acc_rdata),
        .dpd_enable          (dpd_enable),
        .fb_delay            (fb_delay),
        .capture_trigger     (capture_trigger),
        .capture_abort       (capture_abort),
        .capture_disturb     (capture_disturb),
        .capture_busy        (capture_busy),
        .capture_valid       (capture_valid),
        .capture_stale       (capture_stale),
        .capture_dpd         (capture_dpd),
        .capture_ever        (capture_ever),
        .capture_done        (capture_done),
        .start_tap           (start_tap),
        .start_table         (start_table),
        .pass_abort          (pass_abort),
        .mu_taps             (mu_taps),
        .mu_table            (mu_table),
        .pass_busy           (pass_busy),
        .pass_done           (pass_done),
        .busy_cycles         (busy_cycles),
        .tap_we              (tap_we),
        .tap_sel             (tap_sel),
        .tap_wdata           (tap_wdata),
        .tap_rdata           (tap_rdata),
        .table_rw_busy       (table_rw_busy),
        .engine_table_en     (engine_table_en),
        .engine_table_we     (engine_table_we),
        .engine_table_addr   (engine_table_addr),
        .engine_table_wdata  (engine_table_wdata),
        .table_en            (table_en),
        .table_we            (table_we),
        .table_addr          (table_addr),
        .table_wdata         (table_wdata),
        .table_rdata         (table_rdata),
        .capture_wr_ref_en   (capture_wr_ref_en),
        .capture_wr_fb_en    (capture_wr_fb_en),
        .capture_wr_ref_addr (capture_wr_ref_addr),
        .capture_wr_fb_addr  (capture_wr_fb_addr),
        .capture_wr_data     (capture_wr_data),
        .engine_capture_en   (engine_capture_en),
        .engine_capture_addr (engine_capture_addr),
        .capture_en          (capture_en),
        .capture_we          (capture_we),
        .capture_addr        (capture_addr),
        .capture_wdata       (capture_wdata),
        .capture_rdata       (capture_rdata)
    );

    // Real-time datapath
    xpic_precancel #(
        .TAPS (TAPS)
    ) u_precancel (
        .clk       (clk_dsp),
        .rst_n     (rst_dsp_sync_n),
        .mod_valid (mod_valid),
        .mod_h     (mod_h),
        .mod_v     (mod_v),
        .coef_hv   (coef_hv),
        .coef_vh   (coef_vh),
        .x_h       (x_h),
        .x_v       (x_v),
        .u_h       (u_h),
        .u_v       (u_v)
    );

    xpic_predistort u_predistort_h (
        .clk        (clk_dsp),
        .rst_n      (rst_dsp_sync_n),
        .dpd_enable (dpd_enable),
        .u          (u_h),
        .tbl_addr   (read_addr_h),
        .tbl0_data  (table_read_data[0]),
        .tbl1_data  (table_read_data[1]),
        .dac        (dac_h)
    );

    xpic_predistort u_predistort_v (
        .clk        (clk_dsp),
        .rst_n      (rst_dsp_sync_n),
        .dpd_enable (dpd_enable),
        .u          (u_v),
        .tbl_addr   (read_addr_v),
        .tbl0_data  (table_read_data[2]),
        .tbl1_data  (table_read_data[3]),
        .dac        (dac_v)
    );

    // Capture control
    xpic_capture #(
        .TAPS (TAPS)
    ) u_capture (
        .clk         (clk_dsp),
        .rst_n       (rst_dsp_sync_n),
        .scan_en     (scan_en),
        .trigger     (capture_trigger),
        .abort       (capture_abort),
        .fb_delay    (fb_delay),
        .dpd_enable  (dpd_enable),
        .coef_hv     (coef_hv),
        .coef_vh     (coef_vh),
        .disturb     (capture_disturb),
        .x_h         (x_h),
        .x_v         (x_v),
        .obs_valid   (obs_valid),
        .obs_h       (obs_h),
        .obs_v       (obs_v),
        .busy        (capture_busy),
        .valid       (capture_valid),
        .stale       (capture_stale),
        .dpd_saved   (capture_dpd),
        .ever        (capture_ever),
        .done        (capture_done),
        .snap_hv     (snap_hv),
        .snap_vh     (snap_vh),
        .wr_ref_en   (capture_wr_ref_en),
        .wr_fb_en    (capture_wr_fb_en),
        .wr_ref_addr (capture_wr_ref_addr),
        .wr_fb_addr  (capture_wr_fb_addr),
        .wr_ref_h    (capture_wr_data[0]),
        .wr_ref_v    (capture_wr_data[1]),
        .wr_fb_h     (capture_wr_data[2]),
        .wr_fb_v     (capture_wr_data[3])
    );

    // Adaptation engine
    xpic_lms #(
        .TAPS (TAPS)
    ) u_lms (
        .clk          (clk_dsp),
        .rst_n        (rst_dsp_sync_n),
        .scan_en      (scan_en),
        .start_tap    (start_tap),
        .start_table  (start_table),
        .abort        (pass_abort),
        .mu_taps      (mu_taps),
        .mu_table     (mu_table),
        .snap_hv      (snap_hv),
        .snap_vh      (snap_vh),
        .busy         (pass_busy),
        .done         (pass_done),
        .busy_cycles  (busy_cycles),
        .coef_hv      (coef_hv),
        .coef_vh      (coef_vh),
        .tap_we       (tap_we),
        .tap_sel      (tap_sel),
        .tap_wdata    (tap_wdata),
        .tap_rdata    (tap_rdata),
        .cap_rd_en    (engine_capture_en),
        .cap_rd_addr  (engine_capture_addr),
        .cap_ref_h    (capture_rdata[0]),
        .cap_ref_v    (capture_rdata[1]),
        .cap_fb_h     (capture_rdata[2]),
        .cap_fb_v     (capture_rdata[3]),
        .tbl_rw_busy  (table_rw_busy),
        .tbl_h0_en    (engine_table_en[0]),
        .tbl_h0_we    (engine_table_we[0]),
        .tbl_h0_addr  (engine_table_addr[0]),
        .tbl_h0_wdata (engine_table_wdata[0]),
        .tbl_h0_rdata (table_rdata[0]),
        .tbl_h1_en    (engine_table_en[1]),
        .tbl_h1_we    (engine_table_we[1]),
        .tbl_h1_addr  (engine_table_addr[1]),
        .tbl_h1_wdata (engine_table_wdata[1]),
        .tbl_h1_rdata (table_rdata[1]),
        .tbl_v0_en    (engine_table_en[2]),
        .tbl_v0_we    (engine_table_we[2]),
        .tbl_v0_addr  (engine_table_addr[2]),
        .tbl_v0_wdata (engine_table_wdata[2]),
        .tbl_v0_rdata (table_rdata[2]),
        .tbl_v1_en    (engine_table_en[3]),
        .tbl_v1_we    (engine_table_we[3]),
        .tbl_v1_addr  (engine_table_addr[3]),
        .tbl_v1_wdata (engine_table_wdata[3]),
        .tbl_v1_rdata (table_rdata[3])
    );

    // Gain tables
    xpic_table_ram u_table_h0 (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rd_en    (1'b1),
        .rd_addr  (read_addr_h),
        .rd_data  (table_read_data[0]),
        .rw_en    (table_en[0]),
        .rw_we    (table_we[0]),
        .rw_addr  (table_addr[0]),
        .rw_wdata (table_wdata[0]),
        .rw_rdata (table_rdata[0])
    );

    xpic_table_ram u_table_h1 (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rd_en    (1'b1),
        .rd_addr  (read_addr_h),
        .rd_data  (table_read_data[1]),
        .rw_en    (table_en[1]),
        .rw_we    (table_we[1]),
        .rw_addr  (table_addr[1]),
        .rw_wdata (table_wdata[1]),
        .rw_rdata (table_rdata[1])
    );

    xpic_table_ram u_table_v0 (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rd_en    (1'b1),
        .rd_addr  (read_addr_v),
        .rd_data  (table_read_data[2]),
        .rw_en    (table_en[2]),
        .rw_we    (table_we[2]),
        .rw_addr  (table_addr[2]),
        .rw_wdata (table_wdata[2]),
        .rw_rdata (table_rdata[2])
    );

    xpic_table_ram u_table_v1 (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rd_en    (1'b1),
        .rd_addr  (read_addr_v),
        .rd_data  (table_read_data[3]),
        .rw_en    (table_en[3]),
        .rw_we    (table_we[3]),
        .rw_addr  (table_addr[3]),
        .rw_wdata (table_wdata[3]),
        .rw_rdata (table_rdata[3])
    );

    // Captures
    xpic_capture_ram u_cap_ref_h (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rw_en    (capture_en[0]),
        .rw_we    (capture_we[0]),
        .rw_addr  (capture_addr[0]),
        .rw_wdata (capture_wdata[0]),
        .rw_rdata (capture_rdata[0])
    );

    xpic_capture_ram u_cap_ref_v (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rw_en    (capture_en[1]),
        .rw_we    (capture_we[1]),
        .rw_addr  (capture_addr[1]),
        .rw_wdata (capture_wdata[1]),
        .rw_rdata (capture_rdata[1])
    );

    xpic_capture_ram u_cap_fb_h (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rw_en    (capture_en[2]),
        .rw_we    (capture_we[2]),
        .rw_addr  (capture_addr[2]),
        .rw_wdata (capture_wdata[2]),
        .rw_rdata (capture_rdata[2])
    );

    xpic_capture_ram u_cap_fb_v (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_sync_n),
        .rw_en    (capture_en[3]),
        .rw_we    (capture_we[3]),
        .rw_addr  (capture_addr[3]),
        .rw_wdata (capture_wdata[3]),
        .rw_rdata (capture_rdata[3])
    );

    // Leave scan chains to layout, which stitches them by placement.
    assign scan_out = 8'd0;

endmodule
