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

.PHONY: unit-rls unit-rls-verilator unit-rls-all unit-released unit-coef

# package copy at LAGS $(1)
define package_copy
	@mkdir -p $(@D)
	@sed -E 's/(parameter int LAGS = )[0-9]+;/\1$(1);/' rtl/ntc_pkg.sv > $@.new
	@grep -q 'parameter int LAGS = $(1);' $@.new || { echo "unit: no LAGS $(1) in the package copy $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(UNIT_DIR)/ntc_pkg.sv: FORCE
	$(call package_copy,$(UNIT_LAGS))

# the released copy must be what its generator writes
unit-released:
	@tests/unit/released.sh | cmp -s - tests/unit/ntc_rls_released.sv \
	  || { echo "unit-rls: tests/unit/ntc_rls_released.sv is not the output of tests/unit/released.sh"; exit 1; }

# A run passes only if the simulator exits 0 and the last line of its log is BENCH PASS.
# Verilator ends the log with lines of its own that start with a dash, which are left out.
unit_passed = { [ $$status -eq 0 ] && [ "$$(sed '/^- /d' $(1) | tail -n 1)" = "BENCH PASS" ]; }

define unit_result
	{ grep -E '^(ERROR|MISMATCH|FIGURE|BENCH|round|outcomes|saturation|flushes|completions|snapshots)' $(UNIT_LOG) | head -40 || true; }; \
	if ! $(call unit_passed,$(UNIT_LOG)); then \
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

# coefficient unit bench: make unit-coef runs each depth of UNIT_COEF_DEPTHS with the seeds of
# UNIT_COEF_SEEDS and one sustained stream of each kind, UNIT_COEF_JOBS runs at a time
UNIT_COEF_DEPTHS ?= 2 3 4
UNIT_COEF_SEEDS ?= 1 2 3
UNIT_COEF_CYCLES ?= 2000000
UNIT_COEF_JOBS ?= 2
UNIT_COEF_RTL ?= rtl/ntc_coef.sv
UNIT_COEF_DIR = $(BUILD)/unit/coef
UNIT_COEF_RUNS = $(foreach lags,$(UNIT_COEF_DEPTHS),$(foreach seed,$(UNIT_COEF_SEEDS),$(lags)-seed-$(seed)) \
  $(lags)-store-1 $(lags)-shadow-2 $(lags)-half-3)

# LAGS, kind and seed of a run, from its name
unit_coef_field = $(word $(1),$(subst -, ,$*))
UNIT_COEF_SOURCES = $(BUILD)/unit/coef_lags$(call unit_coef_field,1)/ntc_pkg.sv $(UNIT_COEF_RTL) rtl/ntc_clock_gate.sv \
  rtl/ntc_sram_256x32.sv tb/models/fakeram7_256x32.sv tb/models/ICGx5_ASAP7_75t_L.sv tests/unit/ntc_coef_tb.sv
UNIT_COEF_ARGS = +seed=$(call unit_coef_field,3) \
  $(if $(filter seed,$(call unit_coef_field,2)),+cycles=$(UNIT_COEF_CYCLES),+stream=$(call unit_coef_field,2))

$(BUILD)/unit/coef_lags%/ntc_pkg.sv: FORCE
	$(call package_copy,$*)

$(UNIT_COEF_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@$(UNIT_COEF_RUN) $(UNIT_COEF_ARGS) > $@ 2>&1 && status=0 || status=$$?; \
	if ! $(call unit_passed,$@); then echo "unit-coef: FAIL $* (exit $$status), log $@"; exit 1; fi

# the runs go in a make of their own, whose output is kept apart so that the runs do not mix lines
unit-coef: $(foreach lags,$(UNIT_COEF_DEPTHS),$(BUILD)/unit/coef_lags$(lags)/ntc_pkg.sv)
	@mkdir -p $(UNIT_COEF_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(UNIT_COEF_JOBS) $(UNIT_COEF_RUNS:%=$(UNIT_COEF_DIR)/%.log) \
	  > $(UNIT_COEF_DIR)/make.log 2>&1 && failed=0 || failed=1; \
	for run in $(UNIT_COEF_RUNS); do \
	  log=$(UNIT_COEF_DIR)/$$run.log; \
	  [ -f $$log ] || { echo "$$run: no log"; continue; }; \
	  echo "$$run: $$(sed -n 's/^FIGURE coef_\([a-z_]*\) \([0-9]*\) limit \([0-9]*\)$$/\1 \2\/\3/p' $$log | paste -sd ' ') $$(tail -n 1 $$log)"; \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    awk '/^ERROR/ && (shown++ < 3 || (/ figure 5: / && stream++ < 3)) || /^errors:/' $$log; fi; \
	done; \
	grep -E '^(unit|make)' $(UNIT_COEF_DIR)/make.log || true; \
	echo "unit-coef: $(words $(UNIT_COEF_RUNS)) runs in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
