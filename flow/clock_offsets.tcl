# Scheduled offsets, as clock pin, offset in ps from the mean arrival of the
# unscheduled core_clk sinks, and reason. A macro is named by its core_clk
# pin and a register group by its gate's GCLK pin.
#
# The entries below are written by make offset-plan (flow/offset_plan.py)
# from runs/skew-01/tree-slacks.tsv, the slacks at the tree of run skew-01
# before any offset or repair, by the rule of the clocking document's
# section Scheduled offsets.
set offsets {}
lappend offsets {u_align.u_bank0.u_ram/clk} -40 \
    "balances input hold: input setup +424, output setup +195, input hold -13, output hold +227"
lappend offsets {u_align.u_bank1.u_ram/clk} -40 \
    "balances input hold: input setup +445, output setup +198, input hold -9, output hold +223"
lappend offsets {u_align.u_bank2.u_ram/clk} -40 \
    "balances input hold: input setup +480, output setup +264, input hold -18, output hold +202"
lappend offsets {u_align.u_bank3.u_ram/clk} -40 \
    "balances input hold: input setup +483, output setup +273, input hold -10, output hold +202"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -19, output setup +181, input hold +42, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -29, output setup +152, input hold +37, output hold +19"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -8, output setup +150, input hold +51, output hold +12"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +14, output setup +193, input hold +44, output hold +21"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -13, output setup +137, input hold +48, output hold +17"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -14, output setup +174, input hold +53, output hold +14"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -28, output setup +157, input hold +20, output hold +20"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -30, output setup +142, input hold +24, output hold +18"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -6, output setup +152, input hold +52, output hold +16"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +14, output setup +186, input hold +44, output hold +23"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -16, output setup +132, input hold +52, output hold +11"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -16, output setup +173, input hold +52, output hold +14"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -22, output setup +144, input hold +35, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup -33, output setup +147, input hold +16, output hold +22"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -5, output setup +185, input hold +50, output hold +14"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +18, output setup +193, input hold +45, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -17, output setup +166, input hold +52, output hold +12"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +6, output setup +156, input hold +46, output hold +24"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +118, input hold +30, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup -33, output setup +150, input hold +18, output hold +19"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +8, output setup +170, input hold +37, output hold +25"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -17, output setup +173, input hold +52, output hold +11"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -14, output setup +164, input hold +52, output hold +11"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -10, output setup +146, input hold +26, output hold +28"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -27, output setup +149, input hold +26, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -6, output setup +170, input hold +44, output hold +16"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +5, output setup +188, input hold +45, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -15, output setup +165, input hold +50, output hold +16"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -12, output setup +177, input hold +51, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +141, input hold +26, output hold +24"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +147, input hold +27, output hold +23"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -6, output setup +176, input hold +44, output hold +16"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +16, output setup +182, input hold +46, output hold +24"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -16, output setup +164, input hold +51, output hold +17"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup and output hold: input setup -14, output setup +164, input hold +51, output hold +15"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -28, output setup +144, input hold +29, output hold +21"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +7, output setup +170, input hold +42, output hold +25"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +17, output setup +200, input hold +46, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -12, output setup +176, input hold +42, output hold +16"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -14, output setup +176, input hold +44, output hold +14"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -30, output setup +145, input hold +30, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +0, output setup +175, input hold +40, output hold +20"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup +13, output setup +195, input hold +44, output hold +21"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -15, output setup +183, input hold +45, output hold +12"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -13, output setup +179, input hold +43, output hold +10"
lappend offsets {u_coef.g_store[0].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +342, output setup +336, input hold -5, output hold +191"
lappend offsets {u_coef.g_store[1].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +344, output setup +357, input hold -8, output hold +183"
lappend offsets {u_coef.g_store[2].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +432, output setup +360, input hold -17, output hold +182"
lappend offsets {u_coef.g_store[3].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +446, output setup +374, input hold -17, output hold +180"
lappend offsets {u_coef.u_pend_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +456, output setup -14, input hold +1, output hold +46"
lappend offsets {u_fh_fifo.u_regfile.u_ram/rclk} -40 \
    "balances input hold: input setup +197, output setup +314, input hold -9, output hold +192"
lappend offsets {u_res_fifo0.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +317, no output setup, input hold -11, no output hold"
lappend offsets {u_res_fifo1.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +311, no output setup, input hold -7, no output hold"
lappend offsets {u_res_fifo2.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +331, no output setup, input hold -18, no output hold"
lappend offsets {u_res_fifo3.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +257, no output setup, input hold -18, no output hold"
lappend offsets {u_rls.g_bank\[0\].g_acc\[0\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +6, output setup +61, input hold +47, output hold +33"
lappend offsets {u_rls.g_bank\[0\].g_acc\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -6, output setup +76, input hold +50, output hold +35"
lappend offsets {u_rls.g_bank\[0\].g_acc\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -9, output setup +74, input hold +50, output hold +31"
lappend offsets {u_rls.g_bank\[0\].g_acc\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -8, output setup +75, input hold +50, output hold +31"
lappend offsets {u_rls.g_bank\[0\].g_acc\[4\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +1, output setup +54, input hold +48, output hold +41"
lappend offsets {u_rls.g_bank\[0\].g_acc\[5\].u_term_gate.u_gate/GCLK} +20 \
    "balances input setup: input setup +4, output setup +62, input hold +43, output hold +34"
lappend offsets {u_rls.g_bank[0].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +460, output setup +71, input hold -19, output hold +184"
lappend offsets {u_rls.g_bank[0].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +476, output setup +82, input hold -18, output hold +187"
lappend offsets {u_rls.g_bank[1].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +476, output setup +153, input hold -18, output hold +184"
lappend offsets {u_rls.g_bank[1].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +474, output setup +152, input hold -15, output hold +184"
lappend offsets {u_rls.u_back_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +523, output setup +16, input hold +17, output hold +33"
lappend offsets {u_rls.u_gq_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -19, output setup +317, input hold +53, output hold +34"
lappend offsets {u_rls.u_mid_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +521, output setup +3, input hold +16, output hold +15"
lappend offsets {u_rls.u_reciprocal_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup +2, output setup +80, input hold +44, output hold +14"
lappend offsets {u_rx_fifo0.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +367, output setup -95, input hold -12, output hold +227"
lappend offsets {u_rx_fifo1.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +374, output setup -56, input hold +2, output hold +217"
lappend offsets {u_rx_fifo2.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +286, output setup -39, input hold -9, output hold +192"
lappend offsets {u_rx_fifo3.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +233, output setup -55, input hold -1, output hold +199"
lappend offsets {u_snapshot.g_bank[0].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +386, output setup +428, input hold -11, output hold +169"
lappend offsets {u_snapshot.g_bank[1].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +390, output setup +424, input hold -14, output hold +167"
lappend offsets {u_snapshot.g_bank[2].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +391, output setup +423, input hold -18, output hold +165"
lappend offsets {u_snapshot.g_bank[3].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +337, output setup +435, input hold -15, output hold +168"
lappend offsets {u_snapshot.g_bank[4].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +388, output setup +440, input hold -21, output hold +166"
