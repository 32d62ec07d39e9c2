Run 030: snapshot across a start, release 1.7 and its hand-off views
====================================================================

Release 1.6 can show a start's BUSY together with the previous run's DONE,
PIVOT, SATURATED or ABORTED. With ring_clk at 10 ns and a share of the
changes at the ring node's synchronizers resolving one edge late, which the
specification's resolution time allows, a start after an aborted run can
read STATUS 0x61 (CORE_READY, ABORTED and BUSY) in the first 100 ns after
its status byte, at both grades. With every synchronizer on time no read
shows it. A host that waits for BUSY and then for the end of the run takes
the previous run's end as this one's.

Cause and mend
--------------

The ring node's core side toggles the transfer parity and raises
start_pulse at the clk_sol edge at which it takes a transfer. The snapshot
took BUSY as ``busy | start_pulse``, but the four end bits came from the
sequencer's registers, which clear one edge later, and the estimates and
SAMPLES are set two edges after that (``est_clear``, ``run_start``). A
snapshot loaded in between carried the start's parity with the previous
run's end bits and SAMPLES, and the node took the transfer as finished and
answered reads from that copy. Of the other fields, only READ_TAG bit 7
changes later than the parity (one edge after a readback is taken), which
release 1.6 masked with ``rd_go``; the configuration copies change with the
parity, and an abort acts at a step boundary, as documented.

The mend (``eco/snapshot/start_snapshot_rtl.patch``, both grades) holds the
snapshot load off while ``start_pulse``, ``rd_go`` or the sequencer's new
``start_settling`` (``start_pending | est_clear``) is high. The first
snapshot with a start's parity is then loaded the edge after the estimates
are set, and it shows the whole start. The two masks of earlier releases
(BUSY and READ_TAG bit 7) are no longer needed and were removed. The shadow
age across a start grows from 9 ring_clk and 6 clk_sol periods to 9 and 9
(122 ns at 72 GBd), and to 9 and 15 (143 ns) when a store readback is
written in the start's frame.

Bench
-----

``+test=late_start_status`` (late synchronizer runs) starts a run after an
aborted one, reads STATUS back to back for 400 ns after the start's status
byte, and reads STATUS to SAMPLES in one frame after each start. A read with
BUSY must show the four end bits clear and SAMPLES no larger than the
strobes since the start. 400 repetitions (800 starts) at 30% late:

.. list-table::
   :header-rows: 1

   * - RTL
     - seed
     - STATUS reads with BUSY and an end bit
     - copies with BUSY and an end bit
     - copies with BUSY and the previous SAMPLES
   * - 72 GBd, release 1.6
     - 61, 62
     - 13, 12
     - 9, 9
     - 22, 20
   * - 80 GBd, release 1.6
     - 61, 62
     - 5, 11
     - 8, 6
     - 14, 13
   * - both grades, release 1.6, every synchronizer on time
     - 61
     - 0
     - 0
     - 0
   * - both grades, release 1.7
     - 61, 62
     - 0
     - 0
     - 0

The run cannot check ESTIMATE: every run in it aborts in pass 0, where the
estimates are still a delay of 0 and a gain of 1.0 (tb/README.rst, Known weaknesses).
Without ``rd_go`` in the hold-off, release 1.7's node fails the readback
part of ``+test=ring`` at 2 ns ring_clk (39 reads with the old row valid),
as release 1.6's did without its bit 7 mask.

Review
------

A review of the patch and the new text, worked from the specification and
the patch alone, found no RTL fault and four faults in the documents and
checks (C42 to C45). The medium one: the busy window model check ran only on
release 1.1's node, and a sequencer that sets busy a cycle late passes on
release 1.7's node, so nothing showed that the check bites there. The check
now runs release 1.7's node with its sequencer (no violation in 120 steps)
and must fail on that node without ``start_settling`` in the hold-off with
the late sequencer (fails at step 79). The age bound's wording, two
sentences that said more than the design does, and the READ_TAG text for a
row that does not exist were corrected.

Layouts
-------

Each shipped layout is a new run of the flow on the release sources (``make
release72 release80 compact``, about ten minutes for the three side by side
with four threads each).
The equivalence checker proves each synthesized netlist equal to its patched RTL and each
routed netlist equal to its synthesized one. The flow's own timing on the
extracted SPEF::

    72 GBd   func SS setup 112.0 ps, hold FF 12.6 ps (func), 11.8 ps (shift)
    80 GBd   func SS setup  64.3 ps, hold FF 12.3 ps
    compact  func SS setup  62.4 ps, hold FF 12.7 ps (func), 7.1 ps (shift)

Sign-off from a clean clone
---------------------------

A clone of commit 3d0c4ec with an empty build folder ran ``make signoff``
in one command (20:23 to 00:27, 244 minutes, exit 2). The layouts were
rebuilt in about ten minutes with the flow figures above, and each level's
netlists were proved equal to its patched RTL. The sign-off runs, the bench,
late synchronizer and project check parts, the derivative's netlist bench
runs and both model checks then ran side by side::

    PASS signoff-release72
    PASS signoff-release80
    FAIL signoff-compact
    PASS checks-72g
    PASS checks-80g
    PASS checks-compact
    PASS proofs-72g
    PASS proofs-80g

    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fulnek_txcal_compact (not signed off): 28 passed; failed: record; ...
    FAIL  record       18 of 20 items passed
            fail setup_slack_ns: 0.066343, recorded as 0.12962 (within 0.0178)
            fail wire_length_um: 3.0848e+05, recorded as 2.9838e+05 (within 5.97e+03)

