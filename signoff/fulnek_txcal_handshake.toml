include = ["signoff/fulnek_txcal.limits.toml", "signoff/fulnek_txcal.common.toml", "signoff/fulnek_txcal.bumps.toml"]
design = "build/handshake/design.json"

# Four sign-off runs go side by side in make signoff, so every time-out is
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
# trim_clk is clk_sol forwarded to its port, so it keeps clk_sol's figures.
[[timing.clock]]
name = ["trim_clk"]
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.027]

[files]
synth = "build/handshake/syn/fulnek_txcal.v"
def = "build/handshake/layout/6_final.def"
gds = "build/handshake/layout/6_final.gds"

# FROZEN LAYOUT
# Release 1.1's final layout with nine new gates in the ring node, each on
# a run of fill cells of its own width beside its loads. Every other cell,
# the rest of the fill, the clock tree, the pins and the outline stay. The
# check counts the gates as added cells and leaves fill out of placement,
# so no name needs an exception, and it fails an except entry that matches
# no change.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "functional ECO of the snapshot handshake and the settle rule, which adds nine gates on sites that fill cells gave up"

# DEEP RUN
# The frozen design's deep run, on the ECO's copy of the bench.
[[extra_bench]]
top = "fulnek_txcal_tb"
files = ["build/handshake/src/tb/lane_model.sv", "build/handshake/src/tb/port_monitor.sv", "build/handshake/src/tb/fulnek_txcal_tb.sv"]
plusargs = ["+test=deep"]
timescale = "1ns/1ps"
