Run 008: whole sign-off run, SIGNOFF PASS
=========================================

The layout was rebuilt with the scan_mode tree repaired after setup repair
(commit 3bf585b for the flow, the frozen RTL of 8d5aa93), and the sign-off
command ran every check in both modes. It took 34 minutes on eight cores and
wrote its figures to runs/signoff.csv.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS fulnek_txcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - 100.1 ps (func, SS)
   * - hold slack, worst
     - 8.3 ps (FF)
   * - static IR drop, VDD / VSS
     - 1.56% / 2.24% (at most 3%)
   * - clock pin slew at TT
     - 41.2 ps (at most 60)
   * - port skew, clk_word at SS
     - 7.0 ps (at most 44.4)
   * - coverage, lines / branches
     - 95.7% / 92.6%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
   * - power, workload at TT
     - 61.4 mW
   * - die, core
     - 126.576 x 164.160 um, 122.256 x 159.840 um
   * - cell area, placed cells
     - 8,209.7 um², 54,694 cells without taps and fill

The project's own checks on the same layout (make checks) passed:

::

    clock        sinks   early_ps    late_ps     cap_ps  skew_ps   cap_ps
    clk_word       961      243.3      306.5        350     22.1       80
    clk_acc       1660      225.5      309.3        420     37.3       80
    clk_sol       5353      223.2      304.5        420     35.4       80

    launch     capture    endpoints      pairs   worst_ps   cap_ps
    clk_word   clk_acc          181        285      -20.8       80
    clk_word   clk_sol          936        937      -13.1       80
    clk_acc    clk_word          43        203       -4.4       80
    clk_acc    clk_sol          139        210      -10.4       80
    clk_sol    clk_word          32        160       18.4       80
    clk_sol    clk_acc          312       1017       24.8       80

    crossing report: passed (no multicycle path between the three clocks)
    passed SLVT 0.1% of 54694 cells, limit 35%
    SCAN PASS 16 chains
    XCHECK PASS 4096 clk_word cycles from 128 after the resets

What this run does not show: the register files have a typical view only,
so every path that touches them is an estimate, and they have no layout, so
DRC and LVS take them as their LEF. The DEPTH 16 run is simulated on the RTL
alone. The equivalence self-test has not been seen to fail in the
normal-equation unit (doc/checks.rst, Known weaknesses).

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit 70a795a with an
empty build folder: synthesis, the layout to GDS, the whole
sign-off run and the project's checks, in 33.5 minutes on eight cores. It gave
SIGNOFF PASS with the same figures (record: 20 of 20 within 2% of
runs/signoff.csv), and every project check passed. Lock was not applicable
there, since the clone had no locked limits beside it; it passed in the run
above.
