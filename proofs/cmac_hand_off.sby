[tasks]
lane
wrong

[options]
mode prove
depth 6
wrong: expect fail

[engines]
smtbmc z3

[script]
read_verilog -formal cmac_lane.v
read_verilog -formal cmac_lane_changed.v
chparam -set LANE 0 -set LANES 2 cmac_lane cmac_lane_changed
proc
expose -dff cmac_lane cmac_lane_changed
read_verilog -formal -sv point_stream.sv
read_verilog -formal -sv cmac_hand_off.sv
prep -flatten -top cmac_hand_off
# Registers of the two lanes that load the same inputs are merged, so the
# solver sees one multiplier for both.
opt -full
opt_merge -share_all
opt -full

[files]
../rtl/cmac_lane.v
point_stream.sv
cmac_hand_off.sv
lane: cmac_lane_changed.v $PROOF_CHANGED/cmac_lane_hand_off.v
wrong: cmac_lane_changed.v $PROOF_CHANGED/cmac_lane_wrong.v
