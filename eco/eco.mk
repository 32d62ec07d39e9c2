# ECO
# The frozen design's RTL and scripts stay as they are, so that make still
# rebuilds its database. Every eco/*.patch is applied in name order to a copy
# of the sources, and the ECO is synthesized, laid out and judged from that
# copy, in its own build folder.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_CONFIG := signoff/fulnek_txcal_eco.toml

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PATCHED := $(if $(ECO_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u))
ECO_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(ECO_PATCHED)))

eco_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(ECO_DESIGN) $(1))

.PHONY: eco eco-src eco-synth eco-layout eco-equiv eco-equiv-synth eco-equiv-final eco-sim eco-checks signoff-eco

eco: eco-src eco-synth eco-layout eco-equiv

# PATCHED SOURCES
# The copy is made again when a patch or a copied file changes. Only files
# whose content then differs are written into it, so a bench change alone
# does not start a new synthesis. A hunk that needs fuzz or does not apply
# stops the build.
# $(1) folder of the copy, $(2) patches in the order applied, $(3) files and
# folders copied
define patched_copy
$(1).hash: FORCE
	@mkdir -p $$(dir $(1))
	@hash=$$$$(sha256sum $(2) $$$$(find $(3) -type f | sort) | sha256sum | cut -c1-16); \
	if [ -d $(1) ] && [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -rf $$@ $(1).new && mkdir -p $(1).new && \
	  cp -r --parents $(3) $(1).new && \
	  for patch in $(2); do \
	    echo "applying $$$$patch"; \
	    patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(1).new < $$$$patch || exit 1; \
	  done && \
	  rsync -rc --delete $(1).new/ $(1)/ && rm -rf $(1).new && echo $$$$hash > $$@; \
	fi
endef

$(eval $(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),$(ECO_COPY)))

$(ECO_DESIGN): $(ECO_SRC).hash scripts/patched_design.py
	python3 scripts/patched_design.py --source $(ECO_SRC) --output $@ $(sort $(ECO_COPY) $(ECO_PATCHED))

eco-src: $(ECO_DESIGN)

# SYNTHESIS
# The frozen design's recipe, on the patched RTL and into the ECO's folder.
eco-synth: $(ECO_DESIGN)
	$(MAKE) synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(call eco_design,files)"

# ECO LAYOUT
# The ECO edits the frozen design's routed database and keeps its own under
# the frozen flow's stage names, so that the frozen finish stage runs on it
# unchanged: 5_4_route here is the routed database with the ECO's cells.
ECO_LAYOUT_ENV = PNR_DIR=$(ECO_LAYOUT_DIR) FROZEN_DIR=$(LAYOUT_DIR)

$(eval $(call pnr_stage,5_4_route,eco_busy_window,flow/settings_route.tcl $(LAYOUT_DIR)/5_4_route.hash,$(ECO_LAYOUT_ENV),$(ECO_LAYOUT_DIR)))
$(eval $(call pnr_stage,6_finish,finish,flow/settings_route.tcl $(ECO_LAYOUT_DIR)/5_4_route.hash,$(ECO_LAYOUT_ENV),$(ECO_LAYOUT_DIR)))

$(ECO_LAYOUT_DIR)/6_final.def: $(ECO_LAYOUT_DIR)/6_finish.hash

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_finish.hash flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT_DIR)/6_final.def --platform $(PLATFORM_DIR) --top $(TOP) --out $@

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds

# EQUIVALENCE
# The patched RTL against the ECO's units netlist, then that netlist against
# the ECO's routed one.
eco-equiv: eco-equiv-synth eco-equiv-final

eco-equiv-synth: RTL_FILES = $(call eco_design,files)
eco-equiv-synth: eco-synth
	$(call run_equiv,eco_synth,$(ECO_SYN_DIR)/$(TOP)_units.v)

eco-equiv-final: eco-synth eco-layout
	$(call run_equiv_netlists,eco_final,$(ECO_SYN_DIR)/$(TOP)_units.v,$(ECO_LAYOUT_DIR)/6_final.v)

# SIMULATION
# Every bench run of the ECO's design on the project simulator.
eco-sim: SIM_DIR := $(ECO_SIM_DIR)
eco-sim: RTL_FILES = $(call eco_design,files)
eco-sim: BENCH_TOP = $(call eco_design,bench top)
eco-sim: BENCH_FILES = $(call eco_design,bench files)
eco-sim: $(ECO_SIM_DIR)/runs.txt
	$(run_bench)

$(ECO_SIM_DIR)/runs.txt: $(ECO_DESIGN)
	mkdir -p $(ECO_SIM_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN) > $@

# PROJECT CHECKS
# The ECO adds no scan flop, so the chains are those that the frozen layout
# stitched.
eco-checks: $(ECO_DESIGN)
	$(MAKE) checks CHECK_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) \
	  CHECK_LAYOUT=$(ECO_LAYOUT_DIR)/6_final.def CHECK_SPEF=$(ECO_LAYOUT_DIR)/6_final.spef \
	  CHECK_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v CHECK_CHAINS=$(PNR_DIR)/scan_chains.tsv

# SIGN-OFF
signoff-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(CI_THREADS) --out $(BUILD)/signoff/eco
