[tasks]
eco: ratio late node_eco
settle_ratio: ratio late node_settle
core_80g_snap_req: core late node_handshake exact deep late_snap_req
base_late_80g: steps late node_base grade80
eco_late_80g: steps late node_eco grade80
core_80g_snap_ack: core late node_handshake exact deep late_snap_ack
core_80g_core_ready: core late node_handshake exact deep late_core_ready
core_80g_cfg_req: core late node_handshake exact deep late_cfg_req
core_80g_cfg_ack: core late node_handshake exact deep late_cfg_ack
handshake: ratio late node_handshake
core_band_80g: core late node_handshake band
reach_80g: core late node_handshake exact reach late_none
handshake_late_80g: steps late node_handshake grade80
frozen_80g: steps
base: ratio node_base
settle: ratio node_settle
wrong_late_80g: steps late grade80
frozen_late_80g: steps late grade80
core_13_80g: core late node_13 exact
order_13_80g: core late node_13 exact running unit order
fresh_13_80g: core late node_13 exact running unit fresh
torn_13_80g: core late node_13 exact running unit torn
wrong_core_80g: core late wrong_core exact running
wrong_node_80g: core late wrong_node exact running
wrong_ready_80g: core late wrong_ready exact running

[options]
mode bmc
base: depth 70
base: expect fail
eco: depth 110
handshake: depth 110
settle: depth 100
settle: expect fail
settle_ratio: depth 110
grade80: depth 164
frozen_80g: depth 130
wrong_late_80g: expect fail
frozen_late_80g: expect fail
deep: depth 320
reach_80g: depth 320
reach_80g: expect fail
band: depth 180
running: depth 250
core_13_80g: depth 250
node_13: expect fail
wrong_core_80g: expect fail
wrong_node_80g: expect fail
wrong_ready_80g: expect fail
multiclock on
aigsmt z3

[engines]
abc bmc3

[script]
read_verilog -formal sync_2ff.v
read_verilog -formal control_ring.v
read_verilog -formal calibration_sequencer.v
proc
expose control_ring/w:commit control_ring/w:wrote_config control_ring/w:wrote_start control_ring/w:cfg_ack
expose control_ring/w:cfg_req_sync control_ring/w:hold_written control_ring/w:hold_control
core: expose control_ring/w:core_ready_sync control_ring/w:shadow_copy control_ring/w:snap_req control_ring/w:snap_ack_sync
core: expose control_ring/w:command_byte control_ring/w:read_byte control_ring/w:frozen_core_ready
core: expose control_ring/w:snapshot control_ring/w:shadow
ratio: read_verilog -formal -sv ring_reset.sv
settle_ratio: chparam -set RING_EDGES 3 ring_reset
ratio: hierarchy -top ring_reset
steps: read_verilog -formal -sv ring_reset_late.sv
steps: hierarchy -top ring_reset_late
core: read_verilog -formal -sv ring_core_reset.sv
exact: chparam -set RING_EIGHTHS 4 ring_core_reset
running: chparam -set IN_OPERATION 1 -set RING_RESETS 0 ring_core_reset
unit: chparam -set SOL_RESET_EDGES 5 -set READY_FROM_WORD 1 ring_core_reset
order: chparam -set CHECKS 4 ring_core_reset
fresh: chparam -set CHECKS 2 ring_core_reset
torn: chparam -set CHECKS 1 ring_core_reset
reach: chparam -set REACH 1 -set CHECKS 0 ring_core_reset
late_cfg_req: chparam -set LATE 0 ring_core_reset
late_cfg_ack: chparam -set LATE 1 ring_core_reset
late_snap_req: chparam -set LATE 2 ring_core_reset
late_snap_ack: chparam -set LATE 3 ring_core_reset
late_core_ready: chparam -set LATE 4 ring_core_reset
late_none: chparam -set LATE 5 ring_core_reset
core: hierarchy -top ring_core_reset
late: proc
late: flatten
late: connect -set u_ring.u_cfg_req_sync.late_allowed late_allowed[0]
late: connect -set u_ring.u_cfg_ack_sync.late_allowed late_allowed[1]
late: connect -set u_ring.u_snap_req_sync.late_allowed late_allowed[2]
late: connect -set u_ring.u_snap_ack_sync.late_allowed late_allowed[3]
late: connect -set u_ring.u_core_ready_sync.late_allowed late_allowed[4]
running: setundef -zero -init
ratio: prep -top ring_reset
steps: prep -top ring_reset_late
core: prep -top ring_core_reset

[files]
../rtl/calibration_sequencer.v
ring_core.vh
ratio: ring_reset.sv
steps: ring_reset_late.sv
core: ring_core_reset.sv
~late: ../rtl/sync_2ff.v
late: sync_2ff.v sync_2ff_late.v
node_base: control_ring.v $PROOF_CHANGED/control_ring_80g.v
node_eco: control_ring.v $PROOF_CHANGED/control_ring_80g_eco.v
node_settle: control_ring.v $PROOF_CHANGED/control_ring_80g_settle.v
node_handshake: control_ring.v $PROOF_CHANGED/control_ring_handshake.v
node_13: control_ring.v $PROOF_CHANGED/control_ring_80g_eco.v
wrong_core: control_ring.v $PROOF_CHANGED/control_ring_handshake_core.v
wrong_node: control_ring.v $PROOF_CHANGED/control_ring_handshake_node.v
wrong_ready: control_ring.v $PROOF_CHANGED/control_ring_handshake_ready.v
wrong_late_80g: control_ring.v $PROOF_CHANGED/control_ring_80g_first.v
frozen_late_80g: control_ring.v ../rtl/control_ring.v
frozen_80g: control_ring.v ../rtl/control_ring.v
