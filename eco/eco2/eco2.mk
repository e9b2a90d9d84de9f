# functional ECO 2 on the routed block of release 1.4 (functional ECO 1 on
# release 1.3). Its patches are applied after ECO 1's, to a copy of ECO 1's
# patched sources in ECO 2's own build folder; ECO 1's files and folders
# stay as they are.
ECO2 = eco2
ECO2_BUILD = build/$(DESIGN)-$(ECO2)
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))

ECO2_RTL = $(ECO2_SRC)/rtl/ntc_pkg.sv $(filter-out $(ECO2_SRC)/rtl/ntc_pkg.sv,$(addprefix $(ECO2_SRC)/,$(RTL_SOURCES:rtl/%=rtl/%)))
ECO2_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) SYNTH_SOURCES="$(ECO2_RTL)"

.PHONY: eco2-sources eco2-synth eco2-area eco2-equiv eco2-cone eco2-cone-copy eco2-patch eco2-fix eco2-final eco2-gds eco2-chains eco2-route-check
.PHONY: eco2-checks eco2-picture eco2-handoff eco2-doc-offsets

# ECO 1's patched sources, then ECO 2's patches, with every case written again
# by the patched generator
$(ECO2_SRC)/inputs.sha: $(ECO2_PATCHES) eco/eco2/eco2.mk $(ECO_SRC)/inputs.sha FORCE
	$(call stamp,$(ECO2_PATCHES) eco/eco2/eco2.mk $(ECO_SRC)/inputs.sha,)

