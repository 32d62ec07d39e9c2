Run 015: the busy window, a core reset race and the ECO of release 1.1
=====================================================================

Release 1.0 left two functional weaknesses in the testbench notes: one bench
run that failed on the project simulator, and a window after a start in
which the ring node might take a write during a run. This run closed the
first in the bench, found the second and a related race real by model
checking, and fixed both by a functional ECO on release 1.0's routed
database.

Bench run on the project simulator
----------------------------------

``+test=core_reset +seed=11`` failed on the project simulator at 286.6 us::

    BENCH ERROR monitor: the divider held more than once after a reset (286633603)

A trace of the monitor's state in a throw-away copy of the bench showed the
cause in the monitor. Its count of held divider cycles was cleared only by a
trim_clk edge in the first cycles of a reset, and 48 of the run's 208 resets
had none, so a hold was carried into the next reset::

    TRACE word t=286606044 cyc=322392 rst_n=0 released=1 low=0 trim_clk=0 long=1
    TRACE rise t=286633603 cyc=322423 ... interval=5 long=1 first_strobe=322418

The design held exactly once after every reset. Verilator passed the same run
because its random draws put ring_clk's start phase at 4.75 ns instead of
8.56 ns, so the resets met the divider elsewhere; at the edges checked, both
simulators ran the monitor's two blocks in the same order. The count is now
cleared in every clk_word cycle with ``rst_n`` low. The same work removed the
bench's races at clock edges: a trim_clk rise waits until the clk_word block
has taken that edge, both resets are driven with nonblocking assignments (the
ring reset sweeps put 29 changes exactly on ring_clk edges), and the strobe
settings change just after a rising edge. ``tests/cases/clock_reset_double_hold.v``
holds twice after a reset, and ``make bench-selftest`` passes only when the
core reset run fails on it with the message above (8 such errors). All 11
runs pass on both simulators, and sign-off's coverage (95.7% lines, 92.6%
branches) and mutant counts (28 of 30, 19 of 20) did not change. ``make
sim`` takes 32 s on four threads and now runs in ``make signoff`` and CI.

Model checks of the ring node
-----------------------------

``proofs/busy_window.sv`` and ``proofs/reset_race.sv`` put the ring node,
both crossings and the sequencer together, with the sequencer's unit
handshakes free. Both check two properties (``proofs/ring_core.vh``): no
frame that writes a configuration or readback register, or a start, is
committed while the sequencer is busy or a start is on its way to it; and
the core never takes such a transfer then.

- ``busy_window.sv`` lets the inputs toggle both clocks at any step, so it
  covers every ratio and phase, with one reset of each kind at power-up.
- ``reset_race.sv`` counts in clk_word cycles: clk_sol every fourth, ring_clk
  every 11 or 12 (9.8 to 10.7 ns), and core and ring resets at any time with
  the reset sequence's own timing (request at least 8 cycles, rst_sol
  released 16 cycles after it at the earliest, core_ready 63).

On release 1.0 both fail. In ``busy_window`` a start's transfer is taken at
clk_sol edge T, its snapshot is loaded at T+1 with the new transfer parity
and BUSY clear, and a configuration write is committed while the sequencer
is busy (step 48). The bench run below shows the same. In ``reset_race`` a
start frame is committed at the second ring_clk edge after a core reset
began, while the node's synchronized core_ready still reads high. The node
withdraws it one edge later, but the core leaves reset with the request's
synchronizer still low, drops its acknowledge and takes the withdrawn start at
its next clk_sol edge; the node's transfer count is then one behind, and a
later configuration write is committed during that run (step 193)::

    failed assertion reset_race._witness_.check_assert_ring_core_vh_134 ... step 193

The trace needs the shortest core reset and a ring_clk period a few percent
long: a probe in the bench (below) found it only with ring_clk slower than 12
clk_word cycles (10.67 ns), with 1.3 ns to spare at 10.0 ns.

Both are fixed in ``control_ring``, by ``eco/busy_window_rtl.patch``:

- the snapshot's BUSY bit is ``busy | start_pulse``, so a snapshot that
  carries a start's parity always shows its run;
- the core's acknowledge drops only while ``core_ready`` is set, so no
  request raised around a core reset is taken after it.

With core resets only at power-up, ``reset_race`` found no violation on
release 1.0 in 314 clk_word cycles (stopped there, at 100 s a cycle), which
agrees with the bench below: at ring_clk near 10 ns the busy window is not
reached with RTL synchronizers.

With the patch, ``busy_window`` finds no violation in 120 steps and
``reset_race`` none in 260 clk_word cycles, while release 1.0 fails them at
steps 48 and 193 and a sequencer that sets busy a cycle late fails
``busy_window`` at step 60. These are bounded checks from power-up. abc pdr
ran up to 24 minutes on three forms of the model and closed none, and
k-induction fails without invariants of the handshakes, which we did not
write.

