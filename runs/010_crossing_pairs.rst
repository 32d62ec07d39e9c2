Run 010: crossing report by register pair
=========================================

The crossing report of run 008 held one row per endpoint and check, each
with the worst path into that endpoint, at SS only. A second register that
reaches the same endpoint from the other clock had no row, so the report
could not show every crossing pair with its skew, and it judged no skew at
all. We rewrote it to list every launch and capture register pair between
clk_word, clk_acc and clk_sol, in all six directions, with a timing session
for each of SS and FF (Project checks, Crossing report).

We ran ``make crossing-report`` on the layout of run 008
(``6_final.def`` with its extracted SPEF). It passed in 17 seconds on one
core. The hand-off rule for ``fulnek_txcal_crossings.txt``, made alone on
``6_final.odb`` without rebuilding the other views, wrote the same report
with the same figures in 18 seconds.

::

    launch    capture    pairs  launch_pins  capture_pins   skew_SS   skew_FF  setup_SS  setup_FF   hold_SS   hold_FF
    clk_word  clk_acc      285           49           181     -20.8     -12.5     182.1     512.4      77.9      28.1
    clk_word  clk_sol      937            2           936     -13.1      -7.8     272.6     556.7     120.2      50.1
    clk_acc   clk_word     203           11            43      -4.4       5.1     155.6     516.4     106.9      42.2
    clk_acc   clk_sol      210           91           139     -10.4       9.4    1057.5    1403.7      82.2      31.2
    clk_sol   clk_word     160            5            32      18.4       6.5     197.6     515.1     205.6      96.0
    clk_sol   clk_acc     1017           30           256      24.8      15.1     290.2    1011.9      90.0      32.5

    multicycle paths between the clocks: none
    crossing report: passed

Three of the 2,812 rows: the pair of largest skew, the pair of worst hold
slack at both corners, and a register-file read port::

    launch    capture    launch_SS capture_SS    skew_SS   setup_SS    hold_SS  launch_FF capture_FF    skew_FF   setup_FF    hold_FF  launch_pin -> capture_pin
    clk_sol   clk_acc        284.5      309.3       24.8      609.7      327.0      168.3      183.1       14.8     1192.0      152.9  u_ring.cfg_depth[4]$_SDFFE_PP0P_/CLK -> u_deconvolution.rounded_real[37]$_DFFE_PP_/CLK
    clk_word  clk_acc        304.5      288.6      -15.9      638.5       77.9      175.7      168.0       -7.7      751.6       28.1  u_capture.pair_window[9]$_DFFE_PP_/CLK -> u_correlator.window_q[9]$_DFFE_PP_/CLK
    clk_sol   clk_acc        286.4      282.5       -3.9     1108.5      322.1      169.6      163.7       -5.8     1422.5      124.4  u_sequencer.bank_rb_go$_SDFFE_PP0P_/CLK -> u_accumulator.u_bank_0.u_macro/rclk

The pair counts per direction are those of the clock report's pair table
in run 008, and the worst setup and hold slacks at SS are those of the old
report, so the new searches lose nothing that the old ones found. In the
clk_word to clk_sol direction, 936 of the 937 pairs start at one register,
``u_clock_reset.rst_sol``, which is clocked by clk_word and reaches 936
clk_sol registers.

.. list-table::
   :header-rows: 1

   * - figure
     - by endpoint (run 008)
     - by register pair (this run)
   * - rows
     - 3,286, one per endpoint and check
     - 2,812, one per pair with both checks
   * - corners
     - SS
     - SS and FF, one session each
   * - skew
     - capture early minus launch late, -60.3 to 69.5 ps, not judged
     - late minus late, -20.8 to 24.8 ps at SS, 80 ps limit
   * - fails on
     - an exception between the clocks, negative slack
     - the same, and skew over 80 ps, a direction without a pair, a pair
       found at one corner only

``make checks-selftest`` passed, with two new cases that the report must
fail: a clk_sol register behind four hold buffers on its clock (skew
363.4 ps at SS and 177.7 ps at FF) and a netlist with no path from clk_word
to clk_sol.

Not checked: every pair that ends at a register file's read port rests on
its typical-only timing view, so those 88 rows are estimates. The design has
no multicycle path between the three clocks, so the marking of multicycle
pairs has not been seen in a report.

The hand-off copy of the report is now timed on the hand-off SPEF, sign-off's
own extraction, instead of the router's ``6_final.spef``. Made alone in
``build/hoff3/views`` on the same layout, it passed in 13 seconds with the
same 2,812 pairs. The skew of a pair moved by at most 2.5 ps at SS and 1.4 ps
at FF, and the largest skew went from 24.8 to 25.7 ps. With about 15% less
net capacitance the data paths are faster, so the pairs gained up to 18.1 ps
of setup slack and lost up to 11.7 ps of hold slack at SS (6.8 and 4.9 ps at
FF). The worst setup slack at SS went from 155.6 to 162.5 ps and the worst
hold slack at FF from 28.1 to 28.2 ps.
