include tools/checks_sim.mk

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
SLVT_LIMIT_PCT := 35

# INPUTS
# The final layout by default. Point these at a placed design to try the
# checks before routing, with CHECK_SPEF= for placement parasitics.
CHECK_LAYOUT ?= $(BUILD)/layout/6_final.def
CHECK_SPEF ?= $(BUILD)/layout/6_final.spef
CHECK_NETLIST ?= $(BUILD)/layout/6_final.v
CHECK_CHAINS ?= $(BUILD)/pnr/scan_chains.tsv
CHECK_DESIGN ?= design.json
CHECK_CROSSING_SDC ?= $(SDC_FUNC)
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift

MACRO_SIM_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v

.PHONY: checks clock-report crossing-report slvt-share scan-shift-sim reset-xcheck reset-xcheck-rtl reset-xcheck-netlist checks-selftest bench-selftest

checks: clock-report crossing-report slvt-share scan-shift-sim reset-xcheck

# CLOCK TREES
# Insertion delay and skew are judged in func at SS, the slew in every run.
clock-report:
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  report=$(CHECK_DIR)/clock/clock_$${mode}_$${corner}.txt; rm -f $$report; \
	  LAYOUT=$(CHECK_LAYOUT) SPEF=$(CHECK_SPEF) SDC=$(SDC_PREFIX)$$mode.sdc MODE=$$mode CORNER=$$corner \
	    REPORT=$$report $(CHECK_TIMER) scripts/clock_report.tcl > $$report.log 2>&1 || status=1; \
	  if [ -s $$report ]; then cat $$report; else grep -E "FAIL|Error" $$report.log; fi; \
	  tail -1 $$report.log; \
	done; done; exit $$status

# CROSSINGS
# One timing session a corner, because a session with several corners mixes
# the latencies of the generated clocks. The tables are then joined into one
# report with a row for each register pair.
crossing-report:
	@mkdir -p $(CHECK_DIR)/crossing
	@status=0; tables=; \
	for corner in $(CHECK_CORNERS); do \
	  table=$(CHECK_DIR)/crossing/pairs_$$corner.tsv; rm -f $$table; tables="$$tables $$table"; \
	  LAYOUT=$(CHECK_LAYOUT) SPEF=$(CHECK_SPEF) SDC=$(CHECK_CROSSING_SDC) CORNER=$$corner \
	    REPORT=$$table $(CHECK_TIMER) scripts/crossing_report.tcl > $$table.log 2>&1 || status=1; \
	  grep -E "^FAIL" $$table.log | head -20; tail -1 $$table.log; \
	done; \
	python3 scripts/crossing_table.py --report $(CHECK_DIR)/crossing/crossing.txt $$tables || status=1; \
	exit $$status

# SLVT SHARE
slvt-share:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/slvt_share.py $(CHECK_LAYOUT) --limit $(SLVT_LIMIT_PCT) --report $(CHECK_DIR)/slvt_share.txt

# SCAN SHIFT
scan-shift-sim:
	@python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --bench tests/scan/scan_shift_tb.sv $(addprefix --macro ,$(MACRO_SIM_MODELS)) --out $(CHECK_DIR)/scan
	@$(call run_check_sim,$(CHECK_DIR)/scan,scan_shift_tb,netlist,SCAN)

# RESET
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@python3 scripts/reset_xcheck.py --design $(CHECK_DESIGN) --bench tests/reset/reset_xcheck_tb.sv \
	  $(addprefix --macro ,$(MACRO_SIM_MODELS)) --out $(CHECK_DIR)/reset_rtl
	@$(call run_check_sim,$(CHECK_DIR)/reset_rtl,reset_xcheck_tb,rtl,XCHECK)

reset-xcheck-netlist:
	@python3 scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --bench tests/reset/reset_xcheck_tb.sv \
	  $(addprefix --macro ,$(MACRO_SIM_MODELS)) --out $(CHECK_DIR)/reset_netlist
	@$(call run_check_sim,$(CHECK_DIR)/reset_netlist,reset_xcheck_tb,netlist,XCHECK)

# SELF-TEST
# Each check runs on its bad case in tests/cases and must fail with the
# expected message; a pass, or a failure for another reason, fails the
# self-test.
SELFTEST_DIR := $(CHECK_DIR)/selftest
CHECKS_MAKE = $(MAKE) -s -f $(firstword $(MAKEFILE_LIST))

