module ntc_lag_window
  import ntc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  in_valid,
  input  logic [1:0]            in_branch,
  input  logic [2:0][31:0]      in_terms,
  output logic                  out_valid,
  output logic [1:0]            out_branch,
  output logic [TERMS-1:0][31:0] out_phi
);

  localparam int HISTORY_BITS = (LAGS - 1) * 96;

  // basis sets of lags 1 to LAGS-1, per branch
  logic [3:0][LAGS-2:0][2:0][31:0] history;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      history <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        history[in_branch] <= HISTORY_BITS'({history[in_branch], in_terms});
      end
    end
  end

  always_ff @(posedge clk) begin
    out_branch <= in_branch;
    out_phi <= {history[in_branch], in_terms};
  end

endmodule
