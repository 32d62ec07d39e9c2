Run 013: whole sign-off on the balanced scan_clk trees
======================================================

``make signoff`` ran in a fresh clone of commit 1698b9f, with an empty build
folder and the locked limits beside it: synthesis, the layout to GDS with
the scan_clk balance of run 012, the whole sign-off run and the project's
checks. Synthesis, layout and sign-off took 28 minutes on eight cores. make
stopped at the failed sign-off below, so the project's checks were run on
the same build by ``make checks`` afterwards (under a minute).

Every sign-off check passed but one::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.15461, recorded as 0.10009 (within 0.0178)
    SIGNOFF FAIL fulnek_txcal (not signed off): 28 passed; failed: record

The record check compares the run's main figures with runs/signoff.csv,
which still held run 008's. The new layout has 54.5 ps more setup slack, so
the check failed as it should. runs/signoff.csv now holds this run's
figures. The goals check passed with the outline goal in (die 20,778.7 um²
against at most 20,779).

Sign-off's own clock figures show the balance. The worst clock skew over
modes and corners fell from 110.3 ps to 35.8 ps, and the port skew from
72.1 ps to 13.1 ps, since shift mode no longer sees the ring tree behind the
core trees. The functional trees kept their figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 013
   * - setup slack, worst (func, SS)
     - 100.1 ps
     - 154.6 ps
   * - hold slack, worst (FF)
     - 8.3 ps
     - 8.8 ps
   * - clock skew, worst over modes and corners (sign-off)
     - 110.3 ps
     - 35.8 ps
   * - port skew, worst (sign-off)
     - 72.1 ps
     - 13.1 ps
   * - placed cells, cell area (sign-off)
     - 54,694, 8,209.7 um²
     - 53,135, 8,073.5 um²
   * - wire length
     - 311,566 um
     - 309,462 um
   * - power, workload at TT
     - 61.43 mW
     - 61.42 mW
   * - static IR drop, VDD / VSS
     - 1.56% / 2.24%
     - 1.56% / 2.24%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

The workload's power hardly moved: the 1,530 hold buffers that went were
small and switch only with their data. Leakage fell from 1.3146 to
1.3139 mW.

The project's checks (make checks) passed on the same layout::

    clock        sinks   early_ps    late_ps     cap_ps  skew_ps   cap_ps
    clk_word       961      243.4      306.4        350     22.0       80
    clk_acc       1660      224.9      308.8        420     37.5       80
    clk_sol       5353      223.6      305.0        420     35.3       80

    launch    capture    pairs   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285     -21.4     -12.6     179.1     516.9      80.0      29.3
    clk_word  clk_sol      937     -12.8      -7.8     270.7     552.6     124.5      52.8
    clk_acc   clk_word     203       3.3       5.2     162.7     519.6     109.6      43.4
    clk_acc   clk_sol      210      10.1       9.5    1062.6    1404.6      81.6      28.6
    clk_sol   clk_word     160      18.9       6.9     210.9     523.8     199.2      91.0
    clk_sol   clk_acc     1017      24.3      15.0     288.3    1011.7      90.7      32.1
    multicycle paths between the clocks: none

    passed SLVT 0.5% of 53135 cells, limit 35%
    SCAN PASS 16 chains, no unknown clock pin
    XCHECK PASS 4096 clk_word cycles from 128 after the resets

The mutant figures are those of the bench at commit 1698b9f, which has the
scan capture run. The survivors left there (12 and 18 over all modules, 102
in control) are answered in tb/README.rst.

What this run does not show: the register files have a typical view only,
so every path that touches them is an estimate, and they have no layout, so
DRC and LVS take them as their LEF. The DEPTH 16 run is simulated on the RTL
alone.
