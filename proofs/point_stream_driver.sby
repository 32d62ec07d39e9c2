[tasks]
build
wrong

[options]
mode prove
wrong: expect fail

[engines]
abc pdr

[script]
read_verilog -formal normal_equation.v
read_verilog -formal jacobian_unit.v
read_verilog -formal cmac_lane.v
read_verilog -formal recip_unit.v
read_verilog -formal ne_tables.v
hierarchy -top normal_equation
proc
expose normal_equation/w:point_valid normal_equation/w:point_last normal_equation/w:point_pass normal_equation/w:start
read_verilog -formal -sv point_stream.sv
read_verilog -formal -sv point_stream_driver.sv
prep -flatten -top point_stream_driver

[files]
../rtl/normal_equation.v
../rtl/cmac_lane.v
../rtl/recip_unit.v
../rtl/ne_tables.v
point_stream.sv
point_stream_driver.sv
build: jacobian_unit.v ../rtl/jacobian_unit.v
wrong: jacobian_unit.v $PROOF_CHANGED/jacobian_unit_wrong.v
