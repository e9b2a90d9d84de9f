# hand-off views of the routed block
HANDOFF_INPUT ?= $(BUILD)/final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = flow/handoff.tcl flow/load.tcl
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4

# run and commit of the routed block, named in the views' manifest and in
# the documents generated from it
LAYOUT_RUN ?= final-18
LAYOUT_COMMIT ?= c221f6b

TT_CELL_LIBS = $(subst _$(CORNER)_,_TT_,$(CELL_LIBS))
export TT_CELL_LIBS

mode_sdc = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(DESIGN)_$(model).lib) \
                $(HANDOFF_DIR)/$(DESIGN)_insertion.tsv $(HANDOFF_DIR)/$(DESIGN)_scan_chains.tsv \
                $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc

.PHONY: handoff handoff-views handoff-block handoff-check handoff-check-layout doc-offsets

handoff: handoff-views
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-check

handoff-views: $(HANDOFF_DIR)/manifest.txt

# routed block
# Where the flow has run in this build folder, the routed block is brought
# up to date first. A block copied in without its flow, or one named by
# HANDOFF_INPUT, is taken as it is, but only with the functional SDC that its
# final stage recorded, so that the delivered SDC is the one it was closed
# with.
HANDOFF_BLOCK = $(addprefix $(HANDOFF_INPUT)/$(DESIGN).,odb v spef gds)
HANDOFF_FROM_FLOW ?= $(if $(and $(filter $(BUILD)/final,$(HANDOFF_INPUT)),$(wildcard $(BUILD)/detailed_route/$(DESIGN).odb)),yes)

ifeq ($(HANDOFF_FROM_FLOW),yes)
handoff-block: $(BUILD)/final/$(DESIGN).gds
else
handoff-block:
	@for file in $(HANDOFF_BLOCK) $(HANDOFF_INPUT)/inputs.sha; do \
	  test -s $$file || { echo "handoff: no $$file, and no flow in $(BUILD) to make it"; exit 1; }; done
	@grep -q "^$$(sha256sum < $(SDC_FUNC) | cut -d' ' -f1) $(notdir $(SDC_FUNC))$$" $(HANDOFF_INPUT)/inputs.sha \
	  || { echo "handoff: $(SDC_FUNC) is not the one that $(HANDOFF_INPUT) was made with"; exit 1; }
endif

# Copies are rewritten only when their content changes, so the views made
# from them keep their time. The kit has one RC set, so the SPEF of every
# corner is the same extraction.
define handoff_copy
$(HANDOFF_DIR)/$(2): FORCE | handoff-block
	@mkdir -p $$(@D)
	@cmp -s $(1) $$@ || cp $(1) $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).gds,$(DESIGN).gds))
$(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).v,$(DESIGN).v))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF_INPUT)/$(DESIGN).spef,$(DESIGN)_$(corner).spef)))
$(eval $(call handoff_copy,$(SDC_FUNC),func.sdc))
$(eval $(call handoff_copy,$(SDC_SHIFT),shift.sdc))

# A written view must describe the block: the abstract its macro with
# both supply pins, a timing model its cell.
LEF_CHECK = grep -q '^MACRO $(DESIGN)$$$$' $$@ && grep -q 'PIN VDD$$$$' $$@ && grep -q 'PIN VSS$$$$' $$@ \
  || { echo "$$@: no macro $(DESIGN) with VDD and VSS"; exit 1; }
LIB_CHECK = grep -Eq '^ *cell *\( *"?$(DESIGN)"? *\)' $$@ \
  || { echo "$$@: no cell $(DESIGN)"; exit 1; }

# view NAME, FILE, INPUTS, ENVIRONMENT, CHECK: one session of the router's
# timer on the routed database
define handoff_view
$(HANDOFF_WORK)/$(1)/inputs.sha: FORCE | handoff-block
	$$(call stamp,$(HANDOFF_INPUT)/$(DESIGN).odb $(3) $(HANDOFF_SCRIPTS) $(FLOW_SETTINGS),$(1) $(4))

