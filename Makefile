include flow/config.mk
include tools/tools.mk

BUILD = build/$(DESIGN)
PYTHON_EXE ?= /opt/eda/bin/python3
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

RTL_SOURCES = rtl/ntc_pkg.sv $(filter-out rtl/ntc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SOURCES ?= $(RTL_SOURCES)

# A trial build at another memory depth takes LAGS on the command line and
# synthesizes a copy of the package with that value.
ifneq ($(LAGS),)
LAGS_PACKAGE = $(BUILD)/synth/ntc_pkg.sv
SYNTH_INPUTS = $(LAGS_PACKAGE) $(filter-out rtl/ntc_pkg.sv,$(SYNTH_SOURCES))
else
SYNTH_INPUTS = $(SYNTH_SOURCES)
endif

export DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS SITE
export SDC_FUNC SDC_SHIFT SDC_INCLUDE_DIR
export SYNTH_THREADS SYNTH_EFFORT SYNTH_GOAL DONT_USE
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_SIZE MACRO_HALO_X MACRO_HALO_Y PAIR_CHANNEL TAP_DISTANCE
export PIN_HOR_LAYERS PIN_VER_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_LAYER
export PDN_RAIL_PITCH PDN_STRAP_PITCH PDN_LINK_PITCH PDN_MESH_WIDTH PDN_MESH_PITCH PDN_BAR_PITCH PDN_MACRO_PITCH PDN_MACRO_OFFSET
export PNR_THREADS PLACE_DENSITY SCAN_CHAINS SCAN_CORE_CHAINS
export SPARE_GROUPS SPARE_COVER_GROUPS SPARE_MIX SPARE_TIELO SPARE_TIEHI SPARE_REACH_UM
export SS_CELL_LIBS FF_CELL_LIBS
export CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFER_DISTANCE
export CTS_DELAY_BUFFER CTS_DELAY_STEP_PS
export OFFSET_WINDOW_PS OFFSET_BUFFER CORE_CLOCK_MUX OFFSETS_TABLE OFFSETS_FILE
export CLOCK_PORTS CASE_PORTS PORT_BUFFER PORT_REACH_UM SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN VT_RECOVERY_MARGIN_PS OFFSET_TUNE_PS GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION FILL_CELLS

.PHONY: release-2.1-rtl offset-slacks offset-plan vt-mix pnr-script all synth area floorplan scan_swap pdn global_place scan_stitch spares place check ci-flow clean FORCE
.PHONY: hold-report cts offsets cts_repair global_route detailed_route eco final gds ci-route picture
all: place

# A stage's stamp holds the hash of its inputs and settings and is rewritten
# only when that changes, so make redoes a stage on content, not on time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SETTINGS = flow/config.mk tools/tools.mk

# synthesis
$(BUILD)/synth/ntc_pkg.sv: FORCE
	@mkdir -p $(@D)
	@sed -E 's/(parameter int LAGS = )[0-9]+;/\1$(LAGS);/' rtl/ntc_pkg.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) $(SDC_FUNC) tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SDC_FUNC) tools/synth.tcl $(FLOW_SETTINGS),$(SYNTH_INPUTS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	SYNTH_SOURCES="$(SYNTH_INPUTS)" SYNTH_OUT=$(@D) $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log
	cp $(SDC_FUNC) $(@D)/$(DESIGN).sdc

synth: $(BUILD)/synth/$(DESIGN).v

# area by unit and by function, from a synthesis that keeps the units apart
AREA_DIR = $(BUILD)/area
AREA_GROUPS = flow/area_groups.tsv

$(AREA_DIR)/inputs.sha: $(SYNTH_INPUTS) $(SDC_FUNC) tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SDC_FUNC) tools/synth.tcl $(FLOW_SETTINGS),$(SYNTH_INPUTS))

