SHELL := /bin/bash
TOP := fulnek_txcal
BUILD := build
THREADS ?= 4

design = $(shell python3 -c 'import json, sys; value = json.load(open("design.json")); [value := value[key] for key in sys.argv[1:]]; print(" ".join(value) if isinstance(value, list) else value)' $(1))

RTL_FILES := $(call design,files)
MACRO_MODELS := $(wildcard rtl/macros/*.v)
SDC_PREFIX := constraints/fulnek_txcal_
SDC_FUNC := $(SDC_PREFIX)func.sdc
SDC_SHIFT := $(SDC_PREFIX)shift.sdc
SIGNOFF_CONFIG := signoff/fulnek_txcal.toml

# CMAC_COUNT is left empty to keep the RTL default; set it only for trial builds.
CMAC_COUNT ?=
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
SYN_UNITS_NETLIST := $(SYN_DIR)/$(TOP)_units.v

SIM_DIR := $(BUILD)/sim
SIM_DESIGN := design.json
BENCH_TOP = $(call design,bench top)
BENCH_FILES = $(call design,bench files)
WORD_PERIOD_NS := 0.888889

# RELEASE
# Each grade's hand-off views are written from its release layout
# (eco/ports.mk, release72-handoff and release80-handoff) and checked against
# its sign-off.
HANDOFF_LAYOUT_DIR ?= $(BUILD)/ports/layout
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/release72/report.json

include tools/tools.mk
-include flow/layout.mk
include checks.mk
include eco/eco.mk
include proofs/proofs.mk
include grade80/grade80.mk
include grade80/eco.mk
include eco/handshake.mk
include grade80/handshake.mk
include eco/ports.mk
include compact/compact.mk
include tb/late/late.mk
include ci.mk

.PHONY: lint sim synth equiv equiv-placed equiv-selftest signoff-design signoff-bench signoff-early

# RTL
lint:
	$(run_lint)

sim: $(SIM_DIR)/runs.txt
	$(run_bench)

$(SIM_DIR)/runs.txt: $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_DESIGN) > $@

# SYNTHESIS
synth: $(SYN_NETLIST)
	python3 scripts/unit_cells.py $(SYN_NETLIST) | tee $(SYN_DIR)/unit_cells.txt

# EQUIVALENCE
# Synthesis keeps the units as modules in a second netlist of the same build,
# so that each unit is proved alone. The whole design in one job gave no
# answer (runs/004_equivalence.rst).
equiv: $(SYN_NETLIST)
	$(call run_equiv,synth,$(SYN_UNITS_NETLIST))

# The placed netlist is proved against the synthesized one, which the target
# above proves against the RTL.
equiv-placed: equiv $(PLACED_NETLIST)
	$(call run_equiv_netlists,placed,$(SYN_UNITS_NETLIST),$(PLACED_NETLIST))

# Each proof must fail on a copy of its netlist with one gate changed.
equiv-selftest: $(SYN_NETLIST) $(PLACED_NETLIST)
	$(call run_equiv_selftest,$(SYN_UNITS_NETLIST),$(PLACED_NETLIST))

# SIGN-OFF
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$@

signoff-design:
	$(SIGNOFF_RUN) --only lock,design

signoff-bench:
	$(SIGNOFF_RUN) --only lock,design,bench

signoff-early: $(SYN_NETLIST)
	$(SIGNOFF_RUN) --early $(SYN_NETLIST)
