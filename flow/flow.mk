FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS = 8
FLOW_STAGES = $(FLOW_BUILD)/stages
FLOW_LOGS = $(FLOW_BUILD)/logs
SBR_NETLIST = $(FLOW_BUILD)/results/asap7/sbr/base/1_2_yosys.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME SBR_NETLIST
export SBR_FLOW_DIR = $(FLOW_BUILD)

RUN_STAGE = python3 scripts/run_stage.py
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_TCL = flow/settings.tcl flow/checks.tcl flow/libraries.tcl

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ORFS_ARGS)

.PHONY: synth floorplan pdn scan place congestion check-floorplan check-floorplan-fails early

synth:
	$(RUN_STAGE) --name synth --stamp $(FLOW_STAGES)/synth.hash --log $(FLOW_LOGS)/synth.log \
		--inputs design.json flow/config.mk constraints/sbr_func.sdc $(RTL_FILES) \
		--outputs $(SBR_NETLIST) \
		-- sh -c "$(ORFS) clean_synth && $(ORFS) synth"

# FLOORPLAN TO PLACEMENT
floorplan: synth
	$(RUN_STAGE) --name floorplan --stamp $(FLOW_STAGES)/1_floorplan.hash --log $(FLOW_LOGS)/1_floorplan.log \
		--inputs $(SBR_NETLIST) $(FLOW_TCL) flow/floorplan.tcl \
		--outputs $(FLOW_STAGES)/1_floorplan.odb --env FLOW_HOME \
		-- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(RUN_STAGE) --name pdn --stamp $(FLOW_STAGES)/2_pdn.hash --log $(FLOW_LOGS)/2_pdn.log \
		--inputs $(FLOW_STAGES)/1_floorplan.odb $(FLOW_TCL) flow/pdn.tcl \
		--outputs $(FLOW_STAGES)/2_pdn.odb --env FLOW_HOME \
		-- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(RUN_STAGE) --name scan --stamp $(FLOW_STAGES)/3_scan.hash --log $(FLOW_LOGS)/3_scan.log \
		--inputs $(FLOW_STAGES)/2_pdn.odb $(FLOW_TCL) flow/scan.tcl \
		--outputs $(FLOW_STAGES)/3_scan.odb --env FLOW_HOME \
		-- $(OPENROAD) flow/scan.tcl

place: scan
	$(RUN_STAGE) --name place --stamp $(FLOW_STAGES)/4_place.hash --log $(FLOW_LOGS)/4_place.log \
		--inputs $(FLOW_STAGES)/3_scan.odb $(FLOW_TCL) flow/place.tcl constraints/sbr_func.sdc /opt/signoff/sdc.tcl \
		--outputs $(FLOW_STAGES)/4_place.odb --env FLOW_HOME \
		-- $(OPENROAD) flow/place.tcl
	$(RUN_STAGE) --name image --stamp $(FLOW_STAGES)/4_place_image.hash --log $(FLOW_LOGS)/4_place_image.log \
		--inputs $(FLOW_STAGES)/4_place.odb flow/settings.tcl flow/image.tcl \
		--outputs $(FLOW_BUILD)/reports/4_place.png \
		-- env QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl

congestion: place
	$(RUN_STAGE) --name congestion --stamp $(FLOW_STAGES)/4_place_congestion.hash --log $(FLOW_LOGS)/4_place_congestion.log \
		--inputs $(FLOW_STAGES)/4_place.odb flow/settings.tcl flow/congestion.tcl \
		--outputs $(FLOW_BUILD)/reports/4_place_congestion.rpt --env FLOW_HOME \
		-- $(OPENROAD) flow/congestion.tcl

# CHECKS
check-floorplan: place
	SBR_CHECK_DB=$(FLOW_STAGES)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The bad floorplan must fail on each of the faults that it was drawn with.
check-floorplan-fails:
	@mkdir -p $(FLOW_LOGS)
	! SBR_CHECK_DB=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_fails.log 2>&1
	@for fault in outline utilization orientation outside overlap halo spare_room pin_side supply_layers scan_swap; do \
		grep -q "^FAIL $$fault" $(FLOW_LOGS)/check_floorplan_fails.log || { echo "check_floorplan missed $$fault"; exit 1; }; \
	done
	@echo "check_floorplan failed on the bad floorplan as expected"

early: place
	signoff run signoff/sbr.toml --early $(FLOW_STAGES)/4_place.odb --out build/signoff/flow-early
