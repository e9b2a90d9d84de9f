DESIGN = ntc

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
CORNER = SS
SITE = asap7sc7p5t
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS = fakeram7_256x32 fakeram7_256x34 fakeram_32x46 fakeregfile_64x64
MACRO_LEFS = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# flops come only from the LVT library, so flops and clock buffers are LVT
CELL_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(CORNER)_nldm_220123.lib \
            $(foreach vt,LVT RVT SLVT, \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(CORNER)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(CORNER)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(CORNER)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(CORNER)_nldm_211120.lib.gz)

# constraints
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SDC_INCLUDE_DIR ?= /opt/signoff

# synthesis
# Scan flops are swapped in after the floorplan, so synthesis must only use
# flops that have a scan twin: DFFHQx4, DFFLQx4 and the set/reset flop have none.
SYNTH_THREADS = 8
# High effort keeps the better of two builds: 99,696 cells against 100,086 at
# medium for release 2.0's RTL, and 7 ps more setup slack after routing (run
# synth-01). The area goal keeps the balanced build only where it is smaller
# or faster: release 2.3's RTL gave 98,165 cells against 101,032 balanced, with
# the clock still met by the estimate (run final-16).
SYNTH_EFFORT = high
SYNTH_GOAL = area
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Area runs keep these modules apart. The crossing FIFOs stay flat, because the
# constraints reach their synchronizer pins through flattened names.
AREA_KEEP_MODULES = ntc_align ntc_basis ntc_clock_mux ntc_coef ntc_cvt_port ntc_divider ntc_fh_port \
                    ntc_fine_delay ntc_lag_window ntc_lane ntc_parser ntc_reset_sync ntc_rls \
                    ntc_rls_multiplier ntc_scheduler ntc_snapshot

# floorplan
# Outline frozen with the RTL at 63% starting utilization of the frozen
# netlist (116,203 cells). The height is a whole number of 2.16 um steps
# (eight rows), so that rows, M4 pin tracks and sites line up at both core
# edges, and the width steps by 0.108 um.
OUTLINE_UTILIZATION = 63
CORE_WIDTH = 238.464
CORE_HEIGHT = 159.840
CORE_MARGIN = 2.16
KEEPOUT_SIZE = 40
# Rows stop one site short of a macro's side, since a rail that ends closer
# than the M1 and M2 spacing to its obstruction is a router violation. A
# channel of 14.04 um then holds rows of 258 sites, which still get taps, and
# the south edge fits its 14 macros with seven channels.
MACRO_HALO_X = 0.054
MACRO_HALO_Y = 1.08
PAIR_CHANNEL = 14.04
TAP_DISTANCE = 20
PIN_HOR_LAYERS = M4 M6
PIN_VER_LAYERS = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
TOP_LAYER = M9

# power grid
PDN_RAIL_PITCH = 0.54
PDN_STRAP_PITCH = 5.4
PDN_LINK_PITCH = 10.8
PDN_MESH_WIDTH = 1.6
PDN_MESH_PITCH = 10.8
PDN_BAR_PITCH = 5.4
PDN_MACRO_PITCH = 2.16
PDN_MACRO_OFFSET = 0.9

# placement
PNR_THREADS = 8
PLACE_DENSITY = 0.65
SCAN_CHAINS = 16
SCAN_CORE_CHAINS = 14

# spare cells for metal-only fixes (doc/floorplan.rst, section Spare cells):
# SPARE_GROUPS groups, each of SPARE_MIX as kind:master:count, with its
# inputs on one TIELO and one TIEHI of its own; all but SPARE_COVER_GROUPS
# are shared among the units by their cell counts, and those go one at a
# time to the cell furthest from every group; the layout check holds every
# kind within SPARE_REACH_UM (Manhattan) of every logic cell
SPARE_GROUPS = 176
SPARE_COVER_GROUPS = 28
SPARE_MIX = inv:INVx2_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:2 \
            nor2:NOR2x1_ASAP7_75t_L:2 aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 \
            xor2:XOR2x2_ASAP7_75t_L:1 xnor2:XNOR2x2_ASAP7_75t_L:1 dff:DFFHQNx1_ASAP7_75t_L:1
SPARE_TIELO = TIELOx1_ASAP7_75t_L
SPARE_TIEHI = TIEHIx1_ASAP7_75t_L
SPARE_REACH_UM = 22

# timing corners: setup binds at SS, hold is repaired at SS and FF
SS_CELL_LIBS = $(CELL_LIBS)
FF_CELL_LIBS = $(subst _$(CORNER)_,_FF_,$(CELL_LIBS))

# clock tree
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx6f_ASAP7_75t_L
# Release 2.3's placements took some 700 to 1,100 balancing buffers under a
# 25 ps skew limit, which left the latest sink 20 to 40 ps over the 380 ps
# insertion limit. At 48 sinks a leaf, any limit from 34 to 40 ps gives the
# builder's cheaper tree, 26.0 ps of skew by its own count against 31.1 ps at
# 40 sinks a leaf in release 2.2's failed run (runs final-16 and final-17).
CTS_CLUSTER_SIZE = 48
CTS_MAX_SKEW = 34
CTS_MAX_SLEW = 50
CTS_BUFFER_DISTANCE = 100
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CTS_DELAY_STEP_PS = 16

# scheduled clock offsets
OFFSET_WINDOW_PS = 100
OFFSET_BUFFER = BUFx2_ASAP7_75t_L
# the core_clk mux, which the early macros' branch copies
CORE_CLOCK_MUX = u_core_clk_mux.u_mux

# timing repair after the tree
CLOCK_PORTS = core_clk cvt_clk fh_clk scan_clk
CASE_PORTS = scan_en scan_mode
PORT_BUFFER = BUFx2_ASAP7_75t_R
PORT_REACH_UM = 10
SLEW_MARGIN = 20
CAP_MARGIN = 20
SETUP_MARGIN = 20
HOLD_MARGIN = 5

# global route
GRT_LAYER_ADJUSTMENTS = M2 0.3 M3 0.25 M4 0.1 M5 0.2 M6 0.05 M7 0.2

# detailed route
DRT_END_ITERATION = 64

# repair on the routed block, from extracted wires
ECO_HOLD_MARGIN = 5
# the flow's own extraction reads setup 5 to 7 ps under sign-off's on the
# same layout (runs final-06 and skew-05), and the goal is +10 ps in sign-off
ECO_SETUP_MARGIN = 10
# an SLVT cell goes to RVT, or else LVT, where its setup slack stays at least this
VT_RECOVERY_MARGIN_PS = 20
# a scheduled sink further than this from its offset once extracted gets
# its own clock cells swapped to another threshold voltage
OFFSET_TUNE_PS = 5

# finish
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
