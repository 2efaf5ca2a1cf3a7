HANDOFF_BUILD = build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -exit -no_init
HANDOFF_TIMING_TCL = flow/settings.tcl flow/checks.tcl flow/handoff_procs.tcl flow/handoff_timing.tcl

# The thread count reaches the scripts by the environment, so that it does not enter the stage hashes.
export SBR_HANDOFF_THREADS = $(HANDOFF_THREADS)

# REVISIONS
# Final database, GDS and scan chains of each revision. The ECO revisions are built by their own rules.
HANDOFF_BASE_ODB ?= $(BASE_FINAL).odb
HANDOFF_BASE_GDS ?= $(BASE_FINAL).gds
HANDOFF_BASE_CHAINS ?= $(BASE_CHAINS)
HANDOFF_ECO1_ODB ?= build/eco1/flow/stages/8_final.odb
HANDOFF_ECO1_GDS ?= build/eco1/flow/stages/8_final.gds
HANDOFF_ECO1_CHAINS ?= build/eco1/flow/stages/8_eco.chains
HANDOFF_ECO2_ODB ?= build/eco2/flow/stages/8_final.odb
HANDOFF_ECO2_GDS ?= build/eco2/flow/stages/8_final.gds
HANDOFF_ECO2_CHAINS ?= build/eco2/flow/stages/8_eco.chains
HANDOFF_REVISIONS = base eco1 eco2

handoff_variable = $(HANDOFF_$(subst base,BASE,$(subst eco1,ECO1,$(subst eco2,ECO2,$(1))))_$(2))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-order-table pin-order-check pin-order-check-fails
.PHONY: port-timing-check-fails

# One revision at a time, so that one OpenROAD session runs at once.
handoff:
	$(MAKE) handoff-base
	$(MAKE) handoff-eco1
	$(MAKE) handoff-eco2
	$(MAKE) pin-order-check

