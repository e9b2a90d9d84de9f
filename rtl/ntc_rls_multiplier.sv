module ntc_rls_multiplier (
  input  logic               clk,
  input  logic signed [33:0] a,
  input  logic signed [18:0] b,
  output logic signed [52:0] product
);

  logic signed [7:0]  b_low;
  logic signed [6:0]  b_middle;
  logic signed [5:0]  b_high;
  logic signed [41:0] low_product;
  logic signed [40:0] middle_product;
  logic signed [39:0] high_product;

  assign b_low = {1'b0, b[6:0]};
  assign b_middle = {1'b0, b[12:7]};
  assign b_high = b[18:13];

  // partial products, then the final sum
  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    middle_product <= a * b_middle;
    high_product <= a * b_high;
    product <= (53'(high_product) <<< 13) + (53'(middle_product) <<< 7) + 53'(low_product);
  end

endmodule
