include = ["signoff/fulnek_txcal.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal.bumps.toml"]
design = "build/eco/design.json"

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
synth = "build/eco/syn/fulnek_txcal.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# FROZEN LAYOUT
# The ECO adds three gates, so the netlist and logic change, and the new
# cells are placed and routed. Everything else stays as the frozen design
# left it.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# DEEP RUN
# The frozen design's deep run, on the ECO's copy of the bench.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["build/eco/src/tb/lane_model.sv", "build/eco/src/tb/port_monitor.sv", "build/eco/src/tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
