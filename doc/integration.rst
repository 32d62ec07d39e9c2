Lane integration
================

The chip places Fulnek-TXCAL eight times, once beside each transmit lane's
DAC. Each copy is a hard block with a die of 126.576 x 164.160 um and a core
of 122.256 x 159.840 um, 2.16 um in from every edge. The west edge faces the
lane's transmit DSP and takes the word clock, the tap bus and the sampler.
The east edge drives the DAC's trim registers, the north edge joins the
control ring and the south edge carries the scan ports. The abstract covers
M1 to M9 over the whole block with one obstruction, so top-level wires reach
the block only at its pins and pass around it.

Release 1.7 lays out every level again on release 1.6's sources with the
snapshot mend (run 030). Outline, pins, pin order, layers, grid and the
clock structure are those of release 1.6, whose trim_clk path has one clock
gate beside its pin. Power, IR drop and the clock figures below are release
1.7's. The figures at the ports and the ring hop, where no other source is
named, come from run 013, on release 1.0's layout, and were not measured
again on release 1.7's; the hand-off views' own timing check (``make
release72-handoff``) gives them for the shipped layout. Every timing figure
rests on the register files' typical-only view, so all of them are
estimates.

Pins
----

Signal pins sit at the die edge, on M4 at the west and east and on M5 at the
north and south. Positions are from the die origin (run 013's final DEF,
the same as run 008's).

=====  ==============================================  ====================
edge   pins, south to north or west to east            position (um)
=====  ==============================================  ====================
west   tap_data[0] to [63]                             y 3.180 to 79.068
west   rst_n, clk_word                                 y 80.892, 82.092
west   smp_strobe, smp_tag, smp_data, ofs_code         y 83.292 to 108.252
west   tap_data[64] to [127]                           y 110.988 to 161.004
east   trim_gain[31] down to [0]                       y 4.140 to 79.068
east   trim_update, trim_clk                           y 81.132, 82.092
east   trim_delay[0] to [31]                           y 84.060 to 159.996
north  ring_in_frame, ring_in_data[0] to [7]           x 84.876 to 92.412
north  ring_rst_n, ring_clk                            x 93.372, 94.332
north  ring_out_data[0] to [7], ring_out_frame         x 95.292 to 102.876
south  scan_clk, scan_mode, scan_en                    x 3.180 to 5.148
south  scan_in[i] and scan_out[i] side by side         x 11.292 to 121.260
=====  ==============================================  ====================

Every port's budget is in *Fulnek-TXCAL interface* (section Ports). Inputs
were timed with a BUFx4_ASAP7_75t_R driving them and outputs with 5 fF of
load (10 fF on ring_out), so a longer top-level route needs a buffer near
the pin. The worst port slacks of run 013 in func, from sign-off's timing at
SS and FF, were:

==================  =========  ===============  ==============
ports               budget     setup slack SS   hold slack FF
==================  =========  ===============  ==============
tap_data            355 ps     265.1 ps         25.5 ps
smp_*               490 ps     154.6 ps         28.0 ps
ofs_code            400 ps     300.7 ps         51.4 ps
trim_*              1.25 ns    2,023 ps         15.5 ps
ring_in_*           5 ns       4,651 ps         67.6 ps
ring_out_*          5 ns       4,781 ps         63.2 ps
==================  =========  ===============  ==============

Word clock
----------

The block divides clk_word into clk_acc and clk_sol with two clock gates
beside the clk_word pin, so the chip delivers only clk_word, ring_clk and,
in test, scan_clk. The insertion delay is capped at 350 ps for clk_word and
420 ps for clk_acc and clk_sol through the divider, to match the DSP and
serializer trees on the shared word clock (*Fulnek-TXCAL specification*,
section Clock trees). Run 013 measured, from the pin in func at SS with 5%
OCV:

========  ======  ===========  ==========  =========
clock     cap     late         early       skew
========  ======  ===========  ==========  =========
clk_word  350 ps  306.4 ps     243.4 ps    22.0 ps
clk_acc   420 ps  308.8 ps     224.9 ps    37.5 ps
clk_sol   420 ps  305.0 ps     223.6 ps    35.3 ps
========  ======  ===========  ==========  =========

The west port budgets count from the mean clk_word arrival at the port
registers, 270.3 ps at SS, 199.3 ps at TT and 158.6 ps at FF after the pin,
with every port register within 6.8 ps of it at SS (run 013). The timing
models carry these latencies, and the chip balances the DSP's launch
registers against these port registers, not against the clk_word pin.

Resets
------

rst_n (west) and ring_rst_n (north) are asynchronous and active low. Each
reaches only a two-flop synchronizer in its own clock, so that clock must run
while the reset is low. The two resets are independent, and what each one
clears is in the specification and the interface note (section Resets of
each). A bring-up runs as follows:

- rst_n is held low for at least 8 clk_word cycles and ring_rst_n for at
  least 4 ring_clk cycles.
- After rst_n rises, the sampler must deliver smp_strobe every other
  clk_word cycle. The dividers align to the first strobe, and without
  strobes the core stays in reset with CORE_READY at 0.
- The trim codes are 128 with trim_update low before rst_n rises. The core
  then releases its clk_acc and clk_sol logic, starts trim_clk, gives one
  trim_update pulse with the codes of 128, and raises CORE_READY at least 64
  clk_word cycles after the synchronized reset ends.
- A ring frame can start two ring_clk cycles after ring_rst_n rises. Writes
  get status 0x04 until CORE_READY reads 1, and 0x08 until the node has seen
  three snapshots after a ring reset or after CORE_READY returns, so the host
  reads STATUS first.

Trim outputs
------------

trim_delay, trim_gain and trim_update leave clk_sol registers on the east
edge, and trim_clk is clk_sol forwarded from a leaf of its tree through the
trim clock gate beside the east pins. trim_clk is high for one clk_word high
phase (444 ps) of its 3.556 ns period, so the DAC's trim registers must
accept that pulse width. It is held low from the start of a core reset until
the clk_sol logic leaves reset.

The DAC's trim registers must load the codes at a rising trim_clk edge while
trim_update is high, and only then. trim_update is high for one trim_clk
cycle after each code update and once after each core reset, with every
code at 128, and the codes hold between these pulses. The first trim_clk
edge after a core reset, power-up included, finds trim_update low (interface
note, section Sampler and DAC).

The outputs are budgeted against trim_clk at its pin with an output delay of
0 to 1.25 ns. The DAC side (wires, skew between trim_clk and the data at the
trim registers, and setup) therefore has 1.25 ns, and its hold must be met
with no delay beyond the pins. Run 013 left 15.5 ps of hold slack at FF, so
trim_clk is routed alongside the code bits and never reaches the trim
registers later than they do.

Control ring
------------

The eight nodes form one chain on ring_clk (100 MHz, asynchronous to the
word clock). The host drives the first node's ring_in_data and
ring_in_frame, each node's ring_out pins drive the next node's ring_in pins,
and the last node's outputs return to the host. The first node is hop 0.
Every node forwards each byte three ring_clk cycles after it arrives, so a
frame crosses the eight nodes in 24 cycles (240 ns) plus the top's wires. The frame format, hop counting and status codes are in the
specification (sections Control ring and Registers), and the node's rules
in the interface note (section Ring node).

A hop is one ring_clk period from a ring_out register to the next node's
ring_in register, and we closed the block with 5 ns of it on each side of
the pins. In run 013 at SS the outputs reached their pins 0.19 ns after the
ring_clk edge at the port registers, and the inputs met setup with data up
to 9.65 ns after it. About 9.45 ns is left for the wire and the ring_clk
skew between two nodes. At FF ring_out changed at least 71 ps after its edge
and ring_in allowed a change up to 68 ps before its own, so ring_clk may
reach the receiving node at most about 0.14 ns later than the sending one,
plus the wire's delay. Running ring_clk along the chain with the data meets
this.

ring_out is timed with 10 fF, which the sign-off port budget takes as the
next node's ring input. In run 013's sign-off extraction (the hand-off SPEF)
the wire behind each ring_in pin inside the block is already 8.5 to 11.9 fF,
so each hop needs a buffer near the ring_out pins, or timing with its real
load. The 4.78 ns of setup slack leaves room, but that case has not been
run.

Power
-----

The grid ends in a mesh on M8 and M9, which carry power alone. M8 straps
run horizontally and M9 straps vertically, both 1.6 um wide, at a pitch of
12.8 um and 6.4 um for a VDD/VSS pair. The abstract gives VDD and VSS as pins
on every M8 and every M9 strap, so the lane can connect on either layer. The
bumps land on M9. The lower layers are in *Floorplan* (section Power grid).

For the IR analysis the specification takes 3 mW for each 128x64 bank and
1.5 mW for each 64x64 store. The locked sign-off limits (``[power.macro_mw]``)
add these figures to each macro's own Liberty power instead of replacing it,
and they judge power and drop at SS (0.63 V, 100 C), the targets' condition.
Sign-off's power figure of 60.60 mW for release 1.7's layout (run 030) is
therefore the workload at SS plus 27 mW over the ten macros, 56.29 mW of it
in the macros, and the IR drop below was analysed at that power.

We analysed static IR drop at SS (0.63 V) with the workload's activity, the
macro power above and the bump model of *Layout flow* (section Bump model)
as ideal supplies. Each rail has a 16 um bump every 50 um in x and y, VSS
offset by half a pitch, and one more VDD/VSS pair stands over the two bank
columns at mid-height. A bump feeds its rail every 4 um along the M9 straps
under it, which gives the 100 VDD and 82 VSS feed points of the sign-off
configuration's power sources.

====  ================  ==========================  ===========
rail  x (um)            y (um)                      feed points
====  ================  ==========================  ===========
VDD   13.072, 63.072    32.080, 132.080             15 each
VDD   113.072           32.080, 82.080, 132.080     10 each
VDD   22.324            82.080, west bank column    10
VSS   38.072, 88.072    7.080, 157.080              8 each
VSS   38.072, 88.072    57.080, 107.080             10 each
VSS   50.836            82.080, east bank column    10
====  ================  ==========================  ===========

The worst drop in run 030 is 1.93% on VDD (12.1 mV, at the spectrum store)
and 2.51% on VSS (15.8 mV, at a correlator register in the west strip). The
block's limit is 3% per rail (18.9 mV at 0.63 V), and in the chip the
block's drop adds to the drop from the supply down to the block's M9
straps. The block therefore leaves the chip 1.07% (6.8 mV) on VDD and 0.49%
(3.1 mV) on VSS for the package, the bumps and any top-level grid above the
block. Where the chip's
bumps land elsewhere over the block, these figures no longer hold, and the
block's IR analysis is run again with those points as its power sources.

Scan
----

Every register is a scan flop. The layout flow stitches them by location
into 16 chains, each within one functional clock domain (*Layout flow*,
section Scan chains). Chain i runs from scan_in[i] to scan_out[i], and the
chain index rises from west to east along the south edge. The chains of run
013 hold 8,500 flops:

========  ====================  ==================================
clock     chains                flops per chain
========  ====================  ==================================
clk_word  0, 1                  481, 480
clk_acc   2, 3, 5               551, 550, 551
clk_sol   4, 6 to 8, 10 to 15   535, but 536 in chain 10
ring_clk  9                     536
========  ====================  ==================================

A chain of odd length inverts, because the scan flops have only an
inverting output. Shift runs as follows:

1. Stop clk_word, ring_clk and scan_clk low. The two clock root muxes are
   static selects without glitch protection, so scan_mode changes only while
   both of their inputs are low.
2. Set scan_mode and scan_en to 1. scan_mode selects scan_clk at both roots
   and disables the register files, and scan_en opens every clock gate.
3. Pulse scan_clk at up to 100 MHz. Change scan_in after a falling edge and
   sample scan_out at the next falling edge, as the shift testbench does.
   The longest chain fills after 551 pulses.
4. To leave, stop scan_clk low, set scan_en and scan_mode to 0, restart the
   functional clocks and apply both resets.

The shift constraints give every port 0 to 2 ns against the mean scan_clk
arrival at the port registers, 383.3 ps after the scan_clk pin at SS. In run
013 every port register lay within 13.1 ps of that mean at SS, against
72.1 ps in run 008, before the ring tree was balanced with the core trees on
scan_clk (run 012). In functional mode scan_mode and scan_en must be 0,
and the timing models check scan_en against clk_word.

During shift, trim_clk pulses with scan_clk and trim_update carries shift
data, so the chip must keep the DAC's trim registers from loading while
scan_mode is 1. The core reset after the test returns the codes to 128 with
one trim_update pulse.

Hand-off views
--------------

Each shipped layout has its own target, which writes the views from that
layout's final database, runs the hand-off check on them against that
layout's sign-off report, and writes ``manifest.txt`` only when the check
passes. ``make signoff`` runs all three after its sign-off runs.

.. list-table::
   :header-rows: 1

   * - layout
     - target
     - folder
   * - 72 GBd block
     - ``make release72-handoff``
     - ``build/ports/handoff``
   * - 80 GBd grade
     - ``make release80-handoff``
     - ``build/ports80/handoff``
   * - compact derivative
     - ``make compact-handoff``
     - ``build/compact/handoff``

The manifest names every file and the commit it was written from, and
integrators take the set of the signed-off commit (*Layout flow*, section
Hand-off views).

Run 030 wrote and checked the views of the three release 1.7 layouts, and
the hand-off stage of run 031's ``make signoff`` wrote and checked them
again from a clean clone with the same results. Their timing equals sign-off's to 0.001 ps in every mode and corner, and the
crossing reports give 20.3 ps (72 GBd), 28.2 ps (80 GBd) and 18.2 ps
(compact) as the worst pair skew.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``fulnek_txcal.gds``
     - layout, with the register files as empty boxes
   * - ``fulnek_txcal.lef``
     - abstract, with signal pins on M4 and M5, VDD and VSS on the M8 and M9
       straps, and one obstruction on M1 to M9
   * - ``fulnek_txcal.v``, ``fulnek_txcal_power.v``
     - netlist without and with VDD and VSS on every cell
   * - ``fulnek_txcal_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in func, written on the hand-off SPEF
   * - ``fulnek_txcal.spef``
     - parasitics, extracted as sign-off extracts them
   * - ``fulnek_txcal_func_SS.sdc`` and the other five
     - plain constraints, one file per mode (func, shift) and corner (SS,
       TT, FF)
   * - ``fulnek_txcal_crossings.txt``
     - crossing report, one row per register pair

The SPEF is sign-off's own extraction, the same file but for its date line,
so the models, the crossing report and any top-level timing on it see the
signed-off parasitics. The router's SPEF carries about 15% more net
capacitance and is not handed off.

The signed-off SDCs load only under the sign-off command. The plain SDCs
hold what the timer read from them on the routed layout (clocks, port
delays, case analysis, derates, loads, driving cells and every exception
with its reason), and a plain STA session reads them with the netlist, the
SPEF and the kit's Liberty. There is one per corner because the reference
register of the port budgets is picked at each corner. Units are ps and fF.
In shift mode scan_en is 1, and the timer then passes no rising edge through
the kit's clock gates, whose CLK to GCLK arc is conditioned on the enables.
A top-level shift session must therefore read the sequential Liberty without
that condition, as sign-off and the hand-off check do
(``scripts/icg_liberty.py`` writes such copies).

The hand-off check times every plain SDC in a session of its own and requires
sign-off's worst setup and hold slack to within 1 ps. It also holds the
abstract to the floorplan's pin table with VDD and VSS on M8 and M9, and the
models to the interface arcs (*Project checks*, section Hand-off check). On
the views of the release (run 014, the layout of run 013) both checks
passed, every slack within 0.001 ps of sign-off and no endpoint more than
0.005 ps off.

The timing models cover functional mode only, so scan shift at the chip is
timed flat from the netlist, the SPEF and the shift constraints. The models
relate the trim outputs to clk_word and give trim_clk as a combinational arc
from clk_word, so the trim budget against trim_clk is the difference of the
two arcs.

The crossing report lists every register pair between clk_word, clk_acc and
clk_sol in all six directions, with both clock arrivals, the skew and the
setup and hold slack at SS and FF, after a summary by direction. In run 013
the project's crossing report found 2,812 pairs, a largest skew of 24.3 ps at
SS against the 80 ps limit, a worst setup slack of 162.7 ps at SS, a worst
hold slack of 28.6 ps at FF and no multicycle path. That report was timed on
the router's SPEF. The hand-off copy of run 014, timed on sign-off's
extraction, gives 25.6 ps as the largest skew.

The register files have no layout. They are empty boxes in the GDS, and DRC
and LVS took them as their LEF.

80 GBd grade
------------

The 80 GBd grade is the same block with clk_word at 800 ps, clk_acc at
1.6 ns and clk_sol at 3.2 ns. Outline, pins and their places, layers,
grid, bumps, scan chains, port budgets and everything else in this note
are those of the 72 GBd grade; its own views come from ``make
release80-handoff``, in ``build/ports80/handoff``, from the grade's release
layout. The tables below are release 1.2's figures
(run 017, repeated exactly by the clean-clone run 018) beside release 1.1's
(run 016); release 1.3's layout follows them. They rest on the register
files' typical-only view, so they are estimates.

The worst port slacks in func, from sign-off's timing at SS and FF:

==================  =========  =================  =================
ports               budget     setup SS, 72 / 80  hold FF, 72 / 80
==================  =========  =================  =================
tap_data            355 ps     265.1 / 177.5 ps   25.5 / 17.7 ps
smp_*               490 ps     154.6 / 49.6 ps    28.0 / 25.3 ps
ofs_code            400 ps     300.7 / 207.1 ps   51.4 / 49.4 ps
trim_*              1.25 ns    2,023 / 1,670 ps   15.5 / 13.5 ps
ring_in_*           5 ns       4,651 / 4,674 ps   67.6 / 58.7 ps
ring_out_*          5 ns       4,781 / 4,766 ps   63.2 / 63.5 ps
==================  =========  =================  =================

The sampler inputs keep 49.6 ps at 80 GBd, so at this grade the block can
take no part of the sampler's 490 ps budget back: the sampler's
clock-to-output and wire must stay within it.

Clock trees in func at SS with 5% OCV, and the mean clk_word arrival at the
west port registers, which the timing models carry:

.. list-table::
   :header-rows: 1

   * - figure
     - 72 GBd
     - 80 GBd
   * - clk_word late, early, skew
     - 306.4, 243.4, 22.0 ps
     - 304.0, 238.9, 20.3 ps
   * - clk_acc late, early, skew
     - 308.8, 224.9, 37.5 ps
     - 303.0, 224.7, 32.0 ps
   * - clk_sol late, early, skew
     - 305.0, 223.6, 35.3 ps
     - 306.1, 224.8, 34.1 ps
   * - clk_word at the port registers, SS / TT / FF
     - 270.3 / 199.3 / 158.6 ps
     - 271.6 / 199.5 / 158.3 ps
   * - worst crossing-pair skew (*)
     - 24.3 ps
     - 27.7 ps

(*) On the router's extraction. On sign-off's extraction, in the hand-off
crossing report, release 1.1 gives 25.6 ps and the 80 GBd grade 28.6 ps.

Power and IR drop at SS (0.63 V, 100 C), with the register files' power
scaled with their clocks to 3.34 mW per bank and 1.67 mW per store
(30.06 mW over the ten macros, 27 mW at 72 GBd), release 1.7's layouts
(run 030):

.. list-table::
   :header-rows: 1

   * - figure
     - 72 GBd
     - 80 GBd
   * - sign-off power (with macros)
     - 60.60 mW
     - 67.27 mW
   * - IR drop VDD
     - 1.93% (12.1 mV)
     - 2.13% (13.4 mV)
   * - IR drop VSS
     - 2.51% (15.8 mV)
     - 2.77% (17.5 mV)
   * - left to the chip, VDD and VSS
     - 1.07% (6.8 mV), 0.49% (3.1 mV)
     - 0.87% (5.5 mV), 0.23% (1.4 mV)

Release 1.3 lays the grade out again with 72 clusters of spare cells
(*Fulnek-TXCAL floorplan notes*, section Spare cells) and changes the ring
node in the metal layers alone. For lane integration:

- Pins, pin order, outline, layers, grid and the clock tree's cells are those
  of release 1.2. The base layers differ from release 1.2's, since the base
  was placed and routed again; the ECO changes only M1 to M4 and V1 to V3 of
  that base.
- The sampler inputs keep 77.7 ps of setup slack at SS (49.6 ps in release
  1.2) and hold is 9.0 ps at FF. Insertion delay is 288.5, 306.0 and
  302.5 ps for clk_word, clk_acc and clk_sol, skew 20.9, 38.1 and 39.7 ps,
  and the worst crossing pair 16.5 ps on the router's extraction (runs 019
  and 021). Power is 68.1 mW and the IR drop 1.73% on VDD and 2.37% on VSS.
  Worst setup slack at SS by port group, from the hand-off check on
  sign-off's extraction: tap_data 207.0 ps, smp_* 77.7 ps, ofs_code
  198.9 ps, trim_* 1,642 ps, ring_in_* 4,685 ps and ring_out_* 4,756 ps. The
  hand-off crossing report gives 17.8 ps as the worst pair skew.
