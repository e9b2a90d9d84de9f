--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -16,6 +16,13 @@
 ``_released`` to their names. Both engines use the package of the build and
 the macro and clock gate models of ``tb/models``.
 
+The engine under test takes one forgetting factor per branch
+(``cfg_lambda_shift[b]``) and must use that of the snapshot's own branch,
+taken when it reads the snapshot. The released engine has a single
+``cfg_lambda_shift``. The bench drives it with the shift of the branch that
+the released engine popped last, which is the branch of the snapshot that
+it reads two cycles after the pop. The released copy itself is unchanged.
+
 Running
 -------
 
@@ -71,10 +78,14 @@
    * - flush
      - pulses of 1 to 40 cycles at random times, and also while a change is
        waiting for upd_ready
-   * - cfg_lambda_shift, cfg_energy_floor
-     - changed at random times, s between 5 and 12
+   * - cfg_lambda_shift
+     - at random times either one branch's shift or all four together (as
+       LAMBDA_BRANCH and LAMBDA set them), s between 5 and 12. The run starts
+       at 8, 10, 5 and 12 for branches 0 to 3
+   * - cfg_energy_floor
+     - changed at random times
    * - rst
-     - at the start, and twice more at random points of the run
+     - at the start, and three times more at random points of the run
 
 The run is a sequence of phases. Their lengths scale with the update limit
 of the package (90 x LAGS + 100 cycles).
@@ -88,7 +99,7 @@
    * - round
      - 5,000
      - random data, the next snapshot of a branch taken as soon as its
-       update completes, s = 8, floor 0, no stall or flush
+       update completes, s = 8, 10, 5 and 12, floor 0, no stall or flush
    * - mixed
      - 20,000
      - random, full-scale, tiny and single-term data at random rates, with
@@ -101,13 +112,20 @@
      - terms of at most 3 LSB with the floor changed around their energy
    * - reload
      - 50,000
-     - s = 5. Branches 0 and 1 get one term only, so that the diagonals of
-       the other terms grow until they leave the range, and after 100
-       snapshots a probe now and then. A probe is one component of the term
-       whose diagonal is largest, at 1 / sqrt(P), with full-scale errors,
-       which gives the largest gain and saturates the change. Branches 2 and
-       3 get one fixed direction at full scale and, one time in three, the
-       same direction at 1 LSB, whose alpha is then at most L.
+     - s = 5 on every branch. Branches 0 and 1 get one term only, so that
+       the diagonals of the other terms grow until they leave the range,
+       and after 100 snapshots a probe now and then. A probe is one
+       component of the term whose diagonal is largest, at 1 / sqrt(P),
+       with full-scale errors, which gives the largest gain and saturates
+       the change. Branches 2 and 3 get one fixed direction at full scale
+       and, one time in three, the same direction at 1 LSB, whose alpha is
+       then at most L.
+   * - reload all
+     - 40,000
+     - after a core reset, one term on every branch at s = 5, so that each
+       branch reaches a pending reload. A P job can then become ready right
+       after the reload of another branch, while the reload's writes are
+       still in flight
    * - random
      - 15,000
      - all of the above
@@ -156,7 +174,7 @@
        change, a diagonal out of range, an update abandoned by a flush and
        a flush while a change was offered
    * - watchdog
-     - the run ends within 140,000 cycles (scaled as the phases)
+     - the run ends within 180,000 cycles (scaled as the phases)
 
 The bench also prints the round of four updates, the time from one
 completion to the fourth after it, over the round phase, as
@@ -165,9 +183,10 @@
 Results
 -------
 
-The engine of this commit against the released copy, 5 seeds each, in the
-project's simulator. The same seeds at LAGS = 2 give the same counts in
-Verilator.
+The engine with the per-branch forgetting factor against the released copy,
+5 seeds each, in the project's simulator (``make eco-unit-rls-all
+UNIT_SEEDS="1 2 3 4 5"``, times with make). Seeds 1 to 3 at LAGS = 2 give
+the same counts in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -181,28 +200,32 @@
      - 1 to 5
      - BENCH PASS
      - 248
