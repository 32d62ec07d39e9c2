Run 021: release 1.3, both grades from clean clones
===================================================

Release 1.3 holds the 72 GBd grade (release 1.1, unchanged) and the 80 GBd
grade as a base with spare cells (run 019) and a metal-only ECO on it (run
020). We cloned the tree into empty folders, each with an empty build folder
and the locked files beside it, and ran the grades side by side on this
machine's fifteen cores, with eight threads for the layout and six or eight
for the sign-off command.

72 GBd grade
------------

``make signoff-72g`` in a clone of commit 5b33e86 ended with exit status 0
after 7,696 s (128 minutes, beside the other runs)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release 1.1's figures (setup 154.6 ps, hold 8.8 ps, 61.42 mW), every
bench run on both designs, the project's checks and the proofs. The later
commits change the 80 GBd grade's ECO files, documents and record rows,
none of which the 72 GBd build reads, and the 72 GBd layout had already been
shown equal byte for byte before and after this release's flow changes
(run 019).

80 GBd base
-----------

``make signoff-grade80`` in a clone of commit cf5df7a built the base from
source and gave run 019's figures again, the record check included::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=8168.7 ... power_mw=68.104 period_ns=0.8 setup_slack_ns=0.07771 hold_slack_ns=0.009043

All twelve bench runs passed at 0.8 ns, the core reset race at 10 ns passed,
the project's checks passed (SLVT 0.3% of 54,432 cells, 16 chains of 8,499
flops shifted, clk_word 288.5 ps late with 20.9 ps skew), every unit was
proved equal to release 1.1's RTL, and the race proof gave its expected
results.

80 GBd metal-only ECO
---------------------

The same run then started the ECO and failed in sign-off's bench: the
both-resets run on Verilator reported a write taken without WRITE_LOST. The
project simulator had passed it. The run sent its first cut write before the
ECO's node had settled on its third copy, got 0x08, sent it again and met
the core reset at another byte. The ECO's bench patch now waits 20 ring
cycles before those writes (commit 649441c), which passed on Verilator seeds
1 to 8 that had all failed. The same failure stopped the sign-off run in the
working tree.

In the same clone, pulled to commit 649441c, the ECO was then built and
signed off with ``--record``, since its record rows did not exist yet
(``make g80-eco``, then ``signoff run signoff/fulnek_txcal_80g_eco.toml
--record``, together 4,632 s), and the rest of ``make signoff-grade80-eco`` ran
beside it::

    PASS  frozen       16 of 16 items passed, 347 s
    PASS  bench        17 of 17 items passed, 3694 s
    PASS  mutants      2 of 2 items passed, 4528 s
    SIGNOFF PASS fulnek_txcal_80g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All twelve bench runs passed at 0.8 ns, the self-test failed as it must on
a node that settles on the first copy, and the project's checks passed on
the ECO's layout with the base's clock figures. The ECO's figures equal the
base's to the picosecond (setup 77.7 ps, hold 9.0 ps, 68.10 mW, IR 1.73%
and 2.37%), with 13 nets rerouted and no cell added, removed, resized or
moved.

``signoff run signoff/fulnek_txcal_80g_eco.toml --release``, in the working
tree at commit 649441c with those record rows, passed in 4,397 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_80g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make g80-handoff`` in the clone wrote the ECO's views in
``build/g80eco/handoff`` and checked them (1,152 s)::

    hand-off timing check: passed (limit 1 ps)
    abstract check: passed
    checked: make handoff-check passed

The hand-off crossing report, on sign-off's extraction, gives 17.8 ps as the
worst pair skew.

CI (``.ci/run``, which calls ``make ci``) passed in a clean clone of commit
4239e45 in 1,300 s, with the grade's base placed with its spares and its
floorplan check failing on the spare faults as it must.

Not run as one command: ``make signoff-grade80`` from start to end did not
pass in one go, because its ECO part failed before the bench fix. Its base
part passed whole in the clean clone, and its ECO part passed there step by
step, with ``--record`` added to the ECO's sign-off.
