module ntc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // kit cell, so that synthesis keeps a latch-based gate with a test pin; x5 drives a macro
  // clock pin without a buffer
  ICGx5_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
