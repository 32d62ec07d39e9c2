Run 002: early constraint check
===============================

We ran sign-off's early check in both modes, first on the synthesized netlist
and then on the placed and stitched layout of the layout flow (49,990 placed
cells). It reads the functional and shift SDCs with ideal clocks and judges
the constraints against the specification's limits.

First run, on the synthesized netlist
-------------------------------------

::

    FAIL  constrained  17 of 19 items passed
        fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
        fail input_delay/shift: 2 inputs have no set_input_delay: clk_word, ring_clk
    FAIL  exceptions   2 of 3 items passed
        fail paths: 1 of 20 exceptions match no path in any mode: set_max_delay at constraints/fulnek_txcal_func.sdc:92
    FAIL  sdc          19 of 22 items passed
        fail uncertainty/func: trim_clk: no [[timing.clock]] gives uncertainty_ns
        fail input_delay/shift: ring_in_data[0], ... and 150 more: no [[timing.port]] gives input_ns
        fail output_delay/shift: ofs_code[0], ... and 83 more: no [[timing.port]] gives output_ns

Diagnosis and fixes:

* The limits have no entry for the forwarded clock trim_clk, nor port budgets
  for the shift mode. The sign-off configuration now gives trim_clk the
  figures of clk_sol and every port a shift budget of 0 to 2 ns against
  scan_clk, which is what the shift SDC applies.
* The unmatched exception is the bound on the scan outputs, which have no
  path until the chains are stitched. It matches on the placed layout.
* Synthesis maps each root clock mux to an OA222 cell with a consensus term
  ((~sel | clk1) & (sel | clk0) & (clk1 | clk0)). Case analysis on scan_mode
  therefore cannot block the idle clock port, which stays live into the
  clock tree. The clock_mux wrapper must instantiate a kit AO22 cell and an
  inverter, as the clock gate wrapper does with its ICG. Until then the row
  stays in signoff/pending.

Second run, on the placed layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - synthesized netlist
     - placed layout, after the fixes
   * - sdc
     - 19 of 22
     - 22 of 22
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - constrained
     - 17 of 19
     - 17 of 19 (clock muxes)
   * - timed endpoints
     - 19,741
     - 36,739

Slack, clock latencies and the port budgets counted from the mean clock
arrival are judged only by a whole run after routing, which has not been
made.
