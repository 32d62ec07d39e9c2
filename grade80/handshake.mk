# 80 GBD HANDSHAKE ECO
# Release 1.3's ECO sources with the snapshot handshake patch applied after
# them. The layout is a second metal-only stage, on the first ECO's final
# database, that rewires spare cells alone.
G80H_DIR := $(BUILD)/g80handshake
G80H_SRC := $(G80H_DIR)/src
G80H_DESIGN := $(G80H_DIR)/design.json

G80H_PATCHES := $(G80E_PATCHES) $(HANDSHAKE_PATCH_FILES)
G80H_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G80H_PATCHES) | sort -u)
G80H_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(G80H_PATCHED)))

g80h_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(G80H_DESIGN) $(1))

.PHONY: g80-handshake-src g80-handshake-synth g80-handshake-equiv-synth g80-handshake-sim

# PATCHED SOURCES
$(eval $(call patched_copy,$(G80H_SRC),$(G80H_PATCHES),$(G80H_COPY)))

$(G80H_DESIGN): $(G80H_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(G80H_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(G80H_COPY) $(G80H_PATCHED))

g80-handshake-src: $(G80H_DESIGN)

# SYNTHESIS
g80-handshake-synth: $(G80H_DESIGN)
	$(G80_MAKE) synth SYN_DIR=$(G80H_DIR)/syn RTL_FILES="$(call g80h_design,files)"

g80-handshake-equiv-synth: RTL_FILES = $(call g80h_design,files)
g80-handshake-equiv-synth: g80-handshake-synth
	$(call run_equiv,g80_handshake_synth,$(G80H_DIR)/syn/$(TOP)_units.v)

# SIMULATION
g80-handshake-sim: $(G80H_DESIGN)
	$(G80_MAKE) sim SIM_DIR=$(G80H_DIR)/sim SIM_DESIGN=$(G80H_DESIGN) RTL_FILES="$(call g80h_design,files)" \
	  BENCH_TOP="$(call g80h_design,bench top)" BENCH_FILES="$(call g80h_design,bench files)"
