DESIGN = esm
BUILD = build/$(DESIGN)
RTL_LIST = rtl/esm.f
BENCH_LIST = tb/bench.f
SIGNOFF_NAME = $(DESIGN)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml

# The function handed over is that of the release's RTL with three
# patches, applied in turn to a copy of the project in each layout's folder:
# the counter clear (release 1.1), STATUS bit 3 SATURATED (release 1.2) and
# the SECTOR write mend (release 1.6). The released RTL and the first two
# patches stay as they are. The ECO and metal-only layouts of releases 1.1
# and 1.2 that carried the first two ran at commit a24c102 (doc/eco.rst).
ECO = counter_clear
ECO_PATCH = eco/$(ECO)/$(ECO).patch
ECO_COPY = rtl tb model doc tests design.json
MEND = sector_write
HANDOFF_PATCHES = $(ECO_PATCH) eco/status_saturated/status_saturated.patch eco/$(MEND)/$(MEND).patch
SPARE_SET = eco/spares/spare_set.txt
# The grade's lowered MCS store frees a pocket of logic at the north edge,
# which takes one of 31 area groups, and a centre then fell inside the east
# stack (runs/grade_mcs.rst), so the grade has one group more.
SPARE_COVER = $(if $(FLOW_GRADE),32,31)
SPARE_CONTROL = 6
SPARE_LIMIT = 20

# The 1.06 GHz layout of the hand-off function in the release's outline, from
# its own synthesis in a folder of its own. It runs the release's flow and
# settings, and places the spare set of release 1.2 by the same script as the
# speed grade and the derivative.
FIX = status_saturated
FIX_NAME = $(DESIGN)_$(FIX)
FIX_BUILD = build/$(FIX_NAME)
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) SIGNOFF_NAME=$(FIX_NAME) \
  RTL_LIST=$(FIX_BUILD)/rtl.f BENCH_LIST=$(FIX_BUILD)/bench.f \
  EXTRA_CHECKS="check-spares check-pin-places"

# The 1.2 GHz speed grade of the hand-off function, from its own synthesis,
# in a folder of its own. It runs the release's flow and constraints, with
# clk's period from its design file and the grade's settings of each stage
# (FLOW_GRADE, read in flow/config.mk), and places the spare set by the same
# script.
GRADE = 1200
GRADE_NAME = $(DESIGN)_$(GRADE)
GRADE_BUILD = build/$(GRADE_NAME)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SIGNOFF_NAME=$(GRADE_NAME) \
  RTL_LIST=$(GRADE_BUILD)/rtl.f BENCH_LIST=$(GRADE_BUILD)/bench.f \
  EXTRA_CHECKS="check-spares check-pin-places"

# The derivative esm_wide, the hand-off function at 943 ps in the turned
# outline, from its own synthesis, in a folder of its own. The flow reads the
# outline's settings (flow/wide.mk), and the spare set is placed by the same
# script.
WIDE = wide
WIDE_NAME = $(DESIGN)_$(WIDE)
WIDE_BUILD = build/$(WIDE_NAME)
WIDE_MAKE = $(MAKE) --no-print-directory BUILD=$(WIDE_BUILD) SIGNOFF_NAME=$(WIDE_NAME) \
  RTL_LIST=$(WIDE_BUILD)/rtl.f BENCH_LIST=$(WIDE_BUILD)/bench.f \
  EXTRA_CHECKS="check-spares check-pin-order"
# every make in the derivative's folder, the checks of its faults included,
# takes the turned outline
FLOW_OUTLINE = $(if $(filter $(BUILD),$(WIDE_BUILD)),$(WIDE))
export ESM_OUTLINE = $(FLOW_OUTLINE)

# Every configuration reads the constraints in constraints/. They take clk's
# period, and the bounds of one period, from the design file that ESM_DESIGN
# names. That is the one in the build folder where the folder has its own,
# as the patched copies do, and the project's otherwise.
FLOW_SDC = constraints/esm_flow.sdc
DESIGN_FILE = $(firstword $(wildcard $(BUILD)/design.json) design.json)
export ESM_DESIGN = $(abspath $(DESIGN_FILE))
# every make in the grade's folder, the checks of its faults included, takes
# the grade's settings
FLOW_GRADE = $(if $(filter $(BUILD),$(GRADE_BUILD)),$(GRADE))
export ESM_GRADE = $(FLOW_GRADE)

