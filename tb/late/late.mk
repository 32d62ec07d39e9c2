# LATE SYNCHRONIZERS
# Bench runs with the synchronizer model of tb/late compiled in place of the
# RTL's, so that a change at a synchronizer of the ring node can resolve one
# destination edge late, at the rate that +late_percent gives. The core reset
# run and the start status run come from a bench patch on release 1.3's 80 GBd
# bench, which also holds the ring reset race, and every run here uses that
# one bench on every RTL.
LATE_DIR := $(BUILD)/late
LATE_BENCH := $(LATE_DIR)/bench/fulnek_txcal_tb.sv
LATE_BENCH_PATCH := tb/late/late_core_reset_bench.patch
LATE_BENCH_FILES = $(G80E_SRC)/tb/lane_model.sv $(G80E_SRC)/tb/port_monitor.sv $(LATE_BENCH) tb/late/snapshot_copy_check.sv
LATE_THREADS ?= 1

# The two reset synchronizers keep the RTL's timing. A late rst_n
# synchronizer only moves the core reset by one clk_word cycle, which the port
# monitor's trim_clk rule does not allow for, and a late ring reset
# synchronizer only moves the first cycle in which a frame may start.
LATE_SCOPE := +late_only=dut.u_ring.

# RTL files with the model in place of the synchronizer: $(1) the design's files
late_files = $(filter-out %/sync_2ff.v,$(1)) tb/late/sync_2ff.v

# BENCH
$(LATE_BENCH): $(G80E_DESIGN) $(LATE_BENCH_PATCH)
	mkdir -p $(dir $@)
	cp $(G80E_SRC)/tb/fulnek_txcal_tb.sv $@.new
	patch --fuzz=0 --batch --silent --no-backup-if-mismatch -d $(dir $@) $(notdir $@).new < $(LATE_BENCH_PATCH)
	mv $@.new $@

.PHONY: late-bench late-sim-72g late-sim-80g late-sim-selftest late-races late-ci late-verilator
late-bench: $(LATE_BENCH)

# CORE RESET RUNS
# Each setting is the late share in percent and the bench seed, which also
# seeds the model's draws. The simulator's own seed stays at 1, so a run
# repeats from its log name alone.
LATE_SETTINGS := 10:41 30:42 50:43
LATE_RESETS := 400