define expect_failure
if ( $(2) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "SELFTEST FAIL $(1): the check passed"; status=1; \
elif grep -q -E "$(3)" $(SELFTEST_DIR)/$(1).log; then echo "selftest $(1): failed as expected"; \
else echo "SELFTEST FAIL $(1): failed without \"$(3)\" (see $(SELFTEST_DIR)/$(1).log)"; status=1; fi;
endef

# The bench monitor on a clock and reset unit whose divider holds twice after each core reset,
# in the core reset run with the seed that `make sim` gives it.
BENCH_SELFTEST_RUN := +test=core_reset +seed=11
BENCH_SELFTEST_SEED = $(shell python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"].index(sys.argv[1]) + 1)' "$(BENCH_SELFTEST_RUN)")
BENCH_DOUBLE_HOLD_FILES = $(patsubst rtl/clock_reset.v,tests/cases/clock_reset_double_hold.v,$(RTL_FILES))
BENCH_DOUBLE_HOLD = $(call expect_failure,bench_double_hold,$(call run_bench_case,$(SELFTEST_DIR)/bench_double_hold/run.log,$(BENCH_SELFTEST_RUN),$(BENCH_SELFTEST_SEED),$(BENCH_DOUBLE_HOLD_FILES)),the divider held more than once after a reset)

# The reset check on release 1.5's sources, whose trim port still holds its
# power-up values at the first trim_clk edge after the core reset.
RESET_TRIM_EDGE = $(call expect_failure,reset_trim_edge,$(CHECKS_MAKE) handshake-src && $(CHECKS_MAKE) reset-xcheck-rtl CHECK_DESIGN=$(HANDSHAKE_DESIGN) CHECK_DIR=$(SELFTEST_DIR)/reset_trim_edge,trim_update is unknown at trim_clk edge 1)

bench-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@status=0; $(BENCH_DOUBLE_HOLD) exit $$status

checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@status=0; \
	$(BENCH_DOUBLE_HOLD) \
	$(call expect_failure,clock_missing,$(CHECKS_MAKE) clock-report CHECK_DIR=$(SELFTEST_DIR)/missing CHECK_LAYOUT=$(SELFTEST_DIR)/none.def CHECK_SPEF= CHECK_CORNERS=SS CHECK_MODES=func,LAYOUT .* does not exist) \
	$(call expect_failure,clock_insertion,LAYOUT=tests/cases/clock_slow_tree.v SDC=tests/cases/clock_slow_tree.sdc REPORT=$(SELFTEST_DIR)/clock.txt $(CHECK_TIMER) scripts/clock_report.tcl,clk_word insertion delay .* over the 350 ps cap) \
	$(call expect_failure,crossing_exception,LAYOUT=tests/cases/clock_slow_tree.v SDC=tests/cases/crossing_false_path.sdc REPORT=$(SELFTEST_DIR)/crossing.tsv $(CHECK_TIMER) scripts/crossing_report.tcl,set_false_path .* removes or rebounds paths) \
	$(call expect_failure,crossing_reason,LAYOUT=tests/cases/clock_slow_tree.v SDC=tests/cases/crossing_false_path.sdc REPORT=$(SELFTEST_DIR)/crossing.tsv $(CHECK_TIMER) scripts/crossing_report.tcl,multicycle path .* has no written reason) \
	$(call expect_failure,crossing_skew,$(CHECKS_MAKE) crossing-report CHECK_DIR=$(SELFTEST_DIR)/crossing_skew CHECK_LAYOUT=tests/cases/crossing_late_capture.v CHECK_SPEF= CHECK_CROSSING_SDC=tests/cases/crossing_late_capture.sdc,FF: clk_word -> clk_sol word_b_reg/CLK -> late_reg/CLK: skew [0-9.]+ ps over the 80 ps limit) \
	$(call expect_failure,crossing_direction,$(CHECKS_MAKE) crossing-report CHECK_DIR=$(SELFTEST_DIR)/crossing_direction CHECK_LAYOUT=tests/cases/clock_slow_tree.v CHECK_SPEF= CHECK_CROSSING_SDC=tests/cases/clock_slow_tree.sdc,no register pair from clk_word to clk_sol) \
	$(call expect_failure,slvt_share,python3 scripts/slvt_share.py tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT_PCT),FAIL SLVT 60.0%) \
	$(call expect_failure,scan_length,$(CHECKS_MAKE) scan-shift-sim CHECK_DIR=$(SELFTEST_DIR) CHECK_NETLIST=tests/cases/scan_two_flops.v CHECK_CHAINS=tests/cases/scan_two_flops_wrong.tsv,chain 5: length 3) \
	$(call expect_failure,scan_clock,$(CHECKS_MAKE) scan-shift-sim CHECK_DIR=$(SELFTEST_DIR)/scan_clock CHECK_NETLIST=tests/cases/scan_clock_unknown.v CHECK_CHAINS=tests/cases/scan_two_flops.tsv,chain 3 position 0 .*clock pin unknown \(x\)) \
	$(call expect_failure,reset_unknown,python3 scripts/reset_xcheck.py --design tests/cases/reset_unknown.json --bench tests/reset/reset_xcheck_tb.sv --out $(SELFTEST_DIR)/reset && $(call run_check_sim,$(SELFTEST_DIR)/reset,reset_xcheck_tb,rtl,XCHECK),trim_gain: [1-9]) \
	$(RESET_TRIM_EDGE) \
	$(call expect_failure,reset_trim_load,python3 scripts/reset_xcheck.py --design tests/cases/reset_trim_load.json --bench tests/reset/reset_xcheck_tb.sv --out $(SELFTEST_DIR)/reset_trim_load && $(call run_check_sim,$(SELFTEST_DIR)/reset_trim_load,reset_xcheck_tb,rtl,XCHECK),trim_update is high at trim_clk edge 1 with unknown codes) \
	exit $$status
