# RELEASE 1.7
# Release 1.5's sources of each grade with the port mends of eco/ports/
# applied after them (release 1.6: a stalled pass ends on an abort, a
# readback reads as pending from the status byte that accepts it, and
# trim_clk is held low while the trim registers are in reset), then the
# snapshot mend of eco/snapshot/ (release 1.7: no snapshot is loaded while
# the core is still acting on a transfer). Both grades are new runs of the
# block's flow on these sources, and the compact derivative is laid out from
# the 72 GBd one (compact/compact.mk). The rules below call this Makefile
# again with each grade's variables, as the 80 GBd grade's rules do.
PORTS16_PATCH_FILES := $(sort $(wildcard eco/ports/*.patch))
PORTS_PATCH_FILES := $(PORTS16_PATCH_FILES) $(sort $(wildcard eco/snapshot/*.patch))

ports_patched = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(1) | sort -u)
ports_copy = rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(call ports_patched,$(1))))
design_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# 72 GBD SOURCES
PORTS_DIR := $(BUILD)/ports
PORTS_SRC := $(PORTS_DIR)/src
PORTS_DESIGN := $(PORTS_DIR)/design.json
PORTS_PATCHES := $(HANDSHAKE_PATCHES) $(PORTS_PATCH_FILES)
PORTS_COPY := $(call ports_copy,$(PORTS_PATCHES))

ports_design = $(call design_value,$(PORTS_DESIGN),$(1))

$(eval $(call patched_copy,$(PORTS_SRC),$(PORTS_PATCHES),$(PORTS_COPY)))

$(PORTS_DESIGN): $(PORTS_SRC).hash scripts/patched_design.py
	python3 scripts/patched_design.py --source $(PORTS_SRC) --output $@ $(sort $(PORTS_COPY) $(call ports_patched,$(PORTS_PATCHES)))

# 80 GBD SOURCES
PORTS80_DIR := $(BUILD)/ports80
PORTS80_SRC := $(PORTS80_DIR)/src
PORTS80_DESIGN := $(PORTS80_DIR)/design.json
PORTS80_PATCHES := $(G80H_PATCHES) $(PORTS_PATCH_FILES)
PORTS80_COPY := $(call ports_copy,$(PORTS80_PATCHES))

ports80_design = $(call design_value,$(PORTS80_DESIGN),$(1))

$(eval $(call patched_copy,$(PORTS80_SRC),$(PORTS80_PATCHES),$(PORTS80_COPY)))

$(PORTS80_DESIGN): $(PORTS80_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(PORTS80_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(PORTS80_COPY) $(call ports_patched,$(PORTS80_PATCHES)))

.PHONY: ports-src ports80-src ports-sim
ports-src: $(PORTS_DESIGN)
ports80-src: $(PORTS80_DESIGN)

# RELEASE 1.6 SOURCES
# Without the snapshot mend, for the runs that must fail on release 1.6.
PORTS16_DIR := $(BUILD)/ports16
PORTS16_SRC := $(PORTS16_DIR)/src
PORTS16_DESIGN := $(PORTS16_DIR)/design.json
PORTS16_PATCHES := $(HANDSHAKE_PATCHES) $(PORTS16_PATCH_FILES)
PORTS16_COPY := $(call ports_copy,$(PORTS16_PATCHES))

ports16_design = $(call design_value,$(PORTS16_DESIGN),$(1))

$(eval $(call patched_copy,$(PORTS16_SRC),$(PORTS16_PATCHES),$(PORTS16_COPY)))

$(PORTS16_DESIGN): $(PORTS16_SRC).hash scripts/patched_design.py
	python3 scripts/patched_design.py --source $(PORTS16_SRC) --output $@ $(sort $(PORTS16_COPY) $(call ports_patched,$(PORTS16_PATCHES)))

PORTS16_80_DIR := $(BUILD)/ports16_80
PORTS16_80_SRC := $(PORTS16_80_DIR)/src
PORTS16_80_DESIGN := $(PORTS16_80_DIR)/design.json
PORTS16_80_PATCHES := $(G80H_PATCHES) $(PORTS16_PATCH_FILES)
PORTS16_80_COPY := $(call ports_copy,$(PORTS16_80_PATCHES))

ports16_80_design = $(call design_value,$(PORTS16_80_DESIGN),$(1))

$(eval $(call patched_copy,$(PORTS16_80_SRC),$(PORTS16_80_PATCHES),$(PORTS16_80_COPY)))

$(PORTS16_80_DESIGN): $(PORTS16_80_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(PORTS16_80_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(PORTS16_80_COPY) $(call ports_patched,$(PORTS16_80_PATCHES)))

.PHONY: ports16-src ports16-80-src
ports16-src: $(PORTS16_DESIGN)
ports16-80-src: $(PORTS16_80_DESIGN)

# GRADE VARIABLES
R72_VARS = SYN_DIR=$(PORTS_DIR)/syn RTL_FILES="$(call ports_design,files)" SYN_LIKE= \
  PNR_DIR=$(PORTS_DIR)/pnr LAYOUT_DIR=$(PORTS_DIR)/layout
R80_VARS = SYN_DIR=$(PORTS80_DIR)/syn RTL_FILES="$(call ports80_design,files)" SYN_LIKE= SDC_PREFIX=constraints/fulnek_txcal_80g_ \
  GRADE_SETTINGS=flow/settings_80g.tcl SPARE_CELLS=1 PNR_DIR=$(PORTS80_DIR)/pnr LAYOUT_DIR=$(PORTS80_DIR)/layout \
  WORD_PERIOD_NS=$(G80_PERIOD_NS) LAYOUT_PICTURE=doc/img/placed_80g.png ROUTED_PICTURE=doc/img/layout_80g.png
R72_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(R72_VARS)
R80_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(R80_VARS)

R72_CONFIG := signoff/fulnek_txcal.toml
R80_CONFIG := signoff/fulnek_txcal_80g.toml

.PHONY: release72 release72-synth release72-place release72-layout release72-equiv release72-equiv-synth release72-equiv-final \
  release72-checks release72-handoff signoff-release72 \
  release80 release80-synth release80-place release80-layout release80-equiv release80-equiv-synth release80-equiv-final \
  release80-sim release80-sim-race release80-checks release80-handoff signoff-release80

release72: release72-synth release72-layout release72-equiv
release80: release80-synth release80-layout release80-equiv

# SYNTHESIS AND LAYOUT
release72-synth: $(PORTS_DESIGN)
	$(R72_MAKE) synth

release72-place: release72-synth
	$(R72_MAKE) place place-reports

release72-layout: release72-synth
	$(R72_MAKE) layout layout-reports

release80-synth: $(PORTS80_DESIGN)
	$(R80_MAKE) synth

release80-place: release80-synth
	$(R80_MAKE) place place-reports

release80-layout: release80-synth
	$(R80_MAKE) layout layout-reports

# EQUIVALENCE
# Each grade's RTL against its units netlist, and that netlist against the
# routed one.
release72-equiv: release72-equiv-synth release72-equiv-final

release72-equiv-synth: RTL_FILES = $(call ports_design,files)
release72-equiv-synth: release72-synth
	$(call run_equiv,release72_synth,$(PORTS_DIR)/syn/$(TOP)_units.v)

release72-equiv-final: release72-layout
	$(call run_equiv_netlists,release72_final,$(PORTS_DIR)/syn/$(TOP)_units.v,$(PORTS_DIR)/layout/6_final.v)

release80-equiv: release80-equiv-synth release80-equiv-final

release80-equiv-synth: RTL_FILES = $(call ports80_design,files)
release80-equiv-synth: release80-synth
	$(call run_equiv,release80_synth,$(PORTS80_DIR)/syn/$(TOP)_units.v)

release80-equiv-final: release80-layout
	$(call run_equiv_netlists,release80_final,$(PORTS80_DIR)/syn/$(TOP)_units.v,$(PORTS80_DIR)/layout/6_final.v)

# RTL BENCH
# Every bench run of each grade's RTL at its word clock period, and the
# 80 GBd core reset race at 10 ns of ring_clk.
ports-sim: $(PORTS_DESIGN)
	$(MAKE) sim SIM_DIR=$(PORTS_DIR)/sim SIM_DESIGN=$(PORTS_DESIGN) RTL_FILES="$(call ports_design,files)" \
	  BENCH_TOP="$(call ports_design,bench top)" BENCH_FILES="$(call ports_design,bench files)"

release80-sim: $(PORTS80_DESIGN)
	$(R80_MAKE) sim SIM_DIR=$(PORTS80_DIR)/sim SIM_DESIGN=$(PORTS80_DESIGN) \
	  BENCH_TOP="$(call ports80_design,bench top)" BENCH_FILES="$(call ports80_design,bench files)"

release80-sim-race: BENCH_TOP = $(call ports80_design,bench top)
release80-sim-race: BENCH_FILES = $(call ports80_design,bench files)
release80-sim-race: WORD_PERIOD_NS = $(G80_PERIOD_NS)
release80-sim-race: $(PORTS80_DESIGN)
	@$(call run_bench_case,$(PORTS80_DIR)/sim/reset_race_10ns.log,$(G80_RACE_RUN),1,$(call ports80_design,files))

# PROJECT CHECKS
release72-checks: $(PORTS_DESIGN)
	$(R72_MAKE) checks CHECK_DIR=$(PORTS_DIR)/checks CHECK_DESIGN=$(PORTS_DESIGN) \
	  CHECK_LAYOUT=$(PORTS_DIR)/layout/6_final.def CHECK_SPEF=$(PORTS_DIR)/layout/6_final.spef \
	  CHECK_NETLIST=$(PORTS_DIR)/layout/6_final.v CHECK_CHAINS=$(PORTS_DIR)/pnr/scan_chains.tsv

release80-checks: $(PORTS80_DESIGN)
	$(R80_MAKE) checks CHECK_DIR=$(PORTS80_DIR)/checks CHECK_DESIGN=$(PORTS80_DESIGN) \
	  CHECK_LAYOUT=$(PORTS80_DIR)/layout/6_final.def CHECK_SPEF=$(PORTS80_DIR)/layout/6_final.spef \
	  CHECK_NETLIST=$(PORTS80_DIR)/layout/6_final.v CHECK_CHAINS=$(PORTS80_DIR)/pnr/scan_chains.tsv

# SIGN-OFF
signoff-release72: $(PORTS_DESIGN)
	signoff run $(R72_CONFIG) -j $(CI_THREADS) --out $(BUILD)/signoff/release72

signoff-release80: $(PORTS80_DESIGN)
	signoff run $(R80_CONFIG) -j $(CI_THREADS) --out $(BUILD)/signoff/release80

# HAND-OFF
release72-handoff: release72-layout
	$(R72_MAKE) handoff HANDOFF_DIR=$(PORTS_DIR)/handoff HANDOFF_LAYOUT_DIR=$(PORTS_DIR)/layout \
	  HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/release72/report.json

release80-handoff: release80-layout
	$(R80_MAKE) handoff HANDOFF_DIR=$(PORTS80_DIR)/handoff HANDOFF_LAYOUT_DIR=$(PORTS80_DIR)/layout \
	  HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/release80/report.json

# PICTURES
.PHONY: release72-pictures release80-pictures
release72-pictures: release72-layout
	$(R72_MAKE) layout-picture routed-picture

release80-pictures: release80-layout
	$(R80_MAKE) layout-picture routed-picture
