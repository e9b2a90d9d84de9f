include = "signoff/ntc.limits.toml"
design = "eco/eco2/design.json"

[files]
synth = "build/ntc-eco2/synth/ntc.v"
def = "build/ntc-eco2/final/ntc.def"
gds = "build/ntc-eco2/final/ntc.gds"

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
model = ["build/ntc-eco2/src/tb/models/fakeregfile_64x64.sv"]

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
files = ["build/ntc-eco2/src/tb/ntc_bench_pkg.sv", "build/ntc-eco2/src/tb/ntc_latency_pkg.sv", "build/ntc-eco2/src/tb/ntc_latency_check.sv", "build/ntc-eco2/src/tb/ntc_tb.sv"]
plusargs = ["+test=workload +case=workload +receive_check +cases=build/ntc-eco2/src/tests/cases", "+test=saturate +case=saturate +receive_check +cases=build/ntc-eco2/src/tests/cases"]

# the swaps case, for which the main bench has no run left, and the cases of ECO 1: residuals
# clipped at -32,767 and the forgetting factor of each branch
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco2/src/tb/ntc_bench_pkg.sv", "build/ntc-eco2/src/tb/ntc_latency_pkg.sv", "build/ntc-eco2/src/tb/ntc_tb.sv"]
plusargs = ["+test=lockstep +case=swaps +cases=build/ntc-eco2/src/tests/cases", "+test=clip +case=clip +cases=build/ntc-eco2/src/tests/cases", "+test=lambdas +case=lambdas +cases=build/ntc-eco2/src/tests/cases"]

# the cases of ECO 2: the alignment window case of releases 1.3 and 1.4, and the random window moves
[[extra_bench]]
top = "ntc_tb"
files = ["build/ntc-eco2/src/tb/ntc_bench_pkg.sv", "build/ntc-eco2/src/tb/ntc_latency_pkg.sv", "build/ntc-eco2/src/tb/ntc_tb.sv"]
plusargs = ["+test=reference +case=window +cases=build/ntc-eco2/src/tests/cases", "+test=reference +case=windows +cases=build/ntc-eco2/src/tests/cases"]

# The size goal of release 1.2 (at most 100,000 synthesized cells) is not carried over, as in
# ECO 1's configuration: files.synth is a fresh synthesis of the patched RTL, the reference of the
# equivalence checks, while the delivered netlist is release 1.4's with ECO 2's cells (the ECO
# plan, section Functional ECO 2).

