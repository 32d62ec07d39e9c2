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
# for the ECO's routed netlist; it is not laid out.
handshake-synth: $(HANDSHAKE_DESIGN)
	$(MAKE) synth SYN_DIR=$(HANDSHAKE_SYN_DIR) RTL_FILES="$(call handshake_design,files)"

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
