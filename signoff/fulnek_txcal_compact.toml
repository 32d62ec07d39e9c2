include = ["signoff/fulnek_txcal_compact.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal_compact.bumps.toml"]
design = "build/ports/design.json"

# Three sign-off runs go side by side in make signoff, so every time-out is
# four times the default.
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fulnek_txcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulnek_txcal_shift.sdc"]

# FORWARDED CLOCK
# trim_clk is clk_sol forwarded to its port through the trim clock gate, so
# it keeps clk_sol's figures.
[[timing.clock]]
name = ["trim_clk"]
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.027]

[files]
synth = "build/compact/syn/fulnek_txcal.v"
def = "build/compact/layout/6_final.def"
gds = "build/compact/layout/6_final.gds"

# DEEP RUN
# The deep run of the 72 GBd design, on its copy of the bench.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["build/ports/src/tb/lane_model.sv", "build/ports/src/tb/port_monitor.sv", "build/ports/src/tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
