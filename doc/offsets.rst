This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-09, commit af0e9be.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (301.6 ps at SS, 180.8 ps at FF).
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
   * - u_align.u_bank0.u_ram/clk
     - -40.0
     - 259.7
     - -41.9
     - -1.9
     - -
     - 151.0
     - -29.8
     - balances input hold: input setup +424, output setup +195, input hold -13, output hold +227
   * - u_align.u_bank1.u_ram/clk
     - -40.0
     - 260.3
     - -41.3
     - -1.3
     - -
     - 151.8
     - -29.1
     - balances input hold: input setup +445, output setup +198, input hold -9, output hold +223
   * - u_align.u_bank2.u_ram/clk
     - -40.0
     - 261.1
     - -40.5
     - -0.5
     - -
     - 152.7
     - -28.2
     - balances input hold: input setup +480, output setup +264, input hold -18, output hold +202
   * - u_align.u_bank3.u_ram/clk
     - -40.0
     - 256.5
     - -45.1
     - -5.1
     - -
     - 151.2
     - -29.6
     - balances input hold: input setup +483, output setup +273, input hold -10, output hold +202
   * - u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.8
     - +41.2
     - +1.2
     - 5.1
     - 198.6
     - +17.8
     - balances input setup: input setup -19, output setup +181, input hold +42, output hold +16
   * - u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 347.5
     - +45.8
     - +5.8
     - 7.4
     - 204.7
     - +23.9
     - balances input setup: input setup -29, output setup +152, input hold +37, output hold +19
   * - u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 345.7
     - +44.1
     - +4.1
     - 2.9
     - 204.8
     - +24.0
     - balances input setup and output hold: input setup -8, output setup +150, input hold +51, output hold +12
   * - u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.8
     - +41.2
     - +1.2
     - 3.9
     - 205.9
     - +25.1
     - balances input setup: input setup +14, output setup +193, input hold +44, output hold +21
   * - u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 335.4
     - +33.8
     - -6.2
     - 2.8
     - 195.6
     - +14.8
     - balances input setup: input setup -13, output setup +137, input hold +48, output hold +17
   * - u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.5
     - +38.8
     - -1.2
     - 4.8
     - 199.8
     - +18.9
     - balances input setup and output hold: input setup -14, output setup +174, input hold +53, output hold +14
   * - u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +30.0
     - 334.0
     - +32.3
     - +2.3
     - 8.5
     - 196.6
     - +15.8
     - balances input setup: input setup -28, output setup +157, input hold +20, output hold +20
   * - u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +30.0
     - 326.9
     - +25.3
     - -4.7
     - 3.8
     - 191.7
     - +10.8
     - balances input setup: input setup -30, output setup +142, input hold +24, output hold +18
   * - u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 345.3
     - +43.6
     - +3.6
     - 7.1
     - 199.9
     - +19.0
     - balances input setup and output hold: input setup -6, output setup +152, input hold +52, output hold +16
   * - u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.8
     - +41.2
     - +1.2
     - 4.5
     - 204.0
     - +23.1
     - balances input setup: input setup +14, output setup +186, input hold +44, output hold +23
   * - u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 341.4
     - +39.8
     - -0.2
     - 3.3
     - 197.6
     - +16.7
     - balances input setup and output hold: input setup -16, output setup +132, input hold +52, output hold +11
   * - u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.2
     - +40.6
     - +0.6
     - 3.1
     - 198.4
     - +17.5
     - balances input setup and output hold: input setup -16, output setup +173, input hold +52, output hold +14
   * - u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.9
     - +36.3
     - -3.7
     - 8.5
     - 197.6
     - +16.8
     - balances input setup: input setup -22, output setup +144, input hold +35, output hold +19
   * - u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +20.0
     - 316.5
     - +14.9
     - -5.1
     - 3.1
     - 183.4
     - +2.6
     - balances input setup: input setup -33, output setup +147, input hold +16, output hold +22
   * - u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.8
     - +42.2
     - +2.2
     - 6.1
     - 199.4
     - +18.5
     - balances input setup: input setup -5, output setup +185, input hold +50, output hold +14
   * - u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.9
     - +41.3
     - +1.3
     - 7.7
     - 204.6
     - +23.8
     - balances input setup: input setup +18, output setup +193, input hold +45, output hold +20
   * - u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.7
     - +35.1
     - -4.9
     - 7.1
     - 196.8
     - +15.9
     - balances input setup and output hold: input setup -17, output setup +166, input hold +52, output hold +12
   * - u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.3
     - +41.7
     - +1.7
     - 3.5
     - 199.0
     - +18.2
     - balances input setup: input setup +6, output setup +156, input hold +46, output hold +24
   * - u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.2
     - +36.6
     - -3.4
     - 10.2
     - 197.6
     - +16.7
     - balances input setup: input setup -14, output setup +118, input hold +30, output hold +19
   * - u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +20.0
     - 323.0
     - +21.4
     - +1.4
     - 5.0
     - 186.0
     - +5.2
     - balances input setup: input setup -33, output setup +150, input hold +18, output hold +19
   * - u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.9
     - +41.3
     - +1.3
     - 4.2
     - 201.8
     - +21.0
     - balances input setup: input setup +8, output setup +170, input hold +37, output hold +25
   * - u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.3
     - +36.7
     - -3.3
     - 4.9
     - 197.6
     - +16.7
     - balances input setup and output hold: input setup -17, output setup +173, input hold +52, output hold +11
   * - u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.2
     - +38.5
     - -1.5
     - 4.3
     - 196.6
     - +15.8
     - balances input setup and output hold: input setup -14, output setup +164, input hold +52, output hold +11
   * - u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.7
     - +38.0
     - -2.0
     - 3.1
     - 199.2
     - +18.3
     - balances input setup: input setup -10, output setup +146, input hold +26, output hold +28
   * - u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.7
     - +41.1
     - +1.1
     - 4.2
     - 204.2
     - +23.4
     - balances input setup: input setup -27, output setup +149, input hold +26, output hold +22
   * - u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 346.6
     - +45.0
     - +5.0
     - 6.9
     - 201.1
     - +20.2
     - balances input setup: input setup -6, output setup +170, input hold +44, output hold +16
   * - u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.8
     - +42.1
     - +2.1
     - 2.3
     - 206.4
     - +25.5
     - balances input setup: input setup +5, output setup +188, input hold +45, output hold +22
   * - u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.4
     - +36.8
     - -3.2
     - 8.1
     - 197.1
     - +16.3
     - balances input setup and output hold: input setup -15, output setup +165, input hold +50, output hold +16
   * - u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.7
     - +39.1
     - -0.9
     - 5.1
     - 199.8
     - +18.9
     - balances input setup and output hold: input setup -12, output setup +177, input hold +51, output hold +14
   * - u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.8
     - +38.2
     - -1.8
     - 13.3
     - 198.6
     - +17.8
     - balances input setup: input setup -14, output setup +141, input hold +26, output hold +24
   * - u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 341.8
     - +40.2
     - +0.2
     - 5.0
     - 198.5
     - +17.6
     - balances input setup: input setup -26, output setup +147, input hold +27, output hold +23
   * - u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 345.7
     - +44.1
     - +4.1
     - 6.6
     - 206.1
     - +25.3
     - balances input setup: input setup -6, output setup +176, input hold +44, output hold +16
   * - u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.8
     - +42.1
     - +2.1
     - 2.8
     - 206.5
     - +25.6
     - balances input setup: input setup +16, output setup +182, input hold +46, output hold +24
   * - u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 344.9
     - +43.3
     - +3.3
     - 7.8
     - 205.7
     - +24.9
     - balances input setup and output hold: input setup -16, output setup +164, input hold +51, output hold +17
   * - u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.7
     - +39.1
     - -0.9
     - 4.6
     - 199.9
     - +19.1
     - balances input setup and output hold: input setup -14, output setup +164, input hold +51, output hold +15
   * - u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.3
     - +41.7
     - +1.7
     - 5.0
     - 202.1
     - +21.3
     - balances input setup: input setup -28, output setup +144, input hold +29, output hold +21
   * - u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 345.1
     - +43.5
     - +3.5
     - 5.9
     - 203.3
     - +22.5
     - balances input setup: input setup +7, output setup +170, input hold +42, output hold +25
   * - u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.4
     - +41.8
     - +1.8
     - 6.0
     - 200.6
     - +19.7
     - balances input setup: input setup +17, output setup +200, input hold +46, output hold +19
   * - u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 335.8
     - +34.1
     - -5.9
     - 3.4
     - 195.8
     - +14.9
     - balances input setup: input setup -12, output setup +176, input hold +42, output hold +16
   * - u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.6
     - +41.0
     - +1.0
     - 2.2
     - 198.7
     - +17.9
     - balances input setup: input setup -14, output setup +176, input hold +44, output hold +14
   * - u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 344.1
     - +42.5
     - +2.5
     - 2.8
     - 205.5
     - +24.7
     - balances input setup: input setup -30, output setup +145, input hold +30, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 344.2
     - +42.6
     - +2.6
     - 3.1
     - 205.2
     - +24.4
     - balances input setup: input setup +0, output setup +175, input hold +40, output hold +20
   * - u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.7
     - +41.1
     - +1.1
     - 17.5
     - 203.5
     - +22.7
     - balances input setup: input setup +13, output setup +195, input hold +44, output hold +21
   * - u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 335.6
     - +34.0
     - -6.0
     - 2.2
     - 195.8
     - +15.0
     - balances input setup: input setup -15, output setup +183, input hold +45, output hold +12
   * - u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.7
     - +41.1
     - +1.1
     - 2.6
     - 200.3
     - +19.5
     - balances input setup: input setup -13, output setup +179, input hold +43, output hold +10
   * - u_coef.g_store[0].u_store.u_ram/clk
     - -40.0
     - 259.2
     - -42.4
     - -2.4
     - -
     - 151.7
     - -29.1
     - balances input hold: input setup +342, output setup +336, input hold -5, output hold +191
   * - u_coef.g_store[1].u_store.u_ram/clk
     - -40.0
     - 259.7
     - -42.0
     - -2.0
     - -
     - 152.3
     - -28.5
     - balances input hold: input setup +344, output setup +357, input hold -8, output hold +183
   * - u_coef.g_store[2].u_store.u_ram/clk
     - -40.0
     - 262.6
     - -39.0
     - +1.0
     - -
     - 155.5
     - -25.4
     - balances input hold: input setup +432, output setup +360, input hold -17, output hold +182
   * - u_coef.g_store[3].u_store.u_ram/clk
     - -40.0
     - 263.5
     - -38.2
     - +1.8
     - -
     - 156.4
     - -24.5
     - balances input hold: input setup +446, output setup +374, input hold -17, output hold +180
   * - u_coef.u_pend_gate.u_gate/GCLK
     - -40.0
     - 262.5
     - -39.1
     - +0.9
     - 11.3
     - 159.9
     - -21.0
     - balances output setup: input setup +456, output setup -14, input hold +1, output hold +46
   * - u_fh_fifo.u_regfile.u_ram/rclk
     - -40.0
     - 253.8
     - -47.9
     - -7.9
     - -
     - 148.6
     - -32.3
     - balances input hold: input setup +197, output setup +314, input hold -9, output hold +192
   * - u_res_fifo0.u_regfile.u_ram/wclk
     - -40.0
     - 261.6
     - -40.1
     - -0.1
     - -
     - 153.0
     - -27.8
     - balances input hold: input setup +317, no output setup, input hold -11, no output hold
   * - u_res_fifo1.u_regfile.u_ram/wclk
     - -40.0
     - 260.4
     - -41.2
     - -1.2
     - -
     - 151.6
     - -29.2
     - balances input hold: input setup +311, no output setup, input hold -7, no output hold
   * - u_res_fifo2.u_regfile.u_ram/wclk
     - -40.0
     - 261.0
     - -40.6
     - -0.6
     - -
     - 152.4
     - -28.4
     - balances input hold: input setup +331, no output setup, input hold -18, no output hold
   * - u_res_fifo3.u_regfile.u_ram/wclk
     - -40.0
     - 257.0
     - -44.6
     - -4.6
     - -
     - 149.5
     - -31.3
     - balances input hold: input setup +257, no output setup, input hold -18, no output hold
   * - u_rls.g_bank[0].g_acc[0].u_term_gate.u_gate/GCLK
     - +20.0
     - 317.3
     - +15.6
     - -4.4
     - 3.4
     - 190.0
     - +9.1
     - balances input setup: input setup +6, output setup +61, input hold +47, output hold +33
   * - u_rls.g_bank[0].g_acc[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 343.9
     - +42.3
     - +2.3
     - 2.5
     - 205.4
     - +24.5
     - balances input setup: input setup -6, output setup +76, input hold +50, output hold +35
   * - u_rls.g_bank[0].g_acc[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 344.4
     - +42.8
     - +2.8
     - 6.2
     - 206.0
     - +25.1
     - balances input setup: input setup -9, output setup +74, input hold +50, output hold +31
   * - u_rls.g_bank[0].g_acc[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 344.5
     - +42.8
     - +2.8
     - 6.4
     - 205.9
     - +25.0
     - balances input setup: input setup -8, output setup +75, input hold +50, output hold +31
   * - u_rls.g_bank[0].g_acc[4].u_term_gate.u_gate/GCLK
     - +20.0
     - 316.3
     - +14.7
     - -5.3
     - 3.3
     - 189.5
     - +8.7
     - balances input setup: input setup +1, output setup +54, input hold +48, output hold +41
   * - u_rls.g_bank[0].g_acc[5].u_term_gate.u_gate/GCLK
     - +20.0
     - 316.3
     - +14.7
     - -5.3
     - 6.5
     - 189.6
     - +8.8
     - balances input setup: input setup +4, output setup +62, input hold +43, output hold +34
   * - u_rls.g_bank[0].u_copy0.u_ram/clk
     - -40.0
     - 253.8
     - -47.8
     - -7.8
     - -
     - 148.7
     - -32.2
     - balances input hold: input setup +460, output setup +71, input hold -19, output hold +184
   * - u_rls.g_bank[0].u_copy1.u_ram/clk
     - -40.0
     - 254.7
     - -46.9
     - -6.9
     - -
     - 149.5
     - -31.3
     - balances input hold: input setup +476, output setup +82, input hold -18, output hold +187
   * - u_rls.g_bank[1].u_copy0.u_ram/clk
     - -40.0
     - 257.2
     - -44.4
     - -4.4
     - -
     - 152.0
     - -28.9
     - balances input hold: input setup +476, output setup +153, input hold -18, output hold +184
   * - u_rls.g_bank[1].u_copy1.u_ram/clk
     - -40.0
     - 257.2
     - -44.4
     - -4.4
     - -
     - 152.1
     - -28.7
     - balances input hold: input setup +474, output setup +152, input hold -15, output hold +184
   * - u_rls.u_back_gate.u_gate/GCLK
     - -40.0
     - 258.6
     - -43.0
     - -3.0
     - 8.5
     - 156.0
     - -24.8
     - balances output setup: input setup +523, output setup +16, input hold +17, output hold +33
   * - u_rls.u_gq_gate.u_gate/GCLK
     - +40.0
     - 343.5
     - +41.9
     - +1.9
     - 0.4
     - 200.1
     - +19.3
     - balances input setup: input setup -19, output setup +317, input hold +53, output hold +34
   * - u_rls.u_mid_gate.u_gate/GCLK
     - -20.0
     - 271.9
     - -29.7
     - -9.7
     - 11.4
     - 161.0
     - -19.8
     - balances output setup: input setup +521, output setup +3, input hold +16, output hold +15
   * - u_rls.u_reciprocal_gate.u_gate/GCLK
     - +30.0
     - 332.2
     - +30.5
     - +0.5
     - 4.9
     - 197.6
     - +16.7
     - balances input setup: input setup +2, output setup +80, input hold +44, output hold +14
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 261.3
     - -40.4
     - -0.4
     - -
     - 152.8
     - -28.1
     - balances output setup and input hold: input setup +367, output setup -95, input hold -12, output hold +227
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 258.4
     - -43.2
     - -3.2
     - -
     - 149.7
     - -31.2
     - balances output setup and input hold: input setup +374, output setup -56, input hold +2, output hold +217
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 258.1
     - -43.5
     - -3.5
     - -
     - 150.7
     - -30.2
     - balances output setup and input hold: input setup +286, output setup -39, input hold -9, output hold +192
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 256.4
     - -45.3
     - -5.3
     - -
     - 148.8
     - -32.1
     - balances output setup and input hold: input setup +233, output setup -55, input hold -1, output hold +199
   * - u_snapshot.g_bank[0].u_bank.u_ram/clk
     - -40.0
     - 260.2
     - -41.4
     - -1.4
     - -
     - 153.4
     - -27.5
     - balances input hold: input setup +386, output setup +428, input hold -11, output hold +169
   * - u_snapshot.g_bank[1].u_bank.u_ram/clk
     - -40.0
     - 259.8
     - -41.8
     - -1.8
     - -
     - 153.0
     - -27.9
     - balances input hold: input setup +390, output setup +424, input hold -14, output hold +167
   * - u_snapshot.g_bank[2].u_bank.u_ram/clk
     - -40.0
     - 260.1
     - -41.6
     - -1.6
     - -
     - 153.3
     - -27.5
     - balances input hold: input setup +391, output setup +423, input hold -18, output hold +165
   * - u_snapshot.g_bank[3].u_bank.u_ram/clk
     - -40.0
     - 260.2
     - -41.4
     - -1.4
     - -
     - 153.4
     - -27.4
     - balances input hold: input setup +337, output setup +435, input hold -15, output hold +168
   * - u_snapshot.g_bank[4].u_bank.u_ram/clk
     - -40.0
     - 259.5
     - -42.1
     - -2.1
     - -
     - 152.7
     - -28.1
     - balances input hold: input setup +388, output setup +440, input hold -21, output hold +166
