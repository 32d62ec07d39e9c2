[tasks]
low
high
both
wrong

[options]
mode prove
wrong: expect fail

[engines]
smtbmc z3

[script]
read_verilog -formal round_shift.v
read_verilog -formal round_shift_changed.v
read_verilog -formal -sv round_shift_width.sv
prep -top round_shift_width

[files]
../rtl/round_shift.v
round_shift_width.sv
low: round_shift_changed.v $PROOF_CHANGED/round_shift_low.v
high: round_shift_changed.v $PROOF_CHANGED/round_shift_high.v
both: round_shift_changed.v $PROOF_CHANGED/round_shift_both.v
wrong: round_shift_changed.v $PROOF_CHANGED/round_shift_wrong.v
