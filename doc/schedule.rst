This table is written by ``flow/offset_plan.py`` through ``make offset-plan`` from
``runs/skew-06/tree-slacks.tsv``.

.. list-table::
   :header-rows: 1

   * - macro or gated group
     - offset (ps)
     - input setup, output setup at SS (ps)
     - input hold, output hold at FF (ps)
     - reason
   * - ``u_align.g_port[0].u_address_gate``
     - +0
     - -13.1, 420.2
     - 40.2, -0.3
     - its gate drives its 8 registers with no clock cell of its own in the routed block (flow of commit c095f3e), so the eco stage cannot tune its arrival; setup repair serves its input setup instead
   * - ``u_align.g_port[0].u_data_gate``
     - +40
     - 7.6, 489.9
     - 46.2, -17.2
     - balances input setup
   * - ``u_align.g_port[1].u_address_gate``
     - +0
     - 21.8, 486.1
     - 45.5, -7.3
     - scheduled +40 ps for its input setup, it reached +17.0 ps at SS in the release candidate's extraction (layout of commit 6b5eece), 23.0 ps short, over the 15 ps of the offset table; setup repair serves its input setup instead
   * - ``u_align.g_port[1].u_data_gate``
     - +40
     - 14.8, 531.7
     - 45.3, -16.8
     - balances input setup
   * - ``u_align.g_port[2].u_address_gate``
     - +0
     - 12.5, 507.6
     - 46.5, -16.1
     - scheduled +40 ps for its input setup, it reached +17.0 ps at SS in the release candidate's extraction (layout of commit 6b5eece), 23.0 ps short, over the 15 ps of the offset table; setup repair serves its input setup instead
   * - ``u_align.g_port[2].u_data_gate``
     - +0
     - 35.0, 511.1
     - 43.9, -22.6
     - output hold -22.6 short, input hold +43.9, under 50 to spare
   * - ``u_align.g_port[3].u_address_gate``
     - +0
     - 3.1, 513.7
     - 50.4, -25.1
     - scheduled +40 ps for its input setup, it reached +16.8 ps at SS in the release candidate's extraction (layout of commit 6b5eece), 23.2 ps short, over the 15 ps of the offset table; setup repair serves its input setup instead
   * - ``u_align.g_port[3].u_data_gate``
     - +0
     - 43.4, 504.1
     - 38.3, -23.6
     - output hold -23.6 short, input hold +38.3, under 50 to spare
   * - ``u_align.g_valid[0].u_valid_gate``
     - +0
     - 38.5, 324.2
     - 93.9, 61.9
     - no side under the margin
   * - ``u_align.g_valid[10].u_valid_gate``
     - +0
     - 85.4, 389.5
     - 101.8, 64.5
     - no side under the margin
   * - ``u_align.g_valid[11].u_valid_gate``
     - +0
     - 79.5, 385.5
     - 103.6, 60.8
     - no side under the margin
   * - ``u_align.g_valid[12].u_valid_gate``
     - +0
     - 82.8, 393.8
     - 86.4, 58.3
     - no side under the margin
   * - ``u_align.g_valid[13].u_valid_gate``
     - +0
     - 75.0, 390.2
     - 81.6, 63.6
     - no side under the margin
   * - ``u_align.g_valid[14].u_valid_gate``
     - +0
     - 109.9, 388.1
     - 80.5, 63.1
     - no side under the margin
   * - ``u_align.g_valid[15].u_valid_gate``
     - +0
     - 115.9, 392.3
     - 78.8, 64.9
     - no side under the margin
   * - ``u_align.g_valid[16].u_valid_gate``
     - +0
     - 69.3, 395.8
     - 81.6, 63.1
     - no side under the margin
   * - ``u_align.g_valid[17].u_valid_gate``
     - +0
     - 83.5, 391.9
     - 84.0, 66.0
     - no side under the margin
   * - ``u_align.g_valid[18].u_valid_gate``
     - +0
     - 78.4, 396.3
     - 88.4, 61.5
     - no side under the margin
   * - ``u_align.g_valid[19].u_valid_gate``
     - +0
     - 71.5, 396.5
     - 79.3, 65.9
     - no side under the margin
   * - ``u_align.g_valid[1].u_valid_gate``
     - +0
     - 39.2, 321.1
     - 87.3, 64.2
     - no side under the margin
   * - ``u_align.g_valid[20].u_valid_gate``
     - +0
     - 78.1, 401.1
     - 77.9, 68.3
     - no side under the margin
   * - ``u_align.g_valid[21].u_valid_gate``
     - +0
     - 82.1, 396.5
     - 80.7, 45.2
     - no side under the margin
   * - ``u_align.g_valid[22].u_valid_gate``
     - +0
     - 120.6, 399.2
     - 80.4, 46.0
     - no side under the margin
   * - ``u_align.g_valid[23].u_valid_gate``
     - +0
     - 114.9, 398.2
     - 78.0, 40.7
     - no side under the margin
   * - ``u_align.g_valid[24].u_valid_gate``
     - +0
     - 84.5, 386.4
     - 73.5, 50.1
     - no side under the margin
   * - ``u_align.g_valid[25].u_valid_gate``
     - +0
     - 81.5, 400.2
     - 84.7, 49.5
     - no side under the margin
   * - ``u_align.g_valid[26].u_valid_gate``
     - +0
     - 86.9, 391.4
     - 76.1, 50.2
     - no side under the margin
   * - ``u_align.g_valid[27].u_valid_gate``
     - +0
     - 85.8, 403.4
     - 78.4, 47.8
     - no side under the margin
   * - ``u_align.g_valid[28].u_valid_gate``
     - +0
     - 87.4, 411.9
     - 82.9, 47.4
     - no side under the margin
   * - ``u_align.g_valid[29].u_valid_gate``
     - +0
     - 80.8, 420.2
     - 88.3, 54.2
     - no side under the margin
   * - ``u_align.g_valid[2].u_valid_gate``
     - +0
     - 44.2, 325.1
     - 88.6, 59.6
     - no side under the margin
   * - ``u_align.g_valid[30].u_valid_gate``
     - +0
     - 100.1, 371.2
     - 83.6, 50.8
     - no side under the margin
   * - ``u_align.g_valid[31].u_valid_gate``
     - +0
     - 115.4, 384.5
     - 78.4, 46.0
     - no side under the margin
   * - ``u_align.g_valid[3].u_valid_gate``
     - +0
     - 54.2, 381.7
     - 80.8, 58.4
     - no side under the margin
   * - ``u_align.g_valid[4].u_valid_gate``
     - +0
     - 43.7, 364.4
     - 92.7, 52.5
     - no side under the margin
   * - ``u_align.g_valid[5].u_valid_gate``
     - +0
     - 61.4, 376.0
     - 91.1, 56.7
     - no side under the margin
   * - ``u_align.g_valid[6].u_valid_gate``
     - +0
     - 59.5, 349.8
     - 82.6, 55.2
     - no side under the margin
   * - ``u_align.g_valid[7].u_valid_gate``
     - +0
     - 72.4, 370.9
     - 83.8, 49.2
     - no side under the margin
   * - ``u_align.g_valid[8].u_valid_gate``
     - +0
     - 83.2, 347.7
     - 105.6, 50.4
     - no side under the margin
   * - ``u_align.g_valid[9].u_valid_gate``
     - +0
     - 75.3, 383.7
     - 93.4, 65.6
     - no side under the margin
   * - ``u_align.u_bank0.u_ram``
     - -40
     - 420.2, 187.5
     - -17.2, 214.6
     - balances input hold
   * - ``u_align.u_bank1.u_ram``
     - -40
     - 485.5, 187.2
     - -18.6, 208.9
     - balances input hold
   * - ``u_align.u_bank2.u_ram``
     - -40
     - 507.6, 262.0
     - -22.6, 191.7
     - balances input hold
   * - ``u_align.u_bank3.u_ram``
     - -40
     - 504.1, 254.1
     - -25.1, 195.1
     - balances input hold
   * - ``u_align.u_head_gate``
     - +0
     - 33.1, -30.3
     - 9.9, 23.2
     - output setup -30.3 short, input setup +33.1; input hold +9.9 short, output hold +23.2, under 50 to spare
   * - ``u_align.u_tail_gate``
     - +0
     - 556.3, 534.7
     - 19.9, 9.9
     - input hold +19.9 short, output hold +9.9; output hold +9.9 short, input hold +19.9, under 50 to spare
   * - ``u_basis.u_power_gate``
     - +0
     - 13.2, -43.7
     - 15.0, 16.2
     - input setup +13.2 short, output setup -43.7; output setup -43.7 short, input setup +13.2; input hold +15.0 short, output hold +16.2; output hold +16.2 short, input hold +15.0, under 50 to spare
   * - ``u_basis.u_sample_gate``
     - +0
     - -81.9, 13.2
     - 8.9, 15.0
     - input setup -81.9 short, output setup +13.2; output setup +13.2 short, input setup -81.9; input hold +8.9 short, output hold +15.0; output hold +15.0 short, input hold +8.9, under 50 to spare
   * - ``u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -15.3, 128.3
     - 36.6, 22.6
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate``
     - +40
     - 5.1, 178.5
     - 43.0, 14.4
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -9.7, 144.3
     - 43.3, 24.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 1.8, 175.8
     - 45.3, 22.1
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -1.6, 121.8
     - 48.5, 27.7
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -16.8, 118.6
     - 44.9, 28.9
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -23.3, 129.5
     - 37.8, 22.0
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -15.8, 169.4
     - 42.1, 20.3
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -12.7, 122.5
     - 43.2, 21.2
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 5.8, 158.8
     - 40.7, 21.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -0.7, 125.2
     - 47.8, 16.4
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -17.8, 115.4
     - 47.9, 13.6
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -23.2, 157.7
     - 34.5, 21.1
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -0.2, 174.2
     - 40.5, 15.9
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -13.8, 145.4
     - 45.3, 15.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 2.0, 166.5
     - 36.0, 23.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -1.8, 153.2
     - 56.6, 21.7
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -16.3, 152.8
     - 41.0, 21.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -17.6, 159.6
     - 39.9, 12.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate``
     - +40
     - 3.1, 172.9
     - 40.9, 24.3
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -13.9, 151.2
     - 41.6, 18.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 1.7, 174.1
     - 36.6, 19.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -1.5, 157.4
     - 51.9, 20.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -16.9, 150.2
     - 39.4, 20.7
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -18.4, 131.8
     - 35.9, 19.3
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate``
     - +40
     - 4.4, 162.6
     - 44.9, 24.5
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -9.6, 135.8
     - 43.3, 19.3
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 3.1, 165.3
     - 44.7, 29.2
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -1.8, 141.5
     - 50.7, 13.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -17.5, 142.1
     - 47.7, 29.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -16.9, 134.9
     - 33.6, 27.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate``
     - +40
     - 0.0, 158.7
     - 44.3, 13.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -22.3, 146.8
     - 50.8, 22.6
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 4.2, 173.6
     - 43.9, 16.7
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -1.1, 103.9
     - 45.7, 22.1
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -17.0, 124.4
     - 47.8, 28.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -24.6, 149.1
     - 37.4, 19.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate``
     - +40
     - 5.3, 185.2
     - 45.1, 16.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -11.0, 141.4
     - 46.1, 27.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 4.0, 170.3
     - 44.0, 20.5
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate``
     - +40
     - -4.1, 106.0
     - 48.0, 24.7
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -17.6, 145.3
     - 49.5, 17.2
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -23.7, 147.3
     - 37.6, 16.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate``
     - +40
     - 6.2, 182.6
     - 44.7, 21.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -8.6, 140.5
     - 43.3, 24.7
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 5.3, 164.5
     - 42.5, 19.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -3.1, 113.5
     - 51.3, 19.3
     - balances input setup and output hold
   * - ``u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -18.2, 146.9
     - 50.2, 16.3
     - balances input setup and output hold
   * - ``u_coef.g_job[0].u_job_gate``
     - +0
     - 52.1, -36.2
     - 52.2, 35.2
     - its gate drives its 15 registers with no clock cell of its own in the routed block (flow of commit c095f3e), where the eco stage stopped on it; setup repair serves its output setup instead
   * - ``u_coef.g_job[1].u_job_gate``
     - +0
     - 41.8, -25.8
     - 67.5, 25.0
     - output setup -25.8 short, input setup +41.8, under 50 to spare
   * - ``u_coef.g_job[2].u_job_gate``
     - +0
     - 24.7, -5.3
     - 57.7, 29.5
     - output setup -5.3 short, input setup +24.7, under 50 to spare
   * - ``u_coef.g_job[3].u_job_gate``
     - +0
     - 28.3, -23.6
     - 52.6, 41.0
     - output setup -23.6 short, input setup +28.3, under 50 to spare
   * - ``u_coef.g_read[0].u_read_gate``
     - +0
     - 406.4, 37.8
     - 177.9, 37.1
     - no side under the margin
   * - ``u_coef.g_read[1].u_read_gate``
     - +0
     - 410.1, 1.0
     - 164.4, 36.0
     - scheduled -40 ps for its output setup, it reached -11.6 ps at SS in the release candidate's extraction (layout of commit 6b5eece), 28.4 ps late, over the 15 ps of the offset table; setup repair serves its output setup instead
   * - ``u_coef.g_read[2].u_read_gate``
     - +0
     - 426.5, 23.7
     - 171.3, 38.7
     - no side under the margin
   * - ``u_coef.g_read[3].u_read_gate``
     - +0
     - 434.3, 34.2
     - 174.5, 42.5
     - no side under the margin
   * - ``u_coef.g_store[0].u_store.u_ram``
     - -40
     - 392.0, 406.4
     - -11.8, 177.9
     - balances input hold
   * - ``u_coef.g_store[1].u_store.u_ram``
     - -40
     - 342.6, 410.1
     - -11.9, 164.4
     - balances input hold
   * - ``u_coef.g_store[2].u_store.u_ram``
     - -40
     - 392.9, 426.5
     - -12.3, 171.3
     - balances input hold
   * - ``u_coef.g_store[3].u_store.u_ram``
     - -40
     - 389.0, 434.3
     - -16.8, 174.5
     - balances input hold
   * - ``u_coef.u_entry_gate``
     - +0
     - 10.1, 47.6
     - 17.8, 36.9
     - input setup +10.1 short, output setup +47.6; input hold +17.8 short, output hold +36.9, under 50 to spare
   * - ``u_coef.u_lead_gate``
     - +40
     - -18.7, 70.0
     - 64.1, 59.6
     - balances input setup
   * - ``u_coef.u_pend_gate``
     - -40
     - 529.7, -46.1
     - 13.6, 33.6
     - balances output setup
   * - ``u_coef.u_set_gate``
     - -20
     - 78.9, -39.0
     - 59.2, 67.4
     - balances output setup
   * - ``u_coef.u_switch_gate``
     - +0
     - -9.4, 63.4
     - 57.4, 55.7
     - its gate drives its 16 registers with no clock cell of its own in the routed block (flow of commit c095f3e), so the eco stage cannot tune its arrival; setup repair serves its input setup instead
   * - ``u_fh_fifo.u_regfile.u_ram``
     - -40
     - 205.6, 351.8
     - 1.7, 169.9
     - balances input hold
   * - ``u_fine_delay.g_branch[0].u_branch_gate``
     - +0
     - 188.8, 437.3
     - 92.3, 23.6
     - no side under the margin
   * - ``u_fine_delay.g_branch[1].u_branch_gate``
     - +0
     - 183.2, 424.3
     - 91.3, 26.0
     - no side under the margin
   * - ``u_fine_delay.g_branch[2].u_branch_gate``
     - +0
     - 186.5, 430.3
     - 91.2, 25.5
     - no side under the margin
   * - ``u_fine_delay.g_branch[3].u_branch_gate``
     - +0
     - 187.2, 439.4
     - 93.6, 21.1
     - asks +20 ps for its output hold, but one delay buffer of the tree stage overshoots the 5 ps tuning bound and is taken back, and the eco stage's swaps left the group 18 ps short of its offset, over the 15 ps of the offset table (flow extraction of the layout of commit caf1723); hold repair serves its output hold instead
   * - ``u_fine_delay.u_out_gate``
     - +0
     - -39.3, -81.9
     - 13.9, 8.9
     - input setup -39.3 short, output setup -81.9; output setup -81.9 short, input setup -39.3; input hold +13.9 short, output hold +8.9; output hold +8.9 short, input hold +13.9, under 50 to spare
   * - ``u_fine_delay.u_part_gate``
     - +0
     - -57.5, -39.3
     - 25.5, 13.9
     - input setup -57.5 short, output setup -39.3; output setup -39.3 short, input setup -57.5; output hold +13.9 short, input hold +25.5, under 50 to spare
   * - ``u_fine_delay.u_tap_gate``
     - +0
     - 23.9, -57.5
     - 12.5, 25.5
     - output setup -57.5 short, input setup +23.9; input hold +12.5 short, output hold +25.5, under 50 to spare
   * - ``u_lag_window.g_branch[0].u_branch_gate``
     - +0
     - 178.3, 412.7
     - 24.3, 34.1
     - no side under the margin
   * - ``u_lag_window.g_branch[1].u_branch_gate``
     - +0
     - 165.1, 410.5
     - 24.4, 30.8
     - no side under the margin
   * - ``u_lag_window.g_branch[2].u_branch_gate``
     - +0
     - 175.6, 423.5
     - 26.0, 23.4
     - no side under the margin
   * - ``u_lag_window.g_branch[3].u_branch_gate``
     - +0
     - 175.9, 429.7
     - 25.9, 24.9
     - no side under the margin
   * - ``u_lag_window.u_out_gate``
     - -20
     - 105.2, 0.5
     - 5.4, 14.5
     - balances output setup
   * - ``u_lane.g_snap[3].u_snap_gate``
     - +0
     - 596.9, 579.7
     - 23.5, -0.8
     - output hold -0.8 short, input hold +23.5, under 50 to spare
   * - ``u_lane.g_snap[4].u_snap_gate``
     - +0
     - 479.6, 536.0
     - -0.8, 10.5
     - input hold -0.8 short, output hold +10.5; output hold +10.5 short, input hold -0.8, under 50 to spare
   * - ``u_lane.g_snap[5].u_snap_gate``
     - +0
     - 536.0, 532.2
     - 10.5, 9.8
     - input hold +10.5 short, output hold +9.8; output hold +9.8 short, input hold +10.5, under 50 to spare
   * - ``u_lane.g_snap[6].u_snap_gate``
     - +0
     - 532.2, 250.8
     - 9.8, 9.9
     - input hold +9.8 short, output hold +9.9; output hold +9.9 short, input hold +9.8, under 50 to spare
   * - ``u_lane.g_snap[7].u_snap_gate``
     - +0
     - 504.1, 212.7
     - 9.9, 7.7
     - input hold +9.9 short, output hold +7.7; output hold +7.7 short, input hold +9.9, under 50 to spare
   * - ``u_lane.g_snap[8].u_snap_gate``
     - +0
     - 26.7, 146.5
     - 7.7, 6.8
     - input hold +7.7 short, output hold +6.8; output hold +6.8 short, input hold +7.7, under 50 to spare
   * - ``u_lane.g_stage[4].u_stage_gate``
     - +0
     - -79.4, -112.6
     - 29.8, 16.4
     - input setup -79.4 short, output setup -112.6; output setup -112.6 short, input setup -79.4; output hold +16.4 short, input hold +29.8, under 50 to spare
   * - ``u_lane.g_stage[5].u_stage_gate``
     - +0
     - -112.6, -34.6
     - 16.4, 22.9
     - input setup -112.6 short, output setup -34.6; output setup -34.6 short, input setup -112.6; input hold +16.4 short, output hold +22.9, under 50 to spare
   * - ``u_parser.u_cfg_gate``
     - +0
     - 216.0, 34.4
     - 22.3, 12.8
     - output hold +12.8 short, input hold +22.3, under 50 to spare
   * - ``u_parser.u_head_gate``
     - +0
     - 135.7, 98.5
     - 26.6, 28.7
     - no side under the margin
   * - ``u_parser.u_lead_gate``
     - +0
     - -0.9, 130.1
     - 12.8, 72.0
     - scheduled +30 ps for its input setup, it reached +10.5 ps at SS in the release candidate's extraction (layout of commit 6b5eece), 19.5 ps short, over the 15 ps of the offset table; setup repair serves its input setup instead
   * - ``u_parser.u_stage_gate``
     - +0
     - 46.4, 227.7
     - 16.0, 13.6
     - input hold +16.0 short, output hold +13.6; output hold +13.6 short, input hold +16.0, under 50 to spare
   * - ``u_parser.u_tail_gate``
     - +0
     - 418.2, 520.1
     - 169.9, 26.6
     - no side under the margin
   * - ``u_parser.u_time_gate``
     - +0
     - 157.0, 9.6
     - 44.0, 7.6
     - output setup would take -10 ps, under 20
   * - ``u_parser.u_write_gate``
     - +0
     - 320.7, 511.9
     - 7.6, 17.6
     - input hold +7.6 short, output hold +17.6; output hold +17.6 short, input hold +7.6, under 50 to spare
   * - ``u_res_fifo0.u_regfile.u_ram``
     - -40
     - 259.5, none
     - -6.9, none
     - balances input hold
   * - ``u_res_fifo1.u_regfile.u_ram``
     - -40
     - 262.5, none
     - -5.6, none
     - balances input hold
   * - ``u_res_fifo2.u_regfile.u_ram``
     - -40
     - 276.3, none
     - -4.0, none
     - balances input hold
   * - ``u_res_fifo3.u_regfile.u_ram``
     - -40
     - 291.5, none
     - -20.4, none
     - balances input hold
   * - ``u_rls.g_bank[0].g_acc[0].u_term_gate``
     - +0
     - 10.2, 41.8
     - 61.6, 32.4
     - input setup +10.2 short, output setup +41.8, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[1].u_term_gate``
     - +20
     - 6.0, 60.4
     - 63.6, 34.4
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[2].u_term_gate``
     - +0
     - 24.0, 44.8
     - 51.4, 41.9
     - no side under the margin
   * - ``u_rls.g_bank[0].g_acc[3].u_term_gate``
     - +0
     - 23.8, 40.2
     - 51.6, 44.7
     - no side under the margin
   * - ``u_rls.g_bank[0].g_acc[4].u_term_gate``
     - +20
     - 8.8, 50.5
     - 61.8, 31.4
     - balances input setup
   * - ``u_rls.g_bank[0].g_acc[5].u_term_gate``
     - +0
     - 23.8, 40.0
     - 52.6, 39.3
     - no side under the margin
   * - ``u_rls.g_bank[0].g_stage[2].u_narrow_gate``
     - +0
     - 8.0, -48.9
     - 34.6, 42.6
     - input setup +8.0 short, output setup -48.9; output setup -48.9 short, input setup +8.0, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[2].u_wide_gate``
     - +0
     - 12.5, -62.7
     - 11.5, 30.5
     - input setup +12.5 short, output setup -62.7; output setup -62.7 short, input setup +12.5; input hold +11.5 short, output hold +30.5, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[3].u_narrow_gate``
     - +0
     - -48.9, 30.6
     - 42.6, 15.3
     - input setup -48.9 short, output setup +30.6; output hold +15.3 short, input hold +42.6, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[3].u_wide_gate``
     - +0
     - -46.6, -65.2
     - 42.2, 15.6
     - input setup -46.6 short, output setup -65.2; output setup -65.2 short, input setup -46.6; output hold +15.6 short, input hold +42.2, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[4].u_narrow_gate``
     - +0
     - 30.6, 1.6
     - 15.3, 51.4
     - input hold would take -10 ps, under 20
   * - ``u_rls.g_bank[0].g_stage[4].u_wide_gate``
     - +0
     - -65.2, -27.0
     - 15.6, 37.8
     - input setup -65.2 short, output setup -27.0; output setup -27.0 short, input setup -65.2; input hold +15.6 short, output hold +37.8, under 50 to spare
   * - ``u_rls.g_bank[0].g_third[3].u_third_gate``
     - +0
     - -62.7, -11.4
     - 30.5, 18.4
     - input setup -62.7 short, output setup -11.4; output setup -11.4 short, input setup -62.7; output hold +18.4 short, input hold +30.5, under 50 to spare
   * - ``u_rls.g_bank[0].g_third[4].u_third_gate``
     - +0
     - -11.4, -36.0
     - 18.4, 61.5
     - input hold would take +40 ps, under 20
   * - ``u_rls.g_bank[0].u_copy0.u_ram``
     - -40
     - 445.0, 136.2
     - -11.2, 194.0
     - balances input hold
   * - ``u_rls.g_bank[0].u_copy1.u_ram``
     - -40
     - 448.1, 136.8
     - -15.3, 192.8
     - balances input hold
   * - ``u_rls.g_bank[0].u_correction_gate``
     - +0
     - -6.7, -19.0
     - 32.6, 28.9
     - input setup -6.7 short, output setup -19.0; output setup -19.0 short, input setup -6.7, under 50 to spare
   * - ``u_rls.g_bank[0].u_part_gate``
     - +40
     - -36.0, 61.5
     - 37.8, 36.4
     - balances input setup
   * - ``u_rls.g_bank[0].u_update_gate``
     - +0
     - -19.0, -22.9
     - 28.9, 41.5
     - input setup -19.0 short, output setup -22.9; output setup -22.9 short, input setup -19.0, under 50 to spare
   * - ``u_rls.g_bank[0].u_write_gate``
     - +40
     - -22.9, 445.0
     - 39.7, -14.0
     - balances input setup
   * - ``u_rls.g_bank[1].g_acc[0].u_term_gate``
     - +20
     - 4.1, 53.6
     - 61.7, 33.3
     - balances input setup
   * - ``u_rls.g_bank[1].g_acc[1].u_term_gate``
     - +0
     - 4.9, 47.5
     - 60.8, 35.8
     - input setup +4.9 short, output setup +47.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[2].u_term_gate``
     - +0
     - 3.5, 43.2
     - 59.6, 42.2
     - input setup +3.5 short, output setup +43.2, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[3].u_term_gate``
     - +0
     - 6.0, 48.3
     - 59.0, 36.4
     - input setup +6.0 short, output setup +48.3, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[4].u_term_gate``
     - +0
     - -1.7, 44.8
     - 54.0, 43.8
     - input setup -1.7 short, output setup +44.8, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[5].u_term_gate``
     - +0
     - 5.0, 43.6
     - 60.8, 32.7
     - input setup +5.0 short, output setup +43.6, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[2].u_narrow_gate``
     - +0
     - 31.3, -33.6
     - 64.7, 44.1
     - output setup -33.6 short, input setup +31.3, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[2].u_wide_gate``
     - +0
     - 0.7, -61.6
     - 25.0, 40.4
     - input setup +0.7 short, output setup -61.6; output setup -61.6 short, input setup +0.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[3].u_narrow_gate``
     - +0
     - -33.6, 42.9
     - 44.1, 7.6
     - input setup -33.6 short, output setup +42.9; output hold +7.6 short, input hold +44.1, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[3].u_wide_gate``
     - +0
     - -56.0, -6.0
     - 40.4, 14.9
     - input setup -56.0 short, output setup -6.0; output setup -6.0 short, input setup -56.0; output hold +14.9 short, input hold +40.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[4].u_narrow_gate``
     - -20
     - 42.9, -33.3
     - 7.6, 55.0
     - balances input hold
   * - ``u_rls.g_bank[1].g_stage[4].u_wide_gate``
     - +0
     - -6.0, -39.9
     - 14.9, 39.7
     - input setup -6.0 short, output setup -39.9; output setup -39.9 short, input setup -6.0; input hold +14.9 short, output hold +39.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_third[3].u_third_gate``
     - +0
     - -61.6, -30.0
     - 50.5, 14.4
     - output hold would take -50 ps, under 20
   * - ``u_rls.g_bank[1].g_third[4].u_third_gate``
     - +0
     - -30.0, -51.7
     - 14.4, 62.7
     - input hold would take +50 ps, under 20
   * - ``u_rls.g_bank[1].u_copy0.u_ram``
     - -40
     - 479.6, 215.3
     - -23.4, 179.4
     - balances input hold
   * - ``u_rls.g_bank[1].u_copy1.u_ram``
     - -40
     - 490.2, 214.6
     - -26.7, 179.7
     - balances input hold
   * - ``u_rls.g_bank[1].u_correction_gate``
     - +0
     - -9.4, -47.3
     - 30.2, 21.3
     - input setup -9.4 short, output setup -47.3; output setup -47.3 short, input setup -9.4, under 50 to spare
   * - ``u_rls.g_bank[1].u_part_gate``
     - +0
     - -51.7, 36.0
     - 59.9, 40.0
     - input setup -51.7 short, output setup +36.0, under 50 to spare
   * - ``u_rls.g_bank[1].u_update_gate``
     - +0
     - -47.3, -11.3
     - 21.3, 47.6
     - input setup -47.3 short, output setup -11.3; output setup -11.3 short, input setup -47.3, under 50 to spare
   * - ``u_rls.g_bank[1].u_write_gate``
     - +40
     - -11.3, 479.6
     - 37.5, -23.0
     - balances input setup
   * - ``u_rls.g_change[0].u_cycle_gate``
     - +0
     - -46.5, -53.9
     - 64.9, 47.2
     - input setup -46.5 short, output setup -53.9; output setup -53.9 short, input setup -46.5, under 50 to spare
   * - ``u_rls.g_change[1].u_cycle_gate``
     - +0
     - -50.7, -48.3
     - 66.3, 53.2
     - input setup -50.7 short, output setup -48.3; output setup -48.3 short, input setup -50.7, under 50 to spare
   * - ``u_rls.g_change[2].u_cycle_gate``
     - +0
     - -46.0, -67.1
     - 63.1, 54.1
     - input setup -46.0 short, output setup -67.1; output setup -67.1 short, input setup -46.0, under 50 to spare
   * - ``u_rls.g_gain[0].u_cycle_gate``
     - +40
     - -5.3, 303.7
     - 63.4, 19.0
     - balances input setup and output hold
   * - ``u_rls.g_gain[1].u_cycle_gate``
     - +40
     - -3.7, 282.6
     - 64.0, 16.5
     - balances input setup and output hold
   * - ``u_rls.g_gq[0].u_term_gate``
     - +0
     - 252.2, 180.7
     - 37.6, 26.2
     - no side under the margin
   * - ``u_rls.g_gq[1].u_term_gate``
     - +0
     - 242.4, 204.0
     - 32.5, 17.2
     - output hold +17.2 short, input hold +32.5, under 50 to spare
   * - ``u_rls.g_gq[2].u_term_gate``
     - +0
     - 235.3, 180.7
     - 32.9, 31.6
     - no side under the margin
   * - ``u_rls.g_gq[3].u_term_gate``
     - +0
     - 237.0, 169.3
     - 32.6, 28.2
     - no side under the margin
   * - ``u_rls.g_gq[4].u_term_gate``
     - +0
     - 239.6, 170.3
     - 32.7, 19.6
     - output hold +19.6 short, input hold +32.7, under 50 to spare
   * - ``u_rls.g_gq[5].u_term_gate``
     - +0
     - 240.4, 178.2
     - 32.5, 30.6
     - no side under the margin
   * - ``u_rls.g_gs[0].u_term_gate``
     - +0
     - 47.4, 314.2
     - 77.4, 25.0
     - no side under the margin
   * - ``u_rls.g_gs[1].u_term_gate``
     - +0
     - 46.9, 316.5
     - 76.7, 38.2
     - no side under the margin
   * - ``u_rls.g_gs[2].u_term_gate``
     - +0
     - 41.9, 310.7
     - 68.6, 38.1
     - no side under the margin
   * - ``u_rls.g_gs[3].u_term_gate``
     - +0
     - 49.2, 320.7
     - 71.4, 42.5
     - no side under the margin
   * - ``u_rls.g_gs[4].u_term_gate``
     - +0
     - 48.1, 324.7
     - 74.9, 30.7
     - no side under the margin
   * - ``u_rls.g_gs[5].u_term_gate``
     - +20
     - 41.5, 323.2
     - 68.7, 11.5
     - balances output hold
   * - ``u_rls.u_alpha_gate``
     - +0
     - -10.6, 37.5
     - 36.4, 38.8
     - input setup -10.6 short, output setup +37.5, under 50 to spare
   * - ``u_rls.u_back_gate``
     - +0
     - 503.1, 57.9
     - 14.3, 31.2
     - input hold +14.3 short, output hold +31.2, under 50 to spare
   * - ``u_rls.u_divider.u_step_gate``
     - +0
     - 364.0, 253.9
     - 15.0, 37.4
     - input hold +15.0 short, output hold +37.4, under 50 to spare
   * - ``u_rls.u_front_gate``
     - +0
     - 464.1, 92.3
     - 7.0, 10.6
     - input hold +7.0 short, output hold +10.6; output hold +10.6 short, input hold +7.0, under 50 to spare
   * - ``u_rls.u_front_u_gate``
     - +0
     - 479.0, 64.6
     - 19.2, 38.5
     - holds u_rls.front_u[106], the first register of scan chain 10 and so the port register of scan_in[10], whose clock the port skew limit holds within 37 ps of the mean arrival; at -40 ps it failed that limit by 5.6 ps (run final-10)
   * - ``u_rls.u_gq_gate``
     - +0
     - 42.9, 265.2
     - 42.0, 56.1
     - no side under the margin
   * - ``u_rls.u_gs_gate``
     - +0
     - 349.2, 497.3
     - 42.5, 36.3
     - no side under the margin
   * - ``u_rls.u_mid_gate``
     - +0
     - 540.9, 46.3
     - 9.6, 14.3
     - input hold +9.6 short, output hold +14.3; output hold +14.3 short, input hold +9.6, under 50 to spare
   * - ``u_rls.u_next_gate``
     - +0
     - 276.4, -35.1
     - 12.8, 10.1
     - output setup would take -10 ps, under 20
   * - ``u_rls.u_reciprocal_gate``
     - +0
     - 45.2, -5.3
     - 38.8, 15.0
     - output setup -5.3 short, input setup +45.2; output hold +15.0 short, input hold +38.8, under 50 to spare
   * - ``u_rls.u_reduce_gate``
     - +0
     - 8.4, 42.9
     - 14.6, 32.5
     - input setup +8.4 short, output setup +42.9; input hold +14.6 short, output hold +32.5, under 50 to spare
   * - ``u_rls.u_token_gate``
     - -30
     - 239.9, -10.6
     - 14.8, 20.3
     - balances output setup
   * - ``u_rx_fifo0.u_regfile.u_ram``
     - -40
     - 383.1, -85.9
     - -1.9, 192.0
     - balances output setup and input hold
   * - ``u_rx_fifo1.u_regfile.u_ram``
     - -40
     - 349.8, -34.4
     - -8.5, 185.4
     - balances output setup and input hold
   * - ``u_rx_fifo2.u_regfile.u_ram``
     - -40
     - 253.2, -18.5
     - -13.0, 194.0
     - balances output setup and input hold
   * - ``u_rx_fifo3.u_regfile.u_ram``
     - -40
     - 338.3, -10.8
     - 5.2, 192.4
     - balances output setup and input hold
   * - ``u_scheduler.u_time_gate``
     - +0
     - 97.5, -0.9
     - 43.4, 16.0
     - output setup would take +20 ps, under 20
   * - ``u_snapshot.g_bank[0].u_bank.u_ram``
     - -40
     - 432.7, 415.8
     - -17.3, 172.0
     - balances input hold
   * - ``u_snapshot.g_bank[1].u_bank.u_ram``
     - -40
     - 433.9, 416.8
     - -14.6, 170.0
     - balances input hold
   * - ``u_snapshot.g_bank[2].u_bank.u_ram``
     - -40
     - 440.4, 405.6
     - -24.6, 173.5
     - balances input hold
   * - ``u_snapshot.g_bank[3].u_bank.u_ram``
     - -40
     - 355.5, 424.1
     - -27.3, 177.5
     - balances input hold
   * - ``u_snapshot.g_bank[4].u_bank.u_ram``
     - -40
     - 399.8, 427.5
     - -32.5, 176.1
     - balances input hold
   * - ``u_snapshot.u_tag_gate``
     - +0
     - 181.9, 153.1
     - 26.3, 34.2
     - no side under the margin
