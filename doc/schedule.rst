This table is written by ``flow/offset_plan.py`` through ``make offset-plan`` from
``runs/skew-03/tree-slacks.tsv``.

.. list-table::
   :header-rows: 1

   * - macro or gated group
     - offset (ps)
     - input setup, output setup at SS (ps)
     - input hold, output hold at FF (ps)
     - reason
   * - ``u_align.u_bank0.u_ram``
     - -40
     - 434.3, 174.0
     - -22.4, 210.7
     - balances input hold
   * - ``u_align.u_bank1.u_ram``
     - -40
     - 439.9, 170.0
     - -10.2, 199.9
     - balances input hold
   * - ``u_align.u_bank2.u_ram``
     - -40
     - 468.5, 238.6
     - -9.2, 193.1
     - balances input hold
   * - ``u_align.u_bank3.u_ram``
     - -40
     - 485.7, 243.7
     - -5.6, 190.4
     - balances input hold
   * - ``u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -34.8, 139.2
     - 32.9, 23.2
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -44.0, 161.3
     - 37.7, 11.7
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -57.7, 133.0
     - 35.7, 23.9
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -59.1, 137.7
     - 39.8, 16.3
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -51.0, 143.2
     - 38.8, 29.0
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -66.3, 79.5
     - 36.7, 24.6
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -44.3, 169.8
     - 39.0, 17.0
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -45.6, 162.8
     - 38.9, 12.4
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -54.4, 149.0
     - 35.2, 18.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -58.8, 132.5
     - 32.8, 26.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -47.5, 140.2
     - 35.7, 19.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -56.3, 138.7
     - 36.5, 25.9
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -44.0, 169.3
     - 36.4, 20.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -45.1, 157.5
     - 40.1, 12.8
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -56.3, 149.1
     - 37.9, 20.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -61.0, 141.5
     - 42.0, 19.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -50.2, 154.3
     - 44.0, 24.8
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -60.4, 140.3
     - 44.5, 26.1
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -44.9, 160.4
     - 43.7, 14.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -41.5, 161.8
     - 40.5, 10.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -52.9, 146.7
     - 39.9, 19.1
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -60.0, 109.3
     - 41.7, 16.8
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -47.6, 146.7
     - 42.3, 17.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -67.3, 142.6
     - 42.7, 26.0
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -44.8, 146.2
     - 41.4, 13.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -44.1, 154.8
     - 40.3, 22.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -53.7, 133.4
     - 36.3, 16.2
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -57.0, 100.1
     - 43.6, 24.6
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -49.1, 158.4
     - 40.0, 21.8
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -68.4, 129.0
     - 36.2, 15.0
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -44.1, 151.1
     - 39.1, 14.8
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -47.1, 125.1
     - 39.5, 12.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -54.5, 136.7
     - 37.5, 14.3
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -58.4, 100.0
     - 38.4, 28.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -53.9, 148.3
     - 36.1, 27.6
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -56.4, 132.6
     - 34.8, 13.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -42.7, 143.8
     - 41.7, 20.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -42.9, 123.4
     - 36.4, 12.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -53.5, 119.6
     - 35.8, 11.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -58.7, 115.5
     - 45.0, 15.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -48.4, 120.4
     - 42.5, 19.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -61.8, 117.2
     - 43.8, 11.7
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -33.0, 128.9
     - 37.2, 23.7
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -49.8, 126.1
     - 41.2, 14.2
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -54.5, 118.3
     - 36.2, 12.6
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -57.9, 117.8
     - 42.0, 16.2
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -53.2, 137.5
     - 44.3, 21.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -54.6, 123.9
     - 39.1, 21.1
     - balances input setup
   * - ``u_coef.g_store[0].u_store.u_ram``
     - -40
     - 330.6, 336.9
     - -4.8, 208.3
     - balances input hold
   * - ``u_coef.g_store[1].u_store.u_ram``
     - -40
     - 370.4, 338.7
     - -7.4, 199.5
     - balances input hold
   * - ``u_coef.g_store[2].u_store.u_ram``
     - -40
     - 386.7, 368.5
     - -12.5, 187.5
     - balances input hold
   * - ``u_coef.g_store[3].u_store.u_ram``
     - -40
     - 385.8, 372.7
     - -13.4, 184.2
     - balances input hold
   * - ``u_coef.u_pend_gate``
     - -40
     - 474.9, -130.6
     - 5.4, 40.5
     - balances output setup
   * - ``u_fh_fifo.u_regfile.u_ram``
     - -40
     - 158.4, 320.7
     - -19.2, 188.9
     - balances input hold
   * - ``u_fine_delay.g_branch[0].u_branch_gate``
     - +0
     - 102.5, 453.3
     - 92.3, 20.8
     - no side under the margin
   * - ``u_fine_delay.g_branch[1].u_branch_gate``
     - +0
     - 103.5, 451.8
     - 93.7, 18.9
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[2].u_branch_gate``
     - +0
     - 111.9, 446.5
     - 96.0, 20.8
     - no side under the margin
   * - ``u_fine_delay.g_branch[3].u_branch_gate``
     - +0
     - 100.4, 441.5
     - 92.3, 27.6
     - no side under the margin
   * - ``u_lag_window.g_branch[0].u_branch_gate``
     - +0
     - 134.6, 438.4
     - 32.4, 22.6
     - no side under the margin
   * - ``u_lag_window.g_branch[1].u_branch_gate``
     - +0
     - 125.0, 450.1
     - 35.2, 18.2
     - output hold +18.2 short, input hold +35.2, under 50 to spare
   * - ``u_lag_window.g_branch[2].u_branch_gate``
     - +0
     - 125.7, 451.9
     - 35.1, 17.2
     - output hold +17.2 short, input hold +35.1, under 50 to spare
   * - ``u_lag_window.g_branch[3].u_branch_gate``
     - +0
     - 124.8, 459.1
     - 34.6, 15.1
     - output hold +15.1 short, input hold +34.6, under 50 to spare
   * - ``u_parser.u_cfg_gate``
     - -20
     - 133.5, -63.5
     - 14.5, 15.6
     - balances output setup
   * - ``u_parser.u_stage_gate``
     - +0
     - 22.1, 224.9
     - 21.8, 5.4
     - output hold +5.4 short, input hold +21.8, under 50 to spare
   * - ``u_res_fifo0.u_regfile.u_ram``
     - -40
     - 272.0, none
     - -6.2, none
     - balances input hold
   * - ``u_res_fifo1.u_regfile.u_ram``
     - -40
     - 279.0, none
     - -5.5, none
     - balances input hold
   * - ``u_res_fifo2.u_regfile.u_ram``
     - -20
     - 266.1, none
     - 10.9, none
     - balances input hold
   * - ``u_res_fifo3.u_regfile.u_ram``
     - -40
     - 260.8, none
     - -12.2, none
     - balances input hold
   * - ``u_rls.g_bank[0].g_acc[0].u_term_gate``
     - +0
     - -24.9, 46.9
     - 50.7, 35.4
     - input setup -24.9 short, output setup +46.9, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[1].u_term_gate``
     - +0
     - -26.2, 44.8
     - 43.8, 41.7
     - input setup -26.2 short, output setup +44.8, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[2].u_term_gate``
     - +0
     - -27.3, 44.9
     - 51.3, 46.5
     - input setup -27.3 short, output setup +44.9, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[3].u_term_gate``
     - +0
     - -22.6, 44.4
     - 47.3, 44.4
     - input setup -22.6 short, output setup +44.4, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[4].u_term_gate``
     - +0
     - -25.5, 37.0
     - 46.3, 44.5
     - input setup -25.5 short, output setup +37.0, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[5].u_term_gate``
     - +0
     - -25.6, 37.2
     - 44.4, 37.0
     - input setup -25.6 short, output setup +37.2, under 50 to spare
   * - ``u_rls.g_bank[0].u_copy0.u_ram``
     - -40
     - 482.4, 69.8
     - -10.9, 182.7
     - balances input hold
   * - ``u_rls.g_bank[0].u_copy1.u_ram``
     - -40
     - 480.2, 73.0
     - -11.6, 181.8
     - balances input hold
   * - ``u_rls.g_bank[0].u_correction_gate``
     - +0
     - -34.9, -58.4
     - 66.7, 63.8
     - input setup -34.9 short, output setup -58.4; output setup -58.4 short, input setup -34.9, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[0].u_term_gate``
     - +0
     - -28.2, 24.4
     - 61.4, 47.9
     - input setup -28.2 short, output setup +24.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[1].u_term_gate``
     - +0
     - -27.4, 20.5
     - 59.4, 46.3
     - input setup -27.4 short, output setup +20.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[2].u_term_gate``
     - +0
     - -29.4, 15.3
     - 53.0, 45.4
     - input setup -29.4 short, output setup +15.3; output setup +15.3 short, input setup -29.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[3].u_term_gate``
     - +0
     - -24.7, 11.6
     - 56.3, 48.9
     - input setup -24.7 short, output setup +11.6; output setup +11.6 short, input setup -24.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[4].u_term_gate``
     - +0
     - -35.8, 20.7
     - 61.0, 48.2
     - input setup -35.8 short, output setup +20.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[5].u_term_gate``
     - +0
     - -31.6, 15.9
     - 59.9, 44.6
     - input setup -31.6 short, output setup +15.9; output setup +15.9 short, input setup -31.6, under 50 to spare
   * - ``u_rls.g_bank[1].u_copy0.u_ram``
     - -40
     - 458.5, 127.6
     - -6.7, 186.4
     - balances input hold
   * - ``u_rls.g_bank[1].u_copy1.u_ram``
     - -40
     - 456.7, 130.1
     - -14.5, 188.2
     - balances input hold
   * - ``u_rls.g_bank[1].u_correction_gate``
     - +0
     - -46.7, -56.5
     - 39.0, 54.9
     - input setup -46.7 short, output setup -56.5; output setup -56.5 short, input setup -46.7, under 50 to spare
   * - ``u_rls.g_change[0].u_cycle_gate``
     - +0
     - -101.9, -72.6
     - 67.4, 62.9
     - input setup -101.9 short, output setup -72.6; output setup -72.6 short, input setup -101.9, under 50 to spare
   * - ``u_rls.g_change[1].u_cycle_gate``
     - +0
     - -105.5, -70.3
     - 74.4, 56.0
     - input setup -105.5 short, output setup -70.3; output setup -70.3 short, input setup -105.5, under 50 to spare
   * - ``u_rls.g_change[2].u_cycle_gate``
     - +0
     - -96.5, -88.9
     - 63.5, 67.5
     - input setup -96.5 short, output setup -88.9; output setup -88.9 short, input setup -96.5, under 50 to spare
   * - ``u_rls.g_gain[0].u_cycle_gate``
     - +0
     - 50.2, 276.1
     - 56.5, 42.0
     - no side under the margin
   * - ``u_rls.g_gain[1].u_cycle_gate``
     - +0
     - 24.5, 298.0
     - 74.6, 29.4
     - no side under the margin
   * - ``u_rls.g_gq[0].u_term_gate``
     - +0
     - 231.7, 158.6
     - 25.2, 41.2
     - no side under the margin
   * - ``u_rls.g_gq[1].u_term_gate``
     - +0
     - 230.0, 145.5
     - 26.0, 16.6
     - output hold +16.6 short, input hold +26.0, under 50 to spare
   * - ``u_rls.g_gq[2].u_term_gate``
     - +0
     - 229.8, 162.3
     - 26.5, 16.7
     - output hold +16.7 short, input hold +26.5, under 50 to spare
   * - ``u_rls.g_gq[3].u_term_gate``
     - +0
     - 229.2, 160.0
     - 26.1, 36.4
     - no side under the margin
   * - ``u_rls.g_gq[4].u_term_gate``
     - +0
     - 229.5, 153.1
     - 27.3, 17.0
     - output hold +17.0 short, input hold +27.3, under 50 to spare
   * - ``u_rls.g_gq[5].u_term_gate``
     - +0
     - 228.3, 168.7
     - 27.4, 15.0
     - output hold +15.0 short, input hold +27.4, under 50 to spare
   * - ``u_rls.g_gs[0].u_term_gate``
     - +0
     - 35.5, 278.3
     - 74.5, 40.4
     - no side under the margin
   * - ``u_rls.g_gs[1].u_term_gate``
     - +20
     - 20.6, 275.5
     - 83.6, 12.2
     - balances output hold
   * - ``u_rls.g_gs[2].u_term_gate``
     - +40
     - 15.0, 281.9
     - 76.8, 36.6
     - balances input setup
   * - ``u_rls.g_gs[3].u_term_gate``
     - +40
     - 12.6, 299.1
     - 77.1, 32.5
     - balances input setup
   * - ``u_rls.g_gs[4].u_term_gate``
     - +0
     - 20.3, 290.6
     - 83.4, 39.5
     - no side under the margin
   * - ``u_rls.g_gs[5].u_term_gate``
     - +40
     - 19.4, 296.7
     - 81.8, 40.4
     - balances input setup
   * - ``u_rls.u_alpha_gate``
     - +0
     - -40.6, -51.5
     - 38.2, 48.7
     - input setup -40.6 short, output setup -51.5; output setup -51.5 short, input setup -40.6, under 50 to spare
   * - ``u_rls.u_back_gate``
     - +0
     - 528.8, 54.4
     - 15.7, 21.6
     - input hold +15.7 short, output hold +21.6, under 50 to spare
   * - ``u_rls.u_divider.u_step_gate``
     - +0
     - 89.7, 287.6
     - 9.5, 49.7
     - input hold +9.5 short, output hold +49.7, under 50 to spare
   * - ``u_rls.u_front_gate``
     - +0
     - 497.1, 94.0
     - -0.9, 3.5
     - input hold -0.9 short, output hold +3.5; output hold +3.5 short, input hold -0.9, under 50 to spare
   * - ``u_rls.u_front_u_gate``
     - +0
     - 455.3, 41.7
     - 12.4, 47.9
     - input hold +12.4 short, output hold +47.9, under 50 to spare
   * - ``u_rls.u_gq_gate``
     - +40
     - -44.6, 308.7
     - 32.7, 30.0
     - balances input setup
   * - ``u_rls.u_gs_gate``
     - +0
     - 342.3, 446.2
     - 53.9, 37.8
     - no side under the margin
   * - ``u_rls.u_mid_gate``
     - -20
     - 531.3, -83.6
     - 3.5, 15.7
     - balances output setup
   * - ``u_rls.u_next_gate``
     - +0
     - 331.4, -116.5
     - 15.6, -0.9
     - output setup would take +10 ps, under 20
   * - ``u_rls.u_reciprocal_gate``
     - +40
     - -11.6, 79.3
     - 48.7, 9.5
     - balances input setup
   * - ``u_rx_fifo0.u_regfile.u_ram``
     - -40
     - 380.8, -102.7
     - 5.3, 222.2
     - balances output setup and input hold
   * - ``u_rx_fifo1.u_regfile.u_ram``
     - -40
     - 389.4, -81.8
     - 3.1, 216.3
     - balances output setup and input hold
   * - ``u_rx_fifo2.u_regfile.u_ram``
     - -40
     - 360.3, -80.7
     - 5.7, 179.5
     - balances output setup and input hold
   * - ``u_rx_fifo3.u_regfile.u_ram``
     - -40
     - 250.2, -91.0
     - 3.4, 181.3
     - balances output setup and input hold
   * - ``u_snapshot.g_bank[0].u_bank.u_ram``
     - -40
     - 374.6, 414.7
     - -17.7, 175.3
     - balances input hold
   * - ``u_snapshot.g_bank[1].u_bank.u_ram``
     - -40
     - 370.6, 416.6
     - -14.2, 177.4
     - balances input hold
   * - ``u_snapshot.g_bank[2].u_bank.u_ram``
     - -40
     - 369.6, 424.5
     - -12.6, 170.8
     - balances input hold
   * - ``u_snapshot.g_bank[3].u_bank.u_ram``
     - -40
     - 378.3, 427.4
     - -11.2, 175.2
     - balances input hold
   * - ``u_snapshot.g_bank[4].u_bank.u_ram``
     - -40
     - 380.1, 425.1
     - -16.4, 178.8
     - balances input hold
   * - ``u_snapshot.u_tag_gate``
     - +0
     - 181.1, 122.0
     - 29.5, 31.5
     - no side under the margin
