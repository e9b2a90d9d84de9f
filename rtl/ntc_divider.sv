module ntc_divider #(
  parameter int DIVIDEND_WIDTH = 35,
  parameter int DIVISOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 18
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_hold;
  logic [QUOTIENT_WIDTH-1:0] dividend_low;
  logic [COUNT_WIDTH-1:0]    count;
  logic                      busy;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH+1:0]  difference;
  logic                      fits;

  assign trial = {remainder, dividend_low[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b00, divisor_hold};
  assign fits = !difference[DIVISOR_WIDTH+1];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 1'b1;
        if (count == COUNT_WIDTH'(QUOTIENT_WIDTH - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // one quotient bit per cycle, the upper dividend bits must be below the divisor
  logic step_clk;

  ntc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      dividend_low <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_hold <= divisor;
    end else begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      dividend_low <= {dividend_low[QUOTIENT_WIDTH-2:0], 1'b0};
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
