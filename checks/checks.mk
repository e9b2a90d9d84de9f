include tools/sim.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800

# inputs
CHECK_DEF ?= $(BUILD)/final/$(DESIGN).def
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v
PARASITICS_DIR ?= build/signoff/$(DESIGN)/parasitics
CLOCK_OFFSETS ?= $(BUILD)/cts/offsets.tsv
SCAN_CHAIN_LIST ?= $(CHECKS_DIR)/scan/scan_chains.tsv
OFFSET_TABLE ?= $(BUILD)/signoff/offsets.rst
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
XCHECK_SOURCES ?= $(RTL_SOURCES)
# Set CHECK_PARASITICS = estimate to time a placed layout without
# extraction. The summaries then say that the figures are estimates.
CHECK_PARASITICS ?= extracted

# limits from the specification's targets
CLOCK_INSERTION_PS = 380
CLOCK_SKEW_PS = 60
OFFSET_TOLERANCE_PS = 15
OFFSET_WINDOW_PS = 100
HOLD_BUFFER_PCT = 7
SLVT_PCT = 28
SLVT_PLAN_PCT = 22
RLS_CELLS = 20000

# hold repair names its buffers hold1, hold2 and so on
HOLD_PREFIX = hold

XCHECK_CYCLES ?= 4000
XCHECK_SEED ?= 1
SCAN_SEED ?= 1

CHECK_CORNERS = SS FF
SLOW_CORNER = SS
check_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)
check_spef = $(if $(filter estimate,$(CHECK_PARASITICS)),estimate,$(PARASITICS_DIR)/$(1).spef)
ESTIMATE_FLAG = $(if $(filter estimate,$(CHECK_PARASITICS)),--estimated)

# Each project check runs as its own make, and its status then goes through
# its row in signoff/pending: a listed failure is printed as OPEN and passes,
# an unlisted one fails, and a row under which the check passes fails too.
PROJECT_CHECKS = clock hold-buffers slvt spares xcheck scan area gates
PENDING_FILE = signoff/pending
area_PENDING_KEY = rls-cells
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: checks bench $(addprefix check-,$(PROJECT_CHECKS)) $(addprefix run-check-,$(PROJECT_CHECKS))

checks: $(addprefix check-,$(PROJECT_CHECKS))

$(addprefix check-,$(PROJECT_CHECKS)): check-%:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory run-check-$* && status=0 || status=$$?; \
	  $(CHECK_PYTHON) checks/pending.py --pending $(PENDING_FILE) --key $(or $($*_PENDING_KEY),check-$*) \
	    --check check-$* --status $$status

# clock arrivals at every core_clk sink, one timer session a corner
# A corner whose session fails leaves no arrivals, so both clock checks
# below fail on it with their own summary lines.
define clock_arrivals
	@rm -f $(CHECKS_DIR)/clock/$(1).tsv
	@CHECK_LIBS="$(call check_libs,$(1))" CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=$(call check_spef,$(1)) \
	  CHECK_CLOCK=core_clk CHECK_OUT=$(CHECKS_DIR)/clock/$(1).tsv TECH_LEF="$(TECH_LEF)" \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SDC_FUNC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  checks/clock_arrivals.tcl > $(CHECKS_DIR)/clock/$(1).log 2>&1 \
	  || { grep -v STA-1212 $(CHECKS_DIR)/clock/$(1).log | tail -3; echo "clock arrivals at $(1): the timer stopped"; }
endef

