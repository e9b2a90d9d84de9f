`timescale 1ns/1ps

// Clock edges of the gated register file pins and sample stages against the loads they carry.
// A gate whose enable is stuck at 1 only adds edges, which no check at the ports can see.
package ntc_gate_probe_pkg;

  localparam int ERRORS_SHOWN = 5;

  int fifos = 0;
  int lanes = 0;
  int bases = 0;
  int fine_delays = 0;
  int lag_windows = 0;

  function automatic bit report();
    return $test$plusargs("gate_probe_report");
  endfunction

endpackage

// one side of a FIFO: every edge at the macro pin is a pointer move, or an access in the cycle
// that clears the pointer of an open side
module ntc_gate_probe_side #(
  parameter bit READ = 1'b0
) (
  input logic       clock,
  input logic       reset,
  input logic       open,
  input logic       clear,
  input logic [6:0] pointer,
  input logic [6:0] far_pointer,
  input logic       macro_clock
);

  import ntc_gate_probe_pkg::*;

  string side_name = READ ? "read" : "write";
  bit reset_seen = 1'b0;
  bit started = 1'b0;

  longint raw_edges = 0;
  longint last_raw_edges = 0;
  longint edges = 0;
  longint moves = 0;
  longint clear_edges = 0;
  int empty_reads = 0;
  int unmatched_edges = 0;
  int missed_moves = 0;

  bit clear_before;
  bit open_before;
  bit empty_before;
  logic [6:0] pointer_before;

  always @(posedge macro_clock) raw_edges++;

  // state before the edge
  always @(posedge clock) begin
    if (started) begin
      clear_before = clear === 1'b1;
      open_before = open === 1'b1;
      pointer_before = pointer;
      empty_before = (far_pointer - pointer) === 7'd0;
    end else if (reset === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // edge and pointer move of the cycle, half a period later
  always @(negedge clock) begin
    if (started) begin
      longint cycle_edges;
      bit moved;
      cycle_edges = raw_edges - last_raw_edges;
      last_raw_edges = raw_edges;
      moved = !clear_before && !$isunknown({pointer_before, pointer}) && pointer == pointer_before + 7'd1;
      edges += cycle_edges;
      if (moved) moves++;

      if (cycle_edges > 0 && READ && empty_before) begin
        empty_reads++;
        if (empty_reads <= ERRORS_SHOWN)
          $error("gate probe: %m: read clock edge at the register file while the FIFO holds no word (read pointer %0d, write pointer %0d)",
                 pointer_before, far_pointer);
      end

      if (cycle_edges > 1 || (cycle_edges == 1 && !moved && !(clear_before && open_before))) begin
        unmatched_edges++;
        if (unmatched_edges <= ERRORS_SHOWN)
          $error("gate probe: %m: %0d %s clock edges at the register file in a cycle that moved the %s pointer by %0d",
                 cycle_edges, side_name, side_name, moved);
      end else if (cycle_edges == 1 && !moved) begin
        clear_edges++;
      end

      if (moved && cycle_edges == 0) begin
        missed_moves++;
        if (missed_moves <= ERRORS_SHOWN)
          $error("gate probe: %m: %s pointer moved with no %s clock edge at the register file",
                 side_name, side_name);
      end
    end else if (reset_seen) begin
      started = 1'b1;
      last_raw_edges = raw_edges;
    end
  end

  final begin
    if (!started)
      $error("gate probe: %m: no reset seen on the %s side, so its clock edges were not counted", side_name);
    if (report())
      $display("gate probe: %m: %0d %s clock edges, %0d pointer moves, %0d at a clear, %0d unmatched, %0d missed%s",
               edges, side_name, moves, clear_edges, unmatched_edges, missed_moves,
               READ ? $sformatf(", %0d while empty", empty_reads) : "");
  end

endmodule

module ntc_gate_probe_fifo (
  input logic       write_clock,
  input logic       write_reset,
  input logic       write_open,
  input logic       write_clear,
  input logic [6:0] write_pointer,
  input logic       macro_write_clock,
  input logic       read_clock,
  input logic       read_reset,
  input logic       read_open,
  input logic       read_clear,
  input logic [6:0] read_pointer,
  input logic       macro_read_clock
);

  import ntc_gate_probe_pkg::*;

  initial fifos++;

  ntc_gate_probe_side #(.READ(1'b0)) u_write (
    .clock       (write_clock),
    .reset       (write_reset),
    .open        (write_open),
    .clear       (write_clear),
    .pointer     (write_pointer),
    .far_pointer (read_pointer),
    .macro_clock (macro_write_clock)
  );

  ntc_gate_probe_side #(.READ(1'b1)) u_read (
    .clock       (read_clock),
    .reset       (read_reset),
    .open        (read_open),
    .clear       (read_clear),
    .pointer     (read_pointer),
    .far_pointer (write_pointer),
    .macro_clock (macro_read_clock)
  );

endmodule

// one sample-pipeline gate: at no time more edges than the samples that entered its unit, plus
// the cycles in which a reset or flush alone opens it
module ntc_gate_probe_gate #(
  parameter string SCOPE = "",
  parameter int INDEX = -1,
  parameter string GATE = ""
) (
  input logic clock,
  input logic reset,
  input logic gated_clock,
  input logic load,
  input logic open
);

  import ntc_gate_probe_pkg::*;

  string gate_name = INDEX < 0 ? GATE : $sformatf("%s[%0d].%s", SCOPE, INDEX, GATE);
  bit reset_seen = 1'b0;
  bit started = 1'b0;

  longint raw_edges = 0;
  longint base_edges = 0;
  longint edges = 0;
  longint loads = 0;
  longint opens = 0;
  longint extra = 0;
  int shown = 0;

  always @(posedge gated_clock) raw_edges++;

  always @(posedge clock) begin
    if (started) begin
      if (load === 1'b1) loads++;
      else if (open === 1'b1) opens++;
    end else if (reset === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  always @(negedge clock) begin
    if (started) begin
      edges = raw_edges - base_edges;
      if (edges - loads - opens > extra) begin
        extra = edges - loads - opens;
        shown++;
        if (shown <= ERRORS_SHOWN)
          $error("gate probe: %m: gate %s has %0d clock edges against %0d samples and %0d reset or flush cycles",
                 gate_name, edges, loads, opens);
      end
    end else if (reset_seen) begin
      started = 1'b1;
      base_edges = raw_edges;
    end
  end

  final begin
    if (!started)
      $error("gate probe: %m: no reset seen, so the edges of gate %s were not counted", gate_name);
    if (report())
      $display("gate probe: %m: gate %s: %0d clock edges, %0d samples, %0d reset or flush cycles, %0d extra",
               gate_name, edges, loads, opens, extra);
  end

endmodule

module ntc_gate_probe_lane (
  input logic       clock,
  input logic       reset,
  input logic       sample,
  input logic       take,
  input logic [5:4] stage_clock,
  input logic [8:3] snap_clock
);

  import ntc_gate_probe_pkg::*;

  initial lanes++;

  for (genvar s = 4; s <= 5; s++) begin : g_stage
    ntc_gate_probe_gate #(.SCOPE("g_stage"), .INDEX(s), .GATE("u_stage_gate")) u_count (
      .clock       (clock),
      .reset       (reset),
      .gated_clock (stage_clock[s]),
      .load        (sample),
      .open        (1'b0)
    );
  end

  // the snapshot stages load only behind a sample taken for the update
  for (genvar s = 3; s <= 8; s++) begin : g_snap
    ntc_gate_probe_gate #(.SCOPE("g_snap"), .INDEX(s), .GATE("u_snap_gate")) u_count (
      .clock       (clock),
      .reset       (reset),
      .gated_clock (snap_clock[s]),
      .load        (take),
      .open        (1'b0)
    );
  end

endmodule

module ntc_gate_probe_basis (
  input logic clock,
  input logic reset,
  input logic sample,
  input logic sample_clock,
  input logic power_clock
);

  import ntc_gate_probe_pkg::*;

  initial bases++;

  ntc_gate_probe_gate #(.GATE("u_sample_gate")) u_sample (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (sample_clock),
    .load        (sample),
    .open        (1'b0)
  );

  ntc_gate_probe_gate #(.GATE("u_power_gate")) u_power (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (power_clock),
    .load        (sample),
    .open        (1'b0)
  );

endmodule

module ntc_gate_probe_fine_delay (
  input logic       clock,
  input logic       reset,
  input logic       sample,
  input logic [1:0] branch,
  input logic [3:0] branch_clock,
  input logic       tap_clock,
  input logic       part_clock,
  input logic       out_clock
);

  import ntc_gate_probe_pkg::*;

  initial fine_delays++;

  // a reset clears the history, a flush keeps it
  for (genvar b = 0; b < 4; b++) begin : g_branch
    ntc_gate_probe_gate #(.SCOPE("g_branch"), .INDEX(b), .GATE("u_branch_gate")) u_count (
      .clock       (clock),
      .reset       (reset),
      .gated_clock (branch_clock[b]),
      .load        (sample === 1'b1 && branch === 2'(b)),
      .open        (reset)
    );
  end

  ntc_gate_probe_gate #(.GATE("u_tap_gate")) u_tap (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (tap_clock),
    .load        (sample),
    .open        (1'b0)
  );

  ntc_gate_probe_gate #(.GATE("u_part_gate")) u_part (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (part_clock),
    .load        (sample),
    .open        (1'b0)
  );

  ntc_gate_probe_gate #(.GATE("u_out_gate")) u_out (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (out_clock),
    .load        (sample),
    .open        (1'b0)
  );

endmodule

module ntc_gate_probe_lag_window (
  input logic       clock,
  input logic       reset,
  input logic       flush,
  input logic       sample,
  input logic [1:0] branch,
  input logic [3:0] branch_clock,
  input logic       out_clock
);

  import ntc_gate_probe_pkg::*;

  initial lag_windows++;

  // a reset or a flush clears the history
  for (genvar b = 0; b < 4; b++) begin : g_branch
    ntc_gate_probe_gate #(.SCOPE("g_branch"), .INDEX(b), .GATE("u_branch_gate")) u_count (
      .clock       (clock),
      .reset       (reset),
      .gated_clock (branch_clock[b]),
      .load        (sample === 1'b1 && branch === 2'(b)),
      .open        (reset === 1'b1 || flush === 1'b1)
    );
  end

  ntc_gate_probe_gate #(.GATE("u_out_gate")) u_out (
    .clock       (clock),
    .reset       (reset),
    .gated_clock (out_clock),
    .load        (sample),
    .open        (1'b0)
  );

endmodule

// A bind whose target module is gone, as in a flattened design, leaves no probe behind, so the
// bench's top checks that every unit was found.
module ntc_gate_probe_census;

  import ntc_gate_probe_pkg::*;

  initial begin
    #1;
    if (fifos != 9 || lanes != 1 || bases != 1 || fine_delays != 1 || lag_windows != 1)
      $error("gate probe: bound to %0d FIFOs, %0d lanes, %0d basis generators, %0d fine delays and %0d lag windows, expected 9 and one of each",
             fifos, lanes, bases, fine_delays, lag_windows);
  end

endmodule

bind ntc_cdc_fifo ntc_gate_probe_fifo u_gate_probe (
  .write_clock       (wr_clk),
  .write_reset       (wr_rst),
  .write_open        (wr_open),
  .write_clear       (wr_clear),
  .write_pointer     (wr_ptr),
  .macro_write_clock (u_regfile.u_ram.wclk),
  .read_clock        (rd_clk),
  .read_reset        (rd_rst),
  .read_open         (rd_open),
  .read_clear        (rd_clear),
  .read_pointer      (rd_ptr),
  .macro_read_clock  (u_regfile.u_ram.rclk)
);

bind ntc_lane ntc_gate_probe_lane u_gate_probe (
  .clock       (clk),
  .reset       (rst),
  .sample      (ln_valid),
  .take        (take_now),
  .stage_clock ({g_stage[5].u_stage_gate.u_gate.GCLK, g_stage[4].u_stage_gate.u_gate.GCLK}),
  .snap_clock  ({g_snap[8].u_snap_gate.u_gate.GCLK, g_snap[7].u_snap_gate.u_gate.GCLK,
                 g_snap[6].u_snap_gate.u_gate.GCLK, g_snap[5].u_snap_gate.u_gate.GCLK,
                 g_snap[4].u_snap_gate.u_gate.GCLK, g_snap[3].u_snap_gate.u_gate.GCLK})
);

bind ntc_basis ntc_gate_probe_basis u_gate_probe (
  .clock        (clk),
  .reset        (rst),
  .sample       (in_valid),
  .sample_clock (u_sample_gate.u_gate.GCLK),
  .power_clock  (u_power_gate.u_gate.GCLK)
);

bind ntc_fine_delay ntc_gate_probe_fine_delay u_gate_probe (
  .clock        (clk),
  .reset        (rst),
  .sample       (in_valid),
  .branch       (in_branch),
  .branch_clock ({g_branch[3].u_branch_gate.u_gate.GCLK, g_branch[2].u_branch_gate.u_gate.GCLK,
                  g_branch[1].u_branch_gate.u_gate.GCLK, g_branch[0].u_branch_gate.u_gate.GCLK}),
  .tap_clock    (u_tap_gate.u_gate.GCLK),
  .part_clock   (u_part_gate.u_gate.GCLK),
  .out_clock    (u_out_gate.u_gate.GCLK)
);

bind ntc_lag_window ntc_gate_probe_lag_window u_gate_probe (
  .clock        (clk),
  .reset        (rst),
  .flush        (flush),
  .sample       (in_valid),
  .branch       (in_branch),
  .branch_clock ({g_branch[3].u_branch_gate.u_gate.GCLK, g_branch[2].u_branch_gate.u_gate.GCLK,
                  g_branch[1].u_branch_gate.u_gate.GCLK, g_branch[0].u_branch_gate.u_gate.GCLK}),
  .out_clock    (u_out_gate.u_gate.GCLK)
);

bind ntc_tb ntc_gate_probe_census u_gate_probe_census ();
