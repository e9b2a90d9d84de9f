# equivalence check: eqcheck proves a netlist of the flow equal to the RTL,
# against a reference that gatesyn writes from the same sources
EQUIV_TOOL = eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
EQUIV_CLOCKS = core_clk cvt_clk fh_clk scan_clk
EQUIV_RESETS = core_rst_n cvt_rst_n fh_rst_n
EQUIV_SCAN_OUTPUT = scan_out

# The hints have to come from the synthesis run that wrote the netlist which
# layout started from. Another folder can be named, and is taken only if the
# netlist beside it is the same.
EQUIV_STAGES ?= $(BUILD)/synth/stages

# The tool refuses a path through a link and inputs in its own folder, so
# each check runs in the resolved build folder with its inputs in in/.
EQUIV_ROOT := $(shell realpath -m $(BUILD))/equiv

# The specification's shortest reset is four cycles. Scan mode is held off,
# which leaves the scan clock path to the scan shift simulation.
EQUIV_RESET_CYCLES = 4
EQUIV_CONSTANTS = scan_mode=0

# No read of the source passes an array's end, so the reference holds no x
# that the netlist may fill with any value.
EQUIV_GOLDEN_X = free

# fill and tap cells have no function
EQUIV_IGNORED_CELLS = $(FILL_CELLS) TAPCELL_ASAP7_75t_L

# the reference's sources: the RTL, unless another release's is named
EQUIV_REFERENCE ?= $(SYNTH_INPUTS)

# the last netlist that the flow wrote
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v $(BUILD)/eco/$(DESIGN).v $(BUILD)/place/$(DESIGN).v) \
                   $(BUILD)/synth/$(DESIGN).v)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_join = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
yaml_list = [$(call equiv_join,$(foreach item,$(1),'$(item)'))]
yaml_map = {$(subst =,: ,$(call equiv_join,$(1)))}

# an output port of a netlist turned into a wire
equiv_drop_port = perl -0pe 's/$(equiv_comma)\s*$(1)\s*\)\s*;/);/; s/^\s*output\s*(\[[^]]*\])?\s*$(1)\s*;/ wire $$1 $(1);/m'

# check NAME NETLIST SCAN: SCAN set for a stitched netlist, whose scan
# outputs leave both sides and whose scan enable is held low
define equiv_check
	@rm -rf $(EQUIV_ROOT)/$(1)
	@mkdir -p $(EQUIV_ROOT)/$(1)/in
	@test -s $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -s $(EQUIV_STAGES)/hints.lec || { echo "equivalence: no hints in $(EQUIV_STAGES)"; exit 1; }
	@cmp -s $(EQUIV_STAGES)/../$(DESIGN).v $(BUILD)/synth/$(DESIGN).v || \
	  { echo "equivalence: $(EQUIV_STAGES) belongs to another synthesis run"; exit 1; }
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	  $(if $(3),--remove-port $(EQUIV_SCAN_OUTPUT)) --findings $(EQUIV_ROOT)/$(1)/in/ref.findings \
	  -o $(EQUIV_ROOT)/$(1)/in/ref.v $(EQUIV_REFERENCE) > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
	$(if $(3),$(call equiv_drop_port,$(EQUIV_SCAN_OUTPUT)),cat) $(2) $(if $(EQUIV_RENAME),| $(EQUIV_RENAME)) > $(EQUIV_ROOT)/$(1)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call yaml_list,$(abspath $(EQUIV_LIBS)))"; \
	  echo "ignored_cells: $(call yaml_list,$(EQUIV_IGNORED_CELLS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "reset: $(call yaml_map,$(addsuffix =0,$(EQUIV_RESETS)))"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  $(if $(EQUIV_UNSET),echo "unset_registers: $(EQUIV_UNSET)";) \
	  echo "constants: $(call yaml_map,$(EQUIV_CONSTANTS) $(if $(3),scan_en=0))"; \
	  echo "hints: ['$(shell realpath -m $(EQUIV_STAGES))']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_ROOT)/$(1)/job.yaml
	@echo "equivalence: $(2) against the RTL in $(EQUIV_ROOT)/$(1)"
	@cd $(EQUIV_ROOT)/$(1) && start=$$(date +%s) && status=0 && \
	  { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo $$status > status && \
	  { grep -h 'Verdict' run.log | tail -1 | cut -c 1-300; true; } && \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s" && \
	  test $$status -eq $(if $(4),$(4),0)
endef

.PHONY: equiv equiv-synth equiv-fault equiv-release

equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(call equiv_check,synth,$(BUILD)/synth/$(DESIGN).v,)

# every netlist after the scan swap carries the stitched chains
equiv:
	$(call equiv_check,last,$(EQUIV_NETLIST),$(if $(filter $(BUILD)/synth/%,$(EQUIV_NETLIST)),,scan))

# The check has to find a fault: the inverter before res_valid becomes a
# buffer in a copy of the synthesized netlist, and only exit 1 passes. A fault
# on res_data is a poor probe because res_data has no reset and loads only
# once the FIFOs open, some 300 core cycles after reset, which the search did
# not reach in 600 s (exit 2).
EQUIV_FAULT_NETLIST = $(BUILD)/equiv-fault/$(DESIGN).v

equiv-fault: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	perl -0pe 's/INVx1_ASAP7_75t_R(\s+\S+\s+\(\s*\.Y\(res_valid\))/BUFx2_ASAP7_75t_R$$1/' $< > $(EQUIV_FAULT_NETLIST)
	@! cmp -s $< $(EQUIV_FAULT_NETLIST) || { echo "equivalence: no inverter drives res_valid"; exit 1; }
	$(call equiv_check,fault,$(EQUIV_FAULT_NETLIST),,1)

# The RTL keeps release 2.1's function: the last netlist of the flow against
# release 2.1's RTL (release 2.0's with ECO 3's patch) as the reference.
equiv-release: EQUIV_REFERENCE = $(RELEASE_21_SOURCES)
equiv-release: $(RELEASE_21_DIR)/done
	$(call equiv_check,release,$(EQUIV_NETLIST),$(if $(filter $(BUILD)/synth/%,$(EQUIV_NETLIST)),,scan))
