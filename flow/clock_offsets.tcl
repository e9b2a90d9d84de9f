# Scheduled offsets, as clock pin, offset in ps from the mean arrival of the
# unscheduled core_clk sinks, and reason. A macro is named by its core_clk
# pin and a register group by its gate's GCLK pin.
#
# The entries below are written by make offset-plan (flow/offset_plan.py)
# from the table that PLAN_SLACKS names, the slacks at the tree before any
# offset or repair, by the rule of the clocking document's section
# Scheduled offsets.
set offsets {}
lappend offsets {u_align.g_port\[0\].u_address_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -25, output setup +439, input hold +29, output hold +3"
lappend offsets {u_align.g_port\[0\].u_data_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +9, output setup +490, input hold +38, output hold -14"
lappend offsets {u_align.g_port\[1\].u_address_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +7, output setup +509, input hold +50, output hold -16"
lappend offsets {u_align.g_port\[1\].u_data_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +17, output setup +522, input hold +37, output hold -18"
lappend offsets {u_align.g_port\[2\].u_address_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -15, output setup +533, input hold +55, output hold -28"
lappend offsets {u_align.g_port\[3\].u_address_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -17, output setup +562, input hold +56, output hold -30"
lappend offsets {u_align.u_bank0.u_ram/clk} -40 \
    "balances input hold: input setup +439, output setup +190, input hold -14, output hold +212"
lappend offsets {u_align.u_bank1.u_ram/clk} -40 \
    "balances input hold: input setup +458, output setup +176, input hold -18, output hold +209"
lappend offsets {u_align.u_bank2.u_ram/clk} -40 \
    "balances input hold: input setup +495, output setup +237, input hold -28, output hold +192"
lappend offsets {u_align.u_bank3.u_ram/clk} -40 \
    "balances input hold: input setup +507, output setup +224, input hold -32, output hold +198"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +104, input hold +38, output hold +30"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -12, output setup +133, input hold +48, output hold -3"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -7, output setup +141, input hold +28, output hold +17"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -15, output setup +157, input hold +50, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +103, input hold +47, output hold +26"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -9, output setup +154, input hold +55, output hold +15"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -22, output setup +113, input hold +46, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -12, output setup +134, input hold +52, output hold +10"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -6, output setup +142, input hold +51, output hold +21"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +146, input hold +42, output hold +32"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +10, output setup +116, input hold +54, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -21, output setup +143, input hold +54, output hold +13"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -24, output setup +139, input hold +48, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -5, output setup +137, input hold +48, output hold +17"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -2, output setup +92, input hold +52, output hold +16"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +5, output setup +138, input hold +59, output hold +17"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +128, input hold +54, output hold +23"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -12, output setup +174, input hold +58, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -24, output setup +140, input hold +47, output hold +12"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +148, input hold +44, output hold +22"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -1, output setup +82, input hold +45, output hold +22"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +3, output setup +148, input hold +59, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -1, output setup +138, input hold +54, output hold +16"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +1, output setup +175, input hold +49, output hold +27"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -15, output setup +115, input hold +40, output hold +23"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +0, output setup +122, input hold +47, output hold +24"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +0, output setup +156, input hold +53, output hold +16"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -13, output setup +174, input hold +57, output hold +18"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +8, output setup +97, input hold +53, output hold +12"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +4, output setup +126, input hold +48, output hold +26"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +106, input hold +44, output hold +24"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -8, output setup +144, input hold +55, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +8, output setup +149, input hold +48, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup +14, output setup +152, input hold +51, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -3, output setup +102, input hold +53, output hold +23"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -11, output setup +112, input hold +58, output hold +24"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +139, input hold +48, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +5, output setup +136, input hold +31, output hold +30"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +144, input hold +32, output hold +25"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -1, output setup +159, input hold +35, output hold +29"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +3, output setup +117, input hold +41, output hold +28"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +3, output setup +143, input hold +40, output hold +24"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +137, input hold +42, output hold +21"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +155, input hold +37, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +144, input hold +40, output hold +20"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -3, output setup +165, input hold +40, output hold +18"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +7, output setup +97, input hold +49, output hold +22"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -12, output setup +143, input hold +43, output hold +19"
lappend offsets {u_coef.g_read\[1\].u_read_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +408, output setup +4, input hold +163, output hold +48"
lappend offsets {u_coef.g_store[0].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +358, output setup +415, input hold -2, output hold +184"
lappend offsets {u_coef.g_store[1].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +306, output setup +408, input hold -9, output hold +163"
lappend offsets {u_coef.g_store[2].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +388, output setup +415, input hold -17, output hold +161"
lappend offsets {u_coef.g_store[3].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +420, output setup +429, input hold -17, output hold +178"
lappend offsets {u_coef.u_lead_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +72, input hold +69, output hold +52"
lappend offsets {u_coef.u_pend_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +526, output setup -72, input hold -9, output hold +35"
lappend offsets {u_fh_fifo.u_regfile.u_ram/rclk} -30 \
    "balances input hold: input setup +155, output setup +379, input hold +6, output hold +166"
lappend offsets {u_lag_window.u_out_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +141, output setup +3, input hold -5, output hold +16"
lappend offsets {u_lane.g_snap\[8\].u_snap_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup -15, output setup +299, input hold +16, output hold -10"
lappend offsets {u_parser.u_cfg_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +218, output setup +7, input hold -4, output hold +16"
lappend offsets {u_parser.u_lead_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -19, output setup +149, input hold +22, output hold +65"
lappend offsets {u_parser.u_stage_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +12, output setup +224, input hold +25, output hold -9"
lappend offsets {u_parser.u_time_gate.u_gate/GCLK} -30 \
    "balances output setup: input setup +91, output setup +15, input hold +62, output hold +22"
lappend offsets {u_res_fifo0.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +271, no output setup, input hold -30, no output hold"
lappend offsets {u_res_fifo1.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +283, no output setup, input hold -23, no output hold"
lappend offsets {u_res_fifo2.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +284, no output setup, input hold -1, no output hold"
lappend offsets {u_res_fifo3.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +293, no output setup, input hold -3, no output hold"
lappend offsets {u_rls.g_bank[0].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +433, output setup +176, input hold -7, output hold +175"
lappend offsets {u_rls.g_bank[0].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +435, output setup +178, input hold -5, output hold +180"
lappend offsets {u_rls.g_bank\[0\].u_write_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -50, output setup +433, input hold +24, output hold +0"
lappend offsets {u_rls.g_bank[1].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +460, output setup +239, input hold -28, output hold +186"
lappend offsets {u_rls.g_bank[1].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +485, output setup +244, input hold -11, output hold +184"
lappend offsets {u_rls.g_bank\[1\].u_write_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -56, output setup +485, input hold +28, output hold -14"
lappend offsets {u_rls.u_back_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +492, output setup +2, input hold -1, output hold +30"
lappend offsets {u_rls.u_next_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +331, output setup -58, input hold +16, output hold +14"
lappend offsets {u_rls.u_reduce_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -38, output setup +52, input hold +33, output hold +15"
lappend offsets {u_rx_fifo0.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +371, output setup -95, input hold +5, output hold +165"
lappend offsets {u_rx_fifo1.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +320, output setup -59, input hold -21, output hold +184"
lappend offsets {u_rx_fifo2.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +238, output setup -21, input hold -0, output hold +183"
lappend offsets {u_rx_fifo3.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +336, output setup -13, input hold -1, output hold +192"
lappend offsets {u_snapshot.g_bank[0].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +447, output setup +407, input hold -31, output hold +179"
lappend offsets {u_snapshot.g_bank[1].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +449, output setup +411, input hold -33, output hold +178"
lappend offsets {u_snapshot.g_bank[2].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +410, output setup +430, input hold -18, output hold +168"
lappend offsets {u_snapshot.g_bank[3].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +352, output setup +415, input hold -4, output hold +172"
lappend offsets {u_snapshot.g_bank[4].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +370, output setup +429, input hold -17, output hold +169"