- After a ring reset the node refuses writes with 0x08 until it has copied
  three snapshots, not two: at 10 ns ring_clk up to about 270 ns against
  180 ns. A host that reads STATUS before writing, as this note asks, sees no
  other change. A write that a ring reset cut off can still act; one sent
  after the reset while the node settles is refused and does not reach the
  holding registers.
- In release 1.3 the 72 GBd grade keeps release 1.1's ring node, so a ring
  reset that cuts a start's transfer can still let a write through during
  that run (design review, C17); release 1.4 closes it.

Release 1.4 changes the ring node at both grades by ECO on each grade's
released layout: new cells on release 1.1's layout at 72 GBd, spare cells
on release 1.3's at 80 GBd (runs 023 and 024). For lane integration:

- Pins, pin order, outline, the clock tree, the grid and every placed cell
  stay. At 72 GBd nine cells sit in the ring node on sites that fill gave up
  and 28 nets are routed again on M2 to M7; at 80 GBd six spare gates are
  wired and 20 nets routed again on M1 to M4 and V1 to V3, V4 to M9 held.
- After a core reset, STATUS shows CORE_READY only once the node has taken
  three snapshots after core_ready returned, and every read that shows it
  returns the state after the reset (codes 128, status clear). A read in
  the first four ring_clk periods after ``rst_n`` falls can still show
  CORE_READY with the state from before the reset, whole, so a host that
  resets a lane waits for CORE_READY to read 0, or for 40 ns, before it
  relies on a readback, and then waits for it to read 1. Release 1.3 could
  return all zeros with CORE_READY set there, or a copy that the core's next
  load tore.
