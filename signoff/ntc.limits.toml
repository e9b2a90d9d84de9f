# Lijiang-NTC block: limits from the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 85,000 instances, since synthesis settings alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power taken for the drop analysis
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram7_256x34 = 1.5
fakeram_32x46 = 1.5
fakeregfile_64x64 = 2.5

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name = ["cvt_clk"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = ["fh_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# clocks, scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# converter link ports
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 1.8]

# fronthaul ports
[[timing.port]]
name = ["fh_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports, timed against scan_clk in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: lane capacity, and demand met at the converter rate
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_residual_msps"
min = 983.0

# every branch updated within 90 x lags + 100 core cycles
[[goal]]
figure = "rls_update_margin_cycles"
value = "90 * bench_lags + 100 - bench_rls_update_interval_cycles"
min = 0

# outline at RTL freeze: 63% starting utilization of the frozen netlist, core 238.464 x 159.840 um in a die of 242.784 x 164.160 um
[[goal]]
figure = "die_area_um2"
min = 39855
max = 39856
