include = ["signoff/fulnek_txcal_80g.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal.bumps.toml"]
design = "build/g80handshake/design.json"

# Four sign-off runs go side by side in make signoff, so every time-out is
# four times the default.
patience = 4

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
synth = "build/g80handshake/syn/fulnek_txcal.v"
def = "build/g80handshake/layout/6_final.def"
gds = "build/g80handshake/layout/6_final.gds"

# FROZEN LAYOUT
# A second metal-only change, on the first ECO's final layout: six spare
# cells are rewired and 20 nets routed again on M1 to M4 and V1 to V3. Every
# cell, the fill, the clock tree, the pins and the outline stay, and so does
# every layer listed here, the other signal layers and the supply layers.
[frozen]
start = "build/g80eco/layout/6_final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO of the ring node's snapshot handshake on spare cells"

# DEEP RUN
# The grade's deep run, on the handshake ECO's copy of the bench.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["build/g80handshake/src/tb/lane_model.sv", "build/g80handshake/src/tb/port_monitor.sv", "build/g80handshake/src/tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