- Writes get 0x08 until the node has settled after either reset: three or
  four snapshot round trips, up to about 320 ns at 10 ns ring_clk, longer
  while read frames hold the shadow. At 72 GBd that is one round trip more
  than release 1.1's 180 ns after a ring reset, and new after a core reset.
  A host that reads STATUS before writing sees no other change.
- The 72 GBd grade now closes the ring reset race (design review, C17), as
  the 80 GBd grade has since release 1.3.
- ring_clk must stay under 19 clk_word periods for the rule to hold at the
  specification's minimum core reset (15.2 ns at 80 GBd, 16.9 ns at
  72 GBd), and under 24 with the block's own reset sequence (19.2 and
  21.3 ns); the specified 10 ns is well inside both.
- Timing figures at the ports, the clock figures, power and IR drop are those
  of release 1.1 at 72 GBd and of release 1.3 at 80 GBd. The new path from
  core_ready to the snapshot leaves 97 ps (72 GBd) and 171 ps (80 GBd) of
  setup at SS, so the 72 GBd block's worst setup slack is now 109.5 ps.

At 80 GBd the block leaves the chip 0.87% (5.5 mV) on VDD and 0.33%
(2.1 mV) on VSS for the package, the bumps and any grid above the block
(run 028, at SS).
trim_clk is high for 400 ps of its 3.2 ns period, so the DAC's trim
registers must accept that pulse width. A lane whose tap-to-strobe delay is
fixed in time needs a LATENCY about 11% larger at 80 GBd (*Fulnek-TXCAL
specification*, section Speed grades).

