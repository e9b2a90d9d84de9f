package ntc_pkg;

  // sizing
  parameter int LAGS = 2;
  parameter int TERMS = 3 * LAGS;
  parameter int WORDS = TERMS * TERMS;
  parameter int BANK_WORDS = WORDS / LAGS;
  parameter int SNAP_BITS = 28 * TERMS + 24;
  parameter int SNAP_BANKS = (SNAP_BITS + 45) / 46;
  parameter int UPDATE_LIMIT = 90 * LAGS + 100;

  // fronthaul packets
  parameter logic [15:0] SYNC = 16'hA5C3;
  parameter logic [3:0] TYPE_SAMPLE = 4'd1;
  parameter logic [3:0] TYPE_CONFIG = 4'd2;
  parameter int SAMPLE_LEN_MAX = 128;
  parameter int CONFIG_LEN_MAX = 16;
  parameter int MAX_LEAD = 4096;

  // configuration opcodes
  parameter logic [7:0] OP_COARSE = 8'h01;
  parameter logic [7:0] OP_DELAY = 8'h02;
  parameter logic [7:0] OP_LAMBDA = 8'h03;
  parameter logic [7:0] OP_ENABLE = 8'h04;
  parameter logic [7:0] OP_FLOOR = 8'h05;
  parameter logic [7:0] OP_STATE = 8'h06;
  parameter logic [7:0] OP_COEF = 8'h07;
  parameter logic [7:0] OP_LAMBDA_BRANCH = 8'h08;
  parameter int COARSE_MAX = 767;
  parameter int LAMBDA_RESET = 8;

  // reference pipeline latencies, issue to lag window output
  parameter int ALIGN_LAT = 2;
  parameter int FD_LAT = 3;
  parameter int BASIS_LAT = 6;
  parameter int LAGWIN_LAT = 1;
  parameter int REF_LAT = ALIGN_LAT + FD_LAT + BASIS_LAT + LAGWIN_LAT;
  parameter int ISSUE_TO_POP = REF_LAT - 2;

  // matrix arithmetic
  parameter int P_BITS = 34;
  parameter int ACC_BITS = 40;
  parameter int P_FRAC = 20;
  parameter logic [33:0] P_INIT = 34'd1 << 26;
  parameter logic [33:0] P_CAP = 34'd1 << 32;

endpackage