$(HANDOFF_DIR)/$(2): private PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/$(2): $(HANDOFF_WORK)/$(1)/inputs.sha
	@rm -f $$@
	$(4) HANDOFF_OUT=$$@ STAGE_INPUT=$(HANDOFF_INPUT)/$(DESIGN).odb STAGE_DIR=$(HANDOFF_WORK)/$(1) \
	  $$(PNR_RUN) -log $(HANDOFF_WORK)/$(1)/handoff.log flow/handoff.tcl > /dev/null \
	  || { tail -3 $(HANDOFF_WORK)/$(1)/handoff.log; exit 1; }
	$(5)
endef
$(eval $(call handoff_view,lef,$(DESIGN).lef,,HANDOFF_VIEW=lef,$(LEF_CHECK)))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_view,$(corner)_$(mode),$(DESIGN)_$(corner)_$(mode).lib, \
    $(HANDOFF_INPUT)/$(DESIGN).spef $(call mode_sdc,$(mode)), \
    HANDOFF_VIEW=model HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) HANDOFF_SDC=$(call mode_sdc,$(mode)) \
    HANDOFF_SPEF=$(HANDOFF_INPUT)/$(DESIGN).spef,$(LIB_CHECK)))))

# each model session also lists the mean clock arrivals it was written with
$(HANDOFF_DIR)/$(DESIGN)_insertion.tsv: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(DESIGN)_$(model).lib)
	@head -1 $(HANDOFF_WORK)/$(firstword $(HANDOFF_MODELS))/insertion.tsv > $@.new
	@for model in $(HANDOFF_MODELS); do tail -n +2 $(HANDOFF_WORK)/$$model/insertion.tsv >> $@.new; done
	@mv $@.new $@

# scan chains as the routed netlist stitches them, for the tester
$(HANDOFF_DIR)/$(DESIGN)_scan_chains.tsv: $(HANDOFF_DIR)/$(DESIGN).v checks/scan_chains.py
	@$(CHECK_PYTHON) checks/scan_chains.py --netlist $< --top $(DESIGN) --out $@

# what was delivered, from which run
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	@{ echo "run $(LAYOUT_RUN), layout commit $(LAYOUT_COMMIT), views of checkout $$(git describe --always --dirty)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.new
	@mv $@.new $@
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# read-backs
# The abstract and the layout, by KLayout: outline, pins and their layers,
# obstructions and the keep-out. The netlist's ports must be the pins.
handoff-check: handoff-check-layout $(foreach model,$(HANDOFF_MODELS),handoff-check-$(model))

handoff-check-layout: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v
	@$(CHECK_PYTHON_KLAYOUT) checks/handoff_layout.py --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --gds $(HANDOFF_DIR)/$(DESIGN).gds --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --keepout-um $(KEEPOUT_SIZE) --margin-um $(CORE_MARGIN) \
	  --supplies VDD VSS --supply-layer $(TOP_LAYER) --markers $(HANDOFF_MARKERS)

# The layout keeps the keep-out's placement blockage as a marker shape.
HANDOFF_MARKERS = 31/0

CHECK_PYTHON_KLAYOUT = PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE)

# Port timing through each model against the flat timing of the netlist and
# SPEF, in OpenSTA. The tolerance is derived in the integration notes.
HANDOFF_TOLERANCE_PS = 2
HANDOFF_DRIVEN_TOLERANCE_PS = 5
HANDOFF_CAP_TOLERANCE_FF = 0.05
HANDOFF_TIMER = sta -no_init -no_splash -exit -threads 1
HANDOFF_DRIVER = BUFx2_ASAP7_75t_R
HANDOFF_PHYSICAL = ^(FILLER|TAPCELL|DECAP)
handoff_libs = $(if $(filter SS,$(1)),$(SS_CELL_LIBS),$(if $(filter FF,$(1)),$(FF_CELL_LIBS),$(TT_CELL_LIBS)))
handoff_driver_lib = $(filter %/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz,$(call handoff_libs,$(1)))