Compact derivative
------------------

The compact derivative of the 72 GBd block serves lanes with less room
beside the DAC. Its function, ports, port budgets, clocks, modes, resets,
scan ports and register map are the 72 GBd block's, so
everything in this note holds for it except what this section lists. Its
views come from ``make compact-handoff``, in ``build/compact/handoff``.
Figures are from run 028 (sign-off and project checks of the derivative's
layout); they rest on the register files' typical-only view and are
estimates.

Outline. The die is 141.264 x 118.800 um (16,782 um²) and the core 136.944
x 114.480 um, 2.16 um in from every edge, against the block's 126.576 x
164.160 um. The die is 45.36 um shorter from north to south and 14.69 um
wider. The abstract covers M1 to M9 with one obstruction, as for the block.

Pins. Every pin keeps its edge, layer and order; only the positions move.

=====  ==============================================  ====================
edge   pins, south to north or west to east            position (um)
=====  ==============================================  ====================
west   tap_data[0] to [63]                             y 3.180 to 56.412
west   rst_n, clk_word                                 y 58.188, 59.388
west   smp_strobe, smp_tag, smp_data, ofs_code         y 60.588 to 85.548
west   tap_data[64] to [127]                           y 88.332 to 115.644
east   trim_gain[31] down to [0]                       y 4.140 to 56.412
east   trim_update, trim_clk                           y 58.428, 59.388
east   trim_delay[0] to [31]                           y 61.404 to 114.636
north  ring_in_frame, ring_in_data[0] to [7]           x 95.868 to 103.452
north  ring_rst_n, ring_clk                            x 104.412, 105.324
north  ring_out_data[0] to [7], ring_out_frame         x 106.284 to 113.868
south  scan_clk, scan_mode, scan_en                    x 3.180 to 5.148
south  scan_in[i] and scan_out[i] side by side         x 11.772 to 135.516
=====  ==============================================  ====================

