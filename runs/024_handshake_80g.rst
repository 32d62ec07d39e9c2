Run 024: the 80 GBd handshake ECO on spare cells
================================================

The 80 GBd grade takes the snapshot handshake of run 022 as a second
metal-only ECO, on release 1.3's ECO database
(``build/g80eco/layout/6_final.odb``), in ``flow/eco_handshake_spares.tcl``
(``make g80-handshake-layout``). Everything ran in the working tree.

The change
----------

Six spare gates of clusters 55, 58 and 34 over the ring node are wired; no
cell is added, removed, moved or resized, and the fill and taps stay
(flow/README.rst, Second metal-only ECO of the 80 GBd grade). The grade's
netlist differs from the 72 GBd one: its snapshot load net already runs on
M5 to four snapshot bits, so the script leaves that net alone and drives the
load gate's other input instead, and the hold tree's root takes the
cluster's tie in place of the reset. A design gate therefore now sits on a
spare cluster's tie net.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - net driven
     - farthest load
   * - spare_55_nor2_1
     - ~snap_req & ~rst_sol
     - eco_request_clear
     - 0.8 um
   * - spare_55_ao21_0 (B tied low)
     - that & core_ready
     - eco_request_ready
     - 2.1 um
   * - spare_55_oa21_0
     - (snap_req | core_ready) & ~ack
     - eco_request_next
     - 4.2 um
   * - spare_58_ao22_0 (B tied low)
     - snap_req_sync & core_ready_sync
     - eco_request_seen
     - 3.4 um
   * - spare_58_oa21_0 (A2 tied low)
     - settle bit 1 & core_ready_sync
     - eco_settle_next1
     - 4.5 um
   * - spare_34_nor2_0
     - core_ready_sync & settled
     - eco_ready_settled
     - 3.8 um

20 nets are routed again, the six new ones, nine of the node, core_ready's
hold buffer output, the first ECO's eco_not_settled3 and the three clusters'
tie nets, all on M1 to M4 and V1 to V3 (0 violations, 0 antenna
violations). A trial with the top routing layer at M4 left 1,691 violations
and stopped the script. core_ready is taken from hold buffer hold11031,
3.6 um from the load gate, not from its long net. After both ECOs ten of
the 792 spare gates and flops are in use and no flop; ``make
g80-spare-use`` gives the pool by kind and unit (doc/floorplan.rst, Spare
cells).

Equivalence and checks
----------------------

``make g80-handshake-equiv`` proved the patched RTL equal to its units
netlist and that netlist equal to the routed one (64 s); the same final job
on release 1.3's routed netlist gave no proof, as it must. ``make
g80-handshake-checks`` passed with the base's clock figures.

Sign-off
--------

``signoff run signoff/fulnek_txcal_80g_handshake.toml -j 4 --record``
(10,184 s, beside two other sign-off runs) passed every check but
equivalence, which timed out on the deconvolution's multipliers as in run
023::

    PASS  frozen       16 of 16 items passed, 198 s
    ERROR equiv        5 of 6 items passed, 5938 s
    SIGNOFF FAIL fulnek_txcal_80g_handshake (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8168.7 ... power_mw=68.104 period_ns=0.8 setup_slack_ns=0.07771 hold_slack_ns=0.009043

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 021)
     - this ECO
   * - setup slack (func, SS)
     - 77.7 ps
     - 77.7 ps; core_ready to snapshot 171.1 ps
   * - hold slack (FF)
     - 9.0 ps
     - 9.0 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (13 nets)
     - 0, 0, 0, 0 (20 nets)
   * - insertion clk_word, clk_acc, clk_sol
     - 288.5, 306.0, 302.5 ps
     - 288.5, 306.0, 302.5 ps
   * - skew clk_word, clk_acc, clk_sol
     - 20.9, 38.1, 39.7 ps
     - 20.9, 38.1, 39.7 ps
   * - worst crossing pair (router's extraction)
     - 16.5 ps
     - 16.5 ps
   * - power, IR drop VDD and VSS
     - 68.10 mW, 1.73%, 2.37%
     - 68.10 mW, 1.73%, 2.37%

What failed or was not checked
------------------------------

- Sign-off's equivalence check timed out on unchanged logic, as in run 023.
- The ECO uses no spare flop, so C24 is unchanged.
