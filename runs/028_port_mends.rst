Run 028: port mends, IR at SS and new layouts of release 1.6
=============================================================

Release 1.6 mends three faults seen at the ports of release 1.5 and lays
out every shipped level again on the mended sources: the 72 GBd block, the
80 GBd grade and the compact derivative. Sign-off now judges power and IR
drop at SS, and the project's reset check judges every output from the end
of its reset. All layouts were built in the working tree with four threads
(``make release72 release80 compact``), about four minutes each from RTL to
GDS.

Faults and mends
----------------

The mends are patches in ``eco/ports/`` on release 1.5's sources of each
grade. Each fault has a bench part, added by a bench patch to an existing
run because sign-off allows twelve runs. On release 1.5's RTL:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5
     - release 1.6
   * - ``+test=rows`` (stalled pass and abort)
     - BUSY still set 20.2 us after the accepted abort, with strobes on the
       other parity and with strobes stopped
     - BUSY clear 0.18 us after the abort; an abort in a pass that still
       gets strobes ends the run after that pass
   * - ``+test=ring`` (readback pending)
     - 112 reads showed the previous row with READ_TAG bit 7 set
     - every read shows bit 7 clear or the new row whole
   * - ``+test=core_reset +seed=11`` (trim port)
     - trim_update unknown or 1 at the first trim_clk edge, which loaded the
       trim registers' power-up contents (6 errors)
     - trim_update 0 at the first edge, codes 128 at the second

The abort drops the sequencer's pass request; the sweep stops a pass that
then gets no pair for 32 clk_acc cycles, drains it and ends it. The ring
node reads READ_TAG bit 7 as 0 from the status byte that accepts a readback
until the shadow carries that write's parity, and the sequencer masks the
bit in the cycle in which it takes the transfer. For the trim port a first
mend only gated trim_clk off while rst_sol was asserted. It failed the port
monitor's rule that the trim outputs change only at a trim_clk edge (the
registers still took their reset at the first clk_sol edge after rst_word,
where trim_clk was now gated), and the four-state check still saw the trim
outputs unknown for 7 clk_word cycles after rst_n rose. The shipped mend
also lets clk_sol pass every clk_word pulse once rst_sol is asserted, so the
trim registers are reset before rst_n rises.

Review
------

A review of the three patches, worked from the specification and the
patches alone with simulations of its own, found four faults (C38 to C41 in
the design review). The medium one: with clk_sol at the word rate during
the reset, the ring node's core side took its reset 3 clk_word cycles after
core_ready fell instead of 12, and with the core_ready synchronizer a cycle
late a write accepted just before the reset was lost without WRITE_LOST
(40 of 40 attempts at 10 ns ring_clk). The core side now holds while
rst_word lasts, and the fast edges end the cycle before rst_word does: 0 of
40 after the fix. READ_TAG bit 7 also read 0 during a core reset after a
finished readback; the pending rule now applies only while the node is
settled with the core ready. Two statements of the documents were corrected.

Layout
------

Three faults showed on the way and were fixed in the flow:

- With the trim clock gate in the path and no delay buffer after it, the
  compact layout missed shift hold on trim_clk by 8.3 ps (flow timer). One
  BUFx2 after the gate closes it, against two before the gate existed.