$(AREA_DIR)/$(DESIGN).v: $(AREA_DIR)/inputs.sha
	SYNTH_KEEP_HIERARCHY="$(AREA_KEEP_MODULES)" SYNTH_SOURCES="$(SYNTH_INPUTS)" SYNTH_OUT=$(@D) $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(AREA_DIR)/area.txt: $(AREA_DIR)/$(DESIGN).v flow/area_breakdown.py $(AREA_GROUPS)
	python3 flow/area_breakdown.py --netlist $(AREA_DIR)/$(DESIGN).flat.v --hierarchy $(AREA_DIR)/$(DESIGN).v \
	  --liberty $(CELL_LIBS) $(MACRO_LIBS) --groups $(AREA_GROUPS) --out $@

area: $(AREA_DIR)/area.txt

# place and route stages, each from the database of the one before
PNR_STAGES = floorplan scan_swap pdn global_place scan_stitch spares place \
             cts offsets cts_repair global_route detailed_route eco final
floorplan_INPUT = $(BUILD)/synth/$(DESIGN).v
scan_swap_INPUT = $(BUILD)/floorplan/$(DESIGN).odb
pdn_INPUT = $(BUILD)/scan_swap/$(DESIGN).odb
global_place_INPUT = $(BUILD)/pdn/$(DESIGN).odb
scan_stitch_INPUT = $(BUILD)/global_place/$(DESIGN).odb
spares_INPUT = $(BUILD)/scan_stitch/$(DESIGN).odb
spares_FILES = flow/spare_sites.py
place_INPUT = $(BUILD)/spares/$(DESIGN).odb
cts_INPUT = $(BUILD)/place/$(DESIGN).odb
offsets_INPUT = $(BUILD)/cts/$(DESIGN).odb
cts_repair_INPUT = $(BUILD)/offsets/$(DESIGN).odb
global_route_INPUT = $(BUILD)/cts_repair/$(DESIGN).odb
detailed_route_INPUT = $(BUILD)/global_route/$(DESIGN).odb
eco_INPUT = $(BUILD)/detailed_route/$(DESIGN).odb
eco_FILES = flow/route_figures.tcl $(OFFSETS_FILE)
final_INPUT = $(BUILD)/eco/$(DESIGN).odb
final_SCRIPT = flow/finish.tcl
PNR_SCRIPTS = flow/load.tcl
stage_script = $(or $($(1)_SCRIPT),flow/$(1).tcl)

# a stage whose script times both modes (read_modes in flow/load.tcl) also
# reads the shift constraints
stage_sdc = $(SDC_FUNC) $(if $(shell grep -lw read_modes $(call stage_script,$(1))),$(SDC_SHIFT))

# the offset stage lists its offsets beside the tree
OFFSETS_FILE = flow/clock_offsets.tcl
offsets_FILES = $(OFFSETS_FILE)
cts_FILES = $(OFFSETS_FILE)
OFFSETS_TABLE = $(BUILD)/cts/offsets.tsv

define pnr_stage
$(BUILD)/$(1)/inputs.sha: $$($(1)_INPUT) $(call stage_script,$(1)) $$($(1)_FILES) $(PNR_SCRIPTS) $(call stage_sdc,$(1)) $(FLOW_SETTINGS) FORCE
	$$(call stamp,$$($(1)_INPUT) $(call stage_script,$(1)) $$($(1)_FILES) $(PNR_SCRIPTS) $(call stage_sdc,$(1)) $(FLOW_SETTINGS))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$$($(1)_INPUT) STAGE_DIR=$$(@D) $(PNR_RUN) -log $$(@D)/$(1).log $(call stage_script,$(1))

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# pictures of the block: macros by group, keep-out and pin sides, no wiring
PICTURE = $(PYTHON_EXE) flow/picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --keepout $(KEEPOUT_SIZE) \
  --margin $(CORE_MARGIN) --def
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.py
	$(PICTURE) $(@D)/$(DESIGN).def --out $@ > $(@D)/picture.log 2>&1

