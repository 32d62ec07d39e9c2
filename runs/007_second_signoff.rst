Run 007: second whole sign-off run
==================================

The fixes of run 006 went in (extra bench for the DEPTH 16 run, the reset
crossing entry, the better testbench, the outline fixed at RTL freeze and a
first repair of the scan_mode fanout), and the layout was rebuilt from the
frozen RTL. The run took 33.7 minutes on eight cores. 27 checks passed,
gatesim (20 of 20), mutants and crossings among them. Two failed:

::

    FAIL  electrical   slew/func/SS: 20 pins over; worst _1262_/A 0.406 ns (at most 0.32)
    FAIL  record       nothing fails under the pending row fulnek_txcal:record: remove the row

Cause and fix
-------------

The scan_mode net into the register file enables was still one INVx1 driving
19 loads some 110 um away. Two things kept repair from it:

- the parasitics estimator gives a net under case analysis no wire at all,
  so with scan_mode free but the estimate not renewed the net read 111 ps of
  slew and looked clean;
- setup repair, which ran after that first repair, shrinks cells on nets that
  carry no timing, and took back the two buffers.

The first repair session now runs after setup repair, frees scan_mode,
estimates the parasitics again, repairs slew and load with a 30% margin, and
keeps the repeaters of that tree from the later sessions. On a trial layout
the SS slew report then had no violation left. The record row is closed by
writing runs/signoff.csv from the next whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - setup slack, worst
     - 98.9 ps
     - 120.7 ps
   * - hold slack, worst
     - 8.4 ps
     - 8.3 ps
   * - pins over the slew limit at SS
     - 20 (440 ps)
     - 20 (406 ps)
   * - gate simulation
     - 16 of 20
     - 20 of 20
   * - mutants, all modules
     - 23 of 30
     - passed