$(ECO2_SRC)/done: $(ECO2_SRC)/inputs.sha $(ECO_SRC)/done
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO2_SRC)/
	@rm -rf $(ECO2_SRC)/tests/cases/*/ $(ECO2_SRC)/model/__pycache__
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; done
	@cd $(ECO2_SRC) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@touch $@

eco2-sources: $(ECO2_SRC)/done

eco2-synth: eco2-sources
	$(ECO2_SUBMAKE) synth

eco2-area: eco2-sources
	$(ECO2_SUBMAKE) area

-include eco/eco2/tests.mk

# ECO 2's netlist against its patched RTL
ECO2_EQUIV_NETLIST ?= $(ECO2_BUILD)/final/$(DESIGN).v
eco2-equiv: eco2-synth
	$(ECO2_SUBMAKE) EQUIV_NETLIST=$(ECO2_EQUIV_NETLIST) equiv

# layout: ECO 2 on the routed block of release 1.4, which make rebuilds from
# release 1.3's base flow and ECO 1's unchanged stages
ifeq ($(BUILD),build/$(DESIGN))
ECO2_START = $(ECO_BUILD)/final/$(DESIGN).odb
ECO2_PREFIX = $(ECO2)_
ECO2_CONE = $(ECO2_BUILD)/cone/cone.tcl
ECO2_SETTINGS = $(FLOW_SETTINGS) eco/eco2/eco2.mk

# the cone: the module of new logic synthesized on its own, then mapped onto
# the nets of the routed block
ECO2_CONE_SYNTH = $(ECO2_BUILD)/cone/synth
ECO2_CONE_INPUTS = eco/eco2/cone.sv eco/eco2/cone.sdc tools/synth.tcl $(FLOW_SETTINGS)
$(ECO2_CONE_SYNTH)/inputs.sha: $(ECO2_CONE_INPUTS) FORCE
	$(call stamp,$(ECO2_CONE_INPUTS),)

$(ECO2_CONE_SYNTH)/ntc_eco2_cone.v: $(ECO2_CONE_SYNTH)/inputs.sha
	DESIGN=ntc_eco2_cone SDC_FUNC=eco/eco2/cone.sdc SYNTH_SOURCES=eco/eco2/cone.sv SYNTH_OUT=$(@D) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }

$(ECO2_BUILD)/cone/inputs.sha: $(ECO2_CONE_SYNTH)/ntc_eco2_cone.v eco/eco2/nets.tsv eco/eco2/cone.py FORCE
	$(call stamp,$(ECO2_CONE_SYNTH)/ntc_eco2_cone.v eco/eco2/nets.tsv eco/eco2/cone.py,)

$(ECO2_CONE): $(ECO2_BUILD)/cone/inputs.sha
	python3 eco/eco2/cone.py --netlist $(ECO2_CONE_SYNTH)/ntc_eco2_cone.v --nets eco/eco2/nets.tsv \
	  --lef $(CELL_LEFS) --tcl $@ --report $(@D)/cone.tsv

eco2-cone: $(ECO2_CONE)

# for comparison only: the cones of the same registers copied from the
# synthesis of the patched RTL, as ECO 1 built its cones (doc/eco.rst)
$(ECO2_BUILD)/cone-copy/cone.tsv: $(ECO2_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/synth/$(DESIGN).v eco/cone.py eco/eco2/registers.txt
	@mkdir -p $(@D)
	python3 eco/cone.py --netlist $(ECO2_BUILD)/synth/$(DESIGN).v --base $(ECO_BUILD)/synth/$(DESIGN).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --macros $(MACROS) --registers eco/eco2/registers.txt \
	  --tcl $(@D)/cone.tcl --report $@

$(ECO2_BUILD)/synth/$(DESIGN).v: eco2-synth ;

eco2-cone-copy: $(ECO2_BUILD)/cone-copy/cone.tsv

# ECO 2's stages, each from the database of the one before: the patch of its
# own, then ECO 1's fix stage and the base flow's finish, run on ECO 2's cells
ECO2_STAGES = patch fix final
ECO2_CREATED = $(ECO2_BUILD)/patch/created.txt
# the buffer of a tapped input
ECO2_TAP_CELL = BUFx2_ASAP7_75t_R
ECO2_ENV = ECO_PREFIX=$(ECO2_PREFIX) ECO_CONE=$(ECO2_CONE) ECO_CREATED=$(ECO2_CREATED) ECO_TAP_CELL=$(ECO2_TAP_CELL) \
  ECO_PATCH_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN)
patch_ECO2_INPUT = $(ECO2_START)
fix_ECO2_INPUT = $(ECO2_BUILD)/patch/$(DESIGN).odb
final_ECO2_INPUT = $(ECO2_BUILD)/fix/$(DESIGN).odb
patch_ECO2_FILES = $(ECO2_CONE)
fix_ECO2_FILES = $(ECO2_CREATED)
eco2_script = $(if $(filter final,$(1)),flow/finish.tcl,$(if $(filter patch,$(1)),eco/eco2/patch.tcl,eco/$(1).tcl))

define eco2_stage
$(ECO2_BUILD)/$(1)/inputs.sha: $$($(1)_ECO2_INPUT) $(call eco2_script,$(1)) $$($(1)_ECO2_FILES) $(PNR_SCRIPTS) $(SDC_FUNC) $(ECO2_SETTINGS) FORCE
	$$(call stamp,$$($(1)_ECO2_INPUT) $(call eco2_script,$(1)) $$($(1)_ECO2_FILES) $(PNR_SCRIPTS) $(SDC_FUNC) $(ECO2_SETTINGS))

$(ECO2_BUILD)/$(1)/$(DESIGN).odb: $(ECO2_BUILD)/$(1)/inputs.sha
	$(ECO2_ENV) STAGE_INPUT=$$($(1)_ECO2_INPUT) STAGE_DIR=$$(@D) $(PNR_RUN) -log $$(@D)/$(1).log $(call eco2_script,$(1))

eco2-$(1): $(ECO2_BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(ECO2_STAGES),$(eval $(call eco2_stage,$(stage))))

$(ECO2_CREATED): $(ECO2_BUILD)/patch/$(DESIGN).odb ;

$(ECO2_BUILD)/final/$(DESIGN).gds: $(ECO2_BUILD)/final/$(DESIGN).odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(ECO2_BUILD)/final/$(DESIGN).def --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box $(MACROS) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

eco2-gds: $(ECO2_BUILD)/final/$(DESIGN).gds

# scan chains of ECO 2's layout, traced from port to port by ECO 1's script
$(ECO2_BUILD)/scan_stitch/chains.rpt: $(ECO2_BUILD)/final/$(DESIGN).odb eco/chains.tcl $(ECO_BASE_CHAINS)
	@mkdir -p $(@D)
	STAGE_INPUT=$< STAGE_DIR=$(@D) $(PNR_RUN) -log $(@D)/chains.log eco/chains.tcl

eco2-chains: $(ECO2_BUILD)/scan_stitch/chains.rpt

# ECO 2's routed layout for the CI, as ci-route judges the base's, and the
# removed cells of the [frozen] table against the patch report
eco2-route-check: $(ECO2_BUILD)/fix/$(DESIGN).odb
	python3 flow/route_check.py --figures $(ECO2_BUILD)/fix/route.tsv \
	  --pending signoff/pending --design $(DESIGN)-$(ECO2)
	python3 eco/eco2/frozen_except.py $(ECO2_BUILD)/patch/patch.rpt signoff/$(DESIGN)-$(ECO2).toml \
	  --allowed $(ECO_BUILD)/fix/created.txt --check
endif

ifeq ($(BUILD),build/$(DESIGN))
# sign-off of the delivered block (ECO 2), then the project's checks on its
# layout; the patched sources and their synthesis, which sign-off reads, are
# made first, since ECO 2's layout stages do not need them. Release 1.4's
# block stays under signoff-eco1, release 1.3's under signoff-base.
signoff: eco2-synth eco2-gds eco2-chains
	signoff run signoff/$(DESIGN)-$(ECO2).toml $(SIGNOFF_ARGS)
	$(MAKE) -k eco2-checks

eco2-checks: eco2-chains
	$(ECO2_SUBMAKE) -k CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=build/signoff/$(DESIGN)-$(ECO2)/parasitics \
	  XCHECK_SOURCES="$(ECO2_RTL)" checks

# picture of ECO 2's layout with ECO 1's and ECO 2's cells marked apart
$(ECO2_BUILD)/final/$(DESIGN).png: $(ECO2_BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/fix/created.txt $(ECO2_BUILD)/fix/created.txt eco/eco2/picture.py
	$(PYTHON_EXE) eco/eco2/picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --keepout $(KEEPOUT_SIZE) --margin $(CORE_MARGIN) \
	  --def $(ECO2_BUILD)/final/$(DESIGN).def --mark $(ECO_BUILD)/fix/created.txt --mark-label "ECO 1 cells" \
	  --mark $(ECO2_BUILD)/fix/created.txt --mark-label "ECO 2 cells" --out $@ > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

eco2-picture: $(ECO2_BUILD)/final/$(DESIGN).png

$(ECO2_BUILD)/fix/created.txt: $(ECO2_BUILD)/fix/$(DESIGN).odb ;

# hand-off views of ECO 2's layout and their read-backs, named in the
# manifest by the run and commit of the release layout
ECO2_LAYOUT_RUN ?= final-09
ECO2_LAYOUT_COMMIT ?= af0e9be
eco2-handoff: eco2-gds
	$(MAKE) --no-print-directory HANDOFF_INPUT=$(ECO2_BUILD)/final HANDOFF_DIR=$(ECO2_BUILD)/handoff \
	  LAYOUT_RUN=$(ECO2_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO2_LAYOUT_COMMIT) handoff

# the offset table of ECO 2's layout, for doc/offsets.rst
eco2-doc-offsets: eco2-chains
	$(ECO2_SUBMAKE) CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=build/signoff/$(DESIGN)-$(ECO2)/parasitics \
	  LAYOUT_RUN=$(ECO2_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO2_LAYOUT_COMMIT) doc-offsets
endif
