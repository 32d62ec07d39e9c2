Run 031: release 1.7 signed off from a clean clone
===================================================

Run 030 left release 1.7 one step short: ``make signoff`` from a clean
clone failed the compact derivative's record check on release 1.6's rows in
``runs/signoff.csv``, and stopped before its hand-off stage. Commit a1b09fa
renewed those rows. This run repeats ``make signoff`` in one command with
them.

Sign-off from a clean clone
---------------------------

A clone of commit 02056db on a new machine, with an empty build folder,
ran ``make signoff`` from 15:15 to 18:25 UTC (190 minutes, exit 0). The
three layouts were rebuilt, each level's netlists were proved equal to its
patched RTL, and every part of the second and third stages passed::

    PASS signoff-release72
    PASS signoff-release80
    PASS signoff-compact
    PASS checks-72g
    PASS checks-80g
    PASS checks-compact
    PASS proofs-72g
    PASS proofs-80g
    PASS release72-handoff
    PASS release80-handoff
    PASS compact-handoff

    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 20 of 20 figures at each level. Every sign-off
figure equals run 030's to the last digit (setup slack at SS 118.857,
65.278 and 66.343 ps, hold slack at FF 12.280, 12.562 and 10.571 ps, wire
length 306,261, 308,484 and 308,477 um), so the layouts came out as in
run 030, and the figures in the README and the documents, which name run
030, stand for this run too.

The late start runs passed at both grades (seeds 61 and 62, 800 starts
each, no fault), and their self-test failed on release 1.6 as it must::

    late_start_status: 800 starts, 2000 reads, 1699 with BUSY; ... faults, end bits 13, end bits in a copy 9, samples 22
    late_start_status: 800 starts, 2000 reads, 1698 with BUSY; ... faults, end bits 5, end bits in a copy 8, samples 14

Hand-off views
--------------

The hand-off stage wrote the views of the three layouts and checked them
against this run's sign-off reports. Each manifest names commit 02056db
with no local change. The 80 GBd check::

    mode   corner check   signoff_ps  handoff_ps  diff_ps endpoints
    func   SS     setup       65.278      65.278   -0.000     18456
    func   SS     hold        36.433      36.434    0.001     18433
    func   FF     hold        12.562      12.562    0.000     18433
    shift  FF     hold        12.562      12.562    0.000     18451
    hand-off timing check: passed (limit 1 ps)
    abstract check: passed

The 72 GBd and compact checks gave differences of 0.000 ps in every mode
and corner.

Release bars
------------

``signoff run --release`` ran on the 80 GBd grade (15:31 to 17:48) and on
the compact derivative (15:59 to 18:11) beside ``make signoff`` in the same
clone, each with four threads and its out-of-memory score raised. Both gave
SIGNOFF PASS with 29 checks and the record check at 20 of 20. The 72 GBd
block passed the release bars in run 030, on a layout with the same
figures.

CI
--

CI (``.ci/run``, empty HOME) passed in another clean clone of commit
02056db after ``make signoff`` had ended (54 minutes, coverage 95.8% of
lines and 92.7% of branches, mutants passed).

Not run
-------

- ESTIMATE in a start after a run that got past pass 0 (tb/README.rst,
  Known weaknesses).
