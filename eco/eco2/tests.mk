# tests of ECO 2 on its patched copy, each failing on a failed run:
# make eco2-model-test, eco2-bench, or eco2-tests for both; make eco2-bench
# ECO2_BENCH_RTL=eco1 runs the same cases on release 1.4's RTL
ECO2_TEST_DIR = $(ECO2_BUILD)/tests

.PHONY: eco2-tests eco2-model-test eco2-bench

eco2-tests: eco2-model-test eco2-bench

# reference model checks
eco2-model-test: eco2-sources
	cd $(ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py

# testbench runs in the simulator: ECO 1's runs and the alignment window cases
ECO2_CASES = +cases=$(ECO2_SRC)/tests/cases
ECO2_BENCH_RUNS = $(ECO_BENCH_RUNS) +test=reference,+case=window +test=reference,+case=windows
ECO2_BENCH_RTL ?= eco2
ECO2_BENCH_DIR = $(ECO2_TEST_DIR)/bench-$(ECO2_BENCH_RTL)

eco2-bench: RTL_SOURCES := $(if $(filter eco1,$(ECO2_BENCH_RTL)),$(ECO_RTL),$(ECO2_RTL))
eco2-bench: MACRO_MODELS := $(addprefix $(ECO2_SRC)/,$(MACRO_MODELS))
eco2-bench: BENCH_SOURCES := $(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES))
eco2-bench: eco2-sources
	@mkdir -p $(ECO2_BENCH_DIR); failed=0; for run in $(or $(RUNS),$(ECO2_BENCH_RUNS)); do \
	  args="$${run//,/ } $(ECO2_CASES)"; log=$(ECO2_BENCH_DIR)/$$(echo "$${run//+/}" | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); $(BENCH_RUN) $$args > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    result=FAIL; failed=1; { grep -E '^(ERROR|BENCH)' $$log || echo "no ERROR or BENCH line in $$log"; } | head -5; else result=PASS; fi; \
	  printf '%-55s %s %6.1f s %s\n' "$${run//,/ }" $$result $$seconds $$log; \
	done; test $$failed -eq 0
