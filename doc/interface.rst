Fulnek-TXCAL interface
======================

This note gives what a lane's DSP, its DAC and the control ring see at the
block's ports, and the outcome wherever two requests can meet on one register
or resource. The frame format and the register map are in the specification
(sections Control ring and Registers); the sampler's timing is in its sections
Sampler contract and capture, and Sweep.

Ports
-----

Every functional input is registered at its pin and every output comes
straight from a register. Budgets count from the mean clock arrival at the
port registers, except the trim outputs, which count from ``trim_clk`` at its
pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - side
     - clock
     - budget
   * - clk_word
     - in
     - 1
     - west
     -
     - 888.889 ps (800 ps at 80 GBd)
   * - rst_n
     - in
     - 1
     - west
     - asynchronous
     - low for 8 clk_word cycles at least
   * - tap_data
     - in
     - 128
     - west
     - clk_word
     - input delay 0 to 355 ps
   * - smp_data, smp_tag, smp_strobe
     - in
     - 10, 5, 1
     - west
     - clk_word
     - input delay 0 to 490 ps
   * - ofs_code
     - out
     - 11
     - west
     - clk_word
     - output delay 0 to 400 ps
   * - trim_clk
     - out
     - 1
     - east
     - clk_sol, forwarded
     -
   * - trim_delay, trim_gain, trim_update
     - out
     - 32, 32, 1
     - east
     - trim_clk
     - output delay 0 to 1.25 ns against trim_clk at its pin
   * - ring_clk
     - in
     - 1
     - north
     -
     - 10 ns
   * - ring_rst_n
     - in
     - 1
     - north
     - asynchronous
     - low for 4 ring_clk cycles at least
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - north
     - ring_clk
     - input delay 0 to 5 ns
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - north
     - ring_clk
     - output delay 0 to 5 ns, 10 fF
   * - scan_clk, scan_mode, scan_en
     - in
     - 1, 1, 1
     - south
     - scan_clk
     - shift mode only
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - south
     - scan_clk
     - shift mode only

In functional mode ``scan_mode`` and ``scan_en`` must be 0. In shift mode
both are 1, ``scan_clk`` clocks every register, and each of the 16 chains runs
from ``scan_in[i]`` to ``scan_out[i]`` within one functional clock domain.
The scan flops have only an inverting output, so a chain with an odd number
of flops inverts.

Scan patterns capture with ``scan_mode`` 1 and ``scan_en`` 0. Then
``scan_clk`` replaces clk_word and ring_clk at their roots, and neither of
those two pins has any effect. The divider runs from ``scan_clk``, so clk_acc
and clk_sol (and ``trim_clk``) are ``scan_clk`` divided by 2 and 4, and the
ring node answers frames at ``scan_clk``. The read and write enables of the
banks and of both stores are held off. A readback still completes, with the
new READ_TAG and READ_TAG_ROW, but its READ_DATA is the row that the memory's
read port gave last. For a store that is its last readback in functional
mode, when no run has read the store since.

Sampler and DAC
---------------

- The block aligns its dividers to the first ``smp_strobe`` after a core
  reset. The sampler must then strobe in every other clk_word cycle, keeping
  one parity, and a missing strobe is not allowed.
- A strobe of the other parity sets STROBE_PHASE and its sample is lost. The
  fine offsets of that pass then no longer get 2^DEPTH samples each, and at
  DEPTH 0 a row can keep its contents from before the pass, so the run's
  result is not exact. A pass waits for the samples it still needs, so a
  sampler that changed parity stalls the run until an abort, which ends it
  (Requests that meet), or a core reset, which aligns the dividers again.
- Without strobes the divider never aligns, the core stays in reset and
  CORE_READY reads 0.
- The DAC must load ``trim_delay`` and ``trim_gain`` at a rising ``trim_clk``
  edge with ``trim_update`` high, and only then. ``trim_update`` is high for
  exactly one ``trim_clk`` cycle after each code update, and once after each
  core reset with every code at 128, before CORE_READY rises. Between those
  pulses the codes do not change.
- ``trim_clk`` is low from the clk_word cycle in which ``rst_sol`` is
  asserted, at most 3 clk_word cycles after ``rst_n`` falls, until the sol
  logic leaves reset, about 28 clk_word cycles after ``rst_n`` rises. The trim
  outputs hold codes 128 with ``trim_update`` low from before ``rst_n``
  rises, so the first ``trim_clk`` edge after the reset finds ``trim_update``
  low, and the second loads codes 128.
- While no run is busy, ``ofs_code`` holds its last value (0 after a core
  reset).

Ring node
---------

- Every byte, idle cycles too, leaves ``ring_out_*`` three ring_clk cycles
  after it entered ``ring_in_*``. Only the hop byte of every frame, and
  the data and status bytes of a frame for this node, are changed.
- A write frame is taken whole, at its status byte, or not at all. Its status
  byte says which (specification, Control ring).
- Status priority: a bad address (0x10) first; a read, or a write with no
  data bytes, then answers done (the empty write does nothing); a write then
  gets not ready (0x04), transfer open (0x08) or busy (0x02), in that order.
- Addresses 0x01..0x09 read the core's copies with the values in effect
  (DEPTH at most 16, ITERATIONS 0 read as 1, LATENCY within 4..19, DWELL at
  most DEPTH). The core copies only the registers that an accepted frame
  wrote.
