# HAND-OFF VIEWS
# Every view is written from the final database of HANDOFF_LAYOUT_DIR, the
# released layout, into HANDOFF_DIR. Nothing here writes back into the
# layout.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_CORNERS := SS TT FF
FINAL_DB := $(HANDOFF_LAYOUT_DIR)/6_final.odb
HANDOFF_DEF := $(HANDOFF_LAYOUT_DIR)/6_final.def
HANDOFF_GDS := $(HANDOFF_LAYOUT_DIR)/6_final.gds

# The timing views take their clock arrivals from the block alone, so the
# clock port's driving cell is dropped from the constraints they are written
# with. Otherwise every arc carries that cell's delay.
HANDOFF_SDC := $(HANDOFF_DIR)/$(TOP)_func_views.sdc
HANDOFF_ENV = $(PNR_ENV) $(LAYOUT_ENV) PNR_DIR=$(HANDOFF_LAYOUT_DIR) SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v
HANDOFF_COPIES := $(HANDOFF_DIR)/$(TOP).gds

# Parasitics, plain constraints for each mode and corner, and the checks.
include flow/handoff_check.mk

$(FINAL_DB): $(HANDOFF_LAYOUT_DIR)/6_finish.hash

$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session a corner, because a session with several corners gives every
# view the slow clock-to-output. The models are timed on the hand-off SPEF.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/handoff.tcl $(PNR_COMMON) flow/settings_route.tcl
	$(HANDOFF_ENV) CORNER=$* SPEF=$(HANDOFF_SPEF) VIEWS=liberty $(PNR_PIN) $(PNR_TOOL) -exit flow/handoff.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

$(HANDOFF_ABSTRACT) &: $(FINAL_DB) $(HANDOFF_SDC) flow/handoff.tcl $(PNR_COMMON) flow/settings_route.tcl
	$(HANDOFF_ENV) CORNER=SS VIEWS="lef netlist" $(PNR_PIN) $(PNR_TOOL) -exit flow/handoff.tcl > $(HANDOFF_DIR)/views_abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views_abstract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# CROSSING REPORT
# Every register pair between clk_word, clk_acc and clk_sol at SS and FF,
# written by the project's crossing check from the final database and timed on
# the hand-off SPEF, as the timing models are.
HANDOFF_CROSSINGS := $(HANDOFF_DIR)/$(TOP)_crossings.txt

$(HANDOFF_CROSSINGS): $(FINAL_DB) $(HANDOFF_SPEF) $(SDC_FUNC) scripts/crossing_report.tcl scripts/crossing_table.py
	$(MAKE) -s crossing-report CHECK_DIR=$(HANDOFF_DIR) CHECK_LAYOUT=$(FINAL_DB) CHECK_SPEF=$(HANDOFF_SPEF) \
	  CHECK_CROSSING_SDC=$(SDC_FUNC) CHECK_CORNERS="SS FF"
	cp $(HANDOFF_DIR)/crossing/crossing.txt $@

# MANIFEST
# The commit is the checkout's at the time the views were written. A design
# input changed since that commit is flagged on the same line. The manifest is
# written only after the hand-off check has passed on the views, so a failed
# check stops `make handoff` before it. The old manifest is deleted before any
# view is made, or it would outlive a failed run beside unchecked views.
# .WAIT needs GNU make 4.4.
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

.PHONY: handoff-manifest-delete
handoff-manifest-delete:
	@rm -f $(HANDOFF_MANIFEST) $(HANDOFF_MANIFEST).part

$(HANDOFF_MANIFEST): handoff-manifest-delete .WAIT $(HANDOFF_LIBERTY) $(HANDOFF_ABSTRACT) $(HANDOFF_COPIES) $(HANDOFF_SPEF) \
  $(HANDOFF_CONSTRAINTS) $(HANDOFF_CROSSINGS) handoff-check
	@commit=$$(git rev-parse HEAD); \
	git diff --quiet HEAD -- rtl constraints flow design.json eco grade80 || commit="$$commit with local changes"; \
	{ echo "$(TOP) hand-off views"; \
	  echo "commit: $$commit"; \
	  echo "database: $(FINAL_DB)"; \
	  echo "checked: make handoff-check passed"; \
	  echo; \
	  printf "%-28s %s\n" \
	    $(TOP).gds "layout, routed DEF merged with the kit cell GDS" \
	    $(TOP).lef "abstract, pins on their layers, obstruction over the block" \
	    $(TOP).v "netlist without supply pins, fillers left out" \
	    $(TOP)_power.v "netlist with VDD and VSS on every cell, fillers left out" \
	    $(TOP)_SS.lib "timing model, SS corner, functional mode" \
	    $(TOP)_TT.lib "timing model, TT corner, functional mode" \
	    $(TOP)_FF.lib "timing model, FF corner, functional mode" \
	    $(TOP).spef "parasitics of the routed layout, extracted as sign-off extracts them" \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).sdc "plain constraints, $(mode) mode, $(corner) corner")) \
	    $(TOP)_crossings.txt "crossing report, register pairs between the three synchronous clocks"; \
	} > $@.part
	@mv $@.part $@
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
