`timescale 1ns/1ps

package ntc_bench_pkg;

  import ntc_pkg::*;

  // limits from the interface page
  localparam int LATENCY_MAX = 40;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CVT_RESET_CYCLES = 4;
  localparam int FH_RESET_CYCLES = 4;
  localparam int SETTLE_CORE_CYCLES = 2000;

  // vector files
  localparam int WORDS_MAX = 65536;
  localparam int BEATS_MAX = 65536;
  localparam int POWER_LINES = 16;
  localparam int FLAG_LINES = 4096;
  localparam int RESET_LINES = 64;

  // saturation and rounding
  // a residual clips at -32,767, not -32,768, so that the next stage can negate every one
  function automatic logic [15:0] sym16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32767) return 16'h8001;
    return value[15:0];
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint upper(logic [31:0] sample);
    return longint'($signed(sample[31:16]));
  endfunction

  function automatic longint lower(logic [31:0] sample);
    return longint'($signed(sample[15:0]));
  endfunction

  function automatic logic [31:0] branch_word(logic [127:0] word, int b);
    return word[32 * b +: 32];
  endfunction

  // residual of one branch for a single lag-0, order-1 coefficient (c, d) and FRAC_DELAY 0
  function automatic logic [31:0] cancel(logic [31:0] received, logic [31:0] reference,
                                         int coef_i, int coef_q);
    longint xi, xq, sum_i, sum_q;
    xi = upper(reference);
    xq = lower(reference);
    sum_i = longint'(coef_i) * xi - longint'(coef_q) * xq;
    sum_q = longint'(coef_i) * xq + longint'(coef_q) * xi;
    return {sym16(upper(received) - rnd(sum_i, 13)), sym16(lower(received) - rnd(sum_q, 13))};
  endfunction

  // splitmix64 step
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // reference sample at time t, a fixed function of seed and time so that a resent or stale
  // packet always carries the same values; |I| and |Q| stay below 2^14, so no payload beat
  // can carry the header sync pattern
  function automatic logic [31:0] reference_sample(logic [63:0] seed, int t);
    logic [63:0] z;
    z = mix64(seed ^ (64'(t) << 20) ^ 64'h5a17);
    return {{2{z[14]}}, z[13:0], {2{z[46]}}, z[45:32]};
  endfunction

  // fronthaul packet words
  function automatic logic [63:0] header(logic [3:0] kind, int length, int time_value);
    return {SYNC, kind, 4'h0, 8'(length), 32'(time_value)};
  endfunction

  function automatic logic [63:0] cmd_coarse(int coarse);
    return {OP_COARSE, 46'h0, 10'(coarse)};
  endfunction

  function automatic logic [63:0] cmd_delay(int b, int int_delay, int frac_delay);
    return {OP_DELAY, 38'h0, 2'(b), 6'h0, 6'(int_delay), 4'(frac_delay)};
  endfunction

  function automatic logic [63:0] cmd_lambda(int shift);
    return {OP_LAMBDA, 52'h0, 4'(shift)};
  endfunction

  // LAMBDA_BRANCH, opcode 0x08
  function automatic logic [63:0] cmd_lambda_branch(int b, int shift);
    return {8'h08, 38'h0, 2'(b), 12'h0, 4'(shift)};
  endfunction

  function automatic logic [63:0] cmd_enable(logic [3:0] branch_en, logic [3:0] adapt_en);
    return {OP_ENABLE, 48'h0, adapt_en, branch_en};
  endfunction

  function automatic logic [63:0] cmd_floor(int floor_value);
    return {OP_FLOOR, 40'h0, 16'(floor_value)};
  endfunction

  function automatic logic [63:0] cmd_state(int slot, int set);
    return {OP_STATE, 36'h0, 4'(set), 16'(slot)};
  endfunction

  function automatic logic [63:0] cmd_coef(int b, int set, int term, int coef_i, int coef_q);
    logic [63:0] beat;
    beat = '0;
    // the branch goes in bits [33:32], as in the reference model, because the field position
    // printed in the interface page ([57:56]) lies inside OPCODE
    beat[63:56] = OP_COEF;
    beat[33:32] = 2'(b);
    beat[55:52] = 4'(set);
    beat[51:48] = 4'(term);
    beat[31:16] = 16'(coef_i);
    beat[15:0] = 16'(coef_q);
    return beat;
  endfunction

  function automatic bit header_valid(logic [63:0] beat);
    if (beat[63:48] != SYNC || beat[43:40] != 4'h0) return 0;
    if (beat[47:44] == TYPE_SAMPLE)
      return beat[39:32] >= 1 && beat[39:32] <= SAMPLE_LEN_MAX;
    if (beat[47:44] == TYPE_CONFIG)
      return beat[39:32] >= 1 && beat[39:32] <= CONFIG_LEN_MAX && beat[31:0] == 0;
    return 0;
  endfunction

endpackage
