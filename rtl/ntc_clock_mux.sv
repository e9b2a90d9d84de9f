module ntc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // kit cells, so that synthesis adds no consensus term that would let the
  // deselected clock through while scan_mode is held by case analysis
  INVx2_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (func_select),
    .A2 (func_clk),
    .B1 (scan_mode),
    .B2 (scan_clk),
    .Y  (clk)
  );

endmodule
