module ntc_rls_multiplier #(
  parameter int B_WIDTH = 19
) (
  input  logic                      partial_clk,
  input  logic                      product_clk,
  input  logic signed [33:0]        a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [52:0]        product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;

  logic signed [LOW_WIDTH:0]           b_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b_high;
  logic signed [34+LOW_WIDTH:0]        low_product;
  logic signed [33+B_WIDTH-LOW_WIDTH:0] high_product;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // two partial products, then the final sum, each stage on the gated clock of its token
  always_ff @(posedge partial_clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  always_ff @(posedge product_clk) begin
    product <= (53'(high_product) <<< LOW_WIDTH) + 53'(low_product);
  end

endmodule
