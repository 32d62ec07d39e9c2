Run 012: ring tree balanced with the core trees on scan_clk
==========================================================

Run 008 carried 4,938 hold buffers. The timing closure notes put most of
them down to the ring tree running behind the core trees when every
register is on scan_clk, which is a clock-tree cause mended with data-path
buffers. This run measured that, balanced the two sides at the word mux's
scan input, and rebuilt the layout from the clock tree on. The functional
trees, the RTL and the floorplan are unchanged.

Measurement
-----------

scripts/hold_buffer_paths.tcl follows every hold buffer chain to the pins it
feeds, takes the worst hold path to each pin, and sorts the buffers by the
side of its launch and capture registers. A register is on the ring side
when its clock pin traces back through the tree to the ring clock mux (536
registers), and on the core side when it traces to the word clock mux
(7,964). It was run in capture, the shift constraints with scan_en low,
which is how the router's timer sees the D pins in its shift sessions, on
the extracted layout of run 008::

    hold buffers: 4938 in build/layout/6_final.def, mode capture, corner FF
    hold buffers: core to ring       2438
    hold buffers: core to core       1114
    hold buffers: port to core        907
    hold buffers: unclocked           307
    hold buffers: port to ring        143
    clock arrival: ring   536 registers, mean 247.4 ps
    clock arrival: core  7964 registers, mean 198.9 ps
    crossing pairs: 398 core to ring, capture less launch mean 50.8 ps

At SS the ring tree was 84 ps behind on average (88 ps over the
core-to-ring pairs). Half of the hold buffers served that lag. Most of the
pairs run from the clk_sol snapshot registers of the control ring into its
ring_clk shadow registers. The cause is the scan_clk route, not the ring
tree itself: scan_clk reaches the ring mux on the north edge 64 ps after the
word mux at FF, and the ring tree below its mux is 11 ps longer than the
word tree.

Fix
---

flow/cts.tcl now puts delay cells between the scan_clk route and the word
mux's scan input once the trees are built. The mux passes scan_clk only in
scan mode, so no functional clock sees them. The cell count comes from the
extracted layout, since placement estimates in the tree session put the lag
at 257 ps. Five cells and three were tried, through the whole flow each:

.. list-table::
   :header-rows: 1

   * - delay cells
     - hold buffers
     - core-to-ring pairs, capture less launch, FF / SS
     - mean arrival ring / core, FF
   * - none (run 008)
     - 4,938
     - 50.8 / 88.1 ps
     - 247.4 / 198.9 ps
   * - 5 BUFx4
     - 2,692
     - -27.0 / -44.4 ps
     - 248.3 / 277.8 ps
   * - 3 BUFx4 (kept)
     - 3,408
     - 4.5 / 7.5 ps
     - 247.9 / 245.7 ps

Five cells put the core trees 30 ps behind the ring and cut more buffers,
but only because the pairs then lean the other way, which holds by skew
rather than by balance. Three cells balance both the means and the pairs at
both corners, so three were kept. A third attempt kept three cells and left
shift hold to the global-route stage alone; it inserted 1,922 buffers there
and 3,795 in all, so the placement sessions stay.

The 1,152 buffers left on core-to-ring paths sit on pairs that hold with
about 50 ps to spare on the final layout (u_ring.snapshot[116] to
u_ring.shadow[116] at FF: 52.0 ps with one buffer). The repair sessions read
those pairs as violating on placement estimates, which put the scan_clk
route to the ring mux far slower than the routed wire. We have not
corrected that estimate.

Result
------

The flow's own reports on the rebuilt layout (make layout layout-reports),
against run 008:

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 012
   * - hold buffers
     - 4,938
     - 3,408
   * - cells with taps, cell area
     - 59,175, 8,340.4 um²
     - 57,616, 8,204.1 um²
   * - worst hold slack, func FF / shift FF
     - 8.3 / 8.3 ps
     - 8.5 / 8.5 ps
   * - clk_word, clk_acc, clk_sol insertion at SS
     - 306.5, 309.3, 304.5 ps
     - 306.4, 308.8, 305.0 ps
   * - skew within clk_word, clk_acc, clk_sol
     - 22.1, 37.3, 35.4 ps
     - 22.0, 37.5, 35.3 ps
   * - worst crossing-pair skew
     - 24.8 ps
     - 24.3 ps

Sign-off's slack, electrical and clocks checks passed on the rebuilt layout
(setup 154.6 ps, hold 8.8 ps). The whole sign-off run on it is run 013.
