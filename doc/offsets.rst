This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-17, commit 7301724.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (317.5 ps at SS, 189.6 ps at FF).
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
     - 362.0
     - +44.5
     - +4.5
     - 0.8
     - 218.6
     - +28.9
     - balances input setup: input setup +8, output setup +490, input hold +46, output hold -17
   * - u_align.g_port[1].u_data_gate.u_gate/GCLK
     - +40.0
     - 362.3
     - +44.7
     - +4.7
     - 1.2
     - 218.7
     - +29.1
     - balances input setup: input setup +15, output setup +532, input hold +45, output hold -17
   * - u_align.u_bank0.u_ram/clk
     - -40.0
     - 283.6
     - -33.9
     - +6.1
     - -
     - 161.2
     - -28.4
     - balances input hold: input setup +420, output setup +188, input hold -17, output hold +215
   * - u_align.u_bank1.u_ram/clk
     - -40.0
     - 284.1
     - -33.5
     - +6.5
     - -
     - 161.7
     - -28.0
     - balances input hold: input setup +486, output setup +187, input hold -19, output hold +209
   * - u_align.u_bank2.u_ram/clk
     - -40.0
     - 282.9
     - -34.6
     - +5.4
     - -
     - 164.9
     - -24.7
     - balances input hold: input setup +508, output setup +262, input hold -23, output hold +192
   * - u_align.u_bank3.u_ram/clk
     - -40.0
     - 281.1
     - -36.4
     - +3.6
     - -
     - 165.4
     - -24.3
     - balances input hold: input setup +504, output setup +254, input hold -25, output hold +195
   * - u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.4
     - +40.9
     - +0.9
     - 4.1
     - 208.7
     - +19.0
     - balances input setup: input setup -15, output setup +128, input hold +37, output hold +23
   * - u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.7
     - +36.2
     - -3.8
     - 16.4
     - 208.4
     - +18.8
     - balances input setup: input setup +5, output setup +178, input hold +43, output hold +14
   * - u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.7
     - +40.1
     - +0.1
     - 3.4
     - 206.3
     - +16.7
     - balances input setup: input setup -10, output setup +144, input hold +43, output hold +24
   * - u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 352.2
     - +34.7
     - -5.3
     - 4.1
     - 204.4
     - +14.7
     - balances input setup: input setup +2, output setup +176, input hold +45, output hold +22
   * - u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.1
     - +43.6
     - +3.6
     - 10.0
     - 210.4
     - +20.8
     - balances input setup: input setup -2, output setup +122, input hold +48, output hold +28
   * - u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.5
     - +41.0
     - +1.0
     - 3.5
     - 205.9
     - +16.3
     - balances input setup: input setup -17, output setup +119, input hold +45, output hold +29
   * - u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.7
     - +37.1
     - -2.9
     - 7.2
     - 205.9
     - +16.3
     - balances input setup: input setup -23, output setup +130, input hold +38, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.9
     - +38.3
     - -1.7
     - 4.5
     - 207.3
     - +17.7
     - balances input setup: input setup -16, output setup +169, input hold +42, output hold +20
   * - u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.2
     - +36.7
     - -3.3
     - 2.5
     - 205.3
     - +15.6
     - balances input setup: input setup -13, output setup +122, input hold +43, output hold +21
   * - u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.9
     - +36.3
     - -3.7
     - 4.6
     - 205.3
     - +15.7
     - balances input setup: input setup +6, output setup +159, input hold +41, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.7
     - +41.2
     - +1.2
     - 14.4
     - 208.8
     - +19.2
     - balances input setup: input setup -1, output setup +125, input hold +48, output hold +16
   * - u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.3
     - +37.7
     - -2.3
     - 2.5
     - 206.6
     - +17.0
     - balances input setup: input setup -18, output setup +115, input hold +48, output hold +14
   * - u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.6
     - +39.1
     - -0.9
     - 7.6
     - 207.1
     - +17.4
     - balances input setup: input setup -23, output setup +158, input hold +34, output hold +21
   * - u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.2
     - +38.7
     - -1.3
     - 5.3
     - 207.6
     - +18.0
     - balances input setup: input setup -0, output setup +174, input hold +40, output hold +16
   * - u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.8
     - +38.3
     - -1.7
     - 19.3
     - 206.8
     - +17.2
     - balances input setup: input setup -14, output setup +145, input hold +45, output hold +15
   * - u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.8
     - +39.2
     - -0.8
     - 14.9
     - 206.9
     - +17.2
     - balances input setup: input setup +2, output setup +166, input hold +36, output hold +23
   * - u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 358.0
     - +40.5
     - +0.5
     - 3.2
     - 208.3
     - +18.7
     - balances input setup: input setup -2, output setup +153, input hold +57, output hold +22
   * - u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.7
     - +40.2
     - +0.2
     - 3.7
     - 205.7
     - +16.0
     - balances input setup: input setup -16, output setup +153, input hold +41, output hold +21
   * - u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.1
     - +37.6
     - -2.4
     - 10.1
     - 206.0
     - +16.3
     - balances input setup: input setup -18, output setup +160, input hold +40, output hold +12
   * - u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.6
     - +45.1
     - +5.1
     - 5.5
     - 210.3
     - +20.7
     - balances input setup: input setup +3, output setup +173, input hold +41, output hold +24
   * - u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.8
     - +39.2
     - -0.8
     - 8.8
     - 207.2
     - +17.6
     - balances input setup: input setup -14, output setup +151, input hold +42, output hold +18
   * - u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 352.9
     - +35.3
     - -4.7
     - 18.8
     - 206.3
     - +16.7
     - balances input setup: input setup +2, output setup +174, input hold +37, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.2
     - +38.7
     - -1.3
     - 4.8
     - 207.3
     - +17.7
     - balances input setup: input setup -2, output setup +157, input hold +52, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 361.2
     - +43.7
     - +3.7
     - 2.5
     - 214.6
     - +24.9
     - balances input setup: input setup -17, output setup +150, input hold +39, output hold +21
   * - u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.9
     - +40.3
     - +0.3
     - 3.8
     - 208.9
     - +19.2
     - balances input setup: input setup -18, output setup +132, input hold +36, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.0
     - +37.4
     - -2.6
     - 16.7
     - 206.3
     - +16.7
     - balances input setup: input setup +4, output setup +163, input hold +45, output hold +24
   * - u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 356.4
     - +38.9
     - -1.1
     - 17.9
     - 207.0
     - +17.4
     - balances input setup: input setup -10, output setup +136, input hold +43, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 352.9
     - +35.4
     - -4.6
     - 3.4
     - 204.5
     - +14.8
     - balances input setup: input setup +3, output setup +165, input hold +45, output hold +29
   * - u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.1
     - +36.5
     - -3.5
     - 6.0
     - 207.9
     - +18.3
     - balances input setup and output hold: input setup -2, output setup +142, input hold +51, output hold +14
   * - u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.5
     - +43.0
     - +3.0
     - 3.5
     - 212.8
     - +23.2
     - balances input setup: input setup -18, output setup +142, input hold +48, output hold +30
   * - u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.2
     - +37.7
     - -2.3
     - 5.2
     - 207.0
     - +17.3
     - balances input setup: input setup -17, output setup +135, input hold +34, output hold +27
   * - u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.1
     - +39.5
     - -0.5
     - 4.4
     - 207.1
     - +17.5
     - balances input setup: input setup +0, output setup +159, input hold +44, output hold +14
   * - u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.8
     - +40.2
     - +0.2
     - 5.6
     - 208.2
     - +18.6
     - balances input setup: input setup -22, output setup +147, input hold +51, output hold +23
   * - u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.6
     - +43.0
     - +3.0
     - 12.6
     - 214.2
     - +24.6
     - balances input setup: input setup +4, output setup +174, input hold +44, output hold +17
   * - u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.4
     - +36.8
     - -3.2
     - 6.2
     - 206.8
     - +17.1
     - balances input setup: input setup -1, output setup +104, input hold +46, output hold +22
   * - u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.2
     - +41.7
     - +1.7
     - 3.0
     - 212.1
     - +22.5
     - balances input setup: input setup -17, output setup +124, input hold +48, output hold +28
   * - u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 360.6
     - +43.0
     - +3.0
     - 2.9
     - 213.5
     - +23.8
     - balances input setup: input setup -25, output setup +149, input hold +37, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.2
     - +41.6
     - +1.6
     - 4.8
     - 213.9
     - +24.3
     - balances input setup: input setup +5, output setup +185, input hold +45, output hold +16
   * - u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.7
     - +42.2
     - +2.2
     - 4.4
     - 213.7
     - +24.1
     - balances input setup: input setup -11, output setup +141, input hold +46, output hold +27
   * - u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 362.0
     - +44.5
     - +4.5
     - 10.8
     - 216.5
     - +26.9
     - balances input setup: input setup +4, output setup +170, input hold +44, output hold +20
   * - u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 350.7
     - +33.2
     - -6.8
     - 5.0
     - 203.9
     - +14.3
     - balances input setup: input setup -4, output setup +106, input hold +48, output hold +25
   * - u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 353.3
     - +35.8
     - -4.2
     - 5.7
     - 205.3
     - +15.7
     - balances input setup: input setup -18, output setup +145, input hold +50, output hold +17
   * - u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.6
     - +38.1
     - -1.9
     - 11.9
     - 206.1
     - +16.4
     - balances input setup: input setup -24, output setup +147, input hold +38, output hold +16
   * - u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 357.7
     - +40.1
     - +0.1
     - 5.6
     - 207.4
     - +17.8
     - balances input setup: input setup +6, output setup +183, input hold +45, output hold +21
   * - u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.8
     - +42.3
     - +2.3
     - 4.0
     - 213.7
     - +24.0
     - balances input setup: input setup -9, output setup +140, input hold +43, output hold +25
   * - u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 354.4
     - +36.9
     - -3.1
     - 2.3
     - 205.6
     - +16.0
     - balances input setup: input setup +5, output setup +164, input hold +42, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 355.4
     - +37.8
     - -2.2
     - 10.4
     - 208.8
     - +19.1
     - balances input setup and output hold: input setup -3, output setup +114, input hold +51, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 359.4
     - +41.9
     - +1.9
     - 4.4
     - 214.6
     - +25.0
     - balances input setup and output hold: input setup -18, output setup +147, input hold +50, output hold +16
   * - u_coef.g_store[0].u_store.u_ram/clk
     - -40.0
     - 278.0
     - -39.6
     - +0.4
     - -
     - 164.2
     - -25.4
     - balances input hold: input setup +392, output setup +406, input hold -12, output hold +178
   * - u_coef.g_store[1].u_store.u_ram/clk
     - -40.0
     - 277.8
     - -39.7
     - +0.3
     - -
     - 164.1
     - -25.6
     - balances input hold: input setup +343, output setup +410, input hold -12, output hold +164
   * - u_coef.g_store[2].u_store.u_ram/clk
     - -40.0
     - 283.2
     - -34.4
     - +5.6
     - -
     - 166.0
     - -23.6
     - balances input hold: input setup +393, output setup +426, input hold -12, output hold +171
   * - u_coef.g_store[3].u_store.u_ram/clk
     - -40.0
     - 283.3
     - -34.3
     - +5.7
     - -
     - 166.1
     - -23.5
     - balances input hold: input setup +389, output setup +434, input hold -17, output hold +174
   * - u_coef.u_lead_gate.u_gate/GCLK
     - +40.0
     - 360.6
     - +43.0
     - +3.0
     - 1.3
     - 211.4
     - +21.7
     - balances input setup: input setup -19, output setup +70, input hold +64, output hold +60
   * - u_coef.u_pend_gate.u_gate/GCLK
     - -40.0
     - 285.1
     - -32.5
     - +7.5
     - 12.1
     - 172.8
     - -16.8
     - balances output setup: input setup +530, output setup -46, input hold +14, output hold +34
   * - u_coef.u_set_gate.u_gate/GCLK
     - -20.0
     - 300.9
     - -16.7
     - +3.3
     - 1.3
     - 179.8
     - -9.8
     - balances output setup: input setup +79, output setup -39, input hold +59, output hold +67
   * - u_fh_fifo.u_regfile.u_ram/rclk
     - -40.0
     - 275.6
     - -42.0
     - -2.0
     - -
     - 160.5
     - -29.1
     - balances input hold: input setup +206, output setup +352, input hold +2, output hold +170
   * - u_lag_window.u_out_gate.u_gate/GCLK
     - -20.0
     - 302.0
     - -15.6
     - +4.4
     - 4.3
     - 183.1
     - -6.6
     - balances output setup: input setup +105, output setup +0, input hold +5, output hold +14
   * - u_res_fifo0.u_regfile.u_ram/wclk
     - -40.0
     - 285.9
     - -31.6
     - +8.4
     - -
     - 163.4
     - -26.2
     - balances input hold: input setup +260, no output setup, input hold -7, no output hold
   * - u_res_fifo1.u_regfile.u_ram/wclk
     - -40.0
     - 285.2
     - -32.4
     - +7.6
     - -
     - 166.2
     - -23.5
     - balances input hold: input setup +262, no output setup, input hold -6, no output hold
   * - u_res_fifo2.u_regfile.u_ram/wclk
     - -40.0
     - 284.0
     - -33.6
     - +6.4
     - -
     - 165.1
     - -24.6
     - balances input hold: input setup +276, no output setup, input hold -4, no output hold
   * - u_res_fifo3.u_regfile.u_ram/wclk
     - -40.0
     - 283.4
     - -34.2
     - +5.8
     - -
     - 164.4
     - -25.2
     - balances input hold: input setup +292, no output setup, input hold -20, no output hold
   * - u_rls.g_bank[0].g_acc[1].u_term_gate.u_gate/GCLK
     - +20.0
     - 327.9
     - +10.4
     - -9.6
     - 2.6
     - 193.1
     - +3.5
     - balances input setup: input setup +6, output setup +60, input hold +64, output hold +34
   * - u_rls.g_bank[0].g_acc[4].u_term_gate.u_gate/GCLK
     - +20.0
     - 329.2
     - +11.6
     - -8.4
     - 3.7
     - 193.8
     - +4.1
     - balances input setup: input setup +9, output setup +50, input hold +62, output hold +31
   * - u_rls.g_bank[0].u_copy0.u_ram/clk
     - -40.0
     - 275.4
     - -42.2
     - -2.2
     - -
     - 160.1
     - -29.5
     - balances input hold: input setup +445, output setup +136, input hold -11, output hold +194
   * - u_rls.g_bank[0].u_copy1.u_ram/clk
     - -40.0
     - 276.2
     - -41.3
     - -1.3
     - -
     - 161.2
     - -28.5
     - balances input hold: input setup +448, output setup +137, input hold -15, output hold +193
   * - u_rls.g_bank[0].u_part_gate.u_gate/GCLK
     - +40.0
     - 356.0
     - +38.5
     - -1.5
     - 0.8
     - 212.8
     - +23.2
     - balances input setup: input setup -36, output setup +62, input hold +38, output hold +36
   * - u_rls.g_bank[0].u_write_gate.u_gate/GCLK
     - +40.0
     - 357.9
     - +40.4
     - +0.4
     - 1.6
     - 212.2
     - +22.6
     - balances input setup: input setup -23, output setup +445, input hold +40, output hold -14
   * - u_rls.g_bank[1].g_acc[0].u_term_gate.u_gate/GCLK
     - +20.0
     - 332.9
     - +15.3
     - -4.7
     - 11.3
     - 195.6
     - +6.0
     - balances input setup: input setup +4, output setup +54, input hold +62, output hold +33
   * - u_rls.g_bank[1].g_stage[4].u_narrow_gate.u_gate/GCLK
     - -20.0
     - 296.6
     - -20.9
     - -0.9
     - 2.2
     - 180.2
     - -9.5
     - balances input hold: input setup +43, output setup -33, input hold +8, output hold +55
   * - u_rls.g_bank[1].u_copy0.u_ram/clk
     - -40.0
     - 278.3
     - -39.2
     - +0.8
     - -
     - 162.9
     - -26.7
     - balances input hold: input setup +480, output setup +215, input hold -23, output hold +179
   * - u_rls.g_bank[1].u_copy1.u_ram/clk
     - -40.0
     - 278.0
     - -39.5
     - +0.5
     - -
     - 162.8
     - -26.8
     - balances input hold: input setup +490, output setup +215, input hold -27, output hold +180
   * - u_rls.g_bank[1].u_write_gate.u_gate/GCLK
     - +40.0
     - 359.5
     - +42.0
     - +2.0
     - 3.1
     - 213.3
     - +23.6
     - balances input setup: input setup -11, output setup +480, input hold +38, output hold -23
   * - u_rls.g_gain[0].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 356.9
     - +39.4
     - -0.6
     - 3.3
     - 211.6
     - +22.0
     - balances input setup and output hold: input setup -5, output setup +304, input hold +63, output hold +19
   * - u_rls.g_gain[1].u_cycle_gate.u_gate/GCLK
     - +40.0
     - 357.2
     - +39.6
     - -0.4
     - 2.9
     - 211.8
     - +22.2
     - balances input setup and output hold: input setup -4, output setup +283, input hold +64, output hold +16
   * - u_rls.g_gs[5].u_term_gate.u_gate/GCLK
     - +20.0
     - 328.0
     - +10.4
     - -9.6
     - 2.2
     - 198.2
     - +8.5
     - balances output hold: input setup +42, output setup +323, input hold +69, output hold +12
   * - u_rls.u_token_gate.u_gate/GCLK
     - -30.0
     - 287.9
     - -29.7
     - +0.3
     - 5.1
     - 173.9
     - -15.7
     - balances output setup: input setup +240, output setup -11, input hold +15, output hold +20
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 285.1
     - -32.4
     - +7.6
     - -
     - 162.7
     - -27.0
     - balances output setup and input hold: input setup +383, output setup -86, input hold -2, output hold +192
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 285.0
     - -32.6
     - +7.4
     - -
     - 162.3
     - -27.3
     - balances output setup and input hold: input setup +350, output setup -34, input hold -8, output hold +185
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 282.4
     - -35.1
     - +4.9
     - -
     - 163.7
     - -25.9
     - balances output setup and input hold: input setup +253, output setup -18, input hold -13, output hold +194
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 282.8
     - -34.8
     - +5.2
     - -
     - 164.1
     - -25.6
     - balances output setup and input hold: input setup +338, output setup -11, input hold +5, output hold +192
   * - u_snapshot.g_bank[0].u_bank.u_ram/clk
     - -40.0
     - 284.1
     - -33.5
     - +6.5
     - -
     - 165.9
     - -23.8
     - balances input hold: input setup +433, output setup +416, input hold -17, output hold +172
   * - u_snapshot.g_bank[1].u_bank.u_ram/clk
     - -40.0
     - 281.4
     - -36.2
     - +3.8
     - -
     - 164.1
     - -25.5
     - balances input hold: input setup +434, output setup +417, input hold -15, output hold +170
   * - u_snapshot.g_bank[2].u_bank.u_ram/clk
     - -40.0
     - 281.5
     - -36.1
     - +3.9
     - -
     - 164.3
     - -25.4
     - balances input hold: input setup +440, output setup +406, input hold -25, output hold +174
   * - u_snapshot.g_bank[3].u_bank.u_ram/clk
     - -40.0
     - 285.0
     - -32.5
     - +7.5
     - -
     - 166.5
     - -23.2
     - balances input hold: input setup +356, output setup +424, input hold -27, output hold +178
   * - u_snapshot.g_bank[4].u_bank.u_ram/clk
     - -40.0
     - 279.6
     - -37.9
     - +2.1
     - -
     - 162.5
     - -27.2
     - balances input hold: input setup +400, output setup +428, input hold -32, output hold +176
