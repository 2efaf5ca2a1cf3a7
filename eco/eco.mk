# LATE CHANGES
# build/ecoN/src is the base with the patches of ECO 1 to N applied in name order, and
# build/ecoN/design.json points into it. Both are made again when a patch or a base file changes.
ECO_STAGE = python3 scripts/run_stage.py
ECO_BASE = design.json flow/config.mk $(wildcard rtl/* tb/* doc/* sim/* constraints/*)
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

# Other files that a patch changes are copied too, so their content counts.
eco_touched = $(wildcard $(shell sed -n 's|^--- a/\([^[:space:]]*\).*|\1|p' $(1)))

define eco_source
	$(ECO_STAGE) --name $(1)-src --stamp build/$(1)/src.hash --log build/$(1)/src.log \
		--inputs $(ECO_BASE) $(call eco_touched,$(2)) eco/eco_src.py $(2) \
		--outputs build/$(1)/design.json build/$(1)/src/design.json \
		-- python3 eco/eco_src.py --out build/$(1) $(2)
endef

.PHONY: eco1-src eco2-src eco-src-fails eco-test eco-mutants eco-four-lanes eco1-patch-slack eco-patch-slack-fails

eco1-src:
	$(call eco_source,eco1,$(ECO1_PATCHES))

eco2-src:
	$(call eco_source,eco2,$(ECO2_PATCHES))

# The copy must fail on a hunk that does not apply and on a design.json that names a missing file.
eco-src-fails:
	@mkdir -p build/eco-bad
	@for case in hunk:"did not apply" path:"does not hold"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if python3 eco/eco_src.py --out build/eco-bad/$$name tests/cases/eco_src_bad_$$name.patch \
			> build/eco-bad/$$name.log 2>&1; then \
			echo "eco_src took tests/cases/eco_src_bad_$$name.patch"; exit 1; fi; \
		grep -q "$$message" build/eco-bad/$$name.log || { echo "eco_src failed on $$name without '$$message'"; exit 1; }; \
	done
	@echo "eco_src failed on both bad patches as expected"

# HAND MUTANTS
# The bench on ECO 1 and ECO 2 together must catch each edit of the changed lines in eco/eco_mutants.py,
# except the one listed there as out of reach of the ports.
ECO_MUTANT_JOBS = 4

eco-mutants: eco2-src
	python3 eco/eco_mutants.py --src build/eco2/src --out build/eco-mutants -j $(ECO_MUTANT_JOBS)

# REVISION BENCHES
# Each revision's patched bench, and both again at four fill lanes.
eco-test: eco1-src eco2-src
	signoff run signoff/sbr_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1-test
	signoff run signoff/sbr_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco2-test
	$(MAKE) --no-print-directory eco-four-lanes

# FOUR FILL LANES
# FILL_LANES = 4 is a setting that the package keeps. Each revision's bench is built again with it, and
# these runs must pass on that copy, in which an event can reach JM on the other lane pair.
ECO_LANE_RUNS = "+test=modify_followers" \
	$(foreach seed,3 8 44 57,"+test=modify_followers +power_up +verilator+rand+reset+2 +verilator+seed+$(seed)")

eco-four-lanes: eco1-src eco2-src
	python3 eco/eco_lanes.py --src build/eco1/src --out build/eco1/four-lanes $(ECO_LANE_RUNS)
	python3 eco/eco_lanes.py --src build/eco2/src --out build/eco2/four-lanes $(ECO_LANE_RUNS)

# PATCH SLACK
# Setup slack of the patched eco1 database on placement estimates, over the block and at each changed
# endpoint, with the worst paths. An endpoint of the list that the timer does not find fails the report:
# the case names write data bit 64 of a 64-bit register.
ECO1_PATCH_DB ?= build/eco1/flow/stages/8_patch.odb
ECO_PATCH_SLACK = env SBR_CHECK_DB=$(ECO1_PATCH_DB) $(BACKEND_OPENROAD) scripts/eco_patch_slack.tcl

eco1-patch-slack:
	SBR_ECO_REGISTERS=eco/eco1/registers.txt $(ECO_PATCH_SLACK) > build/eco1/patch_slack.log 2>&1
	grep -E '^(setup|endpoints below|changed endpoints)' build/eco1/patch_slack.log

eco-patch-slack-fails:
	! SBR_ECO_REGISTERS=tests/cases/eco_patch_slack_registers.txt $(ECO_PATCH_SLACK) > build/eco1/patch_slack_bad.log 2>&1
	grep -q 'FLW-0870\] 1 listed endpoints have no setup path, first: g_lane\[0\].u_lane.u_journal_match.write_data_q\[64\]' \
		build/eco1/patch_slack_bad.log
	@echo "eco_patch_slack failed on the missing endpoint as expected"
