Run 014: release 1.0 from a clean clone
=======================================

Release 1.0 is commit 5f52d9e. We cloned it into an empty folder with the
locked limits beside it and an empty build folder, and ran three steps one
after the other on eight cores: ``make signoff``, ``make handoff`` and
``signoff run signoff/fulnek_txcal.toml --release``.

make signoff
------------

Synthesis, the layout to GDS, the whole sign-off run, the project's checks
and the mutant proofs, in 33.9 minutes. Sign-off passed every check, the
record check included, with the figures of run 013 (the flow is
deterministic: the routed netlist equals run 013's)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on the same layout::

    clock        sinks   early_ps    late_ps     cap_ps  skew_ps   cap_ps
    clk_word       961      243.4      306.4        350     22.0       80
    clk_acc       1660      224.9      308.8        420     37.5       80
    clk_sol       5353      223.6      305.0        420     35.3       80

    launch    capture    pairs   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285     -21.4     -12.6     179.1     516.9      80.0      29.3
    clk_word  clk_sol      937     -12.8      -7.8     270.7     552.6     124.5      52.8
    clk_acc   clk_word     203       3.3       5.2     162.7     519.6     109.6      43.4
    clk_acc   clk_sol      210      10.1       9.5    1062.6    1404.6      81.6      28.6
    clk_sol   clk_word     160      18.9       6.9     210.9     523.8     199.2      91.0
    clk_sol   clk_acc     1017      24.3      15.0     288.3    1011.7      90.7      32.1
    multicycle paths between the clocks: none

    passed SLVT 0.5% of 53135 cells, limit 35%
    SCAN PASS 16 chains, no unknown clock pin
    XCHECK PASS 4096 clk_word cycles from 128 after the resets

The mutant check caught 28 of 30 over all modules and 19 of 20 in control,
by the design's own bench alone. The three survivors (12, 18 and 102) are
the ones that tb/README.rst proves equal to the design, and every proof
passed, with each changed copy failing as it must::

    SBY [round_shift_width_low] DONE (PASS, rc=0)
    SBY [round_shift_width_wrong] DONE (FAIL, rc=0)
    SBY [cmac_hand_off_lane] DONE (PASS, rc=0)
    SBY [cmac_hand_off_wrong] DONE (FAIL, rc=0)
    SBY [point_stream_driver_build] DONE (PASS, rc=0)
    SBY [point_stream_driver_wrong] DONE (FAIL, rc=0)
    SBY [bank_readback_readback] DONE (PASS, rc=0)
    SBY [bank_readback_wrong] DONE (FAIL, rc=0)

make handoff
------------

The hand-off views, written from the final database of the same build in
13.5 minutes, after the hand-off checks had passed. The manifest::

    fulnek_txcal hand-off views
    commit: 5f52d9ea755e5f2b01164d77b31c0eec1462a5d1
    database: build/layout/6_final.odb
    checked: make handoff-check passed

    fulnek_txcal.gds             layout, routed DEF merged with the kit cell GDS
    fulnek_txcal.lef             abstract, pins on their layers, obstruction over the block
    fulnek_txcal.v               netlist without supply pins, fillers left out
    fulnek_txcal_power.v         netlist with VDD and VSS on every cell, fillers left out
    fulnek_txcal_SS.lib          timing model, SS corner, functional mode
    fulnek_txcal_TT.lib          timing model, TT corner, functional mode
    fulnek_txcal_FF.lib          timing model, FF corner, functional mode
    fulnek_txcal.spef            parasitics of the routed layout, extracted as sign-off extracts them
    fulnek_txcal_func_SS.sdc     plain constraints, func mode, SS corner
    ...                          (func TT and FF, shift SS, TT and FF)
    fulnek_txcal_crossings.txt   crossing report, register pairs between the three synchronous clocks

The plain constraints, read in a plain timing session with the hand-off
netlist, SPEF and the kit's Liberty, gave sign-off's worst slacks to within
0.001 ps, and no endpoint moved by more than 0.005 ps::

    mode   corner check   signoff_ps  handoff_ps  diff_ps endpoints
    func   SS     setup      154.606     154.606   -0.000     18443
    func   SS     hold        29.973      29.973   -0.000     18420
    func   FF     setup      255.237     255.237    0.000     18443
    func   FF     hold         8.811       8.811   -0.000     18420
    shift  SS     setup      834.273     834.273   -0.000     18440
    shift  SS     hold        29.973      29.973   -0.000     18438
    shift  FF     setup      857.747     857.747   -0.000     18440
    shift  FF     hold         8.811       8.811   -0.000     18438
    hand-off timing check: passed (limit 1 ps)

The abstract check found every signal pin on its side and layer and VDD and
VSS on M8 and M9 (33 and 32 shapes), and every interface arc in the three
timing models. The crossing report of the views, timed on the hand-off SPEF,
gives the worst pair skew as 25.6 ps at SS (24.3 ps on the router's SPEF in
the project check above)::

    launch    capture    pairs   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285     -20.7     -12.5     186.0     520.5      79.6      28.9
    clk_word  clk_sol      937     -12.5      -7.5     276.7     554.9     123.6      52.2
    clk_acc   clk_word     203      -3.3       5.0     168.7     522.2     108.3      42.6
    clk_acc   clk_sol      210      -9.9       9.4    1076.9    1411.5      80.3      27.4
    clk_sol   clk_word     160      19.4       6.8     221.5     528.3     194.0      89.1
    clk_sol   clk_acc     1017      25.6      15.6     300.4    1016.4      88.6      30.9

The timing models and the timing figures rest on the register files'
typical-only view, so they are estimates.

signoff run --release
---------------------

The release bars, on the same layout and build, in 23 minutes. At a release
the extra DEPTH 16 bench no longer counts for coverage and mutants, and
nothing may be open. Every check passed, and the report marks the run as a
release with no check left out::

    PASS  lock         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What the release does not show: the register files have a typical view
only, so every path that touches them is an estimate, and they have no
layout, so DRC and LVS take them as their LEF. The DEPTH 16 run is simulated
on the RTL alone. The three mutants that no test catches are proved equal to
the design by the project's proofs, which sign-off does not read, so it
still lists them as survivors.
