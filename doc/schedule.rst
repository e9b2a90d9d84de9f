This table is written by ``flow/offset_plan.py`` through ``make offset-plan`` from
``runs/skew-04/tree-slacks.tsv``.

.. list-table::
   :header-rows: 1

   * - macro or gated group
     - offset (ps)
     - input setup, output setup at SS (ps)
     - input hold, output hold at FF (ps)
     - reason
   * - ``u_align.u_bank0.u_ram``
     - -40
     - 451.6, 177.0
     - -13.5, 210.5
     - balances input hold
   * - ``u_align.u_bank1.u_ram``
     - -40
     - 466.6, 178.5
     - -15.3, 206.8
     - balances input hold
   * - ``u_align.u_bank2.u_ram``
     - -40
     - 481.5, 251.3
     - -11.4, 181.9
     - balances input hold
   * - ``u_align.u_bank3.u_ram``
     - -40
     - 479.1, 254.5
     - -14.3, 184.7
     - balances input hold
   * - ``u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -30.9, 148.6
     - 26.3, 16.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -26.4, 140.9
     - 29.2, 12.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -32.9, 177.5
     - 26.1, 20.4
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -32.7, 161.2
     - 29.2, 18.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate``
     - +30
     - -25.7, 174.7
     - 20.1, 15.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -28.2, 139.9
     - 25.0, 21.9
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -39.1, 151.4
     - 28.3, 22.5
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate``
     - +30
     - -25.6, 147.8
     - 18.9, 12.3
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -39.6, 180.7
     - 27.8, 17.2
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate``
     - +30
     - -40.9, 151.5
     - 18.4, 28.3
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate``
     - +30
     - -26.0, 170.9
     - 23.4, 21.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -27.4, 140.7
     - 26.7, 23.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -30.8, 134.6
     - 30.5, 28.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -24.7, 107.7
     - 29.7, 15.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -38.7, 172.1
     - 30.9, 17.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -38.7, 152.6
     - 33.0, 20.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -38.7, 159.8
     - 27.0, 19.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -28.1, 143.9
     - 32.2, 23.3
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -40.8, 147.6
     - 34.7, 19.9
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -24.5, 106.1
     - 29.7, 17.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -37.9, 185.3
     - 29.2, 19.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -35.3, 144.1
     - 35.2, 18.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -28.5, 168.0
     - 27.3, 25.8
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -26.1, 143.1
     - 33.1, 15.2
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -40.0, 153.4
     - 36.6, 19.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -23.4, 155.2
     - 26.1, 15.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -46.8, 133.8
     - 34.3, 20.0
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -36.1, 155.3
     - 34.2, 13.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -27.5, 162.5
     - 29.6, 23.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -23.6, 139.0
     - 32.5, 25.0
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -34.0, 161.8
     - 39.1, 14.8
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -25.1, 161.6
     - 27.7, 15.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -37.8, 134.1
     - 30.6, 13.6
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -37.1, 155.1
     - 34.6, 21.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -26.0, 154.4
     - 28.0, 22.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -27.4, 129.4
     - 36.0, 17.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -31.8, 142.6
     - 33.9, 18.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate``
     - +30
     - -18.6, 149.3
     - 20.8, 17.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate``
     - +30
     - -30.0, 149.1
     - 23.6, 25.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -39.2, 164.9
     - 35.7, 21.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -25.8, 141.1
     - 32.4, 25.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -29.0, 131.4
     - 31.8, 23.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -32.6, 142.9
     - 36.5, 10.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate``
     - +30
     - -21.6, 152.5
     - 22.8, 17.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate``
     - +30
     - -40.1, 155.5
     - 23.0, 18.7
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -39.4, 165.5
     - 37.0, 22.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -27.0, 146.8
     - 27.1, 25.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -34.8, 149.6
     - 39.7, 18.2
     - balances input setup
   * - ``u_coef.g_store[0].u_store.u_ram``
     - -40
     - 390.8, 301.4
     - -21.3, 202.1
     - balances input hold
   * - ``u_coef.g_store[1].u_store.u_ram``
     - -40
     - 391.8, 356.8
     - -3.7, 190.3
     - balances input hold
   * - ``u_coef.g_store[2].u_store.u_ram``
     - -40
     - 383.9, 322.5
     - -17.4, 189.3
     - balances input hold
   * - ``u_coef.g_store[3].u_store.u_ram``
     - -40
     - 426.5, 332.7
     - -12.4, 187.6
     - balances input hold
   * - ``u_coef.u_pend_gate``
     - -40
     - 440.8, -21.9
     - 0.2, 43.5
     - balances output setup
   * - ``u_fh_fifo.u_regfile.u_ram``
     - -40
     - 172.3, 306.6
     - -13.5, 186.9
     - balances input hold
   * - ``u_fine_delay.g_branch[0].u_branch_gate``
     - +0
     - 157.8, 407.1
     - 105.2, 17.3
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[1].u_branch_gate``
     - +0
     - 159.0, 415.4
     - 106.3, 16.9
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[2].u_branch_gate``
     - +0
     - 156.7, 425.0
     - 112.9, 16.0
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[3].u_branch_gate``
     - +0
     - 169.9, 430.2
     - 109.5, 12.3
     - asks +20 ps for its output hold, but one delay buffer of the tree stage overshoots the 5 ps tuning bound and is taken back, and the eco stage's swaps left the group 18 ps short of its offset, over the 15 ps of the offset table (flow extraction of the layout of commit caf1723); hold repair serves its output hold instead
   * - ``u_lag_window.g_branch[0].u_branch_gate``
     - +0
     - 174.0, 436.6
     - 22.5, 28.7
     - no side under the margin
   * - ``u_lag_window.g_branch[1].u_branch_gate``
     - +0
     - 173.3, 427.8
     - 21.5, 27.6
     - no side under the margin
   * - ``u_lag_window.g_branch[2].u_branch_gate``
     - +0
     - 173.4, 435.3
     - 21.9, 17.2
     - output hold +17.2 short, input hold +21.9, under 50 to spare
   * - ``u_lag_window.g_branch[3].u_branch_gate``
     - +0
     - 175.3, 408.3
     - 22.0, 20.1
     - no side under the margin
   * - ``u_parser.u_cfg_gate``
     - +0
     - 224.4, -68.0
     - 7.1, 1.1
     - output setup would take +0 ps, under 20
   * - ``u_parser.u_stage_gate``
     - +0
     - 63.4, 199.4
     - 14.6, 0.2
     - input hold +14.6 short, output hold +0.2; output hold +0.2 short, input hold +14.6, under 50 to spare
   * - ``u_res_fifo0.u_regfile.u_ram``
     - -40
     - 287.4, none
     - -15.6, none
     - balances input hold
   * - ``u_res_fifo1.u_regfile.u_ram``
     - -40
     - 291.4, none
     - -12.1, none
     - balances input hold
   * - ``u_res_fifo2.u_regfile.u_ram``
     - -40
     - 311.3, none
     - -21.0, none
     - balances input hold
   * - ``u_res_fifo3.u_regfile.u_ram``
     - -40
     - 261.1, none
     - -23.4, none
     - balances input hold
   * - ``u_rls.g_bank[0].g_acc[0].u_term_gate``
     - +0
     - -5.7, 47.2
     - 58.8, 40.2
     - input setup -5.7 short, output setup +47.2, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[1].u_term_gate``
     - +0
     - -6.4, 34.8
     - 58.6, 41.6
     - input setup -6.4 short, output setup +34.8, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[2].u_term_gate``
     - +0
     - -8.9, 49.0
     - 60.4, 31.2
     - input setup -8.9 short, output setup +49.0, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[3].u_term_gate``
     - +0
     - -7.7, 40.6
     - 59.6, 30.2
     - input setup -7.7 short, output setup +40.6, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[4].u_term_gate``
     - +0
     - -5.8, 35.6
     - 60.1, 40.3
     - input setup -5.8 short, output setup +35.6, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[5].u_term_gate``
     - +0
     - -7.6, 40.3
     - 56.4, 33.7
     - input setup -7.6 short, output setup +40.3, under 50 to spare
   * - ``u_rls.g_bank[0].u_copy0.u_ram``
     - -40
     - 445.4, 98.4
     - -24.6, 180.5
     - balances input hold
   * - ``u_rls.g_bank[0].u_copy1.u_ram``
     - -40
     - 455.8, 113.9
     - -18.0, 188.7
     - balances input hold
   * - ``u_rls.g_bank[0].u_correction_gate``
     - +0
     - -13.5, -5.4
     - 45.9, 28.2
     - input setup -13.5 short, output setup -5.4; output setup -5.4 short, input setup -13.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[0].u_term_gate``
     - +0
     - 5.1, 47.2
     - 60.3, 49.0
     - input setup +5.1 short, output setup +47.2, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[1].u_term_gate``
     - +0
     - 5.2, 38.7
     - 56.0, 52.9
     - input setup +5.2 short, output setup +38.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[2].u_term_gate``
     - +0
     - 4.6, 46.9
     - 55.6, 49.5
     - input setup +4.6 short, output setup +46.9, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[3].u_term_gate``
     - +0
     - 4.6, 47.0
     - 56.4, 51.3
     - input setup +4.6 short, output setup +47.0, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[4].u_term_gate``
     - +0
     - 6.9, 49.5
     - 54.5, 52.0
     - input setup +6.9 short, output setup +49.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[5].u_term_gate``
     - +0
     - 7.7, 48.1
     - 56.9, 47.6
     - input setup +7.7 short, output setup +48.1, under 50 to spare
   * - ``u_rls.g_bank[1].u_copy0.u_ram``
     - -40
     - 452.7, 173.7
     - -17.9, 184.8
     - balances input hold
   * - ``u_rls.g_bank[1].u_copy1.u_ram``
     - -40
     - 446.5, 183.9
     - -11.2, 180.5
     - balances input hold
   * - ``u_rls.g_bank[1].u_correction_gate``
     - +0
     - -12.7, -18.2
     - 47.6, 57.3
     - input setup -12.7 short, output setup -18.2; output setup -18.2 short, input setup -12.7, under 50 to spare
   * - ``u_rls.g_change[0].u_cycle_gate``
     - +0
     - -54.2, -60.1
     - 74.7, 42.7
     - input setup -54.2 short, output setup -60.1; output setup -60.1 short, input setup -54.2, under 50 to spare
   * - ``u_rls.g_change[1].u_cycle_gate``
     - +0
     - -51.7, -53.5
     - 77.4, 54.5
     - input setup -51.7 short, output setup -53.5; output setup -53.5 short, input setup -51.7, under 50 to spare
   * - ``u_rls.g_change[2].u_cycle_gate``
     - +0
     - -49.5, -33.0
     - 68.6, 51.4
     - input setup -49.5 short, output setup -33.0; output setup -33.0 short, input setup -49.5, under 50 to spare
   * - ``u_rls.g_gain[0].u_cycle_gate``
     - +0
     - 57.7, 276.0
     - 53.3, 35.3
     - no side under the margin
   * - ``u_rls.g_gain[1].u_cycle_gate``
     - +0
     - 57.3, 242.4
     - 55.0, 34.0
     - no side under the margin
   * - ``u_rls.g_gq[0].u_term_gate``
     - +0
     - 244.9, 190.5
     - 19.3, 29.8
     - input hold +19.3 short, output hold +29.8, under 50 to spare
   * - ``u_rls.g_gq[1].u_term_gate``
     - +0
     - 246.3, 203.0
     - 19.5, 12.1
     - input hold +19.5 short, output hold +12.1; output hold +12.1 short, input hold +19.5, under 50 to spare
   * - ``u_rls.g_gq[2].u_term_gate``
     - +0
     - 247.4, 155.6
     - 17.9, 30.1
     - input hold +17.9 short, output hold +30.1, under 50 to spare
   * - ``u_rls.g_gq[3].u_term_gate``
     - +0
     - 244.8, 187.2
     - 19.6, 15.9
     - input hold +19.6 short, output hold +15.9; output hold +15.9 short, input hold +19.6, under 50 to spare
   * - ``u_rls.g_gq[4].u_term_gate``
     - +0
     - 233.3, 194.7
     - 27.0, 18.6
     - output hold +18.6 short, input hold +27.0, under 50 to spare
   * - ``u_rls.g_gq[5].u_term_gate``
     - +0
     - 247.0, 166.6
     - 19.3, 17.8
     - input hold +19.3 short, output hold +17.8; output hold +17.8 short, input hold +19.3, under 50 to spare
   * - ``u_rls.g_gs[0].u_term_gate``
     - +0
     - 52.0, 299.0
     - 64.6, 27.1
     - no side under the margin
   * - ``u_rls.g_gs[1].u_term_gate``
     - +0
     - 53.6, 304.4
     - 70.7, 34.8
     - no side under the margin
   * - ``u_rls.g_gs[2].u_term_gate``
     - +0
     - 53.9, 317.8
     - 71.6, 49.6
     - no side under the margin
   * - ``u_rls.g_gs[3].u_term_gate``
     - +0
     - 52.9, 315.9
     - 71.7, 45.5
     - no side under the margin
   * - ``u_rls.g_gs[4].u_term_gate``
     - +0
     - 53.3, 308.9
     - 71.7, 36.5
     - no side under the margin
   * - ``u_rls.g_gs[5].u_term_gate``
     - +0
     - 51.3, 317.1
     - 65.7, 39.3
     - no side under the margin
   * - ``u_rls.u_alpha_gate``
     - +0
     - -35.0, 26.3
     - 31.8, 41.9
     - input setup -35.0 short, output setup +26.3, under 50 to spare
   * - ``u_rls.u_back_gate``
     - +0
     - 413.6, 71.9
     - 14.1, 23.2
     - input hold +14.1 short, output hold +23.2, under 50 to spare
   * - ``u_rls.u_divider.u_step_gate``
     - +0
     - 245.7, 274.4
     - 27.6, 41.6
     - no side under the margin
   * - ``u_rls.u_front_gate``
     - +0
     - 470.2, 87.5
     - 13.2, 10.6
     - input hold +13.2 short, output hold +10.6; output hold +10.6 short, input hold +13.2, under 50 to spare
   * - ``u_rls.u_front_u_gate``
     - +0
     - 466.4, 18.7
     - 17.1, 50.3
     - holds u_rls.front_u[106], the first register of scan chain 10 and so the port register of scan_in[10], whose clock the port skew limit holds within 37 ps of the mean arrival; at -40 ps it failed that limit by 5.6 ps (run final-10)
   * - ``u_rls.u_gq_gate``
     - +40
     - -32.3, 261.9
     - 32.4, 46.8
     - balances input setup
   * - ``u_rls.u_gs_gate``
     - +0
     - 422.3, 474.1
     - 43.2, 26.2
     - no side under the margin
   * - ``u_rls.u_mid_gate``
     - +0
     - 530.5, 28.1
     - 10.6, 14.1
     - input hold +10.6 short, output hold +14.1; output hold +14.1 short, input hold +10.6, under 50 to spare
   * - ``u_rls.u_next_gate``
     - -20
     - 286.1, -70.4
     - 1.1, 13.2
     - balances output setup
   * - ``u_rls.u_reciprocal_gate``
     - +0
     - 26.3, 67.0
     - 41.9, 27.6
     - no side under the margin
   * - ``u_rx_fifo0.u_regfile.u_ram``
     - -40
     - 344.4, -57.0
     - -9.3, 182.9
     - balances output setup and input hold
   * - ``u_rx_fifo1.u_regfile.u_ram``
     - -40
     - 306.9, -43.6
     - -1.6, 179.9
     - balances output setup and input hold
   * - ``u_rx_fifo2.u_regfile.u_ram``
     - -40
     - 321.5, -21.1
     - -14.0, 189.4
     - balances output setup and input hold
   * - ``u_rx_fifo3.u_regfile.u_ram``
     - -40
     - 251.3, -12.2
     - -12.0, 187.6
     - balances output setup and input hold
   * - ``u_snapshot.g_bank[0].u_bank.u_ram``
     - -40
     - 425.6, 411.6
     - -32.2, 166.1
     - balances input hold
   * - ``u_snapshot.g_bank[1].u_bank.u_ram``
     - -40
     - 301.3, 424.4
     - -22.6, 169.6
     - balances input hold
   * - ``u_snapshot.g_bank[2].u_bank.u_ram``
     - -40
     - 299.6, 425.1
     - -21.6, 169.2
     - balances input hold
   * - ``u_snapshot.g_bank[3].u_bank.u_ram``
     - -40
     - 349.6, 416.4
     - -29.0, 161.4
     - balances input hold
   * - ``u_snapshot.g_bank[4].u_bank.u_ram``
     - -40
     - 319.9, 419.6
     - -34.3, 161.0
     - balances input hold
   * - ``u_snapshot.u_tag_gate``
     - +0
     - 223.2, 164.8
     - 28.8, 32.6
     - no side under the margin
