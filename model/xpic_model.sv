// Reference model of xpic_tx

package xpic_model;

  localparam int WORDS = 512;
  localparam int ENTRIES = 256;
  localparam int MAX_TAPS = 3;

  // Table numbers as the register map orders them
  localparam int H0 = 0;
  localparam int H1 = 1;
  localparam int V0 = 2;
  localparam int V1 = 3;

  typedef struct packed {
    longint re;
    longint im;
  } cplx_t;

  // Arithmetic helpers

  function automatic longint rnd(longint v, int s);
    if (s == 0)
      return v;
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint v, longint lo, longint hi);
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  function automatic cplx_t cplx(longint re, longint im);
    cplx_t c;
    c.re = re;
    c.im = im;
    return c;
  endfunction

  function automatic cplx_t add(cplx_t a, cplx_t b);
    return cplx(a.re + b.re, a.im + b.im);
  endfunction

  function automatic cplx_t sub(cplx_t a, cplx_t b);
    return cplx(a.re - b.re, a.im - b.im);
  endfunction

  function automatic cplx_t mul(cplx_t a, cplx_t b);
    return cplx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  function automatic cplx_t mul_conj(cplx_t a, cplx_t b);
    return cplx(a.re * b.re + a.im * b.im, a.im * b.re - a.re * b.im);
  endfunction

  // Word formats

  function automatic cplx_t sample_of(logic [23:0] w);
    return cplx(longint'($signed(w[23:12])), longint'($signed(w[11:0])));
  endfunction

  function automatic logic [23:0] word_of(cplx_t c);
    logic [63:0] re;
    logic [63:0] im;
    re = c.re;
    im = c.im;
    return {re[11:0], im[11:0]};
  endfunction

  function automatic cplx_t coef_of(logic [15:0] w);
    return cplx(longint'($signed(w[15:8])), longint'($signed(w[7:0])));
  endfunction

  function automatic cplx_t gain_of(logic [31:0] w);
    return cplx(longint'($signed(w[23:12])), longint'($signed(w[11:0])));
  endfunction

  // Precanceller

  // Take other[k] as the other polarization's sample k cycles earlier.
  function automatic cplx_t precancel(cplx_t x, cplx_t other[MAX_TAPS],
                                      logic [15:0] coef[MAX_TAPS], int taps);
    cplx_t s;
    s = cplx(x.re * 512, x.im * 512);
    for (int k = 0; k < taps; k++)
      s = add(s, mul(coef_of(coef[k]), other[k]));
    return cplx(sat(rnd(s.re, 9), -2047, 2047), sat(rnd(s.im, 9), -2047, 2047));
  endfunction

  // Table index

  function automatic int table_index(cplx_t u);
    longint m;
    m = u.re * u.re + u.im * u.im;
    return int'((m >>> 15) & 255);
  endfunction

  // Predistorter

  // Return y and the delayed product of this sample, which the next sample adds.
  function automatic cplx_t predistort(cplx_t u, logic [31:0] g0, logic [31:0] g1,
                                       cplx_t p1_prev, bit dpd, output cplx_t p1);
    cplx_t p0;
    p0 = mul(u, gain_of(g0));
    p1 = mul(u, gain_of(g1));
    if (!dpd)
      return u;
    return cplx(sat(rnd(p0.re + p1_prev.re, 10), -2047, 2047),
                sat(rnd(p0.im + p1_prev.im, 10), -2047, 2047));
  endfunction

  // Samples as the ports saw them

  class xpic_stream;
    bit x_valid[];
    logic [23:0] x_h[];
    logic [23:0] x_v[];
    logic [23:0] obs_h[];
    logic [23:0] obs_v[];
    bit obs_valid[];

    function new(int edges);
      x_valid = new[edges];
      x_h = new[edges];
      x_v = new[edges];
      obs_h = new[edges];
      obs_v = new[edges];
      obs_valid = new[edges];
      foreach (x_h[i]) begin
        x_valid[i] = 1'b0;
        x_h[i] = '0;
        x_v[i] = '0;
        obs_h[i] = '0;
        obs_v[i] = '0;
        obs_valid[i] = 1'b0;
      end
    endfunction
  endclass

  // Capture

  class xpic_capture;
    logic [23:0] ref_h[WORDS];
    logic [23:0] ref_v[WORDS];
    logic [23:0] fb_h[WORDS];
    logic [23:0] fb_v[WORDS];
    logic [15:0] coef_hv[MAX_TAPS];
    logic [15:0] coef_vh[MAX_TAPS];
    bit dpd;
    bit valid;
    int start;
    int delay;

    // Fill the captures from sample s on, with the feedback delayed by d.
    function void align(xpic_stream st, int s, int d);
      start = s;
      delay = d;
      valid = 1'b1;
      for (int i = 0; i < WORDS; i++) begin
        ref_h[i] = st.x_h[s + i];
        ref_v[i] = st.x_v[s + i];
        if (st.obs_valid[s + d + i]) begin
          fb_h[i] = st.obs_h[s + d + i];
          fb_v[i] = st.obs_v[s + d + i];
        end else begin
          fb_h[i] = '0;
          fb_v[i] = '0;
          valid = 1'b0;
        end
      end
    endfunction

    function logic [23:0] word(int capture, int i);
      case (capture)
        0: return ref_h[i];
        1: return ref_v[i];
        2: return fb_h[i];
        default: return fb_v[i];
      endcase
    endfunction

    function cplx_t error_h(int n);
      return sub(sample_of(fb_h[n]), sample_of(ref_h[n]));
    endfunction

    function cplx_t error_v(int n);
      return sub(sample_of(fb_v[n]), sample_of(ref_v[n]));
    endfunction

    // Rebuild the precancelled sample n with the saved coefficients.
    function cplx_t rebuilt_u(bit vertical, int n, int taps);
      cplx_t other[MAX_TAPS];
      for (int k = 0; k < MAX_TAPS; k++)
        other[k] = (k < taps && n - k >= 0) ?
                   sample_of(vertical ? ref_h[n - k] : ref_v[n - k]) : cplx(0, 0);
      if (vertical)
        return precancel(sample_of(ref_v[n]), other, coef_vh, taps);
      return precancel(sample_of(ref_h[n]), other, coef_hv, taps);
    endfunction
  endclass

  // Cross taps and their accumulators

  class xpic_taps;
    int taps;
    logic [15:0] coef_hv[MAX_TAPS];
    logic [15:0] coef_vh[MAX_TAPS];
    cplx_t acc_hv[MAX_TAPS];
    cplx_t acc_vh[MAX_TAPS];

    function new(int t);
      taps = t;
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < MAX_TAPS; k++) begin
        coef_hv[k] = '0;
        coef_vh[k] = '0;
        acc_hv[k] = cplx(0, 0);
        acc_vh[k] = cplx(0, 0);
      end
    endfunction

    static function cplx_t acc_of(logic [15:0] w);
      return cplx(longint'($signed(w[15:8])) <<< 16, longint'($signed(w[7:0])) <<< 16);
    endfunction

    static function logic [15:0] rounded(cplx_t acc);
      logic [63:0] re;
      logic [63:0] im;
      re = sat(rnd(acc.re, 16), -128, 127);
      im = sat(rnd(acc.im, 16), -128, 127);
      return {re[7:0], im[7:0]};
    endfunction

    function void write(bit vh, int k, logic [15:0] w);
      if (k >= taps)
        return;
      if (vh) begin
        coef_vh[k] = w;
        acc_vh[k] = acc_of(w);
      end else begin
        coef_hv[k] = w;
        acc_hv[k] = acc_of(w);
      end
    endfunction

    function logic [15:0] read(bit vh, int k);
      if (k >= taps)
        return '0;
      return rounded(vh ? acc_vh[k] : acc_hv[k]);
    endfunction

    static function cplx_t accumulate(cplx_t acc, cplx_t p, int mu);
      return cplx(sat(acc.re + rnd(-p.re, mu), -(longint'(1) <<< 23), (longint'(1) <<< 23) - 1),
                  sat(acc.im + rnd(-p.im, mu), -(longint'(1) <<< 23), (longint'(1) <<< 23) - 1));
    endfunction

    // Apply pair n of a tap pass.
    function void pass_pair(xpic_capture c, int mu, int n);
      cplx_t e_h;
      cplx_t e_v;
      if (n < taps)
        return;
      e_h = c.error_h(n);
      e_v = c.error_v(n);
      for (int k = 0; k < taps; k++) begin
        acc_hv[k] = accumulate(acc_hv[k], mul_conj(e_h, sample_of(c.ref_v[n - k])), mu);
        acc_vh[k] = accumulate(acc_vh[k], mul_conj(e_v, sample_of(c.ref_h[n - k])), mu);
      end
    endfunction

    function void pass(xpic_capture c, int mu);
      for (int n = 0; n < WORDS; n++)
        pass_pair(c, mu, n);
      finish();
    endfunction

    function void finish();
      for (int k = 0; k < taps; k++) begin
        coef_hv[k] = rounded(acc_hv[k]);
        coef_vh[k] = rounded(acc_vh[k]);
      end
    endfunction

    function void abort();
      for (int k = 0; k < taps; k++) begin
        acc_hv[k] = acc_of(coef_hv[k]);
        acc_vh[k] = acc_of(coef_vh[k]);
      end
    endfunction
  endclass

  // Gain tables

  // Subtract a rounded product from the two 16-bit gains of a table word.
  function automatic logic [31:0] table_update(logic [31:0] w, cplx_t p, int mu);
    logic [63:0] gi;
    logic [63:0] gq;
    gi = sat(longint'($signed({w[23:12], w[31:28]})) - rnd(p.re, mu), -32768, 32767);
    gq = sat(longint'($signed({w[11:0], w[27:24]})) - rnd(p.im, mu), -32768, 32767);
    return {gi[3:0], gq[3:0], gi[15:4], gq[15:4]};
  endfunction

  class xpic_tables;
    logic [31:0] word[4][ENTRIES];
    bit known[4][ENTRIES];

    function new();
      foreach (word[t, e]) begin
        word[t][e] = '0;
        known[t][e] = 1'b0;
      end
    endfunction

    function void write(int t, int e, logic [31:0] w);
      word[t][e] = w;
      known[t][e] = 1'b1;
    endfunction

    function void copy_from(xpic_tables other);
      foreach (word[t, e]) begin
        word[t][e] = other.word[t][e];
        known[t][e] = other.known[t][e];
      end
    endfunction

    function void update(int t, int e, cplx_t p, int mu);
      word[t][e] = table_update(word[t][e], p, mu);
    endfunction

    // Apply pair n of a table pass, or mark the entries it reaches.
    function void pass_pair(xpic_capture c, int taps, int mu, int n);
      cplx_t u;
      cplx_t u_prev;
      cplx_t e;
      if (n < taps)
        return;
      for (int pol = 0; pol < 2; pol++) begin
        u = c.rebuilt_u(pol == 1, n, taps);
        u_prev = c.rebuilt_u(pol == 1, n - 1, taps);
        e = pol == 1 ? c.error_v(n) : c.error_h(n);
        update(2 * pol, table_index(u), mul_conj(e, u), mu);
        update(2 * pol + 1, table_index(u_prev), mul_conj(e, u_prev), mu);
      end
    endfunction

    function void pass(xpic_capture c, int taps, int mu);
      for (int n = 0; n < WORDS; n++)
        pass_pair(c, taps, mu, n);
    endfunction

    // Return the entries that a table pass reaches, per polarization.
    static function void reached(xpic_capture c, int taps, output bit [ENTRIES-1:0] h,
                                 output bit [ENTRIES-1:0] v);
      h = '0;
      v = '0;
      for (int n = taps - 1; n < WORDS; n++) begin
        h[table_index(c.rebuilt_u(1'b0, n, taps))] = 1'b1;
        v[table_index(c.rebuilt_u(1'b1, n, taps))] = 1'b1;
      end
    endfunction
  endclass

endpackage
