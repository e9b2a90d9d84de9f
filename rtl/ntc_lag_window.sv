module ntc_lag_window
  import ntc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [1:0]            in_branch,
  input  logic [2:0][31:0]      in_terms,
  output logic                  out_valid,
  output logic [1:0]            out_branch,
  output logic [TERMS-1:0][31:0] out_phi
);

  localparam int HISTORY_BITS = (LAGS - 1) * 96;

  // basis sets of lags 1 to LAGS-1, per branch, each behind its own gate
  logic [3:0][LAGS-2:0][2:0][31:0] history;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic                      branch_clk;
    logic [LAGS-2:0][2:0][31:0] sets;

    ntc_clock_gate u_branch_gate (
      .clk         (clk),
      .enable      (rst || flush || (in_valid && in_branch == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (branch_clk)
    );

    always_ff @(posedge branch_clk) begin
      if (rst || flush) begin
        sets <= '0;
      end else begin
        sets <= HISTORY_BITS'({sets, in_terms});
      end
    end

    assign history[b] = sets;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // output, clocked only behind a valid set
  logic out_clk;

  ntc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_branch <= in_branch;
    out_phi <= {history[in_branch], in_terms};
  end

endmodule
