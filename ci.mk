include tools/equiv.mk

CI_LOGS = build/ci
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_STEPS = model function flow equiv early eco-sources eco-model eco-function eco-flow eco-equiv \
  eco2-sources eco2-model eco2-function eco2-flow eco2-equiv
CI_SIGNOFF_THREADS = 4
CI_FUNCTION_GROUPS = lock,design,bench,coverage,mutants
CI_ECO_FUNCTION_GROUPS = design,bench,coverage,mutants

# The patched sources are made once, ahead of the steps that read them.
CI_ECO_MAKE = $(MAKE) -f $(CI_MAKEFILE) --no-print-directory -o $(ECO_SRC)/done -o $(ECO2_SRC)/done

.PHONY: ci ci-model ci-function ci-layout ci-equiv ci-early ci-eco-function ci-eco-layout ci-eco2-function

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
	$(call ci_step,eco-sources,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory eco-sources)
	$(call ci_step,eco2-sources,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -o $(ECO_SRC)/done eco2-sources)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 5 ci-model ci-function ci-eco-function ci-eco2-function ci-layout || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); [ -e $(CI_LOGS)/$$step.result ] || echo "$$step: fail, did not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(call ci_step,model,python3 model/test_model.py)
	$(call ci_step,eco-model,$(CI_ECO_MAKE) eco-model-test)
	$(call ci_step,eco2-model,$(CI_ECO_MAKE) eco2-model-test)

# sign-off exits 0 on OPEN and PARTIAL
ci-function:
	$(call ci_step,function,signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_GROUPS) --out build/signoff-function -j $(CI_SIGNOFF_THREADS))

ci-eco-function:
	$(call ci_step,eco-function,signoff run signoff/$(DESIGN)-$(ECO).toml --only $(CI_ECO_FUNCTION_GROUPS) --out build/signoff-eco-function -j $(CI_SIGNOFF_THREADS))

ci-eco2-function:
	$(call ci_step,eco2-function,signoff run signoff/$(DESIGN)-$(ECO2).toml --only $(CI_ECO_FUNCTION_GROUPS) --out build/signoff-eco2-function -j $(CI_SIGNOFF_THREADS))

# the floorplan check runs inside ci-flow, as its prerequisite
ci-layout:
	$(call ci_step,flow,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory ci-flow)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j 3 ci-equiv ci-early ci-eco-layout

# ECO 1 on the routed block that the flow has just built, then ECO 2 on
# ECO 1's, each netlist proved equal to its patched RTL. The steps run one
# after the other, since ECO 2's stages start from ECO 1's and two makes
# side by side would race on the stages' stamps.
ci-eco-layout:
	$(call ci_step,eco-flow,$(CI_ECO_MAKE) eco-route-check)
	$(call ci_step,eco-equiv,$(CI_ECO_MAKE) eco-equiv ECO_EQUIV_NETLIST=$(ECO_BUILD)/fix/$(DESIGN).v)
	$(call ci_step,eco2-flow,$(CI_ECO_MAKE) eco2-route-check)
	$(call ci_step,eco2-equiv,$(CI_ECO_MAKE) eco2-equiv ECO2_EQUIV_NETLIST=$(ECO2_BUILD)/fix/$(DESIGN).v)

# Equivalence is a make of its own, on the last netlist of the flow that CI
# runs, while the ECO builds on the finished block beside it.
ci-equiv:
	$(call ci_step,equiv,$(MAKE) -f $(CI_MAKEFILE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/eco/$(DESIGN).v)

ci-early:
	$(call ci_step,early,signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff-early)