run-check-clock:
	@mkdir -p $(CHECKS_DIR)/clock
	$(call clock_arrivals,SS)
	$(call clock_arrivals,FF)
	@status=0; \
	  $(CHECK_PYTHON) checks/clock_tree.py $(ESTIMATE_FLAG) --offsets $(CLOCK_OFFSETS) \
	    --arrivals $(foreach corner,$(CHECK_CORNERS),$(corner)=$(CHECKS_DIR)/clock/$(corner).tsv) \
	    --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) || status=1; \
	  $(CHECK_PYTHON) checks/offset_table.py $(ESTIMATE_FLAG) --offsets $(CLOCK_OFFSETS) \
	    --arrivals $(foreach corner,$(CHECK_CORNERS),$(corner)=$(CHECKS_DIR)/clock/$(corner).tsv) \
	    --slow $(SLOW_CORNER) --tolerance-ps $(OFFSET_TOLERANCE_PS) --window-ps $(OFFSET_WINDOW_PS) \
	    --spread-ps $(CLOCK_SKEW_PS) \
	    --table $(OFFSET_TABLE) || status=1; \
	  exit $$status

# cell mix of the layout
run-check-hold-buffers:
	@$(CHECK_PYTHON) checks/hold_buffers.py --def $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --prefix $(HOLD_PREFIX) --limit-pct $(HOLD_BUFFER_PCT)

run-check-slvt:
	@$(CHECK_PYTHON) checks/slvt_share.py --def $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --limit-pct $(SLVT_PCT) --plan-pct $(SLVT_PLAN_PCT)

# spare cells against the plan: count, mix, ties, open outputs, fixed
# placement, and each kind within SPARE_REACH_UM of every logic cell; with
# SPARE_USED, the spares that a fix uses carry their listed connections
# and the reach is that of the unused spares
run-check-spares:
	@$(CHECK_PYTHON) checks/spares.py --def $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --groups $(SPARE_GROUPS) --mix "$(SPARE_MIX)" --tielo $(SPARE_TIELO) --tiehi $(SPARE_TIEHI) \
	  --reach-um $(SPARE_REACH_UM) $(if $(SPARE_USED),--used $(SPARE_USED))

# synthesized cells of the RLS engine, from the synthesis that keeps the units apart
run-check-area: $(AREA_DIR)/area.txt
	@$(CHECK_PYTHON) checks/unit_cells.py --area $< --unit u_rls --limit $(RLS_CELLS)

# four-state simulation of the RTL from power-up through reset
run-check-xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@$(XCHECK_RUN) > $(CHECKS_DIR)/xcheck/sim.log 2>&1 && status=0 || status=$$?; \
	  { grep -E '^ERROR' $(CHECKS_DIR)/xcheck/sim.log || true; } | head -5; \
	  summary=$$(grep -E '^xcheck: (PASS|FAIL)' $(CHECKS_DIR)/xcheck/sim.log || true); \
	  if [ -z "$$summary" ]; then \
	    echo "xcheck: FAIL the simulator stopped (exit $$status) before the summary, log $(CHECKS_DIR)/xcheck/sim.log"; exit 1; \
	  elif [ $$status -ne 0 ] && [ "$${summary#xcheck: PASS}" != "$$summary" ]; then \
	    echo "xcheck: FAIL the simulator exited with $$status after a passing summary"; exit 1; fi; \
	  echo "$$summary"; [ $$status -eq 0 ] && [ "$${summary#xcheck: PASS}" != "$$summary" ]

# scan shift through every chain of the netlist
SCAN_CELL_MODELS = $(CHECKS_DIR)/scan/cells.v

$(SCAN_CELL_MODELS): checks/cell_models.py checks/layout.py
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --lef $(CELL_LEFS) \
	  --out $@ > $(@D)/cells.log

# chain list from the stitch stage's report: chain, length, first, last
$(CHECKS_DIR)/scan/scan_chains.tsv: $(BUILD)/scan_stitch/chains.rpt
	@mkdir -p $(@D)
	@awk 'BEGIN { OFS = "\t"; print "chain", "length", "first", "last" } \
	  NR > 1 && NF == 6 && $$5 == "/" { print $$1, $$3, $$4, $$6; next } \
	  NR > 1 { print "scan_shift: FAIL unparsed line in chains.rpt: " $$0 > "/dev/stderr"; exit 1 }' $< > $@.new
	@mv $@.new $@

