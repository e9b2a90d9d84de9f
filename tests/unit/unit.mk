# RLS engine unit bench: make unit-rls [LAGS=n] [SEED=m], at the package's LAGS by default
PACKAGE_LAGS := $(shell sed -nE 's/^ *parameter int LAGS = ([0-9]+);.*/\1/p' rtl/ntc_pkg.sv)
UNIT_LAGS = $(or $(LAGS),$(PACKAGE_LAGS))
UNIT_DIR = $(BUILD)/unit/rls_lags$(UNIT_LAGS)
UNIT_LOG = $(UNIT_DIR)/seed$(SEED).log
UNIT_TIMEOUT ?= 120
UNIT_BUILD_TIMEOUT ?= 1200
UNIT_SEEDS ?= 1 2 3
SEED ?= 1

UNIT_RLS_RTL ?= $(sort $(wildcard rtl/ntc_rls*.sv)) rtl/ntc_divider.sv rtl/ntc_sram_256x34.sv rtl/ntc_clock_gate.sv
UNIT_RLS_RELEASED ?= tests/unit/ntc_rls_released.sv
UNIT_RLS_SOURCES = $(UNIT_DIR)/ntc_pkg.sv $(UNIT_RLS_RTL) tb/models/fakeram7_256x34.sv \
  tb/models/ICGx5_ASAP7_75t_L.sv $(UNIT_RLS_RELEASED) tests/unit/ntc_rls_tb.sv

.PHONY: unit-rls unit-rls-verilator unit-rls-all unit-released

# package copy at the bench's LAGS
$(UNIT_DIR)/ntc_pkg.sv: FORCE
	@mkdir -p $(@D)
	@sed -E 's/(parameter int LAGS = )[0-9]+;/\1$(UNIT_LAGS);/' rtl/ntc_pkg.sv > $@.new
	@grep -q 'parameter int LAGS = $(UNIT_LAGS);' $@.new || { echo "unit-rls: no LAGS $(UNIT_LAGS) in the package copy"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the released copy must be what its generator writes
unit-released:
	@tests/unit/released.sh | cmp -s - tests/unit/ntc_rls_released.sv \
	  || { echo "unit-rls: tests/unit/ntc_rls_released.sv is not the output of tests/unit/released.sh"; exit 1; }

# A run passes only if the simulator exits 0 and the last line of its log is BENCH PASS.
# Verilator ends the log with lines of its own that start with a dash, which are left out.
define unit_result
	{ grep -E '^(ERROR|MISMATCH|FIGURE|BENCH|round|outcomes|saturation|flushes|completions|snapshots)' $(UNIT_LOG) | head -40 || true; }; \
	if [ $$status -ne 0 ] || [ "$$(sed '/^- /d' $(UNIT_LOG) | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "unit-rls: FAIL at LAGS $(UNIT_LAGS) seed $(SEED) (exit $$status), log $(UNIT_LOG)"; exit 1; fi
endef

unit-rls: unit-released $(UNIT_DIR)/ntc_pkg.sv
	@$(UNIT_RLS_RUN) +seed=$(SEED) > $(UNIT_LOG) 2>&1 && status=0 || status=$$?; \
	$(unit_result)

unit-rls-verilator: unit-released $(UNIT_DIR)/ntc_pkg.sv
	@timeout $(UNIT_BUILD_TIMEOUT) verilator --binary --timing -Wno-fatal --top-module ntc_rls_tb -j 8 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir $(UNIT_DIR)/verilator $(UNIT_RLS_SOURCES) > $(UNIT_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/verilator.log; echo "unit-rls: Verilator build failed"; exit 1; }
	@timeout $(UNIT_TIMEOUT) $(UNIT_DIR)/verilator/Vntc_rls_tb +seed=$(SEED) +verilator+quiet > $(UNIT_LOG) 2>&1 && status=0 || status=$$?; \
	$(unit_result)

# every depth and the seeds of UNIT_SEEDS
unit-rls-all:
	@mkdir -p $(BUILD)/unit; failed=0; for lags in 2 3 4; do for seed in $(UNIT_SEEDS); do \
	  $(MAKE) --no-print-directory unit-rls LAGS=$$lags SEED=$$seed > $(BUILD)/unit/run.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|BENCH|unit-rls)' $(BUILD)/unit/run.log | sed "s/^/LAGS $$lags seed $$seed: /" || true; \
	done; done; test $$failed -eq 0
