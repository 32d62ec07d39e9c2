[tasks]
eco
frozen

[options]
mode bmc
eco: depth 280
frozen: depth 260
frozen: expect fail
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
read_verilog -formal -sv reset_race.sv
chparam -set RING_SHORT 12 -set RING_LONG 13 reset_race
prep -top reset_race

[files]
../rtl/sync_2ff.v
ring_core.vh
reset_race.sv
eco: control_ring.v $PROOF_CHANGED/control_ring_eco.v
eco: calibration_sequencer.v ../rtl/calibration_sequencer.v
frozen: control_ring.v ../rtl/control_ring.v
frozen: calibration_sequencer.v ../rtl/calibration_sequencer.v