# setup at SS with room for later changes, as release 1.3 plans it
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The routed block of release 1.4, rebuilt by the base flow and ECO 1's stages, is the start of ECO 2.
[frozen]
start = "build/ntc-eco1/final/ntc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # placement: ECO 1's two copies of the lane's residual subtractor for res_word[0] and [16], each
  # cell removed because the pins that it drove moved to ECO 2's cone
  # begin of the removed cells, written by eco/eco2/frozen_except.py from the patch report
  "eco1__109297_", "eco1__109298_", "eco1__109299_", "eco1__109300_", "eco1__109301_", "eco1__109302_",
  "eco1__109303_", "eco1__109304_", "eco1__109305_", "eco1__109306_", "eco1__109307_", "eco1__109308_",
  "eco1__109309_", "eco1__109310_", "eco1__109311_", "eco1__109312_", "eco1__109313_", "eco1__109314_",
  "eco1__109315_", "eco1__109316_", "eco1__109317_", "eco1__109318_", "eco1__109319_", "eco1__109320_",
  "eco1__109321_", "eco1__109322_", "eco1__109323_", "eco1__109324_", "eco1__109325_", "eco1__109326_",
  "eco1__109327_", "eco1__109328_", "eco1__109329_", "eco1__109330_", "eco1__109331_", "eco1__109332_",
  "eco1__109333_", "eco1__110801_", "eco1__110802_", "eco1__110803_", "eco1__110804_", "eco1__110805_",
  "eco1__110806_", "eco1__110807_", "eco1__110808_", "eco1__110809_", "eco1__110810_", "eco1__110811_",
  "eco1__110812_", "eco1__110813_", "eco1__110814_", "eco1__110815_", "eco1__110816_", "eco1__110817_",
  "eco1__110818_", "eco1__110819_", "eco1__110820_", "eco1__110821_", "eco1__110822_", "eco1__110823_",
  "eco1__110824_", "eco1__110825_", "eco1__110826_", "eco1__110827_", "eco1__110828_", "eco1__110829_",
  "eco1__110830_", "eco1__110831_", "eco1__110832_", "eco1__110833_", "eco1__110834_", "eco1__110835_",
  "eco1__110836_", "eco1__110837_", "eco1__110838_", "eco1__110839_", "eco1__110840_", "eco1__110841_",
  "eco1__110842_", "eco1__110843_", "eco1__110844_", "eco1__110845_", "eco1__110846_", "eco1__110847_",
  "eco1__110848_", "eco1__110849_", "eco1__110850_", "eco1__110851_", "eco1__110852_", "eco1__110853_",
  "eco1__110854_", "eco1__110855_", "eco1__110856_", "eco1__110857_", "eco1__110859_", "eco1__110860_",
  "eco1__110861_", "eco1__110862_", "eco1__110863_", "eco1__110864_", "eco1__110865_", "eco1__110866_",
  "eco1__110867_", "eco1__110868_", "eco1__110869_", "eco1__110911_", "eco1__110912_", "eco1__110913_",
  "eco1__111639_", "eco1__111640_", "eco1__111952_", "eco1__111953_", "eco1__111954_", "eco1__112459_",
  "eco1__112460_", "eco1__112461_", "eco1__112462_", "eco1__112463_", "eco1__112697_", "eco1__112698_",
  "eco1__114509_", "eco1__131540_", "eco1__131541_", "eco1__131542_", "eco1__131543_", "eco1__131655_",
  "eco1__131676_", "eco1__131698_", "eco1__131705_", "eco1__131706_", "eco1__132177_", "eco1__132178_",
  "eco1__132179_", "eco1__132180_", "eco1__132181_", "eco1__132201_", "eco1__132202_", "eco1__132203_",
  "eco1__132204_", "eco1__132253_", "eco1__132254_", "eco1__132255_", "eco1__132256_", "eco1__132257_",
  "eco1__132258_", "eco1__132259_", "eco1__132260_", "eco1__132261_", "eco1__132262_", "eco1__132263_",
  "eco1__132264_", "eco1__132265_", "eco1__132266_", "eco1__132267_", "eco1__132268_", "eco1__132269_",
  "eco1__132270_", "eco1__132271_", "eco1__132272_", "eco1__132273_", "eco1__133472_", "eco1__133473_",
  "eco1__133474_", "eco1__133475_", "eco1__133476_", "eco1__133477_", "eco1__133478_", "eco1__133479_",
  "eco1__133480_", "eco1__133481_", "eco1__133482_", "eco1__133483_", "eco1__133484_", "eco1__133912_",
  "eco1__133913_", "eco1__133914_", "eco1__133915_", "eco1__133916_", "eco1__133917_", "eco1__150574_",
  "eco1__150575_", "eco1__150576_", "eco1__150577_", "eco1__150578_", "eco1__150579_", "eco1__150580_",
  "eco1__150581_", "eco1__150933_", "eco1__150934_", "eco1__150935_", "eco1__151512_", "eco1__151513_",
  "eco1__151514_", "eco1__151515_", "eco1__151516_", "eco1__151517_", "eco1__151518_", "eco1__151648_",
  "eco1__151649_", "eco1__151663_", "eco1__151664_", "eco1__151665_", "eco1__151666_", "eco1__151667_",
  "eco1__151668_", "eco1__151707_", "eco1__151708_", "eco1__151774_", "eco1__162698_", "eco1__162699_",
  "eco1__162700_", "eco1__162780_", "eco1__162781_", "eco1__162820_", "eco1__162821_", "eco1__162822_",
  "eco1__162823_", "eco1__162824_", "eco1__162825_", "eco1__162826_", "eco1__162827_", "eco1__162828_",
  "eco1__162853_", "eco1__162854_", "eco1__162956_", "eco1__172560_", "eco1__172561_", "eco1__172562_",
  "eco1__172563_", "eco1__172564_", "eco1__172565_", "eco1__172566_", "eco1__172677_", "eco1__173071_",
  "eco1__173520_", "eco1__173521_", "eco1__173522_", "eco1__173523_", "eco1__173524_", "eco1__173525_",
  "eco1__173526_", "eco1__173528_", "eco1__173529_", "eco1__173530_", "eco1__173531_", "eco1__179329_",
  "eco1__179330_", "eco1__179331_", "eco1__179357_", "eco1__179370_", "eco1__179371_", "eco1__179445_",
  "eco1__179446_", "eco1__179447_", "eco1__179448_", "eco1__179449_", "eco1__179450_", "eco1__179451_",
  "eco1__179452_", "eco1__179453_", "eco1__179454_", "eco1__179456_", "eco1__179457_", "eco1__179458_",
  "eco1__179460_", "eco1__183333_",
  # end of the removed cells
]
reason = "the cells that ECO 2's patch removes because their loads moved to its cone: ECO 1's two copies of the residual subtractor, whose bits are rebuilt from the lane's own nets (the ECO plan, section The [frozen] table of ECO 2)"

# no cell of release 1.4 moves
[[goal]]
figure = "cells_moved"
max = 0

# twice the plan's estimate of the cells that ECO 2 adds (the ECO plan, section The estimate)
[[goal]]
figure = "cells_added"
max = 200
