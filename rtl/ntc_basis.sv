module ntc_basis (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_branch,
  input  logic [31:0]      in_sample,
  output logic             out_valid,
  output logic [1:0]       out_branch,
  output logic [2:0][31:0] out_terms
);

  function automatic logic [15:0] sat16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -33'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // signed sample times one unsigned byte of a power
  function automatic logic signed [24:0] times_byte(input logic [15:0] sample, input logic [7:0] power);
    times_byte = $signed(sample) * $signed({1'b0, power});
  endfunction

  // sat16(rnd(sample * power, 16)) from the two halves
  function automatic logic [15:0] scale(input logic signed [24:0] high, input logic signed [24:0] low);
    logic signed [32:0] product;
    product = (33'(high) <<< 8) + 33'(low) + 33'sd32768;
    scale = sat16(product >>> 16);
  endfunction

  logic [6:1]         valid;
  logic [6:1][1:0]    branch;
  logic [6:1][31:0]   sample;

  // squares
  logic signed [23:0] square_high [2];
  logic signed [24:0] square_low  [2];

  // |y|^2
  logic [15:0]        power2;

  // |y|^4 and y|y|^2
  logic [23:0]        square2_high;
  logic [23:0]        square2_low;
  logic signed [24:0] cube_high [2];
  logic signed [24:0] cube_low  [2];
  logic [15:0]        power4;
  logic [31:0]        cube;

  // y|y|^4
  logic signed [24:0] fifth_high [2];
  logic signed [24:0] fifth_low  [2];
  logic [31:0]        cube_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  // the first two stages load only behind a valid sample
  logic sample_clk, power_clk;

  ntc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  ntc_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge sample_clk) begin
    branch[1] <= in_branch;
    sample[1] <= in_sample;
  end

  always_ff @(posedge power_clk) begin
    branch[2] <= branch[1];
    sample[2] <= sample[1];
  end

  for (genvar s = 3; s <= 6; s++) begin : g_tag
    always_ff @(posedge clk) begin
      branch[s] <= branch[s-1];
      sample[s] <= sample[s-1];
    end
  end

  always_ff @(posedge sample_clk) begin
    for (int c = 0; c < 2; c++) begin
      square_high[c] <= $signed(in_sample[16*c +: 16]) * $signed(in_sample[16*c+8 +: 8]);
      square_low[c] <= $signed(in_sample[16*c +: 16]) * $signed({1'b0, in_sample[16*c +: 8]});
    end
  end

  always_ff @(posedge power_clk) begin
    logic [33:0] sum;
    sum = 34'd16384;
    for (int c = 0; c < 2; c++) begin
      sum = sum + ($signed(34'(square_high[c])) <<< 8) + $signed(34'(square_low[c]));
    end
    power2 <= (sum[33:15] > 19'd65535) ? 16'hffff : sum[30:15];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      cube_high[c] <= times_byte(sample[2][16*c +: 16], power2[15:8]);
      cube_low[c] <= times_byte(sample[2][16*c +: 16], power2[7:0]);
    end
    square2_high <= power2 * power2[15:8];
    square2_low <= power2 * power2[7:0];
  end

  always_ff @(posedge clk) begin
    power4 <= 16'(({square2_high, 8'd0} + 32'(square2_low) + 32'd32768) >> 16);
    for (int c = 0; c < 2; c++) begin
      cube[16*c +: 16] <= scale(cube_high[c], cube_low[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      fifth_high[c] <= times_byte(sample[4][16*c +: 16], power4[15:8]);
      fifth_low[c] <= times_byte(sample[4][16*c +: 16], power4[7:0]);
    end
    cube_late <= cube;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      out_terms[2][16*c +: 16] <= scale(fifth_high[c], fifth_low[c]);
    end
    out_terms[1] <= cube_late;
    out_terms[0] <= sample[5];
  end

  assign out_valid = valid[6];
  assign out_branch = branch[6];

endmodule
