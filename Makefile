SIGNOFF_CONFIG := signoff/sbr.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test mutants coverage signoff ci clean

all: place

# FUNCTION
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# FULL SIGN-OFF
# Rebuilds the layout to GDS, then runs the sign-off command and the team's own checks.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k signoff-own || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: test coverage mutants place early check-floorplan check-floorplan-fails

clean:
	rm -rf build/*

include flow/flow.mk
include flow/backend.mk
include model/model.mk
include eco/revision.mk
