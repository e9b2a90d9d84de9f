This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-15, commit 1737fca.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (325.4 ps at SS, 193.7 ps at FF).
A register group is named by its gate's GCLK pin and read as the mean arrival of its registers.
Every offset must lie within 100 ps of that mean at each corner, and within 15 ps of its scheduled value at SS, and a group's registers within 60 ps of each other at SS.

.. list-table::
   :header-rows: 1

   * - sink
     - scheduled (ps)
     - SS arrival (ps)
     - SS offset (ps)
     - SS error (ps)
     - SS group spread (ps)
     - FF arrival (ps)
     - FF offset (ps)
     - reason
   * - u_align.g_port[0].u_data_gate.u_gate/GCLK
     - +40.0
     - 359.8
     - +34.4
     - -5.6
     - 0.8
     - 209.5
     - +15.8
     - balances input setup: input setup +8, output setup +490, input hold +46, output hold -17
   * - u_align.g_port[1].u_data_gate.u_gate/GCLK
     - +40.0
     - 360.4
     - +35.0
     - -5.0
     - 1.1
     - 209.8
     - +16.1
     - balances input setup: input setup +15, output setup +532, input hold +45, output hold -17
   * - u_align.u_bank0.u_ram/clk
     - -40.0
     - 282.1
     - -43.2
     - -3.2
     - -
     - 164.3
     - -29.4
     - balances input hold: input setup +420, output setup +188, input hold -17, output hold +215
   * - u_align.u_bank1.u_ram/clk
     - -40.0
     - 282.2
     - -43.2
     - -3.2
     - -
     - 164.5
     - -29.2
     - balances input hold: input setup +486, output setup +187, input hold -19, output hold +209
   * - u_align.u_bank2.u_ram/clk
     - -40.0
     - 283.0
     - -42.3
     - -2.3
     - -
     - 165.4
     - -28.3
     - balances input hold: input setup +508, output setup +262, input hold -23, output hold +192
   * - u_align.u_bank3.u_ram/clk
     - -40.0
     - 286.7
     - -38.6
     - +1.4
     - -
     - 168.2
     - -25.5
     - balances input hold: input setup +504, output setup +254, input hold -25, output hold +195
   * - u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.2
     - +36.8
     - -3.2
     - 4.1
     - 212.9
     - +19.2
     - balances input setup: input setup -15, output setup +128, input hold +37, output hold +23
   * - u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.9
     - +36.5
     - -3.5
     - 3.6
     - 213.1
     - +19.4
     - balances input setup: input setup +5, output setup +178, input hold +43, output hold +14
   * - u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.8
     - +41.5
     - +1.5
     - 2.3
     - 213.8
     - +20.1
     - balances input setup: input setup -10, output setup +144, input hold +43, output hold +24
   * - u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 364.0
     - +38.6
     - -1.4
     - 2.1
     - 214.0
     - +20.3
     - balances input setup: input setup +2, output setup +176, input hold +45, output hold +22
   * - u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.2
     - +35.8
     - -4.2
     - 3.0
     - 212.6
     - +18.9
     - balances input setup: input setup -2, output setup +122, input hold +48, output hold +28
   * - u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.3
     - +35.0
     - -5.0
     - 3.6
     - 212.1
     - +18.4
     - balances input setup: input setup -17, output setup +119, input hold +45, output hold +29
   * - u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.6
     - +35.2
     - -4.8
     - 5.1
     - 211.8
     - +18.2
     - balances input setup: input setup -23, output setup +130, input hold +38, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.9
     - +35.5
     - -4.5
     - 3.1
     - 212.7
     - +19.0
     - balances input setup: input setup -16, output setup +169, input hold +42, output hold +20
   * - u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.8
     - +35.4
     - -4.6
     - 5.3
     - 212.2
     - +18.6
     - balances input setup: input setup -13, output setup +122, input hold +43, output hold +21
   * - u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 365.0
     - +39.6
     - -0.4
     - 3.7
     - 214.5
     - +20.8
     - balances input setup: input setup +6, output setup +159, input hold +41, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.0
     - +40.6
     - +0.6
     - 2.5
     - 213.8
     - +20.1
     - balances input setup: input setup -1, output setup +125, input hold +48, output hold +16
   * - u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.4
     - +35.1
     - -4.9
     - 1.9
     - 212.3
     - +18.6
     - balances input setup: input setup -18, output setup +115, input hold +48, output hold +14
   * - u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.8
     - +37.4
     - -2.6
     - 6.3
     - 214.0
     - +20.3
     - balances input setup: input setup -23, output setup +158, input hold +34, output hold +21
   * - u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.7
     - +36.3
     - -3.7
     - 2.6
     - 213.4
     - +19.7
     - balances input setup: input setup -0, output setup +174, input hold +40, output hold +16
   * - u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.0
     - +34.6
     - -5.4
     - 2.8
     - 211.9
     - +18.2
     - balances input setup: input setup -14, output setup +145, input hold +45, output hold +15
   * - u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.7
     - +37.4
     - -2.6
     - 1.9
     - 213.5
     - +19.8
     - balances input setup: input setup +2, output setup +166, input hold +36, output hold +23
   * - u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.3
     - +36.9
     - -3.1
     - 2.4
     - 212.4
     - +18.7
     - balances input setup: input setup -2, output setup +153, input hold +57, output hold +22
   * - u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.0
     - +33.7
     - -6.3
     - 1.8
     - 211.5
     - +17.8
     - balances input setup: input setup -16, output setup +153, input hold +41, output hold +21
   * - u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 364.8
     - +39.4
     - -0.6
     - 4.3
     - 214.6
     - +20.9
     - balances input setup: input setup -18, output setup +160, input hold +40, output hold +12
   * - u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.6
     - +35.2
     - -4.8
     - 5.4
     - 212.1
     - +18.4
     - balances input setup: input setup +3, output setup +173, input hold +41, output hold +24
   * - u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 365.0
     - +39.6
     - -0.4
     - 3.6
     - 213.0
     - +19.3
     - balances input setup: input setup -14, output setup +151, input hold +42, output hold +18
   * - u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.7
     - +37.3
     - -2.7
     - 2.0
     - 213.2
     - +19.5
     - balances input setup: input setup +2, output setup +174, input hold +37, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 363.0
     - +37.6
     - -2.4
     - 2.1
     - 212.1
     - +18.5
     - balances input setup: input setup -2, output setup +157, input hold +52, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 364.9
     - +39.5
     - -0.5
     - 5.8
     - 212.8
     - +19.2
     - balances input setup: input setup -17, output setup +150, input hold +39, output hold +21
   * - u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.7
     - +37.4
     - -2.6
     - 3.5
     - 213.2
     - +19.5
     - balances input setup: input setup -18, output setup +132, input hold +36, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.6
     - +36.3
     - -3.7
     - 2.2
     - 213.4
     - +19.8
     - balances input setup: input setup +4, output setup +163, input hold +45, output hold +24
   * - u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 367.1
     - +41.7
     - +1.7
     - 4.9
     - 214.1
     - +20.4
     - balances input setup: input setup -10, output setup +136, input hold +43, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.1
     - +36.7
     - -3.3
     - 3.0
     - 212.8
     - +19.1
     - balances input setup: input setup +3, output setup +165, input hold +45, output hold +29
   * - u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.5
     - +35.2
     - -4.8
     - 2.5
     - 212.3
     - +18.6
     - balances input setup and output hold: input setup -2, output setup +142, input hold +51, output hold +14
   * - u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 367.3
     - +42.0
     - +2.0
     - 2.4
     - 214.4
     - +20.7
     - balances input setup: input setup -18, output setup +142, input hold +48, output hold +30
   * - u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 363.4
     - +38.0
     - -2.0
     - 5.0
     - 214.3
     - +20.6
     - balances input setup: input setup -17, output setup +135, input hold +34, output hold +27
   * - u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 369.3
     - +43.9
     - +3.9
     - 2.4
     - 222.8
     - +29.1
     - balances input setup: input setup +0, output setup +159, input hold +44, output hold +14
   * - u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 367.5
     - +42.1
     - +2.1
     - 3.0
     - 217.4
     - +23.7
     - balances input setup: input setup -22, output setup +147, input hold +51, output hold +23
   * - u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.9
     - +34.5
     - -5.5
     - 5.8
     - 211.5
     - +17.9
     - balances input setup: input setup +4, output setup +174, input hold +44, output hold +17
   * - u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 365.7
     - +40.3
     - +0.3
     - 3.4
     - 213.6
     - +19.9
     - balances input setup: input setup -1, output setup +104, input hold +46, output hold +22
   * - u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.5
     - +34.1
     - -5.9
     - 4.5
     - 212.1
     - +18.5
     - balances input setup: input setup -17, output setup +124, input hold +48, output hold +28
   * - u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 369.5
     - +44.2
     - +4.2
     - 4.6
     - 222.2
     - +28.5
     - balances input setup: input setup -25, output setup +149, input hold +37, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 365.5
     - +40.1
     - +0.1
     - 4.7
     - 221.2
     - +27.5
     - balances input setup: input setup +5, output setup +185, input hold +45, output hold +16
   * - u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.0
     - +40.7
     - +0.7
     - 3.0
     - 213.5
     - +19.8
     - balances input setup: input setup -11, output setup +141, input hold +46, output hold +27
   * - u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 364.8
     - +39.4
     - -0.6
     - 3.8
     - 214.4
     - +20.7
     - balances input setup: input setup +4, output setup +170, input hold +44, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.0
     - +40.6
     - +0.6
     - 2.8
     - 220.5
     - +26.8
     - balances input setup: input setup -4, output setup +106, input hold +48, output hold +25
   * - u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 368.0
     - +42.6
     - +2.6
     - 2.8
     - 221.7
     - +28.0
     - balances input setup: input setup -18, output setup +145, input hold +50, output hold +17
   * - u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 365.4
     - +40.1
     - +0.1
     - 11.0
     - 214.8
     - +21.1
     - balances input setup: input setup -24, output setup +147, input hold +38, output hold +16
   * - u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 369.8
     - +44.5
     - +4.5
     - 2.3
     - 222.8
     - +29.1
     - balances input setup: input setup +6, output setup +183, input hold +45, output hold +21
   * - u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.2
     - +40.9
     - +0.9
     - 3.4
     - 213.8
     - +20.1
     - balances input setup: input setup -9, output setup +140, input hold +43, output hold +25
   * - u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 368.3
     - +43.0
     - +3.0
     - 5.4
     - 222.8
     - +29.1
     - balances input setup: input setup +5, output setup +164, input hold +42, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.1
     - +40.7
     - +0.7
     - 2.8
     - 220.5
     - +26.8
     - balances input setup and output hold: input setup -3, output setup +114, input hold +51, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 366.4
     - +41.0
     - +1.0
     - 3.7
     - 220.8
     - +27.1
     - balances input setup and output hold: input setup -18, output setup +147, input hold +50, output hold +16
   * - u_coef.g_store[0].u_store.u_ram/clk
     - -40.0
     - 283.8
     - -41.6
     - -1.6
     - -
     - 162.3
     - -31.4
     - balances input hold: input setup +392, output setup +406, input hold -12, output hold +178
   * - u_coef.g_store[1].u_store.u_ram/clk
     - -40.0
     - 287.5
     - -37.9
     - +2.1
     - -
     - 167.0
     - -26.7
     - balances input hold: input setup +343, output setup +410, input hold -12, output hold +164
   * - u_coef.g_store[2].u_store.u_ram/clk
     - -40.0
     - 286.4
     - -38.9
     - +1.1
     - -
     - 164.6
     - -29.1
     - balances input hold: input setup +393, output setup +426, input hold -12, output hold +171
   * - u_coef.g_store[3].u_store.u_ram/clk
     - -40.0
     - 290.0
     - -35.4
     - +4.6
     - -
     - 169.0
     - -24.7
     - balances input hold: input setup +389, output setup +434, input hold -17, output hold +174
   * - u_coef.u_lead_gate.u_gate/GCLK
     - +40.0
     - 362.9
     - +37.6
     - -2.4
     - 1.8
     - 212.6
     - +18.9
     - balances input setup: input setup -19, output setup +70, input hold +64, output hold +60
   * - u_coef.u_pend_gate.u_gate/GCLK
     - -40.0
     - 285.3
     - -40.1
     - -0.1
     - 8.3
     - 167.2
     - -26.5
     - balances output setup: input setup +530, output setup -46, input hold +14, output hold +34
   * - u_coef.u_set_gate.u_gate/GCLK
     - -20.0
     - 304.8
     - -20.6
     - -0.6
     - 1.4
     - 180.1
     - -13.5
     - balances output setup: input setup +79, output setup -39, input hold +59, output hold +67
   * - u_fh_fifo.u_regfile.u_ram/rclk
     - -40.0
     - 290.3
     - -35.1
     - +4.9
     - -
     - 170.3
     - -23.4
     - balances input hold: input setup +206, output setup +352, input hold +2, output hold +170
   * - u_lag_window.u_out_gate.u_gate/GCLK
     - -20.0
     - 307.5
     - -17.9
     - +2.1
     - 4.1
     - 183.2
     - -10.5
     - balances output setup: input setup +105, output setup +0, input hold +5, output hold +14
   * - u_res_fifo0.u_regfile.u_ram/wclk
     - -40.0
     - 289.2
     - -36.1
     - +3.9
     - -
     - 169.4
     - -24.3
     - balances input hold: input setup +260, no output setup, input hold -7, no output hold
   * - u_res_fifo1.u_regfile.u_ram/wclk
     - -40.0
     - 287.8
     - -37.5
     - +2.5
     - -
     - 168.3
     - -25.4
     - balances input hold: input setup +262, no output setup, input hold -6, no output hold
   * - u_res_fifo2.u_regfile.u_ram/wclk
     - -40.0
     - 289.3
     - -36.1
     - +3.9
     - -
     - 169.5
     - -24.2
     - balances input hold: input setup +276, no output setup, input hold -4, no output hold
   * - u_res_fifo3.u_regfile.u_ram/wclk
     - -40.0
     - 286.2
     - -39.1
     - +0.9
     - -
     - 164.5
     - -29.1
     - balances input hold: input setup +292, no output setup, input hold -20, no output hold
   * - u_rls.g_bank[0].g_acc[1].u_term_gate.u_gate/GCLK
     - +20.0
     - 331.7
     - +6.3
     - -13.7
     - 2.0
     - 194.2
     - +0.5
     - balances input setup: input setup +6, output setup +60, input hold +64, output hold +34
   * - u_rls.g_bank[0].g_acc[4].u_term_gate.u_gate/GCLK
     - +20.0
     - 330.6
     - +5.3
     - -14.7
     - 2.2
     - 193.5
     - -0.1
     - balances input setup: input setup +9, output setup +50, input hold +62, output hold +31
   * - u_rls.g_bank[0].u_copy0.u_ram/clk
     - -40.0
     - 286.6
     - -38.8
     - +1.2
     - -
     - 166.6
     - -27.1
     - balances input hold: input setup +445, output setup +136, input hold -11, output hold +194
   * - u_rls.g_bank[0].u_copy1.u_ram/clk
     - -40.0
     - 287.3
     - -38.0
     - +2.0
     - -
     - 167.6
     - -26.0
     - balances input hold: input setup +448, output setup +137, input hold -15, output hold +193
   * - u_rls.g_bank[0].u_part_gate.u_gate/GCLK
     - +40.0
     - 365.1
     - +39.8
     - -0.2
     - 0.6
     - 211.8
     - +18.2
     - balances input setup: input setup -36, output setup +62, input hold +38, output hold +36
   * - u_rls.g_bank[0].u_write_gate.u_gate/GCLK
     - +40.0
     - 365.3
     - +40.0
     - -0.0
     - 2.2
     - 211.5
     - +17.8
     - balances input setup: input setup -23, output setup +445, input hold +40, output hold -14
   * - u_rls.g_bank[1].g_acc[0].u_term_gate.u_gate/GCLK
     - +20.0
     - 332.8
     - +7.4
     - -12.6
     - 1.6
     - 194.2
     - +0.5
     - balances input setup: input setup +4, output setup +54, input hold +62, output hold +33
   * - u_rls.g_bank[1].g_stage[4].u_narrow_gate.u_gate/GCLK
     - -20.0
     - 304.5
     - -20.8
     - -0.8
     - 1.0
     - 181.0
     - -12.7
     - balances input hold: input setup +43, output setup -33, input hold +8, output hold +55
   * - u_rls.g_bank[1].u_copy0.u_ram/clk
     - -40.0
     - 280.6
     - -44.8
     - -4.8
     - -
     - 162.9
     - -30.8
     - balances input hold: input setup +480, output setup +215, input hold -23, output hold +179
   * - u_rls.g_bank[1].u_copy1.u_ram/clk
     - -40.0
     - 288.8
     - -36.5
     - +3.5
     - -
     - 169.2
     - -24.5
     - balances input hold: input setup +490, output setup +215, input hold -27, output hold +180
   * - u_rls.g_bank[1].u_write_gate.u_gate/GCLK
     - +40.0
     - 364.4
     - +39.0
     - -1.0
     - 1.1
     - 211.2
     - +17.5
     - balances input setup: input setup -11, output setup +480, input hold +38, output hold -23
   * - u_rls.g_gain[0].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 362.6
     - +37.2
     - -2.8
     - 2.6
     - 216.0
     - +22.3
     - balances input setup and output hold: input setup -5, output setup +304, input hold +63, output hold +19
   * - u_rls.g_gain[1].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 362.1
     - +36.7
     - -3.3
     - 3.5
     - 215.6
     - +21.9
     - balances input setup and output hold: input setup -4, output setup +283, input hold +64, output hold +16
   * - u_rls.g_gs[5].u_term_gate.u_gate/GCLK
     - +20.0
     - 346.7
     - +21.4
     - +1.4
     - 1.5
     - 204.1
     - +10.5
     - balances output hold: input setup +42, output setup +323, input hold +69, output hold +12
   * - u_rls.u_token_gate.u_gate/GCLK
     - -30.0
     - 285.6
     - -39.8
     - -9.8
     - 1.8
     - 166.9
     - -26.8
     - balances output setup: input setup +240, output setup -11, input hold +15, output hold +20
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 288.9
     - -36.5
     - +3.5
     - -
     - 169.3
     - -24.4
     - balances output setup and input hold: input setup +383, output setup -86, input hold -2, output hold +192
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 287.1
     - -38.3
     - +1.7
     - -
     - 167.7
     - -26.0
     - balances output setup and input hold: input setup +350, output setup -34, input hold -8, output hold +185
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 287.6
     - -37.8
     - +2.2
     - -
     - 165.6
     - -28.1
     - balances output setup and input hold: input setup +253, output setup -18, input hold -13, output hold +194
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 288.9
     - -36.5
     - +3.5
     - -
     - 168.3
     - -25.4
     - balances output setup and input hold: input setup +338, output setup -11, input hold +5, output hold +192
   * - u_snapshot.g_bank[0].u_bank.u_ram/clk
     - -40.0
     - 285.9
     - -39.4
     - +0.6
     - -
     - 164.8
     - -28.9
     - balances input hold: input setup +433, output setup +416, input hold -17, output hold +172
   * - u_snapshot.g_bank[1].u_bank.u_ram/clk
     - -40.0
     - 286.0
     - -39.4
     - +0.6
     - -
     - 165.4
     - -28.3
     - balances input hold: input setup +434, output setup +417, input hold -15, output hold +170
   * - u_snapshot.g_bank[2].u_bank.u_ram/clk
     - -40.0
     - 287.1
     - -38.2
     - +1.8
     - -
     - 166.2
     - -27.5
     - balances input hold: input setup +440, output setup +406, input hold -25, output hold +174
   * - u_snapshot.g_bank[3].u_bank.u_ram/clk
     - -40.0
     - 287.3
     - -38.1
     - +1.9
     - -
     - 166.5
     - -27.2
     - balances input hold: input setup +356, output setup +424, input hold -27, output hold +178
   * - u_snapshot.g_bank[4].u_bank.u_ram/clk
     - -40.0
     - 286.4
     - -38.9
     - +1.1
     - -
     - 165.9
     - -27.8
     - balances input hold: input setup +400, output setup +428, input hold -32, output hold +176
