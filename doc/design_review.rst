Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round on the plan and the requirements added C1 to C4. Each
row gives the failing case, its severity, the fix now in the specification,
and the test or run that must show it closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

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
     - model check that dY_q/dd_q = -j w Y_q; bench compares every spectrum
       row with the model
   * - R2
     - a sampler firing 2 ps late gives the same banks as all four phases
       2 ps late; the normal matrix has rank 6 and the factorization meets a
       zero pivot
     - high
     - a fixed penalty pins the sum of the delay steps and of the gain steps
       to zero (numerics, Normal-equation build)
     - bench run with a common sampler offset and gain: mean codes unchanged,
       no PIVOT
   * - R3
     - the sample is registered one cycle after its strobe, so entry L - 3
       pairs it with the next word; L = 19 addressed entry 16 of 16
     - high
     - select entry L - 2 of 18 entries (specification, Sampler contract and
       capture)
     - bench runs at L = 4 and L = 19 with a known pulse
   * - R4
     - strobes fix only the divide-by-2 phase, so clk_sol may rise on either
       of two strobes and the DAC captures 1,778 ps after launch, not 3,556
     - medium
     - clk_sol is forwarded on trim_clk and the trim outputs are timed
       against it at the pin
     - sign-off port budget on trim_* against trim_clk; bench checks codes
       only at trim_clk edges
   * - R5
     - depth 2^0 with dwell 2^1 ends a pass after 32 samples with offsets 16
       to 31 never visited, and those rows keep the previous run's sums
     - high
     - dwell used is 2^min(DWELL, DEPTH), so a pass is whole sweeps
     - bench runs at DEPTH 0 with a larger DWELL, and at DEPTH 16
   * - R6
     - with two lanes both finish an entry in the same cycle, but the normal
       store has one write port and the build has no gap
     - low
     - result registers are written one per cycle during the next pass
     - bench compares normal-store rows with the model; model runs for 1, 2
       and 3 lanes
   * - R7
     - with no strobe clk_sol stays in reset, a ring write's request waits,
       and the old request starts a run once strobes begin; a ring reset
       during a transfer tears the configuration
     - high
     - core-ready bit synchronized into ring_clk; writes refused while it is
       low; the ring reset clears only the handshake state
     - bench: ring writes during a core reset and before the first strobe;
       ring reset in each cycle of a handshake
   * - R8
     - a two-bit up counter makes clk_sol rise when clk_acc falls, while the
       generated clocks declare both rising at 0
     - medium
     - gate dividers whose clk_sol pulse coincides with every second clk_acc
       pulse, declared with edges {1 2 5} and {1 2 9}
     - bench assertion on trim_clk's edges against clk_word and the strobe
   * - R9
     - 252.6 + 6 rounds to 259, code 3 in 8 bits; 1.2 - 4 gives 253
     - medium
     - saturate to 0..255 with the SATURATED status
     - bench runs that drive codes to both ends with steps of both signs
   * - R10
     - a flop divider reading the strobe register puts the divided roots at
       about 335 ps, leaving 85 ps of the 420 ps cap for a 150 um tree
     - high
     - divide with clock gates right after the root mux, enables from leaf
       counter registers
     - insertion delay and skew scripts on the routed layout
   * - R11
     - an iteration that measures and transforms took about 19,250 clk_sol
       cycles against 1,408 plus the solve
     - high
     - a run measures and transforms once, then iterates on the stored
       spectrum
     - the workload's FIGURE normal_build_cycles and its sign-off goal
   * - R12
     - the banks draw 24 mW in about 37 x 140 um; with one source point per
       bump the drop reads 4 to 6%
     - high
     - bumps modelled as pad footprints on the M9 straps, a pair over the
       bank cluster, fine M5 straps on the macro rails
     - IR analysis at placement, then sign-off's ir check
   * - C1
     - a start accepted just before a core reset leaves its request high;
       the core takes it after reset and calibrates with default settings
     - high
     - the ring withdraws a pending request when its synchronized core-ready
       is low (WRITE_LOST); core_ready stays low at least 64 clk_word
       cycles; the core's acknowledge resets to 1, so it needs a low request
       before it takes a new one
     - bench: a start just before a core reset never runs after it
   * - C2
     - after a core reset the block's codes return to 128 while a DAC that
       loads on trim_update keeps the old ones
     - medium
     - the DAC loads only on trim_update; after the sol reset trim_update
       pulses once with the reset codes, before core-ready rises
     - bench: one trim_update with codes 128 before CORE_READY after each
       core reset
   * - C3
     - codes read a byte at a time over the ring can mix old and new sets,
       and a byte read as it changes can be wrong
     - medium
     - a snapshot of every read-only register crosses by one handshake, and
       each read frame is answered from a copy frozen at its command byte
     - bench: multi-byte reads during a code update return one consistent
       set
   * - C4
     - targets of 290 ps for clk_word and 340 ps for clk_sol, with 5% OCV,
       put crossing pairs 81.5 ps apart before any spread in either tree
     - medium
     - one arrival target of about 325 ps for all three trees (specification,
       Clock trees)
     - skew scripts at every crossing register pair on the routed layout
