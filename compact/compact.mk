# COMPACT DERIVATIVE
# Release 1.4's 72 GBd function (the handshake ECO's patched sources) in an
# outline at most 120 um tall. It is synthesized afresh for a base of its
# own, with spare cells from the start, and laid out by the block's flow
# with flow/settings_compact.tcl. The rules below call this Makefile again
# with the derivative's variables, as the 80 GBd grade does.
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/fulnek_txcal_compact.toml
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/compact

COMPACT_VARS = SYN_DIR=$(COMPACT_DIR)/syn RTL_FILES="$(call ports_design,files)" SYN_LIKE= \
  GRADE_SETTINGS=flow/settings_compact.tcl SPARE_CELLS=1 PNR_DIR=$(COMPACT_DIR)/pnr LAYOUT_DIR=$(COMPACT_DIR)/layout \
  LIMITS_FILE=signoff/fulnek_txcal_compact.limits.toml LAYOUT_PICTURE=doc/img/placed_compact.png ROUTED_PICTURE=doc/img/layout_compact.png
COMPACT_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_VARS)

.PHONY: compact compact-synth ci-compact compact-place compact-layout compact-equiv compact-equiv-synth compact-equiv-final \
  compact-checks compact-handoff signoff-compact

compact: compact-synth compact-layout compact-equiv

# SYNTHESIS AND LAYOUT
compact-synth: $(PORTS_DESIGN)
	$(COMPACT_MAKE) synth

compact-place: compact-synth
	$(COMPACT_MAKE) place place-reports

compact-layout: compact-synth
	$(COMPACT_MAKE) layout layout-reports

# EQUIVALENCE
compact-equiv: compact-equiv-synth compact-equiv-final

compact-equiv-synth: RTL_FILES = $(call ports_design,files)
compact-equiv-synth: compact-synth
	$(call run_equiv,compact_synth,$(COMPACT_DIR)/syn/$(TOP)_units.v)

compact-equiv-final: compact-layout
	$(call run_equiv_netlists,compact_final,$(COMPACT_DIR)/syn/$(TOP)_units.v,$(COMPACT_DIR)/layout/6_final.v)

# PROJECT CHECKS
compact-checks: $(PORTS_DESIGN)
	$(COMPACT_MAKE) checks CHECK_DIR=$(COMPACT_DIR)/checks CHECK_DESIGN=$(PORTS_DESIGN) \
	  CHECK_LAYOUT=$(COMPACT_DIR)/layout/6_final.def CHECK_SPEF=$(COMPACT_DIR)/layout/6_final.spef \
	  CHECK_NETLIST=$(COMPACT_DIR)/layout/6_final.v CHECK_CHAINS=$(COMPACT_DIR)/pnr/scan_chains.tsv

# NETLIST BENCH
# Every bench run of the design on the derivative's final netlist, in the
# simulator, with the kit's cell models (LVT and SLVT cells mapped onto the
# RVT models, as the reset check does).
COMPACT_SIM_DIR ?= $(COMPACT_DIR)/netlist_sim
COMPACT_SIM_NETLIST ?= $(COMPACT_DIR)/layout/6_final.v
COMPACT_CELL_MODELS = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); import sim_cells; print(" ".join(sim_cells.kit_files()))')

.PHONY: compact-netlist-sim
compact-netlist-sim: BENCH_TOP = $(call ports_design,bench top)
compact-netlist-sim: BENCH_FILES = $(call ports_design,bench files)
compact-netlist-sim: KIT_SIM_MODELS = $(COMPACT_CELL_MODELS) $(COMPACT_SIM_DIR)/cells.v
compact-netlist-sim: compact-layout
	mkdir -p $(COMPACT_SIM_DIR)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import sim_cells; sim_cells.write_models(sys.argv[1], sys.argv[2])' \
	  $(COMPACT_SIM_NETLIST) $(COMPACT_SIM_DIR)/cells.v
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PORTS_DESIGN) > $(COMPACT_SIM_DIR)/runs.txt
	@status=0; index=0; \
	while IFS= read -r plusargs; do \
	  index=$$((index + 1)); echo "netlist run $$index: $$plusargs"; \
	  ( $(call run_bench_case,$(COMPACT_SIM_DIR)/run_$$index.log,$$plusargs,$$index,$(COMPACT_SIM_NETLIST)) ) || status=1; \
	done < $(COMPACT_SIM_DIR)/runs.txt; \
	test $$index -gt 0 && exit $$status

# SIGN-OFF
signoff-compact: $(PORTS_DESIGN)
	signoff run $(COMPACT_CONFIG) -j $(CI_THREADS) --out $(COMPACT_SIGNOFF_DIR)

# HAND-OFF
compact-handoff: compact-layout
	$(COMPACT_MAKE) handoff HANDOFF_DIR=$(COMPACT_DIR)/handoff HANDOFF_LAYOUT_DIR=$(COMPACT_DIR)/layout \
	  HANDOFF_SIGNOFF_REPORT=$(COMPACT_SIGNOFF_DIR)/report.json

# FLOORPLAN CHECK
# The derivative's placed design against its own plan, and the faults that
# the check must catch on it.
.PHONY: compact-check-floorplan
compact-check-floorplan: compact-synth
	$(COMPACT_MAKE) place check-floorplan check-floorplan-faults check-floorplan-spare-faults

# BUMP MODEL
# Sign-off's feed points for the derivative must be those that the layout
# flow writes for its placed design.
COMPACT_BUMPS ?= signoff/fulnek_txcal_compact.bumps.toml
.PHONY: compact-bumps-check
compact-bumps-check: compact-synth
	$(COMPACT_MAKE) place-reports
	@sed -n '/^sources/,$$p' $(COMPACT_BUMPS) | diff -q - $(COMPACT_DIR)/pnr/reports/feed_points.toml > /dev/null \
	  || { echo "$(COMPACT_BUMPS) differs from the feed points of the placed design"; exit 1; }
	@echo "bump model: $(COMPACT_BUMPS) matches the placed design"

# CI
# Placement, the floorplan checks, the bump model and the early sign-off of
# the derivative.
ci-compact: compact-synth
	$(COMPACT_MAKE) place check-floorplan check-floorplan-faults check-floorplan-spare-faults PNR_THREADS=$(CI_THREADS)
	$(MAKE) compact-bumps-check PNR_THREADS=$(CI_THREADS)
	signoff run $(COMPACT_CONFIG) -j $(CI_THREADS) --early $(COMPACT_DIR)/pnr/fulnek_txcal_placed.def --out $(BUILD)/signoff/compact_early

# PICTURES
.PHONY: compact-pictures
compact-pictures: compact-layout
	$(COMPACT_MAKE) layout-picture routed-picture

# SPARE MAP
.PHONY: compact-spare-map
compact-spare-map: compact-layout
	$(PYTHON_EXE) flow/spare_map.py --def $(COMPACT_DIR)/layout/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --out doc/img/spares_compact.png
