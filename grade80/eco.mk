# 80 GBD METAL-ONLY ECO
# The ECO's sources are the grade's patched copy with grade80/eco/*.patch
# applied after it. Its layout is a scripted stage on the grade's final
# database that rewires spare cells, so the base layers stay as they are.
G80E_DIR := $(BUILD)/g80eco
G80E_SRC := $(G80E_DIR)/src
G80E_DESIGN := $(G80E_DIR)/design.json
G80E_CONFIG := signoff/fulnek_txcal_80g_eco.toml
G80E_SIGNOFF_DIR := $(BUILD)/signoff/80g_eco
G80E_LAYOUT_DIR := $(G80E_DIR)/layout

G80E_PATCHES := $(G80_PATCHES) $(sort $(wildcard grade80/eco/*.patch))
G80E_PATCHED := $(if $(G80E_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G80E_PATCHES) | sort -u))
G80E_COPY := rtl tb design.json $(filter-out rtl/% tb/% design.json,$(wildcard $(G80E_PATCHED)))

g80e_design = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(G80E_DESIGN) $(1))

.PHONY: g80-eco g80-eco-src g80-eco-synth g80-eco-layout g80-eco-equiv g80-eco-equiv-synth g80-eco-equiv-final

g80-eco: g80-eco-src g80-eco-synth g80-eco-layout g80-eco-equiv

# PATCHED SOURCES
$(eval $(call patched_copy,$(G80E_SRC),$(G80E_PATCHES),$(G80E_COPY)))

$(G80E_DESIGN): $(G80E_SRC).hash scripts/patched_design.py constraints/fulnek_txcal_80g_func.sdc
	python3 scripts/patched_design.py --source $(G80E_SRC) --output $@ \
	  --period clk_word=$(G80_PERIOD_NS) --sdc constraints/fulnek_txcal_80g_func.sdc $(sort $(G80E_COPY) $(G80E_PATCHED))

g80-eco-src: $(G80E_DESIGN)

# SYNTHESIS
# The grade's recipe on the patched RTL. Its netlist is the reference that
# the ECO's routed netlist is proved against; it is not laid out.
g80-eco-synth: $(G80E_DESIGN)
	$(G80_MAKE) synth SYN_DIR=$(G80E_DIR)/syn RTL_FILES="$(call g80e_design,files)"

# ECO LAYOUT
# One stage on the base's final database, in place of the finish stage:
# spare cells rewired, the touched nets routed again, and the final views
# written. Fill and every cell stay.
G80E_LAYOUT_ENV = PNR_DIR=$(G80E_LAYOUT_DIR) BASE_DIR=$(G80_DIR)/layout
$(eval $(call pnr_stage,6_finish,eco_ring_settle,flow/settings_route.tcl $(G80_DIR)/layout/6_finish.hash,$(G80E_LAYOUT_ENV),$(G80E_LAYOUT_DIR)))

$(G80E_LAYOUT_DIR)/6_final.gds: $(G80E_LAYOUT_DIR)/6_finish.hash flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(G80E_LAYOUT_DIR)/6_final.def --platform $(PLATFORM_DIR) --top $(TOP) --out $@

g80-eco-layout: g80-layout
	$(G80_MAKE) $(G80E_LAYOUT_DIR)/6_final.gds

# EQUIVALENCE
# The patched RTL against the ECO's units netlist, then that netlist against
# the ECO's routed one, which holds the base's cells with three spares wired.
g80-eco-equiv: g80-eco-equiv-synth g80-eco-equiv-final

g80-eco-equiv-synth: RTL_FILES = $(call g80e_design,files)
g80-eco-equiv-synth: g80-eco-synth
	$(call run_equiv,g80_eco_synth,$(G80E_DIR)/syn/$(TOP)_units.v)

g80-eco-equiv-final: g80-eco-synth g80-eco-layout
	$(call run_equiv_netlists,g80_eco_final,$(G80E_DIR)/syn/$(TOP)_units.v,$(G80E_LAYOUT_DIR)/6_final.v)

# PROJECT CHECKS
# The ECO adds no flop, so the chains are those of the base.
.PHONY: g80-eco-checks signoff-80g-eco signoff-grade80-eco
g80-eco-checks: $(G80E_DESIGN)
	$(G80_MAKE) checks CHECK_DIR=$(G80E_DIR)/checks CHECK_DESIGN=$(G80E_DESIGN) \
	  CHECK_LAYOUT=$(G80E_LAYOUT_DIR)/6_final.def CHECK_SPEF=$(G80E_LAYOUT_DIR)/6_final.spef \
	  CHECK_NETLIST=$(G80E_LAYOUT_DIR)/6_final.v CHECK_CHAINS=$(G80_DIR)/pnr/scan_chains.tsv

# SIGN-OFF
signoff-80g-eco: $(G80E_DESIGN)
	signoff run $(G80E_CONFIG) -j $(CI_THREADS) --out $(G80E_SIGNOFF_DIR)

# The ECO from the checkout, after the base: layout, equivalence, sign-off,
# bench runs and their self-test, project checks and the ring reset proof.
# All must pass.
signoff-grade80-eco: g80-eco
	$(MAKE) signoff-80g-eco g80-eco-sim g80-eco-sim-selftest g80-eco-checks proof-ring-reset-80g

# SIMULATION
# Every bench run of the ECO's design at the grade's word clock period.
.PHONY: g80-eco-sim g80-eco-sim-selftest
g80-eco-sim: $(G80E_DESIGN)
	$(G80_MAKE) sim SIM_DIR=$(G80E_DIR)/sim SIM_DESIGN=$(G80E_DESIGN) RTL_FILES="$(call g80e_design,files)" \
	  BENCH_TOP="$(call g80e_design,bench top)" BENCH_FILES="$(call g80e_design,bench files)"

# The ring races run must fail in its ring reset race part on a copy of the
# ECO's ring node that settles on the first shadow copy after a ring reset.
# The base node passes that part, because with RTL synchronizers it never
# settles on a copy taken before the core took the start.
G80E_SELFTEST_DIR := $(G80E_DIR)/sim_selftest
G80E_RACES_RUN := +test=ring_races +ring_ns=2 +seed=15
G80E_RACES_SEED = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"].index(sys.argv[2]) + 1)' $(G80E_DESIGN) "$(G80E_RACES_RUN)")
G80E_FIRST_COPY_FILES = $(patsubst %/rtl/control_ring.v,$(G80E_SELFTEST_DIR)/control_ring.v,$(call g80e_design,files))

$(G80E_SELFTEST_DIR)/control_ring.v: $(G80E_DESIGN)
	mkdir -p $(dir $@)
	sed "s/settle_copies \([!=]\)= 2'd3/settle_copies \1= 2'd1/" $(G80E_SRC)/rtl/control_ring.v > $@
	test $$(grep -c "settle_copies [!=]= 2'd1" $@) -eq 4

g80-eco-sim-selftest: BENCH_TOP = $(call g80e_design,bench top)
g80-eco-sim-selftest: BENCH_FILES = $(call g80e_design,bench files)
g80-eco-sim-selftest: WORD_PERIOD_NS = $(G80_PERIOD_NS)
g80-eco-sim-selftest: SELFTEST_DIR := $(G80E_SELFTEST_DIR)
g80-eco-sim-selftest: $(G80E_SELFTEST_DIR)/control_ring.v
	@status=0; \
	$(call expect_failure,first_copy,$(call run_bench_case,$(G80E_SELFTEST_DIR)/ring_races.log,$(G80E_RACES_RUN),$(G80E_RACES_SEED),$(G80E_FIRST_COPY_FILES)),write accepted during the run) \
	exit $$status
