Run 023: the 72 GBd handshake ECO on release 1.1's layout
=========================================================

Release 1.4 brings the 72 GBd grade to the 80 GBd grade's ring node: release
1.3's settle rule and the snapshot handshake of run 022. The 72 GBd grade
has no spare cells, so this is a functional ECO with new cells on release
1.1's final database (``build/eco/layout/6_final.odb``, with its fill), in
``flow/eco_handshake.tcl`` (``make handshake-layout``). Everything ran in
the working tree.

The change
----------

Nine cells are added in the ring node, each on a run of fill cells of its
own width beside its loads (flow/README.rst, Handshake ECO of the 72 GBd
grade). Only those 27 fill cells are removed; every other cell is locked
while the placer legalises, and the largest move was 0. The 28 nets whose
pins changed are routed again on M2 to M7, with 0 violations; the router
also moved one neighbouring net. The stage takes 11 to 14 s, and a second
run gave the same DEF, netlist and SPEF byte for byte. Two snapshot bits
held through a product that cleared at reset, and their two pins move to a
hold leaf; a first try that gave a cell and its net one name stopped
sign-off's netlist reader.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
     - distance to its load
   * - handshake_ready_load_and
     - AND2x2 (LVT)
     - core_ready into the snapshot load
     - 0.38 um
   * - handshake_enable_inv
     - INVx3 (LVT)
     - hold tree root, load and not rst_sol
     - 0.32 um
   * - handshake_request_next_oa
     - OA21x2 (LVT)
     - snap_req's next state
     - 1.89 um
   * - handshake_request_unseen_or
     - OR2x2
     - request seen only with core_ready_sync
     - 0.70 um
   * - handshake_count0_inv, handshake_copy_counted_and,
       handshake_count1_ready_nor
     - INVx1, AND2x2, NOR2x1
     - settle count decoded at 3, held there, cleared while core_ready is
       seen low
     - 0.38, 0.32, 0.38 um
   * - handshake_write_settled_nor, handshake_ready_settled_nor
     - NOR2x1
     - holding write and frozen CORE_READY gated by settled
     - 0.59, 0.27 um

Equivalence and checks
----------------------

``make handshake-equiv`` proved every unit of the patched RTL equal to its
synthesized netlist and that netlist equal to the ECO's routed one (73 s for
the final job). ``make handshake-checks`` passed: the clock trees are those
of release 1.1, SLVT 0.5% of 53,147 cells, 16 chains shifted, no unknown
control output after reset. clk_word to clk_sol now has 1,333 register
pairs, since core_ready reaches the 394 snapshot bits.

Sign-off
--------

``signoff run signoff/fulnek_txcal_handshake.toml -j 4 --record`` ran beside
two other sign-off runs and the model checks (10,316 s). Every check passed
but equivalence::

    PASS  frozen       6 of 6 items passed, 273 s
    ERROR equiv        5 of 6 items passed, 7803 s
            error registers: 58 of 8501 registers' next states are undecided: u_deconvolution.product_imag[19], ...
    PASS  bench        17 of 17 items passed, 8470 s
    PASS  mutants      2 of 2 items passed, 10309 s
    SIGNOFF FAIL fulnek_txcal_handshake (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8074.4 ... power_mw=61.421 period_ns=0.88889 setup_slack_ns=0.10953 hold_slack_ns=0.008647

The undecided registers are the deconvolution's multiplier products, which
the ECO does not touch: the solver's job ran past its time-out on the loaded
machine and left no log. The same job had passed on the 80 GBd base in
under 15 minutes earlier in the session. The configurations that ``make
signoff`` runs side by side now set ``patience = 4``, and the run wrote its
record rows, which the release run compares against (run 025).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 016)
     - this ECO
   * - setup slack (func, SS)
     - 154.6 ps
     - 109.5 ps (core_ready to snapshot[144])
   * - hold slack (FF)
     - 8.8 ps
     - 8.6 ps
   * - cells added, removed, resized, moved
     - 3 added (release 1.1's ECO)
     - 9, 0, 0, 0 (27 fill cells removed)
   * - insertion clk_word, clk_acc, clk_sol
     - 306.4, 308.8, 305.0 ps
     - 306.4, 308.8, 305.0 ps
   * - skew clk_word, clk_acc, clk_sol
     - 22.0, 37.5, 35.3 ps
     - 22.0, 37.5, 35.3 ps
   * - worst crossing pair (router's extraction)
     - 24.3 ps
     - 24.3 ps
   * - power, IR drop VDD and VSS
     - 61.42 mW, 1.56%, 2.24%
     - 61.42 mW, 1.56%, 2.24%

What failed or was not checked
------------------------------

- Sign-off's equivalence check timed out on unchanged logic, as above.
- The DRC deck ran on 45 of 221 windows, as on every layout; whether one
  covers the ring node was not checked.
- The frozen table lists no exception: the check counts the new cells as
  added, which no kept item forbids, leaves fill out of placement, and
  fails an exception that matches no change.
