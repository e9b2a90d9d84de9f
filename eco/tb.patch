--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,7 +30,8 @@
 the receive-to-residual latency. The bench of ``design.json``, which sign-off
 runs, leaves the checker out. The sign-off configuration adds it as a second
 bench that repeats the workload and saturate runs with ``+receive_check``,
-and a third bench, built like that of ``design.json``, for the swaps run.
+and a third bench, built like that of ``design.json``, for the swaps run
+(and, in the configuration of ECO 1, the clip and lambdas runs).
 
 ``make bench`` makes one run with the checker in the project's four-state
 simulator, by default the workload run. ``BENCH_ARGS`` takes the plusargs of
@@ -38,8 +39,8 @@
 fails unless the log holds ``BENCH PASS`` and no ``BENCH FAIL``.
 
 The twelve runs of the sign-off list take between 0.1 and 2 s each and about
-7 s together in Verilator on one core. The longest is lockstep, whose
-receive words are far apart.
+8 s together in Verilator on one core. The longest is lockstep, whose
+receive words are far apart. The clip and lambdas runs take 0.1 and 1.2 s.
 
 .. list-table::
    :header-rows: 1
@@ -132,6 +133,16 @@
        active and shadow sets, late and overflowing STATE entries, several
        entries due at one marker
      - residuals where marked
+   * - ``+test=clip +case=clip``
+     - fixed coefficients, receive samples that put the raw residual of every
+       branch and component at, below and just above -32,768 and around
+       +32,767, -32,768 before the origin and on disabled branches
+     - every residual exactly
+   * - ``+test=lambdas +case=lambdas``
+     - receive words far apart, adaptation with a LAMBDA_SHIFT of its own on
+       each branch, malformed LAMBDA_BRANCH packets, and LAMBDA_BRANCH and
+       LAMBDA packets that land during an update of branch 3
+     - every residual and res_update exactly
    * - ``+test=reset_cvt``
      - generated, 24 cvt resets
      - branch alignment and exact residuals after each new origin
@@ -162,8 +173,9 @@
      - res_slot of residual word i, and the res_data branches and res_update
        bits that its compare bits select, equal line i of ``res.hex``; the
        first mismatches are printed with the word index and the branch values
-     - one res_data bit of one branch inverted in one word, and one expected
-       res_update bit inverted in one word of lockstep
+     - one res_data bit of one branch inverted in one word, one expected
+       res_update bit inverted in one word of lockstep, and the saturate,
+       clip and lambdas cases on the RTL of release 1.3
    * - residual count
      - every line of ``res.hex`` arrives, and no word more
      - a case with one expected line more, and one with one line less
@@ -243,7 +255,9 @@
        alignment buffer address held at 1 (reset_fh), one res_valid pulse
        removed
        (reset_fh), a reserved bit set in every COEF command (reset_core), the
-       unknown OPCODE of a malformed packet replaced by FLOOR (reset_fh)
+       unknown OPCODE of a malformed packet replaced by FLOOR (reset_fh), the
+       RTL of release 1.3, which clips residuals at -32,768 (every reset
+       run) and discards a packet with LAMBDA_BRANCH (reset_fh)
    * - receive overflow
      - in the overflow part of saturate, every residual word equals, in all
        four branches and res_slot, an offered word later than the one before
@@ -468,10 +482,11 @@
 reference sample x[n - COARSE - INT_DELAY_b - 1] times the complex
 coefficient (c, d) of term 0, and the bench computes the residual exactly:
 
-    res = sat16(r - rnd(x w, 13))
+    res = sym16(r - rnd(x w, 13))
 
-with x = 0 for a time below 0. A disabled branch and every word up to the
-time origin must equal the receive word.
+with x = 0 for a time below 0, where sym16 clips to the range
+-32,767 to +32,767. A disabled branch and every word up to the time origin
+must equal the receive word, -32,768 included.
 
 Every configuration packet that the bench sends whole is a version of the
 configuration, with the time its last beat was taken. A residual sample may
@@ -518,8 +533,11 @@
        configuration header, a sample packet beyond MAX_LEAD), each followed
        by a valid packet; seven malformed configuration packets (unknown
        OPCODE, COARSE 768, LAMBDA_SHIFT 4 and 13, TERM 3 x LAGS, a reserved
-       bit, COEF commands for two sets); 1,056 reference samples never sent,
-       placed after the buffer has wrapped; an fh reset while idle
+       bit, COEF commands for two sets) and six with a malformed LAMBDA_BRANCH
+       (LAMBDA_SHIFT 4 and 13, reserved bit 4, 15, 18 or 55); four packets
+       that put LAMBDA_BRANCH commands around a COEF and must take effect;
+       1,056 reference samples never sent, placed after the buffer has
+       wrapped; an fh reset while idle
    * - reset_all
      - 12 events that rotate through all three resets together, all three
        overlapping in random order, and the pairs core and cvt, cvt and fh,
