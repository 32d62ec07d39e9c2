# MUTANT PROOFS
# Each proof holds a unit against a copy with one change that the mutant
# check left alive. A task named wrong runs the same proof on a copy with a
# change that does matter, and passes only when that proof fails.
PROOF_DIR ?= $(BUILD)/proofs
PROOF_THREADS ?= 3
PROOF_CHANGED = $(abspath $(PROOF_DIR))/changed
MUTATE = python3 proofs/mutate.py

.PHONY: proofs proof-round-shift proof-cmac-hand-off proof-point-stream proof-bank-readback proof-busy-window proof-reset-race proof-reset-race-80g

proofs: proof-round-shift proof-cmac-hand-off proof-point-stream proof-bank-readback proof-busy-window proof-reset-race

# $(1) proof name. Only exit 0 passes: sby returns non-zero for a failed,
# undecided or broken task.
define run_proof
mkdir -p $(PROOF_DIR)
cd proofs && PROOF_CHANGED=$(PROOF_CHANGED) sby -f -j $(PROOF_THREADS) --prefix $(abspath $(PROOF_DIR))/$(1) $(1).sby \
  > $(abspath $(PROOF_DIR))/$(1).log 2>&1; code=$$?; \
grep -E "DONE \(" $(abspath $(PROOF_DIR))/$(1).log; \
if [ $$code -ne 0 ]; then echo "PROOF FAIL $(1) (see $(PROOF_DIR)/$(1).log)"; fi; exit $$code
endef

# SOLVER RESULT SHIFTER
# The width bit that the mutant inverts is compared in two places, so each
# reading is proved, and both together. Inverting bit 40 instead must fail.
proof-round-shift:
	mkdir -p $(PROOF_CHANGED)
	$(MUTATE) rtl/round_shift.v round_shift round_shift_changed "if (value[bit_index] != value[bit_index + 1])" \
	  "if ((value[bit_index] ^ (bit_index == 24)) != value[bit_index + 1])" --output $(PROOF_CHANGED)/round_shift_low.v
	$(MUTATE) rtl/round_shift.v round_shift round_shift_changed "if (value[bit_index] != value[bit_index + 1])" \
	  "if (value[bit_index] != (value[bit_index + 1] ^ (bit_index + 1 == 24)))" --output $(PROOF_CHANGED)/round_shift_high.v
	$(MUTATE) rtl/round_shift.v round_shift round_shift_changed "if (value[bit_index] != value[bit_index + 1])" \
	  "if ((value[bit_index] ^ (bit_index == 24)) != (value[bit_index + 1] ^ (bit_index + 1 == 24)))" \
	  --output $(PROOF_CHANGED)/round_shift_both.v
	$(MUTATE) rtl/round_shift.v round_shift round_shift_changed "if (value[bit_index] != value[bit_index + 1])" \
	  "if ((value[bit_index] ^ (bit_index == 40)) != value[bit_index + 1])" --output $(PROOF_CHANGED)/round_shift_wrong.v
	$(call run_proof,round_shift_width)

# NORMAL-EQUATION LANE HAND-OFF
# Lane 0 of two against a copy that hands off in every cycle, under the point
# stream rules. Handing off only at pass starts must fail.
proof-cmac-hand-off:
	mkdir -p $(PROOF_CHANGED)
	$(MUTATE) rtl/cmac_lane.v cmac_lane cmac_lane_changed "accumulator_live && (product_start || flush);" \
	  "accumulator_live && 1'b1;" --output $(PROOF_CHANGED)/cmac_lane_hand_off.v
	$(MUTATE) rtl/cmac_lane.v cmac_lane cmac_lane_changed "accumulator_live && (product_start || flush);" \
	  "accumulator_live && product_start;" --output $(PROOF_CHANGED)/cmac_lane_wrong.v
	$(call run_proof,cmac_hand_off)

# The same rules, checked on the normal-equation unit that drives the lanes.
# A bin that leaves three points instead of four must fail.
proof-point-stream:
	mkdir -p $(PROOF_CHANGED)
	$(MUTATE) rtl/jacobian_unit.v jacobian_unit jacobian_unit "if (point_index == 2'd3)" \
	  "if (point_index == 2'd2)" --output $(PROOF_CHANGED)/jacobian_unit_wrong.v
	$(call run_proof,point_stream_driver)

