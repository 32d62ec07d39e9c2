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

Releases 1.6 and 1.7 lay the grade out again, so its base layers are new
and no spare is in use. The metal-only ECOs of releases 1.3 and 1.4 used ten spares
of the earlier base.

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
likely: in release 1.7's layout the ring node gets 12 more clusters, the
sequencer 6, the code update 1 and the trim registers 1. Registers beside the macros can still lie beyond the reach
of every point, since the points on macros are left out, so each register
farther than 17 um from every point gets a cluster of its own, and so does
each one still that far from every tie cell once the design is placed again
around the clusters (32 clusters in all).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - clusters (grid, control logic, beside registers)
     - 106 (54, 20, 32)
   * - spare cells
     - 1,272
   * - spare cell area
     - 137.5 um², 0.70% of the core
   * - farthest register from a cluster's tie cell
     - 15.4 um (run 030)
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

For the compact derivative the check reads ``flow/settings_compact.tcl`` and
the derivative's limits file, and so holds its own plan: placed utilization
between 64% and 72% (66.7% in run 027), four columns of two banks in two
pairs, each pair's west column MY around a 20 um channel, the stores east of
every bank, a core 114.48 um tall, and the spare rules above.
``make compact-check-floorplan`` runs it with both fault sets on the
derivative's placed design, and CI runs the same.

Compact derivative
------------------

The compact derivative is the 72 GBd block in a die at most 120 um tall and
at most 17,000 um², for a lane with less room beside its DAC. Function,
ports, clocks, modes and targets are the block's. The netlist is release
1.4's 72 GBd RTL synthesized again, and the base carries spare cells from
the start. It is built by the block's flow with ``flow/settings_compact.tcl``
(``make compact``). Figures below are from run 027 unless noted.

.. image:: img/layout_compact.png
   :width: 320
   :alt: routed compact layout, four bank columns in two pairs and the store column east of them

Outline
~~~~~~~

The die height sets the core height. 120 um less the 2.16 um margin on both
sides leaves 115.68 um, and the largest multiple of the 2.16 um macro grid
below that is 114.48 um (die 118.80 um). Four banks in a column need 158.56
um and three need 2 x 38.88 + 33.6 + 2 x 4.16 = 119.68 um, so the banks
stand two to a column, 72.48 um tall. The width follows from the
synthesized netlist at 64.5% starting utilization.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized (45,615 cells, 8,499 flops)
     - 6,752 um²
   * - after the scan swap
     - 7,371 um²
   * - macros
     - 2,715 um²
   * - core area at 64.5%
     - 15,638 um²
   * - core
     - 136.944 x 114.480 um (aspect 1.20)
   * - die
     - 141.264 x 118.800 um, 16,782 um² (19.2% less than the block)

In the block the placed design came to about 1.08 times the starting
figure (taps, scan buffers, the clock trees, hold buffers), so 64.5% plans
for about 70% placed, as the architecture asks. The die stays 218 um² under
the cap; the cap would allow four more width steps of 0.432 um (core
138.672 um), which we keep in hand. Against the block's 56% this is a dense
design, so congestion and hold repair are judged at placement and global
route.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - place (x, y of the lower left corner, um)
     - orientation
     - pins face
   * - u_accumulator.u_bank_0, 1
     - pair 0 west column, x 18.144, y 23.760 and 62.640
     - MY
     - east, into channel 0
   * - u_accumulator.u_bank_2, 3
     - pair 0 east column, x 46.656
     - R0
     - west, into channel 0
   * - u_accumulator.u_bank_4, 5
     - pair 1 west column, x 58.752
     - MY
     - east, into channel 1
   * - u_accumulator.u_bank_6, 7
     - pair 1 east column, x 87.264
     - R0
     - west, into channel 1
   * - u_normal_ram
     - store column, x 111.456, y 25.920
     - R0
     - west, towards the equation lanes
   * - u_spectrum_ram
     - store column, x 111.456, y 64.800
     - R0
     - west, towards the deconvolution

Bank b stands in column b / 2 and row b mod 2, counted from the south; the
rows are 38.88 um apart, as in the block's columns. Each channel is 20.15
um wide, as in the block, which leaves 16.15 um of rows once the halos are
out: 1,171 um² for the adders, forward multiplexers and macro hold buffers
of four banks, against 2,426 um² for eight in the block. The two pairs
stand back to back 3.74 um apart, so their halos overlap and no rows are
left between them. Rows run 18.96 um below the banks and 17.76 um above
them, where the rows are cut 2.64 um from the macros. The stores stand in
one column 15.83 um east of the banks, each level with a bank row, and
17.29 um of rows remain east of them.

Only the macros, the pins, the clock root and the spare clusters are
placed by script. Everything else is placed by the timing-driven placer,
which spreads the units over every region at 71% to 79% of the rows (run
027, final layout):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um²)
     - cells (um²)
     - share
     - largest units
   * - west strip, 14 um
     - 1,597
     - 1,164
     - 73%
     - capture, deconvolution
   * - channel 0
     - 1,251
     - 971
     - 78%
     - accumulator, deconvolution, correlator
   * - channel 1
     - 1,251
     - 985
     - 79%
     - ring node, accumulator, solver, sequencer
   * - rows south of the banks
     - 1,540
     - 1,099
     - 71%
     - solver
   * - rows north of the banks
     - 1,439
     - 1,042
     - 72%
     - normal equation, ring node
   * - between banks and stores
     - 1,350
     - 1,013
     - 75%
     - normal equation
   * - store column
     - 587
     - 434
     - 74%
     - normal equation
   * - east of the stores
     - 1,979
     - 1,441
     - 73%
     - normal equation