# $(1) folder, $(2) RTL files, $(3) settings, $(4) core resets per run
define late_core_reset_runs
mkdir -p $(1); status=0; \
for setting in $(3); do \
  percent=$${setting%:*}; seed=$${setting#*:}; log=$(1)/core_reset_$${percent}_$${seed}.log; \
  echo "late_core_reset, $$percent% late, seed $$seed, $(4) resets"; \
  ( $(call run_bench_case,$$log,+test=late_core_reset +seed=$$seed +late_percent=$$percent +resets=$(4) $(LATE_SCOPE),1,$(2)) ) || status=1; \
  grep "^late_core_reset: faults" $$log; \
done; exit $$status
endef

late-sim-72g: BENCH_FILES = $(LATE_BENCH_FILES)
late-sim-72g: THREADS = $(LATE_THREADS)
late-sim-72g: $(LATE_BENCH) $(PORTS_DESIGN)
	@$(call late_core_reset_runs,$(LATE_DIR)/ports,$(call late_files,$(call ports_design,files)),$(LATE_SETTINGS),$(LATE_RESETS))

late-sim-80g: BENCH_FILES = $(LATE_BENCH_FILES)
late-sim-80g: THREADS = $(LATE_THREADS)
late-sim-80g: WORD_PERIOD_NS = $(G80_PERIOD_NS)
late-sim-80g: $(LATE_BENCH) $(PORTS80_DESIGN)
	@$(call late_core_reset_runs,$(LATE_DIR)/ports80,$(call late_files,$(call ports80_design,files)),$(LATE_SETTINGS),$(LATE_RESETS))

# SELF-TEST
# Release 1.3's RTL of both grades must fail the core reset run with both
# faults: an all-zero shadow read with CORE_READY set in the first ring_clk
# cycles of a reset, and shadow copies taken on an older request as the core
# loads the next snapshot. The second is looked for in the same run's log.
LATE_SELFTEST_DIR := $(LATE_DIR)/selftest
LATE_SELFTEST_RUN := +test=late_core_reset +seed=42 +late_percent=30 +resets=300 $(LATE_SCOPE)
LATE_ZERO_TEXT := an all-zero shadow with CORE_READY set
LATE_COPY_TEXT := shadow copies taken before the last snapshot load

# $(1) grade, $(2) RTL files
define late_selftest
mkdir -p $(LATE_SELFTEST_DIR); status=0; \
$(call expect_failure,zero_$(1),$(call run_bench_case,$(LATE_SELFTEST_DIR)/core_reset_$(1).log,$(LATE_SELFTEST_RUN),1,$(2)),$(LATE_ZERO_TEXT)) \
$(call expect_failure,copy_$(1),cat $(LATE_SELFTEST_DIR)/zero_$(1).log && false,$(LATE_COPY_TEXT)) \
exit $$status
endef

.PHONY: late-sim-selftest-72g late-sim-selftest-80g
late-sim-selftest: late-sim-selftest-72g late-sim-selftest-80g

late-sim-selftest-72g late-sim-selftest-80g: BENCH_FILES = $(LATE_BENCH_FILES)
late-sim-selftest-72g late-sim-selftest-80g: THREADS = $(LATE_THREADS)
late-sim-selftest-72g late-sim-selftest-80g: SELFTEST_DIR = $(LATE_SELFTEST_DIR)
late-sim-selftest-80g: WORD_PERIOD_NS = $(G80_PERIOD_NS)

late-sim-selftest-72g: $(LATE_BENCH) $(ECO_DESIGN)
	@$(call late_selftest,72g,$(call late_files,$(call eco_design,files)))

late-sim-selftest-80g: $(LATE_BENCH) $(G80E_DESIGN)
	@$(call late_selftest,80g,$(call late_files,$(call g80e_design,files)))

# RING RESET RACE
# The ring reset race part of the ring races run (ring_clk 2 ns, then 6 ns)
# with late synchronizers. It must pass on the three RTLs that settle on the
# third copy. Release 1.3's 80 GBd base and release 1.1's 72 GBd node settle
# on the second copy and may fail it, so their runs are reported and not
# judged, but a run that ends without a verdict fails.
LATE_RACE_SETTINGS := 30:15 50:16
LATE_RACE_RUN := +test=ring_reset_race +ring_ns=2 $(LATE_SCOPE)

# $(1) folder, $(2) RTL files, $(3) 1 to judge the verdict
define late_race_runs
mkdir -p $(1); status=0; \
for setting in $(LATE_RACE_SETTINGS); do \
  percent=$${setting%:*}; seed=$${setting#*:}; log=$(1)/ring_reset_race_$${percent}_$${seed}.log; \
  echo "ring_reset_race, $$percent% late, seed $$seed, on $(notdir $(1))"; \
  ( $(call run_bench_case,$$log,$(LATE_RACE_RUN) +seed=$$seed +late_percent=$$percent,1,$(2)) ) || \
    if [ "$(3)" = 1 ] || ! tail -1 $$log | grep -q "BENCH FAIL"; then status=1; fi; \
  grep "^ring_reset_race: [0-9]" $$log; \
done; exit $$status
endef

.PHONY: late-races-72g late-races-80g
late-races: late-races-72g late-races-80g

late-races-72g late-races-80g: BENCH_FILES = $(LATE_BENCH_FILES)
late-races-72g late-races-80g: THREADS = $(LATE_THREADS)
late-races-80g: WORD_PERIOD_NS = $(G80_PERIOD_NS)

late-races-72g: $(LATE_BENCH) $(ECO_DESIGN) $(PORTS_DESIGN)
	@$(call late_race_runs,$(LATE_DIR)/races/eco,$(call late_files,$(call eco_design,files)),0)
	@$(call late_race_runs,$(LATE_DIR)/races/ports,$(call late_files,$(call ports_design,files)),1)

late-races-80g: $(LATE_BENCH) $(G80_DESIGN) $(G80E_DESIGN) $(PORTS80_DESIGN)
	@$(call late_race_runs,$(LATE_DIR)/races/g80,$(call late_files,$(call g80_design,files)),0)
	@$(call late_race_runs,$(LATE_DIR)/races/g80eco,$(call late_files,$(call g80e_design,files)),1)
	@$(call late_race_runs,$(LATE_DIR)/races/ports80,$(call late_files,$(call ports80_design,files)),1)

# STARTS AFTER AN ABORTED RUN
# The start status run on the release sources of both grades, which must pass,
# and its self-test on release 1.6's, which must fail: its core side can load a
# snapshot with the start's parity before the sequencer clears the end bits
# and SAMPLES. The self-test also looks for a SAMPLES fault in the same log.
LATE_START_SETTINGS := 30:61 30:62
LATE_START_REPEATS := 400
LATE_START_SELFTEST_SEED := 61
LATE_START_SELFTEST_REPEATS := 400
LATE_START_END_TEXT := with BUSY and an end bit set, in a read
LATE_START_SAMPLES_TEXT := a copy with BUSY and SAMPLES .* over the .* strobes since the start

# $(1) folder, $(2) RTL files, $(3) settings, $(4) repeats per run
define late_start_runs
mkdir -p $(1); status=0; \
for setting in $(3); do \
  percent=$${setting%:*}; seed=$${setting#*:}; log=$(1)/start_status_$${percent}_$${seed}.log; \
  echo "late_start_status, $$percent% late, seed $$seed, $(4) repeats"; \
  ( $(call run_bench_case,$$log,+test=late_start_status +seed=$$seed +late_percent=$$percent +repeats=$(4) $(LATE_SCOPE),1,$(2)) ) || status=1; \
  grep "^late_start_status:" $$log; \
done; exit $$status
endef

# $(1) grade, $(2) RTL files
define late_start_selftest
mkdir -p $(LATE_SELFTEST_DIR); status=0; \
$(call expect_failure,start_end_$(1),$(call run_bench_case,$(LATE_SELFTEST_DIR)/start_status_$(1).log,+test=late_start_status +seed=$(LATE_START_SELFTEST_SEED) +late_percent=30 +repeats=$(LATE_START_SELFTEST_REPEATS) $(LATE_SCOPE),1,$(2)),$(LATE_START_END_TEXT)) \
$(call expect_failure,start_samples_$(1),cat $(LATE_SELFTEST_DIR)/start_end_$(1).log && false,$(LATE_START_SAMPLES_TEXT)) \
grep "^late_start_status:" $(LATE_SELFTEST_DIR)/start_status_$(1).log; \
exit $$status
endef

.PHONY: late-start late-start-72g late-start-80g late-start-selftest late-start-selftest-72g late-start-selftest-80g
late-start: late-start-72g late-start-80g
late-start-selftest: late-start-selftest-72g late-start-selftest-80g

late-start-72g late-start-80g late-start-selftest-72g late-start-selftest-80g: BENCH_FILES = $(LATE_BENCH_FILES)
late-start-72g late-start-80g late-start-selftest-72g late-start-selftest-80g: THREADS = $(LATE_THREADS)
late-start-selftest-72g late-start-selftest-80g: SELFTEST_DIR = $(LATE_SELFTEST_DIR)
late-start-80g late-start-selftest-80g: WORD_PERIOD_NS = $(G80_PERIOD_NS)

late-start-72g: $(LATE_BENCH) $(PORTS_DESIGN)
	@$(call late_start_runs,$(LATE_DIR)/start/ports,$(call late_files,$(call ports_design,files)),$(LATE_START_SETTINGS),$(LATE_START_REPEATS))

late-start-80g: $(LATE_BENCH) $(PORTS80_DESIGN)
	@$(call late_start_runs,$(LATE_DIR)/start/ports80,$(call late_files,$(call ports80_design,files)),$(LATE_START_SETTINGS),$(LATE_START_REPEATS))

late-start-selftest-72g: $(LATE_BENCH) $(PORTS16_DESIGN)
	@$(call late_start_selftest,72g,$(call late_files,$(call ports16_design,files)))

late-start-selftest-80g: $(LATE_BENCH) $(PORTS16_80_DESIGN)
	@$(call late_start_selftest,80g,$(call late_files,$(call ports16_80_design,files)))

# VERILATOR
# Sign-off runs benches in Verilator, so the late runs are built there too,
# once for each RTL. The C++ is compiled at -O0: the bench's main process is
# one large function, which took 17 minutes to compile at -O1 and one minute
# at -O0, for runs about two and a half times slower than the simulator's.
LATE_VERILATOR_DIR := $(LATE_DIR)/verilator
LATE_BUILD_JOBS ?= 3
LATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $(LATE_BUILD_JOBS) --top-module $(BENCH_TOP)

# $(1) build folder, $(2) RTL files. The build is made again when an input is
# newer than its binary.
define late_verilator_build
mkdir -p $(1); binary=$(1)/V$(BENCH_TOP); \
if [ -x $$binary ] && [ -z "$$(find $(KIT_SIM_MODELS) $(MACRO_MODELS) $(2) $(LATE_BENCH_FILES) -newer $$binary)" ]; then \
  echo "$$binary: inputs unchanged"; \
else \
  echo "building $$binary"; \
  $(LATE_VERILATOR) --Mdir $(1) $(KIT_SIM_MODELS) $(MACRO_MODELS) $(2) $(LATE_BENCH_FILES) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }; \
fi
endef

# $(1) build folder, $(2) log, $(3) plusargs. Verilator prints its own lines
# after the bench's verdict, so the run passes on a BENCH PASS line and no
# BENCH FAIL.
define late_verilator_run
$(1)/V$(BENCH_TOP) $(3) +period_ns=$(WORD_PERIOD_NS) > $(2) 2>&1; code=$$?; \
grep "BENCH ERROR" $(2) | sed 's/[0-9][0-9]*/N/g' | sort | uniq -c; grep "^BENCH [PF]" $(2); \
test $$code -eq 0 && grep -q "^BENCH PASS" $(2) && ! grep -q "^BENCH FAIL" $(2)
endef

# $(1) grade, $(2) patched RTL files, $(3) release 1.3's RTL files
define late_verilator_grade
( $(call late_verilator_build,$(LATE_VERILATOR_DIR)/patched_$(1),$(2)) ) || exit 1; \
( $(call late_verilator_build,$(LATE_VERILATOR_DIR)/release_1_3_$(1),$(3)) ) || exit 1; \
mkdir -p $(LATE_SELFTEST_DIR); status=0; \
echo "late_core_reset on the patched RTL, $(1)"; \
( $(call late_verilator_run,$(LATE_VERILATOR_DIR)/patched_$(1),$(LATE_VERILATOR_DIR)/core_reset_$(1).log,+test=late_core_reset +seed=42 +late_percent=30 +resets=$(LATE_RESETS) $(LATE_SCOPE)) ) || status=1; \
$(call expect_failure,verilator_zero_$(1),$(call late_verilator_run,$(LATE_VERILATOR_DIR)/release_1_3_$(1),$(LATE_VERILATOR_DIR)/selftest_$(1).log,$(LATE_SELFTEST_RUN)),$(LATE_ZERO_TEXT)) \
$(call expect_failure,verilator_copy_$(1),cat $(LATE_SELFTEST_DIR)/verilator_zero_$(1).log && false,$(LATE_COPY_TEXT)) \
echo "ring_reset_race on the patched RTL, $(1)"; \
( $(call late_verilator_run,$(LATE_VERILATOR_DIR)/patched_$(1),$(LATE_VERILATOR_DIR)/ring_reset_race_$(1).log,$(LATE_RACE_RUN) +seed=15 +late_percent=30) ) || status=1; \
exit $$status
endef

.PHONY: late-verilator-72g late-verilator-80g
late-verilator: late-verilator-72g late-verilator-80g

late-verilator-72g late-verilator-80g: BENCH_FILES = $(LATE_BENCH_FILES)
late-verilator-72g late-verilator-80g: SELFTEST_DIR = $(LATE_SELFTEST_DIR)
late-verilator-80g: WORD_PERIOD_NS = $(G80_PERIOD_NS)

late-verilator-72g: $(LATE_BENCH) $(ECO_DESIGN) $(PORTS_DESIGN)
	@$(call late_verilator_grade,72g,$(call late_files,$(call ports_design,files)),$(call late_files,$(call eco_design,files)))

late-verilator-80g: $(LATE_BENCH) $(G80E_DESIGN) $(PORTS80_DESIGN)
	@$(call late_verilator_grade,80g,$(call late_files,$(call ports80_design,files)),$(call late_files,$(call g80e_design,files)))

# CI
# One short run of each kind on the simulator: the core reset run on the
# patched RTL of both grades, the self-test on release 1.3's RTL, the ring
# reset race on the patched 80 GBd RTL, and the start status run on the
# release sources with its self-test on release 1.6's. 100 resets still read
# every ring_clk cycle that the run must cover. Release 1.6 shows both faults
# of the start status run within its first 70 repeats at either grade with
# seed 61, and the self-test runs 150.
late-ci:
	$(MAKE) late-sim-72g late-sim-80g LATE_SETTINGS=30:42 LATE_RESETS=100
	$(MAKE) late-sim-selftest
	$(MAKE) late-races-80g-patched LATE_RACE_SETTINGS=30:15
	$(MAKE) late-start late-start-selftest LATE_START_SETTINGS=30:61 LATE_START_REPEATS=100 LATE_START_SELFTEST_REPEATS=150

.PHONY: late-races-80g-patched
late-races-80g-patched: BENCH_FILES = $(LATE_BENCH_FILES)
late-races-80g-patched: THREADS = $(LATE_THREADS)
late-races-80g-patched: WORD_PERIOD_NS = $(G80_PERIOD_NS)
late-races-80g-patched: $(LATE_BENCH) $(PORTS80_DESIGN)
	@$(call late_race_runs,$(LATE_DIR)/races/ports80,$(call late_files,$(call ports80_design,files)),1)
