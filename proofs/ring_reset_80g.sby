[tasks]
base_late_80g: steps late node_base grade80
settle_ratio: ratio late node_settle
base_late_72g: steps late node_base grade72
eco_late_72g: steps late node_eco grade72
eco_late_80g: steps late node_eco grade80
base: ratio node_base
eco: ratio late node_eco
settle: ratio node_settle
wrong_late_80g: steps late grade80
wrong_late_72g: steps late grade72
frozen_late_80g: steps late grade80
frozen_80g: steps

[options]
mode bmc
base: depth 70
base: expect fail
eco: depth 110
settle: depth 100
settle: expect fail
settle_ratio: depth 110
grade80: depth 164
grade72: depth 150
frozen_80g: depth 130
wrong_late_80g: expect fail
wrong_late_72g: expect fail
frozen_late_80g: expect fail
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
ratio: read_verilog -formal -sv ring_reset.sv
settle_ratio: chparam -set RING_EDGES 3 ring_reset
ratio: hierarchy -top ring_reset
steps: read_verilog -formal -sv ring_reset_late.sv
grade72: chparam -set RING_SHORT 5 -set RING_LONG 6 ring_reset_late
steps: hierarchy -top ring_reset_late
late: proc
late: flatten
late: connect -set u_ring.u_cfg_req_sync.late_allowed late_allowed[0]
late: connect -set u_ring.u_cfg_ack_sync.late_allowed late_allowed[1]
late: connect -set u_ring.u_snap_req_sync.late_allowed late_allowed[2]
late: connect -set u_ring.u_snap_ack_sync.late_allowed late_allowed[3]
late: connect -set u_ring.u_core_ready_sync.late_allowed late_allowed[4]
ratio: prep -top ring_reset
steps: prep -top ring_reset_late

[files]
../rtl/calibration_sequencer.v
ring_core.vh
ratio: ring_reset.sv
steps: ring_reset_late.sv
~late: ../rtl/sync_2ff.v
late: sync_2ff.v sync_2ff_late.v
node_base: control_ring.v $PROOF_CHANGED/control_ring_80g.v
node_eco: control_ring.v $PROOF_CHANGED/control_ring_80g_eco.v
node_settle: control_ring.v $PROOF_CHANGED/control_ring_80g_settle.v
wrong_late_80g: control_ring.v $PROOF_CHANGED/control_ring_80g_first.v
wrong_late_72g: control_ring.v $PROOF_CHANGED/control_ring_80g_first.v
frozen_late_80g: control_ring.v ../rtl/control_ring.v
frozen_80g: control_ring.v ../rtl/control_ring.v