-     - 0.5 to 0.8 s
+     - 0.8 to 1.2 s
    * - 3
      - 1 to 5
      - BENCH PASS
      - 300
-     - 0.8 to 1.1 s
+     - 1.1 to 1.3 s
    * - 4
      - 1 to 5
      - BENCH PASS
      - 372
-     - 1.0 to 1.4 s
+     - 1.6 to 1.8 s
 
-A run at LAGS = 2 makes about 1,500 ordinary updates, 300 to 450 holds, 2
-reloads after a diagonal out of range, 115 to 140 reloads on alpha, 6 to 18
-saturated changes and 100 to 130 flushes, which abandon 210 to 260 updates.
+A run at LAGS = 2 makes about 2,150 ordinary updates, 280 to 500 holds, 4
+to 6 reloads after a diagonal out of range, 119 to 145 reloads on alpha, 26
+to 40 saturated changes and 95 to 127 flushes, which abandon 200 to 260
+updates.
 The round figures equal those of the specification's Schedule section.
 
 Seen to fail
 ------------
 
 Each fault was put into a copy of the sources outside the repository and
-run at LAGS = 2, seed 1.
+run at LAGS = 2, seed 1. The first five rows were run with the bench of
+release 1.3, which gave every branch the same shift. The last two put the
+fault into the shift that the bench gives the released engine, with the
+engine under test unchanged.
 
 .. list-table::
    :header-rows: 1
@@ -225,6 +248,16 @@
    * - updates in the back slot not abandoned by a flush
      - both
      - BENCH FAIL, no mismatch, 1,107 scoreboard errors
+   * - shift of the branch at the head of the queue, not of the popped one
+     - released
+     - BENCH FAIL, 52,995 mismatches, no scoreboard error
+   * - shift of branch 0 for every snapshot
+     - released
+     - BENCH FAIL, 17,771 mismatches, no scoreboard error
+   * - memory_pending term of ready_p stuck at 1 (a P job may start while
+       the writes of a reload are in flight)
+     - under test
+     - BENCH FAIL at seed 2, q_pop mismatch in the reload all phase
 
 For example, the rounding fault in both engines gives::
 
@@ -237,6 +270,15 @@
     ERROR cycle 8163 (mixed): branch 3 offers a change with no update of it in the engine
     ERROR cycle 8185 (mixed): done for branch 3 after its update was abandoned by a flush
 
+The memory_pending fault shows only where a pending reload ends right
+before the DW job of another branch, which seeds 2, 8, 13, 14 and 17 of
+seeds 1 to 20 reach (seeds 3, 5, 8 and 19 with the bench of release 1.3).
+Two faults pass every seed from 1 to 5, because they change no output:
+job_shift left unchanged when a G job or a reload starts (only alpha and P
+tokens read it, and their jobs load it themselves), and fill_active not
+cleared at the end of the fill (gs is written again with the same values
+until the mid slot moves on).
+
 A saturation bound of the matrix words at 2^32 instead of 2^33 passes. Only
 a diagonal word can reach it, and that sets a reload for the next update,
 which never reads the word. The bench cannot see such a change at the
--- a/tests/unit/ntc_rls_tb.sv
+++ b/tests/unit/ntc_rls_tb.sv
@@ -36,7 +36,7 @@
   logic                   rst = 1'b1;
   logic                   flush = 1'b0;
   logic                   scan_en = 1'b0;
