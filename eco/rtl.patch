--- a/rtl/ntc.sv
+++ b/rtl/ntc.sv
@@ -207,7 +207,7 @@
   logic [9:0]             cfg_coarse;
   logic [3:0][5:0]        cfg_int_delay;
   logic [3:0][3:0]        cfg_frac_delay;
-  logic [3:0]             cfg_lambda_shift;
+  logic [3:0][3:0]        cfg_lambda_shift;
   logic [3:0]             cfg_branch_en;
   logic [3:0]             cfg_adapt_en;
   logic [15:0]            cfg_energy_floor;
--- a/rtl/ntc_lane.sv
+++ b/rtl/ntc_lane.sv
@@ -32,8 +32,8 @@
   function automatic logic [15:0] sat16(input logic signed [25:0] value);
     if (value > 26'sd32767) begin
       sat16 = 16'h7fff;
-    end else if (value < -26'sd32768) begin
-      sat16 = 16'h8000;
+    end else if (value < -26'sd32767) begin
+      sat16 = 16'h8001;
     end else begin
       sat16 = value[15:0];
     end
--- a/rtl/ntc_parser.sv
+++ b/rtl/ntc_parser.sv
@@ -18,7 +18,7 @@
   output logic [9:0]                  cfg_coarse,
   output logic [3:0][5:0]             cfg_int_delay,
   output logic [3:0][3:0]             cfg_frac_delay,
-  output logic [3:0]                  cfg_lambda_shift,
+  output logic [3:0][3:0]             cfg_lambda_shift,
   output logic [3:0]                  cfg_branch_en,
   output logic [3:0]                  cfg_adapt_en,
   output logic [15:0]                 cfg_energy_floor,
@@ -87,7 +87,7 @@
   logic [9:0]            stage_coarse;
   logic [3:0][5:0]       stage_int_delay;
   logic [3:0][3:0]       stage_frac_delay;
-  logic [3:0]            stage_lambda_shift;
+  logic [3:0][3:0]       stage_lambda_shift;
   logic [3:0]            stage_branch_en;
   logic [3:0]            stage_adapt_en;
   logic [15:0]           stage_energy_floor;
@@ -109,6 +109,7 @@
       OP_COARSE: command_ok = beat[55:10] == '0 && beat[9:0] <= 10'(COARSE_MAX);
       OP_DELAY:  command_ok = beat[55:18] == '0 && beat[15:10] == '0;
       OP_LAMBDA: command_ok = beat[55:4] == '0 && beat[3:0] >= 4'd5 && beat[3:0] <= 4'd12;
+      OP_LAMBDA_BRANCH: command_ok = beat[55:18] == '0 && beat[15:4] == '0 && beat[3:0] >= 4'd5 && beat[3:0] <= 4'd12;
       OP_ENABLE: command_ok = beat[55:8] == '0;
       OP_FLOOR:  command_ok = beat[55:16] == '0;
       OP_STATE:  command_ok = beat[55:20] == '0;
@@ -215,7 +216,8 @@
           stage_int_delay[beat[17:16]] <= beat[9:4];
           stage_frac_delay[beat[17:16]] <= beat[3:0];
         end
-        OP_LAMBDA: stage_lambda_shift <= beat[3:0];
+        OP_LAMBDA: stage_lambda_shift <= {4{beat[3:0]}};
+        OP_LAMBDA_BRANCH: stage_lambda_shift[beat[17:16]] <= beat[3:0];
         OP_ENABLE: begin
           stage_branch_en <= beat[3:0];
           stage_adapt_en <= beat[7:4];
@@ -264,7 +266,7 @@
       cfg_coarse <= '0;
       cfg_int_delay <= '0;
       cfg_frac_delay <= '0;
-      cfg_lambda_shift <= 4'(LAMBDA_RESET);
+      cfg_lambda_shift <= {4{4'(LAMBDA_RESET)}};
       cfg_branch_en <= '0;
       cfg_adapt_en <= '0;
       cfg_energy_floor <= '0;
--- a/rtl/ntc_pkg.sv
+++ b/rtl/ntc_pkg.sv
@@ -25,6 +25,7 @@
   parameter logic [7:0] OP_FLOOR = 8'h05;
   parameter logic [7:0] OP_STATE = 8'h06;
   parameter logic [7:0] OP_COEF = 8'h07;
+  parameter logic [7:0] OP_LAMBDA_BRANCH = 8'h08;
   parameter int COARSE_MAX = 767;
   parameter int LAMBDA_RESET = 8;
 
--- a/rtl/ntc_rls.sv
+++ b/rtl/ntc_rls.sv
@@ -6,7 +6,7 @@
   input  logic                   flush,
   input  logic                   scan_en,
   output logic                   init_done,
-  input  logic [3:0]             cfg_lambda_shift,
+  input  logic [3:0][3:0]        cfg_lambda_shift,
   input  logic [15:0]            cfg_energy_floor,
   input  logic                   q_valid,
   input  logic [1:0]             q_branch,
@@ -373,7 +373,7 @@
   always_ff @(posedge next_clk) begin
     next_u <= q_u;
     next_e <= q_e;
-    next_shift <= cfg_lambda_shift;
+    next_shift <= cfg_lambda_shift[next_branch];
     next_floor <= cfg_energy_floor;
   end
 
