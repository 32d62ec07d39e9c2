Run 022: the snapshot handshake around a core reset
===================================================

Release 1.3 left two faults of the ring node's snapshot handshake open at
both grades (design review, C21 and C26). A core reset cuts the handshake on
the core side only: the core cleared its snapshot and raised a new request
as soon as its reset ended, while the node could still be copying or
acknowledging the old one. This run made a synchronizer model that resolves
late, a bench run that shows both faults, the fix as one RTL patch for both
grades, its review and its model check. Everything ran in the working tree
on the RTL copies of ``make handshake-src`` and ``make g80-handshake-src``.

The fix
-------

``eco/handshake/snapshot_handshake_rtl.patch`` applies after release 1.3's
patches of each grade, so the 72 GBd copy also takes release 1.3's settle
rule and both grades run one ring node:

- the core loads a snapshot and raises its request only while core_ready is
  high, and its reset no longer clears the snapshot;
- the node takes the request as low while it sees core_ready low, so it
  copies nothing and drops its acknowledge;
- the settle count also clears while the node sees core_ready low, and
  STATUS shows CORE_READY only once the node has settled.

Every existing bench run passed on both copies before the layout work began
(``make handshake-sim``, ``make g80-handshake-sim``, 12 runs each).

Late synchronizers
------------------

``tb/late/sync_2ff.v`` resolves a share of the changes at the ring node's
five synchronizers one destination edge late. ``+test=late_core_reset``
(``tb/late/late_core_reset_bench.patch``) runs minimum core resets at random
phases of the snapshot handshake with a read in every ring_clk cycle around
them. Failed attempts in 400 resets, by kind:

.. list-table::
   :header-rows: 1

   * - RTL
     - late share, seed
     - all-zero shadow with CORE_READY
     - copies on an older request
   * - 72 GBd, release 1.3
     - 10%, 41 / 30%, 42 / 50%, 43 / 0%, 42
     - 6 / 8 / 4 / 8
     - 10 / 7 / 8 / 1
   * - 80 GBd, release 1.3
     - 10%, 41 / 30%, 42 / 50%, 43 / 0%, 42
     - 9 / 3 / 7 / 9
     - 12 / 13 / 13 / 0
   * - both grades, release 1.4
     - 10%, 30% and 50%
     - 0
     - 0

The all-zero shadow also shows with the RTL's own synchronizers (3 and 6 of
400 resets at 72 and 80 GBd), in reads whose command byte comes from 16 ns
before to 3 ns after ``rst_n`` falls; the locked bench never reads there.
The patched RTL passed 1,200 resets at each grade on the simulator and 400
at each in Verilator (``make late-verilator``, 625 s with four builds at C++
``-O0``).

The ring reset race part of ``+test=ring_races`` with late synchronizers
(30% and 50%, seeds 15 to 21, up to 100%) passed on every RTL, the 80 GBd
base included, so no bench run fails on that base: one late edge only brings
the acknowledge's fall and the cut request's last sample to one clk_sol
edge, where the snapshot still shows the start. The model check reaches it
only with irregular edges (C17, C19). This is a listed miss.

Review
------

The change was reviewed from the specification and the patch alone, with a
simulation of its own: 342 runs of 100 to 150 us with the project's reset
sequence, each of seven synchronizers on time or late, ring_clk from 10 ns to
17 ns (80 GBd) and 19 ns (72 GBd) and beyond. 18,890 core resets, 9,440 ring
resets and 242,291 reads gave no fault on the new node, while release 1.3's
nodes failed all 36 of their runs and four of five mutants of the change
failed. It found three faults of the text (C27 to C29) and two notes (C30,
C31). The specification and the interface notes were corrected before the
layouts were signed off.

Model check
-----------

``proofs/ring_core_reset.sv`` holds the ring node and its five synchronizers
in clk_word steps, with the clock and reset unit's divider, core resets of
the minimum length (one after power-up, at any time), two ring resets at any
time and one synchronizer that may resolve a cycle late, at exactly 10 ns
ring_clk from a free phase or in a band of 9.6 to 10.7 ns. Every snapshot
carries an epoch, so a cleared one matches none. Four properties: no copy
meets a load or clear of the snapshot (TORN), a read with CORE_READY returns
a snapshot of its own epoch (FRESH, which covers the all-zero shadow), no
acknowledge of an old request is taken for a new one (ORDER), and the node
sees every core reset (SEEN). ``make proof-ring-reset-72g`` and ``make
proof-ring-reset-80g`` (abc bmc3 with z3, four threads) run the new tasks
beside the ring reset tasks of run 020, which the release 1.4 node passes too.

.. list-table::
   :header-rows: 1

   * - task
     - node
     - result (80 GBd; 72 GBd)
   * - core_<grade>_<synchronizer>
     - release 1.4, one task for each synchronizer that may be late
     - no violation in 320 steps (256 ns; 284 ns at 72 GBd), 450 to 832 s
       each (980 to 1,830 s); task reach fails, as it must, at the first read
       with CORE_READY after the recovery (step 285; 278), inside the bound
   * - core_band
     - release 1.4
     - no violation in 180 steps
   * - core_13
     - release 1.3
     - fails at step 51 (46), TORN at power-up
   * - torn_13, fresh_13, order_13
     - release 1.3, one property each
     - fail at steps 160, 173, 169 (153, 164, 164): a copy 2.4 ns after the
       clear, zeros read with CORE_READY set, and an old acknowledge taken
       for the new request with the request synchronizer late
   * - wrong_core, wrong_node, wrong_ready (80 GBd)
     - release 1.4 without one of its rules
     - fail ORDER at 102, ORDER at 147, FRESH at 188

With the committed files, ``make proof-ring-reset-80g`` (25 tasks) took 1,948 s and ``make proof-ring-reset-72g`` (15 tasks) 3,305 s on the loaded machine, every task ending as expected; release 1.3's existing eco_late_72g task alone takes 2,643 s, so the 72 GBd target stays over 40 minutes. A node that does not
clear its settle count on a core reset was not caught within the bound and
is left out. From the same model, the rule holds for ring_clk under 19
clk_word periods where core_ready may rise 64 cycles after it fell (15.2 ns
at 80 GBd), and under 24 with the unit's own sequence; the specification
first gave 17 ns and was corrected (C30). All results are bounded, one core
reset after power-up, one late synchronizer at a time.

What failed or was not run
--------------------------

- No bench run fails on the 80 GBd base's ring reset race, with or without
  late synchronizers.
- The late runs are at 10 ns ring_clk only, where the node's gate of the
  request is not needed (C30).
- The late model resolves a change at most one edge late, and the reset
  synchronizers keep the RTL's timing.
