# Scheduled offsets, as clock pin, offset in ps from the mean arrival of the
# unscheduled core_clk sinks, and reason. A macro is named by its core_clk
# pin and a register group by its gate's GCLK pin.
#
# The entries below are written by make offset-plan (flow/offset_plan.py)
# from the table that PLAN_SLACKS names, the slacks at the tree before any
# offset or repair, by the rule of the clocking document's section
# Scheduled offsets.
set offsets {}
lappend offsets {u_align.g_port\[0\].u_data_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +8, output setup +490, input hold +46, output hold -17"
lappend offsets {u_align.g_port\[1\].u_data_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +15, output setup +532, input hold +45, output hold -17"
lappend offsets {u_align.u_bank0.u_ram/clk} -40 \
    "balances input hold: input setup +420, output setup +188, input hold -17, output hold +215"
lappend offsets {u_align.u_bank1.u_ram/clk} -40 \
    "balances input hold: input setup +486, output setup +187, input hold -19, output hold +209"
lappend offsets {u_align.u_bank2.u_ram/clk} -40 \
    "balances input hold: input setup +508, output setup +262, input hold -23, output hold +192"
lappend offsets {u_align.u_bank3.u_ram/clk} -40 \
    "balances input hold: input setup +504, output setup +254, input hold -25, output hold +195"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -15, output setup +128, input hold +37, output hold +23"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +5, output setup +178, input hold +43, output hold +14"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -10, output setup +144, input hold +43, output hold +24"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +176, input hold +45, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -2, output setup +122, input hold +48, output hold +28"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -17, output setup +119, input hold +45, output hold +29"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -23, output setup +130, input hold +38, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -16, output setup +169, input hold +42, output hold +20"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -13, output setup +122, input hold +43, output hold +21"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +159, input hold +41, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -1, output setup +125, input hold +48, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +115, input hold +48, output hold +14"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -23, output setup +158, input hold +34, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -0, output setup +174, input hold +40, output hold +16"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +145, input hold +45, output hold +15"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +166, input hold +36, output hold +23"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -2, output setup +153, input hold +57, output hold +22"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -16, output setup +153, input hold +41, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +160, input hold +40, output hold +12"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +3, output setup +173, input hold +41, output hold +24"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +151, input hold +42, output hold +18"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +2, output setup +174, input hold +37, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -2, output setup +157, input hold +52, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -17, output setup +150, input hold +39, output hold +21"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +132, input hold +36, output hold +19"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +4, output setup +163, input hold +45, output hold +24"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -10, output setup +136, input hold +43, output hold +19"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +3, output setup +165, input hold +45, output hold +29"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -2, output setup +142, input hold +51, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +142, input hold +48, output hold +30"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -17, output setup +135, input hold +34, output hold +27"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +0, output setup +159, input hold +44, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -22, output setup +147, input hold +51, output hold +23"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +4, output setup +174, input hold +44, output hold +17"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -1, output setup +104, input hold +46, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -17, output setup +124, input hold +48, output hold +28"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -25, output setup +149, input hold +37, output hold +20"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +5, output setup +185, input hold +45, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -11, output setup +141, input hold +46, output hold +27"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +4, output setup +170, input hold +44, output hold +20"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -4, output setup +106, input hold +48, output hold +25"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -18, output setup +145, input hold +50, output hold +17"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -24, output setup +147, input hold +38, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +183, input hold +45, output hold +21"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -9, output setup +140, input hold +43, output hold +25"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +5, output setup +164, input hold +42, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -3, output setup +114, input hold +51, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -18, output setup +147, input hold +50, output hold +16"
lappend offsets {u_coef.g_store[0].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +392, output setup +406, input hold -12, output hold +178"
lappend offsets {u_coef.g_store[1].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +343, output setup +410, input hold -12, output hold +164"
lappend offsets {u_coef.g_store[2].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +393, output setup +426, input hold -12, output hold +171"
lappend offsets {u_coef.g_store[3].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +389, output setup +434, input hold -17, output hold +174"
lappend offsets {u_coef.u_lead_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -19, output setup +70, input hold +64, output hold +60"
lappend offsets {u_coef.u_pend_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +530, output setup -46, input hold +14, output hold +34"
lappend offsets {u_coef.u_set_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +79, output setup -39, input hold +59, output hold +67"
lappend offsets {u_fh_fifo.u_regfile.u_ram/rclk} -40 \
    "balances input hold: input setup +206, output setup +352, input hold +2, output hold +170"
lappend offsets {u_lag_window.u_out_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +105, output setup +0, input hold +5, output hold +14"
lappend offsets {u_res_fifo0.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +260, no output setup, input hold -7, no output hold"
lappend offsets {u_res_fifo1.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +262, no output setup, input hold -6, no output hold"
lappend offsets {u_res_fifo2.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +276, no output setup, input hold -4, no output hold"
lappend offsets {u_res_fifo3.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +292, no output setup, input hold -20, no output hold"
lappend offsets {u_rls.g_bank\[0\].g_acc\[1\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +6, output setup +60, input hold +64, output hold +34"
lappend offsets {u_rls.g_bank\[0\].g_acc\[4\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +9, output setup +50, input hold +62, output hold +31"
lappend offsets {u_rls.g_bank[0].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +445, output setup +136, input hold -11, output hold +194"
lappend offsets {u_rls.g_bank[0].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +448, output setup +137, input hold -15, output hold +193"
lappend offsets {u_rls.g_bank\[0\].u_part_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -36, output setup +62, input hold +38, output hold +36"
lappend offsets {u_rls.g_bank\[0\].u_write_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -23, output setup +445, input hold +40, output hold -14"
lappend offsets {u_rls.g_bank\[1\].g_acc\[0\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +4, output setup +54, input hold +62, output hold +33"
lappend offsets {u_rls.g_bank\[1\].g_stage\[4\].u_narrow_gate.u_gate/GCLK} -20 \
    "balances input hold: input setup +43, output setup -33, input hold +8, output hold +55"
lappend offsets {u_rls.g_bank[1].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +480, output setup +215, input hold -23, output hold +179"
lappend offsets {u_rls.g_bank[1].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +490, output setup +215, input hold -27, output hold +180"
lappend offsets {u_rls.g_bank\[1\].u_write_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -11, output setup +480, input hold +38, output hold -23"
lappend offsets {u_rls.g_gain\[0\].u_cycle_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -5, output setup +304, input hold +63, output hold +19"
lappend offsets {u_rls.g_gain\[1\].u_cycle_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -4, output setup +283, input hold +64, output hold +16"
lappend offsets {u_rls.g_gs\[5\].u_term_gate.u_gate/GCLK} +20 \
    "balances output hold: input setup +42, output setup +323, input hold +69, output hold +12"
lappend offsets {u_rls.u_token_gate.u_gate/GCLK} -30 \
    "balances output setup: input setup +240, output setup -11, input hold +15, output hold +20"
lappend offsets {u_rx_fifo0.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +383, output setup -86, input hold -2, output hold +192"
lappend offsets {u_rx_fifo1.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +350, output setup -34, input hold -8, output hold +185"
lappend offsets {u_rx_fifo2.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +253, output setup -18, input hold -13, output hold +194"
lappend offsets {u_rx_fifo3.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +338, output setup -11, input hold +5, output hold +192"
lappend offsets {u_snapshot.g_bank[0].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +433, output setup +416, input hold -17, output hold +172"
lappend offsets {u_snapshot.g_bank[1].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +434, output setup +417, input hold -15, output hold +170"
lappend offsets {u_snapshot.g_bank[2].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +440, output setup +406, input hold -25, output hold +174"
lappend offsets {u_snapshot.g_bank[3].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +356, output setup +424, input hold -27, output hold +178"
lappend offsets {u_snapshot.g_bank[4].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +400, output setup +428, input hold -32, output hold +176"