# clk's period from the design file, times the factor given (1 for ns, 1000
# for ps); a shell command that fails where the file gives no single period
clk_period = python3 -c 'import json, sys; \
  periods = [clock.get("period_ns") for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]; \
  sys.exit(sys.argv[1] + ": no single period_ns for clk") if len(periods) != 1 or periods[0] is None else None; \
  print("%g" % (periods[0] * $(1)))' $(DESIGN_FILE)

RELEASE_BUILD = build/$(DESIGN)
FLOW_BUILDS = $(RELEASE_BUILD) $(FIX_BUILD) $(GRADE_BUILD) $(WIDE_BUILD)
THREADS = 8
ORFS_WORK = $(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base

include tools/tools.mk

RTL = $(filter %.sv %.v %.svh,$(shell sed -e 's@//.*@@' $(RTL_LIST) 2>/dev/null))
FLOORPLAN_TCL = flow/floorplan.tcl flow/macros_u.tcl flow/macros_row.tcl flow/macros_grade.tcl flow/macro_keepouts.tcl \
  flow/pins.tcl flow/pdn.tcl flow/straps_u.tcl flow/straps_row.tcl flow/scan_swap.tcl
CTS_TCL = flow/pre_cts.tcl flow/post_cts.tcl
VIEWS = $(BUILD)/views
VIEW_FILES = $(foreach type,gds lef v def odb,$(VIEWS)/esm.$(type)) $(VIEWS)/esm_pins.txt \
  $(foreach corner,ss tt ff,$(VIEWS)/esm_$(corner).lib $(VIEWS)/esm_$(corner).spef) \
  $(VIEWS)/esm_func.sdc $(VIEWS)/esm_shift.sdc $(VIEWS)/sdc_readback.log
SIGNOFF_SPEF = build/signoff/$(SIGNOFF_NAME)/parasitics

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
$(BUILD)/synth.sum: $(RTL_LIST) $(RTL) tools/synth.tcl $(FLOW_SDC) $(DESIGN_FILE)
ifneq ($(filter $(BUILD),$(FLOW_BUILDS)),)
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/config.mk flow/wide.mk flow/grade.mk $(FLOORPLAN_TCL) $(FLOW_SDC) $(DESIGN_FILE)
$(BUILD)/place.sum: $(BUILD)/floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place.tcl
$(BUILD)/cts.sum: $(BUILD)/placed.odb flow/config.mk $(CTS_TCL) $(FLOW_SDC) $(DESIGN_FILE)
$(BUILD)/grt.sum: $(BUILD)/cts.odb flow/config.mk
$(BUILD)/route.sum: $(BUILD)/grt.odb flow/config.mk
endif
$(BUILD)/eco.sum: $(BUILD)/routed.odb flow/eco.tcl flow/config.mk $(FLOW_SDC) $(DESIGN_FILE)
# The hand-off layouts get their spare cells on the repaired layout, before
# the final stage; the release layout has none.
SPARED_BUILDS = $(FIX_BUILD) $(GRADE_BUILD) $(WIDE_BUILD)
FINAL_START = $(BUILD)/eco.odb
ifneq ($(filter $(BUILD),$(SPARED_BUILDS)),)
FINAL_START = $(BUILD)/spared.odb
$(BUILD)/plan.sum: $(BUILD)/eco.def scripts/spare_plan.py
$(BUILD)/spares.sum: $(BUILD)/plan.txt $(SPARE_SET) eco/spares/spares.tcl $(BUILD)/eco.odb flow/config.mk
endif
$(BUILD)/final.sum: $(FINAL_START) flow/config.mk
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIZE) $@ $(RTL_LIST) $(FLOW_SDC) $(BUILD)/synth_stages > $(BUILD)/synth.log 2>&1
	$(call synth_constraints_read,$(BUILD)/synth.log,$@)

# the stages from floorplan to route
ifneq ($(filter $(BUILD),$(FLOW_BUILDS)),)
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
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
endif

# Timing repair on the routed layout, where a check fails. It runs in the
# stock flow's settings, and only the cells that it changes are placed and
# their nets routed again.
.PHONY: eco
eco: $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.rpt

