# LAYOUT FLOW
# Each stage saves its database under PNR_DIR and a .hash of the content of
# its inputs. A stage runs again only when that hash changes, so an edit that
# leaves a stage's inputs as they were costs nothing downstream.
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_THREADS ?= $(THREADS)
PNR_CPUS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

PLACED_DEF := $(PNR_DIR)/fulnek_txcal_placed.def
PLACED_NETLIST := $(PNR_DIR)/fulnek_txcal_placed.v
LAYOUT_PICTURE := doc/img/placed.png

GRADE_SETTINGS ?=
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) THREADS=$(PNR_THREADS) \
  GRADE_SETTINGS=$(GRADE_SETTINGS)
PNR_PIN = $(if $(PNR_CPUS),taskset -c $(PNR_CPUS))
PNR_COMMON := flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS)

# $(1) stage, $(2) script, $(3) inputs besides the script, $(4) extra environment,
# $(5) folder of the stage's database (PNR_DIR if empty)
define pnr_stage
$(or $(5),$(PNR_DIR))/$(1).hash: flow/$(2).tcl $(PNR_COMMON) $(3) FORCE
	@mkdir -p $(or $(5),$(PNR_DIR))
	@hash=$$$$(cat flow/$(2).tcl $(PNR_COMMON) $(3) | sha256sum | cut -c1-16); \
	if [ -f $(or $(5),$(PNR_DIR))/$(1).log ] && [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$@; start=$$$$(date +%s); \
	  $(PNR_ENV) $(4) $(PNR_PIN) $(PNR_TOOL) -exit flow/$(2).tcl > $(or $(5),$(PNR_DIR))/$(1).log 2>&1 \
	    || { tail -20 $(or $(5),$(PNR_DIR))/$(1).log; exit 1; }; \
	  grep -E "^(floorplan|macros|spare|scan|ir drop|core|clock|clk_|ring_clk|placed|worst slack|repair|route|finish)" $(or $(5),$(PNR_DIR))/$(1).log; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s"; \
	  echo $$$$hash > $$@; \
	fi
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call pnr_stage,2_pins,pins,$(PNR_DIR)/1_floorplan.hash))
$(eval $(call pnr_stage,3_macros,macros,$(PNR_DIR)/2_pins.hash))
$(eval $(call pnr_stage,4_power_grid,power_grid,$(PNR_DIR)/3_macros.hash))
$(eval $(call pnr_stage,5_scan_swap,scan_swap,$(PNR_DIR)/4_power_grid.hash))
$(eval $(call pnr_stage,6_global_place,global_place,$(PNR_DIR)/5_scan_swap.hash))

# A grade whose settings plan spare cells (SPARE_CELLS = 1) places them after
# the first global placement, and the chains are stitched from there.
SPARE_CELLS ?= 0
STITCH_FROM := $(if $(filter 1,$(SPARE_CELLS)),6_spare_cells,6_global_place)
$(eval $(call pnr_stage,6_spare_cells,spare_cells,$(PNR_DIR)/6_global_place.hash))
$(eval $(call pnr_stage,7_scan_stitch,scan_stitch,$(PNR_DIR)/$(STITCH_FROM).hash,STITCH_FROM=$(STITCH_FROM)))
$(eval $(call pnr_stage,8_detail_place,detail_place,$(PNR_DIR)/7_scan_stitch.hash))
$(eval $(call pnr_stage,9_reports,reports,$(PNR_DIR)/8_detail_place.hash))
$(eval $(call pnr_stage,9_ir_drop,ir_drop,$(PNR_DIR)/8_detail_place.hash,CORNER=SS))

.PHONY: floorplan global-place place place-reports layout-picture check-floorplan check-floorplan-faults check-floorplan-spare-faults \
  signoff-early-placed FORCE
FORCE:

floorplan: $(PNR_DIR)/4_power_grid.hash
global-place: $(PNR_DIR)/6_global_place.hash
place: $(PNR_DIR)/8_detail_place.hash
place-reports: $(PNR_DIR)/9_reports.hash $(PNR_DIR)/9_ir_drop.hash
	@cat $(PNR_DIR)/reports/placed_summary.txt

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/8_detail_place.hash

