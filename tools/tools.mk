# TOOLS
SYNTH_TOOL := gatesyn
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
PNR_TOOL := laypnr

# The layout flow runs OpenROAD scripts on the team's place-and-route binary.
OPENROAD_EXE ?= $(shell command -v $(PNR_TOOL))
export OPENROAD_EXE

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY := $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))
MACRO_LIBERTY := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64

# LINT
LINT_LOG := $(BUILD)/lint/lint.log

# Kit cells that the RTL instantiates are declared as empty boxes for lint.
define run_lint
mkdir -p $(dir $(LINT_LOG))
$(SYNTH_TOOL) lint --top $(TOP) --rules chip --empty-blackboxes --ours tools/lint_cells.v $(addprefix --ours ,$(MACRO_MODELS)) $(RTL_FILES) \
  > $(LINT_LOG) 2>&1; code=$$?; grep -v "^generated-by\|BASE-00" $(LINT_LOG); exit $$code
endef

# SYNTHESIS
# SYN_LIKE names the choices file of the run whose layout an ECO starts from.
$(SYN_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SYN_LIKE)
	mkdir -p $(SYN_DIR)
	$(SYNTH_TOOL) --run-record $(SYN_DIR)/record.txt tools/synth.tcl $(SYN_DIR) $(or $(CMAC_COUNT),default) $(THREADS) $(SDC_FUNC) $(or $(SYN_LIKE),none) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|FLOW-063|PROOF-001" $(SYN_DIR)/synth.log

# SIMULATION
# Kit cells that the RTL instantiates (clock gates, clock select) simulate
# from the platform's own cell models.
KIT_SIM_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# One run per plusargs entry of the bench, each with its own seed and log.
define run_bench
mkdir -p $(SIM_DIR)
status=0; index=0; \
while IFS= read -r plusargs; do \
  index=$$((index + 1)); \
  $(SIM_TOOL) sim --top $(BENCH_TOP) --seed $$index --threads $(THREADS) --timescale 1ns/1ps $(KIT_SIM_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(WORD_PERIOD_NS) \
    > $(SIM_DIR)/run_$$index.log 2>&1; code=$$?; \
  if [ $$code -eq 0 ] && tail -1 $(SIM_DIR)/run_$$index.log | grep -q "BENCH PASS"; then echo "PASS $$plusargs"; \
  else echo "FAIL $$plusargs (see $(SIM_DIR)/run_$$index.log)"; status=1; fi; \
done < $(SIM_DIR)/runs.txt; \
test $$index -gt 0 && exit $$status
endef

# One bench run on the RTL files given: $(1) log, $(2) plusargs, $(3) seed, $(4) RTL files.
# Each kind of error is printed once with its count, and the run passes only on BENCH PASS.
define run_bench_case
mkdir -p $(dir $(1)); \
$(SIM_TOOL) sim --top $(BENCH_TOP) --seed $(3) --threads $(THREADS) --timescale 1ns/1ps $(KIT_SIM_MODELS) $(MACRO_MODELS) $(4) $(BENCH_FILES) $(2) +period_ns=$(WORD_PERIOD_NS) \
  > $(1) 2>&1; code=$$?; \
grep "BENCH ERROR" $(1) | sed 's/[0-9][0-9]*/N/g' | sort | uniq -c; tail -1 $(1); \
test $$code -eq 0 && tail -1 $(1) | grep -q "BENCH PASS"
endef

# EQUIVALENCE
include tools/equiv.mk

# TOOL CHECK
# CI and `make signoff` need the four tools and the kit's flow on this machine.
.PHONY: check-tools
check-tools:
	@status=0; for tool in $(SYNTH_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(PNR_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing ASAP7 platform under FLOW_HOME"; status=1; }; \
	exit $$status
