Run 026: release 1.4 signed off, equivalence closed by synthesis choices
=======================================================================

Run 025 left sign-off's equivalence check of both release layouts
undecided, as 'tool:' rows in signoff/pending. This run finds the cause in
the ECO syntheses, closes it, and signs off both release layouts from a
clean clone.

Cause
-----

The 72 GBd release layout descends from the frozen design's synthesis
(``build/syn``), the 80 GBd one from the base's (``build/g80/syn``). Each
ECO synthesizes its patched RTL again as sign-off's reference netlist
(``files.synth``). The patches touch only the ring node, but a changed text
draws the cells anew in every unit: in the ECO netlists of run 023 the
deconvolution had 4,786 cells against 4,938 in the frozen design's, and 501
full adders against 567. The check then compared two different multiplier
structures, and the product bits stayed undecided.

Fix
---

Synthesis now reports its operator choices in every run (``choices.txt``),
and an ECO synthesis can follow the choices of an earlier run
(``SYN_LIKE``; tools/README.rst, Synthesis). Commits b7a8567 and 64008f7.

- The frozen design's synthesis with the report added wrote the same
  netlist, byte for byte. The 80 GBd base's units are unchanged too, and no
  layout stage ran again.
- The 72 GBd ECO synthesis follows the frozen design's choices (109 of 111
  operators), the 80 GBd one the base's (110 of 111). Lines in
  tools/logs/equiv_like_026.txt.
- ``make handshake-equiv`` and ``make g80-handshake-equiv`` prove every unit
  of the new netlists equal to the patched RTL and the routed netlists equal
  to them (1.4 and 1.7 min).
- ``signoff run ... --only equiv`` passed on both release layouts::

    PASS  equiv        6 of 6 items passed, 62 s
            note: nothing fails under the pending row fulnek_txcal_handshake:equiv in signoff 1.6d: remove the row if its fault is mended
    PASS  equiv        6 of 6 items passed, 75 s
            note: nothing fails under the pending row fulnek_txcal_80g_handshake:equiv in signoff 1.6d: remove the row if its fault is mended

  The two rows were removed; signoff/pending is empty.

Clean clone: make signoff
-------------------------

A clone of commit 64008f7 with an empty build folder ran ``make signoff``
(04:44 to 08:09, 205 minutes, exit 0) beside the working tree's record and
release runs. Both chains were rebuilt from source in 6 minutes; then the
three sign-off runs, bench runs, project checks, late synchronizer runs and
model checks ran side by side::

    PASS signoff-build-72g
    PASS signoff-build-80g
    PASS signoff-handshake-release
    PASS signoff-80g
    PASS signoff-80g-handshake-release
    PASS checks-72g
    PASS checks-80g
    PASS proofs-72g
    PASS proofs-80g

    SIGNOFF PASS fulnek_txcal_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_80g_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run's record check passed (20 of 20 against the rows of runs
023 and 024). The 72 GBd model check took 73 minutes and the 80 GBd one 50
minutes under this load.

.. list-table:: Figures of the clean clone's release runs
   :header-rows: 1

   * - figure
     - 72 GBd release layout
     - 80 GBd release layout
   * - setup, hold worst slack
     - 109.5 ps, 8.6 ps (FF)
     - 77.7 ps, 9.0 ps (FF)
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 9, 0, 0, 0; 29
     - 0, 0, 0, 0; 20
   * - power (workload, TT)
     - 61.42 mW
     - 68.10 mW
   * - coverage, lines and branches
     - 95.7%, 92.6%
     - 97.7%, 95.9%
   * - synthesized cells (reference netlist)
     - 45,805
     - 46,626

The ECO script at 72 GBd counts 28 nets routed again (run 023): the nine
new nets and 19 whose connections changed. Sign-off's frozen check counts
29. A comparison of the NETS sections of its start and final DEF copies
shows the 29th: u_ring._1280_, whose connections did not change, and whose
M1 access to u_ring._3280_ moved by one track (y 50.301 to 50.373 um) with a
short M3 jog beside the new wiring; the detailed router moved it while
routing its neighbours.

Record runs
-----------

In the working tree, ``signoff run signoff/fulnek_txcal_handshake.toml -j 3
--record`` gave SIGNOFF PASS (29 passed; record not applicable in a
recording run; 198 minutes). Of its rows only synth_cells changed (45,615 to
45,805). ``signoff run signoff/fulnek_txcal_80g_handshake.toml -j 3
--record`` gave SIGNOFF PASS (29 passed, 187 minutes); only synth_cells
changed (46,109 to 46,626)::

    SIGNOFF PASS fulnek_txcal_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fulnek_txcal_80g_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Failed tries:

- ``--release --record`` in one run is refused (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own``), so the record and release runs are separate.
- The first 80 GBd record run was stopped five minutes in by a memory
  watch of this session, with seven sign-off runs and the clean clone's
  simulator builds on the machine (1.7 GB left); it was started again at
  05:21 and is the run above.

Release bars
------------

Both release runs (``signoff run ... --release``, -j 3, the command that
``make signoff-release`` runs) were started in the working tree at 07:35 and
08:07, after or while the record rows of both layouts were written. The
72 GBd release layout passed the release bars (154 minutes)::

    PASS  equiv        6 of 6 items passed, 1010 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 80 GBd release layout passed them too (150 minutes)::

    PASS  frozen       16 of 16 items passed, 196 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fulnek_txcal_80g_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` with an empty HOME passed in a clean clone of commit 2824975
(exit 0, 22 minutes, at lower priority beside the record and release
runs)::

    PASS +test=ring_races +ring_ns=2 +seed=15
    BENCH PASS
    ring_reset_race: 64 starts cut before their status, 1023 accepted and run, 1 accepted and lost, 0 refused with 08; 0 attempts with a write accepted or taken during the run (position:count)

Not run
-------

- The hand-off views were not written again: the layouts are those of runs
  023 and 024, whose hand-off checks passed.
