Floorplan
=========

The block is laid out along its data flow, west to east. The tap bus, the
sampler and the word clock enter on the west edge, the eight accumulator banks
stand in two columns just east of the capture logic, the deconvolution and
the spectrum store sit in the centre, and the normal-equation lanes, the
normal store and the solver fill the east half. Trim codes leave on the east
edge, the ring on the north edge and the scan ports on the south edge.

.. image:: img/placed.png
   :width: 360
   :alt: placed design, placement density over the macros

Outline
-------

The outline is set from the synthesized netlist at 52% starting utilization
(standard cells plus macros over the core). Every flop is counted at the area
of its scan twin, because the scan swap follows the floorplan.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized (46,135 cells, 8,500 flops)
     - 6,797 um²
   * - scan swap, 8,500 x (0.3645 - 0.2916) um²
     - +620 um²
   * - standard cells after the swap
     - 7,416 um²
   * - macros, 8 x (8.36 x 33.6) + 2 x (8.36 x 28.0) um²
     - 2,715 um²
   * - core area at 52%
     - 19,483 um²

A square core would be 139.6 um on a side, which is shorter than the bank
column, so the column sets the height:

- Bank pitch: 33.6 um plus two 2 um halos, rounded up to the 2.16 um macro
  grid, gives 38.88 um. The 5.28 um gap holds no rows.
- Column: 3 x 38.88 + 33.6 = 150.24 um.
- Least core height: the column plus a halo and one grid step above and
  below, 158.56 um, rounded up to 159.84 um.
- Core width: 19,483 / 159.84 = 121.89 um, rounded up to the 0.432 um grid,
  122.256 um.

The core is 122.256 x 159.840 um (aspect 1.31, within 2:1), and the die adds
2.16 um on each side, 126.576 x 164.160 um. This outline was fixed at RTL
freeze, from the netlist of that RTL, and the flow keeps it for later netlists. The plan's first estimate was
150 x 155 um for 9,000 um² of cells; synthesis came out smaller, so the core
is narrower and the column keeps its height. The macro grid is 0.432 um in x
(site width and M5 pitch) and 2.16 um in y (row height and M4 pitch), so every
macro pin lands on an M4 track.

Macros
------

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
     - pins face
   * - u_accumulator.u_bank_0..3
     - west column, x = 18.144 um
     - MY
     - east, into the channel
   * - u_accumulator.u_bank_4..7
     - east column, x = 46.656 um
     - R0
     - west, into the channel
   * - u_spectrum_ram
     - centre, mid-height
     - R0
     - west, towards the deconvolution
   * - u_normal_ram
     - three quarters of the width, mid-height
     - R0
     - west, towards the equation lanes

Bank b of each column sits at row b mod 4, counted from the south. Every macro
has a 2 um halo on the east and west. Above and below, the rows are cut to
half the gap between banks (2.64 um), so no sliver of rows is left between two
banks of a column.

The west strip is sized from the capture, sweep and clock logic at 60% local
density (656 um² over 159.84 um, 6.8 um), with a floor of 14 um so that the
port registers, the history and the clock root have room; the floor applies.

The channel between the columns is 20.15 um from macro edge to macro edge,
16.15 um of rows once the halos are taken out, or about 2,430 um² along the
column. It holds the per-bank adders and forward multiplexers (the whole
accumulator is 623 um²) and the hold buffers that the macro inputs will need
after the clock tree (about five for each of the 146 inputs of a bank, some
350 um² at the smallest buffer). That fills the channel to about 40%, which
leaves room for the 8 x 212 macro pins to escape on M4 and turn onto M5 there.

Pins
----

Every signal pin is a 0.24 x 0.024 um rectangle on the die edge, on M4 at
the west and east edges and on M5 at the north and south edges. Each group
is spread evenly over its stretch of the edge in bit order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - clk_word, rst_n
     - west
     - M4
     - mid-height (y = 82.08 um), rst_n 1.2 um below
   * - smp_strobe, smp_tag, smp_data, ofs_code
     - west
     - M4
     - from 1.2 um above clk_word upwards, 0.96 um apart
   * - tap_data
     - west
     - M4
     - bits 0 to 63 below clk_word, 64 to 127 above the sampler group
   * - trim_clk, trim_update
     - east
     - M4
     - mid-height
   * - trim_delay, trim_gain
     - east
     - M4
     - trim_delay above mid-height, trim_gain below
   * - ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - north
     - M5
     - an 18 um stretch centred at three quarters of the core width
   * - scan_clk, scan_mode, scan_en
     - south
     - M5
     - west end of the core
   * - scan_in, scan_out
     - south
     - M5
     - one slot per chain, the pair of a chain side by side

