Run 020: metal-only ECO of the ring reset race at 80 GBd
========================================================

A ring reset that cuts a start's transfer can let release 1.1's ring node
settle on two copies of a snapshot that the core loaded as it took the
start, and then accept a write during the run (design review, C17). This run
found the case and the fix by model check, reviewed both changes of release
1.3, made the fix on the spare cells of run 019's base in the metal layers
alone, and signed it off. Everything ran in the working tree.

Model check
-----------

``proofs/ring_reset.sv`` lets ring resets of the minimum length come at any
time (two after power-up) at any ratio of ring_clk to clk_sol, and
``proofs/ring_reset_late.sv`` holds the specified clocks in half clk_sol
steps, with any one of the five synchronizers able to resolve a cycle late
(``proofs/sync_2ff_late.v``). Both check that no configuration, start or
readback write is accepted or taken while a run is busy. The first fix,
settling on the third shadow copy, closed the base's trace but not a second
one: a frame that the node refuses after the reset still wrote the holding
registers, and the core took the cut request with the refused frame's start
bit. The holding registers now take no write until the node has settled.

``make proof-ring-reset-80g`` (abc bmc3 with z3, four threads, 12 tasks):

.. list-table::
   :header-rows: 1

   * - task
     - node
     - clocks
     - result
   * - base
     - the grade as built
     - any ratio
     - fails at step 57 (accepted write), as expected
   * - settle
     - third copy alone
     - any ratio
     - fails at step 81 (taken write), as expected
   * - settle_ratio
     - third copy alone
     - at most 3 ring_clk edges per clk_sol cycle, late synchronizer
     - no violation in 110 steps
   * - eco
     - release 1.3
     - any ratio, late synchronizer
     - no violation in 110 steps
   * - base_late, eco_late
     - grade as built, release 1.3
     - 10 ns and 3.2 ns (80 GBd), 10 ns and 3.56 ns (72 GBd), late
       synchronizer
     - no violation in 164 and 150 steps (262 and 267 ns)
   * - wrong_late
     - settles on the first copy
     - as above
     - fails at steps 108 and 92, as expected
   * - frozen_80g, frozen_late_80g
     - release 1.0
     - 80 GBd clocks, without and with the late synchronizer
     - no violation in 130 steps; fails at step 120

So a synchronizer that resolves a cycle late does not reach this race at the
specified 10 ns (design review, C19), while the same model reaches release
1.0's busy window and a node that settles early. All results are bounded.

Bench
-----

``grade80/eco/ring_reset_bench.patch`` adds a ring reset race part to
``+test=ring_races`` at 2 and 6 ns (testbench notes). It passes on the ECO
and also on the base: with regular clocks the base node never settled on a
stale copy, here or in a search of 10,000 to 20,000 cut starts per setting
from 0.5 to 7.7 ns with jitter. A bench run that fails on the base, as the
plan asked, could not be made. On a copy of the node that settles on the
first copy the part fails (``make g80-eco-sim-selftest``: 43 writes taken
during the run at 2 ns and 80 at 6 ns). All twelve runs pass at 0.8 ns on
the ECO (``make g80-eco-sim``).

Review
------

Both changes were reviewed from the specification and the changes alone, with
a simulation of the real ring node and clock and reset unit against ring and
core resets at every cycle of a transfer and synchronizers that resolve at
random. It found no write taken during a run and no hang with the third-copy
rule in about 54,000 cut transfers from 2 to 20 ns, against 13 writes and 21
hangs of the base at 2 ns. The holding write gate came after the review,
from the model check, and was not in that simulation. Its findings are rows C20 to C25 of the design
review; two of them stay open (C20 and C21, both also in release 1.2).

ECO
---

``flow/eco_ring_settle.tcl`` on ``build/g80/layout/6_final.odb``:

    eco: count 2 decoded by u_ring._3107_, increment on u_ring._1127_ and u_ring._1121_
    eco: holding write enable u_ring._1128_ from u_ring._3094_, 8 loads
    eco: spare_58_nor2_0 for u_ring.settle_copies\[0\]$_SDFFE_PP0P_, 3.6 um away
    eco: spare_58_inv_0 for u_ring.settle_copies\[0\]$_SDFFE_PP0P_, 4.2 um away
    eco: spare_58_ao21_0 for u_ring._3779_, 4.2 um away
    eco: spare_58_nor2_1 for u_ring._3094_, 0.9 um away
    eco: 13 nets rerouted: u_ring._0531_ u_ring._0532_ u_ring._0546_ u_ring._1092_ u_ring._1121_ u_ring._1141_ u_ring._1142_ u_ring._1782_ spare_58_tie_low eco_settled3 eco_not_settled3 eco_inc_gated eco_holding_write
    eco: 0 antenna violations after routing

.. list-table::
   :header-rows: 1

   * - spare
     - now drives
     - function
   * - spare_58_nor2_0
     - eco_settled3
     - NOR2 of the two count registers' QN: count is 3
   * - spare_58_inv_0
     - eco_not_settled3
     - its inverse
   * - spare_58_ao21_0
     - eco_inc_gated
     - increment gated off once settled (B tied low)
   * - spare_58_nor2_1
     - eco_holding_write
     - input D of the holding write enable's AND4, gated by count 3

Three tries set the ECO's wiring:

- Gating the holding write enable at its output moved its eight loads to a
  new net, and the rerouted nets reached M5 and M6. Gating one input of its
  AND4 keeps the enable's wires.
- An AO21 of another cluster for that gate put a load 6.8 um away on
  eco_settled3, which the router took to M5. A NOR2 of the inverted input in
  the counter's own cluster, 0.9 um from the AND4, keeps every net on M1 to
  M4.
- Detailed routing with M3 as the top layer stopped: it found no access to
  the register files' M4 pins. The touched nets' global routes are held to
  M2 and M3, and the detailed router routes them first and without timing
  on all signal layers. Three nets still took short M4 jogs.

Equivalence (``make g80-eco-equiv``) proved every unit of the ECO's
resynthesized netlist equal to the patched RTL, and the ECO's routed netlist
equal to that netlist.

Sign-off
--------

The ECO has its own configuration, ``signoff/fulnek_txcal_80g_eco.toml``,
with the grade's locked limits and a ``[frozen]`` table whose start is the
base's final DEF. Its first run listed the changed layers under
``layers``, which the frozen check reads as layers to hold, and failed on
them::

    fail layer/M1: 9 changes: eco_inc_gated (VIA12 new at 73.953 51.687), ...

The table now holds V4 to M9, and the frozen check passed::

    PASS  frozen       16 of 16 items passed, 122 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13

The first whole run then failed in sign-off's bench (Verilator), in the
both-resets run, which the project simulator had passed::

    FAIL  bench        16 of 17 items passed, 3906 s
            fail run/test=both_resets,seed=13: BENCH FAIL, after: BENCH ERROR both_resets: write taken 0 ring cycles after a core reset began: no WRITE_LOST (at 5046100)

A trace of the ring node showed no fault of the node: it settled on its
third copy 60 ns after the second, the run's first cut write came in that
window and got 0x08, the bench sent it again, and the core reset that the
run had timed against the first try met the second at another byte. The
ECO's bench patch now waits 20 ring cycles before those writes. The whole
sign-off then passed in a clean clone (run 021).
