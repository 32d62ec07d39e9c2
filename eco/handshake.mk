# 72 GBD HANDSHAKE ECO
# Release 1.1's sources with the 80 GBd grade's settle rule and the snapshot
# handshake patch applied after them, so that both grades run one ring node.
# The layout is a scripted stage on release 1.1's routed database.
HANDSHAKE_DIR := $(BUILD)/handshake
HANDSHAKE_SRC := $(HANDSHAKE_DIR)/src
HANDSHAKE_DESIGN := $(HANDSHAKE_DIR)/design.json
HANDSHAKE_SYN_DIR := $(HANDSHAKE_DIR)/syn
HANDSHAKE_PATCH_FILES := $(sort $(wildcard eco/handshake/*.patch))

HANDSHAKE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade80/eco/*.patch)) $(HANDSHAKE_PATCH_FILES)
HANDSHAKE_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(HANDSHAKE_PATCHES) | sort -u)
HANDSHAKE_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(HANDSHAKE_PATCHED)))

handshake_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(HANDSHAKE_DESIGN) $(1))

.PHONY: handshake-src handshake-synth handshake-equiv-synth handshake-sim

# PATCHED SOURCES
$(eval $(call patched_copy,$(HANDSHAKE_SRC),$(HANDSHAKE_PATCHES),$(HANDSHAKE_COPY)))

$(HANDSHAKE_DESIGN): $(HANDSHAKE_SRC).hash scripts/patched_design.py
	python3 scripts/patched_design.py --source $(HANDSHAKE_SRC) --output $@ $(sort $(HANDSHAKE_COPY) $(HANDSHAKE_PATCHED))

handshake-src: $(HANDSHAKE_DESIGN)

# SYNTHESIS
# The frozen design's recipe on the patched RTL. Its netlist is the reference
# for the ECO's routed netlist; it is not laid out. Each operator is built as
# the frozen design's synthesis built it (the choices file of that run), so
# that the unchanged datapath has the structure of the layout it is compared
# with.
handshake-synth: $(HANDSHAKE_DESIGN) $(SYN_NETLIST)
	$(MAKE) synth SYN_DIR=$(HANDSHAKE_SYN_DIR) RTL_FILES="$(call handshake_design,files)" SYN_LIKE=$(SYN_DIR)/choices.txt

handshake-equiv-synth: RTL_FILES = $(call handshake_design,files)
handshake-equiv-synth: handshake-synth
	$(call run_equiv,handshake_synth,$(HANDSHAKE_SYN_DIR)/$(TOP)_units.v)

# SIMULATION
handshake-sim: SIM_DIR := $(HANDSHAKE_DIR)/sim
handshake-sim: RTL_FILES = $(call handshake_design,files)
handshake-sim: BENCH_TOP = $(call handshake_design,bench top)
handshake-sim: BENCH_FILES = $(call handshake_design,bench files)
handshake-sim: $(HANDSHAKE_DESIGN)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(HANDSHAKE_DESIGN) > $(SIM_DIR)/runs.txt
	$(run_bench)

# ECO LAYOUT
# One stage on release 1.1's final database, in place of the finish stage:
# new cells on fill sites beside their loads, the touched nets routed again,
# and the final views written. Only the fill under the new cells goes.
HANDSHAKE_LAYOUT_DIR := $(HANDSHAKE_DIR)/layout
HANDSHAKE_LAYOUT_ENV = PNR_DIR=$(HANDSHAKE_LAYOUT_DIR) BASE_DIR=$(ECO_LAYOUT_DIR)
HANDSHAKE_CONFIG := signoff/fulnek_txcal_handshake.toml
HANDSHAKE_SIGNOFF_DIR := $(BUILD)/signoff/handshake

.PHONY: handshake handshake-layout handshake-equiv handshake-equiv-final handshake-checks handshake-handoff signoff-handshake

handshake: handshake-src handshake-synth handshake-layout handshake-equiv

$(eval $(call pnr_stage,6_finish,eco_handshake,flow/settings_route.tcl $(ECO_LAYOUT_DIR)/6_finish.hash,$(HANDSHAKE_LAYOUT_ENV),$(HANDSHAKE_LAYOUT_DIR)))

$(HANDSHAKE_LAYOUT_DIR)/6_final.def: $(HANDSHAKE_LAYOUT_DIR)/6_finish.hash

$(HANDSHAKE_LAYOUT_DIR)/6_final.gds: $(HANDSHAKE_LAYOUT_DIR)/6_finish.hash flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(HANDSHAKE_LAYOUT_DIR)/6_final.def --platform $(PLATFORM_DIR) --top $(TOP) --out $@

handshake-layout: $(HANDSHAKE_LAYOUT_DIR)/6_final.gds

# EQUIVALENCE
# The patched RTL against its units netlist, then that netlist against the
# ECO's routed one.
handshake-equiv: handshake-equiv-synth handshake-equiv-final

handshake-equiv-final: handshake-synth handshake-layout
	$(call run_equiv_netlists,handshake_final,$(HANDSHAKE_SYN_DIR)/$(TOP)_units.v,$(HANDSHAKE_LAYOUT_DIR)/6_final.v)

# PROJECT CHECKS
# The ECO adds no flop, so the chains are those that the frozen layout
# stitched.
handshake-checks: $(HANDSHAKE_DESIGN) $(HANDSHAKE_LAYOUT_DIR)/6_final.def
	$(MAKE) checks CHECK_DIR=$(HANDSHAKE_DIR)/checks CHECK_DESIGN=$(HANDSHAKE_DESIGN) \
	  CHECK_LAYOUT=$(HANDSHAKE_LAYOUT_DIR)/6_final.def CHECK_SPEF=$(HANDSHAKE_LAYOUT_DIR)/6_final.spef \
	  CHECK_NETLIST=$(HANDSHAKE_LAYOUT_DIR)/6_final.v CHECK_CHAINS=$(PNR_DIR)/scan_chains.tsv

# SIGN-OFF
signoff-handshake: $(HANDSHAKE_DESIGN)
	signoff run $(HANDSHAKE_CONFIG) -j $(CI_THREADS) --out $(HANDSHAKE_SIGNOFF_DIR)

# HAND-OFF
# The views of this layout, checked against its own sign-off report, so
# this follows signoff-handshake.
handshake-handoff: handshake-layout
	$(MAKE) handoff HANDOFF_DIR=$(HANDSHAKE_DIR)/handoff HANDOFF_LAYOUT_DIR=$(HANDSHAKE_LAYOUT_DIR) \
	  HANDOFF_SIGNOFF_REPORT=$(HANDSHAKE_SIGNOFF_DIR)/report.json