# BANK READBACK REGISTER
# The register that the sequencer reads against one that loads in every
# clk_acc cycle. Loading the row a cycle late, once rb_done is up, must fail.
proof-bank-readback:
	mkdir -p $(PROOF_CHANGED)
	$(MUTATE) rtl/accumulator.v accumulator accumulator "if (rb_pending)\n            rb_data <= dc_rdata;" \
	  "if (rb_done)\n            rb_data <= dc_rdata;" --output $(PROOF_CHANGED)/accumulator_wrong.v
	$(call run_proof,bank_readback)

# BUSY WINDOW
# The ring node, both crossings and the sequencer at any clock ratio: no
# configuration, start or readback write is accepted or taken while a run is
# busy. The ECO's ring node and the shipped node with its sequencer are
# proved. The frozen node must fail, and so must the ECO's with a sequencer
# that sets busy a cycle late, and the shipped node with such a sequencer and
# without start_settling in its snapshot hold-off. The shipped node's rst_word
# input is tied low, as for the ring reset checks below.
proof-busy-window: $(ECO_DESIGN) $(PORTS_DESIGN) proof-changed-ring
	$(MUTATE) rtl/calibration_sequencer.v calibration_sequencer calibration_sequencer \
	  "if (start_pulse && !busy) begin\n                busy <= 1'b1;\n" "if (start_pulse && !busy) begin\n" \
	  --output $(PROOF_CHANGED)/calibration_sequencer_step.v
	$(MUTATE) $(PROOF_CHANGED)/calibration_sequencer_step.v calibration_sequencer calibration_sequencer \
	  "start_pending <= 1'b0;\n                        run_start <= 1'b1;" \
	  "start_pending <= 1'b0;\n                        busy <= 1'b1;\n                        run_start <= 1'b1;" \
	  --output $(PROOF_CHANGED)/calibration_sequencer_late.v
	cp $(PORTS_SRC)/rtl/calibration_sequencer.v $(PROOF_CHANGED)/calibration_sequencer_release.v
	$(MUTATE) $(PORTS_SRC)/rtl/calibration_sequencer.v calibration_sequencer calibration_sequencer \
	  "if (start_pulse && !busy) begin\n                busy <= 1'b1;\n" "if (start_pulse && !busy) begin\n" \
	  --output $(PROOF_CHANGED)/calibration_sequencer_release_step.v
	$(MUTATE) $(PROOF_CHANGED)/calibration_sequencer_release_step.v calibration_sequencer calibration_sequencer \
	  "start_pending <= 1'b0;\n                        run_start <= 1'b1;" \
	  "start_pending <= 1'b0;\n                        busy <= 1'b1;\n                        run_start <= 1'b1;" \
	  --output $(PROOF_CHANGED)/calibration_sequencer_release_late.v
	$(MUTATE) $(PORTS_SRC)/rtl/control_ring.v control_ring control_ring \
	  "    input             rst_word,\n" "" --output $(PROOF_CHANGED)/control_ring_release_word.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_release_word.v control_ring control_ring \
	  "    wire core_reset = rst_sol & ~rst_word;" "    wire rst_word = 1'b0;\n    wire core_reset = rst_sol & ~rst_word;" \
	  --output $(PROOF_CHANGED)/control_ring_release.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_release.v control_ring control_ring \
	  "wire transfer_acting = start_pulse | rd_go | start_settling;" "wire transfer_acting = start_pulse | rd_go;" \
	  --output $(PROOF_CHANGED)/control_ring_release_wrong.v
	$(call run_proof,busy_window)

# The same property against core resets at any time, in clk_word cycles, as
# a bounded check from power-up. The frozen ring node must fail.
proof-reset-race: $(ECO_DESIGN) proof-changed-ring
	$(call run_proof,reset_race)

# The 80 GBd grade: 10 ns of ring_clk is 12.5 clk_word cycles of 800 ps,
# beyond the 12 that the race needs, so the frozen ring node fails at the
# specified ring clock.
proof-reset-race-80g: $(ECO_DESIGN) proof-changed-ring
	$(call run_proof,reset_race_80g)

.PHONY: proof-changed-ring
proof-changed-ring: $(ECO_DESIGN)
	mkdir -p $(PROOF_CHANGED)
	cp $(ECO_SRC)/rtl/control_ring.v $(PROOF_CHANGED)/control_ring_eco.v

