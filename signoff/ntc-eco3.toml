include = "signoff/ntc.limits.toml"
design = "eco/eco3/design.json"

# files.synth is the synthesized patched RTL with ECO 3's four registers named after the spare
# flip-flops that hold them (eco/eco3/name_registers.py), since equiv and rtl pair registers by name
[files]
synth = "build/ntc-eco3/synth/ntc.named.v"
def = "build/ntc-eco3/final/ntc.def"
gds = "build/ntc-eco3/final/ntc.gds"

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
model = ["build/ntc-eco3/src/tb/models/fakeregfile_64x64.sv"]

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
files = ["build/ntc-eco3/src/tb/ntc_bench_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_check.sv", "build/ntc-eco3/src/tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=workload +receive_check +cases=build/ntc-eco3/src/tests/cases", "+test=saturate +case=saturate +receive_check +cases=build/ntc-eco3/src/tests/cases"]

# the cases for which the main bench has no run left: swaps, the saturation bound and the
# per-branch forgetting factors, and the alignment window's moves
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco3/src/tb/ntc_bench_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_pkg.sv", "build/ntc-eco3/src/tb/ntc_tb.sv"]
plusargs = ["+test=lockstep +case=swaps +cases=build/ntc-eco3/src/tests/cases", "+test=clip +case=clip +cases=build/ntc-eco3/src/tests/cases", "+test=lambdas +case=lambdas +cases=build/ntc-eco3/src/tests/cases"]

[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco3/src/tb/ntc_bench_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_pkg.sv", "build/ntc-eco3/src/tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=window +cases=build/ntc-eco3/src/tests/cases", "+test=reference +case=windows +cases=build/ntc-eco3/src/tests/cases"]

# the cases of ECO 3, which the main bench has no run left for: the window cases of rows W2, W3,
# W11 and V1, and the commits case, whose run also binds the probe into the parser and the buffer
# and fails where a commit lands on other reads than the case's landing file gives
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco3/src/tb/ntc_bench_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_pkg.sv", "build/ntc-eco3/src/tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=origin +cases=build/ntc-eco3/src/tests/cases", "+test=reference +case=lead +cases=build/ntc-eco3/src/tests/cases", "+test=reference +case=bottom +cases=build/ntc-eco3/src/tests/cases", "+test=reference +case=transient +cases=build/ntc-eco3/src/tests/cases"]

[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco3/src/tb/ntc_bench_pkg.sv", "build/ntc-eco3/src/tb/ntc_latency_pkg.sv", "build/ntc-eco3/src/tb/ntc_commit_probe.sv", "build/ntc-eco3/src/tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=commits +landings +cases=build/ntc-eco3/src/tests/cases"]

# size: the patched RTL synthesized at release 2.0's effort (the ECO plan,
# section ECO 3); the delivered netlist is release 2.0's, whose cells the
# ECO neither adds to nor removes
[[goal]]
figure = "synth_cells"
max = 100000

# setup at SS with room for later changes, as release 1.3 plans it
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Spare cells for metal-only fixes (spare_*, the floorplan document, section Spare cells) have
# every input on their group's tie cells and every output open, but the 15 that ECO 3 uses
# (eco/eco3/spares.tsv). The structure check reports no finding on them, and an [[allow]] entry
# that matches no finding fails, so they have none.

# The routed block of release 2.0, rebuilt by the base flow, is the start of ECO 3, which
# changes metal only: no cell is added, removed, resized or moved, and the clock tree keeps its
# cells, places and sinks (the spare flip-flops were sinks of it from the start).
[frozen]
start = "build/ntc/final/ntc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# twice the plan's estimate of 28 nets (the ECO plan, section ECO 3)
[[goal]]
figure = "nets_rerouted"
max = 56
