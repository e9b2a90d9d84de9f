module ntc_lane
  import ntc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   scan_en,
  input  logic [3:0]             cfg_branch_en,
  input  logic [3:0]             cfg_adapt_en,
  input  logic                   ln_valid,
  input  logic [1:0]             ln_branch,
  input  logic [31:0]            ln_sample,
  input  logic                   ln_marker,
  input  logic                   ln_cancel,
  input  logic                   phi_valid,
  input  logic [TERMS-1:0][31:0] phi,
  input  logic [TERMS-1:0][31:0] coef,
  input  logic [3:0]             coef_set,
  input  logic                   done_valid,
  input  logic [1:0]             done_branch,
  output logic                   res_valid,
  output logic [1:0]             res_branch,
  output logic [33:0]            res_word,
  output logic                   snap_coming,
  output logic                   snap_valid,
  output logic [1:0]             snap_branch,
  output logic [3:0]             snap_set,
  output logic [TERMS-1:0][27:0] snap_u,
  output logic [23:0]            snap_e,
  output logic                   busy
);

  function automatic logic [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -26'sd32767) begin
      sat16 = 16'h8001;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // sample tags along the lane, index = lane cycle
  logic [8:2]       valid;
  logic [1:0]       branch [8:2];
  logic [31:0]      sample [8:2];
  logic [8:2]       slot;
  logic [8:2]       cancel;
  logic [8:2]       take;
  logic [8:3][3:0]  set;
  logic [8:4][TERMS-1:0][27:0] term_u;

  // adaptation flags
  logic [3:0]       armed;
  logic [3:0]       adapt_last;
  logic [3:0]       armed_now;
  logic             take_now;

  // pacing of first snapshots
  logic [3:0]       first;
  logic [3:0]       outstanding;
  logic [3:0]       held;
  logic [3:0]       ticket;
  logic [3:0]       done_mask;
  logic [3:0]       rise;
  logic [3:0]       first_now;
  logic [3:0]       ticket_now;
  logic [3:0]       grant;
  logic [2:0]       outstanding_count;
  logic             wanted;
  logic             hold_now;
  logic             yield_now;

  // pacing of later snapshots
  logic [3:0][5:0]  young_count;
  logic [3:0]       young;
  logic [3:0]       pass;
  logic [3:0]       pass_live;
  logic             all_young;
  logic             crowded;
  logic             crowding;

  // multiplicands and radix-4 digits of the pre-sums, cycle 3
  logic signed [15:0] op_c [TERMS];
  logic signed [15:0] op_a [TERMS];
  logic signed [15:0] op_b [TERMS];
  logic [8:0]         digit_neg [3][TERMS];
  logic [8:0]         digit_one [3][TERMS];
  logic [8:0]         digit_two [3][TERMS];

  // real products k1, k2, k3, cycle 4, and complex products P_j = (k1 - k3, k1 + k2), cycle 5
  logic signed [32:0] real_product [3][TERMS];
  logic signed [33:0] product [2][TERMS];

  // lag sums, cycle 6, and total, cycle 7
  logic signed [35:0] lag_sum [2][LAGS];
  logic signed [37:0] total [2];

  // arming
  // four snapshots taken together would leave the fourth update about 300 cycles away. a first
  // snapshot waits while three are outstanding, a completed update hands the lowest held branch
  // a ticket, and branches re-armed by an update let it go first. a later snapshot waits while
  // the three outstanding were all taken less than 64 cycles ago; the first branch so held gets
  // the pass, and no other branch takes the third young snapshot ahead of it, so that words far
  // apart cannot shut it out. an ADAPT_EN rise while the branch's own update is outstanding is
  // left to that update to arm, so that one branch never has two snapshots in flight.
  always_comb begin
    done_mask = '0;
    if (done_valid) begin
      done_mask[done_branch] = 1'b1;
    end
    rise = cfg_adapt_en & ~adapt_last & ~outstanding;
    armed_now = armed | rise | done_mask;
    first_now = (first | rise) & ~done_mask;
    outstanding_count = '0;
    for (int b = 0; b < 4; b++) begin
      outstanding_count = outstanding_count + 3'(outstanding[b] && !done_mask[b]);
    end
    grant = '0;
    if (done_valid && (ticket & cfg_adapt_en) == '0) begin
      for (int b = 3; b >= 0; b--) begin
        if (held[b] && first_now[b] && cfg_adapt_en[b]) begin
          grant = '0;
          grant[b] = 1'b1;
        end
      end
    end
    ticket_now = ticket | grant;
    for (int b = 0; b < 4; b++) begin
      young[b] = young_count[b] != '0;
    end
    all_young = (outstanding & ~done_mask & ~young) == '0;
    crowded = outstanding_count >= 3'd3 && all_young;
    crowding = outstanding_count == 3'd2 && all_young;
    wanted = ln_valid && ln_cancel && cfg_adapt_en[ln_branch] && armed_now[ln_branch];
    pass_live = pass & armed_now & cfg_adapt_en;
    pass_live[ln_branch] = 1'b0;
    hold_now = first_now[ln_branch] ? !ticket_now[ln_branch] && outstanding_count >= 3'd3 : crowded;
    yield_now = !first_now[ln_branch] && ((ticket_now & armed_now & cfg_adapt_en) != '0
                                          || (crowding && pass_live != '0));
    take_now = wanted && !hold_now && !yield_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_last <= '0;
    end else begin
      adapt_last <= cfg_adapt_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      armed <= '1;
      first <= '1;
      outstanding <= '0;
      held <= '0;
      ticket <= '0;
    end else begin
      armed <= armed_now;
      first <= first_now;
      outstanding <= outstanding & ~done_mask;
      held <= held & cfg_adapt_en & ~done_mask;
      ticket <= ticket_now & cfg_adapt_en;
      if (wanted && hold_now && first_now[ln_branch]) begin
        held[ln_branch] <= 1'b1;
      end
      if (take_now) begin
        armed[ln_branch] <= 1'b0;
        first[ln_branch] <= 1'b0;
        outstanding[ln_branch] <= 1'b1;
        held[ln_branch] <= 1'b0;
        ticket[ln_branch] <= 1'b0;
      end
    end
  end

  // snapshot ages, counted from the take in lane cycle 1 and zero from 64 cycles on
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      young_count <= '0;
      pass <= '0;
    end else begin
      pass <= pass & cfg_adapt_en;
      if (wanted && hold_now && !first_now[ln_branch] && (pass & cfg_adapt_en) == '0) begin
        pass[ln_branch] <= 1'b1;
      end
      if (take_now) begin
        pass[ln_branch] <= 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        if (take_now && ln_branch == 2'(b)) begin
          young_count[b] <= 6'd63;
        end else if (young[b]) begin
          young_count[b] <= young_count[b] - 1'b1;
        end
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
      take <= '0;
    end else begin
      valid <= {valid[7:2], ln_valid};
      take <= {take[7:2], take_now};
    end
  end

  // the products load only behind a valid sample, and the snapshot fields only behind a
  // taken one, since nothing reads them otherwise
  for (genvar s = 4; s <= 5; s++) begin : g_stage
    logic stage_clk;

    ntc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end

  for (genvar s = 3; s <= 8; s++) begin : g_snap
    logic snap_clk;

    ntc_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (take[s-1]),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
    );
  end

  always_ff @(posedge clk) begin
    branch[2] <= ln_branch;
    sample[2] <= ln_sample;
    slot[2] <= ln_marker;
    cancel[2] <= ln_cancel && cfg_branch_en[ln_branch];
  end

  for (genvar s = 3; s <= 8; s++) begin : g_tag
    always_ff @(posedge clk) begin
      branch[s] <= branch[s-1];
      sample[s] <= sample[s-1];
      slot[s] <= slot[s-1];
      cancel[s] <= cancel[s-1];
    end

    always_ff @(posedge g_snap[s].snap_clk) begin
      set[s] <= s == 3 ? coef_set : set[s == 3 ? 3 : s-1];
    end
  end

  always_ff @(posedge g_snap[4].snap_clk) begin
    for (int j = 0; j < TERMS; j++) begin
      term_u[4][j] <= {op_a[j][15:2], op_b[j][15:2]};
    end
  end

  for (genvar s = 5; s <= 8; s++) begin : g_term
    always_ff @(posedge g_snap[s].snap_clk) term_u[s] <= term_u[s-1];
  end

  // pre-adders
  // each 17-bit pre-sum is registered as its nine radix-4 digits (negate, once, twice),
  // because with the recoding in cycle 4 a full 16 x 17 product misses the clock
  always_ff @(posedge clk) begin
    logic [17:0] pre_sum [3];
    logic [2:0]  window;
    for (int j = 0; j < TERMS; j++) begin
      op_c[j] <= coef[j][31:16];
      op_a[j] <= phi[j][31:16];
      op_b[j] <= phi[j][15:0];
      pre_sum[0] = {17'($signed(phi[j][31:16])) + 17'($signed(phi[j][15:0])), 1'b0};
      pre_sum[1] = {17'($signed(coef[j][15:0])) - 17'($signed(coef[j][31:16])), 1'b0};
      pre_sum[2] = {17'($signed(coef[j][31:16])) + 17'($signed(coef[j][15:0])), 1'b0};
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 9; i++) begin
          window = (i == 8) ? {pre_sum[k][17], pre_sum[k][17:16]} : pre_sum[k][2*i +: 3];
          digit_neg[k][j][i] <= window[2] && window != 3'b111;
          digit_one[k][j][i] <= window[1] ^ window[0];
          digit_two[k][j][i] <= window == 3'b011 || window == 3'b100;
        end
      end
    end
  end

  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), one row for each digit
  always_ff @(posedge g_stage[4].stage_clk) begin
    logic [15:0]        multiplicand [3];
    logic signed [16:0] row;
    logic [32:0]        sum;
    for (int j = 0; j < TERMS; j++) begin
      multiplicand = '{op_c[j], op_a[j], op_b[j]};
      for (int k = 0; k < 3; k++) begin
        sum = '0;
        for (int i = 0; i < 9; i++) begin
          row = digit_one[k][j][i] ? 17'($signed(multiplicand[k]))
              : digit_two[k][j][i] ? {multiplicand[k], 1'b0} : '0;
          sum = sum + (33'(digit_neg[k][j][i] ? ~row : row) << (2 * i))
                    + (33'(digit_neg[k][j][i]) << (2 * i));
        end
        real_product[k][j] <= sum;
      end
    end
  end

  // recombination
  always_ff @(posedge g_stage[5].stage_clk) begin
    for (int j = 0; j < TERMS; j++) begin
      product[0][j] <= 34'(real_product[0][j]) - 34'(real_product[2][j]);
      product[1][j] <= 34'(real_product[0][j]) + 34'(real_product[1][j]);
    end
  end

  // lag sums
  always_ff @(posedge clk) begin
    logic signed [35:0] sum_i;
    logic signed [35:0] sum_q;
    for (int l = 0; l < LAGS; l++) begin
      sum_i = '0;
      sum_q = '0;
      for (int o = 0; o < 3; o++) begin
        sum_i = sum_i + 36'(product[0][3*l+o]);
        sum_q = sum_q + 36'(product[1][3*l+o]);
      end
      lag_sum[0][l] <= sum_i;
      lag_sum[1][l] <= sum_q;
    end
  end

  // estimate with the rounding constant of rnd(S, 13)
  always_ff @(posedge clk) begin
    logic signed [37:0] sum;
    for (int c = 0; c < 2; c++) begin
      sum = 38'sd4096;
      for (int l = 0; l < LAGS; l++) begin
        sum = sum + 38'(lag_sum[c][l]);
      end
      total[c] <= sum;
    end
  end

  // residual
  logic [31:0] residual;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      residual[16*(1-c) +: 16] = sat16(26'($signed(sample[7][16*(1-c) +: 16])) - 26'(total[c] >>> 13));
    end
    if (!cancel[7]) begin
      residual = sample[7];
    end
  end

  always_ff @(posedge clk) res_word <= {take[7], slot[7], residual};

  always_ff @(posedge g_snap[8].snap_clk) snap_e <= {residual[31:20], residual[15:4]};

  // reference terms without a receive sample mean the scheduler is out of step
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!phi_valid || valid[2]);
    end
  end

  assign res_valid = valid[8];
  assign res_branch = branch[8];
  assign snap_coming = take[7];
  assign snap_valid = take[8];
  assign snap_branch = branch[8];
  assign snap_set = set[8];
  assign snap_u = term_u[8];
  assign busy = ln_valid || (valid != '0);

endmodule
