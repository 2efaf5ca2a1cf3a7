PROOF_OUT := build/formal
PROOF_CASES := $(wildcard tests/cases/formal/*.patch)
PROPERTY_TABLE := tests/cases/formal/properties.txt

.PHONY: proofs eco1-partial-proof

# MUTANT PROOFS
# Each case must end as listed: proved equivalent to the RTL, or shown different by a counterexample.
# A property case must be proved on the RTL, or fail on its mutant at exactly the listed rule.
proofs: eco1-partial-proof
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

# ECO 1 PARTIAL FLAG
# ECO 1's fill lane and journal match against the adder and compare that run eco1-i was built from, with
# the flag qualified by the lane's valid bit in both (formal/eco1_partial_reference.patch on the frozen
# RTL). Every signal named alike in both, registers included, must be proved equal over its logic back to
# the matched signals before it, so the two agree from any state in which their registers agree. The case
# drops the 20-bit wrap of n < q + f and must leave the flag unproved.
ECO1_PARTIAL_CASE := tests/cases/formal/eco1/partial-no-wrap.patch

eco1-partial-proof: eco1-src
	scripts/eco_partial_proof.sh - $(PROOF_OUT)/eco1-partial
	@code=0; result=$$(scripts/eco_partial_proof.sh $(ECO1_PARTIAL_CASE) $(PROOF_OUT)/eco1-partial-no-wrap) || code=$$?; \
	echo "$$result"; \
	if [ $$code -ne 1 ] || ! echo "$$result" | grep -q 'unproved: partial u_journal_match.partial$$'; then \
	  echo "eco1-partial-proof: $(ECO1_PARTIAL_CASE) did not leave exactly the flag unproved"; exit 1; fi