The equation lanes alone (about 3,300 um² of cells) are larger than either
band above or below the banks, so they take the east half, and the
deconvolution and the solver move west and south of them. No unit is fenced.
Global routing ended with 3 tracks of overflow on M6 over bank 3, where the
deconvolution's bank read data cross pair 0 to reach the deconvolution, and
detailed routing finished with no violation.

Pins
~~~~

The pin script is the block's, so the order on every edge and the layers
are as in the table above. Only the positions follow the shorter west and
east edges and the wider north and south edges (final DEF, die origin):

- West: clk_word at y 59.388 um, rst_n 1.2 um below, the sampler and offset
  code from y 60.588 to 85.548 um at 0.96 um, tap_data[0] to [63] from y
  3.180 to 56.412 um (0.845 um apart) and tap_data[64] to [127] from y
  88.332 to 115.644 um (0.432 um apart, nine M4 tracks).
- East: trim_update and trim_clk at y 58.428 and 59.388 um, trim_delay[0]
  to [31] from y 61.404 to 114.636 um, trim_gain[31] down to [0] from y
  4.140 to 56.412 um.
- North: the ring pins from x 95.868 to 113.868 um, centred at three
  quarters of the core width. That is over the east end of the space
  between the banks and the stores, not over the sequencer, which the
  placer put in channel 1 and north of the banks.
- South: the scan controls at x 3.180 to 5.148 um, the 16 chain pairs from
  x 11.772 to 135.516 um in slots of 8.2 um.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the block's: followpins on M1 and M2, straps on M5 and M6, a
mesh on M7 to M9, and the bank grid (M5 at 1.08 um, M6 and M7 at 2.16 um)
over every bank and its halo. The bump model keeps a 50 um lattice per rail
and one extra VDD/VSS pair over the bank cluster, over the two columns of
pair 0; pair 1 has lattice bumps only. The banks draw 24 mW in about 77 x
72 um, close to the block's density over its 37 x 150 um columns. At
placement, with the specification's macro powers and every net toggling
once in ten cycles, the worst static drop was 5.2 mV on VDD (0.74%) and 8.6
mV on VSS (1.23%), against a goal of 2.5% and the 3% limit (estimates).

Spare cells
~~~~~~~~~~~

The clusters are the 80 GBd grade's mix and 20 um reach, with an SDFHx1
scan flop in place of the plain flop. The grid divides the core evenly at
no more than 20 um, 7 columns by 6 rows at 19.6 x 19.1 um (the block's
grade had 17.5 x 20.0 um). Half a pitch each way plus half a cluster is
20.65 um, over the reach, so the grid alone does not guarantee it; the
floorplan check measures it on the placed cells. Grid points on macros are
dropped and each cluster goes to the nearest free rows, outside every halo.
In release 1.7's layout the control units add 23 clusters, 14 of them over
the sequencer, whose registers spread over about 40 x 51 um, and 8 over the
ring node, and 36 more stand beside registers that no point reached within
17 um. In all 93 clusters and 1,116 cells (127.5 um², 0.81% of the core);
the farthest register is 16.8 um from a cluster's tie cell on the placed
design (run 030). ``make compact-spare-map`` draws them.

.. image:: img/spares_compact.png
   :width: 300
   :alt: compact derivative's spare clusters in red over the registers in blue and the macros in grey

The spare flop is a scan flop on no clock. Every input is tied low, and it
joins its cluster after the clock tree is built, in a site held by a
blockage, as in the 80 GBd grade. An ECO that uses it connects its clock
pin to a leaf of its domain's tree and its D to the new logic, and can
splice it into a chain of that domain (SI from one chain flop, QN to the
next, SE to the scan enable tree), all in metal. This answers the scan half
of the design review's C24: a used spare need not stand outside every chain.
The clock stays off until it is used, for two reasons seen in run 027. With
the 71 flops clocked from the start, on their domains' root nets, the trees
came out with 19.2, 41.4 and 33.0 ps of skew against 13.5, 17.1 and 16.3 ps
without them, and sign-off's equivalence check left the next state of 54 of
the 71 flops undecided (they have no counterpart in the RTL), which fails
it. A clocked spare would also draw clock power at every edge for a cell
that may never be used.

Clock trees and hold
~~~~~~~~~~~~~~~~~~~~

The clock plan is the block's (specification, section Clock trees): the
root mux and the divider gates fixed beside clk_word, the bank clock pins
hung on the register tree after it is built, and repair in one session per
corner and mode. The farthest macros from clk_word are bank 7 (pin edge at x
87.264 um, 90 to 124 um away) and the spectrum store, whose clk_acc write
clock is about 145 um away against 61 um in the block. On the final layout
the clk_acc tree reaches the spectrum store's write clock at 257.2 ps and
bank 7 at 256.7 ps, against 249.1 ps at bank 0 (capture latency at SS with
the early derate). Shift hold is repaired on global routes, as in the 80
GBd grade.
