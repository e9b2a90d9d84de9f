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

eco3-synth: eco3-sources
	$(ECO3_SUBMAKE) synth

eco3-area: eco3-sources
	$(ECO3_SUBMAKE) area

-include eco/eco3/tests.mk

# ECO 3's netlist against its patched RTL
ECO3_EQUIV_NETLIST ?= $(ECO3_BUILD)/final/$(DESIGN).v
eco3-equiv: eco3-synth
	$(ECO3_SUBMAKE) EQUIV_NETLIST=$(ECO3_EQUIV_NETLIST) equiv
