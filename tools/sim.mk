# simulator: poppy, four-state, for the RTL and for netlists with the kit's cell models
SIM_TOOL = poppy
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 1800

# X check of the RTL after reset
XCHECK_RUN = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top ntc_xcheck_tb --seed $(XCHECK_SEED) \
  --threads $(SIM_THREADS) $(XCHECK_SOURCES) $(MACRO_MODELS) tb/xcheck_tb.sv \
  +cycles=$(XCHECK_CYCLES)

# scan shift on a netlist
# Timing checks and specify paths are off, so that the cells run in zero time
# apart from the storage delay that the cell models are given.
SCAN_RUN = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top ntc_scan_tb -nospecify \
  --threads $(SIM_THREADS) $(SCAN_CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_tb.sv

# testbench with the receive-to-residual checker
# The simulator exits 0 on a run that ends in BENCH FAIL, so the caller reads the log.
BENCH_SOURCES = tb/ntc_bench_pkg.sv tb/ntc_latency_pkg.sv tb/ntc_latency_check.sv tb/ntc_tb.sv
BENCH_RUN = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top ntc_tb --threads $(SIM_THREADS) \
  $(RTL_SOURCES) $(MACRO_MODELS) $(BENCH_SOURCES)

# unit bench of the RLS engine against the released copy
UNIT_RLS_RUN = timeout $(UNIT_TIMEOUT) $(SIM_TOOL) sim --top ntc_rls_tb --threads $(SIM_THREADS) $(UNIT_RLS_SOURCES)

# unit bench of the coefficient unit, one thread a run, because unit-coef runs several at once
UNIT_COEF_RUN = timeout $(UNIT_TIMEOUT) $(SIM_TOOL) sim --top ntc_coef_tb --threads 1 --build-threads 1 $(UNIT_COEF_SOURCES)
