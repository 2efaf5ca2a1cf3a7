BACKEND_BUILD = build/backend
BACKEND_THREADS ?= 8
BACKEND_TCL = flow/settings.tcl flow/checks.tcl flow/corners.tcl flow/wire_rc.tcl
BACKEND_SDC = constraints/sbr_func.sdc /opt/signoff/sdc.tcl
BACKEND_OPENROAD = openroad -exit -no_init
FINAL = $(FLOW_STAGES)/8_final

# The base as handed over is the flow's own layout of the present RTL: the own checks, the picture and
# the views read its final database and the chains of its stitch stage.
BASE_FINAL = $(FINAL)
BASE_CHAINS = $(FLOW_STAGES)/5_stitch.chains
SIM_MODELS = $(BACKEND_BUILD)/sim/cells.v
MACRO_MODELS = sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
ASAP7 = $(FLOW_HOME)/platforms/asap7

# The thread count reaches the scripts by the environment, so that it does not enter the stage hashes.
export SBR_THREADS = $(BACKEND_THREADS)

# ROUTE_OPEN_TIMING=1 carries a first pass to the GDS with setup open at global route and routing
# violations left, so that every later check runs.
ROUTE_OPEN_TIMING ?= 0
export SBR_ROUTE_OPEN_TIMING = $(ROUTE_OPEN_TIMING)

.PHONY: stitch cts route droute eco-place eco final gds images own-checks own-checks-fail signoff-own
.PHONY: scan-shift-check x-check vt-share clock-report latency-check scan-shift-check-fails x-check-fails
.PHONY: vt-share-fails clock-report-fails latency-check-fails

# SCAN CHAINS, CLOCK TREE AND ROUTING
# Chain ends are chosen by a four-state simulation, which needs the cell models.
stitch: place $(SIM_MODELS)
	$(RUN_STAGE) --name stitch --stamp $(FLOW_STAGES)/5_stitch.hash --log $(FLOW_LOGS)/5_stitch.log \
		--inputs $(FLOW_STAGES)/4_place.odb flow/settings.tcl flow/checks.tcl flow/libraries.tcl \
			flow/scan_stitch.tcl $(BACKEND_SDC) $(SIM_MODELS) $(MACRO_MODELS) \
		--outputs $(FLOW_STAGES)/5_stitch.odb $(FLOW_STAGES)/5_stitch.chains --env FLOW_HOME \
		-- $(BACKEND_OPENROAD) flow/scan_stitch.tcl

cts: stitch
	$(RUN_STAGE) --name cts --stamp $(FLOW_STAGES)/6_cts.hash --log $(FLOW_LOGS)/6_cts.log \
		--inputs $(FLOW_STAGES)/5_stitch.odb $(BACKEND_TCL) flow/cts.tcl $(BACKEND_SDC) \
		--outputs $(FLOW_STAGES)/6_cts.odb --env FLOW_HOME \
		-- $(BACKEND_OPENROAD) flow/cts.tcl

# The congestion picture is drawn also when the stage stops on overflow, since that is when it is read.
route: cts
	$(RUN_STAGE) --name route --stamp $(FLOW_STAGES)/7_groute.hash --log $(FLOW_LOGS)/7_groute.log \
		--inputs $(FLOW_STAGES)/6_cts.odb $(BACKEND_TCL) flow/route.tcl $(BACKEND_SDC) \
		--outputs $(FLOW_STAGES)/7_groute.odb --env FLOW_HOME \
		-- $(BACKEND_OPENROAD) flow/route.tcl; \
	status=$$?; \
	$(RUN_STAGE) --name congestion --stamp $(FLOW_STAGES)/7_groute_image.hash --log $(FLOW_LOGS)/7_groute_image.log \
		--inputs $(FLOW_STAGES)/7_groute.odb flow/settings.tcl flow/libraries.tcl flow/wire_rc.tcl flow/route_image.tcl \
		--outputs $(FLOW_BUILD)/reports/7_groute_congestion.png --env FLOW_HOME \
		-- env QT_QPA_PLATFORM=offscreen SBR_IMAGE_DB=$(FLOW_STAGES)/7_groute.odb SBR_IMAGE_CONGESTION=1 \
			SBR_IMAGE=$(FLOW_BUILD)/reports/7_groute_congestion.png timeout 3600 openroad -gui -no_init flow/route_image.tcl; \
	exit $$status

