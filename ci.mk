# CI and full sign-off targets. CI stops at placement: the 72 GBd grade's
# placed netlist and early sign-off, then the 80 GBd grade's placement with
# its spare cells, floorplan checks, early sign-off and bench runs at 0.8 ns.
# `make signoff` rebuilds both grades to GDS, the 80 GBd grade's metal-only
# ECO included.
CI_THREADS ?= 8
SIGNOFF_FULL_DIR := $(BUILD)/signoff/full

.PHONY: ci ci-function ci-layout model-test cases-check signoff signoff-72g signoff-full

ci: check-tools lint model-test cases-check checks-selftest sim ci-function ci-layout ci-grade80 g80-sim

# MODEL
model-test:
	python3 model/test_model.py

# The committed case files must be what the model writes today.
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --output $(BUILD)/cases
	@status=0; for file in $(BUILD)/cases/*; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "stale case file: tests/cases/$$(basename $$file)"; status=1; }; \
	done; exit $$status

# FUNCTION
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# LAYOUT THROUGH PLACEMENT
ci-layout:
	$(MAKE) place check-floorplan check-floorplan-faults PNR_THREADS=$(CI_THREADS)
	$(MAKE) equiv-placed
	$(MAKE) signoff-early-placed THREADS=$(CI_THREADS)

# FULL SIGN-OFF
# Both speed grades from the checkout. For 72 GBd: every level to GDS, the
# sign-off command, the bench runs on the simulator, the project's own checks
# and the mutant proofs; then the ECO on the frozen design's database, with
# the same steps of its own. The 80 GBd grade follows with its own chain
# (grade80/grade80.mk). Either grade runs alone, so the two can run side by
# side. All must pass.
signoff:
	$(MAKE) signoff-72g
	$(MAKE) signoff-grade80

signoff-72g: layout
	$(MAKE) signoff-full sim checks proofs
	$(MAKE) eco
	$(MAKE) signoff-eco eco-sim eco-checks

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --out $(SIGNOFF_FULL_DIR)