# RING RESET RACE
# The ring node against ring resets at any time, at any clock ratio and at
# the specified clocks of both grades, where one synchronizer may resolve a
# cycle late. At any ratio the 80 GBd grade as built fails, and so does its
# ECO without the holding write gate: a refused frame can rewrite the holding
# registers after the reset while the core's synchronizer still holds the
# cut request. That copy passes with ring_clk at most three edges per clk_sol
# cycle, and the ECO passes at any ratio. At 10 ns a node that settles on the
# first copy must fail, and release 1.0 must fail with the late synchronizer
# and pass without it. The shipped node runs the same tasks. Its core side
# holds while rst_word lasts, where the model gives clk_sol no edge, so its
# rst_word input is tied low here, and so is start_settling, since the model
# has no sequencer.
#
# CORE RESETS
# The node against core resets of the minimum length, in clk_word cycles,
# with ring resets at any time and one late synchronizer. The shipped node
# must pass at 10 ns ring_clk to a bound that reaches a read after the node
# has recovered from a core reset, which the reach task must find. Release
# 1.3's node must fail, and with the clock and reset unit's own sequence a
# core reset of a running node must show both of its faults: a torn copy of
# the cleared snapshot, a read of zeros with CORE_READY set, and an
# acknowledge of an old request taken for a new one. The shipped node must
# also fail without its core rule, its node rule or the settled CORE_READY.
.PHONY: proof-ring-reset-72g proof-ring-reset-80g proof-ring-nodes
proof-ring-nodes: eco-src g80-src g80-eco-src ports-src ports80-src
	mkdir -p $(PROOF_CHANGED)
	cp $(ECO_SRC)/rtl/control_ring.v $(PROOF_CHANGED)/control_ring_72g.v
	cp $(G80_SRC)/rtl/control_ring.v $(PROOF_CHANGED)/control_ring_80g.v
	cp $(G80E_SRC)/rtl/control_ring.v $(PROOF_CHANGED)/control_ring_80g_eco.v
	cmp $(PORTS_SRC)/rtl/control_ring.v $(PORTS80_SRC)/rtl/control_ring.v
	$(MUTATE) $(PORTS_SRC)/rtl/control_ring.v control_ring control_ring \
	  "    input             rst_word,\n" "" --output $(PROOF_CHANGED)/control_ring_word.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_word.v control_ring control_ring \
	  "    input             start_settling,\n" "" --output $(PROOF_CHANGED)/control_ring_start.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_start.v control_ring control_ring \
	  "    wire core_reset = rst_sol & ~rst_word;" "    wire rst_word = 1'b0;\n    wire start_settling = 1'b0;\n    wire core_reset = rst_sol & ~rst_word;" \
	  --output $(PROOF_CHANGED)/control_ring_handshake.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_80g.v control_ring control_ring \
	  "settle_copies <= settle_copies + 2'd1;" "settle_copies <= settle_copies + 2'd2;" \
	  --output $(PROOF_CHANGED)/control_ring_80g_first.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_80g_eco.v control_ring control_ring \
	  "wire holding_write = write_byte & handshake_idle & (address <= 8'h09) & (settle_copies == 2'd3);" \
	  "wire holding_write = write_byte & handshake_idle & (address <= 8'h09);" \
	  --output $(PROOF_CHANGED)/control_ring_80g_settle.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_handshake.v control_ring control_ring \
	  "wire snap_load = ~snap_req & ~snap_ack_sync & core_ready & ~transfer_acting;" "wire snap_load = ~snap_req & ~snap_ack_sync & ~transfer_acting;" \
	  --output $(PROOF_CHANGED)/control_ring_handshake_core.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_handshake.v control_ring control_ring \
	  "wire snap_req_seen = snap_req_sync & core_ready_sync;" "wire snap_req_seen = snap_req_sync;" \
	  --output $(PROOF_CHANGED)/control_ring_handshake_node.v
	$(MUTATE) $(PROOF_CHANGED)/control_ring_handshake.v control_ring control_ring \
	  "frozen_core_ready <= core_ready_sync & (settle_copies == 2'd3);" "frozen_core_ready <= core_ready_sync;" \
	  --output $(PROOF_CHANGED)/control_ring_handshake_ready.v

proof-ring-reset-72g: PROOF_THREADS = 4
proof-ring-reset-72g: proof-ring-nodes
	$(call run_proof,ring_reset_72g)

proof-ring-reset-80g: PROOF_THREADS = 4
proof-ring-reset-80g: proof-ring-nodes
	$(call run_proof,ring_reset_80g)
