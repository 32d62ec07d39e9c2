Run 009: equivalence self-test in every unit
============================================

``make equiv`` proves each of the ten units alone against its RTL, then the
top with the units as boxes, and ``make equiv-placed`` adds the placed
netlist against the synthesized one. ``make equiv-selftest`` changes one
AND2 into an OR2 in every module of a copy of each netlist and passes only
if every job then reports a difference. In run 004 the normal-equation job
never did, so the self-test failed and that unit's proof had not been seen
to fail on a bad netlist.

This run used the synthesized netlist of the frozen RTL (commit 8d5aa93)
and the placed netlist that the layout flow had left in the build folder.
Every job ran on two threads. Times are wall seconds.

Cause
-----

The self-test of run 004 took the first AND2 of each module, and then the
first AND2 that feeds a register. In the normal-equation unit both lie in
the Jacobian pipeline, 7 to 13 registers from the nearest output. The first
try ended with no answer after 562 s. The second was stopped by hand after
about three minutes, inside its budget of 300 s, so it never had the chance
to answer.

Attempt 1: a changed gate near an output
----------------------------------------

The self-test now takes, in each module, the AND2 with the fewest registers
between it and an output that the job compares. In the normal-equation unit
that gate is in the read control ahead of ``read_valid``, one register from
``sr_en`` and ``sr_row``. The checker found the difference at ``sr_row[0]``
in 19 s.

The first version of the rule still counted ``scan_out`` as an output. In
the placed netlist it chose a deconvolution gate one register from the scan
output, which the job removes and which ``scan_en`` held low keeps closed,
and the placed job had no answer after 55 s. The rule now leaves out
``scan_out`` and the scan pins of the flops. The whole self-test then
caught every job:

::

    changed normal_equation: _31500_ (registers to an output: 1) to OR2
    changed solver: _09073_ (registers to an output: 0) to OR2
    changed fulnek_txcal: \u_ring._3107_ (registers to an output: 1) to OR2
    CAUGHT synth/normal_equation
    CAUGHT synth/top
    CAUGHT placed

Attempt 2: proofs below the unit
--------------------------------

Not run. Attempt 1 already had the normal-equation job decide in 20 s, so
there was nothing left to gain. A split would also need synthesis to keep
the unit's sub-modules, which changes the netlist that goes to layout.

Attempt 3: a longer budget
--------------------------

To see whether the deep gates were only slow, we ran the normal-equation
job alone on them, outside CI.

.. list-table::
   :header-rows: 1

   * - changed gate
     - registers to an output
     - budget (s)
     - result
     - time (s)
   * - first AND2 that feeds a register (``u_jacobian.s6_z_real[5]``),
       current netlist
     - 10
     - 900
     - difference at ``ne_wdata[10]``
     - 52
   * - first AND2 of the module, current netlist
     - 7
     - 3600
     - difference at ``ne_wdata[0]``
     - 79
   * - run 004's changed netlist (gate ahead of
       ``u_jacobian.s3_real_cos[0]``)
     - 13
     - 900
     - difference at ``ne_wdata[0]``
     - 407

A longer budget decides these gates as well. Run 004's second changed
netlist ended with a difference at 407 s on two threads, past the budget of
that time but inside today's 900 s. The checker does not need to run a whole build of
about 1,400 clk_sol cycles for this, since the proof lets the netlist's
registers start in any state. Still, the time grew from 20 s to 407 s with
the depth and the netlist, so the self-test keeps the gate of attempt 1.
For run 004's netlist the checker gave its verdict without a waveform
trace. Its own lines for all of these runs are kept with the tool notes.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - run 004
     - run 009
   * - ``make equiv``
     - passed, 60 s on four threads
     - passed, 55 s (normal-equation job 23 s)
   * - ``make equiv-placed``
     - passed, 92 s on four threads
     - passed, 83 s
   * - ``make equiv-selftest``
     - failed: normal-equation job without an answer
     - passed, 12 of 12 jobs caught, 88 s (normal-equation job 20 s)

The proofs themselves did not change, and CI, which runs
``make equiv-placed``, takes no longer.

Not checked
-----------

- The self-test is still not part of CI.
- It shows that each job reports a difference near an output. It does not
  show how the checker fares on a fault deep in a datapath. Such a fault
  can at worst end with no answer, which fails ``make equiv``, since only a
  proof passes.
- Run 004's first changed netlist, which gave no answer after 562 s, is no
  longer in the build folder and was not run again.
- The times were taken on two threads. CI runs ``make equiv-placed`` on
  four.
