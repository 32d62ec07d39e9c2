[tasks]
readback
wrong

[options]
mode prove
multiclock on
wrong: expect fail

[engines]
abc pdr

[script]
read_verilog -formal calibration_sequencer.v
read_verilog -formal sweep_control.v
read_verilog -formal correlator.v
read_verilog -formal accumulator.v
read_verilog -formal bank_lane.v
read_verilog -formal bank_ram.v
read_verilog -formal bank_macro.v
read_verilog -formal deconvolution.v
read_verilog -formal twiddle_rom.v
proc
expose calibration_sequencer/w:run_state calibration_sequencer/w:read_state calibration_sequencer/w:request_space
expose sweep_control/w:state sweep_control/w:drain_count correlator/w:pair_valid_q
expose accumulator/w:add_valid accumulator/w:rb_pending deconvolution/w:busy
read_verilog -formal -sv bank_readback.sv
prep -top bank_readback

[files]
../rtl/calibration_sequencer.v
../rtl/sweep_control.v
../rtl/correlator.v
../rtl/bank_lane.v
../rtl/bank_ram.v
../rtl/deconvolution.v
../rtl/twiddle_rom.v
bank_macro.v
bank_readback.sv
readback: accumulator.v ../rtl/accumulator.v
wrong: accumulator.v $PROOF_CHANGED/accumulator_wrong.v
