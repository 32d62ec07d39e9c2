include = ["signoff/fulnek_txcal_80g.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal.bumps.toml"]
design = "build/g80eco/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fulnek_txcal_80g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulnek_txcal_80g_shift.sdc"]

# FORWARDED CLOCK
# trim_clk is clk_sol forwarded to its port, so it keeps clk_sol's figures.
[[timing.clock]]
name = ["trim_clk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.027]

[files]
synth = "build/g80eco/syn/fulnek_txcal.v"
def = "build/g80eco/layout/6_final.def"
gds = "build/g80eco/layout/6_final.gds"

# FROZEN LAYOUT
# A metal-only change on the grade's final layout: four spare cells are
# rewired and 13 nets routed again on M1 to M4 and V1 to V3. Every cell,
# the fill, the clock tree, the pins and the outline stay, and so does every
# layer listed here, the other signal layers and the supply layers.
[frozen]
start = "build/g80/layout/6_final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO of the ring node's settle count on spare cells"

# DEEP RUN
# The grade's deep run, on the ECO's copy of the bench.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["build/g80eco/src/tb/lane_model.sv", "build/g80eco/src/tb/port_monitor.sv", "build/g80eco/src/tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