run-check-scan: $(SCAN_CELL_MODELS) $(SCAN_CHAIN_LIST)
	@test -s $(SCAN_NETLIST) || { echo "scan_shift: FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(CHECKS_DIR)/scan/trace.txt $(CHECKS_DIR)/scan/cycles
	@$(CHECK_PYTHON) checks/scan_shift.py pattern --chains $(SCAN_CHAIN_LIST) --seed $(SCAN_SEED) \
	  --pattern $(CHECKS_DIR)/scan/pattern.hex --cycles-file $(CHECKS_DIR)/scan/cycles
	@$(SCAN_RUN) +pattern=$(CHECKS_DIR)/scan/pattern.hex +trace=$(CHECKS_DIR)/scan/trace.txt \
	  +cycles=$$(cat $(CHECKS_DIR)/scan/cycles) > $(CHECKS_DIR)/scan/sim.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/scan/sim.log; echo "scan_shift: FAIL the simulator stopped"; exit 1; }
	@$(CHECK_PYTHON) checks/scan_shift.py judge --chains $(SCAN_CHAIN_LIST) \
	  --pattern $(CHECKS_DIR)/scan/pattern.hex --trace $(CHECKS_DIR)/scan/trace.txt

# one testbench run in the four-state simulator, with the receive-to-residual checker
BENCH_ARGS ?= +test=workload +case=workload +receive_check

bench:
	@mkdir -p $(CHECKS_DIR)/bench
	@$(BENCH_RUN) $(BENCH_ARGS) > $(CHECKS_DIR)/bench/sim.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(ERROR|FIGURE|BENCH)' $(CHECKS_DIR)/bench/sim.log | head -30; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(CHECKS_DIR)/bench/sim.log \
	    || ! grep -qx 'BENCH PASS' $(CHECKS_DIR)/bench/sim.log; then \
	    echo "bench: FAIL (exit $$status), log $(CHECKS_DIR)/bench/sim.log"; exit 1; fi

