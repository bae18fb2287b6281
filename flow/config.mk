export DESIGN_NAME = esm
export DESIGN_NICKNAME = esm
export PLATFORM = asap7

# the netlist and the constraints come from the project's own synthesis
export SYNTH_NETLIST_FILES = $(ESM_NETLIST)
# the constraints read clk's period from the design file in ESM_DESIGN
export SDC_FILE = $(DESIGN_DIR)/../constraints/esm_flow.sdc

# slow corner; SLVT is loaded but barred until the swap after placement
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                                 DFFASRHQN* ICG* *_ASAP7_75t_SL

SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# outline frozen with the RTL: 56% of the first full pass's cells, taps,
# tree and repair (7,765 um2) and SRAMs (9,217 um2); the die is 1.5 times
# as tall as wide
export CORE_WIDTH ?= 142.2
export DIE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_ARRANGEMENT = macros_u.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export M7_STRAPS = straps_u.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(abspath $(WORK_HOME)/..)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export SLVT_MAX_SHARE = 25
export SLVT_ROUNDS ?= 20

# Both corners are repaired. The SRAM views are typical only and serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L"
# the tree's own repair would run before the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# the flow unsets SDC_FILE before the hook that reads it again
export ESM_SDC = $(SDC_FILE)
# Sign-off times each corner alone on extracted wires, where hold read a
# few ps worse than in the flow. 10 ps of margin keeps it met.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Routing. The filler has no metal but the rails, so it can go in after the
# detailed route. Each flavor needs its own to match its implant, and the
# platform's decaps are left out.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# the turned outline of esm_wide overrides the settings above
ifeq ($(ESM_OUTLINE),wide)
include $(dir $(DESIGN_CONFIG))wide.mk
endif
# and the speed grade its macro arrangement
ifeq ($(ESM_GRADE),1200)
include $(dir $(DESIGN_CONFIG))grade.mk
endif
