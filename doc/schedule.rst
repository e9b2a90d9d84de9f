This table is written by ``flow/offset_plan.py`` through ``make offset-plan`` from
``runs/skew-05/tree-slacks.tsv``.

.. list-table::
   :header-rows: 1

   * - macro or gated group
     - offset (ps)
     - input setup, output setup at SS (ps)
     - input hold, output hold at FF (ps)
     - reason
   * - ``u_align.g_port[0].u_address_gate``
     - +40
     - -25.1, 438.8
     - 28.9, 3.2
     - balances input setup
   * - ``u_align.g_port[0].u_data_gate``
     - +40
     - 8.9, 489.6
     - 37.7, -14.5
     - balances input setup
   * - ``u_align.g_port[1].u_address_gate``
     - +40
     - 7.3, 508.9
     - 50.1, -16.3
     - balances input setup and output hold
   * - ``u_align.g_port[1].u_data_gate``
     - +40
     - 16.9, 521.7
     - 36.8, -18.3
     - balances input setup
   * - ``u_align.g_port[2].u_address_gate``
     - +40
     - -15.1, 532.6
     - 55.0, -27.7
     - balances input setup and output hold
   * - ``u_align.g_port[2].u_data_gate``
     - +0
     - 29.2, 534.8
     - 33.8, -16.9
     - output hold -16.9 short, input hold +33.8, under 50 to spare
   * - ``u_align.g_port[3].u_address_gate``
     - +40
     - -16.6, 562.2
     - 55.8, -30.0
     - balances input setup and output hold
   * - ``u_align.g_port[3].u_data_gate``
     - +0
     - 20.8, 535.4
     - 39.7, -31.5
     - output hold -31.5 short, input hold +39.7, under 50 to spare
   * - ``u_align.g_valid[0].u_valid_gate``
     - +0
     - 93.6, 342.8
     - 81.3, 51.8
     - no side under the margin
   * - ``u_align.g_valid[10].u_valid_gate``
     - +0
     - 111.9, 370.4
     - 99.2, 55.1
     - no side under the margin
   * - ``u_align.g_valid[11].u_valid_gate``
     - +0
     - 109.4, 382.2
     - 98.0, 51.2
     - no side under the margin
   * - ``u_align.g_valid[12].u_valid_gate``
     - +0
     - 102.7, 381.0
     - 81.7, 57.2
     - no side under the margin
   * - ``u_align.g_valid[13].u_valid_gate``
     - +0
     - 104.4, 377.0
     - 88.2, 56.5
     - no side under the margin
   * - ``u_align.g_valid[14].u_valid_gate``
     - +0
     - 87.8, 379.2
     - 75.9, 52.8
     - no side under the margin
   * - ``u_align.g_valid[15].u_valid_gate``
     - +0
     - 77.4, 393.3
     - 85.1, 53.9
     - no side under the margin
   * - ``u_align.g_valid[16].u_valid_gate``
     - +0
     - 61.9, 388.1
     - 93.4, 52.4
     - no side under the margin
   * - ``u_align.g_valid[17].u_valid_gate``
     - +0
     - 59.4, 373.9
     - 84.0, 51.6
     - no side under the margin
   * - ``u_align.g_valid[18].u_valid_gate``
     - +0
     - 68.0, 377.6
     - 78.2, 64.2
     - no side under the margin
   * - ``u_align.g_valid[19].u_valid_gate``
     - +0
     - 58.2, 374.3
     - 87.4, 54.0
     - no side under the margin
   * - ``u_align.g_valid[1].u_valid_gate``
     - +0
     - 92.2, 322.8
     - 92.2, 49.4
     - no side under the margin
   * - ``u_align.g_valid[20].u_valid_gate``
     - +0
     - 58.3, 375.5
     - 93.7, 56.0
     - no side under the margin
   * - ``u_align.g_valid[21].u_valid_gate``
     - +0
     - 56.0, 413.0
     - 90.6, 49.3
     - no side under the margin
   * - ``u_align.g_valid[22].u_valid_gate``
     - +0
     - 91.0, 425.3
     - 82.5, 43.5
     - no side under the margin
   * - ``u_align.g_valid[23].u_valid_gate``
     - +0
     - 89.4, 420.7
     - 81.4, 39.0
     - no side under the margin
   * - ``u_align.g_valid[24].u_valid_gate``
     - +0
     - 106.7, 415.8
     - 86.0, 51.4
     - no side under the margin
   * - ``u_align.g_valid[25].u_valid_gate``
     - +0
     - 92.6, 416.6
     - 90.1, 46.3
     - no side under the margin
   * - ``u_align.g_valid[26].u_valid_gate``
     - +0
     - 110.5, 394.2
     - 62.1, 51.5
     - no side under the margin
   * - ``u_align.g_valid[27].u_valid_gate``
     - +0
     - 109.3, 412.7
     - 93.4, 34.2
     - no side under the margin
   * - ``u_align.g_valid[28].u_valid_gate``
     - +0
     - 109.5, 401.9
     - 78.5, 40.2
     - no side under the margin
   * - ``u_align.g_valid[29].u_valid_gate``
     - +0
     - 99.7, 411.6
     - 65.9, 58.3
     - no side under the margin
   * - ``u_align.g_valid[2].u_valid_gate``
     - +0
     - 103.7, 324.7
     - 86.9, 45.1
     - no side under the margin
   * - ``u_align.g_valid[30].u_valid_gate``
     - +0
     - 84.2, 391.9
     - 77.6, 38.4
     - no side under the margin
   * - ``u_align.g_valid[31].u_valid_gate``
     - +0
     - 86.1, 397.1
     - 78.7, 38.5
     - no side under the margin
   * - ``u_align.g_valid[3].u_valid_gate``
     - +0
     - 100.7, 388.9
     - 66.1, 48.0
     - no side under the margin
   * - ``u_align.g_valid[4].u_valid_gate``
     - +0
     - 96.7, 389.2
     - 92.5, 34.1
     - no side under the margin
   * - ``u_align.g_valid[5].u_valid_gate``
     - +0
     - 104.7, 388.0
     - 73.6, 50.9
     - no side under the margin
   * - ``u_align.g_valid[6].u_valid_gate``
     - +0
     - 93.0, 397.3
     - 75.8, 41.4
     - no side under the margin
   * - ``u_align.g_valid[7].u_valid_gate``
     - +0
     - 80.1, 393.2
     - 84.6, 36.5
     - no side under the margin
   * - ``u_align.g_valid[8].u_valid_gate``
     - +0
     - 111.3, 395.5
     - 98.6, 43.6
     - no side under the margin
   * - ``u_align.g_valid[9].u_valid_gate``
     - +0
     - 112.5, 373.4
     - 103.9, 49.3
     - no side under the margin
   * - ``u_align.u_bank0.u_ram``
     - -40
     - 438.8, 190.3
     - -14.5, 211.8
     - balances input hold
   * - ``u_align.u_bank1.u_ram``
     - -40
     - 457.8, 176.1
     - -18.3, 209.3
     - balances input hold
   * - ``u_align.u_bank2.u_ram``
     - -40
     - 495.4, 237.3
     - -27.7, 192.5
     - balances input hold
   * - ``u_align.u_bank3.u_ram``
     - -40
     - 506.8, 224.2
     - -31.5, 197.6
     - balances input hold
   * - ``u_align.u_head_gate``
     - +0
     - 30.7, -38.8
     - 19.7, 28.9
     - output setup -38.8 short, input setup +30.7; input hold +19.7 short, output hold +28.9, under 50 to spare
   * - ``u_align.u_tail_gate``
     - +0
     - 546.7, 550.2
     - 12.9, 19.7
     - input hold +12.9 short, output hold +19.7; output hold +19.7 short, input hold +12.9, under 50 to spare
   * - ``u_basis.u_power_gate``
     - +0
     - -4.3, -76.2
     - 5.3, -1.5
     - input setup -4.3 short, output setup -76.2; output setup -76.2 short, input setup -4.3; input hold +5.3 short, output hold -1.5; output hold -1.5 short, input hold +5.3, under 50 to spare
   * - ``u_basis.u_sample_gate``
     - +0
     - -68.1, -4.3
     - -8.8, 5.3
     - input setup -68.1 short, output setup -4.3; output setup -4.3 short, input setup -68.1; input hold -8.8 short, output hold +5.3; output hold +5.3 short, input hold -8.8, under 50 to spare
   * - ``u_coef.g_branch[0].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -14.0, 104.2
     - 37.6, 29.5
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -12.2, 133.2
     - 48.5, -3.0
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -6.8, 141.4
     - 28.3, 16.8
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -15.2, 157.4
     - 50.2, 15.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[0].g_term[4].u_term_gate``
     - +40
     - 6.2, 103.0
     - 46.7, 25.5
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -9.4, 153.6
     - 55.3, 15.3
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -22.1, 113.0
     - 45.5, 16.5
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -11.9, 134.3
     - 52.5, 9.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -5.8, 142.0
     - 51.3, 21.3
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 6.4, 146.3
     - 42.0, 31.6
     - balances input setup
   * - ``u_coef.g_branch[0].g_copy[1].g_term[4].u_term_gate``
     - +40
     - 10.2, 115.8
     - 54.5, 16.5
     - balances input setup and output hold
   * - ``u_coef.g_branch[0].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -21.1, 143.4
     - 54.0, 12.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -23.9, 139.0
     - 48.4, 19.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[1].u_term_gate``
     - +40
     - -5.0, 137.1
     - 47.5, 17.0
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[2].u_term_gate``
     - +40
     - -2.5, 92.2
     - 52.1, 15.7
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[0].g_term[3].u_term_gate``
     - +40
     - 4.7, 138.5
     - 58.7, 16.9
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[0].g_term[4].u_term_gate``
     - +40
     - 5.5, 128.1
     - 54.3, 23.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[0].g_term[5].u_term_gate``
     - +40
     - -12.4, 173.5
     - 57.8, 20.8
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -24.5, 139.6
     - 46.6, 12.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[1].u_term_gate``
     - +40
     - 1.6, 148.2
     - 44.3, 22.4
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[2].u_term_gate``
     - +40
     - -0.9, 82.4
     - 45.0, 21.5
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 2.8, 148.3
     - 59.2, 20.2
     - balances input setup
   * - ``u_coef.g_branch[1].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -0.9, 137.8
     - 53.8, 15.9
     - balances input setup and output hold
   * - ``u_coef.g_branch[1].g_copy[1].g_term[5].u_term_gate``
     - +40
     - 1.4, 174.7
     - 48.7, 26.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -15.1, 114.7
     - 40.3, 23.2
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[1].u_term_gate``
     - +40
     - 0.2, 122.5
     - 47.4, 24.0
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[0].g_term[2].u_term_gate``
     - +40
     - 0.0, 156.2
     - 53.3, 15.9
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -12.8, 174.1
     - 56.8, 17.9
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[4].u_term_gate``
     - +40
     - 8.5, 97.2
     - 53.0, 11.8
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[0].g_term[5].u_term_gate``
     - +40
     - 3.8, 126.5
     - 48.3, 26.4
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -18.0, 106.0
     - 44.5, 23.7
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[1].u_term_gate``
     - +40
     - -7.8, 144.3
     - 54.8, 13.5
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[1].g_term[2].u_term_gate``
     - +40
     - 7.6, 149.4
     - 47.6, 21.9
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[3].u_term_gate``
     - +40
     - 14.1, 151.9
     - 51.1, 15.3
     - balances input setup and output hold
   * - ``u_coef.g_branch[2].g_copy[1].g_term[4].u_term_gate``
     - +40
     - -3.0, 102.4
     - 52.7, 23.3
     - balances input setup
   * - ``u_coef.g_branch[2].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -11.1, 112.0
     - 58.0, 23.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[0].u_term_gate``
     - +40
     - -17.6, 139.3
     - 47.7, 15.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[1].u_term_gate``
     - +40
     - 4.9, 136.4
     - 31.4, 30.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[2].u_term_gate``
     - +40
     - 1.6, 143.9
     - 31.6, 24.9
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[3].u_term_gate``
     - +40
     - -1.0, 158.9
     - 35.0, 29.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[4].u_term_gate``
     - +40
     - 3.0, 117.3
     - 41.0, 28.4
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[0].g_term[5].u_term_gate``
     - +40
     - 3.3, 142.6
     - 39.6, 24.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[0].u_term_gate``
     - +40
     - -17.7, 137.1
     - 42.2, 21.3
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[1].u_term_gate``
     - +40
     - 2.0, 154.9
     - 37.2, 19.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[2].u_term_gate``
     - +40
     - 6.2, 143.6
     - 39.5, 20.0
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[3].u_term_gate``
     - +40
     - -3.3, 165.2
     - 40.3, 17.8
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[4].u_term_gate``
     - +40
     - 6.8, 97.2
     - 48.6, 22.1
     - balances input setup
   * - ``u_coef.g_branch[3].g_copy[1].g_term[5].u_term_gate``
     - +40
     - -11.6, 143.1
     - 42.6, 18.7
     - balances input setup
   * - ``u_coef.g_job[0].u_job_gate``
     - +0
     - 32.3, -14.7
     - 69.1, 11.0
     - output hold would take -40 ps, under 20
   * - ``u_coef.g_job[1].u_job_gate``
     - +0
     - 19.0, -45.0
     - 68.8, 15.5
     - output hold would take -70 ps, under 20
   * - ``u_coef.g_job[2].u_job_gate``
     - +0
     - 25.9, 6.2
     - 72.8, 11.5
     - output hold would take -20 ps, under 20
   * - ``u_coef.g_job[3].u_job_gate``
     - +0
     - 12.6, -15.7
     - 66.9, 20.4
     - input setup +12.6 short, output setup -15.7; output setup -15.7 short, input setup +12.6, under 50 to spare
   * - ``u_coef.g_read[0].u_read_gate``
     - +0
     - 415.3, 29.3
     - 184.4, 28.3
     - no side under the margin
   * - ``u_coef.g_read[1].u_read_gate``
     - -40
     - 407.7, 3.7
     - 163.4, 47.5
     - balances output setup
   * - ``u_coef.g_read[2].u_read_gate``
     - +0
     - 414.7, 33.5
     - 160.7, 40.3
     - no side under the margin
   * - ``u_coef.g_read[3].u_read_gate``
     - +0
     - 428.6, 36.3
     - 177.8, 31.4
     - no side under the margin
   * - ``u_coef.g_store[0].u_store.u_ram``
     - -40
     - 357.7, 415.3
     - -2.5, 184.4
     - balances input hold
   * - ``u_coef.g_store[1].u_store.u_ram``
     - -40
     - 306.1, 407.7
     - -8.9, 163.4
     - balances input hold
   * - ``u_coef.g_store[2].u_store.u_ram``
     - -40
     - 387.5, 414.7
     - -16.6, 160.7
     - balances input hold
   * - ``u_coef.g_store[3].u_store.u_ram``
     - -40
     - 420.1, 428.6
     - -17.1, 177.8
     - balances input hold
   * - ``u_coef.u_entry_gate``
     - +0
     - 3.7, 40.5
     - 14.3, 30.1
     - input setup +3.7 short, output setup +40.5; input hold +14.3 short, output hold +30.1, under 50 to spare
   * - ``u_coef.u_lead_gate``
     - +40
     - -25.8, 72.2
     - 68.6, 51.8
     - balances input setup
   * - ``u_coef.u_pend_gate``
     - -40
     - 526.4, -71.5
     - -8.7, 34.8
     - balances output setup
   * - ``u_coef.u_set_gate``
     - +0
     - 36.5, -77.0
     - 54.7, 73.2
     - output setup -77.0 short, input setup +36.5, under 50 to spare
   * - ``u_coef.u_switch_gate``
     - +0
     - -30.3, 36.4
     - 57.8, 54.7
     - input setup -30.3 short, output setup +36.4, under 50 to spare
   * - ``u_fh_fifo.u_regfile.u_ram``
     - -30
     - 155.3, 379.4
     - 5.8, 166.5
     - balances input hold
   * - ``u_fine_delay.g_branch[0].u_branch_gate``
     - +0
     - 145.4, 453.2
     - 116.9, 16.8
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[1].u_branch_gate``
     - +0
     - 146.6, 449.7
     - 117.0, 17.4
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[2].u_branch_gate``
     - +0
     - 145.6, 454.4
     - 117.2, 17.2
     - output hold would take +10 ps, under 20
   * - ``u_fine_delay.g_branch[3].u_branch_gate``
     - +0
     - 157.3, 444.6
     - 109.0, 20.9
     - asks +20 ps for its output hold, but one delay buffer of the tree stage overshoots the 5 ps tuning bound and is taken back, and the eco stage's swaps left the group 18 ps short of its offset, over the 15 ps of the offset table (flow extraction of the layout of commit caf1723); hold repair serves its output hold instead
   * - ``u_fine_delay.u_out_gate``
     - +0
     - -78.7, -68.1
     - 20.9, -8.8
     - input setup -78.7 short, output setup -68.1; output setup -68.1 short, input setup -78.7; output hold -8.8 short, input hold +20.9, under 50 to spare
   * - ``u_fine_delay.u_part_gate``
     - +0
     - -77.5, -78.7
     - 10.0, 20.9
     - input setup -77.5 short, output setup -78.7; output setup -78.7 short, input setup -77.5; input hold +10.0 short, output hold +20.9, under 50 to spare
   * - ``u_fine_delay.u_tap_gate``
     - +0
     - 90.8, -77.5
     - 16.8, 10.0
     - output setup would take -10 ps, under 20
   * - ``u_lag_window.g_branch[0].u_branch_gate``
     - +0
     - 153.0, 474.0
     - 16.7, 28.3
     - input hold +16.7 short, output hold +28.3, under 50 to spare
   * - ``u_lag_window.g_branch[1].u_branch_gate``
     - +0
     - 153.1, 487.0
     - 14.7, 25.3
     - input hold +14.7 short, output hold +25.3, under 50 to spare
   * - ``u_lag_window.g_branch[2].u_branch_gate``
     - +0
     - 151.6, 482.4
     - 16.0, 14.3
     - input hold +16.0 short, output hold +14.3; output hold +14.3 short, input hold +16.0, under 50 to spare
   * - ``u_lag_window.g_branch[3].u_branch_gate``
     - +0
     - 152.1, 500.9
     - 15.8, 16.1
     - input hold +15.8 short, output hold +16.1; output hold +16.1 short, input hold +15.8, under 50 to spare
   * - ``u_lag_window.u_out_gate``
     - -20
     - 140.8, 3.0
     - -4.7, 16.5
     - balances output setup
   * - ``u_lane.g_snap[3].u_snap_gate``
     - +0
     - 574.2, 610.7
     - 26.7, -3.4
     - output hold -3.4 short, input hold +26.7, under 50 to spare
   * - ``u_lane.g_snap[4].u_snap_gate``
     - +0
     - 374.2, 489.0
     - -3.4, -7.3
     - input hold -3.4 short, output hold -7.3; output hold -7.3 short, input hold -3.4, under 50 to spare
   * - ``u_lane.g_snap[5].u_snap_gate``
     - +0
     - 489.0, 500.3
     - -7.3, -0.4
     - input hold -7.3 short, output hold -0.4; output hold -0.4 short, input hold -7.3, under 50 to spare
   * - ``u_lane.g_snap[6].u_snap_gate``
     - +0
     - 500.3, 183.6
     - -0.4, 7.0
     - input hold -0.4 short, output hold +7.0; output hold +7.0 short, input hold -0.4, under 50 to spare
   * - ``u_lane.g_snap[7].u_snap_gate``
     - +0
     - 445.8, 517.6
     - 7.0, 15.7
     - input hold +7.0 short, output hold +15.7; output hold +15.7 short, input hold +7.0, under 50 to spare
   * - ``u_lane.g_snap[8].u_snap_gate``
     - +20
     - -15.4, 299.3
     - 15.7, -9.6
     - balances input setup
   * - ``u_lane.g_stage[4].u_stage_gate``
     - +0
     - -125.9, -57.1
     - 34.1, 13.3
     - input setup -125.9 short, output setup -57.1; output setup -57.1 short, input setup -125.9; output hold +13.3 short, input hold +34.1, under 50 to spare
   * - ``u_lane.g_stage[5].u_stage_gate``
     - +0
     - -57.1, -6.6
     - 13.3, 13.7
     - input setup -57.1 short, output setup -6.6; output setup -6.6 short, input setup -57.1; input hold +13.3 short, output hold +13.7; output hold +13.7 short, input hold +13.3, under 50 to spare
   * - ``u_parser.u_cfg_gate``
     - -20
     - 218.2, 7.1
     - -3.7, 15.9
     - balances output setup
   * - ``u_parser.u_head_gate``
     - +0
     - 103.3, 86.9
     - 25.8, 42.7
     - no side under the margin
   * - ``u_parser.u_lead_gate``
     - +30
     - -18.6, 148.6
     - 22.2, 65.2
     - balances input setup
   * - ``u_parser.u_stage_gate``
     - +40
     - 12.2, 223.7
     - 25.3, -8.7
     - balances input setup
   * - ``u_parser.u_tail_gate``
     - +0
     - 450.5, 503.9
     - 166.5, 25.8
     - no side under the margin
   * - ``u_parser.u_time_gate``
     - -30
     - 91.0, 15.0
     - 61.5, 22.2
     - balances output setup
   * - ``u_parser.u_write_gate``
     - +0
     - 364.6, 526.6
     - 25.9, 12.9
     - output hold +12.9 short, input hold +25.9, under 50 to spare
   * - ``u_res_fifo0.u_regfile.u_ram``
     - -40
     - 271.0, none
     - -30.1, none
     - balances input hold
   * - ``u_res_fifo1.u_regfile.u_ram``
     - -40
     - 283.2, none
     - -23.3, none
     - balances input hold
   * - ``u_res_fifo2.u_regfile.u_ram``
     - -40
     - 283.7, none
     - -1.0, none
     - balances input hold
   * - ``u_res_fifo3.u_regfile.u_ram``
     - -40
     - 292.8, none
     - -3.2, none
     - balances input hold
   * - ``u_rls.g_bank[0].g_acc[0].u_term_gate``
     - +0
     - -5.5, 12.2
     - 35.7, 59.2
     - input setup -5.5 short, output setup +12.2; output setup +12.2 short, input setup -5.5, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[1].u_term_gate``
     - +0
     - -22.5, 21.5
     - 46.5, 51.0
     - input setup -22.5 short, output setup +21.5, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[2].u_term_gate``
     - +0
     - -9.4, -9.3
     - 36.3, 59.1
     - input setup -9.4 short, output setup -9.3; output setup -9.3 short, input setup -9.4, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[3].u_term_gate``
     - +0
     - -9.9, -4.1
     - 38.5, 55.5
     - input setup -9.9 short, output setup -4.1; output setup -4.1 short, input setup -9.9, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[4].u_term_gate``
     - +0
     - -11.1, -3.7
     - 38.0, 60.2
     - input setup -11.1 short, output setup -3.7; output setup -3.7 short, input setup -11.1, under 50 to spare
   * - ``u_rls.g_bank[0].g_acc[5].u_term_gate``
     - +0
     - -35.8, 26.3
     - 54.1, 38.7
     - input setup -35.8 short, output setup +26.3, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[2].u_narrow_gate``
     - +0
     - 39.2, -26.6
     - 35.1, 38.9
     - output setup -26.6 short, input setup +39.2, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[2].u_wide_gate``
     - +0
     - 34.8, -77.4
     - 15.4, 20.6
     - output setup -77.4 short, input setup +34.8; input hold +15.4 short, output hold +20.6, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[3].u_narrow_gate``
     - +0
     - -61.5, 30.2
     - 38.9, 16.0
     - input setup -61.5 short, output setup +30.2; output hold +16.0 short, input hold +38.9, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[3].u_wide_gate``
     - +0
     - -71.1, -62.6
     - 20.6, 14.3
     - input setup -71.1 short, output setup -62.6; output setup -62.6 short, input setup -71.1; output hold +14.3 short, input hold +20.6, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[4].u_narrow_gate``
     - +0
     - 30.2, 15.9
     - 16.0, 45.1
     - output setup +15.9 short, input setup +30.2; input hold +16.0 short, output hold +45.1, under 50 to spare
   * - ``u_rls.g_bank[0].g_stage[4].u_wide_gate``
     - +0
     - -62.6, -56.2
     - 14.3, 35.7
     - input setup -62.6 short, output setup -56.2; output setup -56.2 short, input setup -62.6; input hold +14.3 short, output hold +35.7, under 50 to spare
   * - ``u_rls.g_bank[0].g_third[3].u_third_gate``
     - +0
     - -77.4, -20.8
     - 44.7, 6.1
     - input setup -77.4 short, output setup -20.8; output setup -20.8 short, input setup -77.4; output hold +6.1 short, input hold +44.7, under 50 to spare
   * - ``u_rls.g_bank[0].g_third[4].u_third_gate``
     - +0
     - -20.8, -14.8
     - 6.1, 46.4
     - input setup -20.8 short, output setup -14.8; output setup -14.8 short, input setup -20.8; input hold +6.1 short, output hold +46.4, under 50 to spare
   * - ``u_rls.g_bank[0].u_copy0.u_ram``
     - -40
     - 433.4, 175.5
     - -6.7, 175.3
     - balances input hold
   * - ``u_rls.g_bank[0].u_copy1.u_ram``
     - -40
     - 435.3, 177.7
     - -4.8, 180.5
     - balances input hold
   * - ``u_rls.g_bank[0].u_correction_gate``
     - +0
     - -10.3, -3.4
     - 19.5, 3.6
     - input setup -10.3 short, output setup -3.4; output setup -3.4 short, input setup -10.3; input hold +19.5 short, output hold +3.6; output hold +3.6 short, input hold +19.5, under 50 to spare
   * - ``u_rls.g_bank[0].u_part_gate``
     - +0
     - -37.3, 19.1
     - 46.4, 36.9
     - input setup -37.3 short, output setup +19.1; output setup +19.1 short, input setup -37.3, under 50 to spare
   * - ``u_rls.g_bank[0].u_update_gate``
     - +0
     - -3.4, -49.9
     - 3.6, 43.9
     - input setup -3.4 short, output setup -49.9; output setup -49.9 short, input setup -3.4; input hold +3.6 short, output hold +43.9, under 50 to spare
   * - ``u_rls.g_bank[0].u_write_gate``
     - +30
     - -49.9, 433.4
     - 23.7, 0.2
     - balances input setup
   * - ``u_rls.g_bank[1].g_acc[0].u_term_gate``
     - +0
     - -3.4, 31.5
     - 54.9, 60.1
     - input setup -3.4 short, output setup +31.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[1].u_term_gate``
     - +0
     - -3.5, 31.7
     - 53.6, 63.3
     - input setup -3.5 short, output setup +31.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[2].u_term_gate``
     - +0
     - -7.8, 24.6
     - 54.1, 62.5
     - input setup -7.8 short, output setup +24.6, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[3].u_term_gate``
     - +0
     - -10.2, 20.8
     - 53.3, 63.9
     - input setup -10.2 short, output setup +20.8, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[4].u_term_gate``
     - +0
     - 0.8, 22.5
     - 50.2, 67.0
     - input setup +0.8 short, output setup +22.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_acc[5].u_term_gate``
     - +0
     - -4.8, 20.4
     - 54.3, 57.9
     - input setup -4.8 short, output setup +20.4, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[2].u_narrow_gate``
     - +0
     - 1.9, -33.3
     - 61.5, 37.4
     - input setup +1.9 short, output setup -33.3; output setup -33.3 short, input setup +1.9, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[2].u_wide_gate``
     - +0
     - 16.3, -66.7
     - 29.1, 33.5
     - input setup +16.3 short, output setup -66.7; output setup -66.7 short, input setup +16.3, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[3].u_narrow_gate``
     - +0
     - -37.4, 32.7
     - 37.4, 24.1
     - input setup -37.4 short, output setup +32.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[3].u_wide_gate``
     - +0
     - -66.7, -41.2
     - 33.5, 14.5
     - input setup -66.7 short, output setup -41.2; output setup -41.2 short, input setup -66.7; output hold +14.5 short, input hold +33.5, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[4].u_narrow_gate``
     - +0
     - 32.7, -16.0
     - 24.1, 50.2
     - output setup -16.0 short, input setup +32.7, under 50 to spare
   * - ``u_rls.g_bank[1].g_stage[4].u_wide_gate``
     - +0
     - -41.2, -66.6
     - 14.5, 33.6
     - input setup -41.2 short, output setup -66.6; output setup -66.6 short, input setup -41.2; input hold +14.5 short, output hold +33.6, under 50 to spare
   * - ``u_rls.g_bank[1].g_third[3].u_third_gate``
     - +0
     - -58.3, -23.6
     - 36.6, 19.4
     - input setup -58.3 short, output setup -23.6; output setup -23.6 short, input setup -58.3; output hold +19.4 short, input hold +36.6, under 50 to spare
   * - ``u_rls.g_bank[1].g_third[4].u_third_gate``
     - +0
     - -23.6, -84.9
     - 19.4, 70.5
     - input hold would take +50 ps, under 20
   * - ``u_rls.g_bank[1].u_copy0.u_ram``
     - -40
     - 459.8, 239.3
     - -27.5, 185.6
     - balances input hold
   * - ``u_rls.g_bank[1].u_copy1.u_ram``
     - -40
     - 484.6, 243.6
     - -11.1, 184.1
     - balances input hold
   * - ``u_rls.g_bank[1].u_correction_gate``
     - +0
     - -33.5, -56.6
     - 19.4, 12.1
     - input setup -33.5 short, output setup -56.6; output setup -56.6 short, input setup -33.5; input hold +19.4 short, output hold +12.1; output hold +12.1 short, input hold +19.4, under 50 to spare
   * - ``u_rls.g_bank[1].u_part_gate``
     - +0
     - -84.9, -12.7
     - 56.0, 44.5
     - input setup -84.9 short, output setup -12.7; output setup -12.7 short, input setup -84.9, under 50 to spare
   * - ``u_rls.g_bank[1].u_update_gate``
     - +0
     - -56.6, -55.7
     - 12.1, 51.8
     - input hold would take +80 ps, under 20
   * - ``u_rls.g_bank[1].u_write_gate``
     - +40
     - -55.7, 484.6
     - 28.0, -14.1
     - balances input setup
   * - ``u_rls.g_change[0].u_cycle_gate``
     - +0
     - -66.6, -67.0
     - 63.2, 47.6
     - input setup -66.6 short, output setup -67.0; output setup -67.0 short, input setup -66.6, under 50 to spare
   * - ``u_rls.g_change[1].u_cycle_gate``
     - +0
     - -64.6, -80.8
     - 63.2, 56.4
     - input setup -64.6 short, output setup -80.8; output setup -80.8 short, input setup -64.6, under 50 to spare
   * - ``u_rls.g_change[2].u_cycle_gate``
     - +0
     - -58.3, -71.8
     - 58.1, 60.3
     - input setup -58.3 short, output setup -71.8; output setup -71.8 short, input setup -58.3, under 50 to spare
   * - ``u_rls.g_gain[0].u_cycle_gate``
     - +0
     - 56.8, 303.2
     - 49.0, 34.0
     - no side under the margin
   * - ``u_rls.g_gain[1].u_cycle_gate``
     - +0
     - 55.8, 273.6
     - 49.5, 31.3
     - no side under the margin
   * - ``u_rls.g_gq[0].u_term_gate``
     - +0
     - 269.8, 207.5
     - 17.6, 35.3
     - input hold +17.6 short, output hold +35.3, under 50 to spare
   * - ``u_rls.g_gq[1].u_term_gate``
     - +0
     - 269.6, 227.8
     - 15.2, 15.4
     - input hold +15.2 short, output hold +15.4; output hold +15.4 short, input hold +15.2, under 50 to spare
   * - ``u_rls.g_gq[2].u_term_gate``
     - +0
     - 269.5, 183.3
     - 16.1, 29.1
     - input hold +16.1 short, output hold +29.1, under 50 to spare
   * - ``u_rls.g_gq[3].u_term_gate``
     - +0
     - 268.8, 207.5
     - 17.3, 33.5
     - input hold +17.3 short, output hold +33.5, under 50 to spare
   * - ``u_rls.g_gq[4].u_term_gate``
     - +0
     - 270.4, 178.9
     - 17.7, 21.3
     - input hold +17.7 short, output hold +21.3, under 50 to spare
   * - ``u_rls.g_gq[5].u_term_gate``
     - +0
     - 269.6, 209.0
     - 17.1, 30.2
     - input hold +17.1 short, output hold +30.2, under 50 to spare
   * - ``u_rls.g_gs[0].u_term_gate``
     - +0
     - 35.5, 378.4
     - 70.9, 37.3
     - no side under the margin
   * - ``u_rls.g_gs[1].u_term_gate``
     - +0
     - 42.2, 356.5
     - 65.2, 50.1
     - no side under the margin
   * - ``u_rls.g_gs[2].u_term_gate``
     - +0
     - 43.2, 357.2
     - 63.6, 53.1
     - no side under the margin
   * - ``u_rls.g_gs[3].u_term_gate``
     - +0
     - 39.5, 348.0
     - 68.0, 46.6
     - no side under the margin
   * - ``u_rls.g_gs[4].u_term_gate``
     - +0
     - 44.5, 360.8
     - 64.8, 43.1
     - no side under the margin
   * - ``u_rls.g_gs[5].u_term_gate``
     - +0
     - 44.2, 365.8
     - 64.4, 26.9
     - no side under the margin
   * - ``u_rls.u_alpha_gate``
     - +0
     - -40.4, 49.2
     - 36.9, 29.9
     - input setup -40.4 short, output setup +49.2, under 50 to spare
   * - ``u_rls.u_back_gate``
     - -40
     - 491.7, 1.8
     - -0.6, 30.1
     - balances output setup
   * - ``u_rls.u_divider.u_step_gate``
     - +0
     - 293.4, 273.1
     - 17.9, 38.1
     - input hold +17.9 short, output hold +38.1, under 50 to spare
   * - ``u_rls.u_front_gate``
     - +0
     - 486.8, 62.0
     - 11.5, 12.8
     - input hold +11.5 short, output hold +12.8; output hold +12.8 short, input hold +11.5, under 50 to spare
   * - ``u_rls.u_front_u_gate``
     - +0
     - 470.1, 77.3
     - 22.4, 42.1
     - holds u_rls.front_u[106], the first register of scan chain 10 and so the port register of scan_in[10], whose clock the port skew limit holds within 37 ps of the mean arrival; at -40 ps it failed that limit by 5.6 ps (run final-10)
   * - ``u_rls.u_gq_gate``
     - +0
     - 51.9, 293.3
     - 50.9, 14.1
     - output hold would take +10 ps, under 20
   * - ``u_rls.u_gs_gate``
     - +0
     - 407.3, 502.8
     - 34.9, 21.7
     - no side under the margin
   * - ``u_rls.u_mid_gate``
     - +0
     - 513.4, 35.2
     - 12.8, -0.6
     - input hold +12.8 short, output hold -0.6; output hold -0.6 short, input hold +12.8, under 50 to spare
   * - ``u_rls.u_next_gate``
     - -20
     - 330.6, -58.5
     - 15.9, 13.9
     - balances output setup
   * - ``u_rls.u_reciprocal_gate``
     - +0
     - 49.2, 67.5
     - 29.9, 17.9
     - output hold +17.9 short, input hold +29.9, under 50 to spare
   * - ``u_rls.u_reduce_gate``
     - +40
     - -38.1, 51.9
     - 33.2, 15.2
     - balances input setup
   * - ``u_rls.u_token_gate``
     - +0
     - 180.0, -40.4
     - 21.5, 4.5
     - output setup would take +0 ps, under 20
   * - ``u_rx_fifo0.u_regfile.u_ram``
     - -40
     - 370.8, -94.8
     - 4.7, 164.6
     - balances output setup and input hold
   * - ``u_rx_fifo1.u_regfile.u_ram``
     - -40
     - 320.0, -58.8
     - -21.1, 184.0
     - balances output setup and input hold
   * - ``u_rx_fifo2.u_regfile.u_ram``
     - -40
     - 237.5, -20.6
     - -0.3, 183.0
     - balances output setup and input hold
   * - ``u_rx_fifo3.u_regfile.u_ram``
     - -40
     - 335.8, -12.7
     - -0.9, 191.9
     - balances output setup and input hold
   * - ``u_scheduler.u_time_gate``
     - +0
     - 114.9, -18.6
     - 56.1, -8.4
     - early for output setup, late for output hold
   * - ``u_snapshot.g_bank[0].u_bank.u_ram``
     - -40
     - 447.3, 407.4
     - -31.3, 178.8
     - balances input hold
   * - ``u_snapshot.g_bank[1].u_bank.u_ram``
     - -40
     - 449.4, 410.8
     - -33.2, 178.2
     - balances input hold
   * - ``u_snapshot.g_bank[2].u_bank.u_ram``
     - -40
     - 410.1, 429.7
     - -18.5, 167.7
     - balances input hold
   * - ``u_snapshot.g_bank[3].u_bank.u_ram``
     - -40
     - 351.5, 415.2
     - -4.0, 171.7
     - balances input hold
   * - ``u_snapshot.g_bank[4].u_bank.u_ram``
     - -40
     - 370.0, 428.6
     - -17.2, 169.4
     - balances input hold
   * - ``u_snapshot.u_tag_gate``
     - +0
     - 178.1, 141.8
     - 11.9, 39.1
     - input hold +11.9 short, output hold +39.1, under 50 to spare
