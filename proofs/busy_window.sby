[tasks]
eco older
frozen older
wrong older
release shipped
release_wrong shipped

[options]
mode bmc
eco: depth 120
frozen: depth 80
frozen: expect fail
wrong: depth 100
wrong: expect fail
release: depth 120
release_wrong: depth 100
release_wrong: expect fail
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
older: read_verilog -formal -sv busy_window.sv
shipped: read_verilog -formal -sv -DSTART_SETTLING busy_window.sv
prep -top busy_window

[files]
../rtl/sync_2ff.v
ring_core.vh
busy_window.sv
eco: control_ring.v $PROOF_CHANGED/control_ring_eco.v
eco: calibration_sequencer.v ../rtl/calibration_sequencer.v
frozen: control_ring.v ../rtl/control_ring.v
frozen: calibration_sequencer.v ../rtl/calibration_sequencer.v
wrong: control_ring.v $PROOF_CHANGED/control_ring_eco.v
wrong: calibration_sequencer.v $PROOF_CHANGED/calibration_sequencer_late.v
release: control_ring.v $PROOF_CHANGED/control_ring_release.v
release: calibration_sequencer.v $PROOF_CHANGED/calibration_sequencer_release.v
release_wrong: control_ring.v $PROOF_CHANGED/control_ring_release_wrong.v
release_wrong: calibration_sequencer.v $PROOF_CHANGED/calibration_sequencer_release_late.v
