include = ["signoff/fulnek_txcal.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal.bumps.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fulnek_txcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulnek_txcal_shift.sdc"]

# FORWARDED CLOCK
# trim_clk is clk_sol forwarded to its port, so it keeps clk_sol's figures.
[[timing.clock]]
name = ["trim_clk"]
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.027]

[files]
synth = "build/syn/fulnek_txcal.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# DEEP RUN
# One pass at DEPTH 16 is 2^21 samples, some 4 million clk_word cycles. It
# runs on the RTL for coverage and mutants, and is left out of the netlist
# simulations, where it took over 20 minutes a start.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["tb/lane_model.sv", "tb/port_monitor.sv", "tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
