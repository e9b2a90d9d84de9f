module ntc_rls_multiplier (
  input  logic               clk,
  input  logic signed [33:0] a,
  input  logic signed [18:0] b,
  output logic signed [52:0] product
);

  logic signed [10:0] b_low;
  logic signed [8:0]  b_high;
  logic signed [44:0] low_product;
  logic signed [42:0] high_product;

  assign b_low = {1'b0, b[9:0]};
  assign b_high = b[18:10];

  // partial products, then the final sum
  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
    product <= (53'(high_product) <<< 10) + 53'(low_product);
  end

endmodule
