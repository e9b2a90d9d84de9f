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
    "balances input hold: input setup +452, output setup +177, input hold -14, output hold +210"
lappend offsets {u_align.u_bank1.u_ram/clk} -40 \
    "balances input hold: input setup +467, output setup +178, input hold -15, output hold +207"
lappend offsets {u_align.u_bank2.u_ram/clk} -40 \
    "balances input hold: input setup +482, output setup +251, input hold -11, output hold +182"
lappend offsets {u_align.u_bank3.u_ram/clk} -40 \
    "balances input hold: input setup +479, output setup +254, input hold -14, output hold +185"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -31, output setup +149, input hold +26, output hold +17"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +141, input hold +29, output hold +13"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -33, output setup +178, input hold +26, output hold +20"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -33, output setup +161, input hold +29, output hold +18"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -26, output setup +175, input hold +20, output hold +15"
lappend offsets {u_coef.g_branch\[0\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -28, output setup +140, input hold +25, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +151, input hold +28, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -26, output setup +148, input hold +19, output hold +12"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -40, output setup +181, input hold +28, output hold +17"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -41, output setup +152, input hold +18, output hold +28"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -26, output setup +171, input hold +23, output hold +22"
lappend offsets {u_coef.g_branch\[0\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -27, output setup +141, input hold +27, output hold +23"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -31, output setup +135, input hold +30, output hold +28"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -25, output setup +108, input hold +30, output hold +16"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +172, input hold +31, output hold +18"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +153, input hold +33, output hold +21"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +160, input hold +27, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -28, output setup +144, input hold +32, output hold +23"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -41, output setup +148, input hold +35, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -24, output setup +106, input hold +30, output hold +18"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -38, output setup +185, input hold +29, output hold +20"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -35, output setup +144, input hold +35, output hold +18"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -28, output setup +168, input hold +27, output hold +26"
lappend offsets {u_coef.g_branch\[1\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +143, input hold +33, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -40, output setup +153, input hold +37, output hold +19"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -23, output setup +155, input hold +26, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -47, output setup +134, input hold +34, output hold +20"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -36, output setup +155, input hold +34, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -28, output setup +162, input hold +30, output hold +23"
lappend offsets {u_coef.g_branch\[2\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -24, output setup +139, input hold +32, output hold +25"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -34, output setup +162, input hold +39, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -25, output setup +162, input hold +28, output hold +15"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -38, output setup +134, input hold +31, output hold +14"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -37, output setup +155, input hold +35, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +154, input hold +28, output hold +22"
lappend offsets {u_coef.g_branch\[2\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -27, output setup +129, input hold +36, output hold +17"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -32, output setup +143, input hold +34, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[1\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -19, output setup +149, input hold +21, output hold +17"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[2\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -30, output setup +149, input hold +24, output hold +26"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +165, input hold +36, output hold +22"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -26, output setup +141, input hold +32, output hold +26"
lappend offsets {u_coef.g_branch\[3\].g_copy\[0\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -29, output setup +131, input hold +32, output hold +23"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[0\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -33, output setup +143, input hold +36, output hold +11"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[1\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -22, output setup +152, input hold +23, output hold +17"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[2\].u_term_gate.u_gate/GCLK} +30 \
    "balances input setup: input setup -40, output setup +156, input hold +23, output hold +19"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[3\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -39, output setup +166, input hold +37, output hold +22"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[4\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -27, output setup +147, input hold +27, output hold +25"
lappend offsets {u_coef.g_branch\[3\].g_copy\[1\].g_term\[5\].u_term_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -35, output setup +150, input hold +40, output hold +18"
lappend offsets {u_coef.g_store[0].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +391, output setup +301, input hold -21, output hold +202"
lappend offsets {u_coef.g_store[1].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +392, output setup +357, input hold -4, output hold +190"
lappend offsets {u_coef.g_store[2].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +384, output setup +322, input hold -17, output hold +189"
lappend offsets {u_coef.g_store[3].u_store.u_ram/clk} -40 \
    "balances input hold: input setup +426, output setup +333, input hold -12, output hold +188"
lappend offsets {u_coef.u_pend_gate.u_gate/GCLK} -40 \
    "balances output setup: input setup +441, output setup -22, input hold +0, output hold +44"
lappend offsets {u_fh_fifo.u_regfile.u_ram/rclk} -40 \
    "balances input hold: input setup +172, output setup +307, input hold -14, output hold +187"
lappend offsets {u_res_fifo0.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +287, no output setup, input hold -16, no output hold"
lappend offsets {u_res_fifo1.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +291, no output setup, input hold -12, no output hold"
lappend offsets {u_res_fifo2.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +311, no output setup, input hold -21, no output hold"
lappend offsets {u_res_fifo3.u_regfile.u_ram/wclk} -40 \
    "balances input hold: input setup +261, no output setup, input hold -23, no output hold"
lappend offsets {u_rls.g_bank[0].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +445, output setup +98, input hold -25, output hold +180"
lappend offsets {u_rls.g_bank[0].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +456, output setup +114, input hold -18, output hold +189"
lappend offsets {u_rls.g_bank[1].u_copy0.u_ram/clk} -40 \
    "balances input hold: input setup +453, output setup +174, input hold -18, output hold +185"
lappend offsets {u_rls.g_bank[1].u_copy1.u_ram/clk} -40 \
    "balances input hold: input setup +446, output setup +184, input hold -11, output hold +180"
lappend offsets {u_rls.u_gq_gate.u_gate/GCLK} +40 \
    "balances input setup: input setup -32, output setup +262, input hold +32, output hold +47"
lappend offsets {u_rls.u_next_gate.u_gate/GCLK} -20 \
    "balances output setup: input setup +286, output setup -70, input hold +1, output hold +13"
lappend offsets {u_rx_fifo0.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +344, output setup -57, input hold -9, output hold +183"
lappend offsets {u_rx_fifo1.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +307, output setup -44, input hold -2, output hold +180"
lappend offsets {u_rx_fifo2.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +322, output setup -21, input hold -14, output hold +189"
lappend offsets {u_rx_fifo3.u_regfile.u_ram/rclk} -40 \
    "balances output setup and input hold: input setup +251, output setup -12, input hold -12, output hold +188"
lappend offsets {u_snapshot.g_bank[0].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +426, output setup +412, input hold -32, output hold +166"
lappend offsets {u_snapshot.g_bank[1].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +301, output setup +424, input hold -23, output hold +170"
lappend offsets {u_snapshot.g_bank[2].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +300, output setup +425, input hold -22, output hold +169"
lappend offsets {u_snapshot.g_bank[3].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +350, output setup +416, input hold -29, output hold +161"
lappend offsets {u_snapshot.g_bank[4].u_bank.u_ram/clk} -40 \
    "balances input hold: input setup +320, output setup +420, input hold -34, output hold +161"
