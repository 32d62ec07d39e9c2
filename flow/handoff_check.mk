# HAND-OFF PARASITICS
# The parasitics are extracted from the final DEF as sign-off extracts them,
# with OpenROAD's extractor, the kit's rules and the platform's cut
# resistances. The router's own SPEF carries about 15% more net capacitance,
# and timing on it missed sign-off's worst setup slack by 4 ps.
STA ?= sta
HANDOFF_MODES := func shift
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check

$(HANDOFF_SPEF): $(HANDOFF_DEF) flow/handoff_spef.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HANDOFF_DEF) OUT=$@ \
	  $(PNR_PIN) $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/handoff_spef.tcl > $(HANDOFF_DIR)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/spef.log; exit 1; }

# CLOCK GATE ARCS
# The kit's clock gates lose their rising arc in OpenSTA once scan_en is held
# at 1, which leaves every register behind a gate untimed in shift mode.
# Both timer sessions below read the sequential cells from copies whose gate
# arcs have no condition.
HANDOFF_SEQ_DIR = $(HANDOFF_CHECK_DIR)/liberty
HANDOFF_SEQ_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT RVT SLVT,$(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_SEQ_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(dir $@)
	python3 scripts/icg_liberty.py $< $@

# HAND-OFF CONSTRAINTS
# One plain SDC for each mode and corner, written by OpenROAD's timer from the
# signed-off SDC on the final DEF and the hand-off SPEF, in a session like
# sign-off's own. The port budgets count from a reference register whose
# choice depends on the corner: one file for both corners missed sign-off's
# FF setup slack by 1.05 ps.
HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))

define handoff_constraints
$(HANDOFF_DIR)/$(TOP)_$(1)_%.sdc: $(SDC_PREFIX)$(1).sdc $(HANDOFF_DEF) $(HANDOFF_SPEF) $(HANDOFF_SEQ_LIBERTY) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIBERTY_DIR=$(HANDOFF_SEQ_DIR) DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_SPEF) \
	  MODE=$(1) CORNER=$$* SDC=$$< OUT=$$@ SLACKS=$(HANDOFF_CHECK_DIR)/source_$(1)_$$*.tsv \
	  $(PNR_PIN) $(OPENROAD) -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/sdc_$(1)_$$*.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# TIMING CHECK
# Each hand-off SDC is read in a plain OpenSTA session with the hand-off
# netlist, SPEF and the Liberty of its corner. Its worst setup and hold slack
# must be within 1 ps of the figures of the last whole sign-off run, which
# must have read the same DEF and SDCs, and every endpoint within 1 ps of its
# slack under the source SDC.
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json
HANDOFF_LIMIT_PS := 1.0
HANDOFF_TIMING := $(patsubst $(HANDOFF_DIR)/$(TOP)_%.sdc,$(HANDOFF_CHECK_DIR)/timing_%.tsv,$(HANDOFF_CONSTRAINTS))
HANDOFF_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SEQ_LIBERTY_DIR=$(HANDOFF_SEQ_DIR) TOP=$(TOP) \
  NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_SPEF)

# $(1) stem mode_corner, $(2) SDC files, $(3) folder of the slack table
handoff_timing = $(HANDOFF_TIMING_ENV) CORNER=$(lastword $(subst _, ,$(1))) SDC="$(2)" REPORT=$(3)/timing_$(1).part \
  $(PNR_PIN) $(STA) -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(3)/timing_$(1).log 2>&1 \
  || { tail -20 $(3)/timing_$(1).log; exit 1; }; \
  mv $(3)/timing_$(1).part $(3)/timing_$(1).tsv

# $(1) folder of the hand-off tables, $(2) stems
handoff_compare = python3 scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF_REPORT) --limit $(HANDOFF_LIMIT_PS) \
  --input $(HANDOFF_DEF) $(addprefix --input ,$(SDC_FUNC) $(SDC_SHIFT)) \
  $(foreach stem,$(2),--run $(subst _, ,$(stem)) $(HANDOFF_CHECK_DIR)/source_$(stem).tsv $(1)/timing_$(stem).tsv)

$(HANDOFF_CHECK_DIR)/timing_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_SEQ_LIBERTY) \
  scripts/handoff_timing.tcl
	@mkdir -p $(dir $@)
	$(call handoff_timing,$*,$<,$(HANDOFF_CHECK_DIR))

