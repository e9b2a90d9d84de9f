include = "signoff/ntc.limits.toml"
design = "design.json"

[files]
synth = "build/ntc/synth/ntc.v"
def = "build/ntc/final/ntc.def"
gds = "build/ntc/final/ntc.gds"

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
model = ["tb/models/fakeregfile_64x64.sv"]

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
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_latency_check.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=workload +receive_check", "+test=saturate +case=saturate +receive_check"]

# the cases for which the main bench has no run left: swaps, the saturation bound and the
# per-branch forgetting factors, and the alignment window's moves
[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=lockstep +case=swaps", "+test=clip +case=clip", "+test=lambdas +case=lambdas"]

[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=window", "+test=reference +case=windows"]

# the window cases of rows W2, W3, W11 and V1
[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=origin", "+test=reference +case=lead", "+test=reference +case=bottom", "+test=reference +case=transient"]

# the commits case, and the rewrites case of COEF packets that enable a branch or its
# adaptation with new words; both runs bind the probe into the parser and the buffer and fail
# where a commit lands on other reads than the case's landing file gives
[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_commit_probe.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=commits +landings", "+test=reference +case=rewrites +landings"]

# the cases of release 2.3's mends: update intervals after bunched snapshots (pacing), a cvt
# reset while an update with a committed change is in flight, at the faster cvt_clk of the
# saturate run (flush), COEF packets into a stored set around a set switch (stores),
# configuration packets behind sample beats that wait at the window's top (waiting), and two
# reloads beside an ordinary update (reloadpair) and a LAMBDA_BRANCH during an update of branch
# 3 (lambdaflight), which the stimulus of reloads and lambdas no longer shows under the
# snapshot pacing of release 2.3, COEF packets into stored sets that commit close together
# behind waiting sample beats (pairs), and a branch that adapts with BRANCH_EN = 0 on words far
# apart (disabled)
[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=pacing", "+test=reference +case=flush +cvt_ns=2.857", "+test=sets +case=stores",
            "+test=reference +case=waiting", "+test=lockstep +case=reloadpair", "+test=lambdas +case=lambdaflight",
            "+test=reference +case=pairs", "+test=lockstep +case=disabled"]

# back-to-back COEF packets into stored sets, which must hold neither an adaptation update beyond
# its interval limit (coefburst) nor the load of a set switch past its marker (switchburst), and a
# cvt reset with updates in the RLS engine that have not offered their coefficient change, after
# which every coefficient is rewritten and adaptation is off, so that the change of an abandoned
# update that finished would show in every residual of the second epoch (abandon)
[[extra_bench]]
top = "ntc_tb"
files = ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=coefburst", "+test=sets +case=switchburst",
            "+test=reference +case=abandon +cvt_ns=2.857"]

# size after the area recovery of release 1.2: the block at most 100,000 synthesized cells at
# LAGS = 2 (the RLS engine's own limit of 20,000 is measured by make checks, since no figure of
# this command counts one unit)
[[goal]]
figure = "synth_cells"
max = 100000

# workload power at TT about 5% below release 2.1's 124.55 mW, with its power settings,
# workload case and activity source (the power recovery document)
[[goal]]
figure = "power_mw"
max = 118.0

# setup at SS with room for later changes, as release 1.3 plans it
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Spare cells for metal-only fixes (spare_*, the floorplan document, section Spare cells) have
# every input on their group's tie cells and every output open. The structure check reports no
# finding on them, and an [[allow]] entry that matches no finding fails, so they have none.
