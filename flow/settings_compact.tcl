# FLOORPLAN
# Two rows of banks in four columns, around two channels, so that the core
# fits 114.48 um. The width follows from the netlist at the starting
# utilization (floorplan notes, Compact derivative).
set target_utilization 0.645
set utilization_band {0.64 0.72}
set frozen_core {}
set core_height 114.48
set bank_rows 2
set bank_pairs 2
set store_arrangement column
set store_gap 12.0

# PLACEMENT
set place_density 0.74

# TIMING REPAIR
# Shift hold is repaired on global routes alone (repair.tcl).
set shift_hold_on_routes 1

# SPARE CELLS
# Clusters of small gates and one flop for metal-only fixes, each on its own
# tie cell, as in the 80 GBd grade. The flop is a scan flop, so an ECO that
# uses it can also splice it into a chain of its domain (design review, C24).
set spare_prefix spare_
set spare_pitch 20.0
set spare_reach 20.0              ;# register to a cluster's tie cell, Manhattan
set spare_cover 17.0              ;# a register beyond this gets a cluster, for the reach after placement
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  {nand2_ NAND2x1_ASAP7_75t_L 2 0}
  {nor2_ NOR2x1_ASAP7_75t_L 2 0}
  {inv_ INVx1_ASAP7_75t_L 1 0}
  {buf_ BUFx2_ASAP7_75t_L 1 0}
  {ao21_ AO21x1_ASAP7_75t_L 1 0}
  {oa21_ OA21x2_ASAP7_75t_L 1 1}
  {xor2_ XOR2x1_ASAP7_75t_L 1 1}
  {ao22_ AO22x1_ASAP7_75t_L 1 1}
  {flop_ SDFHx1_ASAP7_75t_L 1 1}
}
set spare_control_units {
  ring {u_ring[./]*}
  sequencer {u_sequencer[./]*}
  code_update {u_solver[./]u_code_update[./]*}
  trim {u_solver[./]trim_*}
}