One more case came out of ``busy_window`` with ring resets at any time: with
ring_clk faster than two clk_sol periods (7.1 ns), a ring reset that cuts a
start's transfer can leave two stale values in the snapshot request's
synchronizer, so the node settles on two copies of one snapshot taken before
the core took the start, and a write is committed during that run. With at
least two clk_sol edges between ring_clk edges the same model finds nothing
in 120 steps. The specified ring_clk is 10 ns, so this is listed as a known
weakness and not fixed.

Bench runs of the ECO
---------------------

The busy window part of the new bench run sends 300 starts with ring_clk at
2 ns, each followed by write frames back to back. On release 1.0, 42 starts
had a write taken during the run, and the core's copies changed::

    BENCH ERROR busy_window: attempt 7: write taken while the run was busy, frame 3 (GAIN_STEP), statuses 08 08 01 08 08 08 08 02 02 02 02; ...
    BENCH ERROR busy_window: attempt 7: register 00000018 changed from 08 to 12 during the run (at 4019830)
    busy_window: 300 attempts, 42 with a write taken while busy; others by frames of 08 before 02: 83x2 118x3 53x4 4x5

With the patch none was taken. At ring_clk 10 ns the window cannot be reached
in RTL simulation: the start's transfer and every snapshot load are both set
off by ring_clk edges through synchronizers of the same length, so a snapshot
at T+1 needs ring_clk under 7.1 ns (300 starts each at 7, 6, 5 and 3 ns took
2, 8, 7 and 25 writes). In silicon a synchronizer that resolves a cycle late
reaches it at 10 ns as well.

The reset race part of the same run moves ring_clk to 10.7 ns and sweeps a
start's status byte across the beginning of a core reset of the minimum
length, in clk_word and 1/32 cycle steps, in both strobe phases. On release
1.0 three of 444 attempts started a withdrawn run, and the node then refused
writes::

    BENCH ERROR reset_race: attempt 52 (strobe phase 0): start judged at 70917.790 ns, 23.940 ns after rst_n fell at 70893.850 ns, status 01, WRITE_LOST seen, the next write refused with 08 11 times over 3000 ns, a run started after the reset (STATUS 41, RUNS 0)
    reset_race: 299 starts accepted (249 after rst_n fell), 269 withdrawn with WRITE_LOST, 144 refused with 04, 1 with 08; 3 attempts with a run or a refused write after the reset

With the patch none did. A probe at other ring_clk periods found the race at
10.68 ns (1 attempt), 11 ns (25) and 12 ns (165), and not at 10.66 ns.

Both parts form one run, ``+test=ring_races +ring_ns=2 +seed=15``, since
sign-off takes twelve runs at most. It is added to the ECO's bench by
``eco/busy_window_bench.patch``, because it fails on release 1.0, whose bench
stays as it is.

ECO on the routed database
--------------------------

``flow/eco_busy_window.tcl`` runs on release 1.0's ``5_4_route.odb`` and adds
three cells, each placed beside its load with every other cell locked::

    eco: snapshot bit loaded by u_ring._3772_ (AO32x1_ASAP7_75t_R), busy on A3 from net _0872_
    eco: core_ready taken from net net7293, acknowledge next state on net u_ring._2744_
    eco: eco_run_busy_nand placed at 75.708 38.880 um, 0.32 um from u_ring._3772_
    eco: eco_ack_hold_nor placed at 68.904 49.950 um, 0.49 um from u_ring.cfg_ack$_SDFFE_PP1P_
    eco: eco_ack_next_or placed at 69.120 49.950 um, 0.27 um from u_ring.cfg_ack$_SDFFE_PP1P_
    finish: 57619 cells with taps, 8204.3 um2

Nine nets lost their wires and were routed again, with no new router
violation. Against release 1.0's final DEF three cells were added, two
fillers gave way and no other cell moved. The worst slacks of the
flow's final reports stayed as they were (func SS setup 150.9 ps, func FF
hold 8.5 ps). On the new paths, at SS and FF on the router's SPEF:

.. list-table::
   :header-rows: 1

   * - through
     - setup SS (ps)
     - hold FF (ps)
   * - eco_run_busy_nand (busy, start_pulse to the snapshot)
     - 3,290.4
     - 63.1
   * - eco_ack_hold_nor (core_ready, cfg_ack to cfg_ack)
     - 526.1
     - 52.1
   * - eco_ack_next_or (to cfg_ack)
     - 464.0
     - 47.8

The patched RTL was synthesized again for the proofs: every unit and the top
are equivalent to it (41 s), and that netlist is equivalent to the ECO's
routed netlist (15 s). The same proof with release 1.0's RTL finds
control_ring not equal.
