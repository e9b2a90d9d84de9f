module lane_equiv_tb
  import ntc_pkg::*;
();

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   flush;
  logic [3:0]             cfg_branch_en;
  logic [3:0]             cfg_adapt_en;
  logic                   ln_valid;
  logic [1:0]             ln_branch;
  logic [31:0]            ln_sample;
  logic                   ln_marker;
  logic                   ln_cancel;
  logic                   phi_valid;
  logic [TERMS-1:0][31:0] phi;
  logic [TERMS-1:0][31:0] coef;
  logic [3:0]             coef_set;
  logic                   done_valid;
  logic [1:0]             done_branch;

  // every output of each lane, in port order
  localparam int OUT_BITS = 1 + 2 + 34 + 1 + 1 + 2 + 4 + 28 * TERMS + 24 + 1;
  logic [OUT_BITS-1:0] out_new;
  logic [OUT_BITS-1:0] out_ref;

  ntc_lane u_new (
    .clk, .rst, .flush, .cfg_branch_en, .cfg_adapt_en, .ln_valid, .ln_branch, .ln_sample,
    .ln_marker, .ln_cancel, .phi_valid, .phi, .coef, .coef_set, .done_valid, .done_branch,
    .res_valid (out_new[0]), .res_branch (out_new[2:1]), .res_word (out_new[36:3]),
    .snap_coming (out_new[37]), .snap_valid (out_new[38]), .snap_branch (out_new[40:39]),
    .snap_set (out_new[44:41]), .snap_u (out_new[44+28*TERMS:45]),
    .snap_e (out_new[68+28*TERMS:45+28*TERMS]), .busy (out_new[69+28*TERMS])
  );

  ntc_lane_ref u_ref (
    .clk, .rst, .flush, .cfg_branch_en, .cfg_adapt_en, .ln_valid, .ln_branch, .ln_sample,
    .ln_marker, .ln_cancel, .phi_valid, .phi, .coef, .coef_set, .done_valid, .done_branch,
    .res_valid (out_ref[0]), .res_branch (out_ref[2:1]), .res_word (out_ref[36:3]),
    .snap_coming (out_ref[37]), .snap_valid (out_ref[38]), .snap_branch (out_ref[40:39]),
    .snap_set (out_ref[44:41]), .snap_u (out_ref[44+28*TERMS:45]),
    .snap_e (out_ref[68+28*TERMS:45+28*TERMS]), .busy (out_ref[69+28*TERMS])
  );

  // operand halves lean on the extremes, where the products carry furthest
  function automatic logic [15:0] operand();
    case ($urandom_range(7))
      0: operand = 16'h8000;
      1: operand = 16'h7fff;
      2: operand = 16'hffff;
      3: operand = 16'h0000;
      4: operand = 16'h8001;
      default: operand = 16'($urandom);
    endcase
  endfunction

  always #1 clk = ~clk;

  int cycles = 100000;
  int seed = 1;
  int mismatches = 0;
  logic valid_last;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst = 1'b1;
    flush = 1'b0;
    valid_last = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n > 8 && out_new !== out_ref) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d: new %h reference %h", n, out_new, out_ref);
        end
      end

      // inputs for the next edge
      phi_valid = valid_last && !rst && !flush;
      rst = n < 4 || $urandom_range(4999) == 0;
      flush = $urandom_range(1999) == 0;
      if ($urandom_range(99) == 0) begin
        cfg_branch_en = 4'($urandom);
        cfg_adapt_en = 4'($urandom);
      end
      if (n == 0) begin
        cfg_branch_en = '1;
        cfg_adapt_en = '1;
      end
      ln_valid = $urandom_range(3) != 0;
      ln_branch = 2'($urandom);
      ln_sample = {operand(), operand()};
      ln_marker = $urandom_range(15) == 0;
      ln_cancel = $urandom_range(7) != 0;
      for (int j = 0; j < TERMS; j++) begin
        phi[j] = {operand(), operand()};
        coef[j] = {operand(), operand()};
      end
      coef_set = 4'($urandom);
      done_valid = $urandom_range(15) == 0;
      done_branch = 2'($urandom);
      valid_last = ln_valid;
    end
    if (mismatches == 0) begin
      $display("LANE EQUIV PASS: %0d cycles, seed %0d, LAGS %0d", cycles, seed, LAGS);
    end else begin
      $display("LANE EQUIV FAIL: %0d of %0d cycles differ", mismatches, cycles);
    end
    $finish;
  end

  final begin
    if (mismatches != 0) begin
      $fatal(1, "lane outputs differ");
    end
  end

endmodule
