include tools/equiv.mk

CI_LOGS = build/ci
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_STEPS = eco3-sources model eco3-model function flow eco3-flow equiv eco3-equiv release-equiv early
CI_SIGNOFF_THREADS = 4
CI_FUNCTION_GROUPS = lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-layout ci-equiv ci-early ci-eco3

# step NAME COMMAND, with its log and result in build/ci
define ci_step
	@start=$$(date +%s); \
	if $(2) > $(CI_LOGS)/$(1).log 2>&1 < /dev/null; then result=pass; else result=fail; fi; \
	echo $$result > $(CI_LOGS)/$(1).result; \
	echo "$(1): $$result after $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"
endef

# A step that left no result counts as failed. ECO 3's patched copy is made
# first, since several steps read it.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	$(call ci_step,eco3-sources,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco3-sources)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 3 ci-model ci-function ci-layout || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); [ -e $(CI_LOGS)/$$step.result ] || echo "$$step: fail, did not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(call ci_step,model,python3 model/test_model.py)
	$(call ci_step,eco3-model,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco3-model-test)

# the function groups of the delivered block, release 2.1, on ECO 3's
# patched sources; sign-off exits 0 on OPEN and PARTIAL
ci-function:
	$(call ci_step,function,signoff run signoff/$(DESIGN)-eco3.toml --only $(CI_FUNCTION_GROUPS) --out build/signoff-function -j $(CI_SIGNOFF_THREADS))

# the floorplan check runs inside ci-flow, as its prerequisite
ci-layout:
	$(call ci_step,flow,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory ci-flow)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 3 ci-equiv ci-early ci-eco3

# ECO 3 on the block that the flow has just routed: its last stage, the
# spliced layout's routing and timing, and sign-off's proof of its netlist
# against the synthesized patched RTL, whose verdict line is read since a
# run of some checks exits 0
ci-eco3:
	$(call ci_step,eco3-flow,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco3-route-check)
	$(call ci_step,eco3-equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco3-synth && \
	  signoff run signoff/$(DESIGN)-eco3.toml --only equiv --out build/signoff-eco3-equiv -j $(CI_SIGNOFF_THREADS) \
	  | tee build/signoff-eco3-equiv.log && grep -q '^PASS  equiv' build/signoff-eco3-equiv.log)

# Equivalence is a make of its own, on the last netlist of the flow that CI
# runs, beside the early check: against the RTL, then against release 1.5's.
ci-equiv:
	$(call ci_step,equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/eco/$(DESIGN).v)
	$(call ci_step,release-equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory equiv-release EQUIV_NETLIST=$(BUILD)/eco/$(DESIGN).v)

ci-early:
	$(call ci_step,early,signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff-early)