place: $(BUILD)/place/$(DESIGN).png

# picture of the routed block, for the README, with the spare cells marked
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/picture.py
	awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $(@D)/$(DESIGN).def > $(@D)/spares.txt
	@test -s $(@D)/spares.txt || { echo "picture: no spare cell in $(@D)/$(DESIGN).def"; exit 1; }
	$(PICTURE) $(@D)/$(DESIGN).def --mark $(@D)/spares.txt --mark-label "spare cells" --out $@ > $(@D)/picture.log 2>&1

picture: $(BUILD)/final/$(DESIGN).png

# layout as GDS, from the routed DEF and the kit's cells, by KLayout's Python
GDS_RUN = $(PYTHON_EXE)
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --black-box $(MACROS) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

gds: $(BUILD)/final/$(DESIGN).gds

# sign-off of the routed layout, then, whatever its verdict, the project's
# own checks on it, the proof of its last netlist against the RTL and the
# proof of the folded sources against release 2.1's RTL. The target fails
# when the command fails (an open item that signoff/pending lists leaves it
# at SIGNOFF OPEN, exit 0) or when a project check fails that its row does
# not list. SIGNOFF_ARGS takes options such as --record -j 4
.PHONY: signoff
signoff: synth gds
	@status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || { status=1; echo "signoff: the command failed"; }; \
	  $(MAKE) --no-print-directory -k checks equiv equiv-fold EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).v \
	    || { status=1; echo "signoff: a project check or proof failed"; }; \
	  exit $$status

include checks/checks.mk
include tests/unit/unit.mk

# routed layout for the CI: no unrouted net, no router violation, and no
# negative slack that signoff/pending does not list
ci-route: $(BUILD)/eco/$(DESIGN).odb
	python3 flow/route_check.py --figures $(BUILD)/eco/route.tsv \
	  --pending signoff/pending --design $(DESIGN)

# floorplan and scan check on the placed design
check: place
	python3 flow/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --netlist $(BUILD)/synth/$(DESIGN).v --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# full-size flow as far as it goes, failing on a broken constraint or layout
# A constraint that matches nothing is only a warning of the timer, so its
# log is searched for one. The spare check of the placed layout runs without
# signoff/pending, whose rows are for the routed layout.
ci-flow: check
	$(MAKE) --no-print-directory run-check-spares CHECK_DEF=$(BUILD)/place/$(DESIGN).def
	@mkdir -p $(BUILD)/ci
	STAGE_INPUT=$(BUILD)/place/$(DESIGN).odb STAGE_DIR=$(BUILD)/ci \
	  $(PNR_RUN) -log $(BUILD)/ci/ci_checks.log flow/ci_checks.tcl
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/ci/ci_checks.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	$(MAKE) --no-print-directory ci-route

