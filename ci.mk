# CI and full sign-off targets. CI stops at placement: the 72 GBd grade's
# bench runs, placed netlist and early sign-off, then the 80 GBd grade's
# placement with its spare cells, floorplan checks, early sign-off and bench
# runs at 0.8 ns, the compact derivative's placement, floorplan checks and
# early sign-off, and one short run of each kind with late synchronizers.
# `make signoff` rebuilds both grades and the compact derivative to GDS.
CI_THREADS ?= 8
SIGNOFF_FULL_DIR := $(BUILD)/signoff/full

.PHONY: ci ci-lint ci-function ci-layout model-test cases-check signoff signoff-72g signoff-compact-all signoff-full

ci: check-tools ci-lint model-test cases-check checks-selftest ports-sim ci-function ci-layout ci-grade80 ci-compact release80-sim late-ci

# RTL
ci-lint: $(PORTS_DESIGN) $(PORTS80_DESIGN)
	$(MAKE) lint RTL_FILES="$(call ports_design,files)"
	$(MAKE) lint RTL_FILES="$(call ports80_design,files)"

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
ci-function: $(PORTS_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# LAYOUT THROUGH PLACEMENT
ci-layout: release72-synth
	$(R72_MAKE) place check-floorplan check-floorplan-faults PNR_THREADS=$(CI_THREADS)
	$(R72_MAKE) equiv-placed
	$(R72_MAKE) signoff-early-placed THREADS=$(CI_THREADS)

# FULL SIGN-OFF
# Both speed grades and the compact derivative from the checkout. Their
# sources, layouts and equivalence proofs are built first, side by side. The
# three sign-off runs then go side by side with the bench runs, project checks
# and proofs, at pinned thread counts. A run's log is in build/logs; all must
# pass, and a sign-off run passes with SIGNOFF PASS or OPEN. make
# signoff-release applies the release bars to the three layouts, which fail
# while signoff/pending has a row.
GRADE_THREADS ?= 4
SIGNOFF_THREADS ?= 4
SIDE_LOG_DIR := $(BUILD)/logs

# $(1) targets, each in a make of its own with its log in build/logs
define side_by_side
mkdir -p $(SIDE_LOG_DIR); \
pids=""; for target in $(1); do \
  $(MAKE) $$target THREADS=$(GRADE_THREADS) CI_THREADS=$(SIGNOFF_THREADS) > $(SIDE_LOG_DIR)/$$target.log 2>&1 & \
  pids="$$pids $$!:$$target"; \
done; \
status=0; for entry in $$pids; do \
  target=$${entry#*:}; \
  if wait $${entry%%:*}; then echo "PASS $$target"; \
  else echo "FAIL $$target (see $(SIDE_LOG_DIR)/$$target.log)"; tail -20 $(SIDE_LOG_DIR)/$$target.log; status=1; fi; \
done; exit $$status
endef

.PHONY: signoff-build-72g signoff-build-80g signoff-build-compact \
  checks-72g checks-80g checks-compact proofs-72g proofs-80g

# Every patched copy that a part below reads is made here first, because
# parts that make the same copy side by side clobber each other's files.
# The hand-off views come last, since their check compares them with the
# sign-off runs' reports.
signoff:
	$(MAKE) ports-src ports80-src ports16-src ports16-80-src eco-src g80-src g80-eco-src handshake-src late-bench
	@$(call side_by_side,signoff-build-72g signoff-build-80g signoff-build-compact)
	@$(call side_by_side,signoff-release72 signoff-release80 signoff-compact \
	  checks-72g checks-80g checks-compact proofs-72g proofs-80g)
	@$(call side_by_side,release72-handoff release80-handoff compact-handoff)

# Either grade alone, one step after the other.
signoff-72g: signoff-build-72g
	$(MAKE) signoff-release72 checks-72g proofs-72g

signoff-grade80: signoff-build-80g
	$(MAKE) signoff-release80 checks-80g proofs-80g

signoff-compact-all: signoff-build-compact
	$(MAKE) signoff-compact checks-compact

# LAYOUTS
signoff-build-72g: release72

signoff-build-80g: release80

signoff-build-compact: compact

.PHONY: signoff-release
signoff-release: $(PORTS_DESIGN) $(PORTS80_DESIGN)
	signoff run $(R72_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/release72_release
	signoff run $(R80_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/release80_release
	signoff run $(COMPACT_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/compact_release

# BENCH RUNS, CHECKS AND PROOFS
# The ring node's model checks take as long as a sign-off run, so they go
# beside the bench runs. Each make that writes copies of the changed units
# has a proof folder of its own.
checks-72g:
	$(MAKE) ports-sim release72-checks proofs
	$(MAKE) late-sim-72g late-sim-selftest-72g late-start-72g late-start-selftest-72g late-races-72g late-verilator-72g

checks-80g:
	$(MAKE) release80-sim release80-sim-race release80-checks PROOF_DIR=$(BUILD)/proofs80
	$(MAKE) late-sim-80g late-sim-selftest-80g late-start-80g late-start-selftest-80g late-races-80g late-verilator-80g

# The compact derivative runs the 72 GBd RTL, whose RTL bench runs, late
# synchronizer runs and proofs are those of checks-72g and proofs-72g. Its
# own netlist gets every bench run.
checks-compact:
	$(MAKE) compact-checks compact-check-floorplan compact-netlist-sim

proofs-72g:
	$(MAKE) proof-ring-reset-72g PROOF_DIR=$(BUILD)/proofs72

proofs-80g:
	$(MAKE) proof-reset-race-80g proof-ring-reset-80g PROOF_DIR=$(BUILD)/proofs80

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --out $(SIGNOFF_FULL_DIR)
