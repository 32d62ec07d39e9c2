# CI and full sign-off targets. CI stops at placement: the 72 GBd grade's
# placed netlist and early sign-off, then the 80 GBd grade's placement with
# its spare cells, floorplan checks, early sign-off and bench runs at 0.8 ns,
# the compact derivative's placement, floorplan checks and early sign-off,
# and one short run of each kind with late synchronizers. `make signoff`
# rebuilds both grades and the compact derivative to GDS, every ECO
# included.
CI_THREADS ?= 8
SIGNOFF_FULL_DIR := $(BUILD)/signoff/full

.PHONY: ci ci-function ci-layout model-test cases-check signoff signoff-72g signoff-compact-all signoff-full

ci: check-tools lint model-test cases-check checks-selftest sim ci-function ci-layout ci-grade80 ci-compact g80-sim late-ci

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
# Both speed grades and the compact derivative from the checkout: each
# grade's release layout, the 80 GBd base and the compact layout. Their
# sources, layouts and equivalence proofs are built first, side by side. The
# four sign-off runs then go side by side with the bench runs, project checks
# and proofs, at pinned thread counts. A run's log is in build/logs; all must
# pass, and a sign-off run passes with SIGNOFF PASS or OPEN. make
# signoff-release applies the release bars to the three release layouts,
# which fail while signoff/pending has a row. Earlier releases keep their own
# targets (signoff-full, signoff-eco, signoff-80g-eco).
GRADE_THREADS ?= 4
SIGNOFF_THREADS ?= 3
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

.PHONY: signoff-build-72g signoff-build-80g signoff-build-compact signoff-handshake-release signoff-80g-handshake-release \
  checks-72g checks-80g checks-compact proofs-72g proofs-80g

signoff:
	$(MAKE) eco-src g80-src g80-eco-src handshake-src g80-handshake-src late-bench
	@$(call side_by_side,signoff-build-72g signoff-build-80g signoff-build-compact)
	@$(call side_by_side,signoff-handshake-release signoff-80g signoff-80g-handshake-release signoff-compact \
	  checks-72g checks-80g checks-compact proofs-72g proofs-80g)

# Either grade alone, one step after the other.
signoff-72g: signoff-build-72g
	$(MAKE) signoff-handshake-release checks-72g proofs-72g

signoff-grade80: signoff-build-80g
	$(MAKE) signoff-80g signoff-80g-handshake-release checks-80g proofs-80g

signoff-compact-all: signoff-build-compact
	$(MAKE) signoff-compact checks-compact

# LAYOUTS
# 72 GBd: the frozen layout, release 1.1's ECO on it and release 1.4's ECO on
# that. 80 GBd: the base, release 1.3's metal-only ECO and release 1.4's.
signoff-build-72g: layout
	$(MAKE) eco-layout
	$(MAKE) handshake

signoff-build-80g: g80
	$(MAKE) g80-eco-layout
	$(MAKE) g80-handshake

signoff-build-compact: compact

# RELEASE LAYOUTS
signoff-handshake-release: $(HANDSHAKE_DESIGN)
	signoff run $(HANDSHAKE_CONFIG) -j $(CI_THREADS) --out $(HANDSHAKE_SIGNOFF_DIR)

signoff-80g-handshake-release: $(G80H_DESIGN)
	signoff run $(G80H_CONFIG) -j $(CI_THREADS) --out $(G80H_SIGNOFF_DIR)

.PHONY: signoff-release
signoff-release: $(HANDSHAKE_DESIGN) $(G80H_DESIGN)
	signoff run $(HANDSHAKE_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/handshake_release
	signoff run $(G80H_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/80g_handshake_release
	signoff run $(COMPACT_CONFIG) -j $(CI_THREADS) --release --out $(BUILD)/signoff/compact_release

# BENCH RUNS, CHECKS AND PROOFS
# The ring node's model checks take as long as a sign-off run, so they go
# beside the bench runs. Each make that writes copies of the changed units
# has a proof folder of its own.
checks-72g:
	$(MAKE) handshake-sim handshake-checks proofs
	$(MAKE) late-sim-72g late-sim-selftest-72g late-races-72g late-verilator-72g

checks-80g:
	$(MAKE) g80-sim g80-sim-race g80-checks g80-equiv-reference PROOF_DIR=$(BUILD)/proofs80
	$(MAKE) g80-handshake-sim g80-handshake-checks g80-spare-use
	$(MAKE) late-sim-80g late-sim-selftest-80g late-races-80g late-verilator-80g

# The compact derivative runs release 1.4's 72 GBd RTL, whose RTL bench
# runs, late synchronizer runs and proofs are those of checks-72g and
# proofs-72g. Its own netlist gets every bench run.
checks-compact:
	$(MAKE) compact-checks compact-check-floorplan compact-netlist-sim

proofs-72g:
	$(MAKE) proof-ring-reset-72g PROOF_DIR=$(BUILD)/proofs72

proofs-80g:
	$(MAKE) proof-reset-race-80g proof-ring-reset-80g PROOF_DIR=$(BUILD)/proofs80

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --out $(SIGNOFF_FULL_DIR)
