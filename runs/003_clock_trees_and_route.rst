Run 003: clock trees, repair and the first routed layout
========================================================

We took the placed design of run 002 through the clock trees, timing repair
in both modes at SS and FF, global and detailed routing on M2 to M7, fill,
extraction and the GDS merge. Six steps decided the flow, and a last
change of the tree's cells trimmed the insertion delays. All ran on eight
threads from the same placed database, and each took under two minutes from
the tree to the GDS. Figures marked SS and FF come from the flow's final
reports on the extracted SPEF. Clock figures come from the project's clock
and crossing reports (Project checks) in func at SS with the constraints'
5% OCV. Every figure rests on the register files' typical-only timing view,
so all of them are estimates.

003a: the stock tree
--------------------

The tree builder took the word mux output as one clock net with 964 loads,
the two divider gates among them, and put the gates four levels down. It
then padded every other branch to match them: 16 levels, and latencies from
50 to 480 ps by its own estimate. The worst clk_word register path showed
two buffers on the short net from the clk_word pin to the mux (47 ps), the
RVT mux (65 ps), twelve buffers of fanout one ahead of the register, and the
sol gate driving the 120 um trim_clk wire to the east edge with a slew of
204 ps.

We changed four things before the tree is built: the mux output drives the
two divider gates and one buffer that carries every clk_word load, the
muxes and divider gates become their LVT twins, trim_clk gets its own
buffer, and the buffers that the tree builder puts on the pin net are taken
out again. On placement estimates the clock report then gave 312 ps for
clk_word, 354 ps for clk_acc and 360 ps for clk_sol, all within the caps.

003b: the first route
---------------------

Global routing ended without overflow (21.7% of the capacity used, 107% at
the tightest gcell next to the west bank column). Detailed routing stopped
after five rounds with 1,308 violations: 674 metal spacing and 312 shorts on
M4, 262 end-of-line faults on M4 and M5 and a few cut spacing faults on V5,
nearly all at x = 46.66 um, the pin edge of the east bank column.

The east banks stand at x = 46.656 um, which is on an M5 track, so the
router dropped V4 vias onto the pins. The M4 around each via reached
46.704 um, where the bank's own M4 supply rails begin, 48 nm inside the
edge. The west column has its pin edge at 26.504 um, off the M5 tracks, and
had no violations. A 0.1 um M5 and V4 blockage just inside the east pin edge
makes the router climb outside the bank, and the next route ended with no
violations.

003c: hold in shift mode
------------------------

With the blockage the layout routed clean and met func at both corners, but
hold failed in shift mode:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - failing ends
   * - func SS
     - 127.9
     - 20.3
     - 0
     - 0
   * - func FF
     - 241.8
     - 2.4
     - 0
     - 0
   * - shift SS
     - 855.7
     - -120.0
     - -1,866.1
     - 43
   * - shift FF
     - 871.7
     - -70.3
     - -4,270.0
     - 400

Of the 400 ends at FF, 362 were D pins of ``u_ring.shadow`` fed from
``u_ring.snapshot``. In shift mode both run on scan_clk, and the ring tree
was 59 ps later than the clk_sol tree, because scan_clk reaches the ring
mux at the north edge over a long wire through two inverters and the RVT
ring mux. The rest were scan inputs into the first register of their chain.
Repair had never seen these paths, since it ran in func mode alone.

Hold repair now runs in four sessions on placement estimates (func and
shift, SS and FF) and twice more at FF on the global routes, all with a
10 ps margin. A first try with 25 ps on placement estimates alone put in
6,437 hold buffers at FF and still lost the margin to routing. On the
global routes the worst FF hold was within 1 ps of the final figure, so the
small margin there holds.

003d: trim_clk and the register files
-------------------------------------

trim_clk is timed as data in shift mode, against the mean register arrival
of scan_clk. Hung on the root with a buffer halfway, it missed by 1.6 ps at
FF. Hung on the parent of its nearest clk_sol leaf it missed by 34.6 ps at
SS, because most registers sit one clock gate below the leaves. It now hangs
on the leaf itself with two BUFx2 ahead of its port buffer, and hold repair
pays for that on the trim data outputs in func mode.

The register files were first taken off their nets and hung on the tree
after it was built, each behind its own buffer on the parent of its nearest
leaf. The leaves near the middle banks all drive clock gates, so banks 2 and
6 were 44 um from a register leaf, and the extra load slowed the acc tree
above them (88 ps of slew at a buffer input, 60 ps of clk_acc skew). Taking
clock gates as leaves pulled the banks up to the first tree level and gave
91 ps of skew. The buffers now go in beside each macro's pins before the
tree, and the tree builder balances them with the registers: the banks
arrive between 290 and 294 ps against a clk_acc median of 306 ps, and
clk_acc skew fell to 33 ps.

003e: the scan clock wire
-------------------------