$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.rpt &: $(BUILD)/eco.sum
	ECO_INPUT=$(abspath $(BUILD)/routed.odb) ECO_ODB=$(abspath $(BUILD)/eco.odb) \
	  ECO_DEF=$(abspath $(BUILD)/eco.def) ECO_REPORT=$(abspath $(BUILD)/eco.rpt) \
	  ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco

# The final stage starts from the repaired database in place of the route's.
# It writes the DEF, the netlist and the SPEF, and the GDS is the flow's
# KLayout merge of that DEF with the cells' layouts.
FINAL = $(foreach type,odb def v spef gds,$(BUILD)/final.$(type))

$(FINAL) &: $(BUILD)/final.sum
	cp $(FINAL_START) $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	for type in odb def v spef gds; do cp $(RESULTS)/6_final.$$type $(BUILD)/final.$$type; done

# The spare set on each hand-off layout, by the same plan and script: the
# groups' centres from the repaired layout, the cells in free sites near them
# with every other cell in place.
ifneq ($(filter $(BUILD),$(SPARED_BUILDS)),)
$(BUILD)/plan.txt: $(BUILD)/plan.sum
	python3 scripts/spare_plan.py --def $(BUILD)/eco.def --cover $(SPARE_COVER) --control $(SPARE_CONTROL) --out $@

$(BUILD)/spared.odb $(BUILD)/spared.def $(BUILD)/spares.rpt &: $(BUILD)/spares.sum
	SPARE_START=$(abspath $(BUILD)/eco.odb) SPARE_SET=$(abspath $(SPARE_SET)) \
	  SPARE_PLAN=$(abspath $(BUILD)/plan.txt) SPARE_ODB=$(abspath $(BUILD)/spared.odb) \
	  SPARE_DEF=$(abspath $(BUILD)/spared.def) SPARE_REPORT=$(abspath $(BUILD)/spares.rpt) \
	  $(ORFS) run RUN_SCRIPT=$(abspath eco/spares/spares.tcl) RUN_LOG_NAME_STEM=spares
endif

# Hand-off views. Each comes from the layout and the constraints that the
# last sign-off run read, as the checksums in its report must show. The
# Liberty views are timed on that run's extraction, which is handed over with
# them, since the router's own extraction reads about 8% more wire
# capacitance.
SIGNOFF_REPORT = build/signoff/$(SIGNOFF_NAME)/report.json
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
$(VIEWS)/esm_%.lib: $(BUILD)/final.odb $(VIEWS)/esm_%.spef constraints/esm_func.sdc $(DESIGN_FILE) flow/views.tcl \
    $(VIEW_SETTINGS)
	$(call signed_off,$(BUILD)/final.def constraints/esm_func.sdc $(DESIGN_FILE))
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
    $(DESIGN_FILE) flow/views.tcl
	$(call signed_off,$< $(DESIGN_FILE))
	VIEW=sdc DEF=$(abspath $(VIEWS)/esm.def) SDC=$(abspath $<) OUT=$(abspath $@) \
	  SPEF="$(foreach corner,ss tt ff,$(abspath $(VIEWS)/esm_$(corner).spef))" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl

# both SDC files read back with the views alone, against the project's own
$(VIEWS)/sdc_readback.log: $(foreach mode,func shift,$(VIEWS)/esm_$(mode).sdc constraints/esm_$(mode).sdc) $(DESIGN_FILE) \
    $(VIEWS)/esm.v $(VIEWS)/esm.def $(foreach corner,ss tt ff,$(VIEWS)/esm_$(corner).spef) scripts/sdc_readback.tcl
	VIEWS=$(VIEWS) openroad -no_init -no_splash -exit scripts/sdc_readback.tcl > $@.new 2>&1; \
	status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

FLOORPLAN_DEF = $(BUILD)/placed.def

# A check remakes its inputs first. AS_BUILT=1 has it take them as they
# stand, as in the copies of the project in which sign-off plants its faults,
# where a remade input would undo the fault and a changed source would start
# the flow.
check-floorplan: $(if $(AS_BUILT),,$(FLOORPLAN_DEF))
	DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl

# rendered large enough to show the cells, then reduced for the run record;
# PICTURE_DEF=build/esm/final.def gives build/esm/final.png, and MARK=eco_
# marks the cells of the ECO
PICTURE_DEF = $(BUILD)/placed.def

