SIGNOFF_CONFIG := signoff/sbr.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test mutants coverage bench-cases signoff ci ci-function ci-layout clean

all: place

# FUNCTION
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

BENCH_CASES := $(wildcard tests/cases/bench/*.patch)

# The bench on each broken copy of the RTL must fail with the message that its check gives.
bench-cases:
	@test -n "$(BENCH_CASES)" || { echo "bench-cases: no cases in tests/cases/bench"; exit 1; }
	@status=0; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  line=$$(grep "^$$name|" tests/cases/bench/expected.txt) || { echo "bench-cases: $$name has no expected message"; status=1; continue; }; \
	  scripts/bench_case.sh $$case build/bench-cases/$$name "$$(echo "$$line" | cut -d'|' -f2)" \
	    "$$(echo "$$line" | cut -d'|' -f3)" || status=1; \
	done; \
	exit $$status

# FULL SIGN-OFF
# Rebuilds the layout to GDS, then runs the sign-off command and the team's own checks.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k signoff-own || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks run beside synthesis and placement. The placement keeps its FLOW_THREADS
# (8), and the function part takes CI_FUNCTION_JOBS, so the two stay within the 15 cores. Each part
# is a make of its own with -k, and its output is printed as one block when it ends.
CI_FUNCTION_JOBS = 6

ci:
	$(MAKE) -k -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	$(MAKE) -k -j 1 SIGNOFF_JOBS=$(CI_FUNCTION_JOBS) BENCH_CASE_JOBS=$(CI_FUNCTION_JOBS) test eco-test coverage mutants bench-cases proofs eco-select-fails

ci-layout:
	$(MAKE) -k -j 1 place early check-floorplan check-floorplan-fails

clean:
	rm -rf build/*

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include model/model.mk
include formal/formal.mk
include eco/eco.mk
include eco/revision.mk
