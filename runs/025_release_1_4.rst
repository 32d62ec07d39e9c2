Run 025: release 1.4, sign-off state
====================================

Release 1.4 holds the two ECO layouts of runs 023 and 024. This run records
what was signed off on this machine and what was not.

80 GBd base
-----------

The base of release 1.3 was built from source on a new machine and signed
off again in the working tree (``signoff run signoff/fulnek_txcal_80g.toml
-j 4``, 8,155 s beside the helper runs, 7.0 GB at most)::

    PASS  equiv        6 of 6 items passed, 889 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Equivalence of the release layouts
----------------------------------

Both record runs (runs 023 and 024) failed only in sign-off's equivalence
check. Each was then run alone with four times the time-outs
(``patience = 4``, ``--only equiv``, -j 3, 2,527 and 2,532 s)::

    ERROR equiv        5 of 6 items passed, 2519 s
            error registers: 58 of 8501 registers' next states are undecided: u_deconvolution.product_imag[19], ...
    ERROR equiv        5 of 6 items passed, ...
            error registers: 64 of 8500 registers' next states are undecided: u_deconvolution.product_imag[16], ...

The first pass took about a minute; the solver's second pass on the
remaining miter (&fraig and &sat at 50,000 conflicts) ran 40 minutes and was
stopped with no log. The undecided registers are the upper product bits of
the deconvolution's two 32 x 16 multipliers, a unit that the ECOs do not
touch. Synthesis of release 1.4's RTL maps them differently from release
1.1's and 1.3's (the synthesis report's latest path moved from the
deconvolution to the accumulator at 72 GBd, and the unit has 3% fewer
cells), because the changed ring node moves the timing that synthesis
balances. The routed netlists keep the earlier releases' multipliers. The
project's own proofs decide every unit of the same netlists (``make
handshake-equiv``, 2 min; ``make g80-handshake-equiv``, 2 min), so the two
checks stand in signoff/pending as 'tool:' rows. A synthesis that keeps the
unchanged units' structure, or a netlist with only the ring node
resynthesized, was not tried.

Clean clone
-----------

A clone of commit 0accce2 with an empty build folder started ``make
signoff`` at 02:24. Within 15 minutes both chains (72 GBd: frozen layout,
release 1.1's ECO, release 1.4's ECO and equivalence; 80 GBd: base, release
1.3's ECO, release 1.4's ECO and equivalence) were rebuilt from source and
passed, and the three sign-off runs, bench runs, late runs and model checks
started side by side. Its release runs apply the release bars, which fail on
the equivalence rows above. The run had not ended when this record was
written, and its result is not recorded here.

CI
--

``.ci/run`` with an empty HOME passed in a clean clone of commit 0accce2
(exit 0, 3,350 s, at lower priority beside the clean clone's sign-off runs
and the working tree's hand-off; release 1.3's CI took 1,300 s on a quiet
machine). Its new part, ``make late-ci``, ran the late core reset run on both
patched RTLs, the self-test on release 1.3's RTL and the ring reset race on
the 80 GBd patched RTL::

    ring_reset_race, 30% late, seed 15, on g80handshake
    BENCH PASS

Not run
-------

- ``signoff run --release`` on either release layout: it cannot pass while
  signoff/pending has a row.
Hand-off
--------

``make handshake-handoff`` wrote and checked the 72 GBd release layout's
views in the working tree (3,080 s beside the other runs). The check read
run 023's sign-off report, whose verdict is FAIL on equivalence alone, and
its timing and abstract checks passed::

    func   SS     setup      109.527     109.527    0.000     18443                  0.000
    func   FF     hold         8.647       8.647    0.000     18420                  0.000
    hand-off timing check: passed (limit 1 ps)
    abstract check: passed

The hand-off crossing report gives 25.6 ps as the worst pair skew, as
release 1.1's did. ``make g80-handshake-handoff`` wrote and checked the
80 GBd release layout's views the same way (1,313 s): hand-off timing check
passed (limit 1 ps), abstract check passed, crossing report 17.3 ps worst pair.