picture: $(PICTURE_DEF)
	DEF=$< PNG=$(basename $<)_full.png BANDS=$(basename $<)_bands.mvg MARK=$(MARK) SPARES=$(SPARES) SLVT=$(SLVT) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert $(basename $<)_full.png -draw "$$(cat $(basename $<)_bands.mvg)" -resize 360x -colors 64 $(basename $<).png

# the timing picture of the placement for planning (runs/plan_1200_paths.txt
# came from the grade's placement with SLVT_ROUNDS=0)
.PHONY: plan-paths
plan-paths: $(BUILD)/placed.odb
	ODB=$(abspath $<) SDC=$(FLOW_SDC) OUT=$(BUILD)/plan_paths.txt $(PNR) scripts/plan_paths.tcl
	cat $(BUILD)/plan_paths.txt

# shift through every chain of the placed netlist
SCAN_NETLIST = $(BUILD)/placed.v

scan-sim: $(if $(AS_BUILT),,$(SCAN_NETLIST) $(BUILD)/scan_chains.txt)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/scan_sim --simulator "$(SIMULATE)" --threads $(THREADS)

# the project's own checks of the final layout and its views; the timed ones
# read the parasitics of the last whole sign-off run
EXTRA_CHECKS =
OWN_CHECKS = check-clock check-slvt check-ports check-pins check-liberty check-sources xprop $(EXTRA_CHECKS)

.PHONY: own-checks $(OWN_CHECKS) check-pin-order

check-clock: $(if $(AS_BUILT),,$(BUILD)/final.def) $(foreach corner,SS FF,$(SIGNOFF_SPEF)/$(corner).spef)
	DEF=$(BUILD)/final.def SPEF_DIR=$(SIGNOFF_SPEF) $(PNR) scripts/clock_tree.tcl

check-slvt: $(if $(AS_BUILT),,$(BUILD)/final.def)
	python3 scripts/slvt_share.py $(BUILD)/final.def

# the units whose ends each SLVT cell drives, against the plan's cones
.PHONY: slvt-units
slvt-units: $(BUILD)/final.def
	DEF=$< $(PNR) scripts/slvt_units.tcl

check-ports: $(if $(AS_BUILT),,$(VIEW_FILES))
	period=$$($(call clk_period,1000)) && python3 scripts/port_budget.py $(VIEWS) $$period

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
	python3 scripts/m8_sources.py --def $(BUILD)/final.def --check $(SIGNOFF_CONFIG)

# every logic cell within reach of a complete spare group
check-spares: $(if $(AS_BUILT),,$(BUILD)/final.def)
	python3 scripts/spare_distance.py --def $(BUILD)/final.def --set $(SPARE_SET) --unused --limit $(SPARE_LIMIT)

# the outline and the signal pins of the abstract against those of release
# 1.2, whose slot in the row the 1.06 GHz layout and the speed grade must
# fill; the reference was written from release 1.2's abstract by make
# pin-reference, which now writes it from the 1.06 GHz layout's
PIN_REFERENCE = flow/esm_1_2_pins.txt

check-pin-places: $(if $(AS_BUILT),,$(VIEWS)/esm.lef)
	python3 scripts/pin_places.py $(PIN_REFERENCE) $(VIEWS)/esm.lef

# the derivative's outline differs, so it keeps release 1.2's pin order
# alone: the same pins, layers and order along each edge
check-pin-order: $(if $(AS_BUILT),,$(VIEWS)/esm.lef)
	python3 scripts/pin_places.py --order $(PIN_REFERENCE) $(VIEWS)/esm.lef

.PHONY: pin-reference
pin-reference:
	python3 scripts/pin_places.py --write $(PIN_REFERENCE) $(FIX_BUILD)/views/esm.lef

xprop:
	RTL_LIST=$(RTL_LIST) SIMULATOR="$(SIMULATE)" bash scripts/xprop_sim.sh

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
# The release is signed off first, and the three hand-off layouts are built
# beside that run (the log in SIDE_LOG). Each is then signed off in turn,
# with its own configuration, views and checks and at its drop phases, since
# one whole sign-off runs at a time.
SIDE_LOG = build/side.flow.log