define handoff_readback
handoff-check-$(1)_$(2): $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(1).spef $(HANDOFF_DIR)/$(2).sdc $(HANDOFF_DIR)/$(DESIGN)_insertion.tsv
	@mkdir -p $(HANDOFF_WORK)/check
	@rm -f $(HANDOFF_WORK)/check/$(1)_$(2).*.tsv
	@$(CHECK_PYTHON) checks/handoff_timing.py sdc --sdc $(HANDOFF_DIR)/$(2).sdc \
	  --flat $(HANDOFF_WORK)/check/$(1)_$(2).flat.sdc --model $(HANDOFF_WORK)/check/$(1)_$(2).model.sdc
	@$(CHECK_PYTHON) checks/handoff_timing.py wrapper --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --wrapper-top $(DESIGN)_model_top --out $(HANDOFF_WORK)/check/$(1)_$(2).wrapper.v
	@READBACK_LIBS="$(call handoff_libs,$(1)) $(MACRO_LIBS)" READBACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  READBACK_TOP=$(DESIGN) READBACK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(1).spef \
	  READBACK_SDC=$(HANDOFF_WORK)/check/$(1)_$(2).flat.sdc READBACK_DRIVER=$(HANDOFF_DRIVER) \
	  READBACK_PHYSICAL='$(HANDOFF_PHYSICAL)' READBACK_OUT=$(HANDOFF_WORK)/check/$(1)_$(2).flat.tsv \
	  timeout $(CHECK_TIMEOUT) $(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_WORK)/check/$(1)_$(2).flat.log 2>&1 \
	  || { grep -E '^Error|^readback' $(HANDOFF_WORK)/check/$(1)_$(2).flat.log | tail -3; \
	       echo "handoff_timing: FAIL $(1) $(2), the flat timing stopped"; exit 1; }
	@READBACK_LIBS="$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(call handoff_driver_lib,$(1))" \
	  READBACK_NETLIST=$(HANDOFF_WORK)/check/$(1)_$(2).wrapper.v READBACK_TOP=$(DESIGN)_model_top READBACK_SPEF= \
	  READBACK_SDC=$(HANDOFF_WORK)/check/$(1)_$(2).model.sdc READBACK_DRIVER=$(HANDOFF_DRIVER) \
	  READBACK_PHYSICAL='$(HANDOFF_PHYSICAL)' READBACK_OUT=$(HANDOFF_WORK)/check/$(1)_$(2).model.tsv \
	  timeout $(CHECK_TIMEOUT) $(HANDOFF_TIMER) checks/handoff_timing.tcl > $(HANDOFF_WORK)/check/$(1)_$(2).model.log 2>&1 \
	  || { grep -E '^Error|^readback' $(HANDOFF_WORK)/check/$(1)_$(2).model.log | tail -3; \
	       echo "handoff_timing: FAIL $(1) $(2), the model timing stopped"; exit 1; }
	@$(CHECK_PYTHON) checks/handoff_timing.py compare --corner $(1) --mode $(2) --sdc $(HANDOFF_DIR)/$(2).sdc \
	  --flat $(HANDOFF_WORK)/check/$(1)_$(2).flat.tsv --model $(HANDOFF_WORK)/check/$(1)_$(2).model.tsv \
	  --flat-clocks $(HANDOFF_WORK)/check/$(1)_$(2).flat.tsv.clocks --liberty $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib \
	  --insertion $(HANDOFF_DIR)/$(DESIGN)_insertion.tsv \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --driven-tolerance-ps $(HANDOFF_DRIVEN_TOLERANCE_PS) \
	  --cap-tolerance-ff $(HANDOFF_CAP_TOLERANCE_FF)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_readback,$(corner),$(mode)))))
.PHONY: $(foreach model,$(HANDOFF_MODELS),handoff-check-$(model))

# offset table of the documents
# The clock check writes the table from the routed and extracted layout. It
# is copied into the documents only when the check passes, without its own
# title, with a line that names its generator and the run.
OFFSET_DOC = doc/offsets.rst

doc-offsets: check-clock
	@head -1 $(OFFSET_TABLE) | grep -qx 'Scheduled clock offsets' \
	  || { echo "doc-offsets: $(OFFSET_TABLE) is not the offset table"; exit 1; }
	@{ echo "This part is written by \`\`checks/offset_table.py\`\` through \`\`make doc-offsets\`\` from the routed"; \
	  echo "and extracted layout of run $(LAYOUT_RUN), commit $(LAYOUT_COMMIT)."; echo; \
	  tail -n +4 $(OFFSET_TABLE); } > $(OFFSET_DOC).new
	@mv $(OFFSET_DOC).new $(OFFSET_DOC)
	@echo "doc-offsets: $(OFFSET_DOC) written from $(OFFSET_TABLE)"
