Run 018: release 1.2, both grades from clean clones
===================================================

Release 1.2 holds the 72 GBd grade (release 1.1) and the 80 GBd grade of run
017. We cloned the tree twice into empty folders, each with an empty build
folder and the locked files beside it, and ran the two grades side by side
on this machine's fifteen cores: ``make signoff-72g`` in one clone of commit
55912a5, and ``make signoff-grade80``, ``make g80-handoff`` and ``signoff
run signoff/fulnek_txcal_80g.toml --release`` in one of commit cbb148c. The
commits between the two change only documents, the tools' notes and the
grade's record rows, none of which the 72 GBd build reads. Both runs pinned
eight threads for the layout and six for the sign-off command. CI
(``.ci/run``, which calls ``make ci``) passed in a third clean clone, of
commit 9ebe432, in 1,010 s.

72 GBd grade
------------

``make signoff-72g`` ended with exit status 0 after 7,022 s. The frozen
design came first, on the flow and configurations that the grade's work
rearranged (constraints by prefix, the modes and trim_clk moved into each
72 GBd configuration, the grade's hooks in the flow), and gave release 1.0's
figures again, the record check included::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.154606 hold_slack_ns=0.008811 power_mw=61.42 synth_cells=46135

All 11 bench runs passed on the project simulator, the project's checks
passed with run 016's figures (clk_word 306.4 ps late, 22.0 ps skew; SLVT
0.5% of 53,135 cells; 16 chains of 8,500 flops shifted), and every proof
gave its expected result, the ring node's two model checks included::

    [busy_window_frozen] DONE (FAIL, rc=0)
    [busy_window_wrong] DONE (FAIL, rc=0)
    [busy_window_eco] DONE (PASS, rc=0)
    [reset_race_frozen] DONE (FAIL, rc=0)
    [reset_race_eco] DONE (PASS, rc=0)

The ECO followed on that database with its equivalence proofs (every unit
and the top of the patched RTL; the routed netlist in 13 s), and its
sign-off passed with the frozen check and the record::

    PASS  frozen       6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 12 runs of the ECO's bench and the project's checks on the ECO's layout
passed, with release 1.1's figures (SLVT 0.5% of 53,138 cells).

80 GBd grade
------------

``make signoff-grade80`` ended with exit status 0 after 4,332 s. It made
the grade's sources (the ECO's patches and the accumulator patch on a copy
of the tree), synthesized them at 800 ps, laid them out to GDS with the
flow's reports equal to run 017's (setup 47.7 ps func SS, hold 4.9 ps shift
FF), and proved the RTL, the units netlist and the routed netlist equal.
The grade's sign-off passed with run 017's figures, now checked against the
record::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.049626 hold_slack_ns=0.007004 power_mw=68.199 synth_cells=46397

All 12 bench runs passed at 0.8 ns on the project simulator, the core reset
race at 10 ns of ring_clk passed (``make g80-sim-race``), the project's
checks passed on the grade's layout with run 017's figures, every unit of
the grade's netlist was proved equal to release 1.1's RTL, and the race
proof at the grade's clock ratio gave its expected results::

    clk_word       961      238.9      304.0        350     20.3       80
    clk_acc       1659      224.7      303.0        420     32.0       80
    clk_sol       5353      224.8      306.1        420     34.1       80
    passed SLVT 0.8% of 53668 cells, limit 35%
    SCAN PASS 16 chains, no unknown clock pin
    [reset_race_80g_frozen] DONE (FAIL, rc=0)
    [reset_race_80g_eco] DONE (PASS, rc=0)

``make g80-handoff`` then wrote the grade's views in ``build/g80/handoff``
(853 s) and its check passed: the plain SDCs give sign-off's worst slacks
in every mode and corner within 1 ps, and the abstract and the three timing
models carry every pin and arc. The crossing report on sign-off's
extraction has 2,808 register pairs, the worst skew 28.6 ps::

    mode   corner check   signoff_ps  handoff_ps  diff_ps endpoints
    func   SS     setup       49.626      49.626   -0.000     18441
    func   FF     hold         9.786       9.786    0.000     18418
    hand-off timing check: passed (limit 1 ps)
    abstract check: passed
    launch    capture    pairs   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285     -28.6     -18.2     195.2     458.8      76.6      30.5
    crossing report: passed

The release run (``signoff run signoff/fulnek_txcal_80g.toml --release``),
started on the same layout while the bench runs and checks went on, passed
in 3,062 s with nothing open::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in this record: the 72 GBd hand-off views and release run, which
release 1.1 made (run 016) from the same layout and configuration; the
views of the 80 GBd grade have not been read into a top-level session.
