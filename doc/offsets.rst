This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-18, commit c221f6b.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (318.7 ps at SS, 189.7 ps at FF).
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
     - 349.3
     - +30.5
     - -9.5
     - 2.6
     - 203.3
     - +13.6
     - balances input setup: input setup +8, output setup +490, input hold +46, output hold -17
   * - u_align.g_port[1].u_data_gate.u_gate/GCLK
     - +40.0
     - 360.9
     - +42.2
     - +2.2
     - 14.1
     - 208.0
     - +18.3
     - balances input setup: input setup +15, output setup +532, input hold +45, output hold -17
   * - u_align.u_bank0.u_ram/clk
     - -40.0
     - 276.3
     - -42.5
     - -2.5
     - -
     - 160.9
     - -28.8
     - balances input hold: input setup +420, output setup +188, input hold -17, output hold +215
   * - u_align.u_bank1.u_ram/clk
     - -40.0
     - 276.9
     - -41.8
     - -1.8
     - -
     - 161.6
     - -28.1
     - balances input hold: input setup +486, output setup +187, input hold -19, output hold +209
   * - u_align.u_bank2.u_ram/clk
     - -40.0
     - 278.3
     - -40.5
     - -0.5
     - -
     - 162.8
     - -26.9
     - balances input hold: input setup +508, output setup +262, input hold -23, output hold +192
   * - u_align.u_bank3.u_ram/clk
     - -40.0
     - 281.9
     - -36.8
     - +3.2
     - -
     - 165.8
     - -24.0
     - balances input hold: input setup +504, output setup +254, input hold -25, output hold +195
   * - u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.7
     - +37.0
     - -3.0
     - 4.4
     - 205.8
     - +16.1
     - balances input setup: input setup -15, output setup +128, input hold +37, output hold +23
   * - u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.0
     - +35.2
     - -4.8
     - 14.5
     - 206.3
     - +16.6
     - balances input setup: input setup +5, output setup +178, input hold +43, output hold +14
   * - u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.4
     - +35.6
     - -4.4
     - 3.7
     - 204.1
     - +14.3
     - balances input setup: input setup -10, output setup +144, input hold +43, output hold +24
   * - u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.9
     - +40.1
     - +0.1
     - 3.2
     - 211.9
     - +22.2
     - balances input setup: input setup +2, output setup +176, input hold +45, output hold +22
   * - u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.8
     - +35.1
     - -4.9
     - 3.7
     - 204.2
     - +14.5
     - balances input setup: input setup -2, output setup +122, input hold +48, output hold +28
   * - u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.1
     - +36.4
     - -3.6
     - 16.0
     - 205.1
     - +15.4
     - balances input setup: input setup -17, output setup +119, input hold +45, output hold +29
   * - u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.8
     - +39.1
     - -0.9
     - 4.1
     - 207.1
     - +17.4
     - balances input setup: input setup -23, output setup +130, input hold +38, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.4
     - +35.7
     - -4.3
     - 16.6
     - 205.5
     - +15.8
     - balances input setup: input setup -16, output setup +169, input hold +42, output hold +20
   * - u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.1
     - +34.4
     - -5.6
     - 5.8
     - 207.1
     - +17.4
     - balances input setup: input setup -13, output setup +122, input hold +43, output hold +21
   * - u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.0
     - +38.2
     - -1.8
     - 5.6
     - 212.7
     - +22.9
     - balances input setup: input setup +6, output setup +159, input hold +41, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.4
     - +36.7
     - -3.3
     - 2.4
     - 205.7
     - +16.0
     - balances input setup: input setup -1, output setup +125, input hold +48, output hold +16
   * - u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.0
     - +36.3
     - -3.7
     - 15.7
     - 205.2
     - +15.5
     - balances input setup: input setup -18, output setup +115, input hold +48, output hold +14
   * - u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.8
     - +39.0
     - -1.0
     - 5.0
     - 206.9
     - +17.1
     - balances input setup: input setup -23, output setup +158, input hold +34, output hold +21
   * - u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.6
     - +42.9
     - +2.9
     - 13.6
     - 209.5
     - +19.8
     - balances input setup: input setup -0, output setup +174, input hold +40, output hold +16
   * - u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.5
     - +41.8
     - +1.8
     - 10.5
     - 206.3
     - +16.6
     - balances input setup: input setup -14, output setup +145, input hold +45, output hold +15
   * - u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.1
     - +42.4
     - +2.4
     - 4.5
     - 208.1
     - +18.3
     - balances input setup: input setup +2, output setup +166, input hold +36, output hold +23
   * - u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.4
     - +34.6
     - -5.4
     - 9.3
     - 203.7
     - +14.0
     - balances input setup: input setup -2, output setup +153, input hold +57, output hold +22
   * - u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.3
     - +41.6
     - +1.6
     - 5.6
     - 212.5
     - +22.7
     - balances input setup: input setup -16, output setup +153, input hold +41, output hold +21
   * - u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.3
     - +35.6
     - -4.4
     - 10.2
     - 205.0
     - +15.3
     - balances input setup: input setup -18, output setup +160, input hold +40, output hold +12
   * - u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.5
     - +38.8
     - -1.2
     - 3.1
     - 208.0
     - +18.3
     - balances input setup: input setup +3, output setup +173, input hold +41, output hold +24
   * - u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.7
     - +38.0
     - -2.0
     - 2.0
     - 206.2
     - +16.4
     - balances input setup: input setup -14, output setup +151, input hold +42, output hold +18
   * - u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 363.4
     - +44.7
     - +4.7
     - 5.9
     - 215.2
     - +25.5
     - balances input setup: input setup +2, output setup +174, input hold +37, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 352.8
     - +34.0
     - -6.0
     - 5.1
     - 203.8
     - +14.0
     - balances input setup: input setup -2, output setup +157, input hold +52, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.2
     - +38.4
     - -1.6
     - 14.9
     - 206.2
     - +16.5
     - balances input setup: input setup -17, output setup +150, input hold +39, output hold +21
   * - u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.4
     - +37.6
     - -2.4
     - 5.6
     - 206.6
     - +16.9
     - balances input setup: input setup -18, output setup +132, input hold +36, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.9
     - +35.2
     - -4.8
     - 17.4
     - 206.2
     - +16.5
     - balances input setup: input setup +4, output setup +163, input hold +45, output hold +24
   * - u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.0
     - +36.3
     - -3.7
     - 10.2
     - 204.7
     - +15.0
     - balances input setup: input setup -10, output setup +136, input hold +43, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.8
     - +37.1
     - -2.9
     - 1.6
     - 210.7
     - +20.9
     - balances input setup: input setup +3, output setup +165, input hold +45, output hold +29
   * - u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.0
     - +38.3
     - -1.7
     - 16.7
     - 208.1
     - +18.4
     - balances input setup and output hold: input setup -2, output setup +142, input hold +51, output hold +14
   * - u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.1
     - +42.4
     - +2.4
     - 3.6
     - 212.8
     - +23.1
     - balances input setup: input setup -18, output setup +142, input hold +48, output hold +30
   * - u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.2
     - +40.5
     - +0.5
     - 3.3
     - 213.8
     - +24.0
     - balances input setup: input setup -17, output setup +135, input hold +34, output hold +27
   * - u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.3
     - +37.6
     - -2.4
     - 7.6
     - 211.3
     - +21.6
     - balances input setup: input setup +0, output setup +159, input hold +44, output hold +14
   * - u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.1
     - +42.4
     - +2.4
     - 6.2
     - 212.6
     - +22.9
     - balances input setup: input setup -22, output setup +147, input hold +51, output hold +23
   * - u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.1
     - +38.4
     - -1.6
     - 15.0
     - 207.3
     - +17.6
     - balances input setup: input setup +4, output setup +174, input hold +44, output hold +17
   * - u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.1
     - +35.3
     - -4.7
     - 5.0
     - 204.0
     - +14.3
     - balances input setup: input setup -1, output setup +104, input hold +46, output hold +22
   * - u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.0
     - +40.2
     - +0.2
     - 13.6
     - 212.9
     - +23.2
     - balances input setup: input setup -17, output setup +124, input hold +48, output hold +28
   * - u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.4
     - +40.6
     - +0.6
     - 2.6
     - 213.3
     - +23.5
     - balances input setup: input setup -25, output setup +149, input hold +37, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 363.1
     - +44.4
     - +4.4
     - 11.8
     - 215.3
     - +25.6
     - balances input setup: input setup +5, output setup +185, input hold +45, output hold +16
   * - u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.5
     - +42.7
     - +2.7
     - 8.2
     - 212.8
     - +23.1
     - balances input setup: input setup -11, output setup +141, input hold +46, output hold +27
   * - u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.9
     - +36.2
     - -3.8
     - 5.6
     - 211.9
     - +22.2
     - balances input setup: input setup +4, output setup +170, input hold +44, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.9
     - +40.1
     - +0.1
     - 3.1
     - 211.9
     - +22.1
     - balances input setup: input setup -4, output setup +106, input hold +48, output hold +25
   * - u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.7
     - +39.0
     - -1.0
     - 3.1
     - 207.7
     - +18.0
     - balances input setup: input setup -18, output setup +145, input hold +50, output hold +17
   * - u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 363.8
     - +45.0
     - +5.0
     - 6.9
     - 214.9
     - +25.2
     - balances input setup: input setup -24, output setup +147, input hold +38, output hold +16
   * - u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.8
     - +41.1
     - +1.1
     - 11.8
     - 214.9
     - +25.1
     - balances input setup: input setup +6, output setup +183, input hold +45, output hold +21
   * - u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.0
     - +39.3
     - -0.7
     - 8.9
     - 211.9
     - +22.2
     - balances input setup: input setup -9, output setup +140, input hold +43, output hold +25
   * - u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.3
     - +43.6
     - +3.6
     - 4.6
     - 213.8
     - +24.1
     - balances input setup: input setup +5, output setup +164, input hold +42, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.4
     - +38.7
     - -1.3
     - 3.6
     - 206.8
     - +17.1
     - balances input setup and output hold: input setup -3, output setup +114, input hold +51, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.2
     - +38.5
     - -1.5
     - 4.0
     - 207.7
     - +18.0
     - balances input setup and output hold: input setup -18, output setup +147, input hold +50, output hold +16
   * - u_coef.g_store[0].u_store.u_ram/clk
     - -40.0
     - 277.6
     - -41.1
     - -1.1
     - -
     - 162.4
     - -27.3
     - balances input hold: input setup +392, output setup +406, input hold -12, output hold +178
   * - u_coef.g_store[1].u_store.u_ram/clk
     - -40.0
     - 278.2
     - -40.5
     - -0.5
     - -
     - 162.7
     - -27.0
     - balances input hold: input setup +343, output setup +410, input hold -12, output hold +164
   * - u_coef.g_store[2].u_store.u_ram/clk
     - -40.0
     - 276.6
     - -42.1
     - -2.1
     - -
     - 161.4
     - -28.3
     - balances input hold: input setup +393, output setup +426, input hold -12, output hold +171
   * - u_coef.g_store[3].u_store.u_ram/clk
     - -40.0
     - 276.7
     - -42.0
     - -2.0
     - -
     - 161.5
     - -28.2
     - balances input hold: input setup +389, output setup +434, input hold -17, output hold +174
   * - u_coef.u_lead_gate.u_gate/GCLK
     - +40.0
     - 359.8
     - +41.0
     - +1.0
     - 1.7
     - 211.4
     - +21.7
     - balances input setup: input setup -19, output setup +70, input hold +64, output hold +60
   * - u_coef.u_pend_gate.u_gate/GCLK
     - -40.0
     - 279.0
     - -39.7
     - +0.3
     - 4.7
     - 167.3
     - -22.4
     - balances output setup: input setup +530, output setup -46, input hold +14, output hold +34
   * - u_coef.u_set_gate.u_gate/GCLK
     - -20.0
     - 296.2
     - -22.6
     - -2.6
     - 1.2
     - 175.8
     - -13.9
     - balances output setup: input setup +79, output setup -39, input hold +59, output hold +67
   * - u_fh_fifo.u_regfile.u_ram/rclk
     - -40.0
     - 276.4
     - -42.3
     - -2.3
     - -
     - 159.9
     - -29.8
     - balances input hold: input setup +206, output setup +352, input hold +2, output hold +170
   * - u_lag_window.u_out_gate.u_gate/GCLK
     - -20.0
     - 300.1
     - -18.6
     - +1.4
     - 6.8
     - 182.2
     - -7.5
     - balances output setup: input setup +105, output setup +0, input hold +5, output hold +14
   * - u_res_fifo0.u_regfile.u_ram/wclk
     - -40.0
     - 276.0
     - -42.8
     - -2.8
     - -
     - 160.7
     - -29.0
     - balances input hold: input setup +260, no output setup, input hold -7, no output hold
   * - u_res_fifo1.u_regfile.u_ram/wclk
     - -40.0
     - 278.7
     - -40.0
     - -0.0
     - -
     - 163.2
     - -26.5
     - balances input hold: input setup +262, no output setup, input hold -6, no output hold
   * - u_res_fifo2.u_regfile.u_ram/wclk
     - -40.0
     - 280.5
     - -38.2
     - +1.8
     - -
     - 165.1
     - -24.6
     - balances input hold: input setup +276, no output setup, input hold -4, no output hold
   * - u_res_fifo3.u_regfile.u_ram/wclk
     - -40.0
     - 278.0
     - -40.7
     - -0.7
     - -
     - 163.0
     - -26.7
     - balances input hold: input setup +292, no output setup, input hold -20, no output hold
   * - u_rls.g_bank[0].g_acc[1].u_term_gate.u_gate/GCLK
     - +20.0
     - 332.4
     - +13.7
     - -6.3
     - 2.1
     - 196.2
     - +6.4
     - balances input setup: input setup +6, output setup +60, input hold +64, output hold +34
   * - u_rls.g_bank[0].g_acc[4].u_term_gate.u_gate/GCLK
     - +20.0
     - 338.6
     - +19.9
     - -0.1
     - 8.4
     - 198.9
     - +9.2
     - balances input setup: input setup +9, output setup +50, input hold +62, output hold +31
   * - u_rls.g_bank[0].u_copy0.u_ram/clk
     - -40.0
     - 274.9
     - -43.8
     - -3.8
     - -
     - 158.3
     - -31.4
     - balances input hold: input setup +445, output setup +136, input hold -11, output hold +194
   * - u_rls.g_bank[0].u_copy1.u_ram/clk
     - -40.0
     - 274.8
     - -44.0
     - -4.0
     - -
     - 158.3
     - -31.5
     - balances input hold: input setup +448, output setup +137, input hold -15, output hold +193
   * - u_rls.g_bank[0].u_part_gate.u_gate/GCLK
     - +40.0
     - 354.8
     - +36.1
     - -3.9
     - 1.1
     - 207.9
     - +18.2
     - balances input setup: input setup -36, output setup +62, input hold +38, output hold +36
   * - u_rls.g_bank[0].u_write_gate.u_gate/GCLK
     - +40.0
     - 349.9
     - +31.2
     - -8.8
     - 0.6
     - 204.7
     - +14.9
     - balances input setup: input setup -23, output setup +445, input hold +40, output hold -14
   * - u_rls.g_bank[1].g_acc[0].u_term_gate.u_gate/GCLK
     - +20.0
     - 337.7
     - +18.9
     - -1.1
     - 5.2
     - 197.4
     - +7.7
     - balances input setup: input setup +4, output setup +54, input hold +62, output hold +33
   * - u_rls.g_bank[1].g_stage[4].u_narrow_gate.u_gate/GCLK
     - -20.0
     - 301.4
     - -17.3
     - +2.7
     - 1.7
     - 177.8
     - -11.9
     - balances input hold: input setup +43, output setup -33, input hold +8, output hold +55
   * - u_rls.g_bank[1].u_copy0.u_ram/clk
     - -40.0
     - 276.3
     - -42.4
     - -2.4
     - -
     - 159.9
     - -29.9
     - balances input hold: input setup +480, output setup +215, input hold -23, output hold +179
   * - u_rls.g_bank[1].u_copy1.u_ram/clk
     - -40.0
     - 276.3
     - -42.4
     - -2.4
     - -
     - 159.9
     - -29.8
     - balances input hold: input setup +490, output setup +215, input hold -27, output hold +180
   * - u_rls.g_bank[1].u_write_gate.u_gate/GCLK
     - +40.0
     - 355.8
     - +37.0
     - -3.0
     - 3.1
     - 208.9
     - +19.2
     - balances input setup: input setup -11, output setup +480, input hold +38, output hold -23
   * - u_rls.g_gain[0].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 355.2
     - +36.4
     - -3.6
     - 4.0
     - 208.8
     - +19.1
     - balances input setup and output hold: input setup -5, output setup +304, input hold +63, output hold +19
   * - u_rls.g_gain[1].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 354.2
     - +35.5
     - -4.5
     - 3.5
     - 208.4
     - +18.7
     - balances input setup and output hold: input setup -4, output setup +283, input hold +64, output hold +16
   * - u_rls.g_gs[5].u_term_gate.u_gate/GCLK
     - +20.0
     - 328.0
     - +9.3
     - -10.7
     - 2.4
     - 193.6
     - +3.9
     - balances output hold: input setup +42, output setup +323, input hold +69, output hold +12
   * - u_rls.u_token_gate.u_gate/GCLK
     - -30.0
     - 289.1
     - -29.6
     - +0.4
     - 4.9
     - 173.8
     - -15.9
     - balances output setup: input setup +240, output setup -11, input hold +15, output hold +20
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 275.8
     - -42.9
     - -2.9
     - -
     - 160.7
     - -29.0
     - balances output setup and input hold: input setup +383, output setup -86, input hold -2, output hold +192
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 277.9
     - -40.8
     - -0.8
     - -
     - 162.6
     - -27.2
     - balances output setup and input hold: input setup +350, output setup -34, input hold -8, output hold +185
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 279.6
     - -39.1
     - +0.9
     - -
     - 164.5
     - -25.3
     - balances output setup and input hold: input setup +253, output setup -18, input hold -13, output hold +194
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 277.0
     - -41.7
     - -1.7
     - -
     - 162.1
     - -27.6
     - balances output setup and input hold: input setup +338, output setup -11, input hold +5, output hold +192
   * - u_snapshot.g_bank[0].u_bank.u_ram/clk
     - -40.0
     - 281.9
     - -36.8
     - +3.2
     - -
     - 165.6
     - -24.1
     - balances input hold: input setup +433, output setup +416, input hold -17, output hold +172
   * - u_snapshot.g_bank[1].u_bank.u_ram/clk
     - -40.0
     - 279.6
     - -39.2
     - +0.8
     - -
     - 164.2
     - -25.5
     - balances input hold: input setup +434, output setup +417, input hold -15, output hold +170
   * - u_snapshot.g_bank[2].u_bank.u_ram/clk
     - -40.0
     - 278.0
     - -40.7
     - -0.7
     - -
     - 162.9
     - -26.8
     - balances input hold: input setup +440, output setup +406, input hold -25, output hold +174
   * - u_snapshot.g_bank[3].u_bank.u_ram/clk
     - -40.0
     - 282.7
     - -36.0
     - +4.0
     - -
     - 166.4
     - -23.3
     - balances input hold: input setup +356, output setup +424, input hold -27, output hold +178
   * - u_snapshot.g_bank[4].u_bank.u_ram/clk
     - -40.0
     - 282.8
     - -35.9
     - +4.1
     - -
     - 166.5
     - -23.2
     - balances input hold: input setup +400, output setup +428, input hold -32, output hold +176
