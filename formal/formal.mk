PROOF_OUT := build/formal
PROOF_CASES := $(wildcard tests/cases/formal/*.patch)
PROPERTY_TABLE := tests/cases/formal/properties.txt

.PHONY: proofs

# MUTANT PROOFS
# Each case must end as listed: proved equivalent to the RTL, or shown different by a counterexample.
# A property case must be proved on the RTL, or fail on its mutant at exactly the listed rule.
proofs:
	@test -n "$(PROOF_CASES)" || { echo "proofs: no cases in tests/cases/formal"; exit 1; }
	@status=0; \
	for case in $(PROOF_CASES); do \
	  name=$$(basename $$case .patch); \
	  line=$$(grep "^$$name " tests/cases/formal/expected.txt) || { echo "proofs: $$name has no expected result"; status=1; continue; }; \
	  expected=$$(echo $$line | cut -d' ' -f2); \
	  code=0; scripts/mutant_proof.sh $$case $(PROOF_OUT)/$$name $$(echo $$line | cut -d' ' -f3) || code=$$?; \
	  if [ $$code -eq 0 ] && [ $$expected = proved ]; then continue; fi; \
	  if [ $$code -eq 1 ] && [ $$expected = counterexample ]; then continue; fi; \
	  echo "proofs: $$name did not end as $$expected"; status=1; \
	done; \
	test -s $(PROPERTY_TABLE) || { echo "proofs: no property cases in $(PROPERTY_TABLE)"; status=1; }; \
	while read -r name harness patch expected rule; do \
	  code=0; result=$$(scripts/property_proof.sh $$harness $(PROOF_OUT)/properties/$$name $$patch < /dev/null) || code=$$?; \
	  echo "$$result"; \
	  failed=$$(echo "$$result" | sed -n 's/.*: counterexample, //p' | sed 's/ (step [0-9]*)//g; s/ *$$//'); \
	  if [ $$code -eq 0 ] && [ $$expected = proved ]; then continue; fi; \
	  if [ $$code -eq 1 ] && [ $$expected = counterexample ] && [ "$$failed" = "$$rule" ]; then continue; fi; \
	  echo "proofs: property case $$name did not end as $$expected $$rule"; status=1; \
	done < $(PROPERTY_TABLE); \
	exit $$status
