`timescale 1ns/1ps

module ntc_xcheck_tb;

  // design ports
  logic core_clk = 1'b0;
  logic cvt_clk = 1'b0;
  logic fh_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cvt_rst_n = 1'b1;
  logic fh_rst_n = 1'b1;
  logic [127:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_slot = 1'b0;
  wire [127:0] res_data;
  wire res_valid;
  wire res_slot;
  wire [3:0] res_update;
  logic [63:0] fh_data = '0;
  logic fh_valid = 1'b0;
  wire fh_ready;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ntc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cvt_clk    (cvt_clk),
    .cvt_rst_n  (cvt_rst_n),
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_slot    (rx_slot),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_slot   (res_slot),
    .res_update (res_update),
    .fh_data    (fh_data),
    .fh_valid   (fh_valid),
    .fh_ready   (fh_ready)
  );

  // clocks
  localparam realtime CORE_HALF = 0.370;
  localparam realtime CVT_HALF = 2.0345;
  localparam realtime FH_HALF = 1.280;
  localparam realtime SCAN_HALF = 5.0;

  always #CORE_HALF core_clk = ~core_clk;
  always #CVT_HALF cvt_clk = ~cvt_clk;
  always #FH_HALF fh_clk = ~fh_clk;
  always #SCAN_HALF scan_clk = ~scan_clk;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CVT_RESET_CYCLES = 4;
  localparam int FH_RESET_CYCLES = 4;

  int cycles = 1000;
  bit core_released, cvt_released, fh_released;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
  end

  // resets
  // All three are asserted together a few cycles after power-up, so that
  // the synchronizers start from an unknown state, and each is released
  // after exactly its minimum low time.
  initial begin
    repeat (3) @(posedge cvt_clk);
    #1.0;
    core_rst_n = 1'b0;
    cvt_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    fork
      begin
        #(2 * CORE_HALF * CORE_RESET_CYCLES) core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(2 * CVT_HALF * CVT_RESET_CYCLES) cvt_rst_n = 1'b1;
        cvt_released = 1'b1;
      end
      begin
        #(2 * FH_HALF * FH_RESET_CYCLES) fh_rst_n = 1'b1;
        fh_released = 1'b1;
      end
    join
  end

  // receive words
  // A slot marker every 128 words keeps slots above the 64-sample minimum.
  int rx_words;

  always @(negedge cvt_clk) begin
    logic valid;
    valid = ($urandom % 4) != 0;
    rx_valid <= valid;
    rx_data <= {$urandom, $urandom, $urandom, $urandom};
    rx_slot <= valid && (rx_words % 128 == 0);
    if (valid) begin
      rx_words++;
    end
  end

  // fronthaul packets
  // One configuration packet enables every branch and its adaptation, then
  // sample packets follow in time order, so that the lane cancels and
  // adapts.
  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam int SAMPLE_BEATS = 16;

  logic [63:0] beats[$];
  int unsigned packet_time;

  initial begin
    beats.push_back({SYNC, 4'd2, 4'd0, 8'd1, 32'd0});
    beats.push_back({8'h04, 48'd0, 8'hFF});
    packet_time = 0;
    for (int packet = 0; packet < 400; packet++) begin
      beats.push_back({SYNC, 4'd1, 4'd0, 8'(SAMPLE_BEATS), packet_time});
      for (int beat = 0; beat < SAMPLE_BEATS; beat++) begin
        beats.push_back({$urandom, $urandom});
      end
      packet_time += 2 * SAMPLE_BEATS;
    end
  end

  bit beat_taken;

  always @(posedge fh_clk) begin
    beat_taken <= fh_valid && fh_ready === 1'b1;
  end

  always @(negedge fh_clk) begin
    if (beat_taken) begin
      void'(beats.pop_front());
    end
    fh_valid <= beats.size() > 0 && ($urandom % 8) != 0;
    fh_data <= beats.size() > 0 ? beats[0] : {$urandom, $urandom};
  end

  always @(negedge scan_clk) begin
    scan_in <= 16'($urandom);
  end

  // unknown control outputs
  int res_checked, fh_checked, scan_checked;
  int unknown_count;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 10) begin
      $error("%s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge cvt_clk) begin
    if (cvt_released && res_checked < cycles) begin
      if ($isunknown(res_valid)) report_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_slot)) report_unknown("res_slot", $sformatf("%b", res_slot));
      if ($isunknown(res_update)) report_unknown("res_update", $sformatf("%b", res_update));
      res_checked++;
    end
  end

  always @(posedge fh_clk) begin
    if (fh_released && fh_checked < cycles) begin
      if ($isunknown(fh_ready)) report_unknown("fh_ready", $sformatf("%b", fh_ready));
      fh_checked++;
    end
  end

  always @(posedge scan_clk) begin
    if (core_released && cvt_released && fh_released && scan_checked < cycles) begin
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      scan_checked++;
    end
  end

  // summary
  int unsigned residuals, fh_beats;

  always @(posedge cvt_clk) if (res_valid === 1'b1) residuals++;
  always @(posedge fh_clk) if (fh_valid && fh_ready === 1'b1) fh_beats++;

  initial begin
    wait (res_checked >= cycles && fh_checked >= cycles && scan_checked >= cycles);
    if (unknown_count == 0) begin
      $display("xcheck: PASS %0d cycles on each clock after reset, no unknown control output (%0d residual words, %0d fronthaul beats)",
               cycles, residuals, fh_beats);
    end else begin
      $display("xcheck: FAIL %0d unknown control output samples in %0d cycles on each clock after reset",
               unknown_count, cycles);
    end
    $finish;
  end

endmodule