--- a/tb/ntc_bench_pkg.sv
+++ b/tb/ntc_bench_pkg.sv
@@ -18,9 +18,10 @@
   localparam int FLAG_LINES = 4096;
 
   // saturation and rounding
-  function automatic logic [15:0] sat16(longint value);
+  // a residual clips at -32,767, not -32,768, so that the next stage can negate every one
+  function automatic logic [15:0] sym16(longint value);
     if (value > 32767) return 16'h7fff;
-    if (value < -32768) return 16'h8000;
+    if (value < -32767) return 16'h8001;
     return value[15:0];
   endfunction
 
@@ -48,7 +49,7 @@
     xq = lower(reference);
     sum_i = longint'(coef_i) * xi - longint'(coef_q) * xq;
     sum_q = longint'(coef_i) * xq + longint'(coef_q) * xi;
-    return {sat16(upper(received) - rnd(sum_i, 13)), sat16(lower(received) - rnd(sum_q, 13))};
+    return {sym16(upper(received) - rnd(sum_i, 13)), sym16(lower(received) - rnd(sum_q, 13))};
   endfunction
 
   // splitmix64 step
@@ -86,6 +87,11 @@
     return {OP_LAMBDA, 52'h0, 4'(shift)};
   endfunction
 
+  // LAMBDA_BRANCH, opcode 0x08
+  function automatic logic [63:0] cmd_lambda_branch(int b, int shift);
+    return {8'h08, 38'h0, 2'(b), 12'h0, 4'(shift)};
+  endfunction
+
   function automatic logic [63:0] cmd_enable(logic [3:0] branch_en, logic [3:0] adapt_en);
     return {OP_ENABLE, 48'h0, adapt_en, branch_en};
   endfunction
--- a/tb/ntc_tb.sv
+++ b/tb/ntc_tb.sv
@@ -1373,7 +1373,13 @@
       3: bad = cmd_lambda(13);
       4: bad = cmd_coef(kind % 4, 0, TERMS, 100, 100);
       5: bad = cmd_floor(0) | (64'h1 << 40);
-      default: bad = cmd_coef(2, 1, 0, 100, 100);
+      6: bad = cmd_coef(2, 1, 0, 100, 100);
+      7: bad = cmd_lambda_branch(1, 4);
+      8: bad = cmd_lambda_branch(2, 13);
+      9: bad = cmd_lambda_branch(3, 8) | (64'h1 << 4);
+      10: bad = cmd_lambda_branch(0, 8) | (64'h1 << 15);
+      11: bad = cmd_lambda_branch(1, 8) | (64'h1 << 18);
+      default: bad = cmd_lambda_branch(2, 8) | (64'h1 << 55);
     endcase
     queue_beat(header(TYPE_CONFIG, 3, 0), -1);
     queue_beat(cmd_coef(kind % 4, 0, 0, 7777, -7777), -1);
@@ -1383,6 +1389,23 @@
     settle_scenario();
   endtask
 
+  // a packet with LAMBDA_BRANCH commands around a COEF, which must take effect
+  task automatic scenario_lambda_branch(int step);
+    int b, v;
+    pacing = 1'b0;
+    wait_fh_idle();
+    b = step % 4;
+    next_coefficient(b, step);
+    v = add_version(1'b0, 1'b1);
+    queue_beat(header(TYPE_CONFIG, 4, 0), -1);
+    queue_beat(cmd_lambda_branch(b, 5 + step), -1);
+    queue_beat(cmd_coef(b, 0, 0, cfg_coef_i[b], cfg_coef_q[b]), -1);
+    queue_beat(cmd_lambda(LAMBDA_RESET), -1);
+    queue_beat(cmd_lambda_branch(3 - b, 12 - step), v);
+    pacing = 1'b1;
+    settle_scenario();
+  endtask
+
   // reference samples that are never sent, for longer than the buffer: every address still
   // holds a sample of 1,024 or more earlier, which must read as zero
   task automatic scenario_missing_reference();
@@ -1448,7 +1471,8 @@
         scenario_truncated_sample();
         scenario_truncated_config(5);
         for (int kind = 0; kind <= 8; kind++) scenario_garbage(kind, kind + 6);
-        for (int kind = 0; kind <= 6; kind++) scenario_malformed(kind);
+        for (int kind = 0; kind <= 12; kind++) scenario_malformed(kind);
+        for (int step = 0; step < 4; step++) scenario_lambda_branch(step);
         scenario_missing_reference();
         pacing = 1'b0;
         wait_fh_idle();
@@ -1542,7 +1566,7 @@
 
     if (generated && receive_check) fail("receive to residual", "measured in the vector runs only, where no reset falls inside the case");
     if (generated) run_generated();
-    else if (test_name inside {"workload", "saturate", "lockstep", "reference", "reload", "sets"}) run_case();
+    else if (test_name inside {"workload", "saturate", "lockstep", "reference", "reload", "sets", "clip", "lambdas"}) run_case();
     else fail("test", $sformatf("unknown test %s", test_name));
     finish_run();
   end
