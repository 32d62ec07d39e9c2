Timing closure
==============

The first routed layout (run 003, whole sign-off run on the same layout)
meets setup and hold in both modes at SS, TT and FF with 5% OCV. Setup has
about 99 ps to spare at SS, in the accumulate loop from a bank's read data
through the add into its write data. Hold is the tight side: 8.4 ps at FF,
between two registers of the deconvolution. Every figure rests on the
register files' typical-only timing view, so all of them are estimates.

Hold repair plan
----------------

Three groups of hold endpoints need their own treatment, and the flow gives
each one a session of its own.

Hold at FF
~~~~~~~~~~

- Repair runs once for every mode and corner on placement estimates (func
  and shift, at SS and at FF), each with a 10 ps margin, then twice more at
  FF on the global routes with 10 ps. The session with both corners loaded
  gave the divided clocks the slow latency up to their divider gates at FF
  too, so each corner has a session of its own.
- On the global routes the worst FF hold came within 1 ps of the final
  figure, so the margin there is not raised. A 25 ps margin on placement
  estimates alone put in 6,437 buffers and still lost its margin to the
  routes.
- Shift mode is repaired for hold as well. The router's timer times the D
  pins there too, as capture (scan_en low) does, so the paths between ring
  and core registers meet on scan_clk. The ring mux sits on the north edge,
  and scan_clk reached it far later than the word mux: the ring tree arrived
  48 ps (FF) to 84 ps (SS) after the core trees, and 2,438 of the 4,938 hold
  buffers of run 008 lay on core-to-ring paths. Three BUFx4 at the word
  mux's scan input now balance the two sides (core-to-ring register pairs
  within 4.5 ps at FF and 7.5 ps at SS on average). No functional clock
  passes them. Run 012 gives the figures before and after.

Register file inputs (50 ps hold)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macros need 50 ps of hold on every input at every corner, and their
  clock pins load as much as 40 flops. Each macro clock gets a buffer beside
  its pins before the tree, so the tree builder balances the macros with the
  registers that feed them (banks at 290 to 294 ps against a clk_acc median of
  306 ps).
- The bank adders and forward muxes sit in the channel between the columns,
  and hold buffers for the write data go there too, inside the 20 um channel.

Inputs with zero minimum delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input's minimum delay is 0, counted from the mean arrival of its
  clock at the port registers. With the registers at their pins, the data
  path from a pin to its register is a port buffer and a short wire, and the
  register's clock arrives within 7 ps of that mean at every corner (port
  skew 6.8 ps at SS), so these paths hold without buffers.
- ``trim_update``, ``trim_delay`` and ``trim_gain`` are timed against
  ``trim_clk`` at its pin. trim_clk hangs on a clk_sol leaf behind two BUFx2,
  so the output hold figure (15.8 ps at FF) does not rest on repair buffers on
  the data side.

80 GBd grade
------------

At 800 ps the grade's first layout (run 017) met setup with 49.6 ps at SS, at
the sampler inputs, whose 490 ps input delay leaves 310 ps of the cycle
inside the block. The accumulate loop has 196.4 ps once its add holds a
12-bit carry chain in place of the 32-bit ripple that synthesis built
(design review, C15). The base of release 1.3, placed again around its spare
cells, meets setup with 77.7 ps at SS and hold with 9.0 ps at FF (run 019).
Its shift sessions on placement estimates repair no hold, because those
estimates read the scan_clk route to the ring mux, which runs on M6 and M7,
about a quarter slow; shift hold is repaired at FF on the global routes
(design review, C16). That leaves 3,471 hold buffers, 853 of them on
core-to-ring pairs, against 3,408 at 72 GBd. The metal-only ECO adds four
spare gates to ring_clk paths with nanoseconds of slack (run 020).

What to watch
-------------

- Hold at FF is 8.4 ps. A change of the clock tree or of the repair margins
  is judged at FF first.
- clk_word insertion is about 33 ps under its 350 ps cap, because the pin
  buffer that sign-off requires on clk_word costs about 20 ps on every clock.
