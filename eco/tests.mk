# tests of the ECO on the patched copy, each failing on a failed run:
# make eco-model-test, eco-unit-rls [LAGS=n] [SEED=m], eco-unit-rls-all, eco-bench, or eco-tests for all
ECO_TEST_DIR = $(ECO_BUILD)/tests

.PHONY: eco-tests eco-model-test eco-unit-rls eco-unit-rls-all eco-bench eco-window

eco-tests: eco-model-test eco-unit-rls-all eco-bench

# reference model checks
eco-model-test: eco-sources
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py

# RLS engine unit bench against the released engine, which stays as released.sh writes it
ECO_UNIT_DIR = $(ECO_TEST_DIR)/unit/rls_lags$(UNIT_LAGS)
ECO_UNIT_SOURCES = $(ECO_UNIT_DIR)/ntc_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/ntc_rls*.sv)) \
  $(addprefix $(ECO_SRC)/rtl/,ntc_divider.sv ntc_sram_256x34.sv ntc_clock_gate.sv) \
  $(addprefix $(ECO_SRC)/tb/models/,fakeram7_256x34.sv ICGx5_ASAP7_75t_L.sv) \
  $(ECO_SRC)/tests/unit/ntc_rls_released.sv $(ECO_SRC)/tests/unit/ntc_rls_tb.sv

$(ECO_UNIT_DIR)/ntc_pkg.sv: eco-sources
	@mkdir -p $(@D)
	@sed -E 's/(parameter int LAGS = )[0-9]+;/\1$(UNIT_LAGS);/' $(ECO_SRC)/rtl/ntc_pkg.sv > $@
	@grep -q 'parameter int LAGS = $(UNIT_LAGS);' $@ || { echo "eco-unit-rls: no LAGS $(UNIT_LAGS) in the package copy"; exit 1; }

eco-unit-rls: UNIT_DIR = $(ECO_UNIT_DIR)
eco-unit-rls: UNIT_RLS_SOURCES = $(ECO_UNIT_SOURCES)
eco-unit-rls: unit-released $(ECO_UNIT_DIR)/ntc_pkg.sv
	@cmp -s $(ECO_SRC)/tests/unit/ntc_rls_released.sv tests/unit/ntc_rls_released.sv \
	  || { echo "eco-unit-rls: the patched copy changes tests/unit/ntc_rls_released.sv"; exit 1; }
	@$(UNIT_RLS_RUN) +seed=$(SEED) > $(UNIT_LOG) 2>&1 && status=0 || status=$$?; \
	$(unit_result)

eco-unit-rls-all: eco-sources
	@mkdir -p $(ECO_TEST_DIR)/unit; failed=0; for lags in 2 3 4; do for seed in $(UNIT_SEEDS); do \
	  $(MAKE) --no-print-directory eco-unit-rls LAGS=$$lags SEED=$$seed > $(ECO_TEST_DIR)/unit/run.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|BENCH|unit-rls|eco-unit-rls)' $(ECO_TEST_DIR)/unit/run.log | sed "s/^/LAGS $$lags seed $$seed: /" || true; \
	done; done; test $$failed -eq 0

# testbench runs of the sign-off configuration, with the checker bound, in the simulator
# A run is its plusargs joined by commas.
ECO_CASES = +cases=$(ECO_SRC)/tests/cases
ECO_BENCH_RUNS = \
  +test=workload,+case=workload,+receive_check +test=saturate,+case=saturate,+receive_check \
  +test=lockstep,+case=lockstep +test=reference,+case=reference +test=reload,+case=reload \
  +test=lockstep,+case=reloads +test=sets,+case=sets +test=workload,+case=toggle \
  +test=lockstep,+case=swaps +test=clip,+case=clip +test=lambdas,+case=lambdas \
  +test=reset_cvt +test=reset_fh +test=reset_core +test=reset_all,+seed=1

eco-bench: RTL_SOURCES := $(ECO_RTL)
eco-bench: MACRO_MODELS := $(addprefix $(ECO_SRC)/,$(MACRO_MODELS))
eco-bench: BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
eco-bench: eco-sources
	@mkdir -p $(ECO_TEST_DIR)/bench; failed=0; for run in $(ECO_BENCH_RUNS); do \
	  args="$${run//,/ } $(ECO_CASES)"; log=$(ECO_TEST_DIR)/bench/$$(echo "$${run//+/}" | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); $(BENCH_RUN) $$args > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    result=FAIL; failed=1; grep -E '^(ERROR|BENCH)' $$log | head -5; else result=PASS; fi; \
	  printf '%-55s %s %6.1f s %s\n' "$${run//,/ }" $$result $$seconds $$log; \
	done; test $$failed -eq 0

# window case, a listed miss run by hand: make eco-window
ECO_WINDOW_RUN = +test=reference,+case=window

eco-window: RTL_SOURCES := $(ECO_RTL)
eco-window: MACRO_MODELS := $(addprefix $(ECO_SRC)/,$(MACRO_MODELS))
eco-window: BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
eco-window: eco-sources
	@mkdir -p $(ECO_TEST_DIR)/bench; run=$(ECO_WINDOW_RUN); \
	args="$${run//,/ } $(ECO_CASES)"; log=$(ECO_TEST_DIR)/bench/$$(echo "$${run//+/}" | tr ',=' '_-').log; \
	start=$$(date +%s.%N); $(BENCH_RUN) $$args > $$log 2>&1 && status=0 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); grep -E '^(ERROR|BENCH)' $$log || true; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then result=FAIL; else result=PASS; fi; \
	printf '%-55s %s %6.1f s %s\n' "$${run//,/ }" $$result $$seconds $$log; test $$result = PASS
