# 80 GBD HANDSHAKE ECO
# Release 1.3's ECO sources with the snapshot handshake patch applied after
# them. The layout is a second metal-only stage, on the first ECO's final
# database, that rewires spare cells alone.
G80H_DIR := $(BUILD)/g80handshake
G80H_SRC := $(G80H_DIR)/src
G80H_DESIGN := $(G80H_DIR)/design.json
G80H_CONFIG := signoff/fulnek_txcal_80g_handshake.toml
G80H_SIGNOFF_DIR := $(BUILD)/signoff/80g_handshake
G80H_LAYOUT_DIR := $(G80H_DIR)/layout

G80H_PATCHES := $(G80E_PATCHES) $(HANDSHAKE_PATCH_FILES)
G80H_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G80H_PATCHES) | sort -u)
G80H_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(G80H_PATCHED)))

g80h_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(G80H_DESIGN) $(1))

.PHONY: g80-handshake g80-handshake-src g80-handshake-synth g80-handshake-layout g80-handshake-equiv \
  g80-handshake-equiv-synth g80-handshake-equiv-final g80-handshake-sim

g80-handshake: g80-handshake-src g80-handshake-synth g80-handshake-layout g80-handshake-equiv

# PATCHED SOURCES
$(eval $(call patched_copy,$(G80H_SRC),$(G80H_PATCHES),$(G80H_COPY)))

$(G80H_DESIGN): $(G80H_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(G80H_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(G80H_COPY) $(G80H_PATCHED))

g80-handshake-src: $(G80H_DESIGN)

# SYNTHESIS
# Each operator is built as the base's synthesis built it (the choices file
# of that run), so that the unchanged datapath has the structure of the
# layout it is compared with.
g80-handshake-synth: $(G80H_DESIGN) g80-synth
	$(G80_MAKE) synth SYN_DIR=$(G80H_DIR)/syn RTL_FILES="$(call g80h_design,files)" SYN_LIKE=$(G80_DIR)/syn/choices.txt

# ECO LAYOUT
# A second metal-only stage, on the first ECO's final database: spare cells
# rewired, the touched nets routed again, and the final views written. Every
# cell, the fill and the taps stay.
G80H_LAYOUT_ENV = PNR_DIR=$(G80H_LAYOUT_DIR) BASE_DIR=$(G80E_LAYOUT_DIR)
$(eval $(call pnr_stage,6_finish,eco_handshake_spares,flow/settings_route.tcl $(G80E_LAYOUT_DIR)/6_finish.hash,$(G80H_LAYOUT_ENV),$(G80H_LAYOUT_DIR)))

$(G80H_LAYOUT_DIR)/6_final.gds: $(G80H_LAYOUT_DIR)/6_finish.hash flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(G80H_LAYOUT_DIR)/6_final.def --platform $(PLATFORM_DIR) --top $(TOP) --out $@

g80-handshake-layout: g80-eco-layout
	$(G80_MAKE) $(G80H_LAYOUT_DIR)/6_final.gds

# EQUIVALENCE
# The patched RTL against its units netlist, then that netlist against the
# routed one, which holds the first ECO's cells with six more spares wired.
g80-handshake-equiv: g80-handshake-equiv-synth g80-handshake-equiv-final

g80-handshake-equiv-synth: RTL_FILES = $(call g80h_design,files)
g80-handshake-equiv-synth: g80-handshake-synth
	$(call run_equiv,g80_handshake_synth,$(G80H_DIR)/syn/$(TOP)_units.v)

g80-handshake-equiv-final: g80-handshake-synth g80-handshake-layout
	$(call run_equiv_netlists,g80_handshake_final,$(G80H_DIR)/syn/$(TOP)_units.v,$(G80H_LAYOUT_DIR)/6_final.v)

# PROJECT CHECKS
# Neither ECO adds a flop, so the chains are those of the base.
.PHONY: g80-handshake-checks signoff-80g-handshake g80-handshake-handoff
g80-handshake-checks: $(G80H_DESIGN)
	$(G80_MAKE) checks CHECK_DIR=$(G80H_DIR)/checks CHECK_DESIGN=$(G80H_DESIGN) \
	  CHECK_LAYOUT=$(G80H_LAYOUT_DIR)/6_final.def CHECK_SPEF=$(G80H_LAYOUT_DIR)/6_final.spef \
	  CHECK_NETLIST=$(G80H_LAYOUT_DIR)/6_final.v CHECK_CHAINS=$(G80_DIR)/pnr/scan_chains.tsv

# SIGN-OFF
signoff-80g-handshake: $(G80H_DESIGN)
	signoff run $(G80H_CONFIG) -j $(CI_THREADS) --out $(G80H_SIGNOFF_DIR)

# HAND-OFF
# The views of this layout, checked against its own sign-off report, so the
# target comes after signoff-80g-handshake.
g80-handshake-handoff: g80-handshake-layout
	$(G80_MAKE) handoff HANDOFF_DIR=$(G80H_DIR)/handoff HANDOFF_LAYOUT_DIR=$(G80H_LAYOUT_DIR) \
	  HANDOFF_SIGNOFF_REPORT=$(G80H_SIGNOFF_DIR)/report.json

# SPARE USE
# Every spare that the two ECOs wired, with the net it drives and the ECO
# that first used it, and the pool left by kind and by unit of control logic.
.PHONY: g80-spare-use g80-spare-use-faults
G80H_SPARE_USE := $(G80H_DIR)/spare_use.txt
G80H_SPARE_LAYOUTS := --layout base=$(G80_DIR)/layout/6_final.def --layout ring_settle=$(G80E_LAYOUT_DIR)/6_final.def \
  --layout handshake=$(G80H_LAYOUT_DIR)/6_final.def

g80-spare-use: g80-handshake-layout
	python3 flow/spare_use.py $(G80H_SPARE_LAYOUTS) --settings flow/settings_80g.tcl \
	  --clusters $(G80_DIR)/pnr/reports/spare_cells.txt --out $(G80H_SPARE_USE)
	@cat $(G80H_SPARE_USE)

# The report must stop on a DEF line that it cannot read and on a missing
# layout.
G80H_SPARE_FAULT_DEF := $(G80H_DIR)/spare_faults/unreadable.def
g80-spare-use-faults: g80-handshake-layout
	mkdir -p $(dir $(G80H_SPARE_FAULT_DEF))
	sed '/^COMPONENTS /a\    - spare_00_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 100' $(G80H_LAYOUT_DIR)/6_final.def > $(G80H_SPARE_FAULT_DEF)
	@status=0; \
	for layouts in "--layout handshake=$(G80H_SPARE_FAULT_DEF)" "--layout handshake=$(G80H_DIR)/spare_faults/missing.def"; do \
	  if python3 flow/spare_use.py $$layouts --settings flow/settings_80g.tcl --clusters $(G80_DIR)/pnr/reports/spare_cells.txt \
	    --out $(dir $(G80H_SPARE_FAULT_DEF))report.txt; then \
	    echo "spare report passed on $$layouts"; status=1; \
	  else echo "spare report stopped on $$layouts, as it must"; fi; \
	done; \
	rm -f $(G80H_SPARE_FAULT_DEF); exit $$status

# SIMULATION
g80-handshake-sim: $(G80H_DESIGN)
	$(G80_MAKE) sim SIM_DIR=$(G80H_DIR)/sim SIM_DESIGN=$(G80H_DESIGN) RTL_FILES="$(call g80h_design,files)" \
	  BENCH_TOP="$(call g80h_design,bench top)" BENCH_FILES="$(call g80h_design,bench files)"
