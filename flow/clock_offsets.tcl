# Scheduled offsets, as clock pin, offset in ps from the mean arrival of the
# unscheduled core_clk sinks, and reason. A macro is named by its core_clk
# pin and a register group by its gate's GCLK pin.
#
# The entries below are written by make offset-plan (flow/offset_plan.py)
# from the table that PLAN_SLACKS names, the slacks at the tree before any
# offset or repair, by the rule of the clocking document's section
# Scheduled offsets.
set offsets {}
lappend offsets {u_align.u_bank0.u_ram/clk} -40 \
    "balances input hold: input setup +434, output setup +174, input hold -22, output hold +211"
lappend offsets {u_align.u_bank1.u_ram/clk} -40 \
    "balances input hold: input setup +440, output setup +170, input hold -10, output hold +200"
lappend offsets {u_align.u_bank2.u_ram/clk} -40 \
    "balances input hold: input setup +468, output setup +239, input hold -9, output hold +193"
lappend offsets {u_align.u_bank3.u_ram/clk} -40 \
    "balances input hold: input setup +486, output setup +244, input hold -6, output hold +190"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -35, output setup +139, input hold +33, output hold +23"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -44, output setup +161, input hold +38, output hold +12"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -58, output setup +133, input hold +36, output hold +24"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -59, output setup +138, input hold +40, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -51, output setup +143, input hold +39, output hold +29"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -66, output setup +80, input hold +37, output hold +25"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -44, output setup +170, input hold +39, output hold +17"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -46, output setup +163, input hold +39, output hold +12"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +149, input hold +35, output hold +18"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -59, output setup +132, input hold +33, output hold +26"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -48, output setup +140, input hold +36, output hold +20"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -56, output setup +139, input hold +36, output hold +26"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -44, output setup +169, input hold +36, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -45, output setup +158, input hold +40, output hold +13"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -56, output setup +149, input hold +38, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -61, output setup +142, input hold +42, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -50, output setup +154, input hold +44, output hold +25"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -60, output setup +140, input hold +44, output hold +26"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -45, output setup +160, input hold +44, output hold +14"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -42, output setup +162, input hold +40, output hold +11"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -53, output setup +147, input hold +40, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -60, output setup +109, input hold +42, output hold +17"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -48, output setup +147, input hold +42, output hold +18"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -67, output setup +143, input hold +43, output hold +26"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -45, output setup +146, input hold +41, output hold +13"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -44, output setup +155, input hold +40, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +133, input hold +36, output hold +16"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -57, output setup +100, input hold +44, output hold +25"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -49, output setup +158, input hold +40, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -68, output setup +129, input hold +36, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -44, output setup +151, input hold +39, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -47, output setup +125, input hold +40, output hold +12"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +137, input hold +38, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -58, output setup +100, input hold +38, output hold +29"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +148, input hold +36, output hold +28"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -56, output setup +133, input hold +35, output hold +13"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -43, output setup +144, input hold +42, output hold +20"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -43, output setup +123, input hold +36, output hold +12"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +120, input hold +36, output hold +12"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -59, output setup +116, input hold +45, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -48, output setup +120, input hold +42, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -62, output setup +117, input hold +44, output hold +12"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -33, output setup +129, input hold +37, output hold +24"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -50, output setup +126, input hold +41, output hold +14"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -54, output setup +118, input hold +36, output hold +13"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -58, output setup +118, input hold +42, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -53, output setup +138, input hold +44, output hold +21"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -55, output setup +124, input hold +39, output hold +21"
lappend offsets {u_coef.g_store[0].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +331, output setup +337, input hold -5, output hold +208"
lappend offsets {u_coef.g_store[1].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +370, output setup +339, input hold -7, output hold +200"
lappend offsets {u_coef.g_store[2].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +387, output setup +368, input hold -12, output hold +188"
lappend offsets {u_coef.g_store[3].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +386, output setup +373, input hold -13, output hold +184"
lappend offsets {u_coef.u_pend_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +475, output setup -131, input hold +5, output hold +40"
lappend offsets {u_fh_fifo.u_regfile.u_ram/rclk} -40 \
    "balances input hold: input setup +158, output setup +321, input hold -19, output hold +189"
lappend offsets {u_parser.u_cfg_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +134, output setup -64, input hold +14, output hold +16"
lappend offsets {u_res_fifo0.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +272, no output setup, input hold -6, no output hold"
lappend offsets {u_res_fifo1.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +279, no output setup, input hold -6, no output hold"
lappend offsets {u_res_fifo2.u_regfile.u_ram/wclk} -20 \
    "balances input hold: input setup +266, no output setup, input hold +11, no output hold"
lappend offsets {u_res_fifo3.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +261, no output setup, input hold -12, no output hold"
lappend offsets {u_rls.g_bank[0].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +482, output setup +70, input hold -11, output hold +183"
lappend offsets {u_rls.g_bank[0].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +480, output setup +73, input hold -12, output hold +182"
lappend offsets {u_rls.g_bank[1].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +458, output setup +128, input hold -7, output hold +186"
lappend offsets {u_rls.g_bank[1].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +457, output setup +130, input hold -14, output hold +188"
lappend offsets {u_rls.g_gs\[1\].u_term_gate.u_gate/GCLK} +20 \
    "balances output hold: input setup +21, output setup +276, input hold +84, output hold +12"
lappend offsets {u_rls.g_gs\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +15, output setup +282, input hold +77, output hold +37"
lappend offsets {u_rls.g_gs\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +13, output setup +299, input hold +77, output hold +32"
lappend offsets {u_rls.g_gs\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +19, output setup +297, input hold +82, output hold +40"
lappend offsets {u_rls.u_gq_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -45, output setup +309, input hold +33, output hold +30"
lappend offsets {u_rls.u_mid_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +531, output setup -84, input hold +4, output hold +16"
lappend offsets {u_rls.u_reciprocal_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -12, output setup +79, input hold +49, output hold +10"
lappend offsets {u_rx_fifo0.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +381, output setup -103, input hold +5, output hold +222"
lappend offsets {u_rx_fifo1.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +389, output setup -82, input hold +3, output hold +216"
lappend offsets {u_rx_fifo2.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +360, output setup -81, input hold +6, output hold +180"
lappend offsets {u_rx_fifo3.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +250, output setup -91, input hold +3, output hold +181"
lappend offsets {u_snapshot.g_bank[0].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +375, output setup +415, input hold -18, output hold +175"
lappend offsets {u_snapshot.g_bank[1].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +371, output setup +417, input hold -14, output hold +177"
lappend offsets {u_snapshot.g_bank[2].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +370, output setup +424, input hold -13, output hold +171"
lappend offsets {u_snapshot.g_bank[3].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +378, output setup +427, input hold -11, output hold +175"
lappend offsets {u_snapshot.g_bank[4].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +380, output setup +425, input hold -16, output hold +179"