# hold buffers of a stage by the class of endpoint that they feed
HOLD_STAGE ?= final
hold-report:
	STAGE_INPUT=$(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb STAGE_DIR=$(BUILD)/$(HOLD_STAGE) HOLD_PREFIX=hold \
	  HOLD_REPORT=$(BUILD)/$(HOLD_STAGE)/hold_classes.tsv $(PNR_RUN) flow/hold_report.tcl > $(BUILD)/$(HOLD_STAGE)/hold_report.log 2>&1
	@cat $(BUILD)/$(HOLD_STAGE)/hold_classes.tsv

# setup and hold slack on both sides of every macro and register group, one
# timer session a corner and mode, such as make -j 3 offset-slacks SLACK_STAGE=eco
# SLACK_PARASITICS=build/ntc/eco/extracted.spef
SLACK_STAGE ?= offsets
SLACK_PARASITICS ?= estimate
SLACK_DIR = $(BUILD)/$(SLACK_STAGE)/slacks
SLACK_SESSIONS = SS_func FF_func FF_shift
OFFSET_SLACK_SEARCH_PS = 100
OFFSET_UNITS = u_rls u_lane u_fine_delay

$(SLACK_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	SLACK_CORNER=$(word 1,$(subst _, ,$*)) SLACK_MODE=$(word 2,$(subst _, ,$*)) SLACK_PARASITICS=$(SLACK_PARASITICS) \
	  OFFSET_UNITS="$(OFFSET_UNITS)" OFFSET_SLACK_SEARCH_PS=$(OFFSET_SLACK_SEARCH_PS) OFFSET_SLACKS=$@ STAGE_INPUT=$(BUILD)/$(SLACK_STAGE)/$(DESIGN).odb \
	  STAGE_DIR=$(@D) $(PNR_RUN) -log $(@D)/$*.log flow/offset_slacks.tcl > /dev/null

offset-slacks: $(foreach session,$(SLACK_SESSIONS),$(SLACK_DIR)/$(session).tsv)
	python3 flow/offset_slacks.py --sessions $(foreach session,$(SLACK_SESSIONS),$(session)=$(SLACK_DIR)/$(session).tsv) \
	  --out $(SLACK_DIR)/slacks.tsv

# The offset list and the schedule's table are written from the slacks at
# the tree of the run that runs/ keeps for the release layout, measured
# with no offset (make offset-slacks SLACK_STAGE=cts on a build whose
# OFFSETS_FILE lists none).
PLAN_SLACKS ?= runs/skew-06/tree-slacks.tsv
OFFSET_HOLD_OUT = flow/offset_holdouts.tsv
offset-plan:
	{ sed -n '1,/^set offsets {}$$/p' $(OFFSETS_FILE); python3 flow/offset_plan.py --slacks $(PLAN_SLACKS) --hold-out $(OFFSET_HOLD_OUT) --tcl; } \
	  > $(OFFSETS_FILE).new
	mv $(OFFSETS_FILE).new $(OFFSETS_FILE)
	{ echo "This table is written by \`\`flow/offset_plan.py\`\` through \`\`make offset-plan\`\` from"; \
	  echo "\`\`$(PLAN_SLACKS)\`\`."; echo; python3 flow/offset_plan.py --slacks $(PLAN_SLACKS) --hold-out $(OFFSET_HOLD_OUT) --rst; } > doc/schedule.rst

# cells of a stage by unit and threshold voltage, and for a routed stage the
# SLVT cells by setup slack, such as make vt-mix VT_STAGE=eco VT_PARASITICS=build/ntc/eco/extracted.spef
VT_STAGE ?= final
VT_PARASITICS ?=
VT_INPUT = $(if $(filter synth,$(VT_STAGE)),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/$(VT_STAGE)/$(DESIGN).odb)
vt-mix:
	VT_MIX=$(BUILD)/$(VT_STAGE)/vt_mix.tsv VT_PARASITICS=$(VT_PARASITICS) STAGE_INPUT=$(VT_INPUT) \
	  STAGE_DIR=$(BUILD)/$(VT_STAGE) $(PNR_RUN) flow/vt_mix.tcl > $(BUILD)/$(VT_STAGE)/vt_mix.log
	@cat $(BUILD)/$(VT_STAGE)/vt_mix.tsv

# setup slack at SS of every flip-flop D pin of the routed block, from
# which the spare cells' reach is judged (the floorplan document, section
# Spare cells)
FIX_MARGIN = $(BUILD)/final/fix_margin.tsv
fix-margin:
	FIX_MARGIN=$(FIX_MARGIN) FIX_PARASITICS=$(BUILD)/final/$(DESIGN).spef STAGE_INPUT=$(BUILD)/final/$(DESIGN).odb \
	  STAGE_DIR=$(BUILD)/final $(PNR_RUN) flow/fix_margin.tcl > $(BUILD)/final/fix_margin.log 2>&1 \
	  || { tail -5 $(BUILD)/final/fix_margin.log; exit 1; }
	@python3 -c 'import csv,sys; s=[float(r["setup_ss_ps"]) for r in csv.DictReader(open(sys.argv[1]),delimiter="\t")]; \
	  print(f"fix margin: {len(s)} flip-flop D pins, worst {min(s):.1f} ps, " + \
	  ", ".join(f"{sum(v >= t for v in s) / len(s):.1%} at {t} ps or more" for t in (50, 90, 130)))' $(FIX_MARGIN)

# a script of one's own on a stage's database, such as make pnr-script STAGE=place SCRIPT=look.tcl;
# SCRIPT_DIR=DIR keeps what it saves out of the stage's folder
pnr-script:
	@mkdir -p $(or $(SCRIPT_DIR),$(BUILD)/$(STAGE))
	STAGE_INPUT=$(BUILD)/$(STAGE)/$(DESIGN).odb STAGE_DIR=$(or $(SCRIPT_DIR),$(BUILD)/$(STAGE)) $(PNR_RUN) $(SCRIPT)

# release 2.1's RTL, the reference of the RTL that carries ECO 3 in its
# sources: release 2.0's sources with ECO 3's patch of that commit applied
RELEASE_21_COMMIT = 2fdd3fc
RELEASE_21_GATES ?= yes
RELEASE_21_DIR = $(BUILD)/release-2.1
# read when the recipe runs, once the copy exists
RELEASE_21_SOURCES = $(RELEASE_21_DIR)/rtl/ntc_pkg.sv $(filter-out %/ntc_pkg.sv,$(sort $(wildcard $(RELEASE_21_DIR)/rtl/*.sv)))

# The search compares macros at their pins, so the reference takes release
# 2.2's gates on the cvt_clk and fh_clk sides of the nine FIFO register files
# (the power recovery document, measure P1); every register keeps release
# 2.1's function.
$(RELEASE_21_DIR)/done:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RELEASE_21_COMMIT) rtl eco/eco3/rtl.patch | tar -x -C $(@D)
	patch -p1 -s -d $(@D) < $(@D)/eco/eco3/rtl.patch
ifeq ($(RELEASE_21_GATES),yes)
	perl -pi -e 's/ntc_cdc_fifo #\(\.WIDTH\((\d+)\), \.GATE_(READ|WRITE)\(1.b1\)\)/ntc_cdc_fifo #(.WIDTH($$1), .GATE_WRITE(1\x27b1), .GATE_READ(1\x27b1))/' $(@D)/rtl/ntc.sv
	test $$(grep -c "GATE_WRITE(1'b1), .GATE_READ(1'b1)" $(@D)/rtl/ntc.sv) -eq 9
endif
	touch $@

release-2.1-rtl: $(RELEASE_21_DIR)/done

# The sources with ECO 3 folded in and nothing else (commit f12fe8c),
# synthesized in a build folder of their own and proved against release
# 2.1's RTL as released, without the FIFO gates.
FOLD_COMMIT = f12fe8c
FOLD_BUILD = $(BUILD)-fold
FOLD_SOURCES = $(FOLD_BUILD)/src/rtl/ntc_pkg.sv $(filter-out %/ntc_pkg.sv,$(sort $(wildcard $(FOLD_BUILD)/src/rtl/*.sv)))

$(FOLD_BUILD)/src/done:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(FOLD_COMMIT) rtl | tar -x -C $(@D)
	touch $@

.PHONY: equiv-fold
equiv-fold: $(FOLD_BUILD)/src/done
	$(MAKE) --no-print-directory BUILD=$(FOLD_BUILD) RELEASE_21_GATES=no SYNTH_SOURCES="$(FOLD_SOURCES)" \
	  EQUIV_NETLIST=$(FOLD_BUILD)/synth/$(DESIGN).v synth equiv-release

clean:
	rm -rf $(BUILD)

FORCE:

include ci.mk
include handoff.mk
include power.mk