# VIEWS OF ONE REVISION
# Each corner has its own sessions with only that corner's libraries and parasitics. The hand-off SDCs take
# their port delays from the mean clock arrival that the flow SDC finds on this layout, and their port timing
# must equal the flow SDC's. The Liberty model is then compared with the block's own port timing.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@mkdir -p $(HANDOFF_BUILD)/$*/work
	$(RUN_STAGE) --name $*-gds --stamp $(HANDOFF_BUILD)/$*/work/gds.hash --log $(HANDOFF_BUILD)/$*/work/gds.log \
		--inputs $(call handoff_variable,$*,GDS) $(call handoff_variable,$*,CHAINS) \
		--outputs $(HANDOFF_BUILD)/$*/sbr.gds $(HANDOFF_BUILD)/$*/sbr.chains \
		-- sh -c "cp $(call handoff_variable,$*,GDS) $(HANDOFF_BUILD)/$*/sbr.gds && \
			cp $(call handoff_variable,$*,CHAINS) $(HANDOFF_BUILD)/$*/sbr.chains"
	$(RUN_STAGE) --name $*-views --stamp $(HANDOFF_BUILD)/$*/work/views.hash --log $(HANDOFF_BUILD)/$*/work/views.log \
		--inputs $(call handoff_variable,$*,ODB) flow/settings.tcl flow/handoff_views.tcl \
		--outputs $(HANDOFF_BUILD)/$*/sbr.lef $(HANDOFF_BUILD)/$*/sbr.v $(HANDOFF_BUILD)/$*/sbr_pg.v --env FLOW_HOME \
		-- env SBR_HANDOFF_DB=$(call handoff_variable,$*,ODB) SBR_HANDOFF_DIR=$(HANDOFF_BUILD)/$* \
			$(HANDOFF_OPENROAD) flow/handoff_views.tcl
	@set -e; \
	odb=$(call handoff_variable,$*,ODB); \
	out=$(HANDOFF_BUILD)/$*; \
	work=$$out/work; \
	for corner in $(HANDOFF_CORNERS); do \
		$(RUN_STAGE) --name $*-spef-$$corner --stamp $$work/spef_$$corner.hash --log $$work/spef_$$corner.log \
			--inputs $$odb flow/settings.tcl flow/handoff_parasitics.tcl \
			--outputs $$out/sbr_$$corner.spef --env FLOW_HOME \
			-- env SBR_CORNER=$$corner SBR_HANDOFF_DB=$$odb SBR_HANDOFF_SPEF=$$out/sbr_$$corner.spef \
				$(HANDOFF_OPENROAD) flow/handoff_parasitics.tcl; \
		for mode in $(HANDOFF_MODES); do \
			$(RUN_STAGE) --name $*-arrival-$$mode-$$corner --stamp $$work/arrival_$${mode}_$$corner.hash \
				--log $$work/arrival_$${mode}_$$corner.log \
				--inputs $$odb $$out/sbr_$$corner.spef $(HANDOFF_TIMING_TCL) constraints/sbr_$$mode.sdc /opt/signoff/sdc.tcl \
				--outputs $$work/arrival_$${mode}_$$corner.txt $$work/flow_$${mode}_$$corner.rpt --env FLOW_HOME \
				-- env SBR_CORNER=$$corner SBR_HANDOFF_DB=$$odb SBR_HANDOFF_SPEF=$$out/sbr_$$corner.spef \
					SBR_HANDOFF_SDC=constraints/sbr_$$mode.sdc SBR_HANDOFF_ARRIVAL=$$work/arrival_$${mode}_$$corner.txt \
					SBR_HANDOFF_REPORT=$$work/flow_$${mode}_$$corner.rpt $(HANDOFF_OPENROAD) flow/handoff_timing.tcl; \
			$(RUN_STAGE) --name $*-sdc-$$mode-$$corner --stamp $$work/sdc_$${mode}_$$corner.hash \
				--log $$work/sdc_$${mode}_$$corner.log \
				--inputs constraints/sbr_$$mode.sdc $$work/arrival_$${mode}_$$corner.txt scripts/handoff_sdc.py \
				--outputs $$out/sbr_$${mode}_$$corner.sdc $$work/model_$${mode}_$$corner.sdc \
				-- python3 scripts/handoff_sdc.py --flow-sdc constraints/sbr_$$mode.sdc \
					--arrival $$work/arrival_$${mode}_$$corner.txt --layout "$* ($$odb)" \
					--output $$out/sbr_$${mode}_$$corner.sdc --model-output $$work/model_$${mode}_$$corner.sdc; \
			$(RUN_STAGE) --name $*-check-$$mode-$$corner --stamp $$work/check_$${mode}_$$corner.hash \
				--log $$work/check_$${mode}_$$corner.log \
				--inputs $$odb $$out/sbr_$$corner.spef $(HANDOFF_TIMING_TCL) $$out/sbr_$${mode}_$$corner.sdc \
				--outputs $$work/handoff_$${mode}_$$corner.rpt --env FLOW_HOME \
				-- env SBR_CORNER=$$corner SBR_HANDOFF_DB=$$odb SBR_HANDOFF_SPEF=$$out/sbr_$$corner.spef \
					SBR_HANDOFF_SDC=$$out/sbr_$${mode}_$$corner.sdc SBR_HANDOFF_REPORT=$$work/handoff_$${mode}_$$corner.rpt \
					$(HANDOFF_OPENROAD) flow/handoff_timing.tcl; \
			python3 scripts/compare_port_timing.py check $$work/flow_$${mode}_$$corner.rpt \
				$$work/handoff_$${mode}_$$corner.rpt --output $$work/port_timing_$${mode}_$$corner.txt; \
		done; \
		$(RUN_STAGE) --name $*-model-$$corner --stamp $$work/model_$$corner.hash --log $$work/model_$$corner.log \
			--inputs $$odb $$out/sbr_$$corner.spef $(HANDOFF_TIMING_TCL) $$work/model_func_$$corner.sdc \
			--outputs $$out/sbr_$$corner.lib --env FLOW_HOME \
			-- env SBR_CORNER=$$corner SBR_HANDOFF_DB=$$odb SBR_HANDOFF_SPEF=$$out/sbr_$$corner.spef \
				SBR_HANDOFF_SDC=$$work/model_func_$$corner.sdc SBR_HANDOFF_MODEL=$$out/sbr_$$corner.lib \
				$(HANDOFF_OPENROAD) flow/handoff_timing.tcl; \
		$(RUN_STAGE) --name $*-model-check-$$corner --stamp $$work/model_check_$$corner.hash \
			--log $$work/model_check_$$corner.log \
			--inputs $$out/sbr.lef $$out/sbr_$$corner.lib $$out/sbr_func_$$corner.sdc flow/settings.tcl flow/checks.tcl \
				flow/handoff_procs.tcl flow/handoff_model_check.tcl \
			--outputs $$work/model_func_$$corner.rpt --env FLOW_HOME \
			-- env SBR_CORNER=$$corner SBR_HANDOFF_LEF=$$out/sbr.lef SBR_HANDOFF_MODEL=$$out/sbr_$$corner.lib \
				SBR_HANDOFF_WRAPPER=$$work/wrapper.v SBR_HANDOFF_SDC=$$out/sbr_func_$$corner.sdc \
				SBR_HANDOFF_REPORT=$$work/model_func_$$corner.rpt $(HANDOFF_OPENROAD) flow/handoff_model_check.tcl; \
		python3 scripts/compare_port_timing.py table $$work/handoff_func_$$corner.rpt $$work/model_func_$$corner.rpt \
			--output $$work/model_compare_$$corner.txt; \
	done
	python3 scripts/handoff_summary.py $(HANDOFF_BUILD)/$* --output $(HANDOFF_BUILD)/$*/work/summary.txt

# PIN ORDER
# The table in the integration notes is made from the base abstract, and every revision must keep its pins.
PIN_ORDER_TABLE = doc/pin_order.inc

pin-order-table:
	python3 scripts/pin_order.py table $(HANDOFF_BUILD)/base/sbr.lef --output $(PIN_ORDER_TABLE)

pin-order-check:
	python3 scripts/pin_order.py check --table $(PIN_ORDER_TABLE) \
		$(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_BUILD)/$(revision)/sbr.lef)

# BAD INPUTS
pin-order-check-fails:
	@mkdir -p $(HANDOFF_BUILD)
	! python3 scripts/pin_order.py check tests/cases/pin_order_reference.lef tests/cases/pin_order_swapped.lef \
		> $(HANDOFF_BUILD)/pin_order_bad.log
	grep -q '^FAIL pin_order: .*pin ev_data\[0\] differs' $(HANDOFF_BUILD)/pin_order_bad.log
	grep -q '^FAIL pin_order: .*pin ev_data\[1\] differs' $(HANDOFF_BUILD)/pin_order_bad.log

port-timing-check-fails:
	@mkdir -p $(HANDOFF_BUILD)
	! python3 scripts/compare_port_timing.py check tests/cases/port_timing_flow.rpt tests/cases/port_timing_bad.rpt \
		> $(HANDOFF_BUILD)/port_timing_bad.log
	grep -q '^FAIL port_timing: hold ev_data slack' $(HANDOFF_BUILD)/port_timing_bad.log
