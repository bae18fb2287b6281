DESIGN = esm
BUILD = build/$(DESIGN)
RTL_LIST = rtl/esm.f
THREADS = 8
ORFS_WORK = $(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base

include tools/tools.mk

RTL = $(filter %.sv %.v %.svh,$(shell sed -e 's@//.*@@' $(RTL_LIST) 2>/dev/null))
FLOORPLAN_TCL = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

.PHONY: synth floorplan place early check-floorplan picture scan-sim FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp holds their checksums and is rewritten only when these differ.
$(BUILD)/synth.sum: $(RTL_LIST) $(RTL) tools/synth.tcl constraints/esm_flow.sdc
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/config.mk $(FLOORPLAN_TCL) constraints/esm_flow.sdc
$(BUILD)/place.sum: $(BUILD)/floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place.tcl
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIZE) $@ $(RTL_LIST) constraints/esm_flow.sdc $(BUILD)/synth_stages > $(BUILD)/synth.log 2>&1

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/esm_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	$(call write_def,$(BUILD)/floorplan.odb,$(BUILD)/floorplan.def)

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/scan_chains.txt &: $(BUILD)/place.sum
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	$(call write_def,$(BUILD)/placed.odb,$(BUILD)/placed.def)

$(BUILD)/placed.v: $(BUILD)/placed.odb
	$(call write_netlist,$<,$@)

early: $(BUILD)/placed.def
	signoff run signoff/esm.toml --early $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.def
	DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# rendered large enough to show the cells, then reduced for the run record
picture: $(BUILD)/placed.def
	DEF=$< PNG=$(BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert $(BUILD)/placed_full.png -resize 520x -colors 16 $(BUILD)/placed.png

# shift through every chain of the placed netlist
SCAN_NETLIST = $(BUILD)/placed.v

scan-sim: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_sim --simulator "$(SIMULATE)" --threads $(THREADS)
