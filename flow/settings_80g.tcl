# BUMP MODEL
# The register files' power grows with their clocks.
set bank_macro_mw 3.34
set store_macro_mw 1.67
