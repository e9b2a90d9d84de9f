// ECO 2's new logic, as one module whose every port is a net of the routed
// block of release 1.4: inputs are nets that the block already has, and each
// output takes over the input pins that eco/eco2/nets.tsv names. Synthesis
// maps the module to cells (make eco2-cone), eco/eco2/cone.py turns that
// netlist into the patch's cone, and the equivalence checks prove the patched
// block against the patched RTL. Inputs whose names end in _n are inverted
// register outputs: the kit's scan flip-flops have only QN.
module ntc_eco2_cone (
  // u_scheduler: cancel_mode and branch[1:0], inverted
  input  logic        cancel_mode_n,
  input  logic [1:0]  branch_n,

  // u_align: reach <= cfg_coarse + max_delay_q + 3 + cancel_mode_next, the
  // scheduler's next state of cancel_mode being the D net of that register
  input  logic [10:0] reach_sum,          // the released next state of reach[10:0]
  input  logic        cancel_mode_d,
  output logic [10:0] reach_new,

  // u_align: a read finds its sample only inside the window of its word
  input  logic [23:0] int_delay_n,        // u_parser.cfg_int_delay, branch b in [6b+5:6b]
  input  logic [5:0]  max_delay_n,
  input  logic [1:0]  read_branch_n,
  input  logic [3:0]  out_select_d,       // the released next state of out_select[3:0]
  output logic [3:0]  out_select_new,

  // u_parser: bit 0 of the lead limit cleared after HUNT where newest_lag is
  // set; the output replaces lead_limit[0]'s inverted output on the gate that
  // holds it outside HUNT
  input  logic        lead_limit0_n,
  output logic        lead_limit0_hold_n,

  // u_lane: bit 0 of each residual component. Release 1.3's bit (pass-through
  // term a & b, b being the inverted cancel select; difference bit (t & a) | n;
  // keep and forced, the saturation's selects of the difference and of all
  // ones) or'ed with the detect that release 1.3's saturated value is 16'h8000
  // with the subtracted value selected: a negative overflow, or no overflow
  // and a difference of 16'h8000 (difference bits 14 to 1 of the released
  // gates, and bit 15 inverted)
  input  logic [5:0]  low0_terms,         // a, b, t, n, keep, forced of res_word[0]
  input  logic [14:1] low_diff,
  input  logic        low_diff15_n,
  input  logic [5:0]  high0_terms,        // and of res_word[16]
  input  logic [14:1] high_diff,          // difference bits 30 to 17
  input  logic        high_diff15_n,      // bit 31, inverted
  output logic        res0_d,
  output logic        res16_d
);

  logic newest_lag;
  assign newest_lag = !cancel_mode_n && branch_n == 2'b11;
  assign reach_new = reach_sum + 11'(cancel_mode_d);

  // the branch's INT_DELAY at most 3 beyond the largest of the enabled branches
  logic [1:0] read_branch;
  logic [5:0] delay, max_delay;
  logic       in_window;
  assign read_branch = ~read_branch_n;
  assign delay = ~int_delay_n[6 * read_branch +: 6];
  assign max_delay = ~max_delay_n;
  assign in_window = 7'(delay) <= 7'(max_delay) + 7'd3;
  assign out_select_new = out_select_d & {4{in_window}};

  // lead_limit[0] held outside HUNT, and cleared where newest_lag is set; the
  // hold gate takes its inverse
  assign lead_limit0_hold_n = lead_limit0_n || newest_lag;

  // release 1.3's bit 0 of a component, and its new value
  function automatic logic new_bit0(input logic [5:0] terms, input logic [14:1] diff, input logic diff15_n);
    logic a, b, t, n, keep, forced, diff0, old_bit0, negative, exact;
    {forced, keep, n, t, b, a} = terms;
    diff0 = (t && a) || n;
    old_bit0 = (a && b) || (diff0 && keep) || forced;
    negative = !b && !keep && !forced;
    exact = keep && !diff15_n && diff == '0 && !diff0;
    new_bit0 = old_bit0 || negative || exact;
  endfunction

  assign res0_d = new_bit0(low0_terms, low_diff, low_diff15_n);
  assign res16_d = new_bit0(high0_terms, high_diff, high_diff15_n);

endmodule
