# functional ECO 3 on the routed block of release 2.0, made in metal from the
# spare cells; the patches go to a copy of the sources in ECO 3's own build
# folder, and rtl/, tb/, model/ and tests/ stay as released
ECO3 = eco3
ECO3_BUILD = build/$(DESIGN)-$(ECO3)
ECO3_SRC = $(ECO3_BUILD)/src
ECO3_PATCHES = $(sort $(wildcard eco/eco3/*.patch))
ECO3_COPIED = rtl tb model tests

ECO3_RTL = $(ECO3_SRC)/rtl/ntc_pkg.sv $(filter-out $(ECO3_SRC)/rtl/ntc_pkg.sv,$(addprefix $(ECO3_SRC)/,$(RTL_SOURCES)))
ECO3_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_BUILD) SYNTH_SOURCES="$(ECO3_RTL)"

.PHONY: eco3-sources eco3-synth eco3-area eco3-equiv

# patched sources, with every case written again by the patched generator
$(ECO3_SRC)/inputs.sha: $(ECO3_PATCHES) eco/eco3/eco3.mk $(shell find $(ECO3_COPIED) -type f -not -name '*.pyc') FORCE
	$(call stamp,$(ECO3_PATCHES) eco/eco3/eco3.mk $(shell find $(ECO3_COPIED) -type f -not -name '*.pyc' | sort),)

$(ECO3_SRC)/done: $(ECO3_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO3_SRC)/,$(ECO3_COPIED))
	@cp -r $(ECO3_COPIED) $(ECO3_SRC)/
	@rm -rf $(ECO3_SRC)/model/__pycache__
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; done
	@cd $(ECO3_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@touch $@

eco3-sources: $(ECO3_SRC)/done

# The reference of sign-off's comparisons, which pairs registers by name: the
# synthesized netlist with ECO 3's registers named after the spare flip-flops
# that hold them in the layout.
ECO3_SYNTH = $(ECO3_BUILD)/synth/$(DESIGN).v
ECO3_NAMED = $(ECO3_BUILD)/synth/$(DESIGN).named.v

eco3-synth: eco3-sources
	$(ECO3_SUBMAKE) synth
	$(MAKE) --no-print-directory $(ECO3_NAMED)

$(ECO3_NAMED): $(ECO3_SYNTH) eco/eco3/spares.tsv eco/eco3/name_registers.py
	python3 eco/eco3/name_registers.py --spares eco/eco3/spares.tsv --netlist $(ECO3_SYNTH) --out $@

eco3-area: eco3-sources
	$(ECO3_SUBMAKE) area

-include eco/eco3/tests.mk

# ECO 3's netlist against its patched RTL, run in the base build, whose
# synthesis the rewired netlist comes from. It does not decide within its
# budget (the ECO plan, section Results of ECO 3), so neither make signoff nor
# CI runs it.
ECO3_EQUIV_NETLIST ?= $(ECO3_BUILD)/final/$(DESIGN).v
eco3-equiv: eco3-sources
	$(MAKE) --no-print-directory equiv-eco3

# layout: ECO 3 on the routed block of release 2.0, which the base flow
# rebuilds; the base DEF is the start, and only the listed spares, the nets
# on their pins and the moved pins change
ifeq ($(BUILD),build/$(DESIGN))
ECO3_START_DEF = $(BUILD)/final/$(DESIGN).def
ECO3_SPARES = eco/eco3/spares.tsv
ECO3_SETTINGS = $(FLOW_SETTINGS) eco/eco3/eco3.mk
export ECO3_START_DEF ECO3_SPARES

.PHONY: eco3-route eco3-final eco3-gds
$(ECO3_START_DEF): $(BUILD)/final/$(DESIGN).odb ;
ECO3_ROUTE_DIR = $(ECO3_BUILD)/route
export ECO3_ROUTE_DIR

$(ECO3_BUILD)/route/inputs.sha: $(ECO3_START_DEF) $(ECO3_SPARES) eco/eco3/route.tcl eco/eco3/splice.py $(ECO3_SETTINGS) FORCE
	$(call stamp,$(ECO3_START_DEF) $(ECO3_SPARES) eco/eco3/route.tcl eco/eco3/splice.py $(ECO3_SETTINGS))

$(ECO3_BUILD)/route/$(DESIGN).def: $(ECO3_BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) $(PNR_RUN) -log $(@D)/route.log eco/eco3/route.tcl
	python3 eco/eco3/splice.py --base $(ECO3_START_DEF) --routed $(@D)/scratch.def --nets $(@D)/nets.txt \
	  --out $@ --report $(@D)/wires.tsv

eco3-route: $(ECO3_BUILD)/route/$(DESIGN).def

# the spliced layout read back, checked, extracted and timed as the base
# flow's last stages do
$(ECO3_BUILD)/final/inputs.sha: $(ECO3_BUILD)/route/$(DESIGN).def eco/eco3/read_def.tcl eco/eco3/final.tcl flow/route_figures.tcl \
  $(PNR_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(ECO3_SETTINGS) FORCE
	$(call stamp,$(ECO3_BUILD)/route/$(DESIGN).def eco/eco3/read_def.tcl eco/eco3/final.tcl flow/route_figures.tcl \
	  $(PNR_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(ECO3_SETTINGS))

$(ECO3_BUILD)/final/$(DESIGN).odb: $(ECO3_BUILD)/final/inputs.sha
	STAGE_INPUT=$(ECO3_BUILD)/route/$(DESIGN).def STAGE_DIR=$(ECO3_BUILD)/route $(PNR_RUN) -log $(ECO3_BUILD)/route/read_def.log eco/eco3/read_def.tcl
	STAGE_INPUT=$(ECO3_BUILD)/route/$(DESIGN).odb STAGE_DIR=$(@D) $(PNR_RUN) -log $(@D)/final.log eco/eco3/final.tcl

eco3-final: $(ECO3_BUILD)/final/$(DESIGN).odb

$(ECO3_BUILD)/final/$(DESIGN).gds: $(ECO3_BUILD)/final/$(DESIGN).odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(ECO3_BUILD)/final/$(DESIGN).def --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box $(MACROS) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

eco3-gds: $(ECO3_BUILD)/final/$(DESIGN).gds

# ECO 3's routed layout for the CI, as ci-route judges the base's, and the
# rerouted nets against the list of used spares
eco3-route-check: $(ECO3_BUILD)/final/$(DESIGN).odb
	python3 flow/route_check.py --figures $(ECO3_BUILD)/final/route.tsv \
	  --pending signoff/pending --design $(DESIGN)-$(ECO3)

# sign-off of the delivered block (release 2.1), then the project's checks on
# its layout; sign-off's equiv proves the netlist against the patched RTL's
# synthesis. Release 2.0's layout stays under signoff-base.
.PHONY: signoff eco3-checks eco3-picture eco3-handoff eco3-doc-offsets
signoff: eco3-synth eco3-gds
	signoff run signoff/$(DESIGN)-$(ECO3).toml $(SIGNOFF_ARGS)
	$(MAKE) -k eco3-checks

# the chains are release 2.0's, which ECO 3 does not touch
ECO3_PARASITICS ?= build/signoff/$(DESIGN)-$(ECO3)/parasitics
ECO3_CHECKS = $(ECO3_SUBMAKE) CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=$(ECO3_PARASITICS) \
  SCAN_CHAIN_LIST=$(abspath $(BUILD)/checks/scan/scan_chains.tsv) SPARE_USED=$(ECO3_SPARES) XCHECK_SOURCES="$(ECO3_RTL)"
eco3-checks: eco3-sources $(BUILD)/checks/scan/scan_chains.tsv
	$(ECO3_CHECKS) -k checks

# picture of ECO 3's layout with the used spares marked apart from the unused
$(ECO3_BUILD)/final/$(DESIGN).png: $(ECO3_BUILD)/final/$(DESIGN).odb eco/eco3/picture.py $(ECO3_SPARES)
	awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $(@D)/$(DESIGN).def | grep -vxF -f <(cut -f1 $(ECO3_SPARES)) > $(@D)/unused_spares.txt
	cut -f1 $(ECO3_SPARES) | grep '^spare_' | sort -u > $(@D)/used_spares.txt
	@test -s $(@D)/unused_spares.txt && test -s $(@D)/used_spares.txt || { echo "picture: no spare cell to mark"; exit 1; }
	$(PYTHON_EXE) eco/eco3/picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --keepout $(KEEPOUT_SIZE) --margin $(CORE_MARGIN) \
	  --def $(@D)/$(DESIGN).def --mark $(@D)/unused_spares.txt --mark-label "unused spare cells" \
	  --mark $(@D)/used_spares.txt --mark-label "spare cells used by ECO 3" --out $@ > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

eco3-picture: $(ECO3_BUILD)/final/$(DESIGN).png

# hand-off views of ECO 3's layout and their read-backs, named in the
# manifest by the run and commit of the release layout
ECO3_LAYOUT_RUN ?= final-13
ECO3_LAYOUT_COMMIT ?= 2fdd3fc
eco3-handoff: eco3-gds
	$(MAKE) --no-print-directory HANDOFF_INPUT=$(ECO3_BUILD)/final HANDOFF_DIR=$(ECO3_BUILD)/handoff \
	  LAYOUT_RUN=$(ECO3_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO3_LAYOUT_COMMIT) handoff

# the offset table of ECO 3's layout, for doc/offsets.rst
eco3-doc-offsets: eco3-sources
	$(ECO3_SUBMAKE) CLOCK_OFFSETS=$(BUILD)/cts/offsets.tsv PARASITICS_DIR=$(ECO3_PARASITICS) \
	  LAYOUT_RUN=$(ECO3_LAYOUT_RUN) LAYOUT_COMMIT=$(ECO3_LAYOUT_COMMIT) doc-offsets
endif