The upper half of the tap bus stands 0.432 um apart (nine M4 tracks),
against 0.79 um on the block, so the lane's tap wires reach that stretch
at twice the block's density.

Ring hop. The ring pins sit 95.9 to 113.9 um from the west edge, on the
north edge as before. With the copies side by side along the lane's row, a
hop from one copy's ring_out pins to the next copy's ring_in pins is about
the die width less the 10 um between the two pin groups, some 130 um plus
the gap between the copies (the block: about 115 um). With the copies stacked
from south to north, the wire leaves the north edge, passes the next copy's
east edge (27.4 um east of ring_out) and returns to its north edge, some
190 um (the block: about 230 um). Either way the wire is 20 to 35 fF against
the 10 fF with which ring_out is timed, so a buffer near ring_out is needed,
as for the block. The derivative's sign-off times the ring ports against their 5 ns budgets
and finds setup and hold met at SS and FF; the hop with its real load has
not been run.

Clocks. Insertion delays and skews (project clock report, func at SS, run
030) are 305.5 ps for clk_word, 313.9 ps for clk_acc and 305.6 ps for
clk_sol, with 18.6, 31.9 and 26.1 ps of skew, and 16.1 ps at the worst
crossing pair. Sign-off's clocks check finds the port registers near their
mean arrival in every domain, so the port budgets of the block hold as they
are. The worst hold slack is 10.6 ps at FF in shift mode (a tap_data input) and
the worst output hold 18.4 ps (trim_delay[24]).

