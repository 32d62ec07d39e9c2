# BUMP MODEL
# The register files' power grows with their clocks.
set bank_macro_mw 3.34
set store_macro_mw 1.67

# TIMING REPAIR
# Routed over estimated delay of the scan_clk route from its branch to the
# ring mux, on the first layout of the grade: 0.73 at FF, 0.78 at SS.
set scan_route_scale 0.75
