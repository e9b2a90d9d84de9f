--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,6 +82,13 @@
 within the following 6 ns. A vector case starts 2,000 core_clk cycles after
 the last release, with the receive and fronthaul streams started together.
 
+A vector case may carry cvt resets (``resets.hex``). Each one comes ahead
+of its receive word: the receive stream idles for the cycles that the
+case gives, cvt_rst_n is low for 4 cvt_clk cycles (its minimum), and the
+stream idles again for the cycles given before the word's own idle
+cycles. The fronthaul stream runs on as the case has it; the case places
+the reset where no word is in flight and no beat is being parsed.
+
 Runs
 ----
 
@@ -115,6 +122,13 @@
      - reference leading by up to the maximum at the largest delay, then
        late and missing
      - every residual exactly, with the whole fronthaul stream taken
+   * - ``+test=reference +case=windows``
+     - fixed coefficients, configuration packets in receive gaps that move
+       the alignment buffer window (BRANCH_EN toggles 3, 4 and 5 beyond the
+       largest enabled INT_DELAY, COARSE 0 to 767 and back, INT_DELAY 0 to
+       63 and back), back-to-back and spaced words, a cvt reset and a second
+       origin
+     - every residual exactly, with the whole fronthaul stream taken
    * - ``+test=reload +case=reload``
      - reference gap at ENERGY_FLOOR 0 and s = 5 until a reload
      - residuals and flags where marked, flag counts, residual power after
@@ -174,8 +188,11 @@
        bits that its compare bits select, equal line i of ``res.hex``; the
        first mismatches are printed with the word index and the branch values
      - one res_data bit of one branch inverted in one word, one expected
-       res_update bit inverted in one word of lockstep, and the saturate,
-       clip and lambdas cases on the RTL of release 1.3
+       res_update bit inverted in one word of lockstep, the saturate,
+       clip and lambdas cases on the RTL of release 1.3, the windows case on
+       the RTL of release 1.4 (137 residuals, the first in word 363), and
+       the windows case with its cvt reset left out of ``len.hex`` (from
+       word 3424 on)
    * - residual count
      - every line of ``res.hex`` arrives, and no word more
      - a case with one expected line more, and one with one line less
@@ -276,9 +293,14 @@
      - fh_ready held at 0
    * - case files
      - the case exists with all its files (``flags.hex`` when ``len.hex``
-       counts windows), its counts fit the arrays, and the test name is known
+       counts windows, ``resets.hex`` when it counts cvt resets), its counts
+       fit the arrays, the test name is known, and each cvt reset comes
+       ahead of a later word than the one before, not ahead of the first,
+       with idle cycles on both sides
      - a case name with no folder, an unknown test, a missing ``flags.hex``,
-       a ``len.hex`` with three counts
+       a ``len.hex`` with three counts; in the windows case, a ``len.hex``
+       with five counts, a missing ``resets.hex``, a reset ahead of word
+       4,000 (of 3,988) and one with no idle cycles after it
 
 Figures
 -------
--- a/tb/ntc_bench_pkg.sv
+++ b/tb/ntc_bench_pkg.sv
@@ -16,6 +16,7 @@
   localparam int BEATS_MAX = 65536;
   localparam int POWER_LINES = 16;
   localparam int FLAG_LINES = 4096;
+  localparam int RESET_LINES = 64;
 
   // saturation and rounding
   // a residual clips at -32,767, not -32,768, so that the next stage can negate every one
--- a/tb/ntc_tb.sv
+++ b/tb/ntc_tb.sv
@@ -297,15 +297,17 @@
   logic [135:0] rx_mem [WORDS_MAX];
   logic [71:0] fh_mem [BEATS_MAX];
   logic [143:0] res_mem [WORDS_MAX];
-  logic [159:0] len_mem [1];
+  logic [191:0] len_mem [1];
   logic [95:0] power_mem [POWER_LINES];
   logic [159:0] flag_mem [FLAG_LINES];
+  logic [95:0] reset_mem [RESET_LINES];
   int rx_lines = 0;
   int fh_lines = 0;
   int res_lines = 0;
   int fh_required = 0;
   int flag_lines = 0;
   int power_lines = 0;
+  int reset_lines = 0;
   bit latency_check = 1'b1;
   int data_mismatches = 0;
   int slot_mismatches = 0;
@@ -380,15 +382,16 @@
       return;
     end
     $readmemh(path, len_mem);