The late start runs in the clone found no fault on release 1.7 (seeds 61
and 62, 800 starts each at both grades), and their self-test failed on
release 1.6 as it must (13 STATUS reads with an end bit, 9 copies and 22
SAMPLES faults at 72 GBd, seed 61). The hand-off parts did not start, since
the sign-off stage failed.

The record check failed because ``runs/signoff.csv`` still held the
figures of release 1.6's derivative. The derivative's new layout has 63 ps
less setup slack at SS, on the same kind of path (a bank's
read-add-write), and 3.4% more wire; both grades
stayed within their records. Every other check of the derivative passed,
with setup and hold met at every corner. A run with ``--record`` on the
derivative's layout, logic, deck and timing checks in the same clone
(35 minutes) renewed its rows, and a second run of the same checks without
``--record`` then passed (``PASS  record  14 of 14 items passed``). Its
design, bench, coverage, mutant, gate simulation, RTL and goal checks passed
in the clean clone's run. ``make signoff`` has not been run again with the renewed rows.

Hand-off views
--------------

``make signoff`` stopped before its hand-off stage, so ``make
release72-handoff release80-handoff compact-handoff`` ran by hand in the
same clone, side by side. The derivative's check read the sign-off report
of its failed run, whose timing is that of the same layout. All three wrote
their manifests, which a failed check withholds. The views' timing on the
hand-off SPEF equals sign-off's to 0.001 ps at every mode and corner (limit
1 ps), the abstract check passed, and the crossing reports give 20.3, 28.2
and 18.2 ps as the worst pair skew on sign-off's extraction. The 72 GBd
check::

    mode   corner check   signoff_ps  handoff_ps  diff_ps endpoints
    func   SS     setup      118.857     118.857    0.000     18458
    func   FF     hold        12.280      12.280   -0.000     18435
    shift  FF     hold        12.280      12.280   -0.000     18453
    hand-off timing check: passed (limit 1 ps)
    abstract check: passed

Figures
-------

Release 1.6 (run 028, sign-off with ``--record`` in the working tree)
against release 1.7 (run 030, the clean clone's sign-off and project
checks):

.. list-table::
   :header-rows: 1

   * - figure
     - 72 GBd, 1.6 / 1.7
     - 80 GBd, 1.6 / 1.7
     - compact, 1.6 / 1.7
   * - setup slack, SS (ps)
     - 120.5 / 118.9
     - 81.2 / 65.3
     - 129.6 / 66.3
   * - hold slack, FF (ps)
     - 11.7 / 12.3
     - 10.7 / 12.6
     - 11.6 / 10.6
   * - insertion clk_word, clk_acc, clk_sol (ps)
     - 297.9, 301.0, 297.4 / 299.4, 302.4, 298.1
     - 292.3, 309.7, 302.9 / 301.3, 311.5, 300.4
     - 299.4, 306.9, 307.1 / 305.5, 313.9, 305.6
   * - skew clk_word, clk_acc, clk_sol (ps)
     - 16.9, 38.5, 35.6 / 23.7, 32.2, 30.4
     - 19.6, 39.0, 34.7 / 18.6, 41.4, 37.2
     - 19.3, 33.8, 37.2 / 18.6, 31.9, 26.1
   * - worst crossing pair skew (ps)
     - 25.1 / 22.3
     - 19.6 / 29.3
     - 22.5 / 16.1
   * - SLVT share
     - 0.5% / 0.7%
     - 1.0% / 1.2%
     - 1.1% / 0.5%
   * - IR drop VDD, VSS
     - 1.92%, 2.43% / 1.93%, 2.51%
     - 2.13%, 2.67% / 2.13%, 2.77%
     - 1.85%, 2.38% / 1.85%, 2.51%
   * - power, workload at SS (mW)
     - 60.65 / 60.60
     - 67.21 / 67.27
     - 60.60 / 60.70
   * - synthesized, placed cells
     - 45,777, 52,637 / 45,744, 52,961
     - 46,203, 54,059 / 46,165, 54,460
     - 45,777, 53,938 / 45,744, 54,708
   * - hold buffers
     - 3,104 / 3,376
     - 2,937 / 2,814
     - 3,603 / 3,850

The 80 GBd grade's worst setup path is a sampler input (smp_tag[0]) in both
releases. The VSS drop at 80 GBd now leaves the chip 0.23% of the supply.
Coverage is 95.8% of lines and 92.7% of branches at 72 GBd and 97.8% and
96.0% at 80 GBd; mutants 27 of 30 and 19 of 20 at both grades (the three
survivors as listed in the testbench notes, Mutants).

CI (``.ci/run``, empty HOME) passed in a clean clone of 3d0c4ec in 134
minutes, beside the sign-off runs.

Release bars
------------

``signoff run signoff/fulnek_txcal.toml -j 4 --release`` ran on the 72 GBd
layout in the same clone beside ``make signoff`` (21:41 to 00:57, its
out-of-memory score raised so that it would be the one stopped)::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At release 1.6 this run had been stopped by the out-of-memory killer. The
80 GBd grade and the derivative were not run with the release bars
at release 1.7.

Not run
-------

- ``make signoff`` in one command with the derivative's renewed record.
- The release bars of the 80 GBd grade and the compact derivative.
- ESTIMATE in a start after a run that got past pass 0, as above.