The shift clock still had 88 ps of slew at SS on the inverter ahead of the
ring mux. Func repair had shrunk both inverters on that wire to the
smallest size, since func mode holds the path constant, and one of them
drove 62 um. The flow now buffers every scan_clk net longer than 50 um
before the tree and keeps those cells from later repair. The worst tree pin
slew in shift fell to 43 ps at TT, and the shorter skew between the ring and
core trees cut the hold buffers from 5,906 to 3,492.

003f: sign-off on the routed layout
-----------------------------------

We ran the sign-off command's slack, electrical and clocks groups on the
final DEF, from a copy of the configuration that names it. Slack (36 items)
and clocks (16 items) passed. Electrical failed on two items:

- the select net of both clock muxes, one inverter driving some 170 um to
  the ring mux, had 361 ps of slew at SS against the Liberty limit of
  320 ps;
- clk_word, rst_n and ring_rst_n reached cells with no buffer at the pin.
  clk_word had lost its buffers when we took the tree builder's buffers off
  the pin net.

The stage now traces every net into the two clock muxes that func mode
holds constant back to its source and buffers it, and puts one buffer at
each of the three pins. With buffers every 50 um the scan clock reached the
ring mux 162 ps after the word mux at SS, the ring tree ran 60 ps behind
the core trees in shift mode, and the hold buffers rose to 5,414. BUFx12
every 80 um brought the ring tree level with the core trees (353 ps against
368 ps at SS) and 3,998 hold buffers. The buffer at the clk_word pin adds
about 20 ps to every clock. The second sign-off run passed all three groups
(setup slack 114.5 ps, hold slack 9.4 ps, clock skew 42.9 ps, port skew
14.2 ps, clock slew 40.6 ps). A later run lost the buffers of rst_n and
ring_rst_n to setup repair, which takes out buffers that cost it nothing,
so the three pin buffers are now kept from repair. On the final layout the
slack and electrical groups pass again (setup slack 101.9 ps, hold slack
9.8 ps).

Final figures
-------------

With BUFx16f added to the tree's cells, the tree needs fewer levels. That
took 12 to 28 ps off the late insertion delays (328, 344 and 350 ps before)
and clk_sol skew from 47 to 33 ps, for 186 more cells.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, late (ps)
     - cap (ps)
     - skew (ps)
   * - clk_word
     - 316.5
     - 350
     - 9.4
   * - clk_acc
     - 330.1
     - 420
     - 35.6
   * - clk_sol
     - 322.1
     - 420
     - 33.1

The largest skew at a crossing register pair is 23.3 ps (clk_sol to
clk_acc), against the cap of 80 ps. The crossing report found no negative
slack between the three clocks, at 71.6 ps of hold slack at worst.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func SS
     - 90.0
     - 0
     - 33.2
     - 0
   * - func FF
     - 221.7
     - 0
     - 10.3
     - 0
   * - shift SS
     - 831.1
     - 0
     - 33.2
     - 0
   * - shift FF
     - 857.2
     - 0
     - 10.3
     - 0

- Global route: no overflow. Detailed route: no violations. Antenna check:
  none, as the kit's LEF has no antenna rules.
- 59,231 cells with taps (54,750 without taps and fillers, 0.2% SLVT),
  8,280.4 um² of cells and taps, 56.5% utilization with the macros. The
  tree builder added 505 buffers and 24 copies of the word clock's root
  buffer, and hold repair 4,228 buffers.
- Worst slew at a register clock pin 65.4 ps at SS and 48.7 ps at TT.
- Stage times: tree 7 s, the four placement repair sessions 25 s, global
  route 10 s, the two hold sessions on global routes 14 s, detailed route
  12 s, finish 7 s. Before the last tree change, a run from an empty
  folder gave the same DEF as the stage-by-stage build.

Before the last tree change, the flow also ran from the synthesis netlist
with the clock muxes built from kit cells (an AO22 and an inverter each),
placed in a folder of its own. It
routed without violations and met setup and hold in both modes at both
corners (hold 8.1 ps at FF in shift), with 320, 315 and 314 ps of insertion
and at most 30 ps of skew. The committed placement still predates that
netlist, so the figures above are from the older one.

Checks
------

- The clock and crossing reports passed in func and shift at SS, FF and TT.
- The four-state reset check passed on the final netlist.
- The GDS merge stopped with "2 cells without GDS" when the register files
  were not allowed to stay empty, as it must.
- The scan shift simulation failed on 13 of 16 chains, those of clk_acc and
  clk_sol, with no lag that matches. It fails the same way on the placed
  netlist of run 002, so the layout stages did not cause it.

Not run
-------

The full sign-off run has not been made on this layout, and its
configuration still points at the placed DEF. Equivalence of the final
netlist was not checked: repair rebuilt nine cones of logic, and the
synthesis netlist has changed since this placement was made, so the check
belongs to the next full build. IR drop was not analysed again with the
tree's buffers.