- The 80 GBd layout missed hold at sign-off by 1.3 ps on tap_data[11] in
  shift mode at FF, where the flow's timer gave +2.8 ps. Sign-off times the
  input ports' launch at the mean register arrival with the early derate
  (207.1 ps against the flow's 211.2 ps for the same path). A change of the
  ports' driver model in the constraints moved nothing and was taken back.
  Shift hold on the global routes is now repaired with 15 ps of margin
  instead of 10.
- Spare clusters on the grid and over the control logic left registers
  beside the macros 20.4 um (80 GBd) and 25.8 um (compact) from a cluster,
  over the 20 um reach. The spare stage now adds a cluster beside every
  register farther than 17 um from all points, before and after the second
  placement, and stops if one is left beyond 20 um.

Sign-off's slack check on the layouts before the last RTL change, with the
15 ps margin::

    PASS  slack  36 of 36 items passed   fulnek_txcal_80g      setup 69.6 ps, hold 12.1 ps
    PASS  slack  36 of 36 items passed   fulnek_txcal_compact  setup 99.9 ps, hold 4.6 ps (shift, TT)

Results
-------

Sign-off with ``--record`` on the layout, logic, deck, timing and project
checks of the three layouts, in the working tree (the bench figures keep
their rows, since the mends leave the workload as it was)::

    fulnek_txcal          setup 120.5 ps, hold 11.7 ps, 60.65 mW, IR 1.92% / 2.43%
    fulnek_txcal_80g      setup  81.2 ps, hold 10.7 ps, 67.21 mW, IR 2.13% / 2.67%
    fulnek_txcal_compact  setup 129.6 ps, hold 11.6 ps, 60.60 mW, IR 1.85% / 2.38%

Every check of those groups passed. The goals that need the bench's figures
could not be judged without the bench, and the design check failed on 15
bench runs, which led to the bench parts' move into existing runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 72 GBd, release 1.4 (run 026)
     - 72 GBd, release 1.6
     - 80 GBd, release 1.4 (run 026)
     - 80 GBd, release 1.6
     - compact, release 1.5 (run 027)
     - compact, release 1.6
   * - setup slack (SS)
     - 109.5 ps
     - 120.5 ps
     - 77.7 ps
     - 81.2 ps
     - 56.0 ps
     - 129.6 ps
   * - hold slack (worst corner)
     - 8.6 ps
     - 11.7 ps
     - 9.0 ps
     - 10.7 ps
     - 4.3 ps
     - 11.6 ps
   * - IR drop VDD, VSS
     - 1.56%, 2.24% (TT)
     - 1.92%, 2.43% (SS)
     - 1.73%, 2.37% (TT)
     - 2.13%, 2.67% (SS)
     - 1.51%, 2.10% (TT)
     - 1.85%, 2.38% (SS)
   * - insertion clk_word, clk_acc, clk_sol
     - 306.4, 308.8, 305.0 ps
     - 297.9, 301.0, 297.4 ps
     - 288.5, 306.0, 302.5 ps
     - 292.3, 309.7, 302.9 ps
     - 305.6, 306.8, 304.7 ps
     - 299.4, 306.9, 307.1 ps
   * - skew clk_word, clk_acc, clk_sol
     - 22.0, 37.5, 35.3 ps
     - 16.9, 38.5, 35.6 ps
     - 20.9, 38.1, 39.7 ps
     - 19.6, 39.0, 34.7 ps
     - 13.5, 17.1, 16.3 ps
     - 19.3, 33.8, 37.2 ps
   * - spare cells
     - none
     - none
     - 864
     - 1,212
     - 852
     - 1,140

The project's checks passed on all three layouts: insertion and skew, the
crossing report (worst pair 25.1, 19.6 and 22.5 ps), SLVT share (0.5, 1.0
and 1.1%), scan shift through all 16 chains, the four-state reset check
(4,096 cycles, 1,025 trim_clk edges, no unknown bit) and the floorplan
checks with their fault sets. eqcheck proves every unit and the top of each
level's netlist equal to its patched RTL, and each routed netlist equal to
its synthesized one. All 12 bench runs pass on the RTL of both grades, and
on the compact derivative's routed netlist.

A clean clone of commit 7df60ee ran ``make signoff``. It rebuilt the three
layouts with DEF files byte for byte equal to the working tree's, and its
bench runs, late synchronizer runs and their self-tests, project checks and
the derivative's netlist bench runs passed. Its two model-check parts
stopped at once: both made release 1.1's patched copy at the same time, and
one removed the other's files. Commit 0be44b7 makes every patched copy
before the parts start. In the working tree the 80 GBd model check then
passed (reset race and ring reset tasks, every expected failure found, the
shipped node's tasks passing); the 72 GBd one was still running. The clean
clone's three sign-off runs were still running when this record was
written. CI (``.ci/run``, empty HOME) passed in a clean clone of the same
commit in 171 minutes, beside the sign-off runs, against 17 minutes alone
for release 1.5 (coverage 95.8% of lines and 92.7% of branches, mutants 27
of 30 and 19 of 20; the new survivor is in tb/README.rst, Mutants).

Not run: the release bars (``signoff run --release``), ``make signoff`` in
one command with the race fixed, and the hand-off views of release 1.6.

