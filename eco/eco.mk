# functional ECO 1 on the routed block of release 1.3
# The patches are applied to a copy of the sources in the ECO's own build
# folder; rtl/, tb/, model/ and tests/ stay as released.
ECO = eco1
ECO_BUILD = build/$(DESIGN)-$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests

ECO_RTL = $(ECO_SRC)/rtl/ntc_pkg.sv $(filter-out $(ECO_SRC)/rtl/ntc_pkg.sv,$(addprefix $(ECO_SRC)/,$(RTL_SOURCES:rtl/%=rtl/%)))
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SYNTH_SOURCES="$(ECO_RTL)"

.PHONY: eco-sources eco-synth eco-area eco-equiv eco-patch eco-fix eco-final eco-gds eco-chains eco-checks eco-route-check eco-picture eco-handoff eco-doc-offsets signoff-base signoff-eco1

# patched sources, with the cases that the patched generator writes
$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) eco/eco.mk $(shell find $(ECO_COPIED) -type f -not -name '*.pyc') FORCE
	$(call stamp,$(ECO_PATCHES) eco/eco.mk $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort),)

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@touch $@

eco-sources: $(ECO_SRC)/done

eco-synth: eco-sources
	$(ECO_SUBMAKE) synth

eco-area: eco-sources
	$(ECO_SUBMAKE) area

-include eco/tests.mk

# the ECO's netlist against the patched RTL
ECO_EQUIV_NETLIST ?= $(ECO_BUILD)/final/$(DESIGN).v
eco-equiv: eco-synth
	$(ECO_SUBMAKE) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) equiv

# layout: the patch on the routed block of the release, rebuilt by the base flow
ifeq ($(BUILD),build/$(DESIGN))
ECO_START = $(BUILD)/final/$(DESIGN).odb
ECO_PREFIX = $(ECO)_
ECO_CONE = $(ECO_BUILD)/cone/cone.tcl
ECO_SETTINGS = $(FLOW_SETTINGS) eco/eco.mk
ECO_CREATED = $(ECO_BUILD)/patch/created.txt
# the patch's paths are repaired further than the release's worst path, so
# that they do not set the block's slack
ECO_PATCH_SETUP_MARGIN = 30
# sinks that a clock leaf may take beyond the largest leaf of its gate
ECO_LEAF_EXTRA = 2
export ECO_PREFIX ECO_CONE ECO_CREATED ECO_PATCH_SETUP_MARGIN ECO_LEAF_EXTRA

