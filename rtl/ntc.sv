module ntc
  import ntc_pkg::*;
(
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_slot,
  output logic [127:0] res_data,
  output logic         res_valid,
  output logic         res_slot,
  output logic [3:0]   res_update,
  input  logic         cvt_clk,
  input  logic         cvt_rst_n,
  input  logic [63:0]  fh_data,
  input  logic         fh_valid,
  output logic         fh_ready,
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched during place-and-route
  assign scan_out = '0;

  // clocks and resets
  logic core_clock, cvt_clock, fh_clock;
  logic core_rst, cvt_rst, fh_rst;

  ntc_clock_mux u_core_clk_mux (.func_clk(core_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(core_clock));
  ntc_clock_mux u_cvt_clk_mux (.func_clk(cvt_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(cvt_clock));
  ntc_clock_mux u_fh_clk_mux (.func_clk(fh_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk(fh_clock));

  ntc_reset_sync u_core_reset_sync (.clk(core_clock), .rst_n(core_rst_n), .rst(core_rst));
  ntc_reset_sync u_cvt_reset_sync (.clk(cvt_clock), .rst_n(cvt_rst_n), .rst(cvt_rst));
  ntc_reset_sync u_fh_reset_sync (.clk(fh_clock), .rst_n(fh_rst_n), .rst(fh_rst));

  // core status
  logic coef_init_done, rls_init_done, core_ready;
  logic lane_busy, scheduler_busy;
  logic cvt_flush, fh_flush;
  logic [3:0] rx_core_open, res_core_open;
  logic fh_core_open;
  logic res_core_hold;

  assign core_ready = coef_init_done && rls_init_done;
  assign cvt_flush = !(&rx_core_open) || !(&res_core_open);
  assign fh_flush = !fh_core_open;

  // residual FIFOs stay closed on the core side until the lane has drained after a flush,
  // so no residual from before a cvt reset reaches the reopened FIFOs
  assign res_core_hold = !core_ready || (cvt_flush && (lane_busy || scheduler_busy));

  // receive crossing
  logic [3:0]       rx_cvt_open, rx_cvt_full;
  logic             rx_wr_en;
  logic [3:0][32:0] rx_wr_data;
  logic [3:0]       rx_rd_en;
  logic [3:0][32:0] rx_rd_data;
  logic [3:0][6:0]  rx_rd_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][6:0]  rx_wr_count;
  logic [3:0]       rx_rd_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  // residual crossing
  logic [3:0]       res_cvt_open, res_cvt_empty;
  logic             res_rd_en;
  logic [3:0][33:0] res_rd_data;
  logic             lane_res_valid;
  logic [1:0]       lane_res_branch;
  logic [33:0]      lane_res_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       res_wr_full;
  logic [3:0][6:0]  res_wr_count, res_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  ntc_cvt_port u_cvt_port (
    .clk              (cvt_clock),
    .rst              (cvt_rst),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_slot          (rx_slot),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_update       (res_update),
    .rx_fifo_open     (rx_cvt_open),
    .rx_fifo_full     (rx_cvt_full),
    .rx_fifo_wr_en    (rx_wr_en),
    .rx_fifo_wr_data  (rx_wr_data),
    .res_fifo_open    (res_cvt_open),
    .res_fifo_empty   (res_cvt_empty),
    .res_fifo_rd_en   (res_rd_en),
    .res_fifo_rd_data (res_rd_data)
  );

  ntc_cdc_fifo #(.WIDTH(33), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_rx_fifo0 (
    .scan_en (scan_en),
    .wr_clk (cvt_clock), .wr_rst (cvt_rst), .wr_hold (1'b0), .wr_open (rx_cvt_open[0]),
    .wr_en (rx_wr_en), .wr_data (rx_wr_data[0]), .wr_full (rx_cvt_full[0]), .wr_count (rx_wr_count[0]),
    .rd_clk (core_clock), .rd_rst (core_rst), .rd_hold (!core_ready), .rd_open (rx_core_open[0]),
    .rd_en (rx_rd_en[0]), .rd_data (rx_rd_data[0]), .rd_count (rx_rd_count[0]), .rd_empty (rx_rd_empty[0])
  );

  ntc_cdc_fifo #(.WIDTH(33), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_rx_fifo1 (
    .scan_en (scan_en),
    .wr_clk (cvt_clock), .wr_rst (cvt_rst), .wr_hold (1'b0), .wr_open (rx_cvt_open[1]),
    .wr_en (rx_wr_en), .wr_data (rx_wr_data[1]), .wr_full (rx_cvt_full[1]), .wr_count (rx_wr_count[1]),
    .rd_clk (core_clock), .rd_rst (core_rst), .rd_hold (!core_ready), .rd_open (rx_core_open[1]),
    .rd_en (rx_rd_en[1]), .rd_data (rx_rd_data[1]), .rd_count (rx_rd_count[1]), .rd_empty (rx_rd_empty[1])
  );

  ntc_cdc_fifo #(.WIDTH(33), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_rx_fifo2 (
    .scan_en (scan_en),
    .wr_clk (cvt_clock), .wr_rst (cvt_rst), .wr_hold (1'b0), .wr_open (rx_cvt_open[2]),
    .wr_en (rx_wr_en), .wr_data (rx_wr_data[2]), .wr_full (rx_cvt_full[2]), .wr_count (rx_wr_count[2]),
    .rd_clk (core_clock), .rd_rst (core_rst), .rd_hold (!core_ready), .rd_open (rx_core_open[2]),
    .rd_en (rx_rd_en[2]), .rd_data (rx_rd_data[2]), .rd_count (rx_rd_count[2]), .rd_empty (rx_rd_empty[2])
  );

  ntc_cdc_fifo #(.WIDTH(33), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_rx_fifo3 (
    .scan_en (scan_en),
    .wr_clk (cvt_clock), .wr_rst (cvt_rst), .wr_hold (1'b0), .wr_open (rx_cvt_open[3]),
    .wr_en (rx_wr_en), .wr_data (rx_wr_data[3]), .wr_full (rx_cvt_full[3]), .wr_count (rx_wr_count[3]),
    .rd_clk (core_clock), .rd_rst (core_rst), .rd_hold (!core_ready), .rd_open (rx_core_open[3]),
    .rd_en (rx_rd_en[3]), .rd_data (rx_rd_data[3]), .rd_count (rx_rd_count[3]), .rd_empty (rx_rd_empty[3])
  );

  ntc_cdc_fifo #(.WIDTH(34), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_res_fifo0 (
    .scan_en (scan_en),
    .wr_clk (core_clock), .wr_rst (core_rst), .wr_hold (res_core_hold), .wr_open (res_core_open[0]),
    .wr_en (lane_res_valid && lane_res_branch == 2'd0), .wr_data (lane_res_word), .wr_full (res_wr_full[0]),
    .wr_count (res_wr_count[0]),
    .rd_clk (cvt_clock), .rd_rst (cvt_rst), .rd_hold (1'b0), .rd_open (res_cvt_open[0]),
    .rd_en (res_rd_en), .rd_data (res_rd_data[0]), .rd_count (res_rd_count[0]), .rd_empty (res_cvt_empty[0])
  );

  ntc_cdc_fifo #(.WIDTH(34), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_res_fifo1 (
    .scan_en (scan_en),
    .wr_clk (core_clock), .wr_rst (core_rst), .wr_hold (res_core_hold), .wr_open (res_core_open[1]),
    .wr_en (lane_res_valid && lane_res_branch == 2'd1), .wr_data (lane_res_word), .wr_full (res_wr_full[1]),
    .wr_count (res_wr_count[1]),
    .rd_clk (cvt_clock), .rd_rst (cvt_rst), .rd_hold (1'b0), .rd_open (res_cvt_open[1]),
    .rd_en (res_rd_en), .rd_data (res_rd_data[1]), .rd_count (res_rd_count[1]), .rd_empty (res_cvt_empty[1])
  );

  ntc_cdc_fifo #(.WIDTH(34), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_res_fifo2 (
    .scan_en (scan_en),
    .wr_clk (core_clock), .wr_rst (core_rst), .wr_hold (res_core_hold), .wr_open (res_core_open[2]),
    .wr_en (lane_res_valid && lane_res_branch == 2'd2), .wr_data (lane_res_word), .wr_full (res_wr_full[2]),
    .wr_count (res_wr_count[2]),
    .rd_clk (cvt_clock), .rd_rst (cvt_rst), .rd_hold (1'b0), .rd_open (res_cvt_open[2]),
    .rd_en (res_rd_en), .rd_data (res_rd_data[2]), .rd_count (res_rd_count[2]), .rd_empty (res_cvt_empty[2])
  );

  ntc_cdc_fifo #(.WIDTH(34), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_res_fifo3 (
    .scan_en (scan_en),
    .wr_clk (core_clock), .wr_rst (core_rst), .wr_hold (res_core_hold), .wr_open (res_core_open[3]),
    .wr_en (lane_res_valid && lane_res_branch == 2'd3), .wr_data (lane_res_word), .wr_full (res_wr_full[3]),
    .wr_count (res_wr_count[3]),
    .rd_clk (cvt_clock), .rd_rst (cvt_rst), .rd_hold (1'b0), .rd_open (res_cvt_open[3]),
    .rd_en (res_rd_en), .rd_data (res_rd_data[3]), .rd_count (res_rd_count[3]), .rd_empty (res_cvt_empty[3])
  );

  // fronthaul crossing
  logic        fh_fifo_open, fh_wr_en;
  logic [63:0] fh_wr_data;
  logic [6:0]  fh_wr_count, fh_rd_count;
  logic        fh_rd_en;
  logic [63:0] fh_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fh_wr_full, fh_rd_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  ntc_fh_port u_fh_port (
    .clk           (fh_clock),
    .rst           (fh_rst),
    .fh_data       (fh_data),
    .fh_valid      (fh_valid),
    .fh_ready      (fh_ready),
    .fifo_open     (fh_fifo_open),
    .fifo_wr_count (fh_wr_count),
    .fifo_wr_en    (fh_wr_en),
    .fifo_wr_data  (fh_wr_data)
  );

  ntc_cdc_fifo #(.WIDTH(64), .GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_fh_fifo (
    .scan_en (scan_en),
    .wr_clk (fh_clock), .wr_rst (fh_rst), .wr_hold (1'b0), .wr_open (fh_fifo_open),
    .wr_en (fh_wr_en), .wr_data (fh_wr_data), .wr_full (fh_wr_full), .wr_count (fh_wr_count),
    .rd_clk (core_clock), .rd_rst (core_rst), .rd_hold (!core_ready), .rd_open (fh_core_open),
    .rd_en (fh_rd_en), .rd_data (fh_rd_data), .rd_count (fh_rd_count), .rd_empty (fh_rd_empty)
  );

  // packets and configuration
  logic                   ref_wr_valid, ref_wr_ready, ref_wr_empty;
  logic [31:0]            ref_wr_time;
  logic [63:0]            ref_wr_data;
  logic [31:0]            newest_time;
  logic                   newest_lag, cancel_mode_next;
  logic [9:0]             cfg_coarse;
  logic [3:0][5:0]        cfg_int_delay;
  logic [3:0][3:0]        cfg_frac_delay;
  logic [3:0][3:0]        cfg_lambda_shift;
  logic [3:0]             cfg_branch_en;
  logic [3:0]             cfg_adapt_en;
  logic [15:0]            cfg_energy_floor;
  logic                   cfg_window_commit;
  logic                   state_valid;
  logic [15:0]            state_slot;
  logic [3:0]             state_set;
  logic                   coef_valid;
  logic [3:0]             coef_held;
  logic [1:0]             coef_branch;
  logic [3:0]             coef_set;
  logic [TERMS-1:0][31:0] coef_words;

  ntc_parser u_parser (
    .clk              (core_clock),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .abort            (cvt_flush || fh_flush),
    .fh_count         (fh_rd_count),
    .fh_rd_en         (fh_rd_en),
    .fh_rd_data       (fh_rd_data),
    .newest_time      (newest_time),
    .newest_lag       (newest_lag),
    .wr_valid         (ref_wr_valid),
    .wr_time          (ref_wr_time),
    .wr_data          (ref_wr_data),
    .wr_ready         (ref_wr_ready),
    .wr_empty         (ref_wr_empty),
    .coef_held        (coef_held),
    .cfg_coarse       (cfg_coarse),
    .cfg_int_delay    (cfg_int_delay),
    .cfg_frac_delay   (cfg_frac_delay),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_branch_en    (cfg_branch_en),
    .cfg_adapt_en     (cfg_adapt_en),
    .cfg_energy_floor (cfg_energy_floor),
    .cfg_window_commit (cfg_window_commit),
    .state_valid      (state_valid),
    .state_slot       (state_slot),
    .state_set        (state_set),
    .coef_valid       (coef_valid),
    .coef_branch      (coef_branch),
    .coef_set         (coef_set),
    .coef_words       (coef_words)
  );

  // reference pipeline
  logic        iss_valid;
  logic [1:0]  iss_branch;
  logic [31:0] iss_rd_time;
  logic        ref_valid, fine_valid, basis_valid, phi_valid;
  logic [1:0]  ref_branch, fine_branch, basis_branch;
  logic [31:0] ref_sample, fine_sample;
  logic [2:0][31:0] basis_terms;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  phi_branch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TERMS-1:0][31:0] phi;

  ntc_align u_align (
    .clk           (core_clock),
    .rst           (core_rst),
    .flush         (cvt_flush),
    .scan_en       (scan_en),
    .newest_time   (newest_time),
    .cancel_mode_next (cancel_mode_next),
    .cfg_coarse    (cfg_coarse),
    .cfg_int_delay (cfg_int_delay),
    .cfg_branch_en (cfg_branch_en),
    .cfg_window_commit (cfg_window_commit),
    .wr_valid      (ref_wr_valid),
    .wr_time       (ref_wr_time),
    .wr_data       (ref_wr_data),
    .wr_ready      (ref_wr_ready),
    .wr_empty      (ref_wr_empty),
    .rd_valid      (iss_valid),
    .rd_branch     (iss_branch),
    .rd_time       (iss_rd_time),
    .out_valid     (ref_valid),
    .out_branch    (ref_branch),
    .out_sample    (ref_sample)
  );

  ntc_fine_delay u_fine_delay (
    .clk            (core_clock),
    .rst            (core_rst),
    .flush          (cvt_flush),
    .scan_en        (scan_en),
    .cfg_frac_delay (cfg_frac_delay),
    .in_valid       (ref_valid),
    .in_branch      (ref_branch),
    .in_sample      (ref_sample),
    .out_valid      (fine_valid),
    .out_branch     (fine_branch),
    .out_sample     (fine_sample)
  );

  ntc_basis u_basis (
    .clk        (core_clock),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (fine_valid),
    .in_branch  (fine_branch),
    .in_sample  (fine_sample),
    .out_valid  (basis_valid),
    .out_branch (basis_branch),
    .out_terms  (basis_terms)
  );

  ntc_lag_window u_lag_window (
    .clk        (core_clock),
    .rst        (core_rst),
    .flush      (cvt_flush),
    .scan_en    (scan_en),
    .in_valid   (basis_valid),
    .in_branch  (basis_branch),
    .in_terms   (basis_terms),
    .out_valid  (phi_valid),
    .out_branch (phi_branch),
    .out_phi    (phi)
  );

  // scheduler and lane
  logic        ln_valid, ln_marker, ln_cancel;
  logic [1:0]  ln_branch;
  logic [31:0] ln_sample;
  logic [15:0] ln_slot_count;
  logic [TERMS-1:0][31:0] lane_coef;
  logic [3:0]  lane_coef_set;

  ntc_scheduler u_scheduler (
    .clk           (core_clock),
    .rst           (core_rst),
    .flush         (cvt_flush),
    .scan_en       (scan_en),
    .run           (core_ready && (&rx_core_open) && (&res_core_open)),
    .rx_count      (rx_rd_count),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_data    (rx_rd_data),
    .cfg_coarse    (cfg_coarse),
    .cfg_int_delay (cfg_int_delay),
    .newest_time   (newest_time),
    .newest_lag    (newest_lag),
    .cancel_mode_next (cancel_mode_next),
    .iss_valid     (iss_valid),
    .iss_branch    (iss_branch),
    .iss_rd_time   (iss_rd_time),
    .ln_valid      (ln_valid),
    .ln_branch     (ln_branch),
    .ln_sample     (ln_sample),
    .ln_marker     (ln_marker),
    .ln_cancel     (ln_cancel),
    .ln_slot_count (ln_slot_count),
    .busy          (scheduler_busy)
  );

  // adaptation
  logic                   upd_valid, upd_ready;
  logic [1:0]             upd_branch;
  logic [3:0]             upd_set;
  logic [TERMS-1:0][35:0] upd_dw;
  logic                   done_valid;
  logic [1:0]             done_branch;
  logic                   snap_coming, snap_valid;
  logic [1:0]             snap_branch;
  logic [3:0]             snap_set;
  logic [TERMS-1:0][27:0] snap_u;
  logic [23:0]            snap_e;
  logic                   q_valid, q_pop, q_data_valid;
  logic [1:0]             q_branch;
  logic [3:0]             q_set;
  logic [TERMS-1:0][27:0] q_u;
  logic [23:0]            q_e;

  ntc_coef u_coef (
    .clk           (core_clock),
    .rst           (core_rst),
    .flush         (cvt_flush),
    .scan_en       (scan_en),
    .init_done     (coef_init_done),
    .rd_valid      (ln_valid),
    .rd_branch     (ln_branch),
    .rd_marker     (ln_marker && ln_cancel),
    .rd_slot_count (ln_slot_count),
    .rd_coef       (lane_coef),
    .rd_set        (lane_coef_set),
    .state_valid   (state_valid),
    .state_slot    (state_slot),
    .state_set     (state_set),
    .coef_valid    (coef_valid),
    .coef_branch   (coef_branch),
    .coef_set      (coef_set),
    .coef_words    (coef_words),
    .upd_valid     (upd_valid),
    .upd_branch    (upd_branch),
    .upd_set       (upd_set),
    .upd_dw        (upd_dw),
    .upd_ready     (upd_ready),
    .coef_held     (coef_held)
  );

  ntc_lane u_lane (
    .clk           (core_clock),
    .rst           (core_rst),
    .flush         (cvt_flush),
    .scan_en       (scan_en),
    .cfg_branch_en (cfg_branch_en),
    .cfg_adapt_en  (cfg_adapt_en),
    .ln_valid      (ln_valid),
    .ln_branch     (ln_branch),
    .ln_sample     (ln_sample),
    .ln_marker     (ln_marker),
    .ln_cancel     (ln_cancel),
    .phi_valid     (phi_valid),
    .phi           (phi),
    .coef          (lane_coef),
    .coef_set      (lane_coef_set),
    .done_valid    (done_valid),
    .done_branch   (done_branch),
    .res_valid     (lane_res_valid),
    .res_branch    (lane_res_branch),
    .res_word      (lane_res_word),
    .snap_coming   (snap_coming),
    .snap_valid    (snap_valid),
    .snap_branch   (snap_branch),
    .snap_set      (snap_set),
    .snap_u        (snap_u),
    .snap_e        (snap_e),
    .busy          (lane_busy)
  );

  ntc_snapshot u_snapshot (
    .clk          (core_clock),
    .rst          (core_rst),
    .flush        (cvt_flush),
    .scan_en      (scan_en),
    .snap_coming  (snap_coming),
    .snap_valid   (snap_valid),
    .snap_branch  (snap_branch),
    .snap_set     (snap_set),
    .snap_u       (snap_u),
    .snap_e       (snap_e),
    .q_valid      (q_valid),
    .q_branch     (q_branch),
    .q_set        (q_set),
    .q_pop        (q_pop),
    .q_data_valid (q_data_valid),
    .q_u          (q_u),
    .q_e          (q_e)
  );

  ntc_rls u_rls (
    .clk              (core_clock),
    .rst              (core_rst),
    .flush            (cvt_flush),
    .scan_en          (scan_en),
    .init_done        (rls_init_done),
    .cfg_lambda_shift (cfg_lambda_shift),
    .cfg_energy_floor (cfg_energy_floor),
    .q_valid          (q_valid),
    .q_branch         (q_branch),
    .q_set            (q_set),
    .q_pop            (q_pop),
    .q_data_valid     (q_data_valid),
    .q_u              (q_u),
    .q_e              (q_e),
    .upd_valid        (upd_valid),
    .upd_branch       (upd_branch),
    .upd_set          (upd_set),
    .upd_dw           (upd_dw),
    .upd_ready        (upd_ready),
    .done_valid       (done_valid),
    .done_branch      (done_branch)
  );

endmodule