# PICTURE
layout-picture: $(PLACED_DEF)
	mkdir -p $(dir $(LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACED_DEF) IMAGE=$(abspath $(LAYOUT_PICTURE)) \
	  $(PNR_PIN) $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	ls -l $(LAYOUT_PICTURE)

# CHECKS
LIMITS_FILE ?= signoff/fulnek_txcal.limits.toml
FLOORPLAN_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(PNR_SDC) LIMITS=$(LIMITS_FILE) $(PNR_PIN) $(OPENROAD) -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	@DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK) 2>&1 | grep -E "^(FAIL|checked|floorplan check)"; exit $${PIPESTATUS[0]}

# The faults of tests/cases/floorplan_faults.tcl must each be caught.
check-floorplan-faults: $(PLACED_DEF)
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACED_DEF) BAD_DEF=$(PNR_DIR)/floorplan_faults.def \
	  $(OPENROAD) -exit tests/cases/floorplan_faults.tcl > $(PNR_DIR)/floorplan_faults.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/floorplan_faults.log; exit 1; }
	@DEF=$(PNR_DIR)/floorplan_faults.def $(FLOORPLAN_CHECK) > $(PNR_DIR)/floorplan_faults_check.log 2>&1; code=$$?; \
	grep -E "^(FAIL|floorplan check)" $(PNR_DIR)/floorplan_faults_check.log; \
	for fault in "must face the channel" "inside the halo" "is not on the west edge" "traces back to" "spans clocks"; do \
	  grep -q "$$fault" $(PNR_DIR)/floorplan_faults_check.log || { echo "fault not caught: $$fault"; exit 1; }; \
	done; \
	if [ $$code -eq 1 ]; then echo "floorplan check failed on the faults, as it must"; else exit 1; fi

# A grade with spare cells: clusters removed around a register must be caught.
check-floorplan-spare-faults: $(PLACED_DEF)
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACED_DEF) BAD_DEF=$(PNR_DIR)/spare_faults.def \
	  $(OPENROAD) -exit tests/cases/spare_faults.tcl > $(PNR_DIR)/spare_faults.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/spare_faults.log; exit 1; }
	@DEF=$(PNR_DIR)/spare_faults.def $(FLOORPLAN_CHECK) > $(PNR_DIR)/spare_faults_check.log 2>&1; code=$$?; \
	grep -E "^(FAIL|floorplan check)" $(PNR_DIR)/spare_faults_check.log; \
	grep -q "from a spare cluster" $(PNR_DIR)/spare_faults_check.log || { echo "fault not caught: spare reach"; exit 1; }; \
	if [ $$code -eq 1 ]; then echo "floorplan check failed on the spare faults, as it must"; else exit 1; fi

signoff-early-placed: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF)

# CLOCK TREES TO GDS
# These stages start from the placed database and keep their own in
# LAYOUT_DIR. Timing repair runs in one session per corner, because a
# session with both corners gives the divided clocks the slow latency up to
# their divider gates at the fast corner as well.
LAYOUT_DIR ?= $(BUILD)/layout
PYTHON_EXE ?= python3
CTS_OPTIONS ?= tools/cts_options.tcl
LAYOUT_ENV = PNR_DIR=$(LAYOUT_DIR) PLACED_DB=$(PNR_DIR)/8_detail_place.odb CTS_OPTIONS=$(CTS_OPTIONS)

$(eval $(call pnr_stage,4_1_cts,cts,flow/settings_route.tcl $(CTS_OPTIONS) $(SDC_FUNC) $(SDC_SHIFT) $(PNR_DIR)/8_detail_place.hash,$(LAYOUT_ENV),$(LAYOUT_DIR)))

# Repair at one corner and mode a session, in this order.
repair_env = $(LAYOUT_ENV) STAGE_IN=$(1) STAGE_OUT=$(2) MODE=$(3) CORNER=$(4) SDC=$(SDC_PREFIX)$(3).sdc \
  PARASITICS=$(or $(5),placement)