$(ECO_BUILD)/cone/inputs.sha: $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v eco/cone.py eco/registers.txt FORCE
	$(call stamp,$(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v eco/cone.py eco/registers.txt,)

$(ECO_BUILD)/synth/$(DESIGN).v: eco-synth ;

$(ECO_CONE): $(ECO_BUILD)/cone/inputs.sha
	python3 eco/cone.py --netlist $(ECO_BUILD)/synth/$(DESIGN).v --base $(BUILD)/synth/$(DESIGN).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --macros $(MACROS) --registers eco/registers.txt \
	  --tcl $@ --report $(@D)/cone.tsv

# ECO stages, each from the database of the one before
ECO_STAGES = patch fix final
patch_ECO_INPUT = $(ECO_START)
fix_ECO_INPUT = $(ECO_BUILD)/patch/$(DESIGN).odb
final_ECO_INPUT = $(ECO_BUILD)/fix/$(DESIGN).odb
patch_ECO_FILES = $(ECO_CONE)
fix_ECO_FILES = $(ECO_CREATED)
eco_script = $(if $(filter final,$(1)),flow/finish.tcl,eco/$(1).tcl)

define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha: $$($(1)_ECO_INPUT) $(call eco_script,$(1)) $$($(1)_ECO_FILES) $(PNR_SCRIPTS) $(SDC_FUNC) $(ECO_SETTINGS) FORCE
	$$(call stamp,$$($(1)_ECO_INPUT) $(call eco_script,$(1)) $$($(1)_ECO_FILES) $(PNR_SCRIPTS) $(SDC_FUNC) $(ECO_SETTINGS))

$(ECO_BUILD)/$(1)/$(DESIGN).odb: $(ECO_BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$$($(1)_ECO_INPUT) STAGE_DIR=$$(@D) $(PNR_RUN) -log $$(@D)/$(1).log $(call eco_script,$(1))

eco-$(1): $(ECO_BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

$(ECO_CREATED): $(ECO_BUILD)/patch/$(DESIGN).odb ;

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(ECO_BUILD)/final/$(DESIGN).def --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box $(MACROS) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

eco-gds: $(ECO_BUILD)/final/$(DESIGN).gds
endif

ifeq ($(BUILD),build/$(DESIGN))
# Scan chains of the ECO's layout, traced from port to port. The report
# stands where the scan check of the ECO's build looks for the stitch
# stage's.
export ECO_BASE_CHAINS = $(BUILD)/scan_stitch/chains.rpt
$(ECO_BUILD)/scan_stitch/chains.rpt: $(ECO_BUILD)/final/$(DESIGN).odb eco/chains.tcl $(ECO_BASE_CHAINS)
	@mkdir -p $(@D)
	STAGE_INPUT=$< STAGE_DIR=$(@D) $(PNR_RUN) -log $(@D)/chains.log eco/chains.tcl

eco-chains: $(ECO_BUILD)/scan_stitch/chains.rpt

# sign-off of release 1.4's block (ECO 1), then the project's checks on its
# layout; release 1.3's block stays under signoff-base, and make signoff
# signs off ECO 2's block (eco/eco2/eco2.mk)
signoff-eco1: eco-gds eco-chains
	signoff run signoff/$(DESIGN)-$(ECO).toml $(SIGNOFF_ARGS)
	$(MAKE) -k eco-checks

signoff-base: gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)
	$(MAKE) -k checks

# the ECO's routed layout for the CI, as ci-route judges the base's
eco-route-check: $(ECO_BUILD)/fix/$(DESIGN).odb
	python3 flow/route_check.py --figures $(ECO_BUILD)/fix/route.tsv \
	  --pending signoff/pending --design $(DESIGN)-$(ECO)

eco-checks: eco-chains
	$(ECO_SUBMAKE) -k CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=build/signoff/$(DESIGN)-$(ECO)/parasitics \
	  XCHECK_SOURCES="$(ECO_RTL)" checks
endif

ifeq ($(BUILD),build/$(DESIGN))
# picture of the ECO's layout with the patch's cells marked
$(ECO_BUILD)/final/$(DESIGN).png: $(ECO_BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/fix/created.txt flow/picture.py
	$(PICTURE) $(ECO_BUILD)/final/$(DESIGN).def --mark $(ECO_BUILD)/fix/created.txt --mark-label "ECO 1 cells" \
	  --out $@ > $(@D)/picture.log 2>&1

eco-picture: $(ECO_BUILD)/final/$(DESIGN).png

$(ECO_BUILD)/fix/created.txt: $(ECO_BUILD)/fix/$(DESIGN).odb ;

# hand-off views of the ECO's layout and their read-backs, named in the
# manifest by the run and commit of the release layout
ECO_LAYOUT_RUN ?= final-08
ECO_LAYOUT_COMMIT ?= 0661077
eco-handoff: eco-gds
	$(MAKE) --no-print-directory HANDOFF_INPUT=$(ECO_BUILD)/final HANDOFF_DIR=$(ECO_BUILD)/handoff \
	  LAYOUT_RUN=$(ECO_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO_LAYOUT_COMMIT) handoff

# the offset table of the ECO's layout, for doc/offsets.rst
eco-doc-offsets: eco-chains
	$(ECO_SUBMAKE) CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=build/signoff/$(DESIGN)-$(ECO)/parasitics \
	  LAYOUT_RUN=$(ECO_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO_LAYOUT_COMMIT) doc-offsets
endif