# Six configurations with their sign-off folders and drop phases filled
# about 43 GB of build/ at the peak (runs/release_1_5.rst), and the four of
# this target take less. It stops at its start when the disk of build/ has
# less than SIGNOFF_DISK_GB free, rather than hours later in a sign-off.
SIGNOFF_DISK_GB = 60

.PHONY: disk-check
disk-check:
	@mkdir -p build; \
	free=$$(df -Pk build/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	if [ -z "$$free" ]; then echo "FAIL the free space of build/ cannot be read"; exit 1; fi; \
	if [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	  echo "FAIL $$free GB free on the disk of build/, and make signoff needs $(SIGNOFF_DISK_GB) GB"; exit 1; \
	fi; \
	echo "disk: $$free GB free on the disk of build/, $(SIGNOFF_DISK_GB) GB needed"

signoff: disk-check $(FINAL)
	status=0; mkdir -p $(dir $(SIDE_LOG)); \
	{ $(MAKE) --no-print-directory fix-final && $(MAKE) --no-print-directory grade-final && \
	  $(MAKE) --no-print-directory wide-final; } > $(SIDE_LOG) 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	side_status=0; wait $$side || side_status=1; \
	tail -n 20 $(SIDE_LOG); [ $$side_status -eq 0 ] || { echo "FAIL the hand-off layouts"; status=1; }; \
	$(MAKE) --no-print-directory fix-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory wide-signoff || status=1; \
	exit $$status

# The sign-off command runs without make's variables, which would otherwise
# reach the make commands of its faults.
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run

signoff-layout: $(FINAL)
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only parasitics,lvs || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory row-bench || status=1; \
	$(MAKE) --no-print-directory handshake-check || status=1; \
	exit $$status

# current of each M7 strap, from the last sign-off's drop analysis
strap-current:
	python3 scripts/strap_current.py build/signoff/$(SIGNOFF_NAME)/ir/VDD.current.csv build/signoff/$(SIGNOFF_NAME)/ir/VSS.current.csv

# The drop with the chip's assumed M8 grid moved south by a quarter, a half
# and three quarters of its pitch, on the final layout. Past 0.80 the
# northmost VDD strap leaves the top of the block, and past 0.92 the VSS one,
# so the phases just short of those are the worst for the SRAMs at the top.
# In the turned outline the phases worst for the loads at both ends of the
# M7 straps come from the layout (scripts/m8_sources.py --edge-phases), and
# the MCS store, at the foot of the row 77 um below phase 0's northmost VDD
# strap, is farthest from a strap of either net at 0.07 (VDD) and 0.19 (VSS).
# The speed grade's MCS store, lowered from the edge, is fed from both sides
# and reads its worst at 0.1667 (VDD) and 0.4167 (VSS) in make grid-sweep.
GRID_PHASES = $(if $(FLOW_OUTLINE),0.07 0.19 0.25 0.5 0.75,$(if $(FLOW_GRADE),0.1667 0.25 0.3333 0.375 0.4167,0.25 0.5 0.75 0.79 0.92))
GRID = $(BUILD)/grid

.PHONY: grid-phases
grid-phases: $(BUILD)/final.def
	mkdir -p $(GRID)
	phases="$(GRID_PHASES)"; \
	if [ -n "$(FLOW_OUTLINE)" ]; then \
	  edges=$$(python3 scripts/m8_sources.py --def $< --edge-phases) || { echo "$$edges"; exit 1; }; \
	  phases="$$phases $$edges"; \
	fi; \
	for phase in $$phases; do \
	  python3 scripts/m8_sources.py --def $< --phase $$phase --config $(SIGNOFF_CONFIG) \
	    --out $(GRID)/esm_$$phase.toml || exit 1; \
	done; \
	status=0; pids=; \
	for phase in $$phases; do \
	  rm -rf $(GRID)/$$phase; \
	  signoff run $(GRID)/esm_$$phase.toml --only ir -j 3 --out $(GRID)/$$phase > $(GRID)/$$phase.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for phase in $$phases; do echo "phase $$phase:"; grep -E "^(PASS|FAIL) +ir|SIGNOFF" $(GRID)/$$phase.log; \
	  python3 -c 'import json, sys; [print("  " + item["name"] + ": " + item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' \
	    $(GRID)/$$phase/report.json || status=1; done; \
	exit $$status

# The drop over the whole pitch of the assumed M8 grid: every twelfth of the
# pitch and the edge phases of the layout (first, as the likely worst),
# SWEEP_JOBS partial runs at a time. grid-phases keeps a shorter list, which
# holds each layout's worst phase from this sweep.
SWEEP_PHASES = 0 0.0833 0.1667 0.25 0.3333 0.4167 0.5 0.5833 0.6667 0.75 0.8333 0.9167
SWEEP = $(BUILD)/sweep
SWEEP_JOBS = 2
SWEEP_THREADS = 2

.PHONY: grid-sweep
grid-sweep:
	@test -f $(BUILD)/final.def || { echo "FAIL no final layout in $(BUILD)"; exit 1; }
	mkdir -p $(SWEEP)
	edges=$$(python3 scripts/m8_sources.py --def $(BUILD)/final.def --edge-phases) || { echo "$$edges"; exit 1; }; \
	phases=$$(printf '%s\n' $$edges $(SWEEP_PHASES) | awk '!seen[$$0]++'); \
	for phase in $$phases; do \
	  python3 scripts/m8_sources.py --def $(BUILD)/final.def --phase $$phase --config $(SIGNOFF_CONFIG) \
	    --out $(SWEEP)/esm_$$phase.toml || exit 1; \
	done; \
	printf '%s\n' $$phases | xargs -P $(SWEEP_JOBS) -I PHASE sh -c \
	  'rm -rf $(SWEEP)/PHASE; $(SIGNOFF_RUN) $(SWEEP)/esm_PHASE.toml --only ir -j $(SWEEP_THREADS) --out $(SWEEP)/PHASE > $(SWEEP)/PHASE.log 2>&1'; \
	status=0; python3 scripts/drop_table.py --dir $(SWEEP) $$phases > $(SWEEP)/table.txt || status=1; \
	cat $(SWEEP)/table.txt; exit $$status

# the register handshake inside the RTL, checked in every run of the bench
BENCH_RUNS = workload users2 users6 edges pass_conflicts auto_frames core_reset \
  fabric_reset handshake_resets resets_together ahb_errors framing

.PHONY: handshake-check
handshake-check:
	period=$$($(call clk_period,1)) || exit 1; \
	for run in $(BENCH_RUNS); do \
	  $(SIMULATE) -f $(BENCH_LIST) +define+ESM_TB_RTL --top esm_tb +test=$$run +period_ns=$$period || exit 1; \
	done

# the row of eight blocks from random power-up states, with the power-up reset
row-bench:
	for seed in 1 2 3; do \
	  $(SIMULATE) -f $(RTL_LIST) -f tb/models.f tb/esm_row_tb.sv --top esm_row_tb \
	    $(call RANDOM_START,$$seed,esm) || exit 1; \
	done

# The 1.06 GHz hand-off layout's stages, run in its own folder; fix-signoff
# signs off its final layout as signoff-layout does the release's, and judges
# the drop at the other phases of the assumed M8 grid.
FIX_STAGES = synth floorplan place cts grt route eco final views early grid-phases grid-sweep scan-sim picture \
  check-floorplan handshake-check own-checks equiv plan-paths check-clock check-slvt check-ports check-pins \
  check-liberty check-sources check-spares check-pin-places xprop row-bench strap-current slvt-units
.PHONY: fix-patch fix-signoff $(addprefix fix-,$(FIX_STAGES))

fix-patch: $(FIX_BUILD)/rtl.f
$(addprefix fix-,$(FIX_STAGES)): fix-%: $(FIX_BUILD)/rtl.f
	$(FIX_MAKE) $*
fix-signoff: $(FIX_BUILD)/rtl.f
	$(FIX_MAKE) final
	status=0; \
	$(FIX_MAKE) signoff-layout || status=1; \
	$(FIX_MAKE) grid-phases || status=1; \
	exit $$status

# The speed grade's stages, run in its own folder; grade-signoff signs off
# its final layout as signoff-layout does the others, and judges the drop at
# the other phases of the assumed M8 grid.
GRADE_STAGES = synth floorplan place cts grt route eco final views early grid-phases grid-sweep scan-sim picture \
  check-floorplan handshake-check own-checks equiv plan-paths check-clock check-slvt check-ports check-pins \
  check-liberty check-sources check-spares check-pin-places xprop row-bench strap-current slvt-units
.PHONY: grade-patch grade-signoff $(addprefix grade-,$(GRADE_STAGES))

grade-patch: $(GRADE_BUILD)/rtl.f
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_BUILD)/rtl.f
	$(GRADE_MAKE) $*
grade-signoff: $(GRADE_BUILD)/rtl.f
	$(GRADE_MAKE) final
	status=0; \
	$(GRADE_MAKE) signoff-layout || status=1; \
	$(GRADE_MAKE) grid-phases || status=1; \
	exit $$status

# The derivative's stages, run in its own folder, as the grade's are.
WIDE_STAGES = synth floorplan place cts grt route eco final views early grid-phases grid-sweep scan-sim picture \
  check-floorplan handshake-check own-checks equiv plan-paths check-clock check-slvt check-ports check-pins \
  check-liberty check-sources check-spares check-pin-order xprop row-bench strap-current slvt-units
.PHONY: wide-patch wide-signoff $(addprefix wide-,$(WIDE_STAGES))

wide-patch: $(WIDE_BUILD)/rtl.f
$(addprefix wide-,$(WIDE_STAGES)): wide-%: $(WIDE_BUILD)/rtl.f
	$(WIDE_MAKE) $*
wide-signoff: $(WIDE_BUILD)/rtl.f
	$(WIDE_MAKE) final
	status=0; \
	$(WIDE_MAKE) signoff-layout || status=1; \
	$(WIDE_MAKE) grid-phases || status=1; \
	exit $$status

# within the hand-off layouts' folders the release's rules serve
ifeq ($(BUILD),$(RELEASE_BUILD))

# A copy of the project with the patches applied in turn, each as it stands,
# with no offset or fuzz, and its file lists: FOLDER, PATCHES
define apply_patches
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_COPY) $(1)/src/
	@: > $(1)/patch.log; \
	for patch in $(2); do \
	  echo "applying $$patch" >> $(1)/patch.log; \
	  if ! patch -p1 -d $(1)/src --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	      < $$patch > $(1)/patch.out 2>&1 || grep -qiE 'offset|fuzz' $(1)/patch.out; then \
	    cat $(1)/patch.log $(1)/patch.out; echo "FAIL $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  cat $(1)/patch.out >> $(1)/patch.log; \
	done
	cat $(1)/patch.log
	sed 's@^rtl/@$(1)/src/rtl/@' $(1)/src/rtl/esm.f > $(1)/rtl.f
	printf '%s\n' "-f $(1)/rtl.f" "-f tb/models.f" "$(1)/src/tb/esm_tb.sv" > $(1)/bench.f
	python3 scripts/eco_design.py $(1)/src > $(1)/design.json
