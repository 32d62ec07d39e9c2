Run 017: the 80 GBd grade's first layout and sign-off
=====================================================

The 80 GBd grade runs release 1.1's logic with clk_word at 800 ps, clk_acc
at 1.6 ns and clk_sol at 3.2 ns, in release 1.1's outline, pins, floorplan
and grid. This run built its sources, netlist and layout in the working
tree on eight threads, judged the accumulate loop and the scan_clk route
estimate, and ran the grade's whole sign-off with ``--record``, which
wrote its rows of ``runs/signoff.csv``.

Accumulate loop
---------------

On release 1.1's layout the bank loop from read data through the 32-bit
accumulate add into the same bank's write data had 156 ps at 1.778 ns, so
about -22 ps at 1.6 ns. Synthesized at 800 ps, release 1.1's RTL kept the
add as a ripple, and synthesis's own estimate passed it::

    [FLOW-040] 46017 cells, 8499 of them registers, area 9448.8; the clock of
    800 ps is met with 5 ps to spare, by an estimate of the layout
    [FLOW-046] the latest path runs from u_accumulator/u_bank_2.u_macro/rdata_out[0]
    to u_accumulator/u_bank_2.u_macro/wdata_in[31]

The path was 28 full adders and majority cells after the register file's
240 ps clock-to-output, 1,280 ps from read data to write data. Three tries
to have synthesis build it faster gave the same ripple: a 5% derate in the
synthesis estimate (the sign-off's late OCV, which the estimate leaves out),
200 ps more setup uncertainty on clk_acc in synthesis only, and a patch that
wrote the upper word's increment and decrement with ``+`` and ``-``, which
synthesis read back into one carry chain.

The product is twelve bits wide, so above bit 11 each sum is the addend
plus one, minus one or unchanged, chosen by the low carry and the product's
sign. ``grade80/accumulate_add.patch`` writes the sum that way, with the
increment and decrement as gates over the lower bits, which synthesis keeps.
The loop then holds a 12-bit chain. The pipeline, the forward of the sum and
the cycle counts are those of release 1.1, so the change is not one of
architecture. Synthesis now puts the latest path in the deconvolution unit
on clk_word::

    [FLOW-040] 46407 cells, 8499 of them registers, area 9455.9; the clock of
    800 ps is met with 8 ps to spare, by an estimate of the layout

Placement at 800 ps gave clk_word 112.2 ps, clk_acc 154.8 ps and clk_sol
164.3 ps of slack on placement estimates, at 53.5% utilization.

Every unit of the grade's netlist was proved equal to release 1.1's RTL
(``make g80-equiv-reference``), the accumulator included, as well as to the
grade's own RTL (``make g80-equiv-synth``); the routed netlist equals the
synthesized one (``make g80-equiv-final``, 27 s). All twelve bench runs
passed at 0.8 ns on the project simulator (``make g80-sim``), and so did the
core reset race at 10 ns of ring_clk (``make g80-sim-race``, design review
C14).

Scan clock route
----------------

Run 012 left 1,152 hold buffers on core-to-ring pairs of release 1.0 that
hold with about 50 ps once routed, and put them down to the placement
estimate of the scan_clk route to the ring mux. The grade's first layout
still showed it. Arrivals of scan_clk at FF, on the placement estimate of
the shift repair session and on the final SPEF:

.. list-table::
   :header-rows: 1

   * - point
     - estimate (ps)
     - extracted (ps)
   * - word mux output
     - 131.4
     - 121.9
   * - ring mux output
     - 162.2
     - 124.2
   * - branch to ring mux output
     - 108.3
     - 78.7
   * - ring shadow registers, mean
     - 297.3
     - 250.1
   * - ring snapshot registers (core side), mean
     - 267.0
     - 251.3

The route from the branch at the word mux to the ring mux runs on M4 to M7
with three repeaters, and its wires read twice as slow on the estimate's M5
resistance as extracted. The shift sessions therefore saw the ring tree
30 ps late, where it is 1 ps early. At SS the same segment read 174.7 ps
against 136.8 ps. The grade's settings now give ``scan_route_scale = 0.75``,
between the two ratios (0.73 at FF, 0.78 at SS), and ``repair.tcl`` scales
that segment's three repeaters, three nets and the ring mux by it in the
shift sessions on placement estimates. The sessions on global routes and
the 72 GBd flow are unchanged.

Hold buffers by ``scripts/hold_buffer_paths.tcl`` in capture at FF on the
extracted layouts:

.. list-table::
   :header-rows: 1

   * - side
     - release 1.1 (72 GBd)
     - grade, first layout
     - grade, route scaled
   * - all
     - 3,408
     - 3,755
     - 3,468
   * - core to ring
     - 1,152
     - 1,016
     - 817
   * - core to core
     - 1,156
     - 1,432
     - 1,400
   * - port to core
     - 829
     - 927
     - 885
   * - unclocked and unknown
     - 189
     - 297
     - 283

The core-to-ring pairs on the scaled layout lean 1.5 ps on average (least
-8.9 ps, most 7.9 ps). The remaining 817 buffers sit on shift paths from a
core register's Q into a ring register's scan input, and we did not look
further into each. The grade has more buffers than release 1.1 between core
registers (1,400 against 1,156) with the same hold margin, and we have not
traced that difference.

Layout
------

The flow's reports on the extracted layout with the route scaled:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - route scaled (kept)
   * - setup WNS, func SS
     - 32.8 ps
     - 47.7 ps
   * - hold WNS, func FF / shift FF
     - 9.9 / 7.5 ps
     - 10.0 / 4.9 ps
   * - cells with taps, cell area
     - 58,436, 8,260.1 um²
     - 58,149, 8,232.8 um²

Sign-off's slack and electrical checks passed on the first layout (setup
33.6 ps, hold 9.8 ps). The project's checks passed on the kept layout
(``make g80-checks``)::

    clock        sinks   early_ps    late_ps     cap_ps  skew_ps   cap_ps
    clk_word       961      238.9      304.0        350     20.3       80
    clk_acc       1659      224.7      303.0        420     32.0       80
    clk_sol       5353      224.8      306.1        420     34.1       80

    crossing report: 2808 register pairs, worst skew 27.7 ps (clk_word to
    clk_acc, SS)
    passed SLVT 0.8% of 53668 cells, limit 35%
    SCAN PASS 16 chains, no unknown clock pin
    XCHECK PASS 4096 clk_word cycles from 128 after the resets (RTL and netlist)

