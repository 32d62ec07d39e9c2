Run 005: scan shift through the divided clocks
==============================================

The scan shift simulation failed on 13 of the 16 chains, first on the final
netlist and then in the same way on the placed netlist before the clock
tree. Every clk_acc and clk_sol chain failed and no lag matched its output,
while both clk_word chains and the ring_clk chain passed:

::

    chain 0: 481 flops, 135 bits arrived after exactly 481 shifts, inverted
    ERROR: .../scan_shift_tb.sv:99: chain 2: length 550, 66 wrong bits after it and 0 known bits before it (observed lag -1)
    ERROR: .../scan_shift_tb.sv:99: chain 5: length 535, 81 wrong bits after it and 0 known bits before it (observed lag -1)
    chain 8: 534 flops, 82 bits arrived after exactly 534 shifts
    SCAN FAIL 13 of 16 chains

Cause
-----

We read every flop of chains 2, 5 and 0 at the end of the shift. In chain 2
the first 45 flops were known and every flop from position 45
(``u_correlator.prod[62]``) on was still unknown, with its clock pin at 0
and ``SE`` at 1. Its clock runs through two gates:

.. list-table::
   :header-rows: 1

   * - gate
     - test pin in the failing netlists
   * - ``u_correlator.clockgate$_9`` (inferred)
     - ``net4247``, driven by the tie cell ``u_correlator.clockgate$_9_4247``
   * - ``u_clock_reset.u_acc_gate.u_icg`` (divider)
     - ``scan_enable_0_260``, on the scan enable tree

In those netlists the test pins of all 500 inferred clock gates were still
on tie-low cells, and only the two divider gates had theirs on ``scan_en``.
In all, 3,895 of the 8,495 scan flops sat behind a tied gate. With its
functional enable at 0 such a gate stops scan_clk, so the flops behind it
never shift. The flops ahead of position 45 shifted only because their gate's
enable (``u_accumulator.clockgate$_59``) was unknown rather than 0, and the
simulator takes a rise to unknown as a clock edge. Both netlists came from a
placement made with the earlier scan swap, which replaced the flops alone.
The change that moves every clock gate's test pin to ``scan_en`` had not
reached them.

We ruled out the other candidates on the rebuilt netlists:

- The flop models update with nonblocking assignments and the clock gate
  models pass the clock whenever ``SE`` is high, so flops behind one and two
  gate levels cannot race at zero delay.
- The bench holds ``scan_mode`` and ``scan_en`` at 1, the values of the shift
  constraints.
- In the rebuilt final netlist all 8,500 flops and 564 clock gates have
  ``SE`` on ``scan_en`` through buffers and an even number of inverters.
  Every ``SI`` is the ``QN`` of the flop before it or, at position 0, its
  ``scan_in`` port, every ``scan_out`` is the last ``QN`` of its chain, and
  every flop of a clk_acc or clk_sol chain is behind that domain's divider
  gate.
- A quarter period after the last shift edge no flop of the rebuilt final
  netlist has an unknown clock pin or ``QN``, so the pass does not rest on
  unknown clocks. The same probe on the failing placed netlist found 1,699
  clock pins and 4,064 ``QN`` unknown.

Fix
---

The placed and routed databases were rebuilt with the current scan swap.
The scripts, models and bench needed no change.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - scan flops
     - clock gate test pins tied low
     - chains passed
   * - placed, before
     - 8,495
     - 500
     - 3 of 16 (clk_word 2, ring_clk 1)
   * - final, before
     - 8,495
     - 500
     - 3 of 16
   * - placed, rebuilt
     - 8,500
     - 0
     - 16 of 16
   * - final, rebuilt
     - 8,500
     - 0
     - 16 of 16

::

    chain 2: 551 flops, 65 bits arrived after exactly 551 shifts, inverted
    chain 9: 536 flops, 80 bits arrived after exactly 536 shifts
    SCAN PASS 16 chains

The rebuilt chains are 481, 480, 551, 550, 535, 551, 535, 535, 535, 536,
536, 535, 535, 535, 535 and 535 flops long, with the ring_clk chain now on
port 9. ``make checks-selftest`` still fails the scan check on its bad case,
where chain 5 arrives after two shifts instead of three.

Not checked
-----------

The simulation shifts at zero delay without timing checks. Shift hold is
left to the timing runs in shift mode, and capture is not simulated. The
bench itself does not fail on an unknown clock pin, so a gate whose test pin
is tied and whose enable stays unknown would still shift there. The probe
above was run by hand.