.PHONY: handoff-check handoff-check-timing handoff-check-views handoff-check-selftest
handoff-check: handoff-check-timing handoff-check-views

handoff-check-timing: $(HANDOFF_TIMING)
	@$(call handoff_compare,$(HANDOFF_CHECK_DIR),$(patsubst $(HANDOFF_CHECK_DIR)/timing_%.tsv,%,$(HANDOFF_TIMING))) \
	  | tee $(HANDOFF_CHECK_DIR)/timing.txt; exit $${PIPESTATUS[0]}

# VIEWS CHECK
# Every port of the hand-off netlist must have a pin in the abstract on the
# edge and layer that the pin table of doc/floorplan.rst gives it, VDD and VSS
# must have pins on M8 and M9, and every timing model must carry the arcs of
# the interface.
HANDOFF_POWER_LAYERS := M8 M9
handoff_views = python3 scripts/check_abstract.py --top $(TOP) --lef $(1) --netlist $(HANDOFF_DIR)/$(TOP).v \
  --floorplan doc/floorplan.rst --power-layers "$(HANDOFF_POWER_LAYERS)" $(addprefix --liberty ,$(2))

handoff-check-views: $(HANDOFF_ABSTRACT) $(HANDOFF_LIBERTY) scripts/check_abstract.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call handoff_views,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_LIBERTY)) | tee $(HANDOFF_CHECK_DIR)/views.txt; \
	exit $${PIPESTATUS[0]}

# SELF-TEST
# Both checks must fail on bad inputs, each for the reason planted: the func
# SDC at SS read with tests/cases/handoff_uncertainty.sdc after it, and the
# abstract and SS model with the faults of tests/cases/handoff_view_faults.py.
HANDOFF_SELFTEST_DIR = $(HANDOFF_CHECK_DIR)/selftest

# $(1) log, $(2) messages that must all be in it
handoff_expect = for message in $(2); do \
  grep -q -F "$$message" $(1) || { echo "SELFTEST FAIL: not caught: $$message (see $(1))"; exit 1; }; done

handoff-check-selftest: $(HANDOFF_DIR)/$(TOP)_func_SS.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_SEQ_LIBERTY) $(HANDOFF_ABSTRACT) \
  $(HANDOFF_DIR)/$(TOP)_SS.lib tests/cases/handoff_uncertainty.sdc tests/cases/handoff_view_faults.py
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_DIR)
	@$(call handoff_timing,func_SS,$(HANDOFF_DIR)/$(TOP)_func_SS.sdc tests/cases/handoff_uncertainty.sdc,$(HANDOFF_SELFTEST_DIR))
	@$(call handoff_compare,$(HANDOFF_SELFTEST_DIR),func_SS) > $(HANDOFF_SELFTEST_DIR)/timing.txt; code=$$?; \
	grep -E "^(func|FAIL|hand-off)" $(HANDOFF_SELFTEST_DIR)/timing.txt; \
	[ $$code -eq 1 ] || { echo "SELFTEST FAIL: the timing check passed"; exit 1; }; \
	$(call handoff_expect,$(HANDOFF_SELFTEST_DIR)/timing.txt,"func SS setup: worst slack")
	@python3 tests/cases/handoff_view_faults.py --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_DIR)/$(TOP)_SS.lib \
	  --out-lef $(HANDOFF_SELFTEST_DIR)/faults.lef --out-liberty $(HANDOFF_SELFTEST_DIR)/faults_SS.lib
	@$(call handoff_views,$(HANDOFF_SELFTEST_DIR)/faults.lef,$(HANDOFF_SELFTEST_DIR)/faults_SS.lib) \
	  > $(HANDOFF_SELFTEST_DIR)/views.txt; code=$$?; \
	grep -E "^(FAIL|abstract)" $(HANDOFF_SELFTEST_DIR)/views.txt; \
	[ $$code -eq 1 ] || { echo "SELFTEST FAIL: the views check passed"; exit 1; }; \
	$(call handoff_expect,$(HANDOFF_SELFTEST_DIR)/views.txt,"tap_data[5] lies on the east edge" "ofs_code[3] is on M5" \
	  "trim_gain[0] has no pin" "VDD has no pin shape on M8" "VSS has no pin shape on M8" \
	  "smp_strobe has no setup_rising arc from clk_word")
	@echo "hand-off checks failed on the bad inputs, as they must"
