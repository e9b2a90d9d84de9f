This table is written by ``flow/offset_plan.py`` through ``make offset-plan`` from
``runs/skew-01/tree-slacks.tsv``.

.. list-table::
   :header-rows: 1

   * - macro or gated group
     - offset (ps)
     - input setup, output setup at SS (ps)
     - input hold, output hold at FF (ps)
     - reason
   * - ``u_align.u_bank0.u_ram``
     - -40
     - 424.4, 195.4
     - -13.2, 227.2
     - balances input hold
   * - ``u_align.u_bank1.u_ram``
     - -40
     - 445.2, 197.9
     - -8.9, 223.3
     - balances input hold
   * - ``u_align.u_bank2.u_ram``
     - -40
     - 479.6, 264.2
     - -18.0, 202.5
     - balances input hold
   * - ``u_align.u_bank3.u_ram``
     - -40
     - 483.1, 273.2
     - -10.5, 202.0
     - balances input hold
   * - ``u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -18.9, 181.3
     - 42.0, 16.2
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -29.4, 152.0
     - 36.7, 18.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -7.7, 149.7
     - 50.9, 12.4
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 14.0, 192.7
     - 44.5, 21.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -12.8, 136.6
     - 48.0, 16.7
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -14.2, 173.8
     - 53.2, 13.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate``
     - +30
     - -28.1, 157.4
     - 19.9, 19.5
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate``
     - +30
     - -30.2, 141.9
     - 23.8, 18.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -5.8, 151.8
     - 51.7, 15.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 14.5, 186.3
     - 43.8, 23.4
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -16.3, 131.8
     - 51.8, 10.6
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -15.5, 172.8
     - 51.5, 14.3
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -21.9, 144.4
     - 35.0, 19.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate``
     - +20
     - -32.8, 146.7
     - 16.3, 21.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -4.6, 184.7
     - 49.9, 14.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 17.9, 193.0
     - 44.9, 20.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -16.7, 166.3
     - 51.6, 11.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate``
     - +40
     - 5.7, 155.9
     - 46.4, 23.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -13.9, 118.5
     - 30.0, 19.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate``
     - +20
     - -33.2, 149.6
     - 17.8, 19.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate``
     - +40
     - 8.5, 170.3
     - 36.7, 24.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate``
     - +0
     - 20.3, 183.0
     - 44.4, 22.7
     - no side under the margin
   * - ``u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -17.3, 173.2
     - 52.2, 10.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -13.8, 164.1
     - 51.5, 10.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -10.0, 146.4
     - 26.1, 27.5
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -26.7, 148.6
     - 26.5, 22.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -5.5, 170.0
     - 43.6, 15.6
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 4.8, 188.4
     - 45.4, 22.3
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -14.6, 164.8
     - 50.4, 16.5
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -12.1, 176.8
     - 51.3, 13.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -13.9, 140.7
     - 25.8, 24.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -25.6, 147.1
     - 27.0, 22.7
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -5.9, 176.1
     - 43.9, 16.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 15.6, 182.3
     - 46.1, 24.2
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -15.9, 164.1
     - 51.4, 16.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -14.0, 164.0
     - 50.6, 14.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate``
     - +0
     - -11.3, 34.2
     - 26.7, 22.5
     - input setup -11.3 short, output setup +34.2, under 50 to spare
   * - ``u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -28.1, 144.3
     - 29.0, 21.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate``
     - +40
     - 6.8, 169.9
     - 41.9, 25.2
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 17.1, 200.2
     - 46.0, 19.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -12.5, 175.8
     - 42.0, 15.5
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -13.7, 175.9
     - 43.6, 14.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate``
     - +0
     - -35.6, 43.6
     - 27.9, 20.9
     - input setup -35.6 short, output setup +43.6, under 50 to spare
   * - ``u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -29.5, 144.9
     - 30.5, 19.2
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate``
     - +40
     - 0.1, 174.8
     - 39.8, 19.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 13.2, 194.9
     - 44.5, 21.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -15.1, 182.8
     - 45.3, 12.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -13.3, 178.8
     - 43.4, 9.8
     - balances input setup
   * - ``u_coef.g_store[0].u_store.u_ram``
     - -40
     - 342.1, 336.5
     - -4.6, 191.3
     - balances input hold
   * - ``u_coef.g_store[1].u_store.u_ram``
     - -40
     - 344.2, 357.2
     - -7.6, 182.7
     - balances input hold
   * - ``u_coef.g_store[2].u_store.u_ram``
     - -40
     - 431.9, 360.0
     - -17.3, 181.6
     - balances input hold
   * - ``u_coef.g_store[3].u_store.u_ram``
     - -40
     - 446.4, 373.7
     - -16.6, 180.1
     - balances input hold
   * - ``u_coef.u_pend_gate``
     - -40
     - 456.4, -13.7
     - 1.4, 46.4
     - balances output setup
   * - ``u_fh_fifo.u_regfile.u_ram``
     - -40
     - 197.3, 314.2
     - -9.3, 191.7
     - balances input hold
   * - ``u_fine_delay.g_branch[0].u_branch_gate``
     - +0
     - 137.0, 437.5
     - 100.6, 25.9
     - no side under the margin
   * - ``u_fine_delay.g_branch[1].u_branch_gate``
     - +0
     - 136.7, 431.5
     - 99.8, 28.3
     - no side under the margin
   * - ``u_fine_delay.g_branch[2].u_branch_gate``
     - +0
     - 138.1, 437.0
     - 100.2, 26.4
     - no side under the margin
   * - ``u_fine_delay.g_branch[3].u_branch_gate``
     - +0
     - 136.4, 436.5
     - 101.9, 25.2
     - no side under the margin
   * - ``u_lag_window.g_branch[0].u_branch_gate``
     - +0
     - 169.2, 436.5
     - 25.0, 25.1
     - no side under the margin
   * - ``u_lag_window.g_branch[1].u_branch_gate``
     - +0
     - 169.0, 434.5
     - 25.7, 23.8
     - no side under the margin
   * - ``u_lag_window.g_branch[2].u_branch_gate``
     - +0
     - 175.4, 449.5
     - 28.0, 16.6
     - output hold +16.6 short, input hold +28.0, under 50 to spare
   * - ``u_lag_window.g_branch[3].u_branch_gate``
     - +0
     - 179.1, 448.3
     - 24.4, 16.4
     - output hold +16.4 short, input hold +24.4, under 50 to spare
   * - ``u_parser.u_cfg_gate``
     - +0
     - 221.8, 9.5
     - 6.4, 1.6
     - output setup would take +0 ps, under 20
   * - ``u_parser.u_stage_gate``
     - +0
     - 63.2, 214.5
     - 35.7, 1.4
     - output hold +1.4 short, input hold +35.7, under 50 to spare
   * - ``u_res_fifo0.u_regfile.u_ram``
     - -40
     - 317.1, none
     - -10.7, none
     - balances input hold
   * - ``u_res_fifo1.u_regfile.u_ram``
     - -40
     - 310.9, none
     - -6.6, none
     - balances input hold
   * - ``u_res_fifo2.u_regfile.u_ram``
     - -40
     - 331.0, none
     - -17.8, none
     - balances input hold
   * - ``u_res_fifo3.u_regfile.u_ram``
     - -40
     - 257.3, none
     - -18.1, none
     - balances input hold
   * - ``u_rls.g_bank[0].g_acc[0].u_term_gate``
     - +20
     - 6.3, 61.3
     - 46.8, 33.4
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[1].u_term_gate``
     - +40
     - -6.2, 75.8
     - 49.6, 35.0
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[2].u_term_gate``
     - +40
     - -9.0, 74.2
     - 50.0, 30.8
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[3].u_term_gate``
     - +40
     - -8.0, 74.9
     - 50.4, 30.8
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[4].u_term_gate``
     - +20
     - 1.4, 54.2
     - 48.2, 40.9
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[5].u_term_gate``
     - +20
     - 4.2, 62.1
     - 42.8, 34.1
     - balances input setup
   * - ``u_rls.g_bank[0].u_copy0.u_ram``
     - -40
     - 459.7, 71.2
     - -18.7, 183.6
     - balances input hold
   * - ``u_rls.g_bank[0].u_copy1.u_ram``
     - -40
     - 476.4, 81.5
     - -17.5, 187.1
     - balances input hold
   * - ``u_rls.g_bank[0].u_correction_gate``
     - +0
     - 9.6, 28.5
     - 49.1, 46.9
     - input setup +9.6 short, output setup +28.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[0].u_term_gate``
     - +0
     - -0.6, 3.6
     - 60.0, 50.6
     - input setup -0.6 short, output setup +3.6; output setup +3.6 short, input setup -0.6, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[1].u_term_gate``
     - +0
     - -3.4, 10.2
     - 60.6, 48.8
     - input setup -3.4 short, output setup +10.2; output setup +10.2 short, input setup -3.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[2].u_term_gate``
     - +0
     - -2.4, 15.8
     - 56.9, 43.3
     - input setup -2.4 short, output setup +15.8; output setup +15.8 short, input setup -2.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[3].u_term_gate``
     - +0
     - -6.0, 19.9
     - 58.1, 45.2
     - input setup -6.0 short, output setup +19.9; output setup +19.9 short, input setup -6.0, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[4].u_term_gate``
     - +0
     - -1.8, 5.1
     - 60.2, 48.4
     - input setup -1.8 short, output setup +5.1; output setup +5.1 short, input setup -1.8, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[5].u_term_gate``
     - +0
     - 3.6, 13.0
     - 59.5, 46.4
     - input setup +3.6 short, output setup +13.0; output setup +13.0 short, input setup +3.6, under 50 to spare
   * - ``u_rls.g_bank[1].u_copy0.u_ram``
     - -40
     - 475.9, 152.7
     - -17.8, 183.7
     - balances input hold
   * - ``u_rls.g_bank[1].u_copy1.u_ram``
     - -40
     - 474.1, 151.9
     - -15.0, 183.8
     - balances input hold
   * - ``u_rls.g_bank[1].u_correction_gate``
     - +0
     - -18.5, 13.1
     - 46.1, 19.2
     - input setup -18.5 short, output setup +13.1; output setup +13.1 short, input setup -18.5; output hold +19.2 short, input hold +46.1, under 50 to spare
   * - ``u_rls.g_change[0].u_cycle_gate``
     - +0
     - -65.1, -34.2
     - 59.4, 58.6
     - input setup -65.1 short, output setup -34.2; output setup -34.2 short, input setup -65.1, under 50 to spare
   * - ``u_rls.g_change[1].u_cycle_gate``
     - +0
     - -59.9, -29.2
     - 61.4, 62.0
     - input setup -59.9 short, output setup -29.2; output setup -29.2 short, input setup -59.9, under 50 to spare
   * - ``u_rls.g_change[2].u_cycle_gate``
     - +0
     - -63.8, -31.8
     - 62.3, 60.7
     - input setup -63.8 short, output setup -31.8; output setup -31.8 short, input setup -63.8, under 50 to spare
   * - ``u_rls.g_gain[0].u_cycle_gate``
     - +0
     - 63.4, 232.5
     - 68.7, 35.2
     - no side under the margin
   * - ``u_rls.g_gain[1].u_cycle_gate``
     - +0
     - 63.1, 243.6
     - 69.2, 37.8
     - no side under the margin
   * - ``u_rls.g_gq[0].u_term_gate``
     - +0
     - 241.2, 227.9
     - 36.3, 33.5
     - no side under the margin
   * - ``u_rls.g_gq[1].u_term_gate``
     - +0
     - 255.0, 218.2
     - 27.5, 32.7
     - no side under the margin
   * - ``u_rls.g_gq[2].u_term_gate``
     - +0
     - 241.4, 217.4
     - 26.8, 30.6
     - no side under the margin
   * - ``u_rls.g_gq[3].u_term_gate``
     - +0
     - 261.0, 210.5
     - 21.6, 33.9
     - no side under the margin
   * - ``u_rls.g_gq[4].u_term_gate``
     - +0
     - 245.3, 220.5
     - 27.4, 21.7
     - no side under the margin
   * - ``u_rls.g_gq[5].u_term_gate``
     - +0
     - 262.2, 218.4
     - 20.2, 33.4
     - no side under the margin
   * - ``u_rls.g_gs[0].u_term_gate``
     - +0
     - 120.1, 330.7
     - 47.1, 41.0
     - no side under the margin
   * - ``u_rls.g_gs[1].u_term_gate``
     - +0
     - 101.3, 315.0
     - 52.4, 33.2
     - no side under the margin
   * - ``u_rls.g_gs[2].u_term_gate``
     - +0
     - 116.5, 313.6
     - 50.8, 50.6
     - no side under the margin
   * - ``u_rls.g_gs[3].u_term_gate``
     - +0
     - 116.7, 313.1
     - 49.5, 50.1
     - no side under the margin
   * - ``u_rls.g_gs[4].u_term_gate``
     - +0
     - 101.9, 323.4
     - 52.7, 41.3
     - no side under the margin
   * - ``u_rls.g_gs[5].u_term_gate``
     - +0
     - 101.7, 328.0
     - 52.7, 43.1
     - no side under the margin
   * - ``u_rls.u_alpha_gate``
     - +0
     - 9.5, 2.4
     - 33.0, 43.6
     - input setup +9.5 short, output setup +2.4; output setup +2.4 short, input setup +9.5, under 50 to spare
   * - ``u_rls.u_back_gate``
     - -40
     - 522.7, 16.2
     - 17.4, 32.7
     - balances output setup
   * - ``u_rls.u_divider.u_step_gate``
     - +0
     - 280.3, 277.3
     - 13.9, 49.3
     - input hold +13.9 short, output hold +49.3, under 50 to spare
   * - ``u_rls.u_front_gate``
     - +0
     - 503.6, 58.4
     - 10.7, 16.2
     - input hold +10.7 short, output hold +16.2; output hold +16.2 short, input hold +10.7, under 50 to spare
   * - ``u_rls.u_front_u_gate``
     - +0
     - 478.5, 73.9
     - 20.6, 59.6
     - no side under the margin
   * - ``u_rls.u_gq_gate``
     - +40
     - -18.9, 316.7
     - 52.7, 33.8
     - balances input setup
   * - ``u_rls.u_gs_gate``
     - +0
     - 387.1, 489.7
     - 15.4, 40.3
     - input hold +15.4 short, output hold +40.3, under 50 to spare
   * - ``u_rls.u_mid_gate``
     - -20
     - 520.6, 3.1
     - 16.2, 15.4
     - balances output setup
   * - ``u_rls.u_next_gate``
     - +0
     - 423.2, -45.7
     - 1.6, 10.7
     - output setup would take -10 ps, under 20
   * - ``u_rls.u_reciprocal_gate``
     - +30
     - 2.4, 80.5
     - 43.6, 13.9
     - balances input setup
   * - ``u_rx_fifo0.u_regfile.u_ram``
     - -40
     - 367.4, -94.7
     - -12.2, 226.8
     - balances output setup and input hold
   * - ``u_rx_fifo1.u_regfile.u_ram``
     - -40
     - 374.1, -55.9
     - 2.2, 216.7
     - balances output setup and input hold
   * - ``u_rx_fifo2.u_regfile.u_ram``
     - -40
     - 286.5, -38.9
     - -8.8, 192.1
     - balances output setup and input hold
   * - ``u_rx_fifo3.u_regfile.u_ram``
     - -40
     - 233.1, -55.0
     - -0.9, 199.1
     - balances output setup and input hold
   * - ``u_snapshot.g_bank[0].u_bank.u_ram``
     - -40
     - 386.5, 427.5
     - -11.1, 169.4
     - balances input hold
   * - ``u_snapshot.g_bank[1].u_bank.u_ram``
     - -40
     - 389.7, 424.5
     - -13.7, 166.8
     - balances input hold
   * - ``u_snapshot.g_bank[2].u_bank.u_ram``
     - -40
     - 391.1, 423.2
     - -18.4, 164.9
     - balances input hold
   * - ``u_snapshot.g_bank[3].u_bank.u_ram``
     - -40
     - 336.8, 435.3
     - -15.1, 167.8
     - balances input hold
   * - ``u_snapshot.g_bank[4].u_bank.u_ram``
     - -40
     - 387.7, 439.5
     - -21.3, 165.6
     - balances input hold
   * - ``u_snapshot.u_tag_gate``
     - +0
     - 167.6, 143.4
     - 39.9, 46.0
     - no side under the margin