endef

# The 1.06 GHz hand-off layout: the three patches on a copy of its own
$(FIX_BUILD)/patch.sum: $(HANDOFF_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPY) -type f 2>/dev/null | sort)

$(FIX_BUILD)/rtl.f $(FIX_BUILD)/bench.f $(FIX_BUILD)/design.json &: $(FIX_BUILD)/patch.sum
	$(call apply_patches,$(FIX_BUILD),$(HANDOFF_PATCHES))

# The speed grade: the three patches on a copy of its own, and a fourth that
# sets clk's period in its design file to 833 ps
GRADE_PATCHES = $(HANDOFF_PATCHES) eco/grade_$(GRADE)/period.patch
$(GRADE_BUILD)/patch.sum: $(GRADE_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPY) -type f 2>/dev/null | sort)

$(GRADE_BUILD)/rtl.f $(GRADE_BUILD)/bench.f $(GRADE_BUILD)/design.json &: $(GRADE_BUILD)/patch.sum
	$(call apply_patches,$(GRADE_BUILD),$(GRADE_PATCHES))

# The derivative: the three patches on a copy of its own, at the release's
# period
$(WIDE_BUILD)/patch.sum: $(HANDOFF_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPY) -type f 2>/dev/null | sort)

$(WIDE_BUILD)/rtl.f $(WIDE_BUILD)/bench.f $(WIDE_BUILD)/design.json &: $(WIDE_BUILD)/patch.sum
	$(call apply_patches,$(WIDE_BUILD),$(HANDOFF_PATCHES))

endif