-  logic [3:0]             cfg_lambda_shift = 4'd8;
+  logic [3:0][3:0]        cfg_lambda_shift = {4{4'd8}};
   logic [15:0]            cfg_energy_floor = '0;
   logic                   q_valid;
   logic [1:0]             q_branch;
@@ -81,6 +81,10 @@
   );
 
   // released engine
+  // it has one shift for all branches, so it gets the shift of the branch that it popped last,
+  // which is the branch of the snapshot that it reads two cycles after the pop
+  logic [1:0]             rel_read_branch = '0;
+  logic [3:0]             rel_lambda_shift;
   logic                   rel_init_done;
   logic                   rel_q_pop;
   logic                   rel_upd_valid;
@@ -96,7 +100,7 @@
     .flush            (flush),
     .scan_en          (scan_en),
     .init_done        (rel_init_done),
-    .cfg_lambda_shift (cfg_lambda_shift),
+    .cfg_lambda_shift (rel_lambda_shift),
     .cfg_energy_floor (cfg_energy_floor),
     .q_valid          (q_valid),
     .q_branch         (q_branch),
@@ -114,6 +118,14 @@
     .done_branch      (rel_done_branch)
   );
 
+  assign rel_lambda_shift = cfg_lambda_shift[rel_read_branch];
+
+  always @(posedge clk) begin
+    if (rel_q_pop) begin
+      rel_read_branch <= q_branch;
+    end
+  end
+
   always #0.5 clk = ~clk;
 
   // run state
@@ -302,6 +314,7 @@
     logic [TERMS-1:0][27:0] u;
     logic [23:0]            e;
     int                     b;
+    int                     shift_branch;
     bit                     taken;
 
     cycle <= cycle + 1;
@@ -417,9 +430,14 @@
     end
     flush <= flush_left > 0;
 
-    // configuration
+    // configuration: one branch's shift, or one shift for all four as LAMBDA sets it
     if (chance(config_ppm)) begin
-      cfg_lambda_shift <= 4'(range(shift_low, shift_high));
+      shift_branch = range(0, 4);
+      if (shift_branch == 4) begin
+        cfg_lambda_shift <= {4{4'(range(shift_low, shift_high))}};
+      end else begin
+        cfg_lambda_shift[shift_branch] <= 4'(range(shift_low, shift_high));
+      end
     end
     if (chance(config_ppm)) begin
       cfg_energy_floor <= 16'(range(floor_low, floor_high));
@@ -965,7 +983,7 @@
       if (q_data_valid === 1'b1 && data_branch >= 0) begin
         live_u[data_branch] = q_u;
         live_e[data_branch] = q_e;
-        live_shift[data_branch] = int'(cfg_lambda_shift);
+        live_shift[data_branch] = int'(cfg_lambda_shift[data_branch]);
         live_floor[data_branch] = int'(cfg_energy_floor);
         live_data[data_branch] = 1'b1;
         data_branch = -1;
@@ -1133,7 +1151,7 @@
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     rng_state = 64'(seed) * 64'h2545f4914f6cdd1d;
-    limit_cycles = 64'(scaled(140000));
+    limit_cycles = 64'(scaled(180000));
     void'($value$plusargs("limit=%d", limit_cycles));
     $display("RLS engine unit bench: LAGS %0d, seed %0d", LAGS, seed);
 
@@ -1159,7 +1177,7 @@
 
     // reset, then a round with the queue kept full
     quiet_settings();
-    cfg_lambda_shift = 4'd8;
+    cfg_lambda_shift = {4'd12, 4'd5, 4'd10, 4'd8};
     cfg_energy_floor = '0;
     run_cycles(range(2, 6));
     compare_on = 1'b1;
@@ -1216,10 +1234,18 @@
     flush_ppm = 50;
     flush_offer_ppm = 5000;
     config_ppm = 0;
-    cfg_lambda_shift = 4'd5;
+    cfg_lambda_shift = {4{4'd5}};
     cfg_energy_floor = '0;
     run_cycles(scaled(50000));
 
+    // one term on every branch, so that all four reach a pending reload: a P job then becomes
+    // ready right after the reload of another branch, while the reload's writes are in flight
+    phase_name = "reload all";
+    core_reset(range(1, 8));
+    new_directions();
+    branch_data = '{DATA_SPARSE, DATA_SPARSE, DATA_SPARSE, DATA_SPARSE};
+    run_cycles(scaled(40000));
+
     // everything at once
     phase_name = "random";
     branch_data = '{-1, -1, -1, -1};
