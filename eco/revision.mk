# ECO REVISIONS
# eco1 is the base with ECO 1, eco2 is eco1 with ECO 2. Each revision synthesises its patched RTL with
# the base's synthesis, patches the previous revision's final database and routes the change alone.
ECO_LIBERTY = $(ASAP7)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib* $(ASAP7)/lib/NLDM/fake*.lib
ECO_TCL = $(BACKEND_TCL) flow/libraries.tcl
ECO_SIM = $(SIM_MODELS) $(MACRO_MODELS)

.PHONY: eco1 eco2 eco-count-fails eco-select-fails

# One revision: name, previous revision's build folder, previous revision's netlist, chains file and
# make target. An empty target, as in 'make eco1 ECO1_AFTER=', patches a previous revision built
# elsewhere without rebuilding it.
define ECO_REVISION
$(1)_BUILD = build/$(1)/flow
$(1)_STAGES = build/$(1)/flow/stages
$(1)_NETLIST = build/$(1)/flow/results/asap7/sbr/base/1_2_yosys.v
$(1)_FINAL = build/$(1)/flow/stages/8_final
$(1)_CHAINS = build/$(1)/flow/stages/8_eco.chains

.PHONY: $(1)-synth $(1)-synth-stage $(1)-synth-variants $(1)-patch $(1)-route $(1)-final $(1)-gds $(1)-checks $(1)-scan-shift-check $(1)-x-check
.PHONY: $(1)-latency-check $(1)-count $(1)-signoff

# SYNTHESIS
# The file list is read from the patched design.json by a second make, since the previous target lays
# the patched sources out.
$(1)_FILES = $$(if $$(wildcard build/$(1)/design.json),$$(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/design.json))

$(1)-synth: $(1)-src
	$$(MAKE) --no-print-directory $(1)-synth-stage $(1)-synth-variants

# The thread count goes by the environment, so that it stays out of the stage hash.
$(1)-synth-stage: export NUM_CORES = $$(FLOW_THREADS)
$(1)-synth-stage:
	test -n "$$($(1)_FILES)"
	$$(RUN_STAGE) --name $(1)-synth --stamp $$($(1)_STAGES)/synth.hash --log $$($(1)_BUILD)/logs/synth.log \
		--inputs build/$(1)/design.json flow/config.mk constraints/sbr_func.sdc $$($(1)_FILES) \
		--outputs $$($(1)_NETLIST) \
		-- sh -c "$$(ORFS_ECO) WORK_HOME=$$(CURDIR)/$$($(1)_BUILD) VERILOG_FILES='$$(addprefix $$(CURDIR)/,$$($(1)_FILES))' clean_synth && \
			$$(ORFS_ECO) WORK_HOME=$$(CURDIR)/$$($(1)_BUILD) VERILOG_FILES='$$(addprefix $$(CURDIR)/,$$($(1)_FILES))' synth"

# SELECTS AND COFACTORS
# Where eco/$(1) has select.ys and cofactor*.ys, the patched RTL is synthesised once more for each, with that
# file's edit of the flattened netlist ahead of mapping: the selects brought out to ports, or a select's
# wires tied. The patch then puts a mux in front of each changed endpoint's own net where it can.
$(1)_COFACTORS = $$(basename $$(notdir $$(sort $$(wildcard eco/$(1)/cofactor*.ys))))
$(1)_VARIANTS = $$(if $$(wildcard eco/$(1)/select.ys),select $$($(1)_COFACTORS))
$(1)_VARIANT_NETLISTS = $$(foreach variant,$$($(1)_VARIANTS),build/$(1)/$$(variant)/results/asap7/sbr/base/1_2_yosys.v)

# A revision without variants (eco2) makes nothing here: an empty goal list would make the default goal.
$(1)-synth-variants:
	$$(if $$($(1)_VARIANTS),$$(MAKE) --no-print-directory -j $$(ECO_VARIANT_JOBS) $$(addprefix $(1)-variant-,$$($(1)_VARIANTS)),@true)

