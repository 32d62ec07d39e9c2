Run 019: spare cells in the 80 GBd grade's base
===============================================

Release 1.3 gives the 80 GBd grade spare logic in its base layers, so that a
later fix can be made in metal alone, and replaces release 1.2's fixed scale
of the scan_clk route estimate. This run built the base in the working tree on
eight threads and ran its whole sign-off with ``--record``, which rewrote the
grade's rows of ``runs/signoff.csv``. The RTL, constraints, outline, pins and
tree targets are release 1.2's.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after the first global placement. It put 54
clusters on the grid over the core (two points fell on macros) and 18 more
over the control logic, then placed the design again around them::

    spare: ring spans 46.7 by 20.7 um, 14 clusters added
    spare: sequencer spans 18.9 by 33.3 um, 2 clusters added
    spare: code_update spans 5.8 by 12.2 um, 0 clusters added
    spare: trim spans 6.5 by 16.0 um, 2 clusters added
    spare: 72 clusters, 864 cells, 93.4 um2 (0.48% of the core), pitch 17.5 by 20.0 um
    spare: 72 flops placed after the clock tree

The first version placed the flops with the gates. The placement's setup
repair then found one endpoint, the sol divider gate's test enable, 22 to
41 ps late against its estimate of the tree to come, could not mend it and
stopped with an error that it found no buffers to use (the router's lines
are in ``tools/logs/spare_019.txt``).

The same clusters without flops, and with two gates of the flop's width in
its place, passed that stage, so the tied-off flops themselves were the cause.
The path (scan_en to the gate's test enable) is held constant at sign-off.
The flops now go in after the clock tree (``flow/spare_flops.tcl``), in
sites that placement blockages hold for them. The placed database was the
same with four and with eight threads.

The floorplan check measures the reach on the placed DEF::

    checked: 72 spare clusters, 792 spare cells, farthest register 19.5 um (u_deconvolution.product_imag\[41\]$_DFFE_PP_)
    checked: utilization 53.9%, core 122.26 x 159.84 um, 10 macros, 16 chains over 8499 flops
    floorplan check: passed

and ``make check-floorplan-spare-faults``, with every cluster within 30 um of
a register removed::

    FAIL register u_capture.tap_q\[9\]$_DFF_P_ is 41.6 um from a spare cluster, over 20.0 um
    floorplan check failed on the spare faults, as it must

On the final DEF the registers of the control logic have more clusters within
20 um than the block's average, although the clusters were placed from the
first placement:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - clusters within 20 um, mean (least)
     - nearest cluster, farthest
   * - ring node
     - 989
     - 8.6 (1)
     - 14.0 um
   * - sequencer
     - 181
     - 5.3 (2)
     - 12.5 um
   * - code update
     - 71
     - 5.4 (4)
     - 9.0 um
   * - trim registers
     - 65
     - 4.8 (2)
     - 9.6 um
   * - every scan flop
     - 8,499
     - 3.5 (1)
     - 19.5 um

Shift hold on global routes
---------------------------

Release 1.2 scaled the scan_clk route from the word mux branch to the ring
mux by 0.75 in the shift repair sessions on placement estimates (design
review, C16). The route runs on M6 and M7, and placement estimates take the
clock wire layer. This run stops those sessions from repairing hold and
leaves shift hold to the session at FF on global routes, which sees the
layers that the route takes::

    repair shift SS: setup 746.9 ps, hold -114.7 ps
    repair shift FF: setup 769.4 ps, hold -78.5 ps
    repair func FF: setup 185.5 ps, hold 10.2 ps
    repair shift FF: setup 769.6 ps, hold 10.0 ps

Hold buffers by ``scripts/hold_buffer_paths.tcl`` in capture at FF on the
extracted layouts:

.. list-table::
   :header-rows: 1

   * - side
     - release 1.2 (run 017)
     - base, route scaled
     - base, hold on routes
   * - all
     - 3,468
     - 3,506
     - 3,471
   * - core to ring
     - 817
     - 954
     - 853
   * - core to core
     - 1,400
     - 1,548
     - 1,594
   * - port to core
     - 885
     - 800
     - 807

On the same base the repair on routes leaves 101 fewer core-to-ring buffers
than the scale, and 35 fewer in all. The base has 36 core-to-ring buffers
more than release 1.2, with its new placement. The shift sessions at SS on
placement estimates no longer repair hold; sign-off's shift hold at SS is
29.5 ps.

The 72 GBd grade's flow is unchanged: its layout, rebuilt in a clean clone
of the previous commit and in the working tree with these changes, gave the
same DEF and netlist byte for byte.

Sign-off
--------

``signoff run signoff/fulnek_txcal_80g.toml --record -j 6`` took 70 minutes::

    PASS  slack        36 of 36 items passed, 355 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 4200 s
    SIGNOFF PASS fulnek_txcal_80g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure, equivalence and crossings needed no entry for the spares. The
project's checks passed on the final layout (``make g80-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 017)
     - base (run 019)
   * - setup, worst (func, SS)
     - 49.6 ps
     - 77.7 ps
   * - hold, worst (FF)
     - 7.0 ps
     - 9.0 ps
   * - insertion clk_word, clk_acc, clk_sol
     - 304.0, 303.0, 306.1 ps
     - 288.5, 306.0, 302.5 ps
   * - skew clk_word, clk_acc, clk_sol
     - 20.3, 32.0, 34.1 ps
     - 20.9, 38.1, 39.7 ps
   * - worst crossing-pair skew
     - 27.7 ps
     - 16.5 ps
   * - cells (SLVT check count), cell area
     - 53,668, 8,102.1 um²
     - 54,432 with 864 spares, 8,168.7 um²
   * - SLVT share
     - 0.8%
     - 0.3%
   * - IR drop VDD, VSS
     - 1.73%, 2.37%
     - 1.73%, 2.37%
   * - power
     - 68.20 mW
     - 68.10 mW
   * - coverage, lines and branches
     - 97.7%, 95.9%
     - 97.7%, 95.9%

All timing rests on the register files' typical-only view, so these figures
are estimates.
