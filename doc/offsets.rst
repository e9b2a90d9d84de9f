This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run final-13, commit 2fdd3fc.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (296.5 ps at SS, 178.4 ps at FF).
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
     - 258.4
     - -38.1
     - +1.9
     - -
     - 149.8
     - -28.6
     - balances input hold: input setup +452, output setup +177, input hold -14, output hold +210
   * - u_align.u_bank1.u_ram/clk
     - -40.0
     - 259.0
     - -37.5
     - +2.5
     - -
     - 150.4
     - -28.0
     - balances input hold: input setup +467, output setup +178, input hold -15, output hold +207
   * - u_align.u_bank2.u_ram/clk
     - -40.0
     - 253.2
     - -43.3
     - -3.3
     - -
     - 150.6
     - -27.8
     - balances input hold: input setup +482, output setup +251, input hold -11, output hold +182
   * - u_align.u_bank3.u_ram/clk
     - -40.0
     - 258.4
     - -38.1
     - +1.9
     - -
     - 152.3
     - -26.2
     - balances input hold: input setup +479, output setup +254, input hold -14, output hold +185
   * - u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.6
     - +46.1
     - +6.1
     - 14.6
     - 200.7
     - +22.2
     - balances input setup: input setup -31, output setup +149, input hold +26, output hold +17
   * - u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.4
     - +40.0
     - -0.0
     - 3.2
     - 199.2
     - +20.8
     - balances input setup: input setup -26, output setup +141, input hold +29, output hold +13
   * - u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.3
     - +39.8
     - -0.2
     - 2.3
     - 197.8
     - +19.4
     - balances input setup: input setup -33, output setup +178, input hold +26, output hold +20
   * - u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 334.3
     - +37.8
     - -2.2
     - 13.6
     - 198.5
     - +20.1
     - balances input setup: input setup -33, output setup +161, input hold +29, output hold +18
   * - u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +30.0
     - 328.3
     - +31.8
     - +1.8
     - 2.9
     - 196.6
     - +18.2
     - balances input setup: input setup -26, output setup +175, input hold +20, output hold +15
   * - u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.3
     - +39.8
     - -0.2
     - 14.3
     - 197.4
     - +19.0
     - balances input setup: input setup -28, output setup +140, input hold +25, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.8
     - +40.3
     - +0.3
     - 5.7
     - 199.5
     - +21.0
     - balances input setup: input setup -39, output setup +151, input hold +28, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +30.0
     - 329.4
     - +32.9
     - +2.9
     - 5.4
     - 194.8
     - +16.4
     - balances input setup: input setup -26, output setup +148, input hold +19, output hold +12
   * - u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.6
     - +41.1
     - +1.1
     - 2.7
     - 197.8
     - +19.4
     - balances input setup: input setup -40, output setup +181, input hold +28, output hold +17
   * - u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +30.0
     - 328.2
     - +31.7
     - +1.7
     - 14.7
     - 196.6
     - +18.2
     - balances input setup: input setup -41, output setup +152, input hold +18, output hold +28
   * - u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +30.0
     - 328.4
     - +31.9
     - +1.9
     - 6.9
     - 195.9
     - +17.5
     - balances input setup: input setup -26, output setup +171, input hold +23, output hold +22
   * - u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 332.9
     - +36.4
     - -3.6
     - 2.7
     - 195.4
     - +17.0
     - balances input setup: input setup -27, output setup +141, input hold +27, output hold +23
   * - u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.4
     - +41.0
     - +1.0
     - 1.9
     - 201.6
     - +23.1
     - balances input setup: input setup -31, output setup +135, input hold +30, output hold +28
   * - u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 334.7
     - +38.2
     - -1.8
     - 4.1
     - 198.2
     - +19.7
     - balances input setup: input setup -25, output setup +108, input hold +30, output hold +16
   * - u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.4
     - +42.9
     - +2.9
     - 7.5
     - 201.0
     - +22.5
     - balances input setup: input setup -39, output setup +172, input hold +31, output hold +18
   * - u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.7
     - +43.3
     - +3.3
     - 2.8
     - 199.9
     - +21.5
     - balances input setup: input setup -39, output setup +153, input hold +33, output hold +21
   * - u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.8
     - +41.4
     - +1.4
     - 19.2
     - 199.4
     - +21.0
     - balances input setup: input setup -39, output setup +160, input hold +27, output hold +20
   * - u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.7
     - +43.2
     - +3.2
     - 3.2
     - 198.8
     - +20.4
     - balances input setup: input setup -28, output setup +144, input hold +32, output hold +23
   * - u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 332.9
     - +36.4
     - -3.6
     - 4.2
     - 197.6
     - +19.2
     - balances input setup: input setup -41, output setup +148, input hold +35, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.4
     - +39.9
     - -0.1
     - 4.2
     - 197.2
     - +18.7
     - balances input setup: input setup -24, output setup +106, input hold +30, output hold +18
   * - u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.6
     - +40.1
     - +0.1
     - 3.7
     - 198.5
     - +20.0
     - balances input setup: input setup -38, output setup +185, input hold +29, output hold +20
   * - u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.8
     - +44.3
     - +4.3
     - 2.9
     - 200.0
     - +21.6
     - balances input setup: input setup -35, output setup +144, input hold +35, output hold +18
   * - u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.8
     - +41.3
     - +1.3
     - 6.1
     - 200.0
     - +21.6
     - balances input setup: input setup -28, output setup +168, input hold +27, output hold +26
   * - u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 332.9
     - +36.4
     - -3.6
     - 6.0
     - 196.0
     - +17.6
     - balances input setup: input setup -26, output setup +143, input hold +33, output hold +15
   * - u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 342.0
     - +45.5
     - +5.5
     - 18.6
     - 200.2
     - +21.7
     - balances input setup: input setup -40, output setup +153, input hold +37, output hold +19
   * - u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 334.9
     - +38.5
     - -1.5
     - 5.2
     - 197.8
     - +19.3
     - balances input setup: input setup -23, output setup +155, input hold +26, output hold +15
   * - u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.5
     - +41.0
     - +1.0
     - 14.8
     - 199.0
     - +20.6
     - balances input setup: input setup -47, output setup +134, input hold +34, output hold +20
   * - u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 333.3
     - +36.8
     - -3.2
     - 4.1
     - 197.8
     - +19.4
     - balances input setup: input setup -36, output setup +155, input hold +34, output hold +14
   * - u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.7
     - +40.2
     - +0.2
     - 9.2
     - 198.3
     - +19.8
     - balances input setup: input setup -28, output setup +162, input hold +30, output hold +23
   * - u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 337.3
     - +40.9
     - +0.9
     - 11.0
     - 197.9
     - +19.5
     - balances input setup: input setup -24, output setup +139, input hold +32, output hold +25
   * - u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.7
     - +40.2
     - +0.2
     - 1.2
     - 198.0
     - +19.6
     - balances input setup: input setup -34, output setup +162, input hold +39, output hold +15
   * - u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.7
     - +42.2
     - +2.2
     - 7.5
     - 197.9
     - +19.5
     - balances input setup: input setup -25, output setup +162, input hold +28, output hold +15
   * - u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.2
     - +41.7
     - +1.7
     - 6.2
     - 197.9
     - +19.5
     - balances input setup: input setup -38, output setup +134, input hold +31, output hold +14
   * - u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 341.1
     - +44.6
     - +4.6
     - 2.2
     - 205.8
     - +27.3
     - balances input setup: input setup -37, output setup +155, input hold +35, output hold +22
   * - u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 336.2
     - +39.7
     - -0.3
     - 6.5
     - 198.1
     - +19.6
     - balances input setup: input setup -26, output setup +154, input hold +28, output hold +22
   * - u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.6
     - +42.1
     - +2.1
     - 3.7
     - 203.4
     - +24.9
     - balances input setup: input setup -27, output setup +129, input hold +36, output hold +17
   * - u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.6
     - +43.1
     - +3.1
     - 3.1
     - 198.8
     - +20.3
     - balances input setup: input setup -32, output setup +143, input hold +34, output hold +19
   * - u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate.u_gate/GCLK
     - +30.0
     - 325.2
     - +28.7
     - -1.3
     - 11.6
     - 194.1
     - +15.6
     - balances input setup: input setup -19, output setup +149, input hold +21, output hold +17
   * - u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate.u_gate/GCLK
     - +30.0
     - 325.8
     - +29.3
     - -0.7
     - 5.2
     - 195.8
     - +17.4
     - balances input setup: input setup -30, output setup +149, input hold +24, output hold +26
   * - u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.0
     - +42.5
     - +2.5
     - 2.9
     - 205.9
     - +27.5
     - balances input setup: input setup -39, output setup +165, input hold +36, output hold +22
   * - u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 340.0
     - +43.6
     - +3.6
     - 4.1
     - 200.9
     - +22.5
     - balances input setup: input setup -26, output setup +141, input hold +32, output hold +26
   * - u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 338.2
     - +41.7
     - +1.7
     - 2.4
     - 203.6
     - +25.1
     - balances input setup: input setup -29, output setup +131, input hold +32, output hold +23
   * - u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.8
     - +43.3
     - +3.3
     - 4.3
     - 198.9
     - +20.5
     - balances input setup: input setup -33, output setup +143, input hold +36, output hold +11
   * - u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate.u_gate/GCLK
     - +30.0
     - 328.4
     - +31.9
     - +1.9
     - 7.2
     - 194.5
     - +16.0
     - balances input setup: input setup -22, output setup +152, input hold +23, output hold +17
   * - u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate.u_gate/GCLK
     - +30.0
     - 326.6
     - +30.1
     - +0.1
     - 2.8
     - 193.7
     - +15.2
     - balances input setup: input setup -40, output setup +156, input hold +23, output hold +19
   * - u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate.u_gate/GCLK
     - +40.0
     - 341.7
     - +45.3
     - +5.3
     - 2.5
     - 206.2
     - +27.7
     - balances input setup: input setup -39, output setup +166, input hold +37, output hold +22
   * - u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate.u_gate/GCLK
     - +40.0
     - 333.4
     - +36.9
     - -3.1
     - 3.7
     - 198.8
     - +20.3
     - balances input setup: input setup -27, output setup +147, input hold +27, output hold +25
   * - u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate.u_gate/GCLK
     - +40.0
     - 339.2
     - +42.8
     - +2.8
     - 2.7
     - 204.1
     - +25.7
     - balances input setup: input setup -35, output setup +150, input hold +40, output hold +18
   * - u_coef.g_store[0].u_store.u_ram/clk
     - -40.0
     - 259.2
     - -37.3
     - +2.7
     - -
     - 155.0
     - -23.4
     - balances input hold: input setup +391, output setup +301, input hold -21, output hold +202
   * - u_coef.g_store[1].u_store.u_ram/clk
     - -40.0
     - 259.4
     - -37.1
     - +2.9
     - -
     - 155.2
     - -23.2
     - balances input hold: input setup +392, output setup +357, input hold -4, output hold +190
   * - u_coef.g_store[2].u_store.u_ram/clk
     - -40.0
     - 266.2
     - -30.3
     - +9.7
     - -
     - 156.6
     - -21.9
     - balances input hold: input setup +384, output setup +322, input hold -17, output hold +189
   * - u_coef.g_store[3].u_store.u_ram/clk
     - -40.0
     - 265.7
     - -30.8
     - +9.2
     - -
     - 156.2
     - -22.3
     - balances input hold: input setup +426, output setup +333, input hold -12, output hold +188
   * - u_coef.u_pend_gate.u_gate/GCLK
     - -40.0
     - 260.4
     - -36.0
     - +4.0
     - 7.2
     - 155.4
     - -23.1
     - balances output setup: input setup +441, output setup -22, input hold +0, output hold +44
   * - u_fh_fifo.u_regfile.u_ram/rclk
     - -40.0
     - 255.9
     - -40.6
     - -0.6
     - -
     - 150.0
     - -28.4
     - balances input hold: input setup +172, output setup +307, input hold -14, output hold +187
   * - u_res_fifo0.u_regfile.u_ram/wclk
     - -40.0
     - 259.3
     - -37.2
     - +2.8
     - -
     - 150.6
     - -27.8
     - balances input hold: input setup +287, no output setup, input hold -16, no output hold
   * - u_res_fifo1.u_regfile.u_ram/wclk
     - -40.0
     - 256.2
     - -40.3
     - -0.3
     - -
     - 151.7
     - -26.7
     - balances input hold: input setup +291, no output setup, input hold -12, no output hold
   * - u_res_fifo2.u_regfile.u_ram/wclk
     - -40.0
     - 255.2
     - -41.2
     - -1.2
     - -
     - 150.7
     - -27.8
     - balances input hold: input setup +311, no output setup, input hold -21, no output hold
   * - u_res_fifo3.u_regfile.u_ram/wclk
     - -40.0
     - 254.8
     - -41.7
     - -1.7
     - -
     - 150.2
     - -28.3
     - balances input hold: input setup +261, no output setup, input hold -23, no output hold
   * - u_rls.g_bank[0].u_copy0.u_ram/clk
     - -40.0
     - 256.2
     - -40.3
     - -0.3
     - -
     - 150.4
     - -28.0
     - balances input hold: input setup +445, output setup +98, input hold -25, output hold +180
   * - u_rls.g_bank[0].u_copy1.u_ram/clk
     - -40.0
     - 257.2
     - -39.2
     - +0.8
     - -
     - 151.4
     - -27.0
     - balances input hold: input setup +456, output setup +114, input hold -18, output hold +189
   * - u_rls.g_bank[1].u_copy0.u_ram/clk
     - -40.0
     - 259.2
     - -37.3
     - +2.7
     - -
     - 153.5
     - -25.0
     - balances input hold: input setup +453, output setup +174, input hold -18, output hold +185
   * - u_rls.g_bank[1].u_copy1.u_ram/clk
     - -40.0
     - 259.4
     - -37.1
     - +2.9
     - -
     - 153.7
     - -24.8
     - balances input hold: input setup +446, output setup +184, input hold -11, output hold +180
   * - u_rls.u_gq_gate.u_gate/GCLK
     - +40.0
     - 332.5
     - +36.0
     - -4.0
     - 1.0
     - 197.1
     - +18.7
     - balances input setup: input setup -32, output setup +262, input hold +32, output hold +47
   * - u_rls.u_next_gate.u_gate/GCLK
     - -20.0
     - 271.2
     - -25.3
     - -5.3
     - 3.4
     - 168.2
     - -10.2
     - balances output setup: input setup +286, output setup -70, input hold +1, output hold +13
   * - u_rx_fifo0.u_regfile.u_ram/rclk
     - -40.0
     - 258.9
     - -37.6
     - +2.4
     - -
     - 150.4
     - -28.1
     - balances output setup and input hold: input setup +344, output setup -57, input hold -9, output hold +183
   * - u_rx_fifo1.u_regfile.u_ram/rclk
     - -40.0
     - 258.7
     - -37.7
     - +2.3
     - -
     - 150.2
     - -28.3
     - balances output setup and input hold: input setup +307, output setup -44, input hold -2, output hold +180
   * - u_rx_fifo2.u_regfile.u_ram/rclk
     - -40.0
     - 253.9
     - -42.5
     - -2.5
     - -
     - 149.3
     - -29.1
     - balances output setup and input hold: input setup +322, output setup -21, input hold -14, output hold +189
   * - u_rx_fifo3.u_regfile.u_ram/rclk
     - -40.0
     - 254.1
     - -42.4
     - -2.4
     - -
     - 149.5
     - -29.0
     - balances output setup and input hold: input setup +251, output setup -12, input hold -12, output hold +188
   * - u_snapshot.g_bank[0].u_bank.u_ram/clk
     - -40.0
     - 256.4
     - -40.1
     - -0.1
     - -
     - 154.1
     - -24.4
     - balances input hold: input setup +426, output setup +412, input hold -32, output hold +166
   * - u_snapshot.g_bank[1].u_bank.u_ram/clk
     - -40.0
     - 262.9
     - -33.6
     - +6.4
     - -
     - 153.3
     - -25.2
     - balances input hold: input setup +301, output setup +424, input hold -23, output hold +170
   * - u_snapshot.g_bank[2].u_bank.u_ram/clk
     - -40.0
     - 264.1
     - -32.4
     - +7.6
     - -
     - 154.4
     - -24.0
     - balances input hold: input setup +300, output setup +425, input hold -22, output hold +169
   * - u_snapshot.g_bank[3].u_bank.u_ram/clk
     - -40.0
     - 256.3
     - -40.1
     - -0.1
     - -
     - 154.1
     - -24.3
     - balances input hold: input setup +350, output setup +416, input hold -29, output hold +161
   * - u_snapshot.g_bank[4].u_bank.u_ram/clk
     - -40.0
     - 262.5
     - -33.9
     - +6.1
     - -
     - 152.9
     - -25.5
     - balances input hold: input setup +320, output setup +420, input hold -34, output hold +161
