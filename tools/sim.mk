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
