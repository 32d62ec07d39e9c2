# 80 GBD SPEED GRADE
# The grade runs release 1.1's logic with a 1.25 GHz word clock. Its sources
# are the ECO's patched copy with grade80/*.patch applied after it, and it has
# its own constraints, flow settings, build folder and sign-off configuration.
# The targets below call this Makefile again with the grade's variables, so
# the 72 GBd grade's rules build the grade unchanged.
G80_DIR := $(BUILD)/g80
G80_SRC := $(G80_DIR)/src
G80_DESIGN := $(G80_DIR)/design.json
G80_CONFIG := signoff/fulnek_txcal_80g.toml
G80_SIGNOFF_DIR := $(BUILD)/signoff/80g
G80_PERIOD_NS := 0.8

G80_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade80/*.patch))
G80_PATCHED := $(if $(G80_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G80_PATCHES) | sort -u))
G80_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(G80_PATCHED)))

g80_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(G80_DESIGN) $(1))

# Every variable that points a rule of the 72 GBd grade at the grade.
G80_VARS = SYN_DIR=$(G80_DIR)/syn RTL_FILES="$(call g80_design,files)" SDC_PREFIX=constraints/fulnek_txcal_80g_ \
  GRADE_SETTINGS=flow/settings_80g.tcl SPARE_CELLS=1 PNR_DIR=$(G80_DIR)/pnr LAYOUT_DIR=$(G80_DIR)/layout \
  WORD_PERIOD_NS=$(G80_PERIOD_NS) LAYOUT_PICTURE=doc/img/placed_80g.png ROUTED_PICTURE=doc/img/layout_80g.png
G80_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(G80_VARS)

.PHONY: g80 g80-src g80-synth g80-place g80-layout g80-equiv g80-equiv-synth g80-equiv-final g80-equiv-reference \
  g80-sim g80-sim-race g80-checks g80-handoff signoff-80g signoff-grade80 ci-grade80

g80: g80-src g80-synth g80-layout g80-equiv

# PATCHED SOURCES
$(eval $(call patched_copy,$(G80_SRC),$(G80_PATCHES),$(G80_COPY)))

$(G80_DESIGN): $(G80_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(G80_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(G80_COPY) $(G80_PATCHED))

g80-src: $(G80_DESIGN)

# SYNTHESIS AND LAYOUT
g80-synth: $(G80_DESIGN)
	$(G80_MAKE) synth

g80-place: g80-synth
	$(G80_MAKE) place place-reports

g80-layout: g80-synth
	$(G80_MAKE) layout layout-reports

# EQUIVALENCE
# The grade's RTL against its units netlist, and that netlist against the
# routed one. The reference target proves every unit of the grade's netlist
# against release 1.1's RTL, so a unit that the grade's patches change is
# shown equal to the one it replaces.
g80-equiv: g80-equiv-synth g80-equiv-final

g80-equiv-synth: RTL_FILES = $(call g80_design,files)
g80-equiv-synth: g80-synth
	$(call run_equiv,g80_synth,$(G80_DIR)/syn/$(TOP)_units.v)

g80-equiv-final: g80-layout
	$(call run_equiv_netlists,g80_final,$(G80_DIR)/syn/$(TOP)_units.v,$(G80_DIR)/layout/6_final.v)

g80-equiv-reference: RTL_FILES = $(call eco_design,files)
g80-equiv-reference: g80-synth eco-src
	$(call run_equiv,g80_reference,$(G80_DIR)/syn/$(TOP)_units.v)

# SIMULATION
# Every bench run of the grade's design at the grade's word clock period.
g80-sim: $(G80_DESIGN)
	$(G80_MAKE) sim SIM_DIR=$(G80_DIR)/sim SIM_DESIGN=$(G80_DESIGN) \
	  BENCH_TOP="$(call g80_design,bench top)" BENCH_FILES="$(call g80_design,bench files)"

# The core reset race that the grade's word clock brings within the
# specified ring clock (design review, C14), at 10 ns of ring_clk.
G80_RACE_RUN := +test=reset_race +ring_ns=10 +seed=15

g80-sim-race: BENCH_TOP = $(call g80_design,bench top)
g80-sim-race: BENCH_FILES = $(call g80_design,bench files)
g80-sim-race: WORD_PERIOD_NS = $(G80_PERIOD_NS)
g80-sim-race: $(G80_DESIGN)
	@$(call run_bench_case,$(G80_DIR)/sim/reset_race_10ns.log,$(G80_RACE_RUN),1,$(call g80_design,files))

# PROJECT CHECKS
g80-checks: $(G80_DESIGN)
	$(G80_MAKE) checks CHECK_DIR=$(G80_DIR)/checks CHECK_DESIGN=$(G80_DESIGN) \
	  CHECK_LAYOUT=$(G80_DIR)/layout/6_final.def CHECK_SPEF=$(G80_DIR)/layout/6_final.spef \
	  CHECK_NETLIST=$(G80_DIR)/layout/6_final.v CHECK_CHAINS=$(G80_DIR)/pnr/scan_chains.tsv

# SIGN-OFF
signoff-80g: $(G80_DESIGN)
	signoff run $(G80_CONFIG) -j $(CI_THREADS) --out $(G80_SIGNOFF_DIR)

# CI
# Placement, the floorplan check and the early sign-off of the grade.
ci-grade80: release80-synth
	$(R80_MAKE) place check-floorplan check-floorplan-spare-faults PNR_THREADS=$(CI_THREADS)
	signoff run $(G80_CONFIG) -j $(CI_THREADS) --early $(PORTS80_DIR)/pnr/fulnek_txcal_placed.def --out $(BUILD)/signoff/80g_early

# HAND-OFF
# The grade is handed off from the metal-only ECO's layout (grade80/eco.mk).
g80-handoff: g80-eco-layout
	$(G80_MAKE) handoff HANDOFF_DIR=$(G80E_DIR)/handoff HANDOFF_LAYOUT_DIR=$(G80E_LAYOUT_DIR) \
	  HANDOFF_SIGNOFF_REPORT=$(G80E_SIGNOFF_DIR)/report.json

# SPARE MAP
# The spare clusters over the registers and macros of the grade's layout.
.PHONY: g80-spare-map
g80-spare-map: release80-layout
	$(PYTHON_EXE) flow/spare_map.py --def $(PORTS80_DIR)/layout/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --out doc/img/spares_80g.png
