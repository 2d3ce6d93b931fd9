// Top-level testbench of xpic_tx

`timescale 1ns / 1ps

module xpic_tx_tb;

  import xpic_model::*;

  localparam real REG_PERIOD = 40.0;
  localparam real REG_PHASE = 3.7;
  localparam int EDGES = 800000;
  localparam int LATENCY = 10;
  localparam int NEVER = 32'h7fffffff;
  localparam real FAR = 1.0e15;
  localparam int AT_ONCE = 8;

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] FB_DELAY = 12'h003;
  localparam logic [11:0] MU_TAPS = 12'h004;
  localparam logic [11:0] MU_TABLE = 12'h005;
  localparam logic [11:0] PASS_COUNT = 12'h006;
  localparam logic [11:0] BUSY_CYCLES = 12'h007;
  localparam logic [11:0] IDENT = 12'h008;
  localparam logic [11:0] TAP_HV = 12'h040;
  localparam logic [11:0] TAP_VH = 12'h048;
  localparam logic [11:0] TABLES = 12'h400;
  localparam logic [11:0] CAPTURES = 12'h800;

  localparam logic [31:0] CMD_TRIGGER = 32'h1;
  localparam logic [31:0] CMD_TAP_PASS = 32'h2;
  localparam logic [31:0] CMD_TABLE_PASS = 32'h4;
  localparam logic [31:0] CMD_ABORT = 32'h8;

  localparam logic [31:0] CAPTURE_BUSY = 32'h001;
  localparam logic [31:0] PASS_BUSY = 32'h002;
  localparam logic [31:0] PASS_KIND = 32'h004;
  localparam logic [31:0] CAPTURE_VALID = 32'h008;
  localparam logic [31:0] CAPTURE_STALE = 32'h010;
  localparam logic [31:0] CAPTURE_DPD = 32'h020;
  localparam logic [31:0] CAPTURE_DONE = 32'h100;
  localparam logic [31:0] PASS_DONE = 32'h200;
  localparam logic [31:0] DROPPED = 32'h400;
  localparam logic [31:0] PASS_ERROR = 32'h800;
  localparam logic [31:0] ACCESS_ERROR = 32'h1000;
  localparam logic [31:0] STICKY = 32'h1f00;

  // Stream and observation modes
  localparam int GEN_IDLE = 0;
  localparam int GEN_FREE = 1;
  localparam int GEN_TABLE = 2;
  localparam int GEN_CONST = 3;
  localparam int GEN_IMPULSE = 4;
  localparam int GEN_COUNT = 5;

  localparam int OBS_RANDOM = 0;
  localparam int OBS_LOOP = 1;
  localparam int OBS_ECHO = 2;
  localparam int OBS_CONST = 3;

  // Ports

  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic mod_valid = 1'b0;
  logic [23:0] mod_h = '0;
  logic [23:0] mod_v = '0;
  logic obs_valid = 1'b0;
  logic [23:0] obs_h = '0;
  logic [23:0] obs_v = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [23:0] dac_h;
  wire [23:0] dac_v;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  xpic_tx dut (
    .clk_dsp(clk_dsp),
    .clk_reg(clk_reg),
    .rst_dsp_n(rst_dsp_n),
    .rst_reg_n(rst_reg_n),
    .mod_valid(mod_valid),
    .mod_h(mod_h),
    .mod_v(mod_v),
    .dac_h(dac_h),
    .dac_v(dac_v),
    .obs_valid(obs_valid),
    .obs_h(obs_h),
    .obs_v(obs_v),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings

  string test_name;
  int seed;
  real dsp_period;
  int taps;
  int errors;
  int repeats[string];
  int max_errors = 20;
  int described = 0;

  initial begin
    dsp_period = 12.5;
    void'($value$plusargs("period_ns=%f", dsp_period));
    forever begin
      #(dsp_period / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  // Start clk_reg off the clk_dsp grid so that edge distances vary. A test can stretch one
  // low phase by reg_slip to move every later clk_reg edge against clk_dsp.
  real reg_slip = 0.0;

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
      if (!clk_reg && reg_slip > 0.0) begin
        #(reg_slip);
        reg_slip = 0.0;
      end
    end
  end

  // Cycle counters

  int cycle = 0;
  real reg_edge_time = 0.0;
  int dsp_at_reg_edge = 0;

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    dsp_at_reg_edge = cycle;
  end

  // Datapath state seen by the checker

  xpic_stream stream;
  xpic_tables base_tables;
  logic [15:0] base_hv[MAX_TAPS];
  logic [15:0] base_vh[MAX_TAPS];
  bit base_dpd;

  typedef enum int {
    CHANGE_TAP,
    CHANGE_DPD,
    CHANGE_TABLE,
    CHANGE_COEFS
  } change_kind_t;

  // A change of what the datapath uses, pending until every sample uses it
  typedef struct {
    change_kind_t kind;
    int target;
    int index;
    logic [31:0] word;
    logic [16*2*MAX_TAPS-1:0] coefs;
    bit acked;
    int must_edge;
  } change_t;

  typedef struct {
    int k;
    cplx_t p1_h;
    cplx_t p1_v;
    bit known_h;
    bit known_v;
  } hypothesis_t;

  change_t changes[$];
  hypothesis_t hypotheses[$];

  int zero_from = NEVER;
  int next_first = NEVER;
  int epoch_first = NEVER;
  bit epoch_reset_done = 1'b0;
  bit check_on = 1'b0;
  int checked_samples = 0;
  int valid_outputs = 0;
  logic [23:0] seen_h[EDGES];
  logic [23:0] seen_v[EDGES];

  // Generator of modulator samples

  int gen_mode = GEN_IDLE;
  int gap_percent = 0;
  bit [ENTRIES-1:0] allow_h = '0;
  bit [ENTRIES-1:0] allow_v = '0;
  logic [23:0] const_h = '0;
  logic [23:0] const_v = '0;
  int const_jitter = 0;
  int impulse_edge = NEVER;
  logic [23:0] impulse_word = 24'h3a51c3;
  int impulse_seen = NEVER;

  // Observation receiver

  int obs_mode = OBS_RANDOM;
  int obs_extra = 2;
  int echo_delay = 0;
  int obs_gap_from = NEVER;
  int obs_gap_to = NEVER;
  int obs_gap_period = 0;
  logic [23:0] obs_const_h = '0;
  logic [23:0] obs_const_v = '0;
  int echo_noise = 0;

  // Resets

  bit dsp_in_reset = 1'b1;
  real dsp_reset_time = 0.0;
  real dsp_release_time = FAR;
  bit reg_in_reset = 1'b0;
  real port_ready_time = FAR;
  bit reg_abandon = 1'b0;

  // Register port

  int access_req_cycle;
  int access_take_cycle;
  real access_take_time;
  int access_ack_cycle;
  real access_ack_time;
  bit access_done;
  bit req_at_edge = 1'b0;
  bit req_before_edge = 1'b0;
  bit ack_before = 1'b0;

  bit port_go = 1'b0;
  bit port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;
  int port_wait;
  real port_aim = 0.0;

  // Engine and register state that the bench follows

  xpic_taps taps_model;
  xpic_capture capture;
  bit capture_exists = 1'b0;
  bit capture_stale = 1'b0;
  int capture_req;
  int capture_ack;
  int capture_delay;
  int fb_delay = 0;
  int mu_taps = 0;
  int mu_table = 0;
  int pass_count = 0;
  int busy_cycles = 0;
  bit dpd_enable = 1'b0;

  typedef struct {
    int req_cycle;
    int ack_cycle;
    logic [31:0] value;
  } status_read_t;

  status_read_t status_log[$];

  // Passes

  int pass_req;
  int pass_ack;
  bit pass_table;
  xpic_tables predicted;
  bit [ENTRIES-1:0] reached_h;
  bit [ENTRIES-1:0] reached_v;
  logic [15:0] tap_trail[2][MAX_TAPS][$];

  // Steps of the runs

  class xpic_bench;

    // Outputs of this cycle, inputs of the next
    function automatic void dsp_negedge();
      int e;
      if (cycle >= EDGES - 2) begin
        fail("run longer than the stream record");
        $display("BENCH FAIL");
        $finish;
      end
      seen_h[cycle] = dac_h;
      seen_v[cycle] = dac_v;
      e = cycle - (LATENCY - 1);
      if (check_on && cycle >= zero_from) begin
        if (!epoch_reset_done) begin
          datapath_reset();
          epoch_reset_done = 1'b1;
        end
        if (e < next_first) begin
          if (dac_h !== '0 || dac_v !== '0)
            fail($sformatf("dac is %06x %06x during or just after a clk_dsp reset, expected zero", dac_h, dac_v));
        end else begin
          epoch_first = next_first;
          zero_from = NEVER;
          check_sample(e, dac_h, dac_v);
        end
      end else if (check_on && e >= epoch_first) begin
        check_sample(e, dac_h, dac_v);
      end
      if (impulse_seen == NEVER && impulse_edge != NEVER && cycle > impulse_edge && dac_h == impulse_word)
        impulse_seen = cycle;
      next_observation(cycle + 1);
      next_sample(cycle + 1);
    endfunction

    function automatic void note(string text);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endfunction

    function automatic void fail(string text);
      errors++;
      $display("ERROR [%0.1f ns] %s: %s", $realtime, test_name, text);
      if (errors >= max_errors) begin
        $display("%0d errors, run stopped", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Failures repeated on every access
    function automatic void fail_once(string key, string text);
      if (repeats.exists(key)) begin
        repeats[key]++;
        return;
      end
      repeats[key] = 0;
      fail(text);
    endfunction

    function automatic string hex(logic [31:0] v);
      return $sformatf("0x%08x", v);
    endfunction

    task automatic wait_dsp(int n);
      repeat (n) @(negedge clk_dsp);
    endtask

    task automatic wait_until(int c);
      while (cycle < c)
        @(negedge clk_dsp);
    endtask

    function automatic void config_at(int j, output logic [15:0] hv[MAX_TAPS],
                                      output logic [15:0] vh[MAX_TAPS], output bit dpd);
      hv = base_hv;
      vh = base_vh;
      dpd = base_dpd;
      for (int i = 0; i < j; i++) begin
        case (changes[i].kind)
          CHANGE_TAP:
            if (changes[i].target == 0)
              hv[changes[i].index] = changes[i].word[15:0];
            else
              vh[changes[i].index] = changes[i].word[15:0];
          CHANGE_DPD:
            dpd = changes[i].word[0];
          CHANGE_COEFS:
            for (int k = 0; k < MAX_TAPS; k++) begin
              hv[k] = changes[i].coefs[16 * k +: 16];
              vh[k] = changes[i].coefs[16 * (MAX_TAPS + k) +: 16];
            end
          default: ;
        endcase
      end
    endfunction

    function automatic bit table_at(int j, int t, int e, output logic [31:0] w);
      for (int i = j - 1; i >= 0; i--)
        if (changes[i].kind == CHANGE_TABLE && changes[i].target == t && changes[i].index == e) begin
          w = changes[i].word;
          return 1'b1;
        end
      w = base_tables.word[t][e];
      return base_tables.known[t][e];
    endfunction

    // Change in use by every sample
    function automatic void fold_change();
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      config_at(1, hv, vh, dpd);
      if (changes[0].kind == CHANGE_TABLE)
        base_tables.write(changes[0].target, changes[0].index, changes[0].word);
      base_hv = hv;
      base_vh = vh;
      base_dpd = dpd;
      void'(changes.pop_front());
      foreach (hypotheses[h])
        hypotheses[h].k--;
    endfunction

    // Announce a change before its request rises, so that the stream allows for it.
    function automatic int announce(change_kind_t kind, int target, int index, logic [31:0] word);
      change_t c;
      c.kind = kind;
      c.target = target;
      c.index = index;
      c.word = word;
      c.coefs = '0;
      c.acked = 1'b0;
      c.must_edge = NEVER;

      // Place it ahead of the result of a running tap pass, which lands at the pass end.
      foreach (changes[i])
        if (changes[i].kind == CHANGE_COEFS && !changes[i].acked) begin
          changes.insert(i, c);
          foreach (hypotheses[h])
            if (hypotheses[h].k > i)
              hypotheses[h].k++;
          return i;
        end
      changes.push_back(c);
      return changes.size() - 1;
    endfunction

    function automatic void announce_coefs(logic [15:0] hv[MAX_TAPS], logic [15:0] vh[MAX_TAPS]);
      change_t c;
      c.kind = CHANGE_COEFS;
      c.target = 0;
      c.index = 0;
      c.word = '0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        c.coefs[16 * k +: 16] = hv[k];
        c.coefs[16 * (MAX_TAPS + k) +: 16] = vh[k];
      end
      c.acked = 1'b0;
      c.must_edge = NEVER;
      changes.push_back(c);
    endfunction

    // Changes of a finished access
    function automatic void acknowledge_changes(bit pass_end = 1'b0);
      foreach (changes[i])
        if (!changes[i].acked && (changes[i].kind == CHANGE_COEFS) == pass_end) begin
          changes[i].acked = 1'b1;
          changes[i].must_edge = cycle + 1;
        end
    endfunction

    // Result of a pass that did not end
    function automatic void withdraw_coefs();
      hypothesis_t kept[$];
      int i;
      i = -1;
      foreach (changes[j])
        if (changes[j].kind == CHANGE_COEFS)
          i = j;
      if (i < 0)
        return;
      foreach (hypotheses[h])
        if (hypotheses[h].k <= i)
          kept.push_back(hypotheses[h]);
      if (kept.size() == 0)
        fail("the datapath took the coefficients of a pass that did not end");
      else
        hypotheses = kept;
      changes.delete(i);
    endfunction

    // Reset what the clk_dsp domain holds; writes still requested are done again later.
    function automatic void datapath_reset();
      change_t kept[$];
      hypothesis_t h;
      foreach (changes[i]) begin
        if (changes[i].acked && changes[i].kind == CHANGE_TABLE)
          base_tables.write(changes[i].target, changes[i].index, changes[i].word);
        else if (!changes[i].acked && changes[i].kind != CHANGE_COEFS)
          kept.push_back(changes[i]);
      end
      changes = kept;
      for (int k = 0; k < MAX_TAPS; k++) begin
        base_hv[k] = '0;
        base_vh[k] = '0;
      end
      base_dpd = 1'b0;
      hypotheses.delete();
      for (int j = 0; j <= changes.size(); j++) begin
        h.k = j;
        h.p1_h = cplx(0, 0);
        h.p1_v = cplx(0, 0);
        h.known_h = 1'b1;
        h.known_v = 1'b1;
        hypotheses.push_back(h);
      end
    endfunction

    function automatic cplx_t taken(bit vertical, int e);
      if (e < epoch_first || e < 0)
        return cplx(0, 0);
      return sample_of(vertical ? stream.x_v[e] : stream.x_h[e]);
    endfunction

    // Diagnosis of a wrong sample
    function automatic void describe_sample(int e);
      cplx_t xh[MAX_TAPS];
      cplx_t xv[MAX_TAPS];
      cplx_t uh;
      cplx_t uv;
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      if (described >= 3)
        return;
      described++;
      config_at(0, hv, vh, dpd);
      note($sformatf("  x_h %06x %06x %06x, x_v %06x %06x %06x (edges %0d, -1, -2), dpd %b",
                     stream.x_h[e], stream.x_h[e - 1], stream.x_h[e - 2], stream.x_v[e], stream.x_v[e - 1],
                     stream.x_v[e - 2], e, dpd));
      note($sformatf("  c_HV %04x %04x %04x, c_VH %04x %04x %04x", hv[0], hv[1], hv[2], vh[0], vh[1], vh[2]));
      for (int k = 0; k < MAX_TAPS; k++) begin
        xh[k] = taken(1'b0, e - k);
        xv[k] = taken(1'b1, e - k);
      end
      uh = precancel(xh[0], xv, hv, taps);
      uv = precancel(xv[0], xh, vh, taps);
      note($sformatf("  u_h %06x index %0d gains %08x %08x, u_v %06x index %0d gains %08x %08x",
                     word_of(uh), table_index(uh), base_tables.word[H0][table_index(uh)],
                     base_tables.word[H1][table_index(uh)], word_of(uv), table_index(uv),
                     base_tables.word[V0][table_index(uv)], base_tables.word[V1][table_index(uv)]));
      if (hypotheses.size() > 0)
        note($sformatf("  delayed products %0d, %0d and %0d, %0d", hypotheses[0].p1_h.re, hypotheses[0].p1_h.im,
                       hypotheses[0].p1_v.re, hypotheses[0].p1_v.im));
    endfunction

    // Tap pass states as a diagnosis
    function automatic void explain_with_trail(int e, logic [23:0] got_h, logic [23:0] got_v);
      cplx_t xh[MAX_TAPS];
      cplx_t xv[MAX_TAPS];
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      config_at(0, hv, vh, dpd);
      if (dpd)
        return;
      for (int k = 0; k < MAX_TAPS; k++) begin
        xh[k] = taken(1'b0, e - k);
        xv[k] = taken(1'b1, e - k);
      end
      for (int n = 0; n < tap_trail[0][0].size(); n++) begin
        for (int k = 0; k < taps; k++) begin
          hv[k] = tap_trail[0][k][n];
          vh[k] = tap_trail[1][k][n];
        end
        if (word_of(precancel(xh[0], xv, hv, taps)) == got_h && word_of(precancel(xv[0], xh, vh, taps)) == got_v) begin
          note($sformatf("the sample matches the rounded accumulators of the tap pass after pair %0d", n));
          return;
        end
      end
    endfunction

    // DAC check against every allowed configuration
    function automatic void check_sample(int e, logic [23:0] got_h, logic [23:0] got_v);
      cplx_t xh[MAX_TAPS];
      cplx_t xv[MAX_TAPS];
      hypothesis_t next[$];
      hypothesis_t h;
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      cplx_t uh;
      cplx_t uv;
      cplx_t yh;
      cplx_t yv;
      logic [31:0] g0h;
      logic [31:0] g1h;
      logic [31:0] g0v;
      logic [31:0] g1v;
      bit k0h;
      bit k1h;
      bit k0v;
      bit k1v;
      int mandatory;
      int first_j;
      bit duplicate;
      string expected;
      string unknown;

      for (int k = 0; k < MAX_TAPS; k++) begin
        xh[k] = taken(1'b0, e - k);
        xv[k] = taken(1'b1, e - k);
      end
      mandatory = 0;
      foreach (changes[i])
        if (changes[i].acked && changes[i].must_edge <= e)
          mandatory = i + 1;
      expected = "";
      unknown = "";

      foreach (hypotheses[q]) begin
        first_j = hypotheses[q].k > mandatory ? hypotheses[q].k : mandatory;
        for (int j = first_j; j <= changes.size(); j++) begin
          config_at(j, hv, vh, dpd);
          uh = precancel(xh[0], xv, hv, taps);
          uv = precancel(xv[0], xh, vh, taps);
          k0h = table_at(j, H0, table_index(uh), g0h);
          k1h = table_at(j, H1, table_index(uh), g1h);
          k0v = table_at(j, V0, table_index(uv), g0v);
          k1v = table_at(j, V1, table_index(uv), g1v);
          yh = predistort(uh, g0h, g1h, hypotheses[q].p1_h, dpd, h.p1_h);
          yv = predistort(uv, g0v, g1v, hypotheses[q].p1_v, dpd, h.p1_v);
          if (dpd && !(k0h && k0v && hypotheses[q].known_h && hypotheses[q].known_v)) begin
            unknown = $sformatf("entries H %0d, V %0d", table_index(uh), table_index(uv));
            continue;
          end
          h.k = j;
          h.known_h = k1h;
          h.known_v = k1v;
          if (expected == "")
            expected = $sformatf("%06x %06x", word_of(yh), word_of(yv));
          if (word_of(yh) != got_h || word_of(yv) != got_v)
            continue;
          duplicate = 1'b0;
          foreach (next[r])
            if (next[r].k == h.k && next[r].p1_h == h.p1_h && next[r].p1_v == h.p1_v
                && next[r].known_h == h.known_h && next[r].known_v == h.known_v)
              duplicate = 1'b1;
          if (!duplicate)
            next.push_back(h);
        end
      end

      if (next.size() == 0) begin
        if (unknown != "")
          fail($sformatf("bench: sample of edge %0d uses table %s that the bench never wrote", e, unknown));
        else begin
          fail($sformatf("dac after edge %0d (sample of edge %0d): saw %06x %06x, expected %s (%0d changes pending)",
                         e + LATENCY - 1, e, got_h, got_v, expected, changes.size()));
          explain_with_trail(e, got_h, got_v);
          describe_sample(e);
        end
        return;
      end
      hypotheses = next;
      checked_samples++;
      if (stream.x_valid[e])
        valid_outputs++;

      while (changes.size() > 0) begin
        first_j = NEVER;
        foreach (hypotheses[q])
          if (hypotheses[q].k < first_j)
            first_j = hypotheses[q].k;
        if (first_j == 0)
          break;
        fold_change();
      end
    endfunction

    function automatic logic [23:0] random_word();
      logic [11:0] i;
      logic [11:0] q;
      int pick;
      pick = $urandom_range(7);
      i = 12'($urandom);
      q = 12'($urandom);
      if (pick == 0) begin
        i = $urandom_range(1) ? 12'h7ff : 12'h800;
        q = $urandom_range(1) ? 12'h7ff : 12'h801;
      end else if (pick < 4) begin
        i = 12'($signed(i) >>> 2);
        q = 12'($signed(q) >>> 2);
      end
      return {i, q};
    endfunction

    function automatic logic [23:0] jitter(logic [23:0] w, int amount);
      cplx_t c;
      c = sample_of(w);
      return word_of(cplx(sat(c.re + $urandom_range(2 * amount) - amount, -2048, 2047),
                          sat(c.im + $urandom_range(2 * amount) - amount, -2048, 2047)));
    endfunction

    function automatic int pick_entry(bit [ENTRIES-1:0] allowed);
      int e;
      for (int t = 0; t < 64; t++) begin
        e = $urandom_range(ENTRIES - 1);
        if (allowed[e])
          return e;
      end
      for (e = 0; e < ENTRIES; e++)
        if (allowed[e])
          return e;
      return 0;
    endfunction

    // Aim at an entry with both parts inside the clamp, which the top entries need.
    function automatic cplx_t aim(int entry);
      real r;
      real angle;
      cplx_t c;
      r = $sqrt((entry + 0.15 + 0.7 * ($urandom_range(1000) / 1000.0)) * 32768.0);
      for (int attempt = 0; attempt < 50; attempt++) begin
        angle = 6.283185307 * ($urandom_range(10000) / 10000.0);
        c = cplx(longint'($rtoi(r * $cos(angle))), longint'($rtoi(r * $sin(angle))));
        if (c.re <= 2047 && c.re >= -2047 && c.im <= 2047 && c.im >= -2047)
          return c;
      end
      c.re = $urandom_range(1) ? 2047 : -2047;
      c.im = $urandom_range(1) ? 2047 : -2047;
      return c;
    endfunction

    function automatic longint clamp_part(real v);
      if (v > 2047.0)
        return 2047;
      if (v < -2048.0)
        return -2048;
      return longint'($rtoi(v));
    endfunction

    // Samples on known table entries
    function automatic bit on_known_entries(logic [23:0] wh, logic [23:0] wv, int e);
      cplx_t xh[MAX_TAPS];
      cplx_t xv[MAX_TAPS];
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      xh[0] = sample_of(wh);
      xv[0] = sample_of(wv);
      for (int k = 1; k < MAX_TAPS; k++) begin
        xh[k] = taken(1'b0, e - k);
        xv[k] = taken(1'b1, e - k);
      end
      for (int j = 0; j <= changes.size(); j++) begin
        config_at(j, hv, vh, dpd);
        if (!allow_h[table_index(precancel(xh[0], xv, hv, taps))])
          return 1'b0;
        if (!allow_v[table_index(precancel(xv[0], xh, vh, taps))])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void table_sample(int e, output bit valid, output logic [23:0] wh,
                                         output logic [23:0] wv);
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      bit dpd;
      cplx_t th;
      cplx_t tv;
      cplx_t rest_h;
      cplx_t rest_v;
      real xh_re;
      real xh_im;
      real xv_re;
      real xv_im;
      real c_re;
      real c_im;

      valid = 1'b1;
      if ($urandom_range(99) < gap_percent && on_known_entries('0, '0, e)) begin
        valid = 1'b0;
        wh = '0;
        wv = '0;
        return;
      end
      config_at(0, hv, vh, dpd);
      for (int attempt = 0; attempt < 100; attempt++) begin
        th = aim(pick_entry(allow_h));
        tv = aim(pick_entry(allow_v));
        rest_h = cplx(0, 0);
        rest_v = cplx(0, 0);
        for (int k = 1; k < taps; k++) begin
          rest_h = add(rest_h, mul(coef_of(hv[k]), taken(1'b1, e - k)));
          rest_v = add(rest_v, mul(coef_of(vh[k]), taken(1'b0, e - k)));
        end
        xv_re = tv.re - rest_v.re / 512.0;
        xv_im = tv.im - rest_v.im / 512.0;
        xh_re = 0.0;
        xh_im = 0.0;
        for (int pass = 0; pass < 4; pass++) begin
          c_re = $signed(hv[0][15:8]) / 512.0;
          c_im = $signed(hv[0][7:0]) / 512.0;
          xh_re = th.re - rest_h.re / 512.0 - (c_re * xv_re - c_im * xv_im);
          xh_im = th.im - rest_h.im / 512.0 - (c_re * xv_im + c_im * xv_re);
          c_re = $signed(vh[0][15:8]) / 512.0;
          c_im = $signed(vh[0][7:0]) / 512.0;
          xv_re = tv.re - rest_v.re / 512.0 - (c_re * xh_re - c_im * xh_im);
          xv_im = tv.im - rest_v.im / 512.0 - (c_re * xh_im + c_im * xh_re);
        end
        wh = word_of(cplx(clamp_part(xh_re), clamp_part(xh_im)));
        wv = word_of(cplx(clamp_part(xv_re), clamp_part(xv_im)));
        if (on_known_entries(wh, wv, e))
          return;
      end
      fail($sformatf("bench: no sample for edge %0d stays on the written table entries", e));
    endfunction

    // Stop the table stimulus through gaps, which it takes only where the history keeps the
    // zero sample on known entries. Entry 0 must be allowed, so that gaps go on once the
    // history is zero.
    task automatic drain_table();
      int gaps = gap_percent;
      int zeros = 0;
      gap_percent = 100;
      for (int i = 0; i < 200 && zeros < taps; i++) begin
        wait_dsp(1);
        zeros = stream.x_valid[cycle] ? 0 : zeros + 1;
      end
      if (zeros < taps)
        fail("bench: the table stimulus found no gaps on known entries");
      gen_mode = GEN_IDLE;
      gap_percent = gaps;
    endtask

    // Modulator stimulus
    function automatic void next_sample(int e);
      bit valid;
      logic [23:0] wh;
      logic [23:0] wv;
      valid = 1'b0;
      wh = '0;
      wv = '0;
      case (gen_mode)
        GEN_FREE: begin
          valid = $urandom_range(99) >= gap_percent;
          wh = random_word();
          wv = random_word();
        end
        GEN_TABLE:
          table_sample(e, valid, wh, wv);
        GEN_CONST: begin
          valid = 1'b1;
          wh = jitter(const_h, const_jitter);
          wv = jitter(const_v, const_jitter);
        end
        GEN_IMPULSE: begin
          valid = 1'b1;
          wh = e == impulse_edge ? impulse_word : '0;
          wv = '0;
        end
        // Count the edges, so that a capture word names the edge of its sample
        GEN_COUNT: begin
          valid = 1'b1;
          wh = ~24'(e);
          wv = 24'(e);
        end
        default: ;
      endcase

      // Drive garbage with mod_valid low, which the datapath must ignore.
      mod_valid = valid;
      mod_h = valid ? wh : 24'($urandom);
      mod_v = valid ? wv : 24'($urandom);
      stream.x_valid[e] = valid;
      stream.x_h[e] = valid ? wh : '0;
      stream.x_v[e] = valid ? wv : '0;
    endfunction

    function automatic logic [23:0] leak(logic [23:0] own, logic [23:0] other, int shift);
      cplx_t a;
      cplx_t b;
      a = sample_of(own);
      b = sample_of(other);
      return word_of(cplx(sat(a.re + (b.re >>> shift) - (a.im >>> 6), -2048, 2047),
                          sat(a.im + (b.im >>> shift) + (a.re >>> 7), -2048, 2047)));
    endfunction

    // Observation stimulus
    function automatic void next_observation(int e);
      bit valid;
      logic [23:0] wh;
      logic [23:0] wv;
      int c;
      valid = !(e >= obs_gap_from && e <= obs_gap_to);
      if (obs_gap_period > 0 && e % obs_gap_period == 0)
        valid = 1'b0;
      case (obs_mode)
        OBS_LOOP: begin
          c = e - 1 - obs_extra;
          wh = c >= 0 ? leak(seen_h[c], seen_v[c], 4) : '0;
          wv = c >= 0 ? leak(seen_v[c], seen_h[c], 5) : '0;
        end
        OBS_ECHO: begin
          wh = jitter(e - echo_delay >= 0 ? stream.x_h[e - echo_delay] : '0, echo_noise);
          wv = jitter(e - echo_delay >= 0 ? stream.x_v[e - echo_delay] : '0, echo_noise);
        end
        OBS_CONST: begin
          wh = obs_const_h;
          wv = obs_const_v;
        end
        default: begin
          wh = random_word();
          wv = random_word();
        end
      endcase
      obs_valid = valid;
      obs_h = valid ? wh : 24'($urandom);
      obs_v = valid ? wv : 24'($urandom);
      stream.obs_valid[e] = valid;
      stream.obs_h[e] = valid ? wh : '0;
      stream.obs_v[e] = valid ? wv : '0;
    endfunction

    task automatic assert_dsp_reset();
      @(negedge clk_dsp);
      rst_dsp_n = 1'b0;
      zero_from = cycle + 2;
      next_first = NEVER;
      epoch_reset_done = 1'b0;
      port_ready_time = FAR;
      dsp_release_time = FAR;
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      dsp_in_reset = 1'b1;
      dsp_reset_time = $realtime;
    endtask

    task automatic release_dsp_reset();
      @(negedge clk_dsp);
      rst_dsp_n = 1'b1;
      next_first = cycle + 3;
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      dsp_in_reset = 1'b0;
      dsp_release_time = $realtime;
      if (reg_in_reset)
        port_ready_time = FAR;
      else if (port_ready_time == FAR || port_ready_time < $realtime)
        port_ready_time = $realtime;
    endtask

    // Release at a negedge whose edge R2 comes less than gap_ns before a clk_reg edge.
    task automatic release_dsp_near_reg_edge(real gap_ns);
      real r2;
      real reg_edge;
      for (int i = 0; i < 64; i++) begin
        @(negedge clk_dsp);
        r2 = $realtime + 1.5 * dsp_period;
        reg_edge = REG_PHASE + REG_PERIOD * $ceil((r2 - REG_PHASE) / REG_PERIOD);
        if (reg_edge - r2 > 0.0 && reg_edge - r2 < gap_ns)
          break;
      end
      note($sformatf("release with a clk_reg edge %0.2f ns after edge R2", reg_edge - r2));
      rst_dsp_n = 1'b1;
      next_first = cycle + 3;
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      dsp_in_reset = 1'b0;
      dsp_release_time = $realtime;
      if (reg_in_reset)
        port_ready_time = FAR;
      else
        port_ready_time = $realtime;
    endtask

    // clk_dsp reset pulse
    task automatic pulse_dsp_reset(int low_cycles);
      note($sformatf("rst_dsp_n low for %0d cycles", low_cycles));
      assert_dsp_reset();
      wait_dsp(low_cycles - 2);
      release_dsp_reset();
    endtask

    // clk_reg reset, with or without the requester
    task automatic assert_reg_reset(bit drop_request = 1'b1);
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
      if (drop_request) begin
        reg_abandon = 1'b1;
        reg_req = 1'b0;
      end
      port_ready_time = FAR;
      @(posedge clk_reg);
      @(posedge clk_reg);
      reg_in_reset = 1'b1;
    endtask

    task automatic release_reg_reset();
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      reg_abandon = 1'b0;
      @(posedge clk_reg);
      @(posedge clk_reg);
      reg_in_reset = 1'b0;
      port_ready_time = $realtime + 3.0 * REG_PERIOD;
      if (dsp_in_reset)
        port_ready_time = FAR;
      else if (port_ready_time < dsp_release_time)
        port_ready_time = dsp_release_time;
    endtask

    // clk_reg reset pulse
    task automatic pulse_reg_reset(int low_cycles, bit drop_request = 1'b1);
      note($sformatf("rst_reg_n low for %0d clk_reg cycles", low_cycles));
      assert_reg_reset(drop_request);
      repeat (low_cycles - 2)
        @(posedge clk_reg);
      release_reg_reset();
    endtask

    // clk_dsp reset pulse of low_cycles periods from time fall, at any phase of either clock
    task automatic dsp_reset_at(real fall, int low_cycles);
      real rise;
      rise = fall + low_cycles * dsp_period;
      #(fall - $realtime);
      rst_dsp_n = 1'b0;
      zero_from = cycle + 2;
      next_first = NEVER;
      epoch_reset_done = 1'b0;
      port_ready_time = FAR;
      dsp_release_time = FAR;
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      dsp_in_reset = 1'b1;
      dsp_reset_time = $realtime;

      #(rise - $realtime);
      rst_dsp_n = 1'b1;
      next_first = cycle + 3;
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      dsp_in_reset = 1'b0;
      dsp_release_time = $realtime;
      if (reg_in_reset)
        port_ready_time = FAR;
      else
        port_ready_time = $realtime;
    endtask

    // Time of the rising clk_dsp edge from which cycle reads c
    function automatic real dsp_rise(int c);
      return dsp_period / 2.0 + (c - 1) * dsp_period;
    endfunction

    // Have the next request sampled by a clk_reg edge phase ns after that clk_dsp edge.
    function automatic void aim_request(int c, real phase);
      port_aim = dsp_rise(c) + phase;
    endfunction

    // Register accesses
    task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input int wait_cycles);
      if (port_go)
        fail("bench: two register accesses at once");
      port_we = we;
      port_addr = addr;
      port_wdata = wdata;
      port_wait = wait_cycles;
      port_go = 1'b1;
      wait (!port_go);
      rdata = port_rdata;
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, int wait_cycles = AT_ONCE);
      logic [31:0] unused;
      reg_access(1'b1, addr, data, unused, wait_cycles);
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int wait_cycles = AT_ONCE);
      reg_access(1'b0, addr, '0, data, wait_cycles);
    endtask

    task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what,
                               int wait_cycles = AT_ONCE);
      logic [31:0] v;
      reg_read(addr, v, wait_cycles);
      if (access_done && v !== expected)
        fail($sformatf("%s: read of %03x gave %s, expected %s", what, addr, hex(v), hex(expected)));
    endtask

    // STATUS reads and their log
    task automatic read_status(output logic [31:0] v);
      status_read_t r;
      reg_read(STATUS, v);
      r.req_cycle = access_req_cycle;
      r.ack_cycle = access_ack_cycle;
      r.value = v;
      status_log.push_back(r);
      if (status_log.size() > 400)
        void'(status_log.pop_front());
    endtask

    task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] v;
      read_status(v);
      if ((v & mask) !== (value & mask))
        fail($sformatf("%s: STATUS %s, expected %s under mask %s", what, hex(v), hex(value), hex(mask)));
    endtask

    task automatic clear_status();
      reg_write(STATUS, STICKY);
    endtask

    task automatic expect_status_window(int from, int to, logic [31:0] bit_mask, bit level, string what);
      foreach (status_log[i]) begin
        if (status_log[i].req_cycle > from && status_log[i].ack_cycle < to
            && ((status_log[i].value & bit_mask) != 0) != level)
          fail($sformatf("%s: STATUS %s read between cycles %0d and %0d", what, hex(status_log[i].value),
                         status_log[i].req_cycle, status_log[i].ack_cycle));
      end
    endtask

    // Wait until every announced change is in use.
    task automatic settle();
      for (int i = 0; i < 60 && changes.size() > 0; i++)
        @(negedge clk_dsp);
      if (changes.size() > 0)
        fail($sformatf("bench: %0d datapath changes still pending", changes.size()));
    endtask

    task automatic write_control(bit dpd, bit auto_mode);
      if (dpd != dpd_enable)
        void'(announce(CHANGE_DPD, 0, 0, {31'b0, dpd}));
      wait_dsp(2);
      reg_write(CONTROL, {30'b0, auto_mode, dpd});
      acknowledge_changes();
      dpd_enable = dpd;
    endtask

    // Write a tap; the engine state decides whether it is done.
    task automatic write_tap(bit vh, int k, logic [15:0] w, bit done = 1'b1,
                             int wait_cycles = AT_ONCE);
      if (done && k < taps)
        void'(announce(CHANGE_TAP, vh, k, {16'b0, w}));
      wait_dsp(2);
      reg_write((vh ? TAP_VH : TAP_HV) + 12'(k), {16'($urandom), w}, wait_cycles);
      acknowledge_changes();
      if (done)
        taps_model.write(vh, k, w);
    endtask

    task automatic write_table(int t, int e, logic [31:0] w, bit done = 1'b1, int wait_cycles = AT_ONCE);
      if (done)
        void'(announce(CHANGE_TABLE, t, e, w));
      wait_dsp(2);
      reg_write(TABLES + 12'(256 * t + e), w, wait_cycles);
      acknowledge_changes();
    endtask

    function automatic logic [31:0] gain_word(int gain_i, int gain_q);
      logic [11:0] gi;
      logic [11:0] gq;
      gi = 12'(gain_i);
      gq = 12'(gain_q);
      return {4'($urandom), 4'($urandom), gi, gq};
    endfunction

    // Table entries near unity gain
    task automatic load_tables(int lo, int hi, int spread);
      note($sformatf("load table entries %0d to %0d", lo, hi));
      for (int e = lo; e <= hi; e++)
        for (int t = 0; t < 4; t++)
          write_table(t, e, gain_word(t % 2 == 0 ? 1024 + $urandom_range(2 * spread) - spread :
                                                   $urandom_range(spread) - spread / 2,
                                      $urandom_range(spread) - spread / 2));
      settle();
    endtask

    function automatic bit [ENTRIES-1:0] entries(int lo, int hi);
      bit [ENTRIES-1:0] m;
      m = '0;
      for (int e = lo; e <= hi; e++)
        m[e] = 1'b1;
      return m;
    endfunction

    // Tap read-back
    task automatic check_taps(string what);
      for (int vh = 0; vh < 2; vh++)
        for (int k = 0; k < taps; k++)
          expect_read((vh ? TAP_VH : TAP_HV) + 12'(k), {16'b0, taps_model.read(vh[0], k)},
                      $sformatf("%s, tap %s[%0d]", what, vh ? "VH" : "HV", k));
    endtask

    // Table read-back
    task automatic check_tables(xpic_tables expected, bit [ENTRIES-1:0] mask_h,
                                bit [ENTRIES-1:0] mask_v, string what);
      for (int t = 0; t < 4; t++)
        for (int e = 0; e < ENTRIES; e++)
          if (t < 2 ? mask_h[e] : mask_v[e])
            expect_read(TABLES + 12'(256 * t + e), expected.word[t][e],
                        $sformatf("%s, table %0d entry %0d", what, t, e));
    endtask

    task automatic set_fb_delay(int d);
      if (d != fb_delay)
        reg_write(FB_DELAY, d);
      fb_delay = d;
    endtask

    // Capture trigger
    task automatic trigger(int d);
      set_fb_delay(d);
      settle();
      note($sformatf("trigger a capture with FB_DELAY %0d", d));
      reg_write(COMMAND, CMD_TRIGGER);
      capture_req = access_req_cycle;
      capture_ack = access_ack_cycle;
      capture_delay = d;
      capture_stale = 1'b0;
      capture = new();
      capture.coef_hv = base_hv;
      capture.coef_vh = base_vh;
      capture.dpd = base_dpd;
    endtask

    // Find the capture start between two edges from four reference words, because modulator
    // gaps can make two alike.
    task automatic locate_capture(int from, int to, string what, output int start);
      logic [31:0] w0;
      logic [31:0] w1;
      logic [31:0] w2;
      logic [31:0] w3;
      logic [31:0] v0;
      int found;
      reg_read(CAPTURES, w0);
      reg_read(CAPTURES + 1, w1);
      reg_read(CAPTURES + 2, w2);
      reg_read(CAPTURES + 3, w3);
      reg_read(CAPTURES + 12'h200, v0);
      found = 0;
      start = -1;
      for (int e = from; e <= to; e++)
        if (stream.x_h[e] == w0[23:0] && stream.x_h[e + 1] == w1[23:0] && stream.x_h[e + 2] == w2[23:0]
            && stream.x_h[e + 3] == w3[23:0] && stream.x_v[e] == v0[23:0]) begin
          found++;
          start = e;
        end
      if (found != 1) begin
        fail($sformatf("%s: %0d places between cycles %0d and %0d match the reference capture (%06x %06x %06x)",
                       what, found, from, to, w0, w1, v0));
        start = from;
      end
    endtask

    // Find the capture start from the reference words and check the words against the streams.
    task automatic finish_capture(bit expect_valid, string what, bit check_stale = 1'b1);
      logic [31:0] s;
      int start;
      int words[$];

      wait_until(capture_ack + WORDS + capture_delay + 4);
      for (int i = 0; i < 12; i++) begin
        read_status(s);
        if (!s[0])
          break;
      end
      if ((s & (CAPTURE_BUSY | CAPTURE_DONE)) != CAPTURE_DONE)
        fail($sformatf("%s: STATUS %s after the capture, expected capture_done without capture_busy", what, hex(s)));
      if (s[3] != expect_valid)
        fail($sformatf("%s: capture_valid is %b, expected %b", what, s[3], expect_valid));
      if (check_stale && s[4] != capture_stale)
        fail($sformatf("%s: capture_stale is %b, expected %b", what, s[4], capture_stale));
      if (!check_stale)
        capture_stale = s[4];
      if (s[5] != capture.dpd)
        fail($sformatf("%s: capture_dpd is %b, expected %b", what, s[5], capture.dpd));

      locate_capture(capture_req + 1, capture_ack, what, start);
      capture.align(stream, start, capture_delay);
      capture_exists = 1'b1;
      if (capture.valid != expect_valid)
        fail($sformatf("bench: the observation stream made the capture %s", capture.valid ? "valid" : "invalid"));
      capture.valid = expect_valid && !capture_stale;
      note($sformatf("capture started at edge %0d", start));

      words = '{taps, 511, $urandom_range(510, 2)};
      for (int i = 0; i < WORDS && words.size() < 10; i++)
        if (!stream.obs_valid[start + capture_delay + i])
          words.push_back(i);
      for (int c = 0; c < 4; c++)
        foreach (words[i])
          expect_read(CAPTURES + 12'(512 * c + words[i]), {8'b0, capture.word(c, words[i])},
                      $sformatf("%s, capture %0d word %0d", what, c, words[i]));

      expect_status_window(capture_ack, start + WORDS + capture_delay - 1, CAPTURE_BUSY, 1'b1,
                           "capture_busy before the capture end");
      expect_status_window(start + WORDS + capture_delay + 4, NEVER, CAPTURE_BUSY, 1'b0,
                           "capture_busy after the capture end");
    endtask

    function automatic string kind_name(bit table_pass);
      if (table_pass)
        return "table";
      return "tap";
    endfunction

    function automatic bit pass_refused(bit table_pass);
      return !capture_exists || !capture.valid || capture_stale || (table_pass && !capture.dpd);
    endfunction

    // Start a pass and predict its result; return whether it runs.
    task automatic start_pass(bit table_pass, output bit runs);
      logic [15:0] hv[MAX_TAPS];
      logic [15:0] vh[MAX_TAPS];
      xpic_taps trail;
      runs = !pass_refused(table_pass);
      pass_table = table_pass;
      if (runs)
        note($sformatf("start a %s pass", kind_name(table_pass)));
      else
        note($sformatf("start a %s pass, which must be refused", kind_name(table_pass)));
      if (runs && !table_pass) begin
        for (int vh_sel = 0; vh_sel < 2; vh_sel++)
          for (int k = 0; k < MAX_TAPS; k++)
            tap_trail[vh_sel][k].delete();
        trail = new(taps);
        trail.coef_hv = taps_model.coef_hv;
        trail.coef_vh = taps_model.coef_vh;
        trail.acc_hv = taps_model.acc_hv;
        trail.acc_vh = taps_model.acc_vh;
        for (int n = 0; n < WORDS; n++) begin
          for (int k = 0; k < taps; k++) begin
            tap_trail[0][k].push_back(trail.read(1'b0, k));
            tap_trail[1][k].push_back(trail.read(1'b1, k));
          end
          trail.pass_pair(capture, mu_taps, n);
        end
        trail.finish();
        announce_coefs(trail.coef_hv, trail.coef_vh);
      end
      if (runs && table_pass) begin
        predicted = new();
        predicted.copy_from(base_tables);
        predicted.pass(capture, taps, mu_table);
        xpic_tables::reached(capture, taps, reached_h, reached_v);
        for (int e = 0; e < ENTRIES; e++) begin
          if (reached_h[e]) begin
            base_tables.known[H0][e] = 1'b0;
            base_tables.known[H1][e] = 1'b0;
          end
          if (reached_v[e]) begin
            base_tables.known[V0][e] = 1'b0;
            base_tables.known[V1][e] = 1'b0;
          end
        end
      end
      reg_write(COMMAND, table_pass ? CMD_TABLE_PASS : CMD_TAP_PASS);
      pass_req = access_req_cycle;
      pass_ack = access_ack_cycle;
      if (!runs) begin
        expect_status(PASS_BUSY | PASS_ERROR, PASS_ERROR, "refused pass");
        expect_read(PASS_COUNT, pass_count, "PASS_COUNT after a refused pass");
        clear_status();
      end
    endtask

    // Pass end and its checks; keep_status leaves the STATUS events for the caller.
    task automatic finish_pass(string what, bit keep_status = 1'b0);
      logic [31:0] s;
      int slots;
      slots = WORDS * (taps + 1);
      if (cycle < pass_req + slots - 60) begin
        wait_until(pass_ack + slots - 40);
        expect_status(PASS_BUSY | PASS_KIND, PASS_BUSY | (pass_table ? PASS_KIND : 0),
                      $sformatf("%s near its end", what));
      end
      for (int i = 0; i < 12; i++) begin
        wait_dsp(8);
        read_status(s);
        if (!s[1])
          break;
      end
      if ((s & (PASS_BUSY | PASS_DONE)) != PASS_DONE) begin
        fail($sformatf("%s: STATUS %s after the pass, expected pass_done without pass_busy", what, hex(s)));
        read_status(s);
        note($sformatf("  STATUS read again gives %s", hex(s)));
      end
      acknowledge_changes(1'b1);
      pass_count++;
      expect_read(PASS_COUNT, pass_count, $sformatf("%s, PASS_COUNT", what));
      reg_read(BUSY_CYCLES, s);
      busy_cycles = s;
      if (s < slots || s > slots + 16)
        fail($sformatf("%s: BUSY_CYCLES %0d, expected %0d plus at most 16", what, s, slots));
      expect_status_window(pass_ack, pass_req + slots - 2, PASS_BUSY, 1'b1, "pass_busy before the pass end");
      expect_status_window(pass_ack + slots + 18, NEVER, PASS_BUSY, 1'b0, "pass_busy after the pass end");
      if (!keep_status)
        clear_status();
      if (pass_table) begin
        check_tables(predicted, reached_h, reached_v, what);
        base_tables.copy_from(predicted);
      end else begin
        taps_model.pass(capture, mu_taps);
        check_taps(what);
      end
    endtask

    task automatic run_pass(bit table_pass, string what);
      bit runs;
      start_pass(table_pass, runs);
      if (runs)
        finish_pass(what);
    endtask

    function automatic bit in_trail(bit vh, int k, logic [15:0] w);
      foreach (tap_trail[vh][k][i])
        if (tap_trail[vh][k][i] == w)
          return 1'b1;
      return 1'b0;
    endfunction

    task automatic set_mu(int taps_shift, int table_shift);
      reg_write(MU_TAPS, taps_shift);
      reg_write(MU_TABLE, table_shift);
      mu_taps = taps_shift;
      mu_table = table_shift;
    endtask

    // Reset of the bench's view of the clk_dsp domain
    task automatic forget_dsp_state();
      taps_model.reset();
      capture_exists = 1'b0;
      capture_stale = 1'b0;
      fb_delay = 0;
      mu_taps = 0;
      mu_table = 0;
      pass_count = 0;
      busy_cycles = 0;
      dpd_enable = 1'b0;
    endtask

    // Small cross taps
    task automatic set_small_taps();
      for (int k = 0; k < taps; k++) begin
        write_tap(1'b0, k, {8'($signed(-12 + 5 * k)), 8'($signed(7 - 3 * k))});
        write_tap(1'b1, k, {8'($signed(9 - 4 * k)), 8'($signed(-6 + 2 * k))});
      end
      settle();
    endtask

    // Start of every run
    task automatic start_run();
      logic [31:0] id;
      stream = new(EDGES);
      base_tables = new();
      for (int k = 0; k < MAX_TAPS; k++) begin
        base_hv[k] = '0;
        base_vh[k] = '0;
      end
      base_dpd = 1'b0;
      taps = 1;
      taps_model = new(MAX_TAPS);

      // Hold both resets from the start and check from the second edge on.
      zero_from = 2;
      next_first = NEVER;
      check_on = 1'b1;
      wait_dsp(2);
      reg_in_reset = 1'b1;
      dsp_in_reset = 1'b1;
      wait_dsp(4);
      release_dsp_reset();
      release_reg_reset();
      note("resets released");

      reg_read(IDENT, id, 32);
      if (id[31:8] != 24'h585001 || id[7:0] < 1 || id[7:0] > 3)
        fail($sformatf("IDENT reads %s", hex(id)));
      else
        taps = id[7:0];
      taps_model = new(taps);
      note($sformatf("TAPS is %0d", taps));
    endtask

    // Sustained workload
    task automatic test_workload();
      int window_start;
      int outputs_start;
      int window;
      int samples;

      // Measure the latency with one sample after a quiet stretch.
      note("latency of one sample");
      gen_mode = GEN_IMPULSE;
      wait_dsp(16);
      impulse_edge = cycle + 4;
      wait_dsp(24);
      if (impulse_seen == NEVER)
        fail("the latency sample never reached the DAC");
      else
        $display("FIGURE latency_cycles %0d", impulse_seen - (impulse_edge - 1));

      gen_mode = GEN_FREE;
      gap_percent = 5;
      load_tables(0, 15, 120);
      set_small_taps();
      set_mu(6, 10);

      note("stream both polarizations on the predistorter");
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
      gen_mode = GEN_TABLE;
      gap_percent = 0;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      wait_dsp(16);

      window_start = cycle;
      outputs_start = valid_outputs;
      trigger(12);
      finish_capture(1'b1, "workload capture");

      allow_h = entries(0, 15);
      allow_v = entries(0, 15);
      run_pass(1'b0, "workload tap pass");

      // Keep the stream off the entries that the table pass updates.
      xpic_tables::reached(capture, taps, reached_h, reached_v);
      allow_h = entries(0, 15) & ~reached_h;
      allow_v = entries(0, 15) & ~reached_v;
      wait_dsp(16);
      run_pass(1'b1, "workload table pass");
      settle();

      window = cycle - window_start;
      samples = valid_outputs - outputs_start;
      note($sformatf("%0d samples per polarization in %0d cycles", samples, window));
      $display("FIGURE samples_per_kcycle %0d", samples * 1000 / window);
      $display("FIGURE adapt_pass_cycles %0d", busy_cycles);
      $display("FIGURE taps %0d", taps);
    endtask

    // Register map at idle
    task automatic test_registers();
      logic [31:0] w;
      logic [11:0] unmapped[$];
      logic [15:0] extremes[$];
      logic [11:0] targets[$];
      int e;
      bit runs;

      gen_mode = GEN_FREE;
      gap_percent = 20;

      note("reset values");
      for (int a = 0; a < 8; a++)
        expect_read(12'(a), 32'h0, "reset value");
      for (int k = 0; k < 8; k++) begin
        expect_read(TAP_HV + 12'(k), 32'h0, "tap reset value");
        expect_read(TAP_VH + 12'(k), 32'h0, "tap reset value");
      end

      note("register widths and read-only words");
      reg_write(FB_DELAY, 32'hffff_ff5a);
      fb_delay = 8'h5a;
      expect_read(FB_DELAY, 32'h5a, "FB_DELAY width");
      reg_write(MU_TAPS, 32'hffff_ffe3);
      expect_read(MU_TAPS, 32'h03, "MU_TAPS width");
      reg_write(MU_TABLE, 32'habcd_ef7f);
      expect_read(MU_TABLE, 32'h1f, "MU_TABLE width");
      reg_write(CONTROL, 32'hffff_fffc);
      expect_read(CONTROL, 32'h0, "CONTROL reserved bits");
      reg_write(PASS_COUNT, 32'h1234_5678);
      expect_read(PASS_COUNT, 32'h0, "PASS_COUNT is read-only");
      reg_write(BUSY_CYCLES, 32'h1234_5678);
      expect_read(BUSY_CYCLES, 32'h0, "BUSY_CYCLES is read-only");
      reg_write(IDENT, 32'h0);
      expect_read(IDENT, 32'h5850_0100 + taps, "IDENT is read-only");
      reg_write(COMMAND, 32'hfff0);
      expect_read(COMMAND, 32'h0, "COMMAND reads zero");
      reg_write(STATUS, 32'hffff_ffff);
      expect_status(32'hffff_ffff, 32'h0, "STATUS after writing ones at idle");

      note("unmapped words");
      unmapped = '{12'h009, 12'h00f, 12'h010, 12'h03f, 12'h050, 12'h07f, 12'h080, 12'h100, 12'h2aa, 12'h3ff};
      for (int k = taps; k < 8; k++) begin
        unmapped.push_back(TAP_HV + 12'(k));
        unmapped.push_back(TAP_VH + 12'(k));
      end
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], $urandom);
        expect_read(unmapped[i], 32'h0, "unmapped word");
      end
      expect_read(FB_DELAY, 32'h5a, "FB_DELAY after unmapped writes");

      note("tap words under traffic");
      for (int k = 0; k < taps; k++) begin
        write_tap(1'b0, k, 16'($urandom));
        write_tap(1'b1, k, 16'($urandom));
        wait_dsp(30);
      end
      settle();
      check_taps("tap write");
      foreach (unmapped[i])
        if (unmapped[i] >= TAP_HV && unmapped[i] < TAP_VH + 8) begin
          reg_write(unmapped[i], $urandom);
          expect_read(unmapped[i], 32'h0, "tap word beyond TAPS");
        end
      check_taps("tap words beyond TAPS written");

      note("extreme coefficients under traffic");
      extremes = '{16'h7f80, 16'h807f, 16'h8080, 16'h7f7f, 16'h0180};
      foreach (extremes[i]) begin
        for (int k = 0; k < taps; k++) begin
          write_tap(1'b0, k, extremes[i] ^ 16'(k));
          write_tap(1'b1, k, ~extremes[i]);
        end
        wait_dsp(60);
      end
      settle();
      check_taps("extreme taps");

      note("table and capture words");
      for (int t = 0; t < 4; t++)
        for (int i = 0; i < 3; i++) begin
          e = i == 0 ? 0 : i == 1 ? 255 : $urandom_range(254, 1);
          w = $urandom;
          write_table(t, e, w);
          expect_read(TABLES + 12'(256 * t + e), w, "table word");
        end
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 3; i++) begin
          w = $urandom;
          reg_write(CAPTURES + 12'(512 * c + (i == 0 ? 0 : i == 1 ? 511 : 77 * c + 3)), w);
          expect_read(CAPTURES + 12'(512 * c + (i == 0 ? 0 : i == 1 ? 511 : 77 * c + 3)), {8'h0, w[23:0]},
                      "capture word");
        end

      note("passes without a capture and abort at idle");
      reg_write(COMMAND, CMD_ABORT);
      expect_status(32'hffff_ffff, 32'h0, "abort at idle");
      run_pass(1'b0, "tap pass without capture");
      run_pass(1'b1, "table pass without capture");
      reg_write(COMMAND, CMD_TRIGGER | CMD_ABORT);
      expect_status(CAPTURE_BUSY, 32'h0, "abort wins over trigger");
      reg_write(COMMAND, CMD_TAP_PASS | CMD_TRIGGER);
      expect_status(CAPTURE_BUSY | PASS_BUSY | PASS_ERROR, CAPTURE_BUSY, "trigger wins over tap pass");
      reg_write(COMMAND, CMD_ABORT);
      expect_status(CAPTURE_BUSY | CAPTURE_VALID | CAPTURE_DONE, 32'h0, "abort of that capture");
      clear_status();
      expect_status(32'hffff_ffff, 32'h0, "STATUS cleared");

      // Raise every event bit: capture and pass done, a refused write, a dropped command
      // and a refused table pass.
      note("STATUS events through writes to other registers");
      gap_percent = 5;
      set_mu(4, 6);
      trigger(0);
      finish_capture(1'b1, "capture for the STATUS events");
      start_pass(1'b0, runs);
      wait_dsp(50);
      write_tap(1'b0, 0, 16'h1234, 1'b0);
      reg_write(COMMAND, CMD_TRIGGER);
      finish_pass("tap pass for the STATUS events", 1'b1);
      reg_write(COMMAND, CMD_TABLE_PASS);
      expect_status(STICKY, STICKY, "every event bit raised");

      // Write the other registers with bits 8 to 12 set
      targets = '{CONTROL, COMMAND, FB_DELAY, MU_TAPS, MU_TABLE, PASS_COUNT, BUSY_CYCLES, IDENT,
                  12'h009, CAPTURES + 12'h123};
      foreach (targets[i]) begin
        reg_write(targets[i], targets[i] == FB_DELAY ? 32'h1f00 | fb_delay :
                              targets[i] == MU_TAPS ? 32'h1f00 | mu_taps :
                              targets[i] == MU_TABLE ? 32'h1f00 | mu_table : 32'h0000_1f00);
        expect_status(STICKY, STICKY, $sformatf("event bits after a write to %03x", targets[i]));
      end
      write_tap(1'b1, 0, 16'h1f05);
      expect_status(STICKY, STICKY, "event bits after a tap write");
      write_table(H0, 9, 32'h00a4_1f00);
      expect_status(STICKY, STICKY, "event bits after a table write");

      // Clear one bit at a time
      for (int b = 8; b <= 12; b++) begin
        reg_write(STATUS, 32'h1 << b);
        expect_status(STICKY, STICKY & ~((32'h2 << b) - 32'h100), $sformatf("STATUS bit %0d written", b));
      end
      expect_status(~CAPTURE_VALID, 32'h0, "STATUS after every event bit was cleared");

      note("predistorter enable at idle");
      load_tables(0, 0, 50);
      gen_mode = GEN_IDLE;
      wait_dsp(12);
      write_control(1'b1, 1'b0);
      expect_read(CONTROL, 32'h1, "CONTROL dpd_enable");
      wait_dsp(12);
      write_control(1'b0, 1'b0);
      expect_read(CONTROL, 32'h0, "CONTROL cleared");
      gen_mode = GEN_FREE;
      wait_dsp(100);
    endtask

    // Precanceller and predistorter
    task automatic test_datapath();
      logic [15:0] extremes[$];

      note("precanceller alone with gaps");
      gen_mode = GEN_FREE;
      gap_percent = 10;
      load_tables(0, 7, 300);

      // Give the top entries gains up to twice unity, and some negative.
      for (int e = 248; e < 256; e++)
        for (int t = 0; t < 4; t++)
          write_table(t, e, gain_word(e % 2 ? 2047 : -2048 + 16 * e, t % 2 ? 2047 - e : -1100));
      settle();
      extremes = '{16'h7f80, 16'h807f, 16'h8080, 16'h7f7f};
      foreach (extremes[i]) begin
        write_tap(1'b0, 0, extremes[i]);
        write_tap(1'b1, taps - 1, ~extremes[i]);
        wait_dsp(80);
      end
      set_small_taps();

      note("predistorter on known entries");
      allow_h = entries(0, 7) | entries(248, 255);
      allow_v = entries(0, 7) | entries(248, 255);
      gen_mode = GEN_TABLE;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      wait_dsp(300);

      note("predistorter off and on under traffic");
      write_control(1'b0, 1'b0);
      wait_dsp(40);
      write_control(1'b1, 1'b0);
      wait_dsp(40);

      note("coefficient writes under traffic");
      for (int k = 0; k < taps; k++) begin
        write_tap(1'b0, k, {8'($signed(20 - 9 * k)), 8'($signed(-25 + 4 * k))});
        wait_dsp(20);
        write_tap(1'b1, k, {8'($signed(-18 + 7 * k)), 8'($signed(11))});
        wait_dsp(20);
      end

      note("table writes under traffic");
      for (int i = 0; i < 16; i++) begin
        write_table(i % 4, i < 8 ? i : 240 + i, gain_word(900 + 40 * i, 300 - 50 * i));
        wait_dsp(5);
      end
      wait_dsp(100);

      note("full scale at the top entries");
      allow_h = entries(248, 255);
      allow_v = entries(248, 255);
      wait_dsp(300);

      // Let the history drain to zero around large coefficient steps, so every sample stays on known entries.
      allow_h = entries(0, 7) | entries(248, 255);
      allow_v = entries(0, 7) | entries(248, 255);
      drain_table();
      wait_dsp(4);
      for (int k = 0; k < taps; k++) begin
        write_tap(1'b0, k, 16'h7f7f);
        write_tap(1'b1, k, 16'h8080);
      end
      settle();
      gen_mode = GEN_TABLE;
      wait_dsp(300);
      drain_table();
      wait_dsp(4);
      for (int k = 0; k < taps; k++) begin
        write_tap(1'b0, k, 16'h0000);
        write_tap(1'b1, k, 16'h0000);
      end
      settle();

      // Hit entry 255 every cycle while the register port rewrites it.
      note("table writes into the entry being read");
      const_jitter = 0;
      const_h = 24'h7ff7ff;
      const_v = 24'h801801;
      gen_mode = GEN_CONST;
      wait_dsp(20);
      for (int i = 0; i < 8; i++) begin
        write_table(i % 2 ? H1 : H0, 255, gain_word(1024 - 100 * i, 60 * i));
        write_table(i % 2 ? V1 : V0, 255, gain_word(800 + 90 * i, -70 * i));
      end
      wait_dsp(30);

      // Use entries 100 and 228, which differ only in address bit 7.
      note("table writes into an entry below 128 being read");
      for (int t = 0; t < 4; t++) begin
        write_table(t, 100, gain_word(t % 2 ? 150 : 1100, -90));
        write_table(t, 228, gain_word(t % 2 ? -200 : 950, 120));
      end
      settle();
      const_h = 24'h503503;
      const_v = 24'h78f78f;
      wait_dsp(20);
      for (int i = 0; i < 8; i++) begin
        write_table(i % 2 ? H1 : H0, 100, gain_word(1000 - 60 * i, 40 * i - 150));
        write_table(i % 2 ? V1 : V0, 228, gain_word(700 + 50 * i, 90 - 30 * i));
      end
      wait_dsp(30);

      // Swap the entries, so that H reads 228 while the port writes entry 100 of H.
      note("table writes into the entry 128 below the one being read");
      const_h = 24'h78f78f;
      const_v = 24'h503503;
      wait_dsp(20);
      for (int i = 0; i < 8; i++) begin
        write_table(i % 2 ? H1 : H0, 100, gain_word(600 + 70 * i, 200 - 45 * i));
        write_table(i % 2 ? V1 : V0, 100, gain_word(1200 - 40 * i, 25 * i));
      end
      wait_dsp(30);

      note("gaps on the predistorter");
      gen_mode = GEN_TABLE;
      gap_percent = 30;
      wait_dsp(200);
      write_control(1'b0, 1'b0);
      wait_dsp(30);
    endtask

    // Captures and their collisions
    task automatic test_capture();
      logic [31:0] v;
      int start;

      gen_mode = GEN_FREE;
      gap_percent = 0;
      obs_mode = OBS_RANDOM;
      load_tables(0, 3, 100);

      note("passes with no capture since reset");
      run_pass(1'b0, "tap pass");
      run_pass(1'b1, "table pass");

      note("capture with FB_DELAY 0 and the predistorter bypassed");
      trigger(0);
      finish_capture(1'b1, "delay 0");
      clear_status();
      run_pass(1'b1, "table pass on a bypassed capture");

      // Drop observation samples only outside the feedback window.
      note("capture with FB_DELAY 200 and requests that collide");
      obs_gap_from = cycle + 30;
      obs_gap_to = cycle + 120;
      trigger(200);
      obs_gap_from = capture_ack + WORDS + 200 + 2;
      obs_gap_to = obs_gap_from + 50;
      expect_status(CAPTURE_BUSY | CAPTURE_VALID | CAPTURE_STALE | CAPTURE_DONE, CAPTURE_BUSY, "capture running");
      reg_write(COMMAND, CMD_TRIGGER);
      expect_status(DROPPED | CAPTURE_BUSY, DROPPED | CAPTURE_BUSY, "trigger during a capture");
      clear_status();
      reg_write(COMMAND, CMD_TAP_PASS);
      expect_status(DROPPED | PASS_BUSY | PASS_ERROR, DROPPED, "tap pass during a capture");
      clear_status();
      reg_write(COMMAND, CMD_TABLE_PASS);
      expect_status(DROPPED | PASS_BUSY | PASS_ERROR, DROPPED, "table pass during a capture");
      clear_status();
      reg_write(FB_DELAY, 7);
      expect_read(FB_DELAY, 7, "FB_DELAY written during a capture");
      fb_delay = 7;
      check_taps("tap read during a capture");
      expect_read(TABLES + 12'h102, base_tables.word[H1][2], "table read during a capture");
      expect_read(PASS_COUNT, 0, "PASS_COUNT during a capture");
      reg_read(CAPTURES + 12'h605, v, WORDS + 200 + AT_ONCE);
      if (access_ack_cycle < capture_req + WORDS + 200)
        fail("capture read acknowledged before the capture ended");
      finish_capture(1'b1, "delay 200");
      if (v !== {8'h0, capture.fb_v[5]})
        fail($sformatf("capture read during the capture gave %s, expected %06x", hex(v), capture.fb_v[5]));
      obs_gap_from = NEVER;
      obs_gap_to = NEVER;
      clear_status();

      note("capture with an observation gap inside the window");
      trigger(5);
      obs_gap_from = capture_ack + 300;
      obs_gap_to = capture_ack + 300;
      finish_capture(1'b0, "observation gap");
      obs_gap_from = NEVER;
      obs_gap_to = NEVER;
      clear_status();
      run_pass(1'b0, "tap pass on an invalid capture");

      note("abort during a capture");
      trigger(30);
      wait_dsp(100);
      reg_write(COMMAND, CMD_ABORT);
      expect_status(CAPTURE_BUSY | CAPTURE_VALID | CAPTURE_DONE, 32'h0, "aborted capture");
      expect_read(CONTROL, 32'h0, "CONTROL after abort");
      capture_exists = 1'b0;
      run_pass(1'b0, "tap pass on an aborted capture");

      note("capture write during a capture, with modulator gaps");
      gap_percent = 15;
      set_small_taps();
      set_mu(7, 9);
      trigger(9);
      wait_dsp(50);
      reg_write(CAPTURES + 12'h20a, 32'hff12_3456, WORDS + 9 + AT_ONCE);
      if (access_ack_cycle < capture_req + WORDS + 9)
        fail("capture write acknowledged before the capture ended");
      finish_capture(1'b1, "capture written during the run");
      capture.ref_v[10] = 24'h123456;
      expect_read(CAPTURES + 12'h20a, 32'h0012_3456, "capture word written during the capture");
      reg_write(CAPTURES + 12'h20b, 32'h00fe_dcba);
      capture.ref_v[11] = 24'hfedcba;
      expect_status(CAPTURE_VALID | CAPTURE_STALE, CAPTURE_VALID, "capture written after its end");
      clear_status();
      run_pass(1'b0, "tap pass on a capture written by software");
      gap_percent = 0;

      note("stale captures");
      trigger(3);
      wait_dsp(60);
      write_tap(1'b1, 0, 16'h0102);
      capture_stale = 1'b1;
      expect_status(CAPTURE_BUSY | CAPTURE_STALE, CAPTURE_BUSY | CAPTURE_STALE, "tap write during a capture");
      finish_capture(1'b1, "tap write during the capture");
      clear_status();
      run_pass(1'b0, "tap pass on a stale capture");

      trigger(3);
      wait_dsp(60);
      write_table(V1, 200, 32'h0400_4000);
      capture_stale = 1'b1;
      finish_capture(1'b1, "table write during the capture");
      clear_status();
      run_pass(1'b0, "tap pass on a capture made stale by a table write");

      allow_h = entries(0, 3);
      allow_v = entries(0, 3);
      gen_mode = GEN_TABLE;
      wait_dsp(16);
      trigger(3);
      wait_dsp(60);
      write_control(1'b1, 1'b0);
      capture_stale = 1'b1;
      finish_capture(1'b1, "dpd_enable change during the capture");
      clear_status();
      run_pass(1'b1, "table pass on a capture made stale by dpd_enable");
      write_control(1'b0, 1'b0);
      wait_dsp(20);
    endtask

    // Tap passes
    task automatic test_tap_pass();
      logic [31:0] v;
      logic [31:0] old_word;
      bit runs;

      gen_mode = GEN_FREE;
      gap_percent = 5;
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      set_small_taps();
      set_mu(5, 8);
      trigger(12);
      finish_capture(1'b1, "first capture");

      note("register accesses during a tap pass");
      start_pass(1'b0, runs);
      wait_dsp(100);
      expect_status(PASS_BUSY | PASS_KIND | CAPTURE_BUSY, PASS_BUSY, "tap pass running");
      for (int vh = 0; vh < 2; vh++)
        for (int k = 0; k < taps; k++) begin
          reg_read((vh ? TAP_VH : TAP_HV) + 12'(k), v);
          if (v[31:16] != 0 || !in_trail(vh[0], k, v[15:0]))
            fail($sformatf("tap read during the pass gave %s, which the accumulator never held", hex(v)));
        end
      write_tap(1'b0, 0, 16'h5555, 1'b0);
      expect_status(ACCESS_ERROR | PASS_BUSY, ACCESS_ERROR | PASS_BUSY, "tap write during a tap pass");
      clear_status();
      write_table(H0, 37, 32'h1234_5678);
      expect_read(TABLES + 12'd37, 32'h1234_5678, "table write during a tap pass");
      expect_read(CAPTURES + 12'd7, {8'h0, capture.ref_h[7]}, "capture read during a tap pass");
      old_word = {8'h0, capture.fb_h[9]};
      reg_write(CAPTURES + 12'h409, 32'h00ab_cdef);
      expect_status(ACCESS_ERROR | PASS_BUSY, ACCESS_ERROR | PASS_BUSY, "capture write during a tap pass");
      clear_status();
      expect_read(CAPTURES + 12'h409, old_word, "capture word after a refused write");
      reg_write(COMMAND, CMD_TRIGGER);
      expect_status(DROPPED | CAPTURE_BUSY | PASS_BUSY, DROPPED | PASS_BUSY, "trigger during a tap pass");
      clear_status();
      reg_write(COMMAND, CMD_TABLE_PASS);
      expect_status(DROPPED | PASS_KIND | PASS_BUSY, DROPPED | PASS_BUSY, "table pass during a tap pass");
      clear_status();
      reg_write(COMMAND, CMD_TAP_PASS);
      expect_status(DROPPED | PASS_BUSY, DROPPED | PASS_BUSY, "tap pass during a tap pass");
      clear_status();
      finish_pass("tap pass with collisions");

      note("tap write, then a tap pass from the written value");
      write_tap(1'b0, 0, 16'h0000);
      write_tap(1'b1, taps - 1, 16'h0305);
      settle();
      run_pass(1'b0, "tap pass after tap writes");

      note("abort during a tap pass");
      v = busy_cycles;
      start_pass(1'b0, runs);
      wait_dsp(600);
      reg_write(COMMAND, CMD_ABORT);
      withdraw_coefs();
      taps_model.abort();
      expect_status(PASS_BUSY | PASS_DONE | CAPTURE_VALID, 32'h0, "aborted tap pass");
      expect_read(PASS_COUNT, pass_count, "PASS_COUNT after an aborted pass");
      expect_read(BUSY_CYCLES, v, "BUSY_CYCLES after an aborted pass");
      check_taps("taps after an aborted pass");
      capture.valid = 1'b0;
      wait_dsp(100);
      run_pass(1'b0, "tap pass on the capture of an aborted pass");

      // Drive every accumulator into its limit with steady errors and no step shift.
      note("accumulators at full scale");
      const_h = 24'h5dc1f4;
      const_v = 24'h5dc1f4;
      const_jitter = 12;
      obs_const_h = 24'ha245dc;
      obs_const_v = 24'ha245dc;
      gen_mode = GEN_CONST;
      obs_mode = OBS_CONST;
      set_mu(0, 8);
      wait_dsp(20);
      trigger(4);
      finish_capture(1'b1, "full-scale capture");
      gen_mode = GEN_FREE;
      obs_mode = OBS_RANDOM;
      run_pass(1'b0, "tap pass at full scale");
      for (int k = 0; k < taps; k++)
        if (taps_model.coef_hv[k] != 16'h7f80 || taps_model.coef_vh[k] != 16'h7f80)
          fail("bench: the full-scale capture did not saturate the model accumulators");
      wait_dsp(200);
    endtask

    // Find how many pairs of an aborted or reset table pass reached the tables.
    task automatic check_partial_pass(xpic_tables start_tables, string what);
      logic [31:0] got[4][ENTRIES];
      xpic_tables model;
      int pairs;
      bit same;
      for (int t = 0; t < 4; t++)
        for (int e = 0; e < ENTRIES; e++)
          if (t < 2 ? reached_h[e] : reached_v[e])
            reg_read(TABLES + 12'(256 * t + e), got[t][e]);
      model = new();
      model.copy_from(start_tables);
      pairs = -1;
      for (int n = 0; n <= WORDS && pairs < 0; n++) begin
        if (n > 0)
          model.pass_pair(capture, taps, mu_table, n - 1);
        same = 1'b1;
        for (int t = 0; t < 4; t++)
          for (int e = 0; e < ENTRIES; e++)
            if ((t < 2 ? reached_h[e] : reached_v[e]) && got[t][e] !== model.word[t][e])
              same = 1'b0;
        if (same)
          pairs = n;
      end
      if (pairs < 0)
        fail($sformatf("%s: the tables match no whole number of pairs", what));
      else
        note($sformatf("%s: the tables hold the first %0d pairs", what, pairs));
      for (int t = 0; t < 4; t++)
        for (int e = 0; e < ENTRIES; e++)
          if (t < 2 ? reached_h[e] : reached_v[e])
            base_tables.write(t, e, got[t][e]);
    endtask

    // Table passes
    task automatic test_table_pass();
      logic [31:0] v;
      logic [31:0] old_word;
      xpic_tables start_tables;
      xpic_tables trail;
      logic [31:0] entry_values[$];
      int watched;
      bit runs;
      bit found;

      gen_mode = GEN_FREE;
      load_tables(0, 7, 200);
      set_small_taps();
      set_mu(4, 11);

      // Echo the modulator with a little noise so that the errors stay small.
      note("capture with small errors");
      allow_h = entries(4, 7);
      allow_v = entries(4, 7);
      gen_mode = GEN_TABLE;
      obs_mode = OBS_ECHO;
      echo_delay = 14;
      echo_noise = 2;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      trigger(14);
      finish_capture(1'b1, "small-error capture");
      xpic_tables::reached(capture, taps, reached_h, reached_v);
      allow_h = entries(0, 7) & ~reached_h;
      allow_v = entries(0, 7) & ~reached_v;
      wait_dsp(16);
      run_pass(1'b1, "table pass with small updates");

      note("entries near the gain limits");
      for (int e = 0; e < ENTRIES; e++)
        if (reached_h[e] || reached_v[e])
          for (int t = 0; t < 4; t++)
            write_table(t, e, e % 2 ? 32'hf07f_f800 : 32'h0f80_07ff);
      settle();
      set_mu(4, 0);

      note("register accesses during a table pass");
      watched = -1;
      for (int e = 0; e < ENTRIES && watched < 0; e++)
        if (reached_h[e])
          watched = e;
      trail = new();
      trail.copy_from(base_tables);
      entry_values.push_back(trail.word[H0][watched]);
      for (int n = 0; n < WORDS; n++) begin
        trail.pass_pair(capture, taps, 0, n);
        entry_values.push_back(trail.word[H0][watched]);
      end
      start_pass(1'b1, runs);
      wait_dsp(100);
      expect_status(PASS_BUSY | PASS_KIND, PASS_BUSY | PASS_KIND, "table pass running");
      check_taps("tap read during a table pass");
      write_tap(1'b1, 0, 16'h4444, 1'b0);
      expect_status(ACCESS_ERROR | PASS_BUSY, ACCESS_ERROR | PASS_BUSY, "tap write during a table pass");
      clear_status();
      reg_write(TABLES + 12'h102, 32'h2222_2222);
      expect_status(ACCESS_ERROR | PASS_BUSY, ACCESS_ERROR | PASS_BUSY, "table write during a table pass");
      clear_status();
      expect_read(CAPTURES + 12'h611, {8'h0, capture.fb_v[17]}, "capture read during a table pass");
      old_word = {8'h0, capture.ref_h[20]};
      reg_write(CAPTURES + 12'd20, 32'h0011_1111);
      expect_status(ACCESS_ERROR | PASS_BUSY, ACCESS_ERROR | PASS_BUSY, "capture write during a table pass");
      clear_status();
      expect_read(CAPTURES + 12'd20, old_word, "capture word after a refused write");
      reg_write(COMMAND, CMD_TAP_PASS);
      expect_status(DROPPED | PASS_BUSY | PASS_KIND, DROPPED | PASS_BUSY | PASS_KIND, "tap pass during a table pass");
      clear_status();

      // With one tap the read-write port has no free cycle, so table reads wait for the pass end.
      expect_read(TABLES + 12'h201, base_tables.word[V0][1], "table read during a table pass",
                  taps == 1 ? WORDS * 2 + 16 + AT_ONCE : AT_ONCE + taps + 1);
      reg_read(TABLES + 12'(watched), v, taps == 1 ? WORDS * 2 + 16 + AT_ONCE : AT_ONCE + taps + 1);
      found = 1'b0;
      foreach (entry_values[i])
        if (entry_values[i] == v)
          found = 1'b1;
      if (!found)
        fail($sformatf("table read during the pass gave %s, which entry %0d never held", hex(v), watched));
      finish_pass("table pass at the gain limits");
      expect_read(TABLES + 12'h102, base_tables.word[H1][2], "table word after a refused write");

      note("abort during a table pass");
      set_mu(4, 6);
      start_tables = new();
      start_tables.copy_from(base_tables);
      start_pass(1'b1, runs);
      wait_dsp(700);
      reg_write(COMMAND, CMD_ABORT);
      expect_status(PASS_BUSY | PASS_DONE | CAPTURE_VALID, 32'h0, "aborted table pass");
      check_partial_pass(start_tables, "aborted table pass");
      capture.valid = 1'b0;
      run_pass(1'b1, "table pass on the capture of an aborted pass");
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      wait_dsp(100);
    endtask

    // Worst wait in auto mode
    function automatic int auto_wait(bit table_access, bit capture_access);
      if (capture_access)
        return WORDS + fb_delay + AT_ONCE;
      if (table_access)
        return taps == 1 ? WORDS * 2 + 16 + AT_ONCE : AT_ONCE + taps + 1;
      return AT_ONCE;
    endfunction

    // Wait for the pass of auto mode that follows count passes, and return STATUS while it runs.
    task automatic watch_auto_pass(int count, output bit seen, output logic [31:0] s);
      logic [31:0] count_start;
      logic [31:0] count_end;
      seen = 1'b0;
      for (int polls = 0; polls < 200; polls++) begin
        wait_dsp(40);
        reg_read(PASS_COUNT, count_start);
        read_status(s);
        reg_read(PASS_COUNT, count_end);
        if (s[11] || count_end != count)
          return;
        if (s[1] && count_start == count) begin
          seen = 1'b1;
          return;
        end
      end
    endtask

    // Wait until no capture or pass runs.
    task automatic wait_auto_idle();
      logic [31:0] s;
      for (int polls = 0; polls < 200; polls++) begin
        wait_dsp(40);
        read_status(s);
        if (!s[0] && !s[1])
          return;
      end
      fail("the engine did not stop after auto mode was cleared");
    endtask

    // Start auto mode without dpd_enable and return where its first capture started, read
    // while the first tap pass runs. Nothing is accessed around the capture end, so that
    // the schedule of the engine depends only on the start.
    task automatic start_auto_run(output int start);
      logic [31:0] s;
      int from;
      write_control(1'b0, 1'b1);
      from = access_req_cycle;
      wait_dsp(WORDS + fb_delay + 200);
      read_status(s);
      if ((s & (PASS_BUSY | PASS_KIND | PASS_ERROR)) != PASS_BUSY)
        fail($sformatf("STATUS %s in auto mode, expected the first tap pass running", hex(s)));
      locate_capture(from, cycle, "first capture of auto mode", start);
    endtask

    // Clear auto mode and wait for the engine
    task automatic stop_auto_run();
      write_control(1'b0, 1'b0);
      wait_auto_idle();
      clear_status();
    endtask

    // Set dpd_enable between the end of a capture taken without it and the start of the next
    // pass, which must then be refused as a table pass. The window is three cycles wide, so
    // each attempt moves the write one cycle towards the boundary between a refusal and a tap
    // pass that started first.
    task automatic auto_dpd_at_capture_end();
      logic [31:0] s;
      int first_start;
      int second_start;
      int period;
      int offset;
      int target;
      int refused;
      int late;

      note("dpd_enable set at the end of an auto capture taken without it");
      stop_auto_run();

      // Measure the time from one auto capture to the next
      start_auto_run(first_start);
      wait_until(first_start + 2 * (WORDS + fb_delay) + WORDS * (taps + 1) + 16 + 80);
      locate_capture(first_start + 1, cycle, "second capture of auto mode", second_start);
      period = second_start - first_start;
      note($sformatf("auto captures start %0d cycles apart", period));
      stop_auto_run();

      // Step the write across the start of the pass
      offset = -9;
      refused = 0;
      late = 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        start_auto_run(first_start);
        target = first_start + period + WORDS + fb_delay + offset;
        if (cycle > target - 2)
          fail("bench: the capture start was read too late to aim the write");
        wait_until(target - 2);
        write_control(1'b1, 1'b1);
        wait_dsp(60);
        read_status(s);
        if ((s & (PASS_BUSY | PASS_KIND | CAPTURE_DPD)) == (PASS_BUSY | PASS_KIND)) begin
          fail("a table pass runs on a capture taken with dpd_enable at 0");
        end else if ((s & (PASS_BUSY | PASS_KIND)) == PASS_BUSY) begin
          note($sformatf("write at offset %0d came after the tap pass started", offset));
          late++;
          offset--;
        end else if ((s & (PASS_BUSY | PASS_ERROR)) == PASS_ERROR) begin
          note($sformatf("write at offset %0d: the pass was refused", offset));
          refused++;
          offset++;
        end else begin
          note($sformatf("write at offset %0d: STATUS %s", offset, hex(s)));
          offset++;
        end
        stop_auto_run();
      end
      if (refused == 0 || late == 0)
        fail($sformatf("bench: the writes fell on one side of the pass start only (%0d refused, %0d late)", refused, late));
    endtask

    // Auto mode
    // Set auto_enable again while a tap pass runs, which must restart the order
    task automatic test_auto_restart_in_pass();
      logic [31:0] s;
      bit seen;
      gen_mode = GEN_FREE;
      load_tables(0, 7, 150);
      set_small_taps();
      set_mu(3, 5);
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      gen_mode = GEN_TABLE;
      obs_mode = OBS_ECHO;
      echo_delay = 16;
      echo_noise = 0;
      set_fb_delay(16);
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      write_control(1'b1, 1'b1);
      watch_auto_pass(0, seen, s);
      note($sformatf("first pass seen %b STATUS %s", seen, hex(s)));
      write_control(1'b1, 1'b0);
      write_control(1'b1, 1'b1);
      read_status(s);
      note($sformatf("auto_enable cleared and set again while that pass runs, STATUS %s", hex(s)));
      for (int i = 0; i < 100; i++) begin
        wait_dsp(40);
        reg_read(PASS_COUNT, s);
        if (s == 1)
          break;
      end
      note($sformatf("first pass ended, PASS_COUNT %0d", s));
      watch_auto_pass(1, seen, s);
      note($sformatf("next pass seen %b STATUS %s (pass_kind %b)", seen, hex(s), s[2]));
      if (seen && s[2])
        fail("the first pass after auto_enable was set again was a table pass");
      write_control(1'b1, 1'b0);
      wait_auto_idle();
    endtask

    task automatic test_auto();
      logic [31:0] s;
      logic [31:0] v;
      int kinds[int];
      int refused;
      int count;
      int count_before;
      int polls;
      bit seen;

      gen_mode = GEN_FREE;
      load_tables(0, 7, 150);
      set_small_taps();
      set_mu(3, 5);

      // Echo the modulator at the feedback delay, so every pass leaves taps and tables as they are.
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      gen_mode = GEN_TABLE;
      obs_mode = OBS_ECHO;
      echo_delay = 16;
      echo_noise = 0;
      set_fb_delay(16);
      wait_dsp(16);
      write_control(1'b1, 1'b0);

      note("auto mode with invalid captures");
      obs_gap_period = 173;
      write_control(1'b1, 1'b1);
      refused = 0;
      for (polls = 0; polls < 200 && refused < 2; polls++) begin
        wait_dsp(40);
        read_status(s);
        if (s[1])
          fail("a pass ran on a capture with observation gaps");
        if (s[11]) begin
          refused++;
          reg_write(STATUS, PASS_ERROR);
        end
      end
      if (refused < 2)
        fail("auto mode did not refuse its passes on invalid captures");
      expect_read(PASS_COUNT, 0, "PASS_COUNT after refused passes");
      reg_write(COMMAND, CMD_TRIGGER);
      expect_status(DROPPED, DROPPED, "trigger in auto mode");
      reg_write(COMMAND, CMD_TAP_PASS);
      reg_write(STATUS, DROPPED);
      reg_write(COMMAND, CMD_TABLE_PASS);
      expect_status(DROPPED, DROPPED, "table pass in auto mode");
      reg_write(STATUS, DROPPED);

      note("auto mode sequence with accesses to every resource");
      obs_gap_period = 0;
      count = 0;
      for (polls = 0; polls < 400 && count < 3; polls++) begin
        case (polls % 8)
          0: check_taps("tap read in auto mode");
          1: expect_read(TABLES + 12'h203, base_tables.word[V0][3], "table read in auto mode",
                         auto_wait(1'b1, 1'b0));
          2: reg_read(CAPTURES + 12'h3ff, v, auto_wait(1'b0, 1'b1));
          3: reg_write(TAP_VH, {16'h0, taps_model.coef_vh[0]});
          4: reg_write(TABLES + 12'h105, base_tables.word[H1][5]);
          5: reg_write(CAPTURES, 32'h0000_0000, auto_wait(1'b0, 1'b1));
          6: reg_write(MU_TABLE, mu_table);
          default: wait_dsp(30);
        endcase

        // Take the kind only when no pass ended around the STATUS read.
        reg_read(PASS_COUNT, v);
        count_before = v;
        read_status(s);
        reg_read(PASS_COUNT, v);
        count = v;
        if (s[1] && count == count_before) begin
          if (kinds.exists(count) && kinds[count] != s[2])
            fail($sformatf("pass %0d changed its kind while running", count));
          kinds[count] = s[2];
        end

        // Clear auto_enable early in the third pass, which must then finish.
        if (count == 2 && s[1] && count == count_before)
          break;
      end
      if (count != 2 || !s[1])
        fail("auto mode did not reach its third pass");
      write_control(1'b1, 1'b0);
      for (int i = 0; i < 3; i++)
        if (!kinds.exists(i))
          fail($sformatf("pass %0d of auto mode was never seen running", i));
        else if (kinds[i] != i % 2)
          fail($sformatf("pass %0d of auto mode was a %s pass", i, kind_name(kinds[i] != 0)));
      for (polls = 0; polls < 100; polls++) begin
        wait_dsp(40);
        read_status(s);
        if (!s[1])
          break;
      end
      expect_read(PASS_COUNT, 3, "PASS_COUNT after auto mode was cleared during a pass");
      expect_status(PASS_DONE | PASS_BUSY, PASS_DONE, "pass that auto mode left running");
      pass_count = 3;
      for (int i = 0; i < 8; i++) begin
        wait_dsp(80);
        expect_status(CAPTURE_BUSY | PASS_BUSY, 32'h0, "engine after auto mode was cleared");
      end
      check_taps("taps after auto mode");
      clear_status();

      // Set auto mode again after a tap pass, which a table pass would follow without the restart.
      note("auto mode set again after a tap pass");
      write_control(1'b1, 1'b1);
      watch_auto_pass(pass_count, seen, s);
      if (s[11])
        fail("the first pass after auto_enable was set again was refused");
      else if (!seen)
        fail("the first pass after auto_enable was set again was never seen running");
      else if (s[2])
        fail("the first pass after auto_enable was set again was a table pass");
      write_control(1'b1, 1'b0);
      wait_auto_idle();
      pass_count++;
      expect_read(PASS_COUNT, pass_count, "PASS_COUNT after auto mode was set again");
      expect_status(PASS_DONE | PASS_BUSY | PASS_ERROR, PASS_DONE, "pass after auto mode was set again");
      check_taps("taps after auto mode was set again");
      clear_status();

      note("auto mode cleared during a capture");
      write_control(1'b1, 1'b1);
      expect_status(CAPTURE_BUSY, CAPTURE_BUSY, "capture in auto mode");
      write_control(1'b1, 1'b0);
      wait_dsp(WORDS + 16 + 20);
      expect_status(CAPTURE_BUSY | CAPTURE_DONE | PASS_BUSY, CAPTURE_DONE, "capture that auto mode left running");
      wait_dsp(200);
      expect_status(PASS_BUSY | PASS_DONE | PASS_ERROR, 32'h0, "no pass after auto mode was cleared");
      expect_read(PASS_COUNT, pass_count, "PASS_COUNT with auto mode cleared");
      clear_status();

      note("abort in auto mode");
      write_control(1'b1, 1'b1);
      wait_dsp(100);
      reg_write(COMMAND, CMD_ABORT);
      expect_status(CAPTURE_BUSY | CAPTURE_VALID | PASS_BUSY, 32'h0, "abort in auto mode");
      expect_read(CONTROL, 32'h1, "CONTROL after abort in auto mode");
      wait_dsp(WORDS + 16 + 100);
      expect_status(CAPTURE_BUSY | PASS_BUSY | CAPTURE_DONE, 32'h0, "engine after abort in auto mode");

      auto_dpd_at_capture_end();
    endtask

    // clk_dsp reset alone
    task automatic test_reset_dsp();
      logic [31:0] v;
      logic [31:0] words[int];
      xpic_tables start_tables;
      int mu;
      bit runs;

      gen_mode = GEN_FREE;
      load_tables(0, 7, 150);
      set_small_taps();
      set_mu(5, 9);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      gen_mode = GEN_TABLE;
      gap_percent = 5;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      wait_dsp(100);

      note("clk_dsp reset in mid-traffic with a read waiting across it");
      fork
        pulse_dsp_reset(4);
        begin
          wait (dsp_in_reset);
          reg_read(CONTROL, v);
          if (access_ack_time < dsp_release_time)
            fail("a read raised during the clk_dsp reset was acknowledged before the release");
          if (v !== 32'h0)
            fail($sformatf("CONTROL read across a clk_dsp reset gave %s", hex(v)));
        end
      join
      forget_dsp_state();
      check_taps("taps in the first cycles after a clk_dsp reset");
      expect_read(TABLES + 12'h003, base_tables.word[H0][3], "table kept through a clk_dsp reset");

      note("write held across a clk_dsp reset");
      fork
        pulse_dsp_reset(6);
        begin
          wait (dsp_in_reset);
          write_control(1'b1, 1'b0);
          if (access_ack_time < dsp_release_time)
            fail("a write raised during the clk_dsp reset was acknowledged before the release");
        end
      join
      expect_read(CONTROL, 32'h1, "CONTROL written across a clk_dsp reset");
      wait_dsp(50);

      note("clk_dsp reset during a capture");
      trigger(12);
      wait_dsp(150);
      pulse_dsp_reset(3);
      forget_dsp_state();
      expect_status(32'hffff_ffff, 32'h0, "STATUS after a reset during a capture");
      run_pass(1'b0, "tap pass after a reset during a capture");

      note("clk_dsp reset during a tap pass");
      set_small_taps();
      set_mu(5, 9);
      trigger(12);
      finish_capture(1'b1, "capture before the tap pass");
      start_pass(1'b0, runs);
      wait_dsp(700);
      pulse_dsp_reset(3);
      forget_dsp_state();
      check_taps("taps after a reset during a tap pass");
      expect_read(PASS_COUNT, 0, "PASS_COUNT after a reset");
      expect_read(BUSY_CYCLES, 0, "BUSY_CYCLES after a reset");
      expect_read(MU_TAPS, 0, "MU_TAPS after a reset");
      expect_status(32'hffff_ffff, 32'h0, "STATUS after a reset during a tap pass");

      note("clk_dsp reset during a table pass");
      set_small_taps();
      set_mu(5, 9);
      allow_h = entries(4, 7);
      allow_v = entries(4, 7);
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      trigger(12);
      finish_capture(1'b1, "capture before the table pass");
      xpic_tables::reached(capture, taps, reached_h, reached_v);
      allow_h = entries(0, 7) & ~reached_h;
      allow_v = entries(0, 7) & ~reached_v;
      wait_dsp(16);
      start_tables = new();
      start_tables.copy_from(base_tables);
      start_pass(1'b1, runs);
      wait_dsp(600);
      pulse_dsp_reset(4);
      mu = mu_table;
      forget_dsp_state();
      mu_table = mu;
      check_partial_pass(start_tables, "table pass stopped by a clk_dsp reset");
      mu_table = 0;
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);

      note("clk_dsp reset during register table writes");
      for (int round = 0; round < 3; round++) begin
        words.delete();
        fork
          for (int i = 0; i < 12; i++) begin
            words[256 * (i % 4) + 100 + 16 * round + i] = $urandom;
            write_table(i % 4, 100 + 16 * round + i, words[256 * (i % 4) + 100 + 16 * round + i]);
          end
          begin
            wait_dsp(30 + 55 * round + $urandom_range(20));
            pulse_dsp_reset(3 + round);
          end
        join
        foreach (words[a])
          expect_read(TABLES + 12'(a), words[a], "table word written around a clk_dsp reset");
      end
      forget_dsp_state();
    endtask

    // clk_reg reset alone
    task automatic test_reset_reg();
      logic [31:0] v;
      bit runs;
      bit done;

      gen_mode = GEN_FREE;
      load_tables(0, 7, 150);
      set_small_taps();
      set_mu(5, 9);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      gen_mode = GEN_TABLE;
      gap_percent = 5;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      set_fb_delay(12);
      wait_dsp(100);

      note("clk_reg reset in mid-traffic");
      pulse_reg_reset(3);
      expect_read(CONTROL, 32'h1, "CONTROL in the first cycle after a clk_reg reset");
      check_taps("taps after a clk_reg reset");

      // A capture read waits in the clk_dsp domain while the requester is reset.
      note("clk_reg reset while a capture read waits, then a table write");
      trigger(200);
      fork
        begin
          reg_read(CAPTURES, v, WORDS + 200 + AT_ONCE);
          if (access_done)
            fail("the capture read was acknowledged across a clk_reg reset");
        end
        begin
          wait_dsp(60);
          pulse_reg_reset(3);
          write_table(H0, 16, 32'h0a0b_0c0d, 1'b1, WORDS + 200 + 2 * AT_ONCE);
          expect_read(TABLES + 12'h010, 32'h0a0b_0c0d, "table word written after a clk_reg reset");
        end
      join
      finish_capture(1'b1, "capture across a clk_reg reset", 1'b0);
      expect_read(TABLES + 12'h010, 32'h0a0b_0c0d, "table word after the capture");
      clear_status();

      note("clk_reg reset during a tap pass");
      trigger(12);
      finish_capture(1'b1, "capture before the tap pass");
      start_pass(1'b0, runs);
      wait_dsp(300);
      pulse_reg_reset(4);
      finish_pass("tap pass across a clk_reg reset");

      note("clk_reg reset during a write");
      fork
        reg_write(FB_DELAY, 32'h77);
        begin
          wait (reg_req);
          @(posedge clk_reg);
          pulse_reg_reset(3);
        end
      join
      done = access_done;
      reg_read(FB_DELAY, v);
      if (v !== 32'd12 && v !== 32'h77 || done && v !== 32'h77)
        fail($sformatf("FB_DELAY reads %s after a write cut by a clk_reg reset", hex(v)));
      fb_delay = v;

      note("request held through a clk_reg reset");
      fork
        reg_read(FB_DELAY, v);
        pulse_reg_reset(4, 1'b0);
      join
      if (!access_done || v !== fb_delay)
        fail($sformatf("read held through a clk_reg reset gave %s", hex(v)));
      else if (access_ack_time <= port_ready_time)
        fail("a request held through a clk_reg reset was taken before edge R5");
      wait_dsp(50);
    endtask

    // Resets at every phase of an access
    task automatic test_reset_phase();
      logic [31:0] v;
      logic [31:0] expected;
      real step;
      real write_ack_time;
      bit done;

      gen_mode = GEN_FREE;
      gap_percent = 10;
      step = 19.3;

      for (int p = 0; p < 16; p++) begin
        note($sformatf("resets at phase %0d of an access", p));

        // clk_dsp reset during a read
        set_fb_delay(8'h40 + p);
        fork
          reg_read(FB_DELAY, v);
          begin
            wait (reg_req);
            #(p * step);
            pulse_dsp_reset(3 + p % 3);
          end
        join
        forget_dsp_state();
        if (!access_done)
          fail("read not completed around a clk_dsp reset");
        else if (access_ack_time < dsp_reset_time + 4.0 * REG_PERIOD && v !== 32'h40 + p)
          fail($sformatf("read finished before the clk_dsp reset gave %s, expected %s", hex(v), hex(32'h40 + p)));
        else if (access_ack_time >= dsp_reset_time + 4.0 * REG_PERIOD && v !== 32'h0)
          fail($sformatf("read finished after the clk_dsp reset gave %s, expected zero", hex(v)));

        // clk_dsp reset during a write
        if (p % 2 == 0) begin
          fork
            reg_write(FB_DELAY, 32'h80 + p);
            begin
              wait (reg_req);
              #(p * step);
              pulse_dsp_reset(3);
            end
          join
          forget_dsp_state();
          // Accept the reset value or the written one where the acknowledge was already crossing, because the write may land before the reset, after it, or both
          write_ack_time = access_ack_time;
          reg_read(FB_DELAY, v);
          if (write_ack_time >= dsp_reset_time + 4.0 * REG_PERIOD && v !== 32'h80 + p)
            fail($sformatf("FB_DELAY written after a clk_dsp reset reads %s, expected %s", hex(v), hex(32'h80 + p)));
          else if (v !== 32'h80 + p && v !== 32'h0)
            fail($sformatf("FB_DELAY written around a clk_dsp reset reads %s, expected %s or zero", hex(v), hex(32'h80 + p)));
          fb_delay = 8'(v);
        end else begin
          v = $urandom;
          fork
            write_table(H1, 128 + p, v);
            begin
              wait (reg_req);
              #(p * step);
              pulse_dsp_reset(3);
            end
          join
          forget_dsp_state();
          expect_read(TABLES + 12'(256 + 128 + p), v, "table word written around a clk_dsp reset");
        end

        // clk_reg reset during a read
        set_fb_delay(8'h20 + p);
        fork
          reg_read(FB_DELAY, v);
          begin
            wait (reg_req);
            #(p * step);
            pulse_reg_reset(3);
          end
        join
        if (access_done && v !== fb_delay)
          fail($sformatf("read cut by a clk_reg reset gave %s", hex(v)));
        expect_read(FB_DELAY, fb_delay, "read in the first cycle after a clk_reg reset");

        // clk_reg reset during a write
        fork
          reg_write(FB_DELAY, 32'hc0 + p);
          begin
            wait (reg_req);
            #(p * step);
            pulse_reg_reset(3);
          end
        join
        done = access_done;
        reg_read(FB_DELAY, v);
        if (v !== fb_delay && v !== 32'hc0 + p || done && v !== 32'hc0 + p)
          fail($sformatf("FB_DELAY reads %s after a write cut by a clk_reg reset", hex(v)));
        fb_delay = v;
      end

      // A read waits through a clk_dsp reset whose release lands just before a clk_reg edge.
      note("control read across a clk_dsp reset released next to a clk_reg edge");
      for (int round = 0; round < 3; round++) begin
        set_fb_delay(8'h3c + round);
        assert_dsp_reset();
        fork
          reg_read(FB_DELAY, v);
          begin
            wait (reg_req);
            wait_dsp(1 + round);
            release_dsp_near_reg_edge(0.3 * dsp_period);
          end
        join
        forget_dsp_state();
        if (!access_done)
          fail("control read across a clk_dsp reset did not complete");
        else if (v !== 32'h0 || access_ack_time < dsp_release_time)
          fail($sformatf("control read across a clk_dsp reset gave %s at %0t ns, release at %0t ns",
                         hex(v), access_ack_time, dsp_release_time));
      end
      wait_dsp(50);
    endtask

    // Capture word against the bench's copy
    task automatic expect_capture_word(int c, int i, string what, int wait_cycles = AT_ONCE);
      expect_read(CAPTURES + 12'(512 * c + i), {8'h0, capture.word(c, i)},
                  $sformatf("%s, capture %0d word %0d", what, c, i), wait_cycles);
    endtask

    // Read capture words back to back from the pass command until shortly before the pass end.
    task automatic read_captures_through_pass(string what);
      int slots;
      int first;
      int reads;
      int worst;
      slots = WORDS * (taps + 1);
      first = NEVER;
      reads = 0;
      worst = 0;
      note($sformatf("capture reads from edge %0d, with the pass command raised at edge %0d and acknowledged at %0d",
                     cycle, pass_req, pass_ack));
      while (cycle < pass_req + slots - 40) begin
        expect_capture_word($urandom_range(3), $urandom_range(WORDS - 1), what);
        if (first == NEVER)
          first = access_req_cycle - pass_req;
        if (access_ack_cycle - access_req_cycle > worst)
          worst = access_ack_cycle - access_req_cycle;
        reads++;
        wait_dsp($urandom_range(2));
      end
      note($sformatf("%0d capture reads, the first raised %0d cycles after the pass command, the longest %0d cycles",
                     reads, first, worst));
    endtask

    // Capture reads during manual tap and table passes
    task automatic test_pass_reads();
      bit runs;

      gen_mode = GEN_FREE;
      gap_percent = 5;
      load_tables(0, 15, 120);
      set_small_taps();
      set_mu(6, 10);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
      gen_mode = GEN_TABLE;
      gap_percent = 0;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      trigger(12);
      finish_capture(1'b1, "capture for the pass reads");
      allow_h = entries(0, 15);
      allow_v = entries(0, 15);

      note("capture reads through a tap pass");
      start_pass(1'b0, runs);
      read_captures_through_pass("capture read during a tap pass");
      finish_pass("tap pass with capture reads");

      // Keep the stream off the entries that the table pass updates.
      xpic_tables::reached(capture, taps, reached_h, reached_v);
      allow_h = entries(0, 15) & ~reached_h;
      allow_v = entries(0, 15) & ~reached_v;
      wait_dsp(16);
      note("capture reads through a table pass");
      start_pass(1'b1, runs);
      read_captures_through_pass("capture read during a table pass");
      finish_pass("table pass with capture reads");
      settle();
      allow_h = entries(0, 15);
      allow_v = entries(0, 15);
      write_control(1'b0, 1'b0);
      gen_mode = GEN_FREE;
      clear_status();
    endtask

    // Announce the coefficients that a tap pass on the current capture ends with.
    function automatic void announce_tap_pass();
      xpic_taps trail;
      for (int vh_sel = 0; vh_sel < 2; vh_sel++)
        for (int k = 0; k < MAX_TAPS; k++)
          tap_trail[vh_sel][k].delete();
      trail = new(taps);
      trail.coef_hv = taps_model.coef_hv;
      trail.coef_vh = taps_model.coef_vh;
      trail.acc_hv = taps_model.acc_hv;
      trail.acc_vh = taps_model.acc_vh;
      for (int n = 0; n < WORDS; n++) begin
        for (int k = 0; k < taps; k++) begin
          tap_trail[0][k].push_back(trail.read(1'b0, k));
          tap_trail[1][k].push_back(trail.read(1'b1, k));
        end
        trail.pass_pair(capture, mu_taps, n);
      end
      trail.finish();
      announce_coefs(trail.coef_hv, trail.coef_vh);
    endfunction

    // One access of the traffic that auto mode must serve while it runs. None of them
    // disturbs a capture, so every capture stays valid and every pass runs.
    task automatic auto_access(bit in_pass, bit table_kind);
      logic [31:0] v;
      logic [31:0] old_word;
      int c;
      int i;
      int pick;
      pick = $urandom_range(in_pass ? 9 : 5);
      case (pick)
        0: expect_status(CAPTURE_BUSY | PASS_BUSY | CAPTURE_STALE | (in_pass ? PASS_KIND : 0),
                         in_pass ? (PASS_BUSY | (table_kind ? PASS_KIND : 0)) : CAPTURE_BUSY,
                         in_pass ? "STATUS during an auto pass" : "STATUS during an auto capture");
        1: expect_read(CONTROL, 32'h3, "CONTROL in auto mode");
        2: begin
          c = $urandom_range(1);
          i = $urandom_range(taps - 1);
          reg_read((c ? TAP_VH : TAP_HV) + 12'(i), v);
          if (in_pass && !table_kind) begin
            if (v[31:16] != 0 || !in_trail(c[0], i, v[15:0]))
              fail($sformatf("tap read during an auto tap pass gave %s, which the accumulator never held", hex(v)));
          end else if (v !== {16'b0, taps_model.read(c[0], i)})
            fail($sformatf("tap read in auto mode gave %s, expected %04x", hex(v), taps_model.read(c[0], i)));
        end
        3: begin
          c = $urandom_range(3);
          i = $urandom_range(7);
          void'(table_at(changes.size(), c, i, v));
          expect_read(TABLES + 12'(256 * c + i), v, "table read in auto mode", auto_wait(1'b1, 1'b0));
        end
        4: case ($urandom_range(3))
          0: reg_write(MU_TAPS, mu_taps);
          1: reg_write(MU_TABLE, mu_table);
          2: reg_write(FB_DELAY, fb_delay);
          default: reg_write(CONTROL, 32'h3);
        endcase
        5: begin
          reg_write(COMMAND, $urandom_range(1) ? CMD_TRIGGER : CMD_TAP_PASS);
          expect_status(DROPPED, DROPPED, "command dropped in auto mode");
          reg_write(STATUS, DROPPED);
        end
        6, 7: expect_capture_word($urandom_range(3), $urandom_range(WORDS - 1), "capture read during an auto pass");
        8: begin
          c = $urandom_range(3);
          i = $urandom_range(WORDS - 1);
          old_word = {8'h0, capture.word(c, i)};
          reg_write(CAPTURES + 12'(512 * c + i), $urandom);
          expect_status(ACCESS_ERROR, ACCESS_ERROR, "capture write during an auto pass");
          reg_write(STATUS, ACCESS_ERROR);
          expect_read(CAPTURES + 12'(512 * c + i), old_word, "capture word after a refused write in auto mode");
        end
        default: begin
          c = $urandom_range(3);
          i = $urandom_range(7);
          if (table_kind) begin
            write_table(c, i, $urandom, 1'b0);
            expect_status(ACCESS_ERROR, ACCESS_ERROR, "table write during an auto table pass");
            reg_write(STATUS, ACCESS_ERROR);
          end else begin
            v = gain_word(c % 2 == 0 ? 1024 + $urandom_range(200) - 100 : $urandom_range(100) - 50,
                          $urandom_range(100) - 50);
            write_table(c, i, v);
            expect_read(TABLES + 12'(256 * c + i), v, "table word written during an auto tap pass");
          end
        end
      endcase
    endtask

    // Auto mode under register traffic. A capture read raised during each capture waits for
    // its end and lands in the first cycles of the pass that auto mode starts there; later
    // rounds aim a read just after the capture end. Tap passes update the taps, and the table
    // step shift of 31 makes every table pass rewrite its words unchanged, so that the stream
    // can stay on the loaded entries.
    task automatic test_auto_traffic();
      localparam int ROUNDS = 9;
      int starts[ROUNDS];
      int period[2];
      int aim[ROUNDS];
      int offsets[2][$];
      int from;
      int capture_end;
      int predicted;
      int c;
      int i;
      int landing_req;
      int landing_ack;
      int bound;
      int changed;
      int accesses;
      logic [31:0] v;
      logic [31:0] landing_value;
      bit table_kind;
      bit early;

      gen_mode = GEN_FREE;
      gap_percent = 0;
      load_tables(0, 7, 150);
      set_small_taps();
      set_mu(6, 31);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(0, 7);
      allow_v = entries(0, 7);
      gen_mode = GEN_TABLE;
      set_fb_delay(12);
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      aim = '{NEVER, NEVER, NEVER, 0, 0, 3, 3, 6, 6};
      changed = 0;
      accesses = 0;

      note("auto mode under register traffic");
      write_control(1'b1, 1'b1);
      from = access_req_cycle;
      for (int round = 0; round < ROUNDS; round++) begin
        table_kind = round % 2;
        predicted = round >= 3 ? starts[round - 1] + period[(round - 1) % 2] : NEVER;

        // Traffic during the capture, then the capture read that meets the pass start
        if (predicted == NEVER) begin
          for (int t = cycle + 150; cycle < t; accesses++)
            auto_access(1'b0, table_kind);
        end else begin
          capture_end = predicted + WORDS + fb_delay;
          while (cycle < capture_end + aim[round] - 40) begin
            auto_access(1'b0, table_kind);
            accesses++;
          end
          wait_until(capture_end + aim[round] - 2);
        end
        c = $urandom_range(3);
        i = $urandom_range(WORDS - 1);
        reg_read(CAPTURES + 12'(512 * c + i), landing_value, WORDS + fb_delay + AT_ONCE);
        landing_req = access_req_cycle;
        landing_ack = access_ack_cycle;

        // Locate the capture with reads early in the pass
        locate_capture(round == 0 ? from : starts[round - 1] + 1, cycle, "auto capture", starts[round]);
        capture = new();
        capture.align(stream, starts[round], fb_delay);
        capture_exists = 1'b1;
        capture_end = starts[round] + WORDS + fb_delay;
        if (!capture.valid)
          fail("bench: the observation stream made an auto capture invalid");
        if (predicted != NEVER && predicted != starts[round])
          note($sformatf("capture %0d started at edge %0d, %0d edges from the prediction", round,
                         starts[round], starts[round] - predicted));
        if (round > 0)
          period[(round - 1) % 2] = starts[round] - starts[round - 1];

        // Hold the read that met the pass start to the capture end plus the at-once bound.
        bound = (landing_req > capture_end ? landing_req : capture_end) + AT_ONCE
                + $rtoi($ceil(AT_ONCE * REG_PERIOD / dsp_period));
        if (landing_ack > bound)
          fail($sformatf("capture read raised at edge %0d acknowledged at edge %0d, after the capture end %0d plus the bound",
                         landing_req, landing_ack, capture_end));
        if (landing_value !== {8'h0, capture.word(c, i)})
          fail($sformatf("capture read at the start of an auto %s pass gave %s, expected %06x",
                         kind_name(table_kind), hex(landing_value), capture.word(c, i)));
        offsets[table_kind].push_back(landing_req - capture_end);
        note($sformatf("capture %0d from edge %0d; the read raised %0d edges from its end took %0d edges, before a %s pass",
                       round, starts[round], landing_req - capture_end, landing_ack - landing_req,
                       kind_name(table_kind)));

        for (int r = 0; r < 3; r++) begin
          expect_capture_word($urandom_range(3), $urandom_range(WORDS - 1), "capture read early in an auto pass");
          accesses++;
        end

        // Predict the pass
        if (!table_kind) begin
          announce_tap_pass();
        end else begin
          xpic_tables::reached(capture, taps, reached_h, reached_v);
        end

        // Traffic during the pass, with capture accesses away from its end
        while (cycle < capture_end + WORDS * (taps + 1) - 80) begin
          auto_access(1'b1, table_kind);
          accesses++;
        end

        // Pass end
        for (int polls = 0; polls < 60; polls++) begin
          wait_dsp(20);
          reg_read(PASS_COUNT, v);
          if (v != pass_count)
            break;
        end
        pass_count++;
        if (v != pass_count)
          fail($sformatf("PASS_COUNT %0d after auto pass %0d, expected %0d", v, round, pass_count));
        expect_status(PASS_DONE | PASS_ERROR | DROPPED | ACCESS_ERROR, PASS_DONE, "auto pass end");
        reg_write(STATUS, PASS_DONE | CAPTURE_DONE);
        if (!table_kind) begin
          acknowledge_changes(1'b1);
          for (int k = 0; k < taps; k++)
            if (tap_trail[0][k][0] != tap_trail[0][k][WORDS - 1] || tap_trail[1][k][0] != tap_trail[1][k][WORDS - 1])
              changed++;
          taps_model.pass(capture, mu_taps);
          check_taps($sformatf("taps after auto tap pass %0d", round));
        end else begin
          for (int r = 0; r < 4; r++) begin
            c = $urandom_range(3);
            i = pick_entry(c < 2 ? reached_h & entries(0, 7) : reached_v & entries(0, 7));
            void'(table_at(changes.size(), c, i, v));
            expect_read(TABLES + 12'(256 * c + i), v, $sformatf("table entry %0d after auto table pass %0d", i, round));
          end
        end
      end

      write_control(1'b1, 1'b0);
      wait_auto_idle();
      clear_status();
      note($sformatf("%0d register accesses in auto mode; taps moved in %0d tap pass results", accesses, changed));
      for (int kind = 0; kind < 2; kind++) begin
        string list;
        early = 1'b0;
        list = "";
        foreach (offsets[kind][j]) begin
          if (offsets[kind][j] >= 0 && offsets[kind][j] <= AT_ONCE)
            early = 1'b1;
          list = {list, $sformatf(" %0d", offsets[kind][j])};
        end
        note($sformatf("capture reads before %s passes raised at%s edges from the capture end",
                       kind_name(kind[0]), list));
        if (!early)
          fail($sformatf("bench: no capture read was aimed into the first cycles of an auto %s pass", kind_name(kind[0])));
      end
      if (changed == 0)
        fail("bench: the auto tap passes left every tap as it was");
    endtask

    // Abort a pass while it reads the captures, then use the captures at once.
    task automatic abort_pass_reading(bit table_kind, int delay);
      xpic_tables start_tables;
      logic [31:0] w;
      bit runs;
      int c;
      int i;
      int last_busy;

      note($sformatf("abort a %s pass after %0d cycles of capture reads", kind_name(table_kind), delay));
      if (table_kind) begin
        xpic_tables::reached(capture, taps, reached_h, reached_v);
        allow_h = entries(0, 15) & ~reached_h;
        allow_v = entries(0, 15) & ~reached_v;
        wait_dsp(16);
        start_tables = new();
        start_tables.copy_from(base_tables);
      end
      clear_status();
      last_busy = busy_cycles;
      start_pass(table_kind, runs);
      for (int t = cycle + delay; cycle < t;)
        expect_capture_word($urandom_range(3), $urandom_range(WORDS - 1), "capture read before an abort");
      reg_write(COMMAND, CMD_ABORT);
      if (!table_kind) begin
        withdraw_coefs();
        taps_model.abort();
      end

      // State after the abort
      expect_status(CAPTURE_BUSY | PASS_BUSY | CAPTURE_VALID | PASS_DONE | DROPPED | PASS_ERROR | ACCESS_ERROR,
                    32'h0, $sformatf("STATUS after an aborted %s pass", kind_name(table_kind)));
      for (int r = 0; r < 4; r++)
        expect_capture_word(r, $urandom_range(WORDS - 1), "capture read just after an abort");
      c = $urandom_range(3);
      i = $urandom_range(WORDS - 1);
      w = $urandom;
      reg_write(CAPTURES + 12'(512 * c + i), w);
      expect_read(CAPTURES + 12'(512 * c + i), {8'h0, w[23:0]}, "capture word written just after an abort");
      expect_read(PASS_COUNT, pass_count, "PASS_COUNT after an aborted pass");
      expect_read(BUSY_CYCLES, last_busy, "BUSY_CYCLES after an aborted pass");
      if (table_kind)
        check_partial_pass(start_tables, "table pass aborted while it read the captures");
      else
        check_taps("taps after an aborted tap pass");

      // Update the capture model only now, because the aborted pass read the old word.
      case (c)
        0: capture.ref_h[i] = w[23:0];
        1: capture.ref_v[i] = w[23:0];
        2: capture.fb_h[i] = w[23:0];
        default: capture.fb_v[i] = w[23:0];
      endcase
      capture.valid = 1'b0;
      run_pass(table_kind, "pass on the capture of an aborted pass");
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
    endtask

    // Reset clk_dsp while a pass reads the captures and a register read of a capture is on its way.
    task automatic reset_pass_reading(bit table_kind, int delay, real phase_ns);
      xpic_tables start_tables;
      logic [31:0] v;
      bit runs;
      int c;
      int i;
      int mu;

      note($sformatf("clk_dsp reset %0d cycles into a %s pass, %0.1f ns after a capture read is raised",
                     delay, kind_name(table_kind), phase_ns));
      if (table_kind) begin
        xpic_tables::reached(capture, taps, reached_h, reached_v);
        allow_h = entries(0, 15) & ~reached_h;
        allow_v = entries(0, 15) & ~reached_v;
        wait_dsp(16);
        start_tables = new();
        start_tables.copy_from(base_tables);
      end
      start_pass(table_kind, runs);
      wait_until(pass_req + delay);
      c = $urandom_range(3);
      i = $urandom_range(WORDS - 1);
      fork
        reg_read(CAPTURES + 12'(512 * c + i), v);
        begin
          wait (reg_req);
          #(phase_ns);
          pulse_dsp_reset(3);
        end
      join
      mu = mu_table;
      forget_dsp_state();
      if (!access_done)
        fail("capture read across a clk_dsp reset did not complete");
      else if (v !== {8'h0, capture.word(c, i)})
        fail($sformatf("capture read across a clk_dsp reset gave %s, expected %06x", hex(v), capture.word(c, i)));

      // A capture read raised in reset is the first access after the release.
      c = $urandom_range(3);
      i = $urandom_range(WORDS - 1);
      fork
        pulse_dsp_reset(4);
        begin
          wait (dsp_in_reset);
          reg_read(CAPTURES + 12'(512 * c + i), v);
          if (access_ack_time < dsp_release_time)
            fail("a capture read raised in a clk_dsp reset was acknowledged before the release");
          if (v !== {8'h0, capture.word(c, i)})
            fail($sformatf("capture read raised in a clk_dsp reset gave %s, expected %06x", hex(v), capture.word(c, i)));
        end
      join
      expect_status(32'hffff_ffff, 32'h0, "STATUS after a clk_dsp reset during a pass");
      expect_read(PASS_COUNT, 0, "PASS_COUNT after a clk_dsp reset during a pass");
      expect_read(BUSY_CYCLES, 0, "BUSY_CYCLES after a clk_dsp reset during a pass");
      check_taps("taps after a clk_dsp reset during a pass");
      if (table_kind) begin
        mu_table = mu;
        check_partial_pass(start_tables, "table pass stopped by a clk_dsp reset");
        mu_table = 0;
      end
      for (int r = 0; r < 4; r++)
        expect_capture_word(r, $urandom_range(WORDS - 1), "capture kept through a clk_dsp reset");
      run_pass(1'b0, "tap pass with no capture since the reset");
    endtask

    // DAC edge at which the coefficients of the last tap pass reached the datapath
    function automatic int coefficient_landing(logic [15:0] old_hv[MAX_TAPS], logic [15:0] old_vh[MAX_TAPS],
                                               int from, int to);
      cplx_t xh[MAX_TAPS];
      cplx_t xv[MAX_TAPS];
      logic [23:0] old_h;
      logic [23:0] old_v;
      logic [23:0] new_h;
      logic [23:0] new_v;
      for (int e = from; e <= to; e++) begin
        for (int k = 0; k < MAX_TAPS; k++) begin
          xh[k] = taken(1'b0, e - k);
          xv[k] = taken(1'b1, e - k);
        end
        old_h = word_of(precancel(xh[0], xv, old_hv, taps));
        old_v = word_of(precancel(xv[0], xh, old_vh, taps));
        new_h = word_of(precancel(xh[0], xv, taps_model.coef_hv, taps));
        new_v = word_of(precancel(xv[0], xh, taps_model.coef_vh, taps));
        if (seen_h[e + LATENCY - 1] == new_h && seen_v[e + LATENCY - 1] == new_v
            && (old_h != new_h || old_v != new_v))
          return e;
      end
      return NEVER;
    endfunction

    // Start a tap pass from a command raised on the same phase of both clocks every time, so
    // that its end falls the same number of edges after the command.
    task automatic aligned_tap_pass(output bit runs);
      while (cycle % 16 != 0)
        @(negedge clk_dsp);
      start_pass(1'b0, runs);
    endtask

    // clk_dsp resets over the last cycles of a tap pass, each with a STATUS read raised in
    // reset, which is then the first access after the release.
    task automatic test_reset_at_pass_end();
      logic [15:0] old_hv[MAX_TAPS];
      logic [15:0] old_vh[MAX_TAPS];
      logic [31:0] s;
      int landing;
      int target;
      bit runs;

      gen_mode = GEN_FREE;
      gap_percent = 5;
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      set_small_taps();
      set_mu(6, 10);
      trigger(12);
      finish_capture(1'b1, "capture for the pass end");
      old_hv = taps_model.coef_hv;
      old_vh = taps_model.coef_vh;
      aligned_tap_pass(runs);
      finish_pass("tap pass that finds its own end");
      wait_dsp(80);
      landing = coefficient_landing(old_hv, old_vh, pass_req + busy_cycles - 40, pass_req + busy_cycles + 60);
      if (landing == NEVER) begin
        fail("bench: the coefficients of the tap pass never reached the DAC");
        return;
      end
      landing -= pass_req;
      note($sformatf("the tap pass coefficients reach sample %0d edges after the command", landing));

      for (int offset = -4; offset <= 5; offset++) begin
        set_mu(6, 10);
        set_small_taps();
        trigger(12);
        finish_capture(1'b1, "capture before a reset at the pass end");
        aligned_tap_pass(runs);

        // Fall before the edge that leaves the domain in reset two edges later
        target = pass_req + landing + offset;
        note($sformatf("clk_dsp reset from edge %0d, %0d edges from the sample that takes the new taps",
                       target, offset));
        wait_until(target - 3);
        fork
          pulse_dsp_reset(3);
          begin
            wait (dsp_in_reset);
            read_status(s);
            if (s !== 32'h0)
              fail($sformatf("STATUS %s in the first access after a clk_dsp reset at %0d edges from the pass end",
                             hex(s), offset));
          end
        join
        forget_dsp_state();
        expect_read(PASS_COUNT, 0, "PASS_COUNT after a reset at the pass end");
        expect_read(BUSY_CYCLES, 0, "BUSY_CYCLES after a reset at the pass end");
        check_taps("taps after a reset at the pass end");
      end
    endtask

    // Aborts and clk_dsp resets while a pass reads the captures
    task automatic test_engine_reset();
      bit runs;

      gen_mode = GEN_FREE;
      gap_percent = 5;
      load_tables(0, 15, 120);
      set_small_taps();
      set_mu(6, 10);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
      gen_mode = GEN_TABLE;
      gap_percent = 0;
      wait_dsp(16);
      write_control(1'b1, 1'b0);

      for (int attempt = 0; attempt < 4; attempt++) begin
        trigger(12);
        finish_capture(1'b1, "capture before an abort");
        abort_pass_reading(attempt % 2, 40 + 173 * attempt);
      end

      for (int attempt = 0; attempt < 4; attempt++) begin
        allow_h = entries(8, 15);
        allow_v = entries(8, 15);
        set_mu(6, 10);
        write_control(1'b1, 1'b0);
        trigger(12);
        finish_capture(1'b1, "capture before a clk_dsp reset");
        reset_pass_reading(attempt % 2, 50 + 151 * attempt, 9.0 * attempt + 3.0);
      end

      write_control(1'b0, 1'b0);
      settle();
      test_reset_at_pass_end();
    endtask

    // Outcomes of an abort sweep, one letter per offset: S stopped, C completed, X neither
    function automatic void sweep_verdict(string what, int from, string outcomes);
      note($sformatf("aborts across %s, offsets %0d to %0d: %s", what, from, from + outcomes.len() - 1, outcomes));
      if (outcomes.len() == 0 || outcomes.substr(0, 0) != "S" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "C")
        fail($sformatf("bench: the aborts across %s did not run from a stopped to a completed outcome", what));
    endfunction

    // Sample the trigger and every abort at one phase of clk_dsp, so that each step moves the
    // abort by exactly one cycle against the capture end.
    task automatic abort_capture_end(real phase);
      logic [31:0] s;
      string outcomes;
      int first;

      note("abort swept across the end of a capture with FB_DELAY 0");
      set_fb_delay(0);
      outcomes = "";
      for (int offset = -44; offset <= 12; offset++) begin
        clear_status();
        settle();
        first = cycle + 24;
        aim_request(first, phase);
        trigger(0);
        aim_request(first + WORDS + offset, phase);
        reg_write(COMMAND, CMD_ABORT);
        read_status(s);
        if (s === (CAPTURE_DONE | CAPTURE_VALID)) begin
          outcomes = {outcomes, "C"};
        end else if (s === 32'h0) begin
          outcomes = {outcomes, "S"};
        end else begin
          outcomes = {outcomes, "X"};
          fail($sformatf("STATUS %s after an abort aimed %0d edges from the capture end, expected %s (completed) or %s (stopped)",
                         hex(s), offset, hex(CAPTURE_DONE | CAPTURE_VALID), hex(32'h0)));
        end
      end
      sweep_verdict("the capture end", -44, outcomes);
      clear_status();
    endtask

    // Valid capture with dpd_enable at 1, and the stream kept off the entries that a table pass updates
    task automatic capture_for_pass(bit table_kind, output xpic_tables start_tables);
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
      wait_dsp(16);
      clear_status();
      trigger(12);
      finish_capture(1'b1, "capture before the pass");
      if (table_kind) begin
        xpic_tables::reached(capture, taps, reached_h, reached_v);
        allow_h = entries(0, 15) & ~reached_h;
        allow_v = entries(0, 15) & ~reached_v;
      end else begin
        allow_h = entries(0, 15);
        allow_v = entries(0, 15);
      end
      wait_dsp(16);
      start_tables = new();
      start_tables.copy_from(base_tables);
    endtask

    // Measure the pass on a complete run, then start every pass and abort at one phase of
    // clk_dsp, stepping the abort one cycle at a time across the pass end.
    task automatic abort_pass_end(bit table_kind, real phase);
      xpic_tables start_tables;
      logic [31:0] s;
      logic [31:0] count;
      logic [31:0] busy;
      logic [31:0] expected;
      string what;
      string outcomes;
      int first;
      int length;
      int last_busy;
      int slots;
      bit runs;
      bit completed;

      what = $sformatf("%s pass", kind_name(table_kind));
      slots = WORDS * (taps + 1);
      note($sformatf("length of a %s", what));
      capture_for_pass(table_kind, start_tables);
      first = cycle + 24;
      aim_request(first, phase);
      start_pass(table_kind, runs);
      finish_pass($sformatf("%s before the sweep", what));
      length = busy_cycles;

      note($sformatf("abort swept across the end of a %s of %0d cycles", what, length));
      outcomes = "";
      for (int offset = -44; offset <= 12; offset++) begin
        capture_for_pass(table_kind, start_tables);
        last_busy = busy_cycles;
        first = cycle + 24;
        aim_request(first, phase);
        start_pass(table_kind, runs);
        if (!runs) begin
          fail($sformatf("bench: the %s before an abort was refused", what));
          return;
        end
        aim_request(first + length + offset, phase);
        reg_write(COMMAND, CMD_ABORT);
        read_status(s);
        reg_read(PASS_COUNT, count);
        reg_read(BUSY_CYCLES, busy);

        // Judge the registers by the order that pass_done gives
        completed = s[9];
        expected = CAPTURE_DONE | CAPTURE_DPD | (table_kind ? PASS_KIND : 32'h0);
        if (completed)
          expected |= PASS_DONE | CAPTURE_VALID;
        outcomes = {outcomes, s !== expected ? "X" : completed ? "C" : "S"};
        if (s !== expected)
          fail($sformatf("STATUS %s after an abort aimed %0d edges from the end of a %s, expected %s (completed) or %s (stopped)",
                         hex(s), offset, what, hex(expected | PASS_DONE | CAPTURE_VALID),
                         hex(expected & ~(PASS_DONE | CAPTURE_VALID))));
        if (completed) begin
          pass_count++;
          if (count != 32'(pass_count))
            fail($sformatf("PASS_COUNT %0d after a %s that completed before an abort, expected %0d", count, what, pass_count));
          if (busy < slots || busy > slots + 16)
            fail($sformatf("BUSY_CYCLES %0d after a %s that completed before an abort, expected %0d plus at most 16",
                           busy, what, slots));
          busy_cycles = busy;
          if (table_kind) begin
            check_tables(predicted, reached_h, reached_v, "table pass that completed before an abort");
            base_tables.copy_from(predicted);
          end else begin
            acknowledge_changes(1'b1);
            taps_model.pass(capture, mu_taps);
            check_taps("taps of a tap pass that completed before an abort");
          end
        end else begin
          if (count != 32'(pass_count))
            fail($sformatf("PASS_COUNT %0d after a %s stopped by an abort, expected %0d", count, what, pass_count));
          if (busy != 32'(last_busy))
            fail($sformatf("BUSY_CYCLES %0d after a %s stopped by an abort, expected %0d", busy, what, last_busy));
          if (table_kind) begin
            check_partial_pass(start_tables, "table pass stopped by an abort");
          end else begin
            withdraw_coefs();
            taps_model.abort();
            check_taps("taps after a tap pass stopped by an abort");
          end
          capture.valid = 1'b0;
        end
      end
      sweep_verdict($sformatf("the end of a %s", what), -44, outcomes);
      clear_status();
    endtask

    // Aborts across the last cycle of a capture, a tap pass and a table pass
    task automatic test_abort_end();
      gen_mode = GEN_FREE;
      gap_percent = 5;
      obs_mode = OBS_RANDOM;
      abort_capture_end(5.37);

      load_tables(0, 15, 120);
      set_small_taps();
      set_mu(6, 6);
      obs_mode = OBS_LOOP;
      obs_extra = 2;
      allow_h = entries(8, 15);
      allow_v = entries(8, 15);
      gen_mode = GEN_TABLE;
      gap_percent = 0;
      wait_dsp(16);
      write_control(1'b1, 1'b0);
      abort_pass_end(1'b0, 9.83);
      abort_pass_end(1'b1, 2.21);
      allow_h = entries(0, 15);
      allow_v = entries(0, 15);
      drain_table();
      write_control(1'b0, 1'b0);
    endtask

    // Trigger whose request rises from 90 ns before to 30 ns after rst_dsp_n falls, for
    // resets of three to five cycles and four phases between the clocks
    task automatic test_reset_dsp_access();
      real phases[4];
      logic [31:0] v;
      logic [31:0] s;
      real raise;
      real lead;
      int follow_end;
      int ran_count;
      bit ran;
      bit ended;

      phases = '{1.37, 4.49, 7.61, 10.73};
      gen_mode = GEN_FREE;
      gap_percent = 5;
      obs_mode = OBS_RANDOM;
      clear_status();
      expect_status(32'hffff_ffff, 32'h0, "STATUS before the sweep");
      expect_read(CONTROL, 32'h0, "CONTROL before the sweep");

      foreach (phases[p])
        for (int low = 3; low <= 5; low++) begin
          note($sformatf("clk_reg edges %0.2f ns after clk_dsp edges, rst_dsp_n low for %0d cycles", phases[p], low));
          ran_count = 0;
          for (int step = 0; step <= 24; step++) begin
            lead = 90.0 - 5.0 * step;
            aim_request(cycle + 16, phases[p]);
            raise = port_aim - REG_PERIOD / 2.0;
            fork
              reg_write(COMMAND, CMD_TRIGGER);
              dsp_reset_at(raise + lead, low);
            join
            forget_dsp_state();

            // First access after the release
            read_status(v);
            if (v !== 32'h1 && v !== 32'h0)
              fail($sformatf("STATUS %s after a trigger raised %0.1f ns before rst_dsp_n fell (%0d cycles low), expected %s or %s",
                             hex(v), lead, low, hex(32'h1), hex(32'h0)));
            else if (v === 32'h0 && access_take_time > dsp_reset_time)
              fail($sformatf("trigger taken at %0.2f ns, in the clk_dsp reset from %0.2f ns, started no capture",
                             access_take_time, dsp_reset_time));
            if ((v & STICKY) != 0)
              reg_write(STATUS, v & STICKY);

            // Follow the engine past the end of the capture, which must be the only one
            ran = v[0];
            ran_count += ran;
            ended = 1'b0;
            follow_end = cycle + WORDS + 120;
            while (cycle < follow_end) begin
              read_status(s);
              if ((s & DROPPED) != 0) begin
                fail($sformatf("STATUS %s with dropped set after a trigger across a clk_dsp reset", hex(s)));
                break;
              end
              if ((s[0] || s[8]) && (!ran || ended)) begin
                fail($sformatf("STATUS %s shows a second capture after a trigger across a clk_dsp reset (first read %s)",
                               hex(s), hex(v)));
                break;
              end
              if (s[8]) begin
                if (s !== (CAPTURE_DONE | CAPTURE_VALID))
                  fail($sformatf("STATUS %s at the end of the capture after the release, expected %s",
                                 hex(s), hex(CAPTURE_DONE | CAPTURE_VALID)));
                ended = 1'b1;
                reg_write(STATUS, CAPTURE_DONE);
              end
            end
            if (ran && !ended)
              fail("the capture started after a clk_dsp reset did not end");
            clear_status();
          end
          note($sformatf("%0d of 25 triggers ran a capture after the release", ran_count));
        end
    endtask

    // Capture read held through a clk_reg reset in auto mode, with the observation receiver
    // silent, so that every pass is refused and captures follow each other at once
    task automatic test_reset_reg_auto();
      real phases[6];
      logic [31:0] v;
      logic [11:0] addr;
      real fall_after;
      real bound;
      real waited;
      int from;
      int low;
      int found;
      int start;

      phases = '{0.93, 3.17, 5.41, 7.65, 9.89, 11.13};
      gen_mode = GEN_COUNT;
      obs_gap_from = 0;
      obs_gap_to = NEVER;
      set_fb_delay(8);
      wait_dsp(16);
      note("auto mode with obs_valid low");
      write_control(1'b0, 1'b1);
      bound = 16 * REG_PERIOD + (AT_ONCE + WORDS + fb_delay + AT_ONCE) * dsp_period;

      foreach (phases[round]) begin
        addr = CAPTURES + 12'(round % 3 == 2 ? 12'h6a9 : 12'h2a9);
        low = 3 + round % 3;
        fall_after = 100.0 + 40.0 * round;

        // Wait out the running capture, so that the next one starts just after this read
        reg_read(CAPTURES, v, WORDS + fb_delay + AT_ONCE);
        from = access_ack_cycle;
        wait_dsp(120);

        note($sformatf("read of %03x at clk_reg edges %0.2f ns after clk_dsp edges, rst_reg_n low for %0d cycles from about %0.0f ns after the clk_dsp domain took it",
                       addr, phases[round], low, fall_after));
        aim_request(cycle + 16, phases[round]);
        fork
          reg_read(addr, v, 2 * (WORDS + fb_delay) + 4 * AT_ONCE);

          // The clk_dsp domain takes a read about one clk_reg cycle and two clk_dsp cycles
          // after the edge that samples reg_req.
          begin
            wait (reg_req);
            @(posedge clk_reg);
            #(REG_PERIOD + 2.0 * dsp_period + fall_after);
            pulse_reg_reset(low, 1'b0);
          end
        join

        // Bound from the edge that took the first read
        waited = access_ack_time - access_take_time;
        if (!access_done) begin
          fail($sformatf("the read of %03x held through a clk_reg reset was never acknowledged", addr));
        end else if (waited > bound + 0.01) begin
          fail($sformatf("read of %03x repeated after a clk_reg reset acknowledged %0.2f us after the first one was taken, expected at most %0.2f us",
                         addr, waited / 1000.0, bound / 1000.0));
        end else begin
          note($sformatf("read acknowledged %0.2f us after the first one was taken, within %0.2f us",
                         waited / 1000.0, bound / 1000.0));
        end

        // Word of the capture that ran when the first read was taken
        if (addr[10:9] == 2'd3) begin
          if (v !== 32'h0)
            fail($sformatf("feedback word %03x reads %s with obs_valid low", addr, hex(v)));
        end else if (access_done) begin
          found = 0;
          start = 0;
          for (int e = from - WORDS; e <= cycle; e++)
            if (stream.x_valid[e] && stream.x_v[e] == v[23:0]) begin
              found++;
              start = e - int'(addr[8:0]);
            end
          if (found != 1 || v[31:24] != 0)
            fail($sformatf("read of %03x gave %s, which matches %0d modulator samples", addr, hex(v), found));
          else if (start > access_take_cycle || start + WORDS + fb_delay < access_take_cycle)
            fail($sformatf("read of %03x taken at edge %0d returned the word of a capture that started at edge %0d",
                           addr, access_take_cycle, start));
          else
            note($sformatf("the read returned the word of the capture from edge %0d, which ran when it was taken at edge %0d",
                           start, access_take_cycle));
        end
        expect_status(PASS_BUSY | PASS_DONE | DROPPED | ACCESS_ERROR, 32'h0, "STATUS in auto mode with every pass refused");
        clear_status();
      end

      write_control(1'b0, 1'b0);
      wait_auto_idle();
      expect_read(PASS_COUNT, 0, "PASS_COUNT with every pass refused");
      clear_status();
      obs_gap_from = NEVER;
      obs_gap_to = NEVER;
      gen_mode = GEN_FREE;
    endtask

  endclass

  xpic_bench bench = new();

  // Datapath check and stimulus
  always @(negedge clk_dsp)
    bench.dsp_negedge();

  // Acknowledge monitor
  always @(posedge clk_reg) begin
    req_before_edge <= req_at_edge;
    req_at_edge <= reg_req;
  end

  always @(negedge clk_reg) begin
    if (check_on && reg_in_reset && (reg_ack !== 1'b0 || reg_rdata !== '0))
      bench.fail($sformatf("reg_ack %b, reg_rdata %s while clk_reg is in reset", reg_ack, bench.hex(reg_rdata)));
    if (check_on && !reg_in_reset && reg_ack === 1'b1 && !req_at_edge && !req_before_edge)
      bench.fail_once("ack without request", "reg_ack high after two edges that saw reg_req low");
    if (check_on && reg_ack === 1'b1 && !ack_before && dsp_in_reset
        && reg_edge_time > dsp_reset_time + 4.0 * REG_PERIOD)
      bench.fail("reg_ack rose while clk_dsp is in reset");
    if (check_on && !reg_in_reset && rst_reg_n && $isunknown(reg_ack))
      bench.fail("reg_ack is unknown");
    ack_before = reg_ack === 1'b1;
    if ($test$plusargs("trace_port") && $realtime < 2000)
      $display("DEBUG %0.1f req %b ack %b rdata %h", $realtime, reg_req, reg_ack, reg_rdata);
  end

  // Drive the handshake from one process, so that each access site stays small.
  always begin
    real start;
    real limit;
    real aim;
    wait (port_go);
    access_done = 1'b0;
    port_rdata = '0;
    @(negedge clk_reg);
    while (reg_abandon)
      @(negedge clk_reg);

    // Raise a new request only once reg_ack is low
    for (int i = 0; i < AT_ONCE && reg_ack === 1'b1; i++)
      @(negedge clk_reg);

    // Stretch one low phase of clk_reg so that an aimed request rises half a cycle before
    // the aimed edge, which samples it.
    aim = port_aim;
    port_aim = 0.0;
    if (aim > 0.0) begin
      while (aim - $realtime >= 2.5 * REG_PERIOD)
        @(negedge clk_reg);
      if (aim - $realtime < 1.5 * REG_PERIOD) begin
        bench.fail($sformatf("bench: request aimed at %0.2f ns, too close to raise", aim));
      end else begin
        reg_slip = aim - $realtime - 1.5 * REG_PERIOD;
        @(negedge clk_reg);
      end
    end

    reg_we = port_we;
    reg_addr = port_addr;
    reg_wdata = port_wdata;
    reg_req = 1'b1;
    access_req_cycle = cycle;
    @(posedge clk_reg);
    start = $realtime;
    access_take_time = start;
    access_take_cycle = cycle;
    if (aim > 0.0 && (start < aim - 0.01 || start > aim + 0.01))
      bench.fail($sformatf("bench: request aimed at %0.2f ns was sampled at %0.2f ns", aim, start));
    limit = AT_ONCE * REG_PERIOD + port_wait * dsp_period + 0.01;
    forever begin
      @(negedge clk_reg);
      if (reg_abandon)
        break;
      if (reg_ack === 1'b1) begin
        access_done = 1'b1;
        break;
      end
      if (reg_edge_time - (start > port_ready_time ? start : port_ready_time) > limit) begin
        bench.fail($sformatf("%s of %03x not acknowledged within %0d clk_reg cycles and %0d clk_dsp cycles",
                       port_we ? "write" : "read", port_addr, AT_ONCE, port_wait));
        break;
      end
    end
    reg_req = 1'b0;
    if (access_done) begin
      access_ack_cycle = dsp_at_reg_edge;
      access_ack_time = reg_edge_time;
      port_rdata = reg_rdata;
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
      reg_we = 1'($urandom);

      // Expect reg_ack low at the second edge, after reg_req has passed its port register
      @(negedge clk_reg);
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 && !reg_abandon)
        bench.fail_once("ack fall", $sformatf("reg_ack did not fall after the access to %03x", port_addr));
    end
    port_go = 1'b0;
  end


  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    scan_in = 8'($urandom);
    bench.note($sformatf("seed %0d, clk_dsp period %0.3f ns", seed, dsp_period));
    bench.start_run();
    case (test_name)
      "workload": bench.test_workload();
      "registers": bench.test_registers();
      "datapath": bench.test_datapath();
      "capture": bench.test_capture();
      "tap_pass": bench.test_tap_pass();
      "table_pass": bench.test_table_pass();
      "auto": begin
        bench.test_auto();
        bench.test_auto_restart_in_pass();
      end
      "reset_dsp": bench.test_reset_dsp();
      "reset_reg": bench.test_reset_reg();
      // Both domain resets in one run, and the three race tests in one run, so that sign-off's
      // bench list of at most twelve runs holds every test
      "resets": begin
        bench.test_reset_dsp();
        bench.test_reset_reg();
      end
      "races": begin
        bench.test_abort_end();
        bench.pulse_reg_reset(8);
        bench.pulse_dsp_reset(8);
        bench.test_reset_dsp_access();
        bench.pulse_reg_reset(8);
        bench.pulse_dsp_reset(8);
        bench.test_reset_reg_auto();
      end
      "reset_phase": bench.test_reset_phase();
      "capture_port": begin
        bench.test_pass_reads();
        bench.test_auto_traffic();
      end
      "pass_reads": bench.test_pass_reads();
      "auto_traffic": bench.test_auto_traffic();
      "engine_reset": bench.test_engine_reset();
      "reset_at_pass_end": bench.test_reset_at_pass_end();
      "abort_end": bench.test_abort_end();
      "reset_dsp_access": bench.test_reset_dsp_access();
      "reset_reg_auto": bench.test_reset_reg_auto();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_dsp(20);
    bench.note($sformatf("%0d DAC samples checked", checked_samples));
    foreach (repeats[key])
      if (repeats[key] > 0)
        bench.note($sformatf("the check '%s' failed %0d more times", key, repeats[key]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(EDGES * dsp_period * 0.95);
    bench.fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
