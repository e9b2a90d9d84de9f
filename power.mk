# power breakdown of a layout from its sign-off run
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN)
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_OUT ?= $(BUILD)/power
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_PYTHON ?= python3
# sign-off reads power at TT; the flops of every threshold voltage are in the layout
POWER_CELL_LIBS = $(sort $(subst _$(CORNER)_,_TT_,$(CELL_LIBS)) \
                  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib))

.PHONY: power-breakdown
power-breakdown:
	$(POWER_PYTHON) flow/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) \
	  --limits $(POWER_LIMITS) --liberty $(POWER_CELL_LIBS) --out $(POWER_OUT)
