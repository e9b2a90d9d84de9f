module fine_delay_equiv_tb;

  logic             clk = 1'b0;
  logic             rst;
  logic             flush;
  logic [3:0][3:0]  cfg_frac_delay;
  logic             in_valid;
  logic [1:0]       in_branch;
  logic [31:0]      in_sample;

  // every output of each unit, in port order
  logic [34:0] out_new;
  logic [34:0] out_ref;

  ntc_fine_delay u_new (
    .clk, .rst, .flush, .scan_en (1'b0), .cfg_frac_delay, .in_valid, .in_branch, .in_sample,
    .out_valid (out_new[0]), .out_branch (out_new[2:1]), .out_sample (out_new[34:3])
  );

  ntc_fine_delay_ref u_ref (
    .clk, .rst, .flush, .cfg_frac_delay, .in_valid, .in_branch, .in_sample,
    .out_valid (out_ref[0]), .out_branch (out_ref[2:1]), .out_sample (out_ref[34:3])
  );

  // components lean on the extremes, where the products and the saturation carry furthest
  function automatic logic [15:0] component();
    case ($urandom_range(7))
      0: component = 16'h8000;
      1: component = 16'h7fff;
      2: component = 16'hffff;
      3: component = 16'h0000;
      4: component = 16'h8001;
      default: component = 16'($urandom);
    endcase
  endfunction

  always #1 clk = ~clk;

  int cycles = 100000;
  int seed = 1;
  int mismatches = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst = 1'b1;
    flush = 1'b0;
    cfg_frac_delay = '0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n > 4 && out_new !== out_ref) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d: new %h reference %h", n, out_new, out_ref);
        end
      end

      // inputs for the next edge
      rst = n < 4 || $urandom_range(4999) == 0;
      flush = $urandom_range(1999) == 0;
      if ($urandom_range(63) == 0) begin
        cfg_frac_delay[$urandom_range(3)] = 4'($urandom);
      end
      in_valid = $urandom_range(3) != 0;
      in_branch = 2'($urandom);
      in_sample = {component(), component()};
    end
    if (mismatches == 0) begin
      $display("FINE DELAY EQUIV PASS: %0d cycles, seed %0d", cycles, seed);
    end else begin
      $display("FINE DELAY EQUIV FAIL: %0d of %0d cycles differ", mismatches, cycles);
    end
    $finish;
  end

  final begin
    if (mismatches != 0) begin
      $fatal(1, "fine delay outputs differ");
    end
  end

endmodule
