module ntc_scheduler
  import ntc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             run,
  input  logic [3:0][6:0]  rx_count,
  output logic [3:0]       rx_rd_en,
  input  logic [3:0][32:0] rx_rd_data,
  input  logic [9:0]       cfg_coarse,
  input  logic [3:0][5:0]  cfg_int_delay,
  output logic [31:0]      newest_time,
  output logic             newest_lag,
  output logic             cancel_mode_next,
  output logic             iss_valid,
  output logic [1:0]       iss_branch,
  output logic [31:0]      iss_rd_time,
  output logic             ln_valid,
  output logic [1:0]       ln_branch,
  output logic [31:0]      ln_sample,
  output logic             ln_marker,
  output logic             ln_cancel,
  output logic [15:0]      ln_slot_count,
  output logic             busy
);

  // an issue decided in cycle d reads the buffer at d + 1 and pops the FIFO at
  // d + 1 + ISSUE_TO_POP. before the origin, words are popped without an issue.
  localparam int DEPTH = ISSUE_TO_POP + 1;

  logic             cancel_mode, origin_seen;
  logic [1:0]       branch;
  logic [31:0]      sample_time;
  logic [3:0][1:0]  pending;
  logic [3:0][10:0] delay;
  logic [DEPTH:1]   pipe_valid;
  logic [DEPTH:1][1:0] pipe_branch;
  logic             pass_valid;
  logic [1:0]       pass_branch;
  logic [15:0]      slot_count, slot_count_next;

  // data available for the current branch beyond the words already promised
  logic [3:0] available;
  logic       go, issue, pass, popped;
  logic [1:0] popped_branch;

  always_comb begin
    for (int b = 0; b < 4; b++) available[b] = rx_count[b] > 7'(pending[b]);
  end

  assign go = run && !flush && available[branch];
  assign issue = go && cancel_mode;
  assign pass = go && !cancel_mode;
  assign popped = pipe_valid[DEPTH];
  assign popped_branch = pipe_branch[DEPTH];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) delay[b] <= 11'(cfg_coarse) + 11'(cfg_int_delay[b]);
  end

  // branch rotation, sample time and promised words
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cancel_mode <= 1'b0;
      branch <= '0;
      pending <= '0;
      pipe_valid <= '0;
      pass_valid <= 1'b0;
      iss_valid <= 1'b0;
    end else begin
      if (go) branch <= branch + 2'd1;
      if (pass && branch == 2'd3 && origin_seen) cancel_mode <= 1'b1;

      for (int b = 0; b < 4; b++) begin
        case ({issue && branch == 2'(b), popped && popped_branch == 2'(b)})
          2'b10: pending[b] <= pending[b] + 2'd1;
          2'b01: pending[b] <= pending[b] - 2'd1;
          default: ;
        endcase
      end

      iss_valid <= issue;
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
      pass_valid <= pass;
    end
  end

  // sample time, clocked at reset and at the last branch of a sample
  logic time_step, time_start;
  logic time_clk;

  assign time_step = issue && branch == 2'd3;
  assign time_start = pass && branch == 2'd3 && origin_seen;

  ntc_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (rst || flush || time_step || time_start),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (rst || flush) sample_time <= '0;
    else if (time_start) sample_time <= 32'd1;
    else sample_time <= sample_time + 32'd1;
  end

  always_ff @(posedge clk) begin
    iss_branch <= branch;
    iss_rd_time <= sample_time - 32'(delay[branch]);
    pipe_branch <= {pipe_branch[DEPTH-1:1], branch};
    pass_branch <= branch;
  end

  assign newest_time = sample_time;

  // newest issued sample = newest_time - newest_lag: sample_time steps on with a sample's last
  // branch, one ahead until the next sample's first branch issues
  assign newest_lag = cancel_mode && branch == 2'd0;

  // cancel_mode of the next cycle
  assign cancel_mode_next = !(rst || flush) && (cancel_mode || (pass && branch == 2'd3 && origin_seen));

  // receive FIFO pops
  always_comb begin
    for (int b = 0; b < 4; b++)
      rx_rd_en[b] = (popped && popped_branch == 2'(b)) || (pass_valid && pass_branch == 2'(b));
  end

  // lane cycle 1
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ln_valid <= 1'b0;
      ln_cancel <= 1'b0;
    end else begin
      ln_valid <= popped || pass_valid;
      ln_cancel <= popped;
    end
    ln_branch <= popped ? popped_branch : pass_branch;
  end

  assign ln_sample = rx_rd_data[ln_branch][31:0];
  assign ln_marker = ln_valid && rx_rd_data[ln_branch][32];
  assign ln_slot_count = (ln_marker && ln_cancel) ? slot_count_next : slot_count;

  // origin and slot count
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      origin_seen <= 1'b0;
      slot_count <= '0;
      slot_count_next <= 16'd1;
    end else begin
      if (ln_marker && !ln_cancel && ln_branch == 2'd0) origin_seen <= 1'b1;
      if (ln_marker && ln_cancel && ln_branch == 2'd3) begin
        slot_count <= slot_count_next;
        slot_count_next <= slot_count_next + 16'd1;
      end
    end
  end

  assign busy = (|pipe_valid) || pass_valid;

endmodule