# The routed database is a stage of its own, so that a fault in fill or extraction does not cost the
# hour of detailed routing.
droute: route
	$(RUN_STAGE) --name droute --stamp $(FLOW_STAGES)/8_route.hash --log $(FLOW_LOGS)/8_route.log \
		--inputs $(FLOW_STAGES)/7_groute.odb $(BACKEND_TCL) flow/droute.tcl $(BACKEND_SDC) \
		--outputs $(FLOW_STAGES)/8_route.odb $(FLOW_BUILD)/reports/8_route_drc.rpt --env FLOW_HOME \
		-- $(BACKEND_OPENROAD) flow/droute.tcl

# ECO
# Slew, setup by sizes and hold repaired on the extracted routed wires. The repair and the route are
# stages of their own, so that a failed route does not cost the half hour of repair. The changes lie all
# over the block, so the block is routed again whole from its guides. A round with nothing to repair
# keeps the routed database.
eco-place: droute
	$(RUN_STAGE) --name eco-place --stamp $(FLOW_STAGES)/8_eco_place.hash --log $(FLOW_LOGS)/8_eco_place.log \
		--inputs $(FLOW_STAGES)/8_route.odb $(BACKEND_TCL) flow/eco_extract.tcl flow/eco_droute.tcl flow/eco_repair.tcl $(BACKEND_SDC) \
		--outputs $(FLOW_STAGES)/8_eco_place.odb $(FLOW_STAGES)/8_eco_place.nets --env FLOW_HOME \
		-- sh -c "$(BACKEND_OPENROAD) flow/eco_extract.tcl && $(BACKEND_OPENROAD) flow/eco_repair.tcl"

eco: eco-place
	$(RUN_STAGE) --name eco --stamp $(FLOW_STAGES)/8_eco.hash --log $(FLOW_LOGS)/8_eco.log \
		--inputs $(FLOW_STAGES)/8_eco_place.odb $(FLOW_STAGES)/8_eco_place.nets $(FLOW_BUILD)/reports/8_route_drc.rpt $(BACKEND_TCL) flow/eco_droute.tcl flow/eco_route.tcl $(BACKEND_SDC) \
		--outputs $(FLOW_STAGES)/8_eco.odb $(FLOW_BUILD)/reports/8_eco_drc.rpt --env FLOW_HOME \
		-- env SBR_ECO_START=$(FLOW_STAGES)/8_eco_place SBR_ECO_ROUTE=whole \
			SBR_ECO_FALLBACK=$(if $(filter 1,$(ROUTE_OPEN_TIMING)),$(FLOW_STAGES)/8_route.odb) \
			$(BACKEND_OPENROAD) flow/eco_route.tcl

# FINAL
# Fill, the final database and its extraction, then the threshold swap on the extracted wires
# (flow/vt_swap.tcl), which changes no wire and rewrites the database, DEF and netlist.
final: eco
	$(RUN_STAGE) --name final --stamp $(FLOW_STAGES)/8_final.hash --log $(FLOW_LOGS)/8_final.log \
		--inputs $(FLOW_STAGES)/8_eco.odb $(FLOW_BUILD)/reports/8_eco_drc.rpt $(BACKEND_TCL) flow/finish.tcl flow/vt_swap.tcl \
			$(BACKEND_SDC) \
		--outputs $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef --env FLOW_HOME \
		-- sh -c "$(BACKEND_OPENROAD) flow/finish.tcl && $(BACKEND_OPENROAD) flow/vt_swap.tcl"