# Landings of the commits case: where each commit lands among the buffer reads
# comes from a simulation of the RTL, so this target builds the case's stimulus
# in a copy with nothing compared, runs it with the commit probe, writes the
# landing file into the copy and compares it with tests/cases/commits/landings.hex,
# whose first line, locked, names the target of release 2.1.
LANDING_DIR = $(BUILD)/landings
LANDING_SRC = $(LANDING_DIR)/src
LANDING_CASE = tests/cases/commits
.PHONY: commit-landings
commit-landings: BENCH_SOURCES := $(BENCH_SOURCES) tb/ntc_commit_probe.sv
commit-landings:
	@rm -rf $(LANDING_DIR) && mkdir -p $(LANDING_SRC)
	@cp -r rtl tb model tests $(LANDING_SRC)/
	@rm -rf $(LANDING_SRC)/model/__pycache__ $(LANDING_SRC)/$(LANDING_CASE)/landings.hex
	@cd $(LANDING_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/commits.py --stimulus > stimulus.log 2>&1 \
	  || { tail -5 stimulus.log; exit 1; }
	@log=$(LANDING_DIR)/bench.log; $(BENCH_RUN) +test=reference +case=commits +cases=$(LANDING_SRC)/tests/cases \
	  +landings_out=$(LANDING_DIR)/landings.txt > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log || [ ! -s $(LANDING_DIR)/landings.txt ]; then \
	    { grep -E '^(ERROR|BENCH)' $$log || echo "no ERROR or BENCH line in $$log"; } | head -5; echo "commit-landings: run failed"; exit 1; fi
	@digest=$$(cat $(addprefix $(LANDING_SRC)/$(LANDING_CASE)/,rx.hex fh.hex) | sha256sum | cut -d' ' -f1); \
	  { echo "// generated by make eco3-landings; do not edit"; echo "// stimulus $$digest"; \
	    cat $(LANDING_DIR)/landings.txt; } > $(LANDING_DIR)/landings.hex
	@cmp $(LANDING_DIR)/landings.hex $(LANDING_CASE)/landings.hex \
	  && echo "commit-landings: $$(wc -l < $(LANDING_DIR)/landings.txt) commits land as $(LANDING_CASE)/landings.hex says" \
	  || { echo "commit-landings: the RTL lands commits elsewhere than $(LANDING_CASE)/landings.hex"; exit 1; }

# Landings of the rewrites case, taken and compared in the same way
REWRITE_LANDING_DIR = $(BUILD)/rewrite-landings
REWRITE_LANDING_SRC = $(REWRITE_LANDING_DIR)/src
REWRITE_LANDING_CASE = tests/cases/rewrites
.PHONY: rewrite-landings
rewrite-landings: BENCH_SOURCES := $(BENCH_SOURCES) tb/ntc_commit_probe.sv
rewrite-landings:
	@rm -rf $(REWRITE_LANDING_DIR) && mkdir -p $(REWRITE_LANDING_SRC)
	@cp -r rtl tb model tests $(REWRITE_LANDING_SRC)/
	@rm -rf $(REWRITE_LANDING_SRC)/model/__pycache__ $(REWRITE_LANDING_SRC)/$(REWRITE_LANDING_CASE)/landings.hex
	@cd $(REWRITE_LANDING_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_commit_cases.py --stimulus \
	  > stimulus.log 2>&1 || { tail -5 stimulus.log; exit 1; }
	@log=$(REWRITE_LANDING_DIR)/bench.log; $(BENCH_RUN) +test=reference +case=rewrites \
	  +cases=$(REWRITE_LANDING_SRC)/tests/cases +landings_out=$(REWRITE_LANDING_DIR)/landings.txt > $$log 2>&1 \
	  && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log \
	    || [ ! -s $(REWRITE_LANDING_DIR)/landings.txt ]; then \
	    { grep -E '^(ERROR|BENCH)' $$log || echo "no ERROR or BENCH line in $$log"; } | head -5; \
	    echo "rewrite-landings: run failed"; exit 1; fi
	@digest=$$(cat $(addprefix $(REWRITE_LANDING_SRC)/$(REWRITE_LANDING_CASE)/,rx.hex fh.hex) | sha256sum | cut -d' ' -f1); \
	  { echo "// generated by make rewrite-landings; do not edit"; echo "// stimulus $$digest"; \
	    cat $(REWRITE_LANDING_DIR)/landings.txt; } > $(REWRITE_LANDING_DIR)/landings.hex
	@cmp $(REWRITE_LANDING_DIR)/landings.hex $(REWRITE_LANDING_CASE)/landings.hex \
	  && echo "rewrite-landings: $$(wc -l < $(REWRITE_LANDING_DIR)/landings.txt) commits land as $(REWRITE_LANDING_CASE)/landings.hex says" \
	  || { echo "rewrite-landings: the RTL lands commits elsewhere than $(REWRITE_LANDING_CASE)/landings.hex"; exit 1; }

# Clock edges of the new gates against the loads that they carry: the probe
# binds into the FIFOs and the sample pipelines and fails a run with an edge
# that no pointer move or sample accounts for. A run passes only if the
# simulator exits 0 and the last line of its log is BENCH PASS.
GATE_PROBE_RUNS = +test=workload,+case=workload +test=reset_cvt +test=reset_fh +test=reset_core
run-check-gates: BENCH_SOURCES := $(BENCH_SOURCES) tb/ntc_gate_probe.sv
run-check-gates:
	@mkdir -p $(CHECKS_DIR)/gates; failed=0; for run in $(GATE_PROBE_RUNS); do \
	  log=$(CHECKS_DIR)/gates/$$(echo "$${run//+/}" | tr ',=' '_-').log; \
	  $(BENCH_RUN) $${run//,/ } +gate_probe_report > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log \
	    || ! grep -q '^gate probe' $$log; then \
	    result=FAIL; failed=1; grep -E '^(ERROR|BENCH)|gate probe:' $$log | head -5; else result=PASS; fi; \
	  echo "check-gates: $${run//,/ } $$result, $$(grep -c '^gate probe' $$log) groups reported, log $$log"; \
	done; test $$failed -eq 0