# Spare flops join their clusters once the tree is built.
REPAIR_FROM := $(if $(filter 1,$(SPARE_CELLS)),4_1_spare_flops,4_1_cts)
$(eval $(call pnr_stage,4_1_spare_flops,spare_flops,$(LAYOUT_DIR)/4_1_cts.hash,$(LAYOUT_ENV),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,4_2_repair_func_ss,repair,flow/settings_route.tcl $(LAYOUT_DIR)/$(REPAIR_FROM).hash,\
  $(call repair_env,$(REPAIR_FROM),4_2_repair_func_ss,func,SS),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,4_3_repair_func_ff,repair,flow/settings_route.tcl $(LAYOUT_DIR)/4_2_repair_func_ss.hash,\
  $(call repair_env,4_2_repair_func_ss,4_3_repair_func_ff,func,FF),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,4_4_repair_shift_ss,repair,flow/settings_route.tcl $(LAYOUT_DIR)/4_3_repair_func_ff.hash,\
  $(call repair_env,4_3_repair_func_ff,4_4_repair_shift_ss,shift,SS),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,4_5_repair_shift_ff,repair,flow/settings_route.tcl $(LAYOUT_DIR)/4_4_repair_shift_ss.hash,\
  $(call repair_env,4_4_repair_shift_ss,4_5_repair_shift_ff,shift,FF),$(LAYOUT_DIR)))

$(eval $(call pnr_stage,5_1_global_route,global_route,flow/settings_route.tcl $(LAYOUT_DIR)/4_5_repair_shift_ff.hash,$(LAYOUT_ENV),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,5_2_hold_func_ff,repair,flow/settings_route.tcl $(LAYOUT_DIR)/5_1_global_route.hash,\
  $(call repair_env,5_1_global_route,5_2_hold_func_ff,func,FF,global_routing),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,5_3_hold_shift_ff,repair,flow/settings_route.tcl $(LAYOUT_DIR)/5_2_hold_func_ff.hash,\
  $(call repair_env,5_2_hold_func_ff,5_3_hold_shift_ff,shift,FF,global_routing),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,5_4_route,route,flow/settings_route.tcl $(LAYOUT_DIR)/5_3_hold_shift_ff.hash,$(LAYOUT_ENV),$(LAYOUT_DIR)))
$(eval $(call pnr_stage,6_finish,finish,flow/settings_route.tcl $(LAYOUT_DIR)/5_4_route.hash,$(LAYOUT_ENV),$(LAYOUT_DIR)))

$(LAYOUT_DIR)/reports/timing.txt: $(LAYOUT_DIR)/6_finish.hash flow/final_reports.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	@for corner in SS FF; do for mode in func shift; do \
	  $(PNR_ENV) $(LAYOUT_ENV) CORNER=$$corner MODE=$$mode SDC=$(SDC_PREFIX)$$mode.sdc \
	    $(PNR_PIN) $(PNR_TOOL) -exit flow/final_reports.tcl > $(LAYOUT_DIR)/reports/final_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/final_$${mode}_$$corner.log; exit 1; }; \
	  grep "^timing" $(LAYOUT_DIR)/reports/final_$${mode}_$$corner.log | tee -a $@; \
	done; done

# GDS
# The kit's cell GDS is merged into the routed DEF. The register files have
# no GDS and stay empty boxes in it.
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
ROUTED_PICTURE := doc/img/layout.png

$(FINAL_DEF): $(LAYOUT_DIR)/6_finish.hash

# The finish stage writes the DEF, so the GDS follows the stage's hash: the
# DEF alone has no recipe of its own that make would see run.
$(FINAL_GDS): $(LAYOUT_DIR)/6_finish.hash flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --top $(TOP) --out $@

routed-picture: $(FINAL_GDS) flow/layout_image.py
	mkdir -p $(dir $(ROUTED_PICTURE))
	$(PYTHON_EXE) flow/layout_image.py --gds $(FINAL_GDS) --platform $(PLATFORM_DIR) --out $(ROUTED_PICTURE)

.PHONY: cts global-route route finish gds layout layout-reports routed-picture
cts: $(LAYOUT_DIR)/4_5_repair_shift_ff.hash
global-route: $(LAYOUT_DIR)/5_1_global_route.hash
route: $(LAYOUT_DIR)/5_4_route.hash
finish: $(LAYOUT_DIR)/6_finish.hash
layout-reports: $(LAYOUT_DIR)/reports/timing.txt
gds: $(FINAL_GDS)
layout: $(FINAL_DEF) $(FINAL_GDS)
include flow/handoff.mk
