# hand-off views of the routed block
HANDOFF_INPUT ?= $(BUILD)/final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS FF
HANDOFF_SCRIPTS = flow/handoff.tcl flow/load.tcl

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
                $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc \
                $(HANDOFF_DIR)/$(DESIGN).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# the final stage writes the netlist and parasitics beside its database
$(HANDOFF_INPUT)/$(DESIGN).v $(HANDOFF_INPUT)/$(DESIGN).spef: $(HANDOFF_INPUT)/$(DESIGN).odb

# Copies are rewritten only when their content changes, so the views made
# from them keep their time.
define handoff_copy
$(HANDOFF_DIR)/$(2): $(1) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).gds,$(DESIGN).gds))
$(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).v,$(DESIGN).v))
$(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).spef,$(DESIGN).spef))
$(eval $(call handoff_copy,$(SDC_FUNC),func.sdc))
$(eval $(call handoff_copy,$(SDC_SHIFT),shift.sdc))

# A written view must describe the block: the abstract its macro with
# both supply pins, a timing model its cell.
LEF_CHECK = grep -q '^MACRO $(DESIGN)$$$$' $$@ && grep -q 'PIN VDD$$$$' $$@ && grep -q 'PIN VSS$$$$' $$@ \
  || { echo "$$@: no macro $(DESIGN) with VDD and VSS"; exit 1; }
LIB_CHECK = grep -Eq '^ *cell *\( *"?$(DESIGN)"? *\)' $$@ \
  || { echo "$$@: no cell $(DESIGN)"; exit 1; }

define handoff_view
$(HANDOFF_WORK)/$(1)/inputs.sha: $(HANDOFF_INPUT)/$(DESIGN).odb $(3) $(HANDOFF_SCRIPTS) $(FLOW_SETTINGS) FORCE
	$$(call stamp,$$(HANDOFF_INPUT)/$(DESIGN).odb $(3) $(HANDOFF_SCRIPTS) $(FLOW_SETTINGS),$(1))

$(HANDOFF_DIR)/$(2): $(HANDOFF_WORK)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	rm -f $$@
	HANDOFF_VIEW=$(1) HANDOFF_SPEF=$(HANDOFF_INPUT)/$(DESIGN).spef HANDOFF_DIR=$(HANDOFF_DIR) \
	  STAGE_INPUT=$(HANDOFF_INPUT)/$(DESIGN).odb STAGE_DIR=$(HANDOFF_WORK)/$(1) \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/$(1)/handoff.log flow/handoff.tcl
	$(4)
endef
$(eval $(call handoff_view,lef,$(DESIGN).lef,,$(LEF_CHECK)))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_view,$(corner),$(DESIGN)_$(corner).lib,$(HANDOFF_INPUT)/$(DESIGN).spef $(SDC_FUNC),$(LIB_CHECK))))
