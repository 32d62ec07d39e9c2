# TIMING
# Shift mode budgets every port against scan_clk, as the tester drives it.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.snap_ack", "u_ring.cfg_ack", "u_ring.snap_req"]
reason = "four-phase handshake between ring_clk and clk_sol, each level through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_ready"]
reason = "core ready into ring_clk, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_*"]
reason = "configuration holding registers, stable while the request or acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
reason = "snapshot registers, loaded before the request rises and held until the acknowledge drops"