- The status of a write says only that the node accepted it. The core takes
  the values a few hundred nanoseconds later. CONFIG (0x12..0x18) shows the
  core's copies once the snapshot has carried them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - back-to-back samples to one row
     - both are accumulated; the second adds to the first's sum, forwarded
       inside the bank lane, and nothing stalls
   * - samples to one row two apart
     - both are accumulated; the second reads the row after the first was
       written
   * - write of a configuration register or start while a run is busy
     - refused with status 0x02; nothing changes
   * - abort while a run is busy
     - taken; the run ends at the next step boundary (after the current pass,
       transform, build or solve) with ABORTED, DONE clear and no code update.
       A pass that gets no sample pair for 32 clk_acc cycles after the abort
       reached the core is stopped there, so a stalled run ends within
       24 clk_sol cycles (85 ns at 72 GBd) of the core taking the abort, and
       BUSY reads clear about 110 ns later. ``ofs_code`` keeps the stopped
       pass's slot and fine offset
   * - abort while idle, or during the code update
     - taken; it has no effect
   * - read after a start, from the status byte that accepts it
     - the frame shows either the state before the start (BUSY clear, the
       last run's DONE, PIVOT, SATURATED and ABORTED, estimates and SAMPLES)
       or the run's own state, never a mix. A frame that shows the start's
       BUSY shows those four bits clear, estimates from d = 0 and a = 1 on,
       and SAMPLES counted from 0
   * - start and abort in one frame
     - start is refused if busy; if idle, abort has no run to end and the
       run starts
   * - any write while the core is in reset, before the first strobe, or
       while the node sees core_ready low
     - refused with status 0x04; it never acts later
   * - write while the previous write's transfer to the core is unfinished
     - refused with status 0x08; the host writes again
   * - core reset while a write's transfer is pending
     - the node withdraws the request and sets WRITE_LOST; the write never
       acts, and the core's configuration returns to its reset values
   * - start accepted just before a core reset
     - withdrawn as above; the run never starts
   * - ring reset during a transfer
     - the core has either taken the whole write or none of it, never a
       mix; the host reads CONFIG to tell which
   * - ring reset during a run
     - the run goes on; the node's shadow is renewed within about 100 ns of
       the reset's end
   * - read during a core reset, or before the node has settled after one
     - STATUS shows CORE_READY 0 and the other registers show the last
       shadow, which can be from before the reset; a read whose command byte
       came before the node saw the reset (up to four ring_clk periods after
       core_ready fell) shows the state before it, whole, with CORE_READY 1
   * - read once STATUS shows CORE_READY after a core or ring reset
     - every register is from after the reset: codes 128 and status clear
       after a core reset, never zeros, a torn copy or an older shadow
   * - core reset while a snapshot copy is in flight
     - the node copies the last snapshot before the reset, whole; the core
       raises no new request before core_ready
   * - read of several registers while a code update happens
     - the frame returns one snapshot, taken in one clk_sol cycle, so the
       codes are either all old or all new
   * - readback write (READ_SPACE or READ_ROW) while a run is busy
     - refused with status 0x02, or 0x08 while the start's own transfer is
       unfinished; READ_TAG, READ_TAG_ROW and READ_DATA keep their values
   * - readback write as a run ends
     - refused with 0x02 until the shadow shows BUSY clear, at most about
       110 ns after the run ended; the first readback write after that is
       taken as while idle and returns the row as the run left it
   * - readback write while idle
     - the row appears in READ_DATA with READ_TAG bit 7 set, within a
       microsecond. A space of 3, a bank of 8 or more, or a store row of 64
       or more completes at once with data 0
   * - read of READ_TAG, READ_TAG_ROW or READ_DATA while a readback is
       pending, that is from the status byte that accepts its write
     - READ_TAG bit 7 reads 0; its other bits, READ_TAG_ROW and READ_DATA
       still show the previous readback (all 0 after a core reset). The
       three change together, in one snapshot, when the new row arrives
   * - readback written in the frame that starts a run
     - the readback finishes first, then the run starts
   * - pivot below the floor
     - the run ends after that solve with PIVOT set, DONE clear and no code
       update; the estimates keep their values from before the solve

Release 1.0, the frozen design without the ECO of release 1.1, breaks two
rows of this table in rare timing (run 015):

- A write of a configuration register, a start or a readback can be taken
  while a run is busy, when the snapshot is loaded in the clk_sol cycle after
  the core took the start. That needs ring_clk under 7.1 ns, or at 10 ns a
  synchronizer that resolves a cycle late.
- A start taken by the node in the two ring_clk edges after a core reset began
  can still run after the reset, and the node then refuses writes with 0x08
  until the next ring or core reset. That needs the shortest core reset and
  a ring_clk period over 12 clk_word cycles: 10.67 ns at 72 GBd, 9.6 ns at
  80 GBd, where the specified 10 ns reaches it. The 80 GBd grade is built
  from release 1.1, which closes both.

Resets
------

A core reset (``rst_n``) stops clk_acc while it lasts and holds ``trim_clk``
low from at most 3 clk_word cycles after ``rst_n`` falls until the sol logic
leaves reset. It returns every code to 128 before ``rst_n`` rises, clears
every run, status bit (STROBE_PHASE included) and configuration copy, clears
BUILD_CYCLES, SOLVE_CYCLES and SAMPLES, sets the estimates to d = 0 and
a = 1.0 (16384) as a start does, and leaves the ring node alone. A ring reset
(``ring_rst_n``) clears the frame parser, the ring outputs, the crossing state
on the ring side and WRITE_LOST; it leaves the holding registers, the core's
configuration and any run alone. A frame may start two ring_clk cycles after
``ring_rst_n`` rises (its synchronizer). A frame that was already running when
the ring reset ended is dropped to its end, with the output idle, so the next
node never takes one of its data bytes as a hop byte. Until the node has seen
three snapshots after a ring reset, or after core_ready returns from a core
reset, a write gets status 0x08 and STATUS shows CORE_READY 0 (release 1.4;
earlier 72 GBd releases settle on two snapshots, the 80 GBd grade's release
1.3 on three, and neither waited after a core reset).
