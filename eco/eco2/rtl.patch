--- a/rtl/ntc.sv
+++ b/rtl/ntc.sv
@@ -204,6 +204,7 @@
   logic [31:0]            ref_wr_time;
   logic [63:0]            ref_wr_data;
   logic [31:0]            newest_time;
+  logic                   newest_lag, cancel_mode_next;
   logic [9:0]             cfg_coarse;
   logic [3:0][5:0]        cfg_int_delay;
   logic [3:0][3:0]        cfg_frac_delay;
@@ -228,6 +229,7 @@
     .fh_rd_en         (fh_rd_en),
     .fh_rd_data       (fh_rd_data),
     .newest_time      (newest_time),
+    .newest_lag       (newest_lag),
     .wr_valid         (ref_wr_valid),
     .wr_time          (ref_wr_time),
     .wr_data          (ref_wr_data),
@@ -267,6 +269,7 @@
     .flush         (cvt_flush),
     .scan_en       (scan_en),
     .newest_time   (newest_time),
+    .cancel_mode_next (cancel_mode_next),
     .cfg_coarse    (cfg_coarse),
     .cfg_int_delay (cfg_int_delay),
     .cfg_branch_en (cfg_branch_en),
@@ -339,6 +342,8 @@
     .cfg_coarse    (cfg_coarse),
     .cfg_int_delay (cfg_int_delay),
     .newest_time   (newest_time),
+    .newest_lag    (newest_lag),
+    .cancel_mode_next (cancel_mode_next),
     .iss_valid     (iss_valid),
     .iss_branch    (iss_branch),
     .iss_rd_time   (iss_rd_time),
--- a/rtl/ntc_align.sv
+++ b/rtl/ntc_align.sv
@@ -4,6 +4,7 @@
   input  logic            flush,
   input  logic            scan_en,
   input  logic [31:0]     newest_time,
+  input  logic            cancel_mode_next,
   input  logic [9:0]      cfg_coarse,
   input  logic [3:0][5:0] cfg_int_delay,
   input  logic [3:0]      cfg_branch_en,
@@ -19,7 +20,14 @@
   output logic [31:0]     out_sample
 );
 
-  // oldest sample still needed
+  // Oldest sample still needed. After the origin newest_time runs one ahead of the newest issued
+  // sample n from the issue of a sample's last branch to that of the next sample's first, so in
+  // cancel mode reach is one more than the specification's COARSE + max(INT_DELAY) + 3 (taken
+  // from the scheduler's next state, since reach is a register): between samples oldest is then
+  // the specification's, and while a sample's branches are issued it is one less, so that no
+  // entry is invalidated before the specification's window has left it. Before the origin n and
+  // newest_time are 0, and reach is the specification's. Reads are checked against the
+  // specification's window below (in_window).
   logic [5:0]  max_delay, max_delay_q;
   logic [10:0] reach;
   logic [31:0] oldest;
@@ -37,7 +45,7 @@
       oldest <= '0;
     end else begin
       max_delay_q <= max_delay;
-      reach <= 11'(cfg_coarse) + 11'(max_delay_q) + 11'd3;
+      reach <= 11'(cfg_coarse) + 11'(max_delay_q) + 11'd3 + 11'(cancel_mode_next);
       oldest <= newest_time - 32'(reach);
     end
   end
@@ -207,7 +215,9 @@
   end
 
   // read: the valid lookup is split over the issue cycle and the next, data from the bank two
-  // cycles after the issue
+  // cycles after the issue. A sample lies inside the window of the sample that reads it when
+  // its branch's INT_DELAY is at most 3 beyond the largest INT_DELAY of the enabled branches;
+  // below that, the entry may still be valid while the base follows oldest, and reads as zero.
   logic [21:0] read_offset;
   logic        read_valid_q, out_valid_q;
   logic [1:0]  read_branch_q;
@@ -216,8 +226,10 @@
   logic        read_hit_q;
   logic [1:0]  read_bank_q;
   logic [3:0]  out_select;
+  logic        in_window;
 
   assign read_offset = 22'((rd_time - base) >> 10);
+  assign in_window = 7'(cfg_int_delay[read_branch_q]) <= 7'(max_delay_q) + 7'd3;
 
   always_ff @(posedge clk) begin
     if (rst || flush) begin
@@ -233,7 +245,8 @@
     read_bit_q <= rd_time[4:0];
     read_hit_q <= rd_valid && read_offset == '0;
     read_bank_q <= read_bank;
-    for (int k = 0; k < 4; k++) out_select[k] <= read_hit_q && read_word_q[read_bit_q] && read_bank_q == 2'(k);
+    for (int k = 0; k < 4; k++)
+      out_select[k] <= read_hit_q && in_window && read_word_q[read_bit_q] && read_bank_q == 2'(k);
   end
 
   assign out_valid = out_valid_q;
--- a/rtl/ntc_parser.sv
+++ b/rtl/ntc_parser.sv
@@ -11,6 +11,7 @@
   output logic                        fh_rd_en,
   input  logic [63:0]                 fh_rd_data,
   input  logic [31:0]                 newest_time,
+  input  logic                        newest_lag,
   output logic                        wr_valid,
   output logic [31:0]                 wr_time,
   output logic [63:0]                 wr_data,
@@ -178,6 +179,13 @@
       default: ;
     endcase
 
+    // The lead check is against the newest issued sample, newest_time - newest_lag, so the lead
+    // from newest_time is compared with a limit one less where newest_lag is set in CHECK. The
+    // limit 4,097 - 2 x LENGTH is odd, and one less is the same limit with bit 0 cleared. The
+    // limit is read only in LEAD, whose one cycle after HUNT is CHECK, so bit 0 is cleared in
+    // every cycle after HUNT in which newest_lag is set.
+    if (state != HUNT && newest_lag) lead_limit[0] <= 1'b0;
+
     if (state == SAMPLE && take) begin
       wr_time <= packet_time;
       wr_data <= beat;
--- a/rtl/ntc_scheduler.sv
+++ b/rtl/ntc_scheduler.sv
@@ -11,6 +11,8 @@
   input  logic [9:0]       cfg_coarse,
   input  logic [3:0][5:0]  cfg_int_delay,
   output logic [31:0]      newest_time,
+  output logic             newest_lag,
+  output logic             cancel_mode_next,
   output logic             iss_valid,
   output logic [1:0]       iss_branch,
   output logic [31:0]      iss_rd_time,
@@ -98,6 +100,15 @@
 
   assign newest_time = sample_time;
 
+  // The newest receive sample time that the core has issued (the specification's n) is
+  // newest_time - newest_lag: sample_time steps to n + 1 in the cycle that issues branch 3 of
+  // sample n, and at the origin to 1, so from then until branch 0 of that sample is issued it
+  // is one ahead. Before the origin both are 0.
+  assign newest_lag = cancel_mode && branch == 2'd0;
+
+  // cancel_mode of the next cycle, as the block above loads it
+  assign cancel_mode_next = !(rst || flush) && (cancel_mode || (pass && branch == 2'd3 && origin_seen));
+
   // receive FIFO pops
   always_comb begin
     for (int b = 0; b < 4; b++)
