Run 016: release 1.1 from a clean clone
=======================================

Release 1.1 is commit 1ec2e63. We cloned it into an empty folder with the
locked limits beside it and an empty build folder, and ran three steps one
after the other on eight cores: ``make signoff``, ``make handoff`` and
``signoff run signoff/fulnek_txcal_eco.toml --release``.

make signoff
------------

The frozen design came first: synthesis, the layout to GDS, the whole
sign-off run, every bench run on the project simulator, the project's checks
and the proofs. Sign-off passed every check with release 1.0's figures, the
record check included::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 11 runs passed on the project simulator (``make sim``), the clock,
crossing, SLVT (0.5% of 53,135 cells), scan shift and reset checks passed
with run 014's figures, and every proof gave its expected result::

    [busy_window_frozen] DONE (FAIL, rc=0)
    [busy_window_wrong] DONE (FAIL, rc=0)
    [busy_window_eco] DONE (PASS, rc=0)
    [reset_race_frozen] DONE (FAIL, rc=0)
    [reset_race_eco] DONE (PASS, rc=0)

The ECO followed on that database: the patched sources, their synthesis
(45,880 cells, used as the reference of the equivalence proofs), the ECO
stage with its three cells 0.3 to 0.5 um from their loads, the finish stage
and the GDS, then both equivalence steps (every unit and the top of the
patched RTL, and the ECO's routed netlist, 12 s). The ECO's sign-off passed
every check, the frozen check and the record check included::

    PASS  frozen       6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counted 3 cells added, none removed, resized or moved, and 9
nets routed again. All 12 runs of the ECO's bench passed on the project
simulator (``make eco-sim``), ``+test=ring_races`` included, and the
project's checks passed on the ECO's layout::

    clock        sinks   early_ps    late_ps     cap_ps  skew_ps   cap_ps
    clk_word       961      243.4      306.4        350     22.0       80
    clk_acc       1660      224.9      308.8        420     37.5       80
    clk_sol       5353      223.6      305.0        420     35.3       80

    launch    capture    pairs   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285     -21.4     -12.6     179.1     516.9      80.0      29.3
    clk_word  clk_sol      938     -12.8      -7.8     270.7     552.6     124.5      52.8
    clk_acc   clk_word     203       3.3       5.2     162.7     519.6     109.6      43.4
    clk_acc   clk_sol      210      10.1       9.5    1062.6    1404.6      81.6      28.6
    clk_sol   clk_word     160      18.9       6.8     210.9     523.8     199.2      91.0
    clk_sol   clk_acc     1017      24.3      15.0     288.3    1011.6      90.7      32.1

    passed SLVT 0.5% of 53138 cells, limit 35%
    SCAN PASS 16 chains, no unknown clock pin
    XCHECK PASS 4096 clk_word cycles from 128 after the resets

Every insertion delay and skew figure is release 1.0's. The one new register
pair is core_ready to the core's acknowledge, from clk_word to clk_sol (938
pairs against 937). ``make signoff`` took 112.8 minutes: the frozen design's
steps about 48, the ECO's sign-off 64.

make handoff
------------

``make handoff`` wrote the views from the ECO's final database in 20.3
minutes and checked them before writing the manifest::

    commit: 1ec2e63e5a002d31acdb79e6273f97954265a4f5
    database: build/eco/layout/6_final.odb
    checked: make handoff-check passed
    sign-off: build/signoff/eco/report.json, verdict PASS
    hand-off timing check: passed (limit 1 ps)
    abstract check: passed

The crossing report, timed on the hand-off SPEF, has 2,813 pairs and no
multicycle path; its largest skew is 25.6 ps (clk_sol to clk_acc at SS),
as in release 1.0's hand-off copy.

signoff run --release
---------------------

``signoff run signoff/fulnek_txcal_eco.toml --release`` started once
``make signoff`` had written the ECO's layout, while that run was
still in the ECO's sign-off, to save time; it read the same files and took
55.8 minutes on eight cores::

    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its notes are those of the earlier runs: the register files' typical-only
views make every path through them an estimate, 830 of 27,044 compare points
of the rtl check rest on random cycles, and the DRC deck ran on 45 of the
die's 221 windows.

Not run: ``signoff run --release`` on the frozen configuration, which is
release 1.0's and passed in run 014.