The whole sign-off run then passed on the kept layout, with the bench's
twelve runs at 0.8 ns on both simulators and the deep run on the RTL::

    PASS  slack        36 of 36 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 97.7%, branches 95.9%)
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20)
    PASS  ir           2 of 2 items passed      (VDD 1.73%, VSS 2.37%)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=68.199 period_ns=0.8 setup_slack_ns=0.049626 hold_slack_ns=0.007004 ...
    SIGNOFF PASS fulnek_txcal_80g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants left alive are the three of release 1.1 that the proofs show
equal to the design (round shift width bit, bank readback register, lane
hand-off). The worst setup path is the sampler input (49.6 ps at SS). The worst
path into a bank's write data, from the lane's forward select, has
196.4 ps at 1.6 ns. Hold is 7.0 ps at FF, against
8.8 ps on release 1.1. The IR analysis took the scaled register-file power
(30.06 mW over the ten macros); the workload draws 38.1 mW at TT by the
Liberty views, 68.2 mW with that macro power. All timing figures rest on the
register files' typical-only view, so they are estimates.

Not done in this run: the record check compares nothing on a first run, so
the grade's record is first judged by the clean-clone run (run 018). The
four-state reset check runs its bench with the 72 GBd word period on the
grade too; it simulates without delays, so the period sets only the time
scale. A layout of release 1.1's RTL at 800 ps, for a before-and-after of
the accumulate loop in the layout, stopped in detailed placement, where
timing repair found no buffer it could use, and was not pursued; the loop's figure before the patch is the one
from release 1.1's layout above.
