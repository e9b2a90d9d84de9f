include tools/equiv.mk

CI_LOGS = build/ci
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_STEPS = model unit function flow equiv fold-equiv early
CI_SIGNOFF_THREADS = 4
CI_FUNCTION_GROUPS = lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-unit ci-function ci-layout ci-equiv ci-early

# step NAME COMMAND, with its log and result in build/ci
define ci_step
	@start=$$(date +%s); \
	if $(2) > $(CI_LOGS)/$(1).log 2>&1 < /dev/null; then result=pass; else result=fail; fi; \
	echo $$result > $(CI_LOGS)/$(1).result; \
	echo "$(1): $$result after $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"
endef

# A step that left no result counts as failed.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 4 ci-model ci-unit ci-function ci-layout || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); [ -e $(CI_LOGS)/$$step.result ] || echo "$$step: fail, did not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(call ci_step,model,python3 model/test_model.py)

ci-unit:
	$(call ci_step,unit,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory unit-coef)

# the function groups; sign-off exits 0 on OPEN and PARTIAL
ci-function:
	$(call ci_step,function,signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_GROUPS) --out build/signoff-function -j $(CI_SIGNOFF_THREADS))

# the floorplan check runs inside ci-flow, as its prerequisite
ci-layout:
	$(call ci_step,flow,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory ci-flow)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 2 ci-equiv ci-early

# Equivalence is a make of its own, beside the early check: the last netlist
# of the flow that CI runs against the RTL, which decides, then the sources
# with ECO 3 folded in against release 2.1's RTL. The search of the last
# netlist against release 2.1's RTL does not decide and runs in make signoff
# only.
ci-equiv:
	$(call ci_step,equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/eco/$(DESIGN).v)
	$(call ci_step,fold-equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory equiv-fold)

ci-early:
	$(call ci_step,early,signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff-early)