The supply pins VDD and VSS are the M9 straps of the power grid, where the
bumps land. The hand-off check reads this table and holds the abstract to it
(see the project checks note, section Hand-off check), so its first three
columns must keep their form.

Clock entry
-----------

clk_word enters at mid-height of the west edge (y = 82.08 um), with rst_n
just below it and the sampler pins just above. The scan clock mux of the word
clock and the two divider gates are found as the cells on the clk_word pin
and the clock gates that they drive, and are fixed in the rows beside the pin.
The ring clock mux is fixed beside ring_clk on the north edge. Left free, the
divider gates would be pulled to the middle of their registers and lengthen
the shared part of the clock tree.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a VDD/VSS pair (um)
   * - M1, M2
     - followpins on every row
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh
     - 0.544
     - 10.8
   * - M8
     - mesh, power only
     - 1.6
     - 12.8
   * - M9
     - mesh and bump landing, power only
     - 1.6
     - 6.4
   * - M5 over the banks
     - straps on the macros' M4 rails
     - 0.12
     - 1.08
   * - M6, M7 over the banks
     - straps
     - 0.288, 0.544
     - 2.16

The M9 pitch is chosen so that a 16 um bump footprint always covers two or
three straps of its own rail. The M6 to M7 and M8 to M9 connections use a cut
pitch of 0.078 um and 0.114 um, because the default via arrays there break
the kit's cut spacing. The stores get M5 straps at 2.16 um on their M4 rails
and join the core grid's M6.

IR drop
-------

The banks carry about two thirds of the block's power in a 37 x 150 um strip,
so the grid over them is three to five times denser than elsewhere, and one
VDD/VSS bump pair is placed over the two bank columns on top of the regular
bumps.

The bump model and its feed points are described in the flow notes (Layout
flow, section Bump model). At placement there is no workload activity, so the
analysis takes every net toggling once in ten cycles, 3 mW per 128x64 macro
and 1.5 mW per 64x64 macro, at the typical corner (0.70 V). The drivers of
ideal clock nets with more than 64 loads are left out (0.83 mW), since the
clock tree will spread that power over buffers beside the registers.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - share of 0.70 V
     - limit
   * - VDD
     - 5.1 mV
     - 0.73%
     - 3% (goal at placement 2.5%)
   * - VSS
     - 6.7 mV
     - 0.96%
     - 3% (goal at placement 2.5%)

The total power in this estimate is 39.7 mW. The worst point is in the west
strip, between the VSS bumps, where the history registers are densest. The
drop stays well under the 2.5% at which the banks would have been split into
two groups of four. These figures rest on estimated activity and on the
register files' specification powers, so they are estimates until the
workload's activity is read at sign-off.

Scan
----

Every flop becomes an SDFH of the same drive and threshold after the
floorplan. After the first global placement the flops are stitched into 16
chains by location, each within one functional clock domain, and the chain
ends are kept off synchronizer first stages. The scan enable gets its own
buffer tree (fanout 24, four levels for 9,064 loads in run 013). The flow notes (Layout
flow, section Scan chains) give the ordering rules.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - chains
     - longest chain
   * - clk_word
     - 961
     - 2
     - 481
   * - clk_acc
     - 1,652
     - 3
     - 551
   * - clk_sol
     - 5,351
     - 10
     - 536
   * - ring_clk
     - 536
     - 1
     - 536

Spare cells
-----------

The 80 GBd grade keeps spare logic in its base layers, so that a fix found
after the base is released can be made in the metal layers alone. The 72 GBd
grade has none. The mix follows the fixes that the block has needed: release
1.1's ECO took a NAND2, a NOR2 and an OR2 in the ring node, and the ring reset
fix of release 1.3 takes a NOR2, an inverter and an AO21 there.

The two metal-only ECOs use ten spares, all in clusters over the ring node
(release 1.3: four of cluster 58; release 1.4: two NOR2, an AO21 and an
OA21 of cluster 55, an AO22 and an OA21 of cluster 58, and a NOR2 of cluster
34). No flop is used. ``make g80-spare-use`` lists each spare in use with the
net that it drives and the pool that is left:

