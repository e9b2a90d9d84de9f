`timescale 1ns/1ps

module ntc_scan_tb;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [127:0] res_data;
  wire res_valid;
  wire res_slot;
  wire [3:0] res_update;
  wire fh_ready;

  // shift mode, functional inputs held
  ntc dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .cvt_clk    (1'b0),
    .cvt_rst_n  (1'b1),
    .fh_clk     (1'b0),
    .fh_rst_n   (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_data    (128'd0),
    .rx_valid   (1'b0),
    .rx_slot    (1'b0),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_slot   (res_slot),
    .res_update (res_update),
    .fh_data    (64'd0),
    .fh_valid   (1'b0),
    .fh_ready   (fh_ready)
  );

  // Inputs change on the falling edge. The outputs are written once for
  // every rising edge, just before the next input changes, so line j of the
  // trace holds the chain outputs after edge j.
  always #5.0 scan_clk = ~scan_clk;

  logic [15:0] pattern[];
  int cycles;
  string pattern_file, trace_file;
  int trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: +pattern, +trace and +cycles are required");
    end
    pattern = new[cycles];
    $readmemh(pattern_file, pattern);
    if ($isunknown(pattern[cycles - 1])) begin
      $fatal(1, "scan: %s holds fewer than %0d words", pattern_file, cycles);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) begin
        $fwrite(trace, "%b\n", scan_out);
      end
      scan_in = pattern[cycle];
    end
    @(negedge scan_clk);
    $fwrite(trace, "%b\n", scan_out);
    $fclose(trace);
    $display("scan: %0d shift cycles written to %s", cycles, trace_file);
    $finish;
  end

endmodule