# GDS
# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it and the DEF is
# named by its real path, past the build link. The SRAM and register-file views have no layout and stay
# empty cells.
gds: final
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(FLOW_STAGES)/klayout.lyt --reference-dir $(FLOW_STAGES) \
		--lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
			$(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
	$(RUN_STAGE) --name gds --stamp $(FLOW_STAGES)/8_final_gds.hash --log $(FLOW_LOGS)/8_final_gds.log \
		--inputs $(FINAL).def $(FLOW_STAGES)/klayout.lyt \
		--outputs $(FINAL).gds \
		-- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbr -rd in_def=$(realpath $(FLOW_STAGES))/8_final.def \
			-rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
			-rd seal_file= -rd layer_map= -rd out_file=$(FINAL).gds -rd tech_file=$(FLOW_STAGES)/klayout.lyt \
			-r $(FLOW_HOME)/util/def2stream.py

# PICTURES
images: final
	$(RUN_STAGE) --name image --stamp $(BACKEND_BUILD)/8_final_image.hash --log $(BACKEND_BUILD)/8_final_image.log \
		--inputs $(BASE_FINAL).odb flow/settings.tcl flow/libraries.tcl flow/route_image.tcl \
		--outputs $(BACKEND_BUILD)/8_final.png --env FLOW_HOME \
		-- env QT_QPA_PLATFORM=offscreen SBR_IMAGE_DB=$(BASE_FINAL).odb SBR_IMAGE=$(BACKEND_BUILD)/8_final.png \
			timeout 1800 openroad -gui -no_init flow/route_image.tcl

# OWN CHECKS
$(SIM_MODELS): scripts/sim_models.tcl
	mkdir -p $(dir $@)
	SBR_SIM_MODELS=$@ yosys -q -c scripts/sim_models.tcl > $(BACKEND_BUILD)/sim/models.log 2>&1

LATENCY_REPORT ?= build/signoff/backend-bench/report.json

scan-shift-check: $(SIM_MODELS)
	scripts/scan_shift_check.sh $(BASE_FINAL).v $(BASE_CHAINS) $(BACKEND_BUILD)/scan_shift.log

x-check: $(SIM_MODELS)
	scripts/x_check.sh $(BASE_FINAL).v $(BACKEND_BUILD)/x_check.log

vt-share:
	tclsh scripts/vt_share.tcl $(BASE_FINAL).v

clock-report:
	mkdir -p $(BACKEND_BUILD)
	for corner in SS FF; do \
		env SBR_CORNER=$$corner SBR_CHECK_DB=$(BASE_FINAL).odb $(BACKEND_OPENROAD) scripts/clock_report.tcl \
			> $(BACKEND_BUILD)/clock_report_$$corner.log 2>&1; \
		grep -E '^(group|free|gated|macros|earliest|latest|PASS|FAIL)' $(BACKEND_BUILD)/clock_report_$$corner.log; \
		grep -q '^PASS clock_report' $(BACKEND_BUILD)/clock_report_$$corner.log || exit 1; \
	done

$(LATENCY_REPORT):
	signoff run signoff/sbr.toml --only bench --out $(dir $@)

latency-check: $(LATENCY_REPORT)
	tclsh scripts/latency_check.tcl $(LATENCY_REPORT)

own-checks: scan-shift-check x-check vt-share clock-report latency-check check-floorplan

# BAD INPUTS
# Each check must fail on its bad input, and for the fault that the input was drawn with.
scan-shift-check-fails: $(SIM_MODELS)
	! scripts/scan_shift_check.sh tests/cases/scan_shift_bad.v tests/cases/scan_shift_bad.chains $(BACKEND_BUILD)/scan_shift_bad.log
	grep -q '^chain  3: .* [1-9][0-9]* wrong' $(BACKEND_BUILD)/scan_shift_bad.log

x-check-fails: $(SIM_MODELS)
	! scripts/x_check.sh tests/cases/x_check_bad.v $(BACKEND_BUILD)/x_check_bad.log
	grep -q '^X CHECK FAIL: a control output was unknown' $(BACKEND_BUILD)/x_check_bad.log

vt-share-fails:
	mkdir -p $(BACKEND_BUILD)
	! tclsh scripts/vt_share.tcl tests/cases/vt_share_bad.v > $(BACKEND_BUILD)/vt_share_bad.log 2>&1
	grep -q '^FAIL vt_share: SLVT is 50.0%' $(BACKEND_BUILD)/vt_share_bad.log

clock-report-fails:
	mkdir -p $(BACKEND_BUILD)
	! env SBR_CORNER=SS SBR_CHECK_NETLIST=tests/cases/clock_skew_bad.v SBR_CHECK_TOP=clock_skew_bad \
		$(BACKEND_OPENROAD) scripts/clock_report.tcl > $(BACKEND_BUILD)/clock_report_bad.log 2>&1
	grep -q '^FAIL skew' $(BACKEND_BUILD)/clock_report_bad.log

latency-check-fails:
	mkdir -p $(BACKEND_BUILD)
	! tclsh scripts/latency_check.tcl tests/cases/latency_bad.json > $(BACKEND_BUILD)/latency_bad.log 2>&1
	grep -q '^FAIL latency_check: bench_latency_cycles is 12' $(BACKEND_BUILD)/latency_bad.log

own-checks-fail: scan-shift-check-fails x-check-fails vt-share-fails clock-report-fails latency-check-fails check-floorplan-fails

signoff-own: own-checks own-checks-fail