-    rx_lines = int'(len_mem[0][159:128]);
-    fh_lines = int'(len_mem[0][127:96]);
-    res_lines = int'(len_mem[0][95:64]);
-    fh_required = int'(len_mem[0][63:32]);
-    flag_lines = int'(len_mem[0][31:0]);
+    rx_lines = int'(len_mem[0][191:160]);
+    fh_lines = int'(len_mem[0][159:128]);
+    res_lines = int'(len_mem[0][127:96]);
+    fh_required = int'(len_mem[0][95:64]);
+    flag_lines = int'(len_mem[0][63:32]);
+    reset_lines = int'(len_mem[0][31:0]);
     if (rx_lines > WORDS_MAX || fh_lines > BEATS_MAX || res_lines > WORDS_MAX || rx_lines == 0
-        || fh_required > fh_lines || flag_lines > FLAG_LINES) begin
-      fail("case files", $sformatf("case %s: bad counts in len.hex %0d %0d %0d %0d %0d", case_name, rx_lines,
-                                   fh_lines, res_lines, fh_required, flag_lines));
+        || fh_required > fh_lines || flag_lines > FLAG_LINES || reset_lines > RESET_LINES) begin
+      fail("case files", $sformatf("case %s: bad counts in len.hex %0d %0d %0d %0d %0d %0d", case_name, rx_lines,
+                                   fh_lines, res_lines, fh_required, flag_lines, reset_lines));
       return;
     end
     foreach (path_list[j]) begin
@@ -409,19 +412,55 @@
       end
       $readmemh(path, flag_mem, 0, flag_lines - 1);
     end
+    if (reset_lines > 0) begin
+      path = case_file("resets.hex");
+      if (!file_exists(path)) begin
+        fail("case files", $sformatf("missing %s for %0d cvt resets", path, reset_lines));
+        return;
+      end
+      $readmemh(path, reset_mem, 0, reset_lines - 1);
+      // each reset comes ahead of a later word than the one before, never ahead of the first
+      // word, with idle cycles on both sides
+      for (int r = 0; r < reset_lines; r++)
+        if ($isunknown(reset_mem[r]) || reset_mem[r][95:64] == 0 || reset_mem[r][95:64] >= 32'(rx_lines)
+            || (r > 0 && reset_mem[r][95:64] <= reset_mem[r - 1][95:64]) || reset_mem[r][63:32] == 0
+            || reset_mem[r][31:0] == 0) begin
+          fail("case files", $sformatf("cvt reset %0d in resets.hex malformed: %h", r, reset_mem[r]));
+          return;
+        end
+    end
     path = case_file("power.hex");
     if (file_exists(path)) begin
       foreach (power_mem[i]) power_mem[i] = '0;
       $readmemh(path, power_mem);
       while (power_lines < POWER_LINES && power_mem[power_lines][63:32] != 0) power_lines++;
     end
-    $display("case %s: %0d receive words, %0d fronthaul beats (%0d to be taken), %0d residual words, %0d flag windows, %0d power windows",
-             case_name, rx_lines, fh_lines, fh_required, res_lines, flag_lines, power_lines);
+    $display("case %s: %0d receive words, %0d fronthaul beats (%0d to be taken), %0d residual words, %0d flag windows, %0d power windows, %0d cvt resets",
+             case_name, rx_lines, fh_lines, fh_required, res_lines, flag_lines, power_lines, reset_lines);
     ok = 1'b1;
   endtask
 
+  // a cvt reset of the case: idle cycles, cvt_rst_n low for its minimum time, idle cycles
+  task automatic case_reset(int idle_ahead, int idle_behind);
+    for (int c = 0; c < idle_ahead + CVT_RESET_CYCLES + idle_behind; c++) begin
+      @(negedge cvt_clk);
+      rx_valid = 1'b0;
+      rx_slot = 1'b0;
+      cvt_rst_n = c < idle_ahead || c >= idle_ahead + CVT_RESET_CYCLES;
+    end
+    adapt_rise = adapt_now;
+  endtask
+
   task automatic drive_rx_case();
+    int r;
+    r = 0;
     for (int k = 0; k < rx_lines; k++) begin
+      if (r < reset_lines && int'(reset_mem[r][95:64]) == k) begin
+        phase = $sformatf("cvt reset %0d of the case", r);
+        case_reset(int'(reset_mem[r][63:32]), int'(reset_mem[r][31:0]));
+        phase = "driving the case";
+        r++;
+      end
       for (int idle = 0; idle < int'(rx_mem[k][135:129]); idle++) begin
         @(negedge cvt_clk);
         rx_valid = 1'b0;
@@ -749,6 +788,8 @@
     rx_span = 0.0;
     fh_span = 0.0;
     for (int k = 0; k < rx_lines; k++) rx_span += real'(int'(rx_mem[k][135:129]) + 1) * cvt_period;
+    for (int r = 0; r < reset_lines; r++)
+      rx_span += real'(int'(reset_mem[r][63:32]) + CVT_RESET_CYCLES + int'(reset_mem[r][31:0])) * cvt_period;
     for (int j = 0; j < fh_lines; j++) fh_span += real'(int'(fh_mem[j][71:64]) + 1) * fh_period;
     if (!limit_given)
       limit_us = ($realtime + SETTLE_CORE_CYCLES * core_period + 1.5 * (rx_span > fh_span ? rx_span : fh_span)
