# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so each job runs in
# the real build folder with its inputs one level down. The register files
# come from their Liberty rather than from the reference's box list.
EQ_REAL = $(realpath $(BUILD))/eq/$(1)
EQ_UNITS := clock_reset pattern_capture sweep_control correlator accumulator deconvolution normal_equation solver calibration_sequencer control_ring
EQ_TOP_CLOCKS := 'clk_word', 'ring_clk', 'scan_clk'
EQ_BUDGET_S ?= 900

space := $(empty) $(empty)
comma := ,
EQ_LIBRARIES = $(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))
EQ_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS) $(addprefix --lib ,$(SS_LIBERTY)) $(addprefix --blackbox ,$(MACRO_NAMES))

# $(1) folder, $(2) netlist with the units as modules, $(3) action
EQ_SPLIT = python3 tools/equiv_units.py $(3) --netlist $(2) --reference $(1)/reference/top.v \
  --boxes $(1)/reference/top.v.boxes --top $(TOP) --units $(EQ_UNITS)

# One job: $(1) folder, $(2) top, $(3) golden files, $(4) candidate files,
# $(5) clocks, $(6) constants. Only exit status 0 is a proof. The status is
# also left in the folder for the self-test.
define equiv_job
sed -e "s|@GOLDEN@|$(3)|" -e "s|@CANDIDATE@|$(4)|" -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(EQ_LIBRARIES)|" \
  -e "s|@CLOCKS@|$(5)|" -e "s|@CONSTANTS@|$(6)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
  tools/equiv_job.yaml.in > $(1)/job.yaml; \
start=$$(date +%s); \
( cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); code=$$?; echo $$code > $(1)/status.txt; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$code -eq 0 ]; then echo "EQUIVALENT $$(basename $(1)) ($$seconds s)"; \
else echo "NOT PROVED $$(basename $(1)) (exit $$code, $$seconds s): $$(grep -o 'Verdict: .*' $(1)/run.log | tail -1 | cut -c10-170)"; status=1; fi
endef

# RTL AGAINST THE UNITS NETLIST
# Each unit is proved alone against its RTL, then the top with the units as
# boxes. Synthesis keeps the units as modules but may add or drop ports at
# their borders, so equiv_units.py restates every unit on the RTL's ports.
# $(1) name, $(2) netlist with the units as modules
define run_equiv
rm -rf $(call EQ_REAL,$(1)) && mkdir -p $(call EQ_REAL,$(1))/reference $(call EQ_REAL,$(1))/top/in
$(EQ_REFERENCE) --top $(TOP) $(addprefix --blackbox ,$(EQ_UNITS)) --remove-port scan_out \
  --findings $(call EQ_REAL,$(1))/reference/findings.txt -o $(call EQ_REAL,$(1))/reference/top.v $(MACRO_MODELS) $(RTL_FILES) \
  > $(call EQ_REAL,$(1))/reference/top.log 2>&1 || { tail -20 $(call EQ_REAL,$(1))/reference/top.log; exit 1; }
for unit in $(EQ_UNITS); do \
  mkdir -p $(call EQ_REAL,$(1))/$$unit/in && \
  $(EQ_REFERENCE) --top $$unit --findings $(call EQ_REAL,$(1))/$$unit/in/findings.txt -o $(call EQ_REAL,$(1))/$$unit/in/ref.v \
    $(MACRO_MODELS) $(RTL_FILES) > $(call EQ_REAL,$(1))/$$unit/reference.log 2>&1 || { tail -20 $(call EQ_REAL,$(1))/$$unit/reference.log; exit 1; }; \
  $(call EQ_SPLIT,$(call EQ_REAL,$(1)),$(2),unit) --unit $$unit --folder $(call EQ_REAL,$(1))/$$unit/in || exit 1; \
done
$(call EQ_SPLIT,$(call EQ_REAL,$(1)),$(2),top) --folder $(call EQ_REAL,$(1))/top/in
python3 tools/strip_ports.py $(call EQ_REAL,$(1))/top/in/net.v $(call EQ_REAL,$(1))/top/in/net.v $(TOP) scan_out
status=0; \
for unit in $(EQ_UNITS); do \
  folder=$(call EQ_REAL,$(1))/$$unit; \
  $(call equiv_job,$$folder,$$unit,'in/ref.v','in/net.v',$$(cat $$folder/in/clocks.txt),$$(cat $$folder/in/constants.txt)); \
done; \
$(call equiv_job,$(call EQ_REAL,$(1))/top,$(TOP),'in/ref.v'$(comma) 'in/boxes.v','in/net.v'$(comma) 'in/boxes.v',$(EQ_TOP_CLOCKS),scan_en: 0); \
test $$status -eq 0
endef

# UNITS NETLIST AGAINST A LATER NETLIST
# The layout flow's netlist is proved against the synthesized netlist that
# run_equiv proved against the RTL, with the scan outputs removed from both.
# $(1) name, $(2) netlist with the units as modules, $(3) later netlist
define run_equiv_netlists
rm -rf $(call EQ_REAL,$(1)) && mkdir -p $(call EQ_REAL,$(1))/in
python3 tools/strip_ports.py $(2) $(call EQ_REAL,$(1))/in/golden.v $(TOP) scan_out
python3 tools/strip_ports.py $(3) $(call EQ_REAL,$(1))/in/net.v $(TOP) scan_out
status=0; \
$(call equiv_job,$(call EQ_REAL,$(1)),$(TOP),'in/golden.v','in/net.v',$(EQ_TOP_CLOCKS),scan_en: 0); \
test $$status -eq 0
endef

# SELF-TEST
# Every job must find a difference (exit status 1) in a copy of its netlist
# with one gate changed per module. A job without an answer fails the test.
# $(1) netlist with the units as modules, $(2) later netlist
define run_equiv_selftest
rm -rf $(call EQ_REAL,selftest) && mkdir -p $(call EQ_REAL,selftest)
python3 tools/equiv_mutate.py $(1) $(call EQ_REAL,selftest)/units_changed.v scan_out
python3 tools/equiv_mutate.py $(2) $(call EQ_REAL,selftest)/placed_changed.v scan_out
$(call run_equiv,selftest/synth,$(call EQ_REAL,selftest)/units_changed.v) || true
$(call run_equiv_netlists,selftest/placed,$(1),$(call EQ_REAL,selftest)/placed_changed.v) || true
missed=0; \
for job in $(addprefix synth/,$(EQ_UNITS) top) placed; do \
  code=$$(cat $(call EQ_REAL,selftest)/$$job/status.txt 2>/dev/null); \
  if [ "$$code" = 1 ]; then echo "CAUGHT $$job"; else echo "MISSED $$job (exit $${code:-none})"; missed=1; fi; \
done; \
exit $$missed
endef
