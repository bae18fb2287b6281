# The tools behind each step; the rest of the project reaches them only
# through these variables.

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck

# synthesis: NETLIST FILE_LIST SDC STAGES_DIR
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# An SDC line that gatesyn can't run is only a warning (SDC-002), and the
# run goes on without it. A log that holds one fails, and its netlist is
# removed: LOG NETLIST
synth_constraints_read = if grep '\[SDC-002\]' $(1); then \
  rm -f $(2); echo "FAIL synthesis: an SDC line did not run, see $(1)"; exit 1; fi

# the stock flow, with the router in place of OpenROAD; ORFS_IN takes the
# work folder and the netlist
ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
  ESM_NETLIST=$(abspath $(2)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
ORFS = $(call ORFS_IN,$(ORFS_WORK),$(BUILD)/synth.v)

# OpenROAD Tcl on the router; the database it writes is its own, so the
# open tools get DEF
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
write_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(PNR) $(FLOW_HOME)/scripts/write_def.tcl
write_netlist = ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) $(PNR) $(FLOW_HOME)/scripts/write_verilog.tcl

# The hand-off views are timed as sign-off's timer times the layout, with
# the inputs of a gate that carry one signal taken one by one.
VIEW_SETTINGS = tools/view_settings.tcl

# Equivalence of a netlist with the RTL: scan_en is held low, and the scan
# outputs, which the RTL ties low, are taken off both sides. The checker
# refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with the inputs one folder below. The verdict line is not
# echoed, so that its words show only when it holds.
EQUIV_NETLIST = $(BUILD)/placed.v
EQUIV_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

.PHONY: equiv
equiv: $(if $(AS_BUILT),,$(EQUIV_NETLIST))
	set -e; dir=$$(realpath $(BUILD))/equiv; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTH_EXE) ref --top esm $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $$dir/in/ref.found -o $$dir/in/ref.v -f $(RTL_LIST); \
	python3 tools/drop_ports.py scan_out < $(EQUIV_NETLIST) > $$dir/in/net.v; \
	cp -r $(BUILD)/synth_stages $$dir/in/stages; \
	cp tools/equiv.yaml $$dir/job.yaml; \
	echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]" >> $$dir/job.yaml; \
	cd $$dir; status=0; $(EQUIV_EXE) --config job.yaml || status=$$?; echo $$status > exit_status
	@status=$$(cat $(BUILD)/equiv/exit_status); \
	case $$status in \
	  0) echo "equiv: PASS, the netlist equals the RTL" ;; \
	  1) echo "equiv: FAIL, the netlist differs from the RTL" ;; \
	  *) echo "equiv: FAIL, no verdict (exit $$status)" ;; \
	esac; \
	exit $$status

# simulation: called with -f FILE_LIST --top TOP
SIM_EXE := poppy
SIMULATE = $(SIM_EXE) sim

# a run from a random start state of every flop of MODULE: SEED, MODULE
RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --seed $(1)

# The router's hold repair pads every end within the margin once it starts.
# In the ECO it stays with the ends that miss, so a miss of a few ends does
# not reroute thousands of nets.
ECO_HOLD_OPTIONS = -hold_missed_only

# Cells of each unit, from a synthesis that keeps the units of the top as
# modules of their own. It gives about 4% more cells than the flat one.
UNITS = esm_stream_pass esm_chain_merge esm_ingest esm_vector_store esm_norm_store \
  esm_mcs_store esm_sequencer esm_gram esm_inversion esm_eesm esm_ranker esm_ahb_slave \
  esm_cfg_regs esm_reset_sync

.PHONY: unit-cells
unit-cells:
	mkdir -p $(BUILD)/units
	KEEP_UNITS="$(UNITS)" $(SYNTHESIZE) $(BUILD)/units/esm.v $(RTL_LIST) constraints/esm_flow.sdc \
	  $(BUILD)/units/stages > $(BUILD)/units/synth.log 2>&1
	$(call synth_constraints_read,$(BUILD)/units/synth.log,$(BUILD)/units/esm.v)
	awk '/^=== .* ===$$/ { module = $$2 } / cells$$/ && module != "" { print module, $$1; module = "" }' \
	  $(BUILD)/units/synth.log | tee $(BUILD)/units/cells.txt
