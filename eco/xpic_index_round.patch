Round the table index to nearest and clamp it at entry 255

diff --git a/model/xpic_model.sv b/model/xpic_model.sv
index 8a961ff..f1581fa 100644
--- a/model/xpic_model.sv
+++ b/model/xpic_model.sv
@@ -95,7 +95,7 @@ package xpic_model;
   function automatic int table_index(cplx_t u);
     longint m;
     m = u.re * u.re + u.im * u.im;
-    return int'((m >>> 15) & 255);
+    return int'(sat(rnd(m, 15), 0, 255));
   endfunction
 
   // Predistorter
diff --git a/rtl/xpic_index.sv b/rtl/xpic_index.sv
index 50f5a25..82b1de9 100644
--- a/rtl/xpic_index.sv
+++ b/rtl/xpic_index.sv
@@ -12,6 +12,7 @@ module xpic_index (
     logic [21:0]        square_i_q;
     logic [21:0]        square_q_q;
     logic [22:0]        power;
+    logic [8:0]         rounded;
 
     assign u_i = u[23:12];
     assign u_q = u[11:0];
@@ -28,8 +29,10 @@ module xpic_index (
         end
     end
 
-    // Truncate the squared magnitude
+    // Round the squared magnitude to nearest. Near full scale the rounded value reaches 256,
+    // which is held at the last entry instead of wrapping to entry 0.
     assign power = square_i_q + square_q_q;
-    assign idx = 8'(power >> 15);
+    assign rounded = 9'(power[22:15]) + 9'(power[14]);
+    assign idx = rounded[8] ? 8'd255 : rounded[7:0];
 
 endmodule
diff --git a/tb/xpic_tx_tb.sv b/tb/xpic_tx_tb.sv
index 5333e59..1f4eca5 100644
--- a/tb/xpic_tx_tb.sv
+++ b/tb/xpic_tx_tb.sv
@@ -1394,6 +1394,108 @@ module xpic_tx_tb;
       settle();
     endtask
 
+    // Samples at the rounding boundaries of the table index
+
+    bit index_drive;
+
+    function automatic longint floor_sqrt(longint v);
+      longint r;
+      r = longint'($floor($sqrt(real'(v))));
+      while (r * r > v)
+        r--;
+      while ((r + 1) * (r + 1) <= v)
+        r++;
+      return r;
+    endfunction
+
+    // Find the parts within the clamp whose squared magnitude is the largest below the bound,
+    // or with above set the smallest at or above it.
+    function automatic cplx_t magnitude_near(longint bound, bit above);
+      longint best;
+      longint m;
+      longint q;
+      cplx_t c;
+      best = above ? 64'sh7fff_ffff_ffff_ffff : -1;
+      c = cplx(0, 0);
+      for (longint i = 0; i <= 2047; i++) begin
+        if (above) begin
+          q = i * i >= bound ? 0 : floor_sqrt(bound - i * i - 1) + 1;
+          if (q > 2047)
+            continue;
+        end else begin
+          if (i * i >= bound)
+            break;
+          q = floor_sqrt(bound - 1 - i * i);
+          if (q > 2047)
+            q = 2047;
+        end
+        m = i * i + q * q;
+        if (above ? m < best : m > best) begin
+          best = m;
+          c = cplx(i, q);
+        end
+      end
+      return c;
+    endfunction
+
+    // Turn a sample by k quarter turns, which keeps its magnitude
+    function automatic cplx_t quarter_turns(cplx_t c, int k);
+      case (k % 4)
+        0: return c;
+        1: return cplx(-c.im, c.re);
+        2: return cplx(-c.re, -c.im);
+        default: return cplx(c.im, -c.re);
+      endcase
+    endfunction
+
+    // Return a sample just below and one just above every half step, then full-scale samples,
+    // where the rounded index reaches 256 and is held at 255.
+    function automatic void half_step_words(ref logic [23:0] words[$]);
+      cplx_t below;
+      cplx_t above;
+      cplx_t full[$];
+      longint bound;
+      words.delete();
+      for (int k = 0; k < ENTRIES; k++) begin
+        bound = 32768 * longint'(k) + 16384;
+        below = magnitude_near(bound, 1'b0);
+        above = magnitude_near(bound, 1'b1);
+        if (table_index(below) != k || table_index(above) != (k < ENTRIES - 1 ? k + 1 : k))
+          fail($sformatf("bench: half step %0d gives entries %0d and %0d", k, table_index(below), table_index(above)));
+        words.push_back(word_of(quarter_turns(below, k)));
+        words.push_back(word_of(quarter_turns(above, k + 1)));
+      end
+      full = '{cplx(2047, 2047), cplx(2047, 2045), cplx(2046, 2046), cplx(2047, 2044), cplx(2045, 2047)};
+      foreach (full[i])
+        for (int k = 0; k < 4; k++)
+          words.push_back(word_of(quarter_turns(full[i], k)));
+      note($sformatf("%0d samples at the half steps and at full scale", words.size()));
+    endfunction
+
+    // Load gains that turn by 0.1 rad from entry to entry, so that a sample read from the
+    // neighbouring entry gives another output even at the smallest magnitudes.
+    task automatic load_turning_gains();
+      real angle;
+      note("load gains that tell neighbouring entries apart");
+      for (int e = 0; e < ENTRIES; e++) begin
+        angle = 0.1 * e;
+        write_table(H0, e, gain_word(int'(700.0 * $cos(angle)), int'(700.0 * $sin(angle))));
+        write_table(H1, e, gain_word(int'(-90.0 * $sin(angle)), int'(90.0 * $cos(angle))));
+        write_table(V0, e, gain_word(int'(700.0 * $sin(angle)), int'(-700.0 * $cos(angle))));
+        write_table(V1, e, gain_word(int'(90.0 * $cos(angle)), int'(90.0 * $sin(angle))));
+      end
+      settle();
+    endtask
+
+    // Clear the cross taps, so that u equals the modulator sample
+    task automatic clear_taps();
+      for (int k = 0; k < taps; k++) begin
+        write_tap(1'b0, k, 16'h0000);
+        write_tap(1'b1, k, 16'h0000);
+      end
+      settle();
+    endtask
+
     // Start of every run
     task automatic start_run();
       logic [31:0] id;
@@ -1650,6 +1752,7 @@ module xpic_tx_tb;
     // Precanceller and predistorter
     task automatic test_datapath();
       logic [15:0] extremes[$];
+      logic [23:0] words[$];
 
       note("precanceller alone with gaps");
       gen_mode = GEN_FREE;
@@ -1744,7 +1847,7 @@ module xpic_tx_tb;
       end
       settle();
       const_h = 24'h503503;
-      const_v = 24'h78f78f;
+      const_v = 24'h78d78d;
       wait_dsp(20);
       for (int i = 0; i < 8; i++) begin
         write_table(i % 2 ? H1 : H0, 100, gain_word(1000 - 60 * i, 40 * i - 150));
@@ -1754,7 +1857,7 @@ module xpic_tx_tb;
 
       // Swap the entries, so that H reads 228 while the port writes entry 100 of H.
       note("table writes into the entry 128 below the one being read");
-      const_h = 24'h78f78f;
+      const_h = 24'h78d78d;
       const_v = 24'h503503;
       wait_dsp(20);
       for (int i = 0; i < 8; i++) begin
@@ -1769,6 +1872,27 @@ module xpic_tx_tb;
       wait_dsp(200);
       write_control(1'b0, 1'b0);
       wait_dsp(30);
+
+      // Step both polarizations through every half step, in opposite orders
+      note("table index at every half step");
+      gen_mode = GEN_IDLE;
+      gap_percent = 0;
+      clear_taps();
+      load_turning_gains();
+      half_step_words(words);
+      write_control(1'b1, 1'b0);
+      wait_dsp(16);
+      gen_mode = GEN_CONST;
+      const_jitter = 0;
+      foreach (words[i]) begin
+        const_h = words[i];
+        const_v = words[words.size() - 1 - i];
+        wait_dsp(1);
+      end
+      gen_mode = GEN_IDLE;
+      wait_dsp(20);
+      write_control(1'b0, 1'b0);
+      wait_dsp(30);
     endtask
 
     // Captures and their collisions
@@ -2021,6 +2145,7 @@ module xpic_tx_tb;
 
     // Table passes
     task automatic test_table_pass();
+      logic [23:0] words[$];
       logic [31:0] v;
       logic [31:0] old_word;
       xpic_tables start_tables;
@@ -2120,6 +2245,44 @@ module xpic_tx_tb;
       allow_h = entries(0, 7);
       allow_v = entries(0, 7);
       wait_dsp(100);
+
+      // Capture the half steps with the predistorter on, as a table pass needs, and keep them
+      // flowing through the capture
+      note("engine write address at every half step");
+      gen_mode = GEN_IDLE;
+      clear_taps();
+      load_turning_gains();
+      half_step_words(words);
+
+      // Take larger errors and a larger table step than above, so that the smallest
+      // magnitudes change the entries that they write too
+      set_mu(4, 4);
+      echo_noise = 6;
+      write_control(1'b1, 1'b0);
+      const_jitter = 0;
+      gen_mode = GEN_CONST;
+      index_drive = 1'b1;
+      fork
+        for (int i = 0; index_drive; i++) begin
+          const_h = words[i % words.size()];
+          const_v = words[(i + 101) % words.size()];
+          wait_dsp(1);
+        end
+      join_none
+      wait_dsp(16);
+      trigger(14);
+      finish_capture(1'b1, "capture of half steps");
+      index_drive = 1'b0;
+      gen_mode = GEN_IDLE;
+
+      // Turn the predistorter off, because the pass writes every entry that the datapath reads
+      write_control(1'b0, 1'b0);
+      wait_dsp(16);
+      xpic_tables::reached(capture, taps, reached_h, reached_v);
+      note($sformatf("the capture reaches %0d entries of H and %0d of V", $countones(reached_h), $countones(reached_v)));
+      run_pass(1'b1, "table pass on half steps");
+      echo_noise = 2;
+      wait_dsp(100);
     endtask
 
     // Worst wait in auto mode