$(1)-variant-%: export NUM_CORES = 1
$(1)-variant-%:
	$$(RUN_STAGE) --name $(1)-$$* --stamp build/$(1)/$$*/synth.hash --log build/$(1)/$$*/synth.log \
		--inputs build/$(1)/design.json flow/config.mk constraints/sbr_func.sdc flow/eco_synth.tcl eco/$(1)/$$*.ys \
			$$($(1)_FILES) \
		--outputs build/$(1)/$$*/results/asap7/sbr/base/1_2_yosys.v \
		-- sh -c "$$(ORFS_ECO) WORK_HOME=$$(CURDIR)/build/$(1)/$$* VERILOG_FILES='$$(addprefix $$(CURDIR)/,$$($(1)_FILES))' clean_synth && \
			SBR_SYNTH_EDIT=$$(CURDIR)/eco/$(1)/$$*.ys $$(ORFS_ECO) WORK_HOME=$$(CURDIR)/build/$(1)/$$* \
			VERILOG_FILES='$$(addprefix $$(CURDIR)/,$$($(1)_FILES))' SYNTH_SCRIPT=$$(CURDIR)/flow/eco_synth.tcl synth"

# NETLIST EDIT, PLACEMENT AND GLOBAL ROUTE
$(1)-patch: $(1)-synth $(5) $$(SIM_MODELS)
	$$(RUN_STAGE) --name $(1)-patch --stamp $$($(1)_STAGES)/8_patch.hash --log $$($(1)_BUILD)/logs/8_patch.log \
		--inputs $(2)/stages/8_final.odb $(2)/stages/8_final.spef $(3) $$($(1)_NETLIST) $(4) eco/$(1)/registers.txt \
			build/$(1)/design.json $$($(1)_VARIANT_NETLISTS) $$(wildcard eco/$(1)/*.ys) \
			$$(ECO_TCL) flow/eco_patch.tcl scripts/eco_cone.py $$(BACKEND_SDC) scripts/scan_shift_check.sh \
			scripts/scan_shift_check.sv $$(ECO_SIM) \
		--outputs $$($(1)_STAGES)/8_patch.odb $$($(1)_STAGES)/8_patch.nets $$($(1)_CHAINS) $$($(1)_BUILD)/reports/8_patch.txt \
		--env FLOW_HOME \
		-- env SBR_FLOW_DIR=$$($(1)_BUILD) SBR_ECO=$(1) SBR_ECO_START=$(2)/stages/8_final \
			SBR_ECO_BASE=$(3) SBR_ECO_NETLIST=$$($(1)_NETLIST) SBR_ECO_CHAINS=$(4) \
			SBR_ECO_REGISTERS=eco/$(1)/registers.txt SBR_ECO_DESIGN=build/$(1)/design.json \
			SBR_ECO_SELECT="$$(word 1,$$($(1)_VARIANT_NETLISTS))" \
			SBR_ECO_COFACTORS="$$(foreach variant,$$($(1)_COFACTORS),eco/$(1)/$$(variant).ys build/$(1)/$$(variant)/results/asap7/sbr/base/1_2_yosys.v)" \
			$$(BACKEND_OPENROAD) flow/eco_patch.tcl

# DETAILED ROUTE
# The routed database and its markers are named as the base's ECO stage names them, so that the base's
# final stage reads them unchanged. ECO_ROUTE_<revision> lists the route modes tried in turn: the next
# runs only where the one before stopped, or where a route of the changed nets left markers. ECO 1 is routed again whole at once: the route
# of its changed nets alone kept about 430 markers from its eighth iteration and 905 after the twentieth
# (run eco1-h), since the unchanged wires around a 536-cell patch have no guides and the router cannot
# move them. ECO 2 is routed whole as well: the route of its changed nets alone (40 cells added, 16
# removed) kept 80 to 82 markers from its eighth iteration to its sixteenth (run eco2-i).
$(1)-route: $(1)-patch
	$$(RUN_STAGE) --name $(1)-route --stamp $$($(1)_STAGES)/8_eco.hash --log $$($(1)_BUILD)/logs/8_eco.log \
		--inputs $$($(1)_STAGES)/8_patch.odb $$($(1)_STAGES)/8_patch.nets $$(BACKEND_TCL) flow/eco_droute.tcl flow/eco_route.tcl $$(BACKEND_SDC) \
		--outputs $$($(1)_STAGES)/8_eco.odb $$($(1)_BUILD)/reports/8_eco_drc.rpt \
		--env FLOW_HOME \
		-- sh -c "$$(foreach mode,$$(ECO_ROUTE_$(1)),(env SBR_FLOW_DIR=$$($(1)_BUILD) SBR_ECO_ROUTE=$$(mode) \
			$$(BACKEND_OPENROAD) flow/eco_route.tcl && $$(if $$(filter changed,$$(mode)),! grep -q 'violation type' \
			$$($(1)_BUILD)/reports/8_eco_drc.rpt,true)) ||) false"

# FILL, THRESHOLD SWAP, VIEWS AND GDS
$(1)-final: $(1)-route
	$$(RUN_STAGE) --name $(1)-final --stamp $$($(1)_STAGES)/8_final.hash --log $$($(1)_BUILD)/logs/8_final.log \
		--inputs $$($(1)_STAGES)/8_eco.odb $$($(1)_BUILD)/reports/8_eco_drc.rpt $$(BACKEND_TCL) flow/finish.tcl \
			flow/vt_swap.tcl $$(BACKEND_SDC) \
		--outputs $$($(1)_FINAL).odb $$($(1)_FINAL).def $$($(1)_FINAL).v $$($(1)_FINAL).spef \
		--env FLOW_HOME \
		-- env SBR_FLOW_DIR=$$($(1)_BUILD) sh -c "$$(BACKEND_OPENROAD) flow/finish.tcl && $$(BACKEND_OPENROAD) flow/vt_swap.tcl"

$(1)-gds: $(1)-final
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
		--output $$($(1)_STAGES)/klayout.lyt --reference-dir $$($(1)_STAGES) \
		--lef-files $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
			$$(ASAP7)/lef/fakeram_256x128.lef $$(ASAP7)/lef/fakeram_256x64.lef $$(ASAP7)/lef/fakeregfile_128x64.lef
	$$(RUN_STAGE) --name $(1)-gds --stamp $$($(1)_STAGES)/8_final_gds.hash --log $$($(1)_BUILD)/logs/8_final_gds.log \
		--inputs $$($(1)_FINAL).def $$($(1)_STAGES)/klayout.lyt \
		--outputs $$($(1)_FINAL).gds \
		-- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbr \
			-rd in_def=$$(realpath $$($(1)_STAGES))/8_final.def \
			-rd in_files="$$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $$(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $$(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
			-rd seal_file= -rd layer_map= -rd out_file=$$($(1)_FINAL).gds -rd tech_file=$$($(1)_STAGES)/klayout.lyt \
			-r $$(FLOW_HOME)/util/def2stream.py

$(1): $(1)-gds

# OWN CHECKS OF THE REVISION
# As the base's own checks, on the revision's netlist and chains. The latency figure comes from a
# bench run of the revision's own sign-off configuration.
$(1)-scan-shift-check: $$(SIM_MODELS)
	scripts/scan_shift_check.sh $$($(1)_FINAL).v $$($(1)_CHAINS) build/$(1)/backend/scan_shift.log

$(1)-x-check: $$(SIM_MODELS)
	scripts/x_check.sh $$($(1)_FINAL).v build/$(1)/backend/x_check.log

build/signoff/$(1)-bench/report.json:
	signoff run signoff/sbr_$(1).toml --only bench -j $$(SIGNOFF_JOBS) --out build/signoff/$(1)-bench

$(1)-latency-check: build/signoff/$(1)-bench/report.json
	tclsh scripts/latency_check.tcl build/signoff/$(1)-bench/report.json

# The count is compared with the figures of sign-off's frozen check, whose own verdict is judged in the
# revision's whole sign-off run.
$(1)-count:
	signoff run signoff/sbr_$(1).toml --only frozen -j $$(SIGNOFF_JOBS) --out build/signoff/$(1)-frozen || true
	python3 scripts/eco_count.py $(2)/stages/8_final.def $$($(1)_FINAL).def --report build/signoff/$(1)-frozen/report.json

$(1)-checks: $(1)-scan-shift-check $(1)-x-check $(1)-latency-check $(1)-count

# SIGN-OFF OF THE REVISION
$(1)-signoff: $(1)
	status=0; \
	signoff run signoff/sbr_$(1).toml -j $$(SIGNOFF_JOBS) || status=1; \
	$$(MAKE) -k $(1)-checks || status=1; \
	exit $$$$status
endef

# The synthesis of a revision runs as the base's, in its own work folder.
ORFS_ECO = env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ORFS_ARGS)

# Each variant synthesis is one ABC process.
ECO_VARIANT_JOBS = 3

# ECO 1 patches the flow's own layout of the base (build/flow), ECO 2 patches ECO 1's. Both are routed
# again whole: see the route modes above.
ECO_ROUTE_eco1 = whole
ECO_ROUTE_eco2 = whole

ECO1_AFTER ?= final
ECO2_AFTER ?= eco1-final

$(eval $(call ECO_REVISION,eco1,$(FLOW_BUILD),$(SBR_NETLIST),$(FLOW_STAGES)/5_stitch.chains,$$(ECO1_AFTER)))
$(eval $(call ECO_REVISION,eco2,build/eco1/flow,$(eco1_NETLIST),$(eco1_CHAINS),$$(ECO2_AFTER)))

# BAD INPUT
# A revision whose start and final DEFs differ by 260 added cells must fail the count.
eco-count-fails:
	mkdir -p build/eco
	! python3 scripts/eco_count.py tests/cases/eco_count_start.def tests/cases/eco_count_bad.def \
		> build/eco/eco_count_bad.log 2>&1
	grep -q '^FAIL eco_count: 260 cells added' build/eco/eco_count_bad.log

# A mux in front of an endpoint must be proved: the wrong cofactor in tests/cases/eco_select must leave the
# endpoint to be copied whole, and the right one must give the mux.
ECO_SELECT_CASE = tests/cases/eco_select
ECO_SELECT_RUN = python3 scripts/eco_cone.py --liberty $(ECO_LIBERTY) --new $(ECO_SELECT_CASE)/new.v \
	--base $(ECO_SELECT_CASE)/base.v --design $(ECO_SELECT_CASE)/design.json \
	--database $(ECO_SELECT_CASE)/database.txt --expected $(ECO_SELECT_CASE)/registers.txt --tag eco \
	--select $(ECO_SELECT_CASE)/select.v

eco-select-fails:
	mkdir -p build/eco
	$(ECO_SELECT_RUN) --patch build/eco/eco_select_bad.txt \
		--cofactor $(ECO_SELECT_CASE)/cofactor_bad.ys $(ECO_SELECT_CASE)/cofactor_bad.v > build/eco/eco_select_bad.log 2>&1
	grep -q '^  r is copied whole' build/eco/eco_select_bad.log
	! grep -q 'proved as a mux' build/eco/eco_select_bad.log
	$(ECO_SELECT_RUN) --patch build/eco/eco_select_good.txt \
		--cofactor $(ECO_SELECT_CASE)/cofactor_good.ys $(ECO_SELECT_CASE)/cofactor_good.v > build/eco/eco_select_good.log 2>&1
	grep -q '^select sel: 1 changed endpoints proved as a mux' build/eco/eco_select_good.log
	@echo "eco_cone took the mux on the right cofactor only"
