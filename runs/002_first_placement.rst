Run 002: first placement at full size
=====================================

We placed the two-lane synthesis netlist (46,216 cells, 8,495 flops) with the
committed functional constraints, through the floorplan, scan swap, global
placement, scan stitching and detailed placement of the layout flow, on six
threads. The run fixed the outline, showed that the banks need not be split
for IR drop, and gave the first placed timing.

Outline
-------

The cell area after the scan swap is 7,407 um² and the macros 2,715 um², so
52% utilization asks for 19,466 um² of core. The bank column (150.24 um) is
taller than a square core, so the core is 121.824 x 159.840 um (aspect 1.31).
The derivation is in the floorplan notes (Floorplan, section Outline).

::

  floorplan: cells 7406.9 um2 (8495 flops as scan flops), macros 2715.3 um2
  floorplan: core 121.824 x 159.840 um, die 126.144 x 164.160 um, utilization 52.0%
  macros: west strip 14.00 um, bank columns at x 18.144 and 46.656, column 150.24 um from y 6.480

Placed timing
-------------

Timing is at SS (0.63 V, 100 C) with ideal clocks, the constraints' 5% OCV,
the 10% derate on the register files and 27 ps of setup uncertainty, and
wires estimated from placement. Every clock meets its setup with room to
spare. The worst clk_acc path runs from bank 0's read data through the 32-bit
add of the accumulate loop into the lane's sum register (101 ps of slack).
These figures rest on the register files' typical-only timing view and are
estimates.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - goal (ps)
     - WNS (ps)
     - TNS (ps)
   * - clk_word
     - 888.9
     - -44.4
     - 194.9
     - 0
   * - clk_acc
     - 1777.8
     - -88.9
     - 101.4
     - 0
   * - clk_sol
     - 3555.6
     - -177.8
     - 233.9
     - 0
   * - ring_clk
     - 10000.0
     - -500.0
     - 4743.9
     - 0

After repair the design holds 49,990 cells (0.6% SLVT), 7,762 um² of cells and
taps, and a placed utilization of 53.8%.

IR drop
-------

The first analysis of the placed design put all switching power of the ideal
clock nets into their drivers: the word clock mux and the two divider gates,
fixed beside the clk_word pin. About 0.8 mW in three cells at the west edge
gave 6 to 7% of drop on the M1 and M2 rails around them, far above the rest
of the block. Before the clock tree exists that power has no real place, so
the analysis now sets drivers of clock nets with more than 64 loads to no
power and reports what was left out.

.. list-table::
   :header-rows: 1

   * - rail
     - clock drivers counted
     - clock drivers left out
   * - VDD
     - 44.3 mV (6.33%)
     - 5.1 mV (0.73%)
   * - VSS
     - 50.6 mV (7.23%)
     - 6.7 mV (0.96%)

Both rails stay under the 2.5% placement goal, so the banks keep one cluster.
The worst point is now in the west strip between the VSS bumps. The estimate
takes every net toggling once in ten cycles and the register files at their
specification powers (39.7 mW in all).

Checks
------

- The floorplan check passed: utilization 53.8%, 10 macros, 16 chains over
  all 8,495 flops. On the fault case it reported all four faults and failed.
- The early sign-off run on the placed DEF passed its tap and exception
  checks and failed on constraint items: scan_clk has no input delay in the
  functional mode, clk_word and ring_clk none in shift, the forwarded
  trim_clk has no uncertainty entry in the limits, and the shift mode's port
  delays have no budget entry.

Not run
-------

Hold was not looked at, since the clocks are ideal until the tree is built.
The clock root's drop will be checked again once the tree's buffers exist.
No routing, extraction or congestion figures exist yet.
