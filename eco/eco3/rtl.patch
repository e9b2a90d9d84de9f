--- a/rtl/ntc.sv
+++ b/rtl/ntc.sv
@@ -212,6 +212,7 @@
   logic [3:0]             cfg_branch_en;
   logic [3:0]             cfg_adapt_en;
   logic [15:0]            cfg_energy_floor;
+  logic                   cfg_window_commit;
   logic                   state_valid;
   logic [15:0]            state_slot;
   logic [3:0]             state_set;
@@ -241,6 +242,7 @@
     .cfg_branch_en    (cfg_branch_en),
     .cfg_adapt_en     (cfg_adapt_en),
     .cfg_energy_floor (cfg_energy_floor),
+    .cfg_window_commit (cfg_window_commit),
     .state_valid      (state_valid),
     .state_slot       (state_slot),
     .state_set        (state_set),
@@ -273,6 +275,7 @@
     .cfg_coarse    (cfg_coarse),
     .cfg_int_delay (cfg_int_delay),
     .cfg_branch_en (cfg_branch_en),
+    .cfg_window_commit (cfg_window_commit),
     .wr_valid      (ref_wr_valid),
     .wr_time       (ref_wr_time),
     .wr_data       (ref_wr_data),
--- a/rtl/ntc_align.sv
+++ b/rtl/ntc_align.sv
@@ -8,6 +8,7 @@
   input  logic [9:0]      cfg_coarse,
   input  logic [3:0][5:0] cfg_int_delay,
   input  logic [3:0]      cfg_branch_en,
+  input  logic            cfg_window_commit,
   input  logic            wr_valid,
   input  logic [31:0]     wr_time,
   input  logic [63:0]     wr_data,
@@ -20,6 +21,15 @@
   output logic [31:0]     out_sample
 );
 
+  // ECO 3: a window commit delayed by one, two and three cycles. A read that the buffer receives
+  // in the commit cycle or the two after it reads zero, since its time was taken from the old
+  // configuration and in_window reads the new one. In the third cycle oldest holds the new
+  // COARSE with the old largest INT_DELAY, so the base takes no step then. No reset: the
+  // chain is clear three cycles into a reset.
+  logic [2:0] commit_q;
+
+  always_ff @(posedge clk) commit_q <= {commit_q[1:0], cfg_window_commit};
+
   // oldest sample still needed. newest_time runs one ahead of the newest issued sample from
   // the issue of a sample's last branch to that of the next sample's first, so reach is one more
   // in cancel mode; the increment is selected last, since cancel_mode_next comes late.
@@ -79,7 +89,7 @@
       step_up <= 1'b0;
       step_down <= 1'b0;
       jump <= 1'b0;
-    end else if (base_distance != '0) begin
+    end else if (base_distance != '0 && !commit_q[2]) begin
       step_up <= base_distance[31:10] == '0;
       step_down <= &base_distance[31:10];
       jump <= base_distance[31:10] != '0 && !(&base_distance[31:10]);
@@ -242,7 +252,7 @@
     read_hit_q <= rd_valid && read_offset == '0;
     read_bank_q <= read_bank;
     for (int k = 0; k < 4; k++)
-      out_select[k] <= read_hit_q && in_window && read_word_q[read_bit_q] && read_bank_q == 2'(k);
+      out_select[k] <= read_hit_q && !(|commit_q) && in_window && read_word_q[read_bit_q] && read_bank_q == 2'(k);
   end
 
   assign out_valid = out_valid_q;
--- a/rtl/ntc_parser.sv
+++ b/rtl/ntc_parser.sv
@@ -23,6 +23,7 @@
   output logic [3:0]                  cfg_branch_en,
   output logic [3:0]                  cfg_adapt_en,
   output logic [15:0]                 cfg_energy_floor,
+  output logic                        cfg_window_commit,
   output logic                        state_valid,
   output logic [15:0]                 state_slot,
   output logic [3:0]                  state_set,
@@ -259,6 +260,18 @@
 
   assign cfg_load = state == COMMIT && !abort && !packet_bad;
 
+  // ECO 3: the packet may move the alignment window. Set on a COARSE or DELAY beat, or on an
+  // ENABLE beat whose BRANCH_EN differs from the staged one (ADAPT_EN alone moves nothing), and
+  // cleared in CHECK. No reset: CHECK comes before any commit.
+  logic window_cmd;
+
+  always_ff @(posedge clk)
+    window_cmd <= state != CHECK && (window_cmd || (state == CONFIG && take &&
+                  (opcode == OP_COARSE || opcode == OP_DELAY ||
+                   (opcode == OP_ENABLE && beat[3:0] != stage_branch_en))));
+
+  assign cfg_window_commit = cfg_load && window_cmd;
+
   ntc_clock_gate u_cfg_gate (
     .clk         (clk),
     .enable      (rst || cfg_load),