.. list-table::
   :header-rows: 1

   * - kind
     - in the base
     - used
     - left (of them over the ring node)
   * - NAND2
     - 144
     - 0
     - 144 (28)
   * - NOR2
     - 144
     - 4
     - 140 (25)
   * - INV
     - 72
     - 1
     - 71 (13)
   * - BUF
     - 72
     - 0
     - 72 (14)
   * - AO21, OA21
     - 72 each
     - 2 each
     - 70 each (12 each)
   * - XOR2
     - 72
     - 0
     - 72 (14)
   * - AO22
     - 72
     - 1
     - 71 (13)
   * - DFF
     - 72
     - 0
     - 72 (14)

The clusters of the sequencer and the trim registers (two each) are unused.
Cluster 58 has two NAND2, a BUF, an XOR2 and its flop left.

.. list-table::
   :header-rows: 1

   * - cells in one cluster
     - count
   * - TIELOx1 (drives every input of the cluster)
     - 1
   * - NAND2x1, NOR2x1
     - 2 each
   * - INVx1, BUFx2
     - 1 each
   * - AO21x1, OA21x2, XOR2x1, AO22x1
     - 1 each
   * - DFFHQNx1 (no scan, no reset)
     - 1

The kit has no 2:1 mux, so a mux is an AO22 with the cluster's inverter on
the select. All spares are LVT, like most of the design's logic. A cluster
is two abutted rows of about 2.6 um, 12 cells and 1.30 um².

The clusters stand on an even grid over the core, 7 columns by 8 rows at a
pitch of 17.5 by 20.0 um, with the two points that fall on macros left out.
A second grid at half the pitch covers the placed extent of each unit of
control logic (10th to 90th percentile of its cells), where fixes are most
likely: the ring node gets 14 more clusters, the sequencer 2 and the trim
registers 2; the code update lies within existing points.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - clusters (grid, control logic)
     - 72 (54, 18)
   * - spare cells
     - 864
   * - spare cell area
     - 93.4 um², 0.48% of the core, 1.1% of the cell area
   * - farthest register from a cluster's tie cell
     - 19.5 um (run 019)
   * - reach held by the floorplan check
     - 20.0 um

.. image:: img/spares_80g.png
   :width: 300
   :alt: spare clusters in red over the registers in blue and the macros in grey

The reach follows from what a spare may cost on the paths that it joins. A
spare 20 um from its loads adds about 40 um of M2 and M3 (7 fF and 1.8 kΩ by
the kit's layer values), which an x1 gate drives in about 35 ps more at SS
than a gate beside its loads. That is within the grade's least setup margin
(49.6 ps at the sampler inputs, run 017), and small against the control
logic's margins on clk_sol and ring_clk. The grid pitch is the largest at
which half a pitch in each direction plus half a cluster comes to about this
reach (8.75 + 10.0 + 1.3 um); the check measures the reach on the placed
cells.

The clusters are placed after the first global placement, where the control
logic's extent is known, fixed, and the design's cells are then placed again
around them. The gates and tie cells are marked dont_touch, so that repair
leaves them alone. The flops join their clusters after the clock tree is
built, in sites held by placement blockages until then, because with
tied-off flops present the placement's setup repair misjudged a clock gate's
enable against the tree to come and stopped. Every spare input is tied low and
every output is open, the flops included, so no spare is on a clock, in a
scan chain or in a timing path. Spares keep the prefix ``spare_`` and the
cluster index in their names (``spare_58_nor2_0``).

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and holds it and the
flow settings to these targets:

- placed utilization (cells, taps and macros over the core) between 51% and
  58%, and an aspect of at most 2:1;
- ten macros on the macro grid and inside the core, the banks in two columns
  of four with a 20 um channel, the west column MY, every other macro R0;
- no standard cell inside a 2 um halo around any macro;
- every port on the edge that the flow settings give it;
- 16 chains, each traced from scan_out back to the scan_in of the same index,
  within one clock domain, not ending on a synchronizer first stage, and
  together holding every scan flop;
- signal pins and wires on M7 or below, and supply-only layers M8 and M9 free
  of signal nets, with the flow settings' top layers equal to the
  specification's.

For the 80 GBd grade the check also finds every spare cluster by its tie
cell and fails when a register other than a spare lies farther than 20.0 um
from one, or when a spare is a scan flop. Spare gates count toward the
utilization like other cells. Spare flops are not in the placed database yet,
and on the final layout the scan and clock checks leave them out by name
(Project checks).

``make check-floorplan-faults`` runs the same check on a copy of the placed
design with a bank turned away from the channel, a cell inside a halo, a tap
pin on the north edge and two chains crossed, and passes only when the check
reports each of them. ``make check-floorplan-spare-faults`` removes every
spare cluster within 30 um of a register of the grade's placed design and
passes only when the check reports a register beyond the reach.