Power and IR. The sustained workload draws 60.7 mW at SS, 56.3 mW of it in
the register files at the figures that the IR analysis takes (3 mW per bank,
1.5 mW per store), against 60.6 mW for the block (run 030): the logic is the same and
the shorter wires gain little against the macros. The bump model keeps a
16 um bump every 50 um for each rail, VSS offset by half a pitch, and one
more pair over pair 0 of the bank columns:

====  ==========================  =====================  ===========
rail  x (um)                      y (um)                 feed points
====  ==========================  =====================  ===========
VDD   20.632                      9.400, 109.400         12 each
VDD   70.632, 120.632             9.400, 109.400         12 each
VDD   70.632, 120.632             59.400                 15 each
VDD   22.324                      59.400, bank pair 0    10
VSS   45.632, 95.632              34.400, 84.400         10 each
VSS   50.836                      59.400, bank pair 0    10
====  ==========================  =====================  ===========

The worst static drop at SS (0.63 V) is 1.85% on VDD (11.7 mV, at bank 2)
and 2.51% on VSS (15.8 mV, at a clk_word leaf buffer in the west strip),
against 1.93% and 2.51% for the block (run 030). The derivative therefore
leaves the chip 1.15% (7.2 mV) on VDD and 0.49% (3.1 mV) on VSS for the
package, the bumps and any grid above it. The chip's own bumps land elsewhere over a die of this
size, so the analysis is run again with those points before tape-out, as for
the block.

