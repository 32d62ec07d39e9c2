Run 004: equivalence unit by unit
=================================

The first equivalence job compared the whole synthesized netlist (46,451
cells) with the RTL in one run, guided by the synthesis stages. It gave no
answer: the run was stopped after 806 s of wall time (2,868 s of CPU on four
threads) with exit status 2 and no compare point decided.

Cause
-----

With the checker's progress output turned on, the same job showed that the
stage-by-stage guide failed early and that the checker then restarted it
with a larger share of time, over and over, without deciding anything:

::

    ladder: 30 rungs, 0 names missed, 170 of 8671 stores on their own, 7.25s
      refuted in A to A again: ["_5307_[0]:next", "_5307_[1]:next", ...]
    ladder: 9.6s, budget-exhausted 36382 compare points are not decided: ofs_code[0], ...
    ladder: 16.3s, budget-exhausted 36382 compare points are not decided: ofs_code[0], ...
    ladder: 23.1s, budget-exhausted 36382 compare points are not decided: ofs_code[0], ...

So the time went into the whole-design guide, not into the multipliers. We
then proved each of the ten units alone, without the stages, and found no
unit that is slow. The two units with the large multipliers took 24 s and
15 s, and the solver's 32x32 multiplier 3 s. The checker's help lists no
option for multipliers or arithmetic, and none was needed.

Fix
---

Synthesis already keeps the units as modules in ``fulnek_txcal_units.v``.
The equivalence check now runs one job per unit against that unit's RTL,
and one job for the top with the units as black boxes on both sides. Three
kinds of border change made by synthesis had to be handled:

- an added input port (the clock gates' test pins tied low, and a buffered
  copy of the correlator's ``take``), which the top job keeps as a box pin
  and so proves;
- the ring's ``lanes`` input, folded in as the constant 2, which the ring's
  job holds at that value;
- eight ``est_d`` bits that the normal-equation unit never reads, which the
  top job leaves as don't care in the golden.

The placed netlist is proved against the same synthesized netlist, in one
job over the whole design. That comparison is between two gate netlists of
the same structure and took 25 s.

Results
-------

Times are wall seconds on four threads.

.. list-table::
   :header-rows: 1

   * - job
     - before
     - after
   * - whole design against the RTL
     - no answer (806 s, stopped)
     - not run
   * - clock_reset, pattern_capture, sweep_control, correlator, accumulator,
       calibration_sequencer, control_ring
     -
     - equivalent, 1 s each or less
   * - deconvolution
     -
     - equivalent, 24 s
   * - normal_equation
     -
     - equivalent, 15 s
   * - solver
     -
     - equivalent, 3 s
   * - top with the units as boxes
     -
     - equivalent, 1 s
   * - placed against synthesized
     -
     - equivalent, 25 s

``make equiv`` took 60 s in all, and ``make equiv-placed`` 92 s,
including the synthesis proof that it runs first.

The placed netlist that was in the build folder at the time came from a
layout run made before the last RTL changes to the ring node, and the
placed job found it different at ``ring_out_data[3]``. The layout flow was
run again through detailed placement from the current synthesis (35 s) into
a separate layout folder, and that netlist was proved equivalent.

Self-test
---------

``make equiv-selftest`` changes one AND2 into an OR2 in every module of a
copy of each netlist and expects every job to report a difference (exit
status 1). It does not pass yet.

- With the first AND2 of each module, eleven of the twelve jobs found the
  difference in 26 s or less. The normal-equation job ended with exit status
  2 after 562 s: no answer, and no difference shown.
- The self-test now takes an AND2 that feeds a register or an output where
  the module has one. In that run the first six units were caught in 17 s or
  less, and the normal-equation job again had no answer after more than
  three minutes, so the run was stopped. The remaining jobs of that run were
  not reached.

A changed gate in the normal-equation unit only shows at its outputs after
a build of about 1,400 clk_sol cycles, so a difference there is far from
the outputs. The self-test needs a change that the checker can show within
its budget in that unit. Until then the normal-equation proof has been seen
to pass, but not to fail on a bad netlist.

Not checked
-----------

- Glitches on clocks and resets and the clock-domain crossings are not
  checked, because the jobs run with the control rule off. Sign-off covers
  them.
- Scan shift is not compared, since ``scan_en`` is held at 0 and the scan
  outputs are removed.
- The routed netlist of the later layout stages was not proved.
