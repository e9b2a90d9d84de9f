# tests of ECO 3 on its patched copy, each failing on a failed run: make
# eco3-model-test, eco3-bench, or eco3-tests for both; make eco3-bench
# ECO3_BENCH_RTL=base runs the same cases on release 2.0's RTL
ECO3_TEST_DIR = $(ECO3_BUILD)/tests

.PHONY: eco3-tests eco3-model-test eco3-bench

eco3-tests: eco3-model-test eco3-bench

eco3-model-test: eco3-sources
	cd $(ECO3_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py

ECO3_CASES = +cases=$(ECO3_SRC)/tests/cases
ECO3_BENCH_RUNS = +test=reference,+case=window +test=reference,+case=windows
ECO3_BENCH_RTL ?= eco3
ECO3_BENCH_DIR = $(ECO3_TEST_DIR)/bench-$(ECO3_BENCH_RTL)

eco3-bench: RTL_SOURCES := $(if $(filter base,$(ECO3_BENCH_RTL)),$(RTL_SOURCES),$(ECO3_RTL))
eco3-bench: MACRO_MODELS := $(addprefix $(ECO3_SRC)/,$(MACRO_MODELS))
eco3-bench: BENCH_SOURCES := $(addprefix $(ECO3_SRC)/,$(BENCH_SOURCES))
eco3-bench: eco3-sources
	@mkdir -p $(ECO3_BENCH_DIR); failed=0; for run in $(or $(RUNS),$(ECO3_BENCH_RUNS)); do \
	  args="$${run//,/ } $(ECO3_CASES)"; log=$(ECO3_BENCH_DIR)/$$(echo "$${run//+/}" | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); $(BENCH_RUN) $$args > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    result=FAIL; failed=1; { grep -E '^(ERROR|BENCH)' $$log || echo "no ERROR or BENCH line in $$log"; } | head -5; else result=PASS; fi; \
	  printf '%-55s %s %6.1f s %s\n' "$${run//,/ }" $$result $$seconds $$log; \
	done; test $$failed -eq 0
