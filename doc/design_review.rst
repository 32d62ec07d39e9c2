Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round on the plan and the requirements added C1 to C4. The
closure work after the first passing sign-off run (run 008) added C5 to C10,
from the mutants that the bench left alive and from the hold buffers of that
layout. C11 to C13 came after release 1.0, from a bench run that failed on
one simulator and from a model check of the ring node's handshakes (run 015).
C14 came from working the specification's bounds through at the 80 GBd
grade's 800 ps word clock (specification, Speed grades), and C15 and C16 from
that grade's first layout (run 017). C17 to C25 came from a review of
release 1.3's two changes to that grade, the spare cells and the ring node's
settle rule, worked from the specification and the changes alone, and from
the model check of ring resets at any time (runs 019 and 020). C26 to C31
came from a review of release 1.4's snapshot handshake change, worked from
the specification and the change alone, with a simulation of its own of the
node and the real reset sequence at both grades, every synchronizer on time
or a cycle late, and ring_clk from 10 ns to the slowest rate that the
specification allows (run 022). C32 to C37 came from a review of the
compact derivative's plan (Floorplan, Compact derivative), worked from the
specification and the plan alone; the plan's text was corrected where its
sums were wrong (channel and band areas, the pin pitch, the reason for the
starting utilization) (run 027). C38 to C41 came from a review of release
1.6's three port mends, worked from the specification and the patches alone,
with simulations of its own of aborts, readbacks and core resets in every
divider phase, with the core_ready synchronizer on time and a cycle late
(run 028). C42 to C45 came from a review of release 1.7's snapshot mend,
worked from the specification and the patch alone, with model checks of
the busy window and simulations of its own of starts and readbacks
(run 030). Each row gives the
failing case, its severity, the fix or the reason for none, and the bench run
(by its plusargs), monitor rule, model self-test, proof, check or run record
that covers it. A cell says so where a case is covered only in part.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In pass 1, row {1, o} holds phase 1 at lag 0, phase 0 at lag 1 and so
       on. A transform of the whole row sums all four DAC phases, so a delay
       of one phase moves every spectrum
     - high
     - the transform gathers phase q, lag l from row {(q + l) mod 4, o}
       (specification, Deconvolution)
     - ``+test=workload`` (all 64 spectrum rows against the model), model
       self-tests test_measured_bins and test_random_full_scale_bins (the
       transform against an FFT of each phase's gathered response)
   * - R2
     - a sampler firing 2 ps late gives the same banks as all four phases
       2 ps late; the normal matrix has rank 6 and the factorization meets a
       zero pivot
     - high
     - a fixed penalty pins the sum of the delay steps and of the gain steps
       to zero (numerics, Normal-equation build)
     - ``+test=common`` (codes within 1 of the workload's, mean codes within
       1 of 128, no PIVOT), model self-tests test_common_modes_are_null and
       test_common_sampler_errors
   * - R3
     - the sample is registered one cycle after its strobe, so entry L - 3
       pairs it with the next word; L = 19 addressed entry 16 of 16
     - high
     - select entry L - 2 of 18 entries (specification, Sampler contract and
       capture)
     - ``+test=latency`` (LATENCY 4 and 19, bank rows against the model and
       the pulse peak at lag 2), model self-test test_pass_matches_the_model
   * - R4
     - strobes fix only the divide-by-2 phase, so clk_sol may rise on either
       of two strobes and the DAC captures 1,778 ps after launch, not 3,556
     - medium
     - clk_sol is forwarded on trim_clk and the trim outputs are timed
       against it at the pin
     - sign-off sdc and slack checks with the trim outputs budgeted against
       trim_clk at its pin (run 013), port monitor rule that the trim codes and
       trim_update change only at a rising trim_clk edge
   * - R5
     - depth 2^0 with dwell 2^1 ends a pass after 32 samples with offsets 16
       to 31 never visited, and those rows keep the previous run's sums
     - high
     - dwell used is 2^min(DWELL, DEPTH), so a pass is whole sweeps
     - ``+test=rows`` (DEPTH 0 with DWELL 5, bank rows of offsets 16 to 31
       among those compared), port monitor rule on the fine offset sweep of
       ``ofs_code``
   * - R6
     - with two lanes both finish an entry in the same cycle, but the normal
       store has one write port and the build has no gap
     - low
     - result registers are written one per cycle during the next pass
     - ``+test=workload`` (every normal-store row that the build writes,
       against the model). Partly, because only the two-lane build of the
       RTL is simulated
   * - R7
     - with no strobe clk_sol stays in reset, a ring write's request waits,
       and the old request starts a run once strobes begin; a ring reset
       during a transfer tears the configuration
     - high
     - core-ready bit synchronized into ring_clk; writes refused while it is
       low; the ring reset clears only the handshake state
     - ``+test=both_resets`` (writes and starts before the first strobe),
       ``+test=core_reset`` (writes during a core reset), ``+test=ring_reset``
       (ring resets swept across a handshake and a run)
   * - R8
     - a two-bit up counter makes clk_sol rise when clk_acc falls, while the
       generated clocks declare both rising at 0
     - medium
     - gate dividers whose clk_sol pulse coincides with every second clk_acc
       pulse, declared with edges {1 2 5} and {1 2 9}
     - port monitor rules on trim_clk (rises with clk_word, falls at the next
       falling edge, four cycles apart, only at edges that sample a strobe).
       Partly, because clk_acc has no port and its edges {1 2 5} are not
       simulated
   * - R9
     - 252.6 + 6 rounds to 259, code 3 in 8 bits; 1.2 - 4 gives 253
     - medium
     - saturate to 0..255 with the SATURATED status
     - ``+test=saturate`` (codes reach 0 and 255 with SATURATED, no code
       beyond its step limit), model self-test test_table_of_the_numerics
   * - R10
     - a flop divider reading the strobe register puts the divided roots at
       about 335 ps, leaving 85 ps of the 420 ps cap for a 150 um tree
     - high
     - divide with clock gates right after the root mux, enables from leaf
       counter registers
     - ``make clock-report`` on the routed layout (clk_acc 308.8 ps and
       clk_sol 305.0 ps against 420 ps in run 013)
   * - R11
     - an iteration that measures and transforms took about 19,250 clk_sol
       cycles against 1,408 plus the solve
     - high
     - a run measures and transforms once, then iterates on the stored
       spectrum
     - every completed run of the bench (four passes on ``ofs_code`` at
       ITERATIONS 2 in ``+test=workload``, SOLVE_CYCLES 316 to 400), sign-off
       goals check on normal_build_lane_cycles, at most 3,000 (2,868 in run
       013)
   * - R12
     - the banks draw 24 mW in about 37 x 140 um; with one source point per
       bump the drop reads 4 to 6%
     - high
     - bumps modelled as pad footprints on the M9 straps, a pair over the
       bank cluster, fine M5 straps on the macro rails
     - placement IR analysis of ``make place-reports`` (run 002), sign-off
       ir check (1.56% VDD, 2.24% VSS in run 013)
   * - C1
     - a start accepted just before a core reset leaves its request high;
       the core takes it after reset and calibrates with default settings
     - high
     - the ring withdraws a pending request when its synchronized core-ready
       is low (WRITE_LOST); core_ready stays low at least 64 clk_word
       cycles; the core's acknowledge resets to 1, so it needs a low request
       before it takes a new one
     - ``+test=core_reset`` and ``+test=crossing`` (starts swept up to the
       reset, none runs after it), ``+test=both_resets`` (WRITE_LOST once).
       Partly, because the 64-cycle low time of core_ready is not measured
   * - C2
     - after a core reset the block's codes return to 128 while a DAC that
       loads on trim_update keeps the old ones
     - medium
     - the DAC loads only on trim_update; after the sol reset trim_update
       pulses once with the reset codes, before core-ready rises
     - every bench run (one trim_update before CORE_READY at each core
       reset, most in ``+test=core_reset``), port monitor rule that the
       first update after a core reset carries codes 128
   * - C3
     - codes read a byte at a time over the ring can mix old and new sets,
       and a byte read as it changes can be wrong
     - medium
     - a snapshot of every read-only register crosses by one handshake, and
       each read frame is answered from a copy frozen at its command byte
     - ``+test=crossing`` (STATUS to GAIN_CODE3 read back to back across a
       code update with ring_clk at 2 ns)
   * - C4
     - targets of 290 ps for clk_word and 340 ps for clk_sol, with 5% OCV,
       put crossing pairs 81.5 ps apart before any spread in either tree
     - medium
     - one arrival target of about 325 ps for all three trees (specification,
       Clock trees)
     - ``make clock-report`` and ``make crossing-report`` on the routed
       layout (worst pair skew 24.3 ps at SS in run 013)
   * - C5
     - READ_DATA while a bank readback is pending was left open by the
       register map, so a mutant that clears it at the request survived
     - low
     - READ_TAG bit 7 reads 0 and the three readback registers keep the
       previous row until the new one arrives, all three together
       (interface, Requests that meet)
     - ``+test=capture`` (reads two to seven cycles behind a request until
       one finds it pending), model self-test
       test_pending_keeps_the_previous_row
   * - C6
     - a bank readback written while a run is busy, or in the first cycle
       after the run ends, had no stated outcome, and a mutant of the bank
       readback data register that loads in every clk_acc cycle survived
     - low
     - refused with 0x02 (0x08 while the start is in transfer) and the
       readback registers kept, until the shadow shows BUSY clear. The first
       one taken after that returns the row as the run left it (interface,
       Requests that meet)
     - ``+test=capture`` (bank 3 row 37 written from the start of a run to
       its end). Partly, because no run tells the register mutant apart, so
       ``make proof-bank-readback`` proves that it changes nothing the
       sequencer takes
   * - C7
     - the scan capture state (scan_mode high, scan_en low, every register on
       scan_clk, clk_word and ring_clk stopped) was never simulated, so
       mutants of the ring clock select and of the normal store's read
       enable survived
     - medium
     - scan_clk replaces both roots, the divider runs from it, the memory
       enables are held off and a readback returns the row that the read
       port gave last (interface, Ports)
     - ``+test=capture`` on the RTL, and on the synthesized and final
       netlists in sign-off's gatesim check (run 013), model self-test
       test_capture_returns_the_last_row_read_back
   * - C8
     - a mutant of a normal-equation lane that hands off its sum in every
       cycle survived, and no case at the ports tells it apart
     - low
     - none, because the build reads a lane's result only in the cycle after
       result_ready, where the changed lane gives the same result
     - ``make proof-cmac-hand-off``, with ``make proof-point-stream`` for the
       point stream rules that it assumes
   * - C9
     - a mutant of a width bit in the solver's result shifter
       (u_solver.u_engine.u_result_shift) survived
     - low
     - none, because the width decides saturation only above 34 bits, and
       the changed bit only moves widths of 26 bits or less
     - ``make proof-round-shift``
   * - C10
     - with every register on scan_clk the ring tree arrived 48 ps (FF) to
       84 ps (SS) after the core trees, because scan_clk reaches the ring
       mux on the north edge late, and 2,438 hold buffers of run 008 served
       core-to-ring paths
     - medium
     - three delay cells at the word mux's scan input, which no functional
       clock passes (timing closure, Hold at FF)
     - run 012 (hold buffers by side from ``scripts/hold_buffer_paths.tcl``,
       4,938 before and 3,408 after) and run 013 (sign-off clocks check,
       worst skew 35.8 ps against 110.3 ps)
   * - C11
     - the port monitor kept its count of held divider cycles from one core
       reset to the next, so a single hold after a later reset counted as the
       second and ``+test=core_reset +seed=11`` failed on the project
       simulator, while Verilator drew other random values and passed
     - low (bench only)
     - the count is cleared in every clk_word cycle with ``rst_n`` low, and
       the bench's inputs and monitors no longer race at clock edges
       (testbench notes, Port monitors)
     - ``make sim`` (every run on the project simulator, in ``make signoff``
       and CI) and ``make bench-selftest``, which must fail on
       ``tests/cases/clock_reset_double_hold.v``
   * - C12
     - a snapshot loaded in the clk_sol cycle after the core took a start
       carried the start's transfer parity with BUSY still clear, so the node
       accepted a configuration, start or readback write during the run and
       the core took it. With RTL synchronizers it needs ring_clk under
       7.1 ns; a synchronizer that resolves a cycle late reaches it at
       10 ns
     - high
     - ECO of release 1.1: the snapshot's BUSY is ``busy | start_pulse``.
       From release 1.7 the core loads no snapshot while a start is at work
       (specification, Snapshot; C42)
     - ``+test=ring_races +ring_ns=2 +seed=15``, busy window part (42 of
       300 starts took a write on release 1.0, none on 1.1), and ``make
       proof-busy-window`` (no violation in 120 steps at any clock ratio
       from power-up on release 1.1's node and on release 1.7's node with
       its sequencer; fails on release 1.0 and on a sequencer that sets busy
       a cycle late). Partly: the check is bounded, and a ring reset that
       cuts a start can still let a write through on the 72 GBd grade and on
       the 80 GBd base (C17, closed at 80 GBd by release 1.3)
   * - C13
     - a start accepted by the node in the two ring_clk edges after a core
       reset began could reach the core's synchronizer just as the core left
       reset. The core saw the stale low, dropped its acknowledge and took
       the request that the node had already withdrawn, so the run started
       after the reset. It needs the shortest core reset and a ring_clk
       period over 10.67 ns (12 clk_word cycles)
     - medium
     - ECO of release 1.1: the acknowledge drops only while ``core_ready``
       is set (specification, Configuration)
     - ``+test=ring_races +ring_ns=2 +seed=15``, reset race part at 10.7 ns
       (3 of 444 attempts started a withdrawn run on release 1.0, none on
       1.1) and ``make proof-reset-race`` (bounded model check in clk_word
       cycles, fails on release 1.0 at cycle 193)
   * - C14
     - at 80 GBd the specified 10 ns ring_clk is 12.5 clk_word cycles, over
       the 12 that the race of C13 needs, so it is reached at nominal
       clocks. On release 1.0 with clk_word at 0.8 ns and ring_clk at 10 ns,
       a start judged 21.5 to 21.9 ns after ``rst_n`` fell, with a core reset
       of the minimum length in strobe phase 0, was withdrawn by the node and
       still ran after the reset
     - high (80 GBd)
     - none beyond the ECO of release 1.1, from which the grade is built. Its
       acknowledge rule needs core_ready low for more than three ring_clk
       periods, and 64 clk_word cycles are 51.2 ns (specification, Speed
       grades)
     - ``+test=reset_race +ring_ns=10 +seed=15`` at ``+period_ns=0.8``
       (32 of 448 attempts ran a withdrawn start on release 1.0, none on 1.1;
       the same run at 0.888889 ns passes on release 1.0), and ``make
       proof-reset-race-80g`` (ring_clk every 12 or 13 clk_word cycles, 9.6
       to 10.4 ns: release 1.0 fails at cycle 205, release 1.1 shows no
       violation in 280 cycles), both in ``make signoff-grade80`` as ``make
       g80-sim-race`` and the proof. Partly: the check is bounded, and the
       sign-off bench list has no run at 10 ns, since the ring races run takes
       its reset race part at 10.7 ns (passed on release 1.1 at 0.8 ns)
   * - C15
     - at 80 GBd the bank loop from read data through the 32-bit accumulate
       add into the same bank's write data must close in 1.6 ns. Synthesis
       builds the add as a ripple of some 30 full adders and majority cells
       (about 1.2 ns), which its own estimate passes with 5 ps to spare,
       while release 1.1's layout gives the loop about -22 ps at 1.6 ns. A
       derate or 200 ps of extra uncertainty on clk_acc in synthesis, or the
       upper word's increment and decrement written with ``+`` and ``-``,
       still gave a ripple
     - high (80 GBd)
     - the grade's ``grade80/accumulate_add.patch``: a 12-bit add and a
       choice of the upper 20 bits plus one, minus one or unchanged, with
       increment and decrement written as gates. Cycles and forwarding are
       unchanged
     - ``make g80-equiv-reference`` (every unit of the grade's netlist
       equal to release 1.1's RTL, the accumulator included), every bench
       run at 0.8 ns (``make g80-sim``), sign-off's slack check on the
       grade (run 017: 196.4 ps into the banks' write data at SS)
   * - C16
     - the shift-mode repair sessions on placement estimates read the
       scan_clk route from its branch at the word mux to the ring mux about
       a quarter slower than extraction (108 against 79 ps at FF, 175
       against 137 ps at SS), so they saw the ring tree about 30 ps late
       and buffered core-to-ring pairs that hold once routed
     - low (area and power)
     - release 1.2 scaled that route's repeaters, wires and the ring mux by
       0.75 in those sessions. Release 1.3 repairs no shift hold on
       placement estimates and repairs it at FF on the global routes, whose
       wires take the layers of the route (``shift_hold_on_routes``). The
       72 GBd flow is unchanged
     - ``scripts/hold_buffer_paths.tcl`` on the grade's layouts: 3,755 hold
       buffers unscaled, 3,468 scaled (run 017, core-to-ring 1,016 and
       817); on the base with spare cells 3,506 scaled and 3,471 repaired on
       global routes (core-to-ring 954 and 853, run 019)
   * - C17
     - at any ratio of ring_clk to clk_sol, a ring reset that cuts a start's
       transfer lets the core load one snapshot in the clk_sol cycle in which
       it takes the cut start, and the node can copy that snapshot twice
       after the reset. It settles on the old parity with BUSY clear and
       accepts a readback write during the run (model check, step 57: reset
       at the start's commit, spanning about 3.5 clk_sol edges)
     - high (80 GBd), medium (72 GBd)
     - the node settles on the third shadow copy, whose snapshot the core
       loads only after it has seen an acknowledge raised after the reset:
       80 GBd from release 1.3 (metal-only ECO), 72 GBd from release 1.4
       (new cells on release 1.1's layout)
     - ``make proof-ring-reset-80g``: task base fails at step 57, task eco
       shows no violation in 110 steps at any ratio with one late
       synchronizer. Partly: bounded. The ring reset race part of
       ``+test=ring_races`` (2 and 6 ns) passes on both base and ECO, because
       RTL simulation with regular clocks never reaches the race; it fails
       on a node that settles on the first copy (``make
       g80-eco-sim-selftest``)
   * - C18
     - with the third-copy rule alone and ring_clk four or more edges per
       clk_sol cycle, a frame that the node refuses after a ring reset still
       writes the holding registers while the core's synchronizer holds the
       cut request, and the core takes the refused frame's start bit with
       the cut frame's mask (model check, step 81)
     - medium (ring_clk under 0.8 ns)
     - the holding registers take no write until the node has settled. A
       frame refused there already reads 0x08, so nothing changes on the ring
     - ``make proof-ring-reset-80g``: task settle (third copy alone) fails at
       step 81 and passes with at most three ring_clk edges per clk_sol
       cycle (110 steps); task eco passes at any ratio
   * - C19
     - does a synchronizer that resolves a cycle late reach the ring reset
       race at the specified 10 ns ring_clk?
     - none found
     - none needed: with one late synchronizer of the five, ring resets of
       the minimum length at any time and ring_clk at 10 ns, neither the
       base nor the ECO fails within 164 half clk_sol steps (262 ns) at
       80 GBd and 150 steps (267 ns) at 72 GBd, while a node that settles on
       the first copy fails at steps 108 and 92, and release 1.0 fails at
       step 120 with the late synchronizer only
     - ``make proof-ring-reset-80g`` (tasks base_late, eco_late, wrong_late
       and frozen_late at both grades). Partly: bounded
   * - C20
     - with ring_clk at 2 ns and a reset of four ring_clk cycles, the node's
       first shadow copy after the reset can fall within 54 ps of the core
       loading the next snapshot, so that copy can be torn (23 of 3,000
       resets in a review simulation; none of 1,500 at 10 ns). The settle
       rule does not use the first copy, but a read in that window can
       return a mixed set
     - medium (ring_clk faster than specified)
     - none: at the specified 10 ns the minimum reset is 40 ns, which drains
       every synchronizer. Listed in the testbench notes (Known weaknesses)
     - not covered by a bench run or proof
   * - C21
     - a core reset of the minimum length at 10 ns, with a synchronizer that
       resolves late, can leave the snapshot handshake one phase behind, so
       that later copies land within a few nanoseconds of the core's loads
       (62 stale copies and one torn copy in 1,500 core resets in a review
       simulation, on both releases)
     - medium
     - release 1.4, both grades: the core raises no snapshot request before
       core_ready, and the node takes the request as low while it sees
       core_ready low, so it withdraws its acknowledge and copies nothing
       until the core's first request after the reset
     - ``make late-sim-72g late-sim-80g`` (core resets at random phases with
       late synchronizers; copies on an older request seen on release 1.3,
       none on 1.4), ``make late-sim-selftest``, ``make proof-ring-reset-72g proof-ring-reset-80g``: tasks order_13 and torn_13 fail on release 1.3 at both grades, tasks core_72g_* and core_80g_* (one for each synchronizer that may be late) pass to 320 clk_word steps (284 and 256 ns), and task reach shows that bound covers the node's recovery. Partly: bounded
   * - C22
     - the ECO script assumes that the decode of count 2 has exactly three
       loads and that every holding register's enable passes through one
       AND4; another decode or enable would leave the netlist unequal to the
       RTL in the now reachable count 3
     - medium
     - the script stops on any other structure, and equivalence proves the
       ECO's routed netlist equal to the patched RTL
     - ``make g80-eco-equiv`` (run 020), sign-off's equiv, rtl and gatesim
       checks on the ECO (the ring races run on the final netlist)
   * - C23
     - the control logic's clusters are placed from the first global
       placement, which is then discarded, so nothing holds the ring node
       and the sequencer over their finer grid
     - low
     - none needed: on the final layout every register of the ring node has
       8.6 clusters within 20 um on average (sequencer 5.3, code update 5.4,
       trim registers 4.8, the whole block 3.5), and the farthest is 14.0 um
       from its nearest
     - run 019 (measured on the base's final DEF)
   * - C24
     - spare flops are plain DFFs on no clock. An ECO that uses one must hang
       it on a clock leaf, which adds a sink and wire to a tree held to its
       skew and insertion caps, and it adds a register outside every scan
       chain
     - medium
     - none in release 1.3, which uses no spare flop. An ECO that does lists
       ``clock_tree`` under ``[frozen]`` except with the flop's name, and
       measures insertion and skew again. The compact derivative's spare flop
       is an SDFHx1 on no clock, so an ECO can splice it into a chain of its
       domain in metal. Clocking the spares from the start was tried there
       and dropped: it doubled the skew of clk_acc and clk_sol and failed
       sign-off's equivalence check (run 027)
     - not covered for the 80 GBd grade; the compact derivative's choice by
       run 027 (attempts a and b)
   * - C25
     - the specification and interface notes still said that the node
       settles on two snapshots, that the grade is built from release 1.1's
       RTL, and that the ring reset case stays open at both grades; the
       settle window after a ring reset grows by one snapshot round trip
     - low
     - specification (Ring reset, Speed grades) and interface notes
       (Resets) state the rule of each grade and the window (up to about
       270 ns at 10 ns ring_clk at 80 GBd, against 180 ns with two copies)
     - review simulation at 2, 10 and 20 ns ring_clk
   * - C26
     - in the first ring_clk cycles of a core reset the core clears the
       snapshot while its request is still in the node's synchronizer, and
       the node still sees core_ready high, so it copies zeros and a read
       returns them with CORE_READY set (release 1.3, both grades, with
       regular synchronizers too: a read whose command byte comes 16 ns
       before to 3 ns after ``rst_n`` falls)
     - medium
     - release 1.4: the snapshot registers hold through a core reset, so a
       copy in that window is the last snapshot before it, whole
     - ``make late-sim-72g late-sim-80g`` and ``late-sim-selftest`` (3 to 9
       all-zero reads in 400 resets on release 1.3, none on 1.4), tasks fresh_13_72g and fresh_13_80g of the same model check (fail on release 1.3)
   * - C27
     - a read whose command byte reaches the node before it has seen
       core_ready fall still shows CORE_READY 1, with the last snapshot
       before the reset (at 80 GBd and 17 ns ring_clk with the core_ready
       synchronizer late, 42 ns into a 57.6 ns reset), while the rule as
       first written said such a read never returns a shadow from before the
       reset
     - low
     - none in the RTL: it is the synchronizer's latency. The specification
       (Control ring) bounds the rule to reads after four ring_clk periods
       and tells the host to wait for CORE_READY 0 or that long after it
       resets the core
     - ``+test=late_core_reset`` allows the old state only in that window
       and checks it is whole
   * - C28
     - the settle window can exceed the stated 270 ns: a ring reset that cuts
       a configuration handshake with every synchronizer late makes the
       first copy not count (310 ns at 80 GBd, 320 ns at 72 GBd), and
       addressed read frames stretch every window (800 ns with back-to-back
       24-byte reads)
     - low
     - specification (Ring reset, Speed grades) gives three or four round
       trips, up to about 320 ns at 10 ns, longer while read frames hold the
       shadow
     - review simulation; the bench polls CORE_READY and waits on no fixed
       window
   * - C29
     - the first text of the rule claimed that the node drops its old
       acknowledge before core_ready returns, which its own figures do not
       give (59.6 against 51.2 ns at 80 GBd) and which fails at 17 ns ring_clk
     - low
     - none in the RTL: the core's first load also waits for its synchronized
       acknowledge to fall, so an old acknowledge only delays it. The
       specification (Snapshot) now gives that reason
     - review simulation (no fault in 18,890 core resets), tasks core_72g_* and core_80g_* (no acknowledge of an old request taken for a new one, to the bound)
   * - C30
     - without the node's gate of the snapshot request with core_ready, the
       review simulation found no fault in 32 runs at 10 ns, but at 17 ns a
       ring reset across a core reset let the node copy 2.2 ns after the
       core's first load. The model check fails the same mutant at 10 ns
       where core_ready rises 64 cycles after it fell (the specification's
       minimum), not with the unit's own sequence; it also bounds the rule
       to ring_clk under 19 clk_word periods (15.2 ns at 80 GBd), below the
       17 ns first written
     - low (the bench)
     - the gate stays. The specification (Snapshot) and integration notes
       give the bound. The late runs use the unit's sequence at 10 ns, so a
       mutant of the gate can survive them; listed in the testbench notes
       (Known weaknesses)
     - review simulation at 17 ns, task wrong_node_80g: the node without the gate fails the model check
   * - C31
     - core_ready, a clk_word register, now drives the load enable of all
       394 snapshot flops in clk_sol, a path of one clk_word period where the
       enable had a clk_sol period before
     - low
     - timed as every clk_word to clk_sol path. On the ECO layouts it leaves
       97 ps (72 GBd) and 171 ps (80 GBd) of setup at SS
     - sign-off's slack and the crossing report on both ECO layouts (runs
       023 and 024)
   * - C32
     - the plan put the equation lanes in the rows above and below the banks
       and around the stores. At the planned 70% placed utilization the rows
       average 75%, and one lane (about 1,900 um² with its share of repair)
       is larger than either band (1,540 and 1,439 um² of rows), so the
       regions named cannot hold the lanes
     - high
     - no unit is fenced. The placer spreads the units over every region
       at 71% to 79% of the rows, the lanes over the east half and the
       deconvolution and solver west and south of them; the plan now says
       so. CMAC_COUNT stays 2, as the derivative's function requires
     - run 027: per-region use of the final layout (Floorplan, Compact
       derivative), global route with 3 tracks of overflow on M6 over bank
       3, detailed route with no violation, setup and hold met
   * - C33
     - the floorplan check held the block's targets: 51% to 58% placed
       utilization, two columns of four banks, so the derivative would fail
       it, and a check that passed would not hold the derivative's plan
     - medium
     - the check takes the bank rows, column pairs, store arrangement, core
       height and utilization band from the derivative's settings and reads
       its limits file
     - ``make compact-check-floorplan`` (passes on run 027's placement,
       fails on both fault sets), CI
   * - C34
     - the plan gave bank 7 as the farthest macro, about 80 um from
       clk_word. Its pin edge is 90 to 124 um away, and the spectrum store's
       clk_acc write clock, now east of the banks, is about 145 um away
       against 61 um in the block
     - low
     - text corrected. The tree reaches the spectrum store's write clock at
       257.2 ps and bank 7 at 256.7 ps, against 249.1 ps at bank 0 (SS,
       early derate), and clk_acc's insertion is 306.8 ps of its 420 ps cap
     - run 027 (project clock report; capture latency at the macro pins)
   * - C35
     - the ring pins do not stand above the sequencer, and the ring ports'
       5 ns on each side use the whole ring_clk period. A hop to the next
       lane is 141 um or more, about 25 fF, against the 10 fF that
       ring_out is timed with
     - low
     - text corrected. The ring pins stay where the block's pin rule puts
       them, since the hop's length follows the lanes' pitch. The
       integration note gives the hop for lanes side by side and stacked,
       and asks for a buffer near ring_out, as for the block
     - integration notes (Compact derivative); the hop with its real load is
       not run (open, as for the block)
   * - C36
     - the spare grid is 19.6 x 19.1 um, not the 80 GBd grade's 17.5 x 20.0
       um, and half a pitch each way plus half a cluster is 20.65 um, over
       the 20 um reach; four grid points fall in the stores' halos
     - low
     - text corrected. The reach is measured on the placed cells, not taken
       from the grid (19.7 um), and every cluster moves to free rows
       outside the halos
     - ``make compact-check-floorplan`` and its spare fault set
   * - C37
     - spare flops clocked from the start put tied-off flops back into
       placement, which had stopped the 80 GBd grade's setup repair
     - low
     - with the flops clocked, placement and its repair completed (run 027,
       attempt a); the flops are no longer clocked (C24) and join after the
       tree, as in the 80 GBd grade
     - run 027
   * - C38
     - with clk_sol at the word rate during a core reset, the ring node's
       core side took its reset 3 clk_word cycles after core_ready fell,
       where it had taken 12. At 10 ns ring_clk with the core_ready
       synchronizer a cycle late, the node took the acknowledge for a
       write's transfer as the core's, so a write accepted with 0x01 just
       before the reset was lost without WRITE_LOST (40 of 40 attempts)
     - medium
     - the core side holds its state while rst_word lasts, and the fast
       clk_sol edges end the cycle before rst_word does, so the core side's
       reset and the first divided edge come as they did before
     - review simulation (0 of 40 lost silently after the fix); the ring
       reset model check runs the node with rst_word tied low, which its
       clocking makes equal
   * - C39
     - READ_TAG bit 7 read 0 during a core reset after a finished readback:
       the node forces its commit parity to 0 while it sees core_ready low,
       so the pending rule saw a parity that no longer matched, where the
       interface says a read then shows the last shadow
     - low
     - the pending rule applies only while the node is settled with the
       core ready
     - review simulation (READ_TAG 81 during the reset, as the shadow)
   * - C40
     - the interface said trim_clk is low from the start of a core reset;
       with rst_n falling 0 to 7 cycles after a trim_clk rise, one more
       rise can come up to 2.9 clk_word cycles after the fall (release 1.5
       too, and the port monitor allows 3)
     - low
     - text corrected (interface, Sampler and DAC and Resets)
     - port monitor rule on trim_clk rises during a core reset
   * - C41
     - the divider's text said every clk_sol edge is also a clk_acc edge and
       no pulse is short, which the fast clk_sol of a core reset breaks, and
       the generated clocks do not describe those edges
     - low
     - the specification (Divider) gives the exception and why no path needs
       timing there: every clk_sol register with a reset holds it, the ring
       node's core side holds, the store enables are reset registers, and
       the last fast edge comes two clk_word cycles or more before the first
       clk_acc edge
     - review simulation of the edges at the minimum reset; no timed check
   * - C42
     - release 1.7 drops ``busy | start_pulse``, which C12 names as its fix,
       and the busy window check ran only on release 1.1's node. A
       sequencer that sets busy a cycle late passes on release 1.7's node,
       so the check's must-fail case no longer shows that it holds there
     - medium
     - the busy window check runs release 1.7's node with its own
       sequencer, and must fail on that node without ``start_settling`` in
       its hold-off with a sequencer that sets busy a cycle late
     - ``make proof-busy-window`` (tasks release and release_wrong)
   * - C43
     - the age bound across a start read as 9 clk_sol periods (32 ns) for
       122 ns, and with a readback of a store row in the start's frame the
       first load with the new parity comes 10 clk_sol edges after the
       take, for which no bound was given
     - low
     - text corrected: 9 ring_clk and 9 clk_sol periods across a start
       (122 ns), 9 and 15 with a store readback in its frame (143 ns)
       (specification, Snapshot and Speed grades)
     - review simulation of starts with readbacks of every space
   * - C44
     - the new text said that every snapshot with the start's parity shows
       the start's effects, which later snapshots of the run do not (SAMPLES
       counts, DONE sets), and the interface row had no end
     - low
     - text corrected: no snapshot with the start's parity shows the state
       from before it (specification, Run sequence and Snapshot; interface,
       Requests that meet)
     - ``+test=late_start_status``
   * - C45
     - a readback of a row that does not exist sets READ_TAG with bit 7 at
       the next edge, so the text that the core waits until bit 7 is clear
       was false for it
     - low
     - text corrected (specification, Snapshot and Readback)
     - ``+test=ring``, readback part
