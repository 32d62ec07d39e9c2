Runs
====

Each run that decided something has a record of its own in this folder. The
table keeps the figures of every run. Synthesis figures are by the synthesis
timing report (ideal clocks, no repair), and areas include the ten register
files (2,660.2 um²). For routed runs, WNS and TNS are the worst setup figures
over func and shift at SS and FF on the extracted SPEF, and the hold column
gives the worst mode and corner. Figures that rest on the register files'
typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - 001a, CMAC_COUNT = 1
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 8,974.0
     - 001_trial_synthesis
   * - 001b, CMAC_COUNT = 2
     - synthesis
     - -138.8
     - -3,227.8
     - not run
     - not run
     - not run
     - 9,473.3
     - 001_trial_synthesis
   * - 001c, CMAC_COUNT = 3
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 9,946.6
     - 001_trial_synthesis
   * - 002, early constraint check
     - placement (constraints only)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not measured
     - 002_early_constraints
   * - 003a, stock clock tree
     - clock tree
     - -159.1 (placement estimate)
     - not kept
     - -122.1 (placement estimate)
     - not run
     - not run
     - not measured
     - 003_clock_trees_and_route
   * - 003b, split clock root
     - detailed route
     - 62.2 (global route)
     - 0
     - 19.6 (global route)
     - 0
     - 1,308
     - not measured
     - 003_clock_trees_and_route
   * - 003c, east bank pin edge blocked
     - GDS
     - 127.9
     - 0
     - -120.0 (shift, SS)
     - 0
     - 0
     - 10,770.7
     - 003_clock_trees_and_route
   * - 003d, shift hold repair, macro clock buffers
     - GDS
     - 66.1
     - 0
     - 4.6 (shift, FF)
     - 0
     - 0
     - 11,081.6
     - 003_clock_trees_and_route
   * - 003e, scan clock wire buffered
     - GDS
     - 112.4
     - 0
     - 8.0 (shift, FF)
     - 0
     - 0
     - 10,880.8
     - 003_clock_trees_and_route
   * - 003f, clock mux inputs and input pins buffered
     - GDS, sign-off slack, electrical and clocks passed
     - 105.3
     - 0
     - 10.2 (func and shift, FF)
     - 0
     - 0
     - 10,921.2
     - 003_clock_trees_and_route
   * - 003g, BUFx16f in the clock tree
     - GDS
     - 90.0
     - 0
     - 10.3 (func and shift, FF)
     - 0
     - 0
     - 10,940.6
     - 003_clock_trees_and_route
   * - 005, scan shift on the rebuilt layout
     - GDS, scan shift simulation passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not measured
     - 005_scan_shift
   * - 006, first whole sign-off run
     - GDS, sign-off
     - 98.9
     - 0
     - 8.4 (func and shift, FF)
     - 0
     - 0
     - 10,924.0
     - 006_first_signoff
   * - 007, second whole sign-off run
     - GDS, sign-off
     - 120.7
     - 0
     - 8.3 (func and shift, FF)
     - 0
     - 0
     - 10,925.5
     - 007_second_signoff
   * - 008, whole sign-off run
     - GDS, SIGNOFF PASS
     - 100.1
     - 0
     - 8.3 (func and shift, FF)
     - 0
     - 0
     - 10,925.0
     - 008_signoff_pass
   * - 009, equivalence self-test
     - synthesized and placed netlists, equivalence self-test passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not measured
     - 009_equivalence_selftest
   * - 011, plain hand-off constraints
     - hand-off views of run 008, timing check passed, views check failed
     - 100.1 (hand-off SDC, func, SS)
     - 0
     - 8.3 (func and shift, FF)
     - not judged
     - not judged
     - not measured
     - 011_handoff_constraints
   * - 010, crossing report by register pair
     - routed layout of run 008, crossing report passed
     - 155.6 (crossing pairs only, SS)
     - 0
     - 28.1 (crossing pairs only, FF)
     - not judged
     - not judged
     - not measured
     - 010_crossing_pairs
   * - 012, scan_clk balance at the word mux
     - GDS, flow reports; sign-off slack, electrical and clocks passed
     - 154.6
     - 0
     - 8.8 (func and shift, FF)
     - 0
     - 0
     - 10,919.4 (flow's cell area with taps)
     - 012_scan_clock_balance
   * - 013, whole sign-off run, clean clone
     - GDS, sign-off; every check but record passed
     - 154.6
     - 0
     - 8.8 (func and shift, FF)
     - 0
     - 0
     - 10,788.8
     - 013_signoff_scan_balance
   * - 014, release 1.0, clean clone
     - GDS, SIGNOFF PASS, hand-off views, release run
     - 154.6
     - 0
     - 8.8 (func and shift, FF)
     - 0
     - 0
     - 10,788.8
     - 014_release
   * - 015, ECO of release 1.1 on run 014's database, test clone
     - GDS, ECO sign-off PASS (frozen check: 3 cells added, 0 moved), project
       checks, bench on both simulators, model checks
     - 154.6
     - 0
     - 8.8 (func and shift, FF)
     - 0
     - 0
     - 10,789.0
     - 015_busy_window
   * - 016, release 1.1, clean clone
     - GDS, SIGNOFF PASS of the frozen design and of the ECO, hand-off views,
       release run
     - 154.6
     - 0
     - 8.8 (func and shift, FF)
     - 0
     - 0
     - 10,789.0
     - 016_release_1_1
   * - 017, 80 GBd grade at 800 ps, accumulate add and scan_clk route
       scaling
     - GDS, SIGNOFF PASS of the grade, project checks, bench at 0.8 ns,
       equivalence to release 1.1's RTL
     - 49.6
     - 0
     - 7.0 (FF)
     - 0
     - 0
     - 10,817.4
     - 017_grade80_layout
   * - 018, release 1.2, clean clones of both grades
     - GDS, SIGNOFF PASS of the 72 GBd frozen design and ECO and of the
       80 GBd grade, hand-off views and release run of the grade
     - 154.6 (72 GBd) / 49.6 (80 GBd)
     - 0
     - 8.8 / 7.0 (FF)
     - 0
     - 0
     - 10,789.0 / 10,817.4
     - 018_release_1_2
   * - 019, 80 GBd base with spare cells, shift hold on global routes
     - GDS, SIGNOFF PASS of the base, project checks, floorplan check with
       the spare reach
     - 77.7
     - 0
     - 9.0 (FF)
     - 0
     - 0
     - 10,884.1
     - 019_spare_base
   * - 020, metal-only ECO of the ring reset race at 80 GBd
     - ECO stage on the base's final database, equivalence, model checks,
       bench at 0.8 ns; sign-off of the ECO moved to run 021
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 10,884.1
     - 020_metal_eco
   * - 021, release 1.3, clean clones of both grades
     - GDS, SIGNOFF PASS of the 72 GBd frozen design and ECO, of the 80 GBd
       base and of its metal-only ECO
     - 154.6 (72 GBd) / 77.7 (80 GBd ECO)
     - 0
     - 8.8 / 9.0 (FF)
     - 0
     - 0
     - 10,789.0 / 10,884.1
     - 021_release_1_3
   * - 022, snapshot handshake: late synchronizers, review, model check
     - RTL of both grades; late core reset run fails on release 1.3, passes
       on 1.4
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not measured
     - 022_snapshot_handshake
   * - 023, 72 GBd handshake ECO (nine cells) on release 1.1's layout
     - GDS, sign-off with --record; every check but equivalence (time-out)
       passed
     - 109.5
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 10,734.6 (sign-off cell area and register files)
     - 023_handshake_72g
   * - 024, 80 GBd handshake ECO (six spares) on release 1.3's ECO
     - GDS, sign-off with --record; every check but equivalence (time-out)
       passed
     - 77.7
     - 0
     - 9.0 (FF)
     - 0
     - 0
     - 10,828.9 (sign-off cell area and register files)
     - 024_handshake_80g
   * - 025, release 1.4: base sign-off, equivalence alone, clean clone
     - SIGNOFF PASS of the 80 GBd base; equivalence of both release layouts
       undecided (tool rows); clean clone started, not finished
     - 77.7 (80 GBd base)
     - 0
     - 9.0 (FF)
     - 0
     - 0
     - not measured
     - 025_release_1_4
   * - 026, release 1.4: ECO syntheses follow the layouts' choices; clean
       clone make signoff
     - SIGNOFF PASS of both release layouts (30 checks each) and the 80 GBd
       base (29) in one make signoff; record runs and --release runs of
       both layouts pass
     - 109.5 (72 GBd), 77.7 (80 GBd)
     - 0
     - 8.6, 9.0 (FF)
     - 0
     - 0
     - not measured
     - 026_release_1_4_signoff
   * - 027a, compact derivative, spare flops clocked from the start
     - GDS; project checks passed; sign-off stopped after its equivalence
       check failed on 54 spare flops
     - 93.5 (router's extraction)
     - 0
     - 4.2 (shift, FF)
     - 0
     - 0
     - 11,021.9 (router's cell area with taps, and register files)
     - 027_compact_derivative
   * - 027b, compact derivative, spare flops on no clock
     - GDS, SIGNOFF PASS with --record (28 checks) and with --release
       (29), project checks, netlist bench runs, hand-off views; clean
       clone make signoff passed with all four levels
     - 56.0
     - 0
     - 4.3 (shift, FF)
     - 3 tracks (M6, global route)
     - 0
     - 10,865.8 (sign-off cell area and register files)
     - 027_compact_derivative
   * - 028, release 1.6, 72 GBd block (new run)
     - GDS, sign-off with --record on layout, logic, decks, timing and
       project checks, project checks; clean clone make signoff: passed (run 029)
     - 120.5
     - 0
     - 11.7 (FF)
     - 0
     - 0
     - 10,736.7 (sign-off cell area and register files)
     - 028_port_mends
   * - 028, release 1.6, 80 GBd grade (new run)
     - as above; clean clone: the same
     - 81.2
     - 0
     - 10.7 (FF, shift)
     - 0
     - 0
     - 10,883.1 (sign-off cell area and register files)
     - 028_port_mends
   * - 028, release 1.6, compact derivative (new run)
     - as above; clean clone: the same, netlist bench runs passed
     - 129.6
     - 0
     - 11.6 (FF)
     - 1 track (M6, global route)
     - 0
     - 10,895.2 (sign-off cell area and register files)
     - 028_port_mends
   * - 029, release 1.6, clean clone of e956e9d (all three levels)
     - make signoff passed, SIGNOFF PASS at every level; release bars passed
       at 80 GBd and compact, 72 GBd stopped out of memory
     - 120.5, 81.2, 129.6
     - 0
     - 11.7, 10.7, 11.6 (FF)
     - 0, 0, 1 track (M6, global route)
     - 0
     - as run 028 (same DEF files)
     - 029_release_1_6_signoff
   * - 030, release 1.7, 72 GBd block (new run, clean clone of 3d0c4ec)
     - GDS, make signoff: SIGNOFF PASS; hand-off views checked
     - 118.9
     - 0
     - 12.3 (FF)
     - 0
     - 0
     - 10,709.0 (sign-off cell area and register files)
     - 030_start_snapshot
   * - 030, release 1.7, 80 GBd grade (new run, same clone)
     - GDS, make signoff: SIGNOFF PASS; hand-off views checked
     - 65.3
     - 0
     - 12.6 (FF)
     - 0
     - 0
     - 10,871.1 (sign-off cell area and register files)
     - 030_start_snapshot
   * - 030, release 1.7, compact derivative (new run, same clone)
     - GDS, make signoff: 28 of 29, record failed on release 1.6's rows;
       rows renewed with --record, record then passed; hand-off views checked
     - 66.3
     - 0
     - 10.6 (FF, shift)
     - 0
     - 0
     - 10,886.5 (sign-off cell area and register files)
     - 030_start_snapshot
   * - 031, release 1.7, clean clone of 02056db (all three levels)
     - make signoff passed, SIGNOFF PASS at every level, hand-off views
       checked; release bars passed at 80 GBd and compact
     - 118.9, 65.3, 66.3
     - 0
     - 12.3, 12.6, 10.6 (FF)
     - 0, 0, 0
     - 0
     - as run 030 (same sign-off figures)
     - 031_release_1_7_signoff
