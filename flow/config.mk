export DESIGN_NAME = esm
export DESIGN_NICKNAME = esm
export PLATFORM = asap7

# the netlist and the constraints come from the project's own synthesis
export SYNTH_NETLIST_FILES = $(ESM_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/../constraints/esm_flow.sdc

# slow corner; SLVT is loaded but barred until the swap after placement
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                                 DFFASRHQN* ICG* *_ASAP7_75t_SL

SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# outline, until the first full pass fixes it
export CORE_WIDTH ?= 141
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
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