Open items
----------

The sign-off pending list is empty. Since run 008 the equivalence self-test
passes in every unit (run 009), the scan shift simulation fails on an unknown
clock pin, and the crossing report has one row per register pair (run 010).
These items remain open:

- The register files have a typical-only timing view, so every timing figure
  here is an estimate.
- Scan capture (scan_mode 1, scan_en 0) is simulated by the testbench's
  capture run on the RTL and on both netlists, but it is not timed as a mode.
  Sign-off times func and shift only.
- The DEPTH 16 run is simulated on the RTL alone.
- The timing models have not been compared with flat timing.
- The ring hop with its real load and the IR drop with the chip's bumps
  have not been run.
- At 80 GBd the sampler inputs keep 77.7 ps of setup slack at SS and hold
  is 9.0 ps at FF (release 1.3). The port and clock tables of the 80 GBd
  section are release 1.2's; release 1.3's figures are in the list below
  them, and its port hold slacks were not tabulated.
- The 80 GBd grade's spare flops are not scan flops and are on no clock; an
  ECO that uses one must join it to a clock leaf (design review, C24). The
  compact derivative's spare flops are scan flops on no clock, so such an
  ECO can also put the flop on a chain; it still joins it to a clock leaf.
- The equivalence self-test changes the gate nearest an output in each unit,
  so how a proof fares on a fault deep in a datapath is not shown (*Project
  checks*, section Known weaknesses).
