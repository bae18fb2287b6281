DESIGN = esm
BUILD = build/$(DESIGN)
RTL_LIST = rtl/esm.f
THREADS = 8
ORFS_WORK = $(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base

include tools/tools.mk

RTL = $(filter %.sv %.v %.svh,$(shell sed -e 's@//.*@@' $(RTL_LIST) 2>/dev/null))
FLOORPLAN_TCL = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
CTS_TCL = flow/pre_cts.tcl flow/post_cts.tcl
VIEWS = $(BUILD)/views
VIEW_FILES = $(foreach type,gds lef v def odb,$(VIEWS)/esm.$(type)) $(VIEWS)/esm_pins.txt \
  $(foreach corner,ss tt ff,$(VIEWS)/esm_$(corner).lib $(VIEWS)/esm_$(corner).spef) \
  $(VIEWS)/esm_func.sdc $(VIEWS)/esm_shift.sdc $(VIEWS)/sdc_readback.log
SIGNOFF_SPEF = build/signoff/$(DESIGN)/parasitics

.PHONY: synth floorplan place cts grt route final views signoff early check-floorplan picture scan-sim row-bench FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v
views: $(VIEW_FILES)

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp holds their checksums and is rewritten only when these differ.
$(BUILD)/synth.sum: $(RTL_LIST) $(RTL) tools/synth.tcl constraints/esm_flow.sdc
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/config.mk $(FLOORPLAN_TCL) constraints/esm_flow.sdc
$(BUILD)/place.sum: $(BUILD)/floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place.tcl
$(BUILD)/cts.sum: $(BUILD)/placed.odb flow/config.mk $(CTS_TCL) constraints/esm_flow.sdc
$(BUILD)/grt.sum: $(BUILD)/cts.odb flow/config.mk
$(BUILD)/route.sum: $(BUILD)/grt.odb flow/config.mk
$(BUILD)/eco.sum: $(BUILD)/routed.odb flow/eco.tcl flow/config.mk constraints/esm_flow.sdc
$(BUILD)/final.sum: $(BUILD)/eco.odb flow/config.mk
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

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.sum
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	$(call write_def,$(BUILD)/cts.odb,$(BUILD)/cts.def)

$(BUILD)/grt.odb $(BUILD)/grt.def &: $(BUILD)/grt.sum
	$(ORFS) do-grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	$(call write_def,$(BUILD)/grt.odb,$(BUILD)/grt.def)

# detailed route, antenna repair and filler
$(BUILD)/routed.odb $(BUILD)/routed.def &: $(BUILD)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	$(call write_def,$(BUILD)/routed.odb,$(BUILD)/routed.def)

# Timing repair on the routed layout, where a check fails. It runs in the
# stock flow's settings, and only the cells that it changes are placed and
# their nets routed again.
.PHONY: eco
eco: $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.rpt

$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.rpt &: $(BUILD)/eco.sum
	ECO_INPUT=$(abspath $(BUILD)/routed.odb) ECO_ODB=$(abspath $(BUILD)/eco.odb) \
	  ECO_DEF=$(abspath $(BUILD)/eco.def) ECO_REPORT=$(abspath $(BUILD)/eco.rpt) \
	  ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco

# The final stage starts from the ECO's database in place of the route's.
# It writes the DEF, the netlist and the SPEF, and the GDS is the flow's
# KLayout merge of that DEF with the cells' layouts.
FINAL = $(foreach type,odb def v spef gds,$(BUILD)/final.$(type))

$(FINAL) &: $(BUILD)/final.sum
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	for type in odb def v spef gds; do cp $(RESULTS)/6_final.$$type $(BUILD)/final.$$type; done

# Hand-off views. Each comes from the layout and the constraints that the
# last sign-off run read, as the checksums in its report must show. The
# Liberty views are timed on that run's extraction, which is handed over with
# them, since the router's own extraction reads about 8% more wire
# capacitance.
SIGNOFF_REPORT = build/signoff/$(DESIGN)/report.json
signed_off = python3 -c 'import hashlib, json, sys; \
  read = json.load(open(sys.argv[1]))["inputs"]; \
  stale = [name for name in sys.argv[2:] if read.get(name) != hashlib.sha256(open(name, "rb").read()).hexdigest()]; \
  sys.exit(stale and ", ".join(stale) + ": not what the last sign-off run read" or None)' $(SIGNOFF_REPORT) $(1)

$(VIEWS)/esm.gds $(VIEWS)/esm.def $(VIEWS)/esm.odb $(VIEWS)/esm.v: $(VIEWS)/esm.%: $(BUILD)/final.% $(SIGNOFF_REPORT)
	$(call signed_off,$(BUILD)/final.def $(BUILD)/final.gds)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/esm_%.spef: $(foreach corner,SS TT FF,$(SIGNOFF_SPEF)/$(corner).spef) $(SIGNOFF_REPORT)
	$(call signed_off,$(BUILD)/final.def)
	mkdir -p $(@D)
	cp $(SIGNOFF_SPEF)/$$(echo $* | tr a-z A-Z).spef $@

# Each Liberty view in a session of its own, timed without set_driving_cell,
# which write_timing_model would count into every arc of the clock port.
$(VIEWS)/esm_%.lib: $(BUILD)/final.odb $(VIEWS)/esm_%.spef constraints/esm_func.sdc flow/views.tcl $(VIEW_SETTINGS)
	$(call signed_off,$(BUILD)/final.def constraints/esm_func.sdc)
	sdc=$$(mktemp --suffix .sdc); grep -v '^set_driving_cell' constraints/esm_func.sdc > $$sdc; \
	VIEW=$* ODB=$(abspath $(BUILD)/final.odb) SPEF=$(abspath $(VIEWS)/esm_$*.spef) SDC=$$sdc \
	  VIEW_SETTINGS=$(abspath $(VIEW_SETTINGS)) OUT=$(abspath $@) $(PNR) flow/views.tcl; \
	status=$$?; rm $$sdc; exit $$status

$(VIEWS)/esm.lef $(VIEWS)/esm_pins.txt &: $(BUILD)/final.odb flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW=abstract ODB=$(abspath $(BUILD)/final.odb) OUT=$(abspath $(VIEWS)/esm.lef) \
	  PINS=$(abspath $(VIEWS)/esm_pins.txt) $(PNR) flow/views.tcl

# The plain SDC of each mode is written by sign-off's own timer, since the
# router picks other reference registers for the port delays (tools/README.rst).
$(VIEWS)/esm_%.sdc: constraints/esm_%.sdc $(VIEWS)/esm.def $(foreach corner,ss tt ff,$(VIEWS)/esm_$(corner).spef) \
    flow/views.tcl
	$(call signed_off,$<)
	VIEW=sdc DEF=$(abspath $(VIEWS)/esm.def) SDC=$(abspath $<) OUT=$(abspath $@) \
	  SPEF="$(foreach corner,ss tt ff,$(abspath $(VIEWS)/esm_$(corner).spef))" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl

# both SDC files read back with the views alone, against the project's own
$(VIEWS)/sdc_readback.log: $(foreach mode,func shift,$(VIEWS)/esm_$(mode).sdc constraints/esm_$(mode).sdc) \
    $(VIEWS)/esm.v $(VIEWS)/esm.def $(foreach corner,ss tt ff,$(VIEWS)/esm_$(corner).spef) scripts/sdc_readback.tcl
	VIEWS=$(VIEWS) openroad -no_init -no_splash -exit scripts/sdc_readback.tcl > $@.new 2>&1; \
	status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

early: $(BUILD)/placed.def
	signoff run signoff/esm.toml --early $(BUILD)/placed.def

FLOORPLAN_DEF = $(BUILD)/placed.def

# A check remakes its inputs first. AS_BUILT=1 has it take them as they
# stand, as in the copies of the project in which sign-off plants its faults,
# where a remade input would undo the fault and a changed source would start
# the flow.
check-floorplan: $(if $(AS_BUILT),,$(FLOORPLAN_DEF))
	DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl

# rendered large enough to show the cells, then reduced for the run record;
# PICTURE_DEF=build/esm/final.def gives build/esm/final.png
PICTURE_DEF = $(BUILD)/placed.def

picture: $(PICTURE_DEF)
	DEF=$< PNG=$(basename $<)_full.png BANDS=$(basename $<)_bands.mvg QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert $(basename $<)_full.png -draw "$$(cat $(basename $<)_bands.mvg)" -resize 360x -colors 16 $(basename $<).png

# shift through every chain of the placed netlist
SCAN_NETLIST = $(BUILD)/placed.v

scan-sim: $(if $(AS_BUILT),,$(SCAN_NETLIST) $(BUILD)/scan_chains.txt)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_sim --simulator "$(SIMULATE)" --threads $(THREADS)

# the project's own checks of the final layout and its views; the timed ones
# read the parasitics of the last whole sign-off run
OWN_CHECKS = check-clock check-slvt check-ports check-pins check-liberty check-sources xprop

.PHONY: own-checks $(OWN_CHECKS)

check-clock: $(if $(AS_BUILT),,$(BUILD)/final.def) $(foreach corner,SS FF,$(SIGNOFF_SPEF)/$(corner).spef)
	DEF=$(BUILD)/final.def SPEF_DIR=$(SIGNOFF_SPEF) $(PNR) scripts/clock_tree.tcl

check-slvt: $(if $(AS_BUILT),,$(BUILD)/final.def)
	python3 scripts/slvt_share.py $(BUILD)/final.def

check-ports: $(if $(AS_BUILT),,$(VIEW_FILES))
	python3 scripts/port_budget.py $(VIEWS)

check-pins: $(if $(AS_BUILT),,$(VIEWS)/esm.lef $(BUILD)/final.def)
	python3 scripts/pin_match.py $(VIEWS)/esm.lef $(BUILD)/final.def

check-liberty: $(if $(AS_BUILT),,$(BUILD)/final.def $(VIEW_FILES)) $(foreach corner,SS TT FF,$(SIGNOFF_SPEF)/$(corner).spef)
	DEF=$(BUILD)/final.def SPEF_DIR=$(SIGNOFF_SPEF) VIEWS=$(VIEWS) VIEW_SETTINGS=$(abspath $(VIEW_SETTINGS)) \
	  $(PNR) scripts/liberty_match.tcl

# The copies in which sign-off plants its faults lack the folder of its own
# run, so there the timed checks read the sign-off extraction that the views
# carry (SIGNOFF_SPEF=$(VIEW_SPEF)).
VIEW_SPEF = $(BUILD)/view_parasitics

$(VIEW_SPEF)/%.spef:
	mkdir -p $(@D)
	ln -sf ../views/esm_$$(echo $* | tr A-Z a-z).spef $@

# the feed points of the drop analysis, one on each M7 strap under each
# assumed M8 strap of its net
check-sources: $(if $(AS_BUILT),,$(BUILD)/final.def)
	python3 scripts/m8_sources.py --def $(BUILD)/final.def --check signoff/esm.toml

xprop:
	SIMULATOR="$(SIMULATE)" bash scripts/xprop_sim.sh

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The sign-off command plants some of its faults in copies of the project
# that must hold views of this layout. A first partial run extracts the final
# layout and reads its GDS, the views are written from it, and then the whole
# sign-off runs, followed by the project's own checks. Every check runs, and
# the target fails if any fails. RELEASE=1 applies the release bars, under
# which nothing may stay open and the figures are compared with
# runs/signoff.csv. RECORD=1 renews that file, in a run without RELEASE.
signoff: $(FINAL)
	status=0; \
	signoff run signoff/esm.toml --only parasitics,lvs || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/esm.toml $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory row-bench || status=1; \
	$(MAKE) --no-print-directory handshake-check || status=1; \
	exit $$status

# current of each M7 strap, from the last sign-off's drop analysis
strap-current:
	python3 scripts/strap_current.py build/signoff/$(DESIGN)/ir/VDD.current.csv build/signoff/$(DESIGN)/ir/VSS.current.csv

# The drop with the chip's assumed M8 grid moved south by a quarter, a half
# and three quarters of its pitch, on the final layout. Past 0.80 the
# northmost VDD strap leaves the top of the block, and past 0.92 the VSS one,
# so the phases just short of those are the worst for the SRAMs at the top.
GRID_PHASES = 0.25 0.5 0.75 0.79 0.92
GRID = $(BUILD)/grid

.PHONY: grid-phases
grid-phases: $(BUILD)/final.def
	mkdir -p $(GRID)
	for phase in $(GRID_PHASES); do \
	  python3 scripts/m8_sources.py --def $< --phase $$phase --config signoff/esm.toml \
	    --out $(GRID)/esm_$$phase.toml || exit 1; \
	done
	status=0; pids=; \
	for phase in $(GRID_PHASES); do \
	  signoff run $(GRID)/esm_$$phase.toml --only ir -j 3 --out $(GRID)/$$phase > $(GRID)/$$phase.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for phase in $(GRID_PHASES); do echo "phase $$phase:"; grep -E "drop|^(PASS|FAIL) +ir|SIGNOFF" $(GRID)/$$phase.log; done; \
	exit $$status

# the register handshake inside the RTL, checked in every run of the bench
BENCH_RUNS = workload users2 users6 edges pass_conflicts auto_frames core_reset \
  fabric_reset handshake_resets resets_together ahb_errors framing

.PHONY: handshake-check
handshake-check:
	for run in $(BENCH_RUNS); do \
	  $(SIMULATE) -f tb/bench.f +define+ESM_TB_RTL --top esm_tb +test=$$run +period_ns=0.943 || exit 1; \
	done

# the row of eight blocks from random power-up states, with the power-up reset
row-bench:
	for seed in 1 2 3; do \
	  $(SIMULATE) -f rtl/esm.f -f tb/models.f tb/esm_row_tb.sv --top esm_row_tb \
	    $(call RANDOM_START,$$seed,esm) || exit 1; \
	done
