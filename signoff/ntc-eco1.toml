include = "signoff/ntc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/ntc-eco1/synth/ntc.v"
def = "build/ntc-eco1/final/ntc.def"
gds = "build/ntc-eco1/final/ntc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets in shift, where the tester drives and strobes every pin against scan_clk
[[timing.port]]
name = ["rx_*", "res_*", "fh_data", "fh_valid", "fh_ready", "core_rst_n", "cvt_rst_n", "fh_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# reset ports in functional mode: asynchronous, bounded by a maximum delay; the zero input delay only
# gives the timer an arrival
[[timing.port]]
name = ["core_rst_n", "cvt_rst_n", "fh_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

# scan ports in functional mode, against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ntc-eco1/src/tb/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the RTL has the scan ports with scan_out tied low"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cvt_rst_n", "fh_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous to every clock and enters its domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo*.wr_gray", "u_*_fifo*.rd_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per step, each into a two-stage synchronizer of the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo*.wr_req", "u_*_fifo*.wr_ack", "u_*_fifo*.rd_req", "u_*_fifo*.rd_ack"]
reason = "FIFO reset handshake levels, each held until the far side answers, into a two-stage synchronizer of the far clock"

# the bench again with the receive-to-residual checker bound into the FIFO storage, which the
# main bench may not do because it must stay at the ports
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco1/src/tb/ntc_bench_pkg.sv", "build/ntc-eco1/src/tb/ntc_latency_pkg.sv", "build/ntc-eco1/src/tb/ntc_latency_check.sv", "build/ntc-eco1/src/tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=workload +receive_check +cases=build/ntc-eco1/src/tests/cases", "+test=saturate +case=saturate +receive_check +cases=build/ntc-eco1/src/tests/cases"]

# the swaps case, for which the main bench has no run left, and the cases of the ECO: residuals
# clipped at -32,767 and the forgetting factor of each branch
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco1/src/tb/ntc_bench_pkg.sv", "build/ntc-eco1/src/tb/ntc_latency_pkg.sv", "build/ntc-eco1/src/tb/ntc_tb.sv"]
plusargs = ["+test=lockstep +case=swaps +cases=build/ntc-eco1/src/tests/cases", "+test=clip +case=clip +cases=build/ntc-eco1/src/tests/cases", "+test=lambdas +case=lambdas +cases=build/ntc-eco1/src/tests/cases"]

# The size goal of release 1.2 (at most 100,000 synthesized cells) is not carried over: files.synth
# here is a fresh synthesis of the patched RTL, the reference of the equivalence checks, which
# synthesis draws anew (100,970 cells, units that the patch does not touch moving by some 200
# cells each), while the delivered netlist is release 1.3's synthesis with the patch's cells
# (doc/eco.rst, section The cone from synthesis).

# setup at SS with room for later changes, as release 1.3 plans it
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The routed block of release 1.3, rebuilt by the base flow, is the start of the ECO.
[frozen]
start = "build/ntc/final/ntc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # clock_tree: the staged and live shifts of branches 1 to 3, new registers that are added
  # sinks of the leaves of u_parser.u_stage_gate and u_parser.u_cfg_gate
  "u_parser.cfg_lambda_shift[4]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[5]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[6]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[7]$_SDFF_PP1_",
  "u_parser.cfg_lambda_shift[8]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[9]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[10]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[11]$_SDFF_PP1_",
  "u_parser.cfg_lambda_shift[12]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[13]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[14]$_SDFF_PP0_",
  "u_parser.cfg_lambda_shift[15]$_SDFF_PP1_",
  "u_parser.stage_lambda_shift[4]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[5]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[6]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[7]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[8]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[9]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[10]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[11]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[12]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[13]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[14]$_DFFE_PP_",
  "u_parser.stage_lambda_shift[15]$_DFFE_PP_",
  # placement: the last gates of the old inputs of u_lane.res_word[0] and [16], removed because a changed register's old input was its only load
  "_120573_", "_137636_", "_166169_", "_166354_",
  # placement: the old input logic of u_parser.packet_bad (the opcode check) and of u_parser.stage_lambda_shift[3:0], removed because a changed register's old input was its only load
  "_110205_", "_111111_", "_111112_", "_111113_", "_111114_", "_111115_",
  "_129201_", "_129202_", "_129417_", "_129459_", "_129461_", "_129464_",
  "_129465_", "_129466_", "_129476_", "_129507_", "_129508_", "_149122_",
  "_149123_", "_149124_", "_149125_", "_149283_", "_149284_", "_149285_",
  "_149304_", "_161740_", "_161741_", "_161781_", "_161790_", "_161907_",
  "_170743_", "_170744_", "_170745_", "_170746_", "_172767_", "_172813_",
  "_172814_", "_172952_", "_174416_", "_174417_", "_178227_", "_178228_",
  "_178516_", "_178590_", "_178591_", "_178592_",
  # placement: the inverters that formed the old input of u_rls.next_shift[3:0] from the single live shift, removed because a changed register's old input was its only load
  "_109882_", "_109883_", "_109884_", "_109885_",
]
reason = "the patch's own cells: registers that the patch adds, and cells of the old input logic that the patch removes (doc/eco.rst, section The [frozen] table)"

# no cell of the release moves
[[goal]]
figure = "cells_moved"
max = 0

# twice the plan's estimate of the cells that the patch adds (doc/eco.rst)
[[goal]]
figure = "cells_added"
max = 1056
