Fulnek-TXCAL specification
==========================

Fulnek-TXCAL measures the pulse response of the four interleaved DAC phases
of one 72 GBd PAM4 transmit lane and trims their delay and gain. It taps the
lane's transmit word, pairs each equivalent-time monitor sample with the
symbols around its instant, averages the products into eight banks, and
transforms each DAC phase's response into a spectrum. Gauss-Newton steps on
that spectrum estimate a delay and a gain error for each phase, and a code
update writes four 8-bit delay codes and four 8-bit gain codes to the DAC.

The block is one flat level, ``fulnek_txcal``, in ASAP7 at 1.125 GHz. Eight
lanes carry one copy each, chained on one control ring. The numerics of the
normal-equation unit and the solver are in the companion document
*Fulnek-TXCAL numerics*; the ports, registers and ordering rules seen from
outside are in *Fulnek-TXCAL interface*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - clk_word
     - port, west
     - 888.889 ps
     - tap and sampler capture, history, window select, offset code port
       register, the divider counter, reset sequencing
   * - clk_acc
     - clk_word through a clock gate, divide by 2
     - 1777.778 ps
     - sweep, correlator, accumulator, banks, deconvolution, spectrum store
       write port
   * - clk_sol
     - clk_word through a clock gate, divide by 4
     - 3555.556 ps
     - spectrum store read port, normal-equation unit, normal store, solver,
       sequencer, trim registers, core side of the ring crossings
   * - ring_clk
     - port, north
     - 10 ns
     - ring node and ring side of the crossings; asynchronous to the others
   * - scan_clk
     - port, south
     - 10 ns
     - every register in scan shift

Divider
~~~~~~~

The divider is two integrated clock gates on the clk_word root, after the
scan clock mux. A two-bit counter ``phase`` of clk_word registers counts
0, 1, 2, 3 and wraps. The acc gate's enable is ``phase[0]``, so clk_acc passes
the clk_word edges at which ``phase`` goes from 1 to 2 and from 3 to 0. The
sol gate's enable is ``phase == 3``, so clk_sol passes the edge at which
``phase`` goes from 3 to 0. Each divided pulse is one clk_word high phase
(444 ps), every clk_sol edge is also a clk_acc edge, and the generated clocks
are declared with edges {1 2 5} and {1 2 9} of clk_word.

The counter is cleared by the clk_word reset and counts from the cycle after
it ends. It never jumps: alignment only holds it for one cycle, which skips one
divided pulse and never makes a short one.

The one exception is the core reset. Once ``rst_sol`` is asserted, the sol
gate passes every clk_word pulse until the cycle before ``rst_word`` ends
(Core reset), while clk_acc stays stopped. The generated clocks do not
describe these edges, and no path is timed for them. None needs to be: every
clk_sol register with a reset has its D input forced by ``rst_sol``, so it
holds its reset value, the registers without a reset carry nothing that the
reset keeps, the ring node's core side holds its state, and the store enables
are reset registers, so a store sees at most the one write that was pending
when the reset came. The last fast edge comes at least two clk_word cycles
before the first clk_acc edge.

Alignment to the sampler strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_strobe`` is registered at its pin (``strobe_q``). The required phase is
``phase[0] == 0`` in each cycle in which ``strobe_q`` is high. After the
clk_word reset ends, the first cycle with ``strobe_q`` high decides:

- if ``phase[0]`` is 0 there, the counter goes on and the divider is aligned;
- otherwise the counter holds its value for that one cycle, which puts the
  next strobe on ``phase[0] == 0``, and the divider is aligned from the
  following cycle.

The gate enables are registered from the counter's next value. At a hold the
divided clocks therefore still pass the edge that ends the deciding cycle,
and they skip the next edge that the counter would give them.

After alignment the counter never holds again until the next clk_word reset.
A later ``strobe_q`` in a cycle with ``phase[0] == 1`` sets the sticky status
bit ``STROBE_PHASE``. With this phase, the pair register of the capture unit
(loaded at the edge that ends a ``strobe_q`` cycle) is read by the clk_acc edge
one clk_word period later.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active-low pins.
Each reaches only a two-flop synchronizer in its own clock, and every register
after that uses a synchronous, active-high reset.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized into clk_word (``rst_word``). While ``rst_word`` is
asserted the divider counter is held at 0, so clk_acc is stopped, and
``rst_acc`` and ``rst_sol`` (clk_word registers) are asserted. Once
``rst_sol`` is asserted, clk_sol passes every clk_word pulse until the cycle
before ``rst_word`` ends, so the sol registers, the trim registers among them,
take their reset values while ``rst_n`` is still low. The first divided
clk_sol edge after the reset comes when it would without these edges. The ring
node's core side holds its state through them and takes its reset at the
divided edges after ``rst_word``, so its acknowledge rises no sooner after
``core_ready`` falls than the node's withdrawal of a request allows
(Configuration, ring to core). ``trim_clk`` is clk_sol gated off while
``rst_sol`` is asserted, so the DAC sees none of those edges.
After ``rst_word`` ends:

1. the counter runs, and the first strobe aligns the divider;
2. eight clk_word cycles after alignment ``rst_acc`` is released, at a
   clk_acc edge, after at least four clk_acc edges with it asserted;
3. eight clk_word cycles later ``rst_sol`` is released, after at least two
   clk_sol edges with it asserted;
4. the first clk_sol edge out of reset is also the first ``trim_clk`` edge,
   where ``trim_update`` is still low; ``trim_update`` then pulses for one
   clk_sol cycle with the reset codes, so the DAC holds the same codes as the
   block;
5. ``core_ready`` (a clk_word register) rises 64 clk_word cycles after
   ``rst_word`` ended, and not before step 4.

``core_ready`` is low from the first cycle of ``rst_word`` and stays low for
at least 64 clk_word cycles (57 ns). That is longer than three ring_clk periods,
so the ring node always sees it low, even for the shortest core reset.

Without strobes the divider never aligns, and the acc and sol logic stays in
reset with ``core_ready`` low.

The minimum ``rst_n`` low time is 8 clk_word cycles (7.1 ns): two for the
synchronizer, four until the first clk_sol edge with ``rst_sol`` asserted,
and two as margin. Everything behind ``rst_n`` is cleared by
the sequence above. A core reset clears every run, status bit, configuration
copy in the core, clears BUILD_CYCLES, SOLVE_CYCLES and SAMPLES to 0, sets
the estimates to d = 0 and a = 1.0 (16384) as a start does, and returns the
trim codes to 128. It does not touch the ring node.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is synchronized into ring_clk (``rst_ring``). Its minimum low
time is 4 ring_clk cycles (40 ns). It clears the frame parser, the ring output
registers, the request and acknowledge of both crossings on the ring side,
and the sticky ring status. It does not clear the configuration holding
registers, so a transfer that the core is capturing at that moment sees stable
data. The core's copies and any run in progress are not affected.

A request that the reset cut off can still reach the core through its
synchronizer, and the core may take it. The node therefore refuses every
write (TRANSFER, 0x08) after a ring reset until it has copied three
snapshots with the configuration handshake idle, and then takes the transfer
parity of the last of them. The core can load the first two in the cycle in
which it takes the cut request, and it loads the third only after an
acknowledge that the node raised after the reset. The holding registers take
no write until the node has settled.

The settle count is also cleared while the node sees ``core_ready`` low, so
the same window follows every core reset, counted from the return of
``core_ready``. STATUS shows CORE_READY only once the node has settled. A copy
taken while the configuration handshake is still busy does not count, so the
window is three or four snapshot round trips, up to about 320 ns at 10 ns,
and longer while addressed read frames hold the shadow.

Releases 1.0 to 1.3 of the 72 GBd grade settle on the second copy (about
180 ns), and the 80 GBd grade took the third from release 1.3. Before
release 1.4 neither grade cleared the count on a core reset, and CORE_READY
followed the synchronized ``core_ready`` alone.

Ring and core crossings
-----------------------

Configuration (ring to core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node keeps holding registers for every writable register. After an
accepted write frame it raises ``cfg_req`` (ring_clk). The core side
synchronizes it with two clk_sol flops, copies all holding registers into its
own configuration registers in the cycle in which it sees the request, acts on
the start and abort bits, and raises ``cfg_ack``. The ring node synchronizes
``cfg_ack`` into ring_clk, drops ``cfg_req``, and the core drops ``cfg_ack``
when it sees the request low. This is a four-phase handshake; the holding
registers do not change while ``cfg_req`` or the synchronized ``cfg_ack`` is
high, because the node refuses write frames then.

The core side's acknowledge resets to 1, and it drops only when it sees
``cfg_req`` low while ``core_ready`` is set. The core therefore takes no
request until the node has seen ``core_ready`` low, for at least three ring_clk
periods, and withdrawn whatever it had raised. A request raised just as a core
reset began, which could still sit in the request's synchronizer when the core
left reset, is never taken. Release 1.0 dropped the acknowledge as soon as it
saw ``cfg_req`` low. With the shortest core reset and a ring_clk period over
10.67 ns, a start that the node had withdrawn could then still run (run
015).

When the synchronized ``core_ready`` is low, the ring node withdraws a pending
request (drops ``cfg_req`` before any acknowledge), sets the sticky status bit
``WRITE_LOST`` and refuses write frames with the status *not ready*.

Snapshot (core to ring)
~~~~~~~~~~~~~~~~~~~~~~~

The core side loads a snapshot register set in clk_sol: every read-only
register of the map below (status, counters, configuration copies, trim codes,
readback row and estimates). It then raises
``snap_req``; the ring side copies the whole set into its shadow registers
when it sees the synchronized request, and acknowledges. The core drops the
request on the synchronized acknowledge and loads the next snapshot once the
acknowledge has dropped. The snapshot repeats without pause, and every shadow
copy is one consistent set taken in one clk_sol cycle.

The snapshot carries the transfer parity, which the core toggles at the edge
at which it takes a transfer. The configuration copies change at that edge,
but a start and a readback act over later edges. At the next edge the
sequencer takes a start, sets BUSY and clears DONE, PIVOT, SATURATED and
ABORTED, and a readback clears READ_TAG bit 7 (or, for a row that does not
exist, completes at once). Two edges after that, or once a readback written
in the same frame has finished, the start sets the estimates to d = 0 and
a = 1 and clears SAMPLES. The core loads no snapshot from the cycle in which
it takes a start or a readback until all of this is done, so no snapshot
that carries the parity of a start or a readback shows any of the state from
before it.

The shadow is therefore at most 9 ring_clk and 6 clk_sol periods old
(111 ns at 72 GBd), at most 9 ring_clk and 9 clk_sol periods (122 ns) across
a start, and at most 9 ring_clk and 15 clk_sol periods (143 ns) across a
start with a store readback in the same frame. A read frame is answered from
a copy of the shadow that is frozen at its command byte.

A core reset cuts the handshake on the core side only, so both sides follow
``core_ready`` around it:

- The core loads a snapshot and raises ``snap_req`` only while
  ``core_ready`` is high. A core reset clears ``snap_req`` but leaves the
  snapshot registers as they were.
- The node takes the request as low while its synchronized ``core_ready`` is
  low. It copies nothing then and drops its acknowledge.

The node copies nothing from the first edge at which it sees ``core_ready``
low, and drops its acknowledge within three ring_clk periods of that edge
(40 ns at 10 ns). The core loads its first snapshot after the reset only when
``core_ready`` is high and its synchronized acknowledge is low, so an old
acknowledge that is still high then only delays that load, and the first
request never meets an acknowledge of the old one. A copy taken in the first
ring_clk cycles of the reset, while the node still sees ``core_ready`` high,
is the last snapshot from before it, whole. The node's last copy on the old
request comes at most three ring_clk periods after ``core_ready`` falls, and
its acknowledge must reach the core more than two clk_sol periods before the
core's first load, so ring_clk must stay under 19 clk_word periods (15.2 ns
at 80 GBd, 16.9 ns at 72 GBd) when ``core_ready`` may rise 64 cycles after it
fell. The clock and reset unit raises it 64 cycles after ``rst_word`` ends,
which holds the rule to 24 clk_word periods (19.2 ns and 21.3 ns). Before
release 1.4 the core cleared the snapshot and raised the request as soon as
its reset ended, so that copy could read all zeros with CORE_READY set, and a
late synchronizer could leave the handshake a phase behind, with copies torn
by the core's next load (design review, C21 and C26).

Control ring
------------

Each lane's node has an 8-bit data input and output and a frame flag, clocked
by ring_clk. Bytes with the frame flag high form a frame; a frame ends at the
first cycle with the flag low. A node forwards every byte with a fixed latency
of three ring_clk cycles (an input register, a byte stage and an output
register), changing only the bytes described below. Idle cycles (flag low)
are forwarded with data 0.

Frame format: ``hop``, ``command``, ``n`` data bytes, ``status``.

- ``hop``: the node whose hop byte arrives as 0 is addressed. Every node
  forwards ``hop - 1`` (modulo 256), so the first node is hop 0, the second
  hop 1, and nodes after the addressed one see 255, 254 and so on.
- ``command``: bit 7 is 1 for a write and 0 for a read; bits 6..0 are the
  first register address. Data bytes access that address and the following
  ones in order.
- data: a write carries the values; a read carries any bytes, which the
  addressed node replaces with the register values.
- ``status``: the last byte of the frame. The addressed node replaces it with
  the frame status. A frame of two bytes or fewer is ignored.

Frame status:

.. list-table::
   :header-rows: 1

   * - value
     - meaning
   * - 0x01
     - done
   * - 0x02
     - refused: a run is busy (write of a configuration register or start)
   * - 0x04
     - refused: core not ready
   * - 0x08
     - refused: the previous write's transfer to the core has not finished
   * - 0x10
     - bad address (some byte fell outside the register map); nothing written

A write frame is taken whole or not at all: the holding registers are
written at the status byte, and only if the status is done. Reads are never
refused; they return the shadow (readback and status are valid only while
``CORE_READY`` reads 1). A read whose STATUS shows CORE_READY returns
registers that the core loaded after the last reset of either side, unless
its command byte reached the node before the node saw that reset: up to four
ring_clk periods after ``core_ready`` falls, with a synchronizer that resolves
late. Such a read returns the last snapshot before the reset, whole. A host
that resets the core therefore waits until STATUS shows CORE_READY 0, or for
four ring_clk periods, before it relies on a readback.

Registers
~~~~~~~~~

Writable registers (holding register in the node, copy in the core, reset
value of the copy):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - CONTROL
     - 0 start, 1 abort
     - 0
     - write only; read as 0. Start is refused while busy; abort is taken at
       any time the core is ready and ends a run at the next step boundary
   * - 0x01
     - DEPTH
     - 4..0
     - 4
     - samples per offset and pass: 2^DEPTH, values above 16 taken as 16
   * - 0x02
     - ITERATIONS
     - 3..0
     - 2
     - Gauss-Newton iterations per run; 0 taken as 1
   * - 0x03
     - LATENCY
     - 4..0
     - 8
     - L, word cycles from the tap word to its sample's strobe; taken
       within 4..19
   * - 0x04
     - SLOT_BASE
     - 3..0
     - 0
     - k: pass p samples slot 4k + p
   * - 0x05
     - DWELL
     - 4..0
     - 0
     - strobes per fine offset: 2^DWELL, taken as at most 2^DEPTH
   * - 0x06
     - DELAY_STEP
     - 7..0
     - 8
     - largest delay code change per run
   * - 0x07
     - GAIN_STEP
     - 7..0
     - 8
     - largest gain code change per run
   * - 0x08
     - READ_SPACE
     - 1..0 space, 5..2 bank
     - 0
     - readback source: 0 bank (lags 2b, 2b+1), 1 spectrum store, 2 normal
       store
   * - 0x09
     - READ_ROW
     - 6..0
     - 0
     - readback row

A write to any of 0x01..0x09 or a start is refused while a run is busy. A
write of READ_SPACE or READ_ROW while idle starts a readback of that row.

Read-only registers (from the shadow):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - meaning
   * - 0x10
     - STATUS
     - 0 BUSY, 1 DONE, 2 PIVOT (a pivot fell below the floor), 3 SATURATED
       (a code was clamped at 0 or 255), 4 STROBE_PHASE, 5 ABORTED,
       6 CORE_READY (the ring's synchronized copy, and the node has
       settled), 7 WRITE_LOST
   * - 0x11
     - RUNS
     - runs that ended with a code update, modulo 256 (a run that ends by
       PIVOT or by an abort is not counted)
   * - 0x12..0x18
     - CONFIG
     - the values in effect, the same bytes that 0x01..0x07 read, in that
       order
   * - 0x19
     - READ_TAG
     - READ_SPACE of the row now in READ_DATA, bit 7 set when valid
   * - 0x1A
     - READ_TAG_ROW
     - its row
   * - 0x1B
     - LANES
     - complex MAC lanes in the normal-equation unit (CMAC_COUNT)
   * - 0x1C..0x1D
     - BUILD_CYCLES
     - clk_sol cycles of the last normal-equation build, from the sequencer's
       go to its seeing done (the unit's count plus 2, 1,434 with two lanes),
       low byte first; kept until the next build ends
   * - 0x1E..0x1F
     - SOLVE_CYCLES
     - clk_sol cycles of the last solve, counted the same way (318 with two
       lanes), low byte first; kept until the next solve ends
   * - 0x20..0x23
     - DELAY_CODE0..3
     - delay codes of DAC phases 0..3
   * - 0x24..0x27
     - GAIN_CODE0..3
     - gain codes of DAC phases 0..3
   * - 0x28..0x2F
     - READ_DATA
     - the readback row, byte 0 = bits 7..0
   * - 0x30..0x3F
     - ESTIMATE
     - the last run's estimates d0..d3, a0..a3, 16 bits each, low byte first
   * - 0x40..0x42
     - SAMPLES
     - samples accumulated since the last start, low byte first; 0 at a
       start, counting during the passes

DONE, PIVOT, SATURATED and ABORTED clear at a start. STROBE_PHASE clears at a
core reset only. WRITE_LOST is a ring bit and clears at a ring reset or when
STATUS is read. A core reset clears BUILD_CYCLES, SOLVE_CYCLES and SAMPLES
to 0.

Every address above 0x09 is bad for writes (status 0x10), the read-only
registers included. Other addresses up to 0x4F read 0. Addresses above 0x4F
are bad for reads too, and the data bytes of a read frame past 0x4F read 0.

Sampler contract and capture
----------------------------

Symbols. A word holds 64 PAM4 symbols; symbol i is ``tap_data[2i+1:2i]`` and
symbol 0 is sent first. The code is the DAC's level code: 00 is -3, 01 is -1,
10 is +1, 11 is +3.

The block drives ``ofs_code[10:0] = {slot[5:0], fine[4:0]}``: the sampler's
next sample is taken at symbol ``slot`` of a word, plus fine/32 UI. Each
sample comes back after a fixed pipeline delay, with ``smp_tag`` equal to the
fine offset it used and ``smp_data`` a signed 10-bit value. The sample whose
strobe is at the pins in word cycle t belongs to the word at the tap pins in
cycle t - L.

Capture pipeline (clk_word):

1. ``tap_q`` registers ``tap_data`` at the pins.
2. ``word_cur <= tap_q``, ``word_prev <= word_cur``.
3. The window select forms 16 symbols of the 128-symbol sequence
   {word_prev, word_cur} ending at symbol ``slot`` of word_cur: lag l is
   symbol ``slot - l`` (of word_prev where negative, at 64 + slot - l). The
   32-bit window, lag l at bits 2l+1..2l, enters history entry 0.
4. The history shifts every cycle; entry j holds the window of the word that
   was at the tap pins 3 + j cycles earlier, j = 0..17.
5. ``smp_data``, ``smp_tag`` and ``smp_strobe`` are registered at their
   pins. In a cycle with ``strobe_q`` high, the pair register loads the sample,
   its tag and history entry L - 2, and ``pair_valid`` is high for the next
   clk_word cycle.

The slot used by the window select is the pass's slot, 4k + p, held by the
sweep for the whole pass.

Sweep
-----

A run measures four passes, p = 0, 1, 2, 3, with slot 4k + p. The fine offset
starts at 0 at the pass start and steps by one (modulo 32) after every
``dwell`` strobes, where dwell = 2^min(DWELL, DEPTH). The offset code port is
a clk_word register loaded from the sweep every clk_word cycle.

A step of the fine offset reaches ``ofs_code`` four clk_word cycles after the
strobe that completes its dwell: with that strobe at the pins in cycle t, the
new offset is at the pins from cycle t + 4 (F = 4). The slot and fine offset of
a new pass appear together, one clk_word cycle after a clk_acc edge, so
``ofs_code`` changes only in cycles of that parity.

The first 32 samples of a pass are discarded (the flush), which covers L, the
history and the sampler pipeline. The next 32 x 2^DEPTH samples are
accumulated, each into row {p, smp_tag}, and the pass then ends. Because a
pass spans whole sweeps of 32 x dwell strobes, every fine offset gets exactly
2^DEPTH samples when no sample is lost, whatever the sampler's pipeline delay.
After the last accumulated sample the sweep drains for four clk_acc cycles and
hands over to the next pass. The next pass's slot therefore appears 2 (32 + 32
x 2^DEPTH) + 16 clk_word cycles after the previous one, and after its last
step the fine offset holds until that slot change. The first sample of a row
in a pass writes its products into the row; later ones add to it, so no
clearing is needed. When no run is busy, the offset code holds its last value
(0 after reset).

Correlator and accumulator
--------------------------

Each accumulated sample s (signed 10 bits) gives 16 products
``s x level(lag l)`` of 12 bits. Row = {p[1:0], tag[4:0]}. Bank b holds lag 2b
in bits 31..0 and lag 2b + 1 in bits 63..32, as signed 32-bit bins. A bin
holds at most 2^16 products of at most 1533, so it never overflows.

Pipeline (clk_acc): the correlator registers the products, row, valid and a
first-of-row flag. At edge k the read address is the row of sample k. During
cycle k, each bank's write data is the product plus either 0 (first sample of
the row in this pass), the sum registered at edge k (the previous sample went
to the same row), or the bank's read data. At edge k + 1 the banks write and
the sum is registered. Back-to-back samples to one row never stall, and no
read depends on the macro's behaviour when reading a row being written.

Deconvolution
-------------

After the four passes, the transform computes for each DAC phase q and bin
k = 0..15:

  Y_q[k] = sum over l = 0..15 and o = 0..31 of B(row {(q + l) mod 4, o}, lag l)
  x W^(k n), with n = 32 l + o and W = exp(-j 2 pi / 512).

Lag l of row {p, o} holds the symbol sent by DAC phase (p - l) mod 4, so this
gathers phase q's response at times l + o/32 UI.

Twiddles. T[i] = round(32767 sin(pi i / 256)) for i = 0..127, and T[128] =
32767. For m = (k n) mod 512, quadrant Q = m[8:7] and i = m[6:0]:

.. list-table::
   :header-rows: 1

   * - Q
     - cos
     - sin
   * - 0
     - T[128 - i]
     - T[i]
   * - 1
     - -T[i]
     - T[128 - i]
   * - 2
     - -T[128 - i]
     - -T[i]
   * - 3
     - T[i]
     - -T[128 - i]

The accumulators (57 bits each) sum ``B x cos(m)`` into the real part and
``-B x sin(m)`` into the imaginary part, exactly. At the end,
``re = sat32((acc_re + 2^(s-1)) >>> s)`` with s = 15 + DEPTH, likewise im, and
row {q[1:0], k[3:0]} of the spectrum store gets {re in bits 31..0, im in bits
63..32}. The order is q = 0..3, then k = 0..15, then l = 0..15, then
o = 0..31, one term per clk_acc cycle: 32,768 cycles.

Sizes and margins
-----------------

- History: a sample at the pins in cycle t is registered in t + 1 and pairs
  with the word from cycle t - L, whose window entered entry 0 in t - L + 3.
  The entry is therefore L - 2, and L = 19 needs entries 0 to 17.
- Flush: 32 samples are 64 clk_word cycles, against at most 19 cycles of L,
  18 history entries and the capture and correlator stages.
- Bins: at most 2^16 products of at most 511 x 3 = 1533, which is below
  2^27, so a signed 32-bit bin never overflows.
- Transform accumulators: a 32-bit bin times a 16-bit twiddle, summed over 512
  terms, needs 32 + 16 + 9 = 57 bits.
- Spectrum: after the shift by 15 + DEPTH, ``|Y|`` is at most 1533 x 512, about
  2^20, well inside the stored 32 bits.
- Normal-equation build: 64 ceil(44 / C) + C + 22 clk_sol cycles, 1,432 for
  two lanes, so the build's cycle count times the lane count is 2,864 against
  the specification's 3,000.
- Lane hand-off: a lane loads its 64-bit result register only when it hands
  off a sum, at the first point of the next pass or after the build's last
  point. The enable saves the power of loading it in every cycle. It does
  not change what is written, because the points of a build arrive back to
  back.

Cycle counts
------------

A run at DEPTH 5 and ITERATIONS 2 takes, in clk_sol cycles (4 clk_word
cycles each):

.. list-table::
   :header-rows: 1

   * - step
     - clk_sol cycles
   * - four passes, (32 + 32 x 32 + 8) strobes each, one strobe per 2 clk_word
     - 2,128
   * - transform, 32,775 clk_acc cycles
     - 16,388
   * - two builds of 1,432 and two solves of 316
     - 3,496
   * - code update
     - about 10
   * - total, about 78 us
     - about 22,000

An iteration (build and solve) is 1,748 clk_sol cycles with two lanes.

Speed grades
------------

The block has a second speed grade for 80 GBd lanes. It carries the same
64-symbol word at 1.25 GHz and keeps the function, outline, pins, clock tree
targets and port budgets of the 72 GBd grade. The port delays stay in
picoseconds, because they come from the neighbours' clock-to-output times and
wires, and ring_clk and scan_clk stay at 10 ns. Both grades run release
1.6's RTL, with the accumulate add written as gates at 80 GBd, and the 80 GBd
grade has its own sign-off limits.

.. list-table::
   :header-rows: 1

   * - clock
     - 72 GBd
     - 80 GBd
   * - clk_word
     - 888.889 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - clk_acc
     - 1777.778 ps
     - 1600 ps
   * - clk_sol
     - 3555.556 ps
     - 3200 ps
   * - ring_clk, scan_clk
     - 10 ns
     - 10 ns

For IR analysis the register files' power is scaled with their clocks, to
3.34 mW per 128x64 bank and 1.67 mW per 64x64 store (3 mW and 1.5 mW at
72 GBd). The ten macros then draw 30.06 mW instead of 27 mW, 26.72 mW of it in
the banks.

Bounds in time
~~~~~~~~~~~~~~

Most rules of this specification count clock cycles and hold at both grades
as written. The table gives every bound that is stated in time, or that the
word clock turns into time, at both grades. Times derived from cycle counts
are rounded.

.. list-table::
   :header-rows: 1

   * - bound
     - rule
     - 72 GBd
     - 80 GBd
   * - divided clock pulse, trim_clk high time
     - one clk_word high phase
     - 444 ps
     - 400 ps
   * - rst_n low
     - at least 8 clk_word cycles
     - 7.1 ns
     - 6.4 ns
   * - ring_rst_n low
     - at least 4 ring_clk cycles
     - 40 ns
     - 40 ns
   * - core_ready low, and from the end of ``rst_word`` to core_ready
     - at least 64 clk_word cycles, more than three ring_clk periods (30 ns)
     - 56.9 ns
     - 51.2 ns
   * - one ring node
     - 3 ring_clk cycles
     - 30 ns
     - 30 ns
   * - tap word to history
     - at most 3 clk_word cycles
     - 2.67 ns
     - 2.4 ns
   * - tap word to its sample's strobe (LATENCY)
     - 4 to 19 clk_word cycles
     - 3.6 to 16.9 ns
     - 3.2 to 15.2 ns
   * - fine offset step to ``ofs_code`` (F)
     - 4 clk_word cycles
     - 3.56 ns
     - 3.2 ns
   * - strobe spacing, accumulate loop
     - one clk_acc cycle
     - 1778 ps
     - 1600 ps
   * - west ports, clk_word cycle left inside the block
     - the period less 355 ps (tap), 490 ps (sampler) and 400 ps
       (``ofs_code``)
     - 534, 399 and 489 ps
     - 445, 310 and 400 ps
   * - trim outputs, launch to capture at the DAC
     - one clk_sol period
     - 3556 ps
     - 3200 ps
   * - trim outputs, left inside the block
     - the clk_sol period less the 1.25 ns output delay
     - 2306 ps
     - 1950 ps
   * - synchronizer resolution time
     - about one period of the capturing clock: clk_word (``rst_n``),
       clk_sol (``cfg_req``, ``snap_ack``), ring_clk (the others)
     - 889 ps, 3556 ps, 10 ns
     - 800 ps, 3200 ps, 10 ns
   * - shadow age between read frames
     - at most 9 ring_clk and 6 clk_sol periods; 9 ring_clk and 9 clk_sol
       periods across a start, 15 with a store readback in its frame
     - 111 ns, 122 ns, 143 ns
     - 109 ns, 119 ns, 138 ns
   * - run at DEPTH 5 and ITERATIONS 2
     - about 22,000 clk_sol cycles
     - about 78 us
     - about 70 us
   * - one iteration with two lanes
     - 1,748 clk_sol cycles
     - 6.2 us
     - 5.6 us
   * - end of a stalled run, from the core taking its abort
     - at most 24 clk_sol cycles
     - 85 ns
     - 77 ns
   * - busy window of release 1.0 (design review, C12)
     - ring_clk under two clk_sol periods
     - 7.1 ns
     - 6.4 ns
   * - ring reset cutting a start's transfer (design review, C17)
     - any ratio with irregular edges; not reached at 10 ns with one late
       synchronizer
     - closed from release 1.4
     - closed from release 1.3
   * - settle window after a ring reset or the return of core_ready, at
       10 ns ring_clk, without read frames
     - three or four snapshot round trips (release 1.4)
     - up to about 320 ns
     - up to about 310 ns
   * - core reset race of release 1.0 (design review, C13)
     - ring_clk over 12 clk_word cycles
     - 10.67 ns
     - 9.6 ns

The core reset race is the one bound that the 80 GBd grade crosses. Its
specified ring_clk of 10 ns is 12.5 clk_word cycles, so release 1.0's ring
node can take a start that it had withdrawn and run it after a core reset of
the minimum length, at nominal clocks (design review, C14). Release 1.1's
acknowledge rule closes the race at both grades. It needs the node to see
core_ready low and withdraw the request before core_ready rises again. The
node does so within three ring_clk periods (30 ns), and core_ready stays low
for 51.2 ns at least. The grade must therefore be built from release 1.1's RTL
and never from release 1.0's.

The busy window of release 1.0 and the ring reset case move further from the
specified ring_clk, from 7.1 ns to 6.4 ns. The busy window run
(``+test=busy_window +seed=15``) on release 1.0 at ``+period_ns=0.8`` took no
write in 300 starts with ring_clk at 10 ns and 7 ns, and 2 with ring_clk at
6 ns. As at 72 GBd, a snapshot acknowledge synchronizer that resolves a cycle
late lets the start's commit and the acknowledge's fall share one ring_clk
edge, so release 1.0 can reach the busy window at 10 ns all the same, which RTL
simulation cannot show. Release 1.1 closes it, and its model check holds at
any clock ratio (design review, C12).

A ring reset that cuts a start's transfer can let release 1.1's node settle on
two copies of a snapshot that the core loaded as it took the start (design
review, C17). The model check reaches it at clock ratios with irregular
edges, but not at 10 ns with one synchronizer resolving a cycle late, at
either grade (C19), and RTL simulation with regular clocks never reaches it.
The 80 GBd grade closes it from release 1.3 and the 72 GBd grade from release
1.4, whose ECO on release 1.1's layout adds the settle rule in new cells.

LATENCY counts clk_word cycles. A lane whose delay from the tap pins to the
sample's strobe is fixed in time needs a LATENCY about 11% larger at
80 GBd, and a delay over 15.2 ns no longer fits in 19 cycles.

trim_clk is high for 400 ps, and the DAC's trim registers must accept that
pulse. The DAC keeps its 1.25 ns of the trim path, so the block's share
shrinks by 356 ps. At the west ports the block's share shrinks by 89 ps, and
the sampler inputs leave it 310 ps.

The bounds on the shadow's age fall by 2 to 5 ns, to 109 ns, 119 ns and 138 ns.

No synchronizer MTBF is specified for either grade. At 80 GBd the ``rst_n``
synchronizer loses 89 ps of resolution time and the clk_sol synchronizers
356 ps, and the clk_sol ones sample 11% more often. The ring_clk
synchronizers do not change. We have no resolution time constant for the
kit's flops, so this is not turned into an MTBF.

Compact derivative
------------------

The compact derivative is the 72 GBd grade in a die at most 120 um from
north to south and at most 17,000 um², with its own sign-off limits
(``fulnek_txcal_compact``; the top module stays ``fulnek_txcal``). Its
function, ports, port budgets, clocks, modes, resets and every rule of this
specification are those of the 72 GBd grade, and its netlist is
synthesized from that grade's sources. Only the outline, the macro places,
the pin positions and the spare cells differ (*Floorplan*, section Compact
derivative).

Run sequence
------------

A start (when idle and ready) clears DONE, PIVOT, SATURATED and ABORTED, sets
BUSY, sets the estimates to d = 0 and a = 1, and clears SAMPLES. No
snapshot that carries the start's transfer parity shows the state from
before these (Snapshot). Then:

1. four passes, p = 0..3;
2. the transform;
3. ITERATIONS Gauss-Newton iterations, each a normal-equation build then a
   solve, on the stored spectrum;
4. one code update: each code moves by the rounded estimate, limited to
   DELAY_STEP or GAIN_STEP and saturated to 0..255; ``trim_update`` pulses for
   one clk_sol cycle with the new codes on the trim ports;
5. RUNS increments, DONE is set and BUSY clears.

A pivot below the floor ends the run after the solve with PIVOT set and no
code update. Abort ends the run at the next step boundary (after the current
pass, transform, build or solve) with ABORTED set and no code update. The
sequencer drops its pass request two clk_sol edges after it takes the abort. A
pass that then gets no sample pair for 32 clk_acc cycles is stopped, drained
and ended as if complete, so a run that the sampler has stalled ends within 22
clk_sol cycles (78 ns at 72 GBd) of the dropped request; a pass that still
gets pairs runs to its end. Formats, cycle counts and the code update are in
*Fulnek-TXCAL numerics*.

Trim outputs
------------

``trim_delay[8q+7:8q]`` and ``trim_gain[8q+7:8q]`` carry phase q's codes from
clk_sol registers at the east pins. ``trim_clk`` is clk_sol forwarded to the
pin; the DAC's trim registers load on a rising ``trim_clk`` edge while
``trim_update`` is high, and only then. Codes reset to 128.

Readback
--------

A write of READ_SPACE or READ_ROW while idle reads one row: a bank row
(READ_SPACE bank b, the bank's 64-bit row), a spectrum store row or a normal
store row. The data appears in READ_DATA with READ_TAG and READ_TAG_ROW once
the snapshot has carried it, within a microsecond. The readback is pending
from the status byte that accepts its write. Until the shadow carries that
write's transfer parity, the node reads READ_TAG bit 7 as 0, and the core
loads no snapshot with that parity until bit 7 is clear or READ_TAG shows
the new request (Snapshot), so no shadow shows the previous row as valid
with the new parity.

Clock trees
-----------

All three synchronous trees are built to one arrival target of about 325 ps
at their registers, at SS with the late derate. The caps are 350 ps for
clk_word and 420 ps for clk_acc and clk_sol (through the divider gates), so
with 5% OCV the late arrival is about 341 ps, inside both. Skew is bounded to
80 ps within each domain and at every register pair that crosses between
clk_word, clk_acc and clk_sol. Unequal targets (for example 290 ps and
340 ps) would use the whole 80 ps at the crossings before any spread within
a tree, because the trees share only the root mux.

The bank clock pins are taken off the tree before clock tree synthesis and
hung on the register tree afterwards, so the banks are clocked with the
registers that feed them.

RTL freeze
----------

The RTL is frozen at commit 8d5aa93, after the first whole sign-off run on a
routed layout in both modes. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The outline at freeze follows from that RTL's netlist at 52% starting
utilization (standard cells after the scan swap plus macros, over the core):

- cells 7,416 um² (46,135 cells, 8,500 flops counted as scan flops) and
  macros 2,715 um², so the core needs 19,483 um²;
- the bank column (four banks on a 38.88 um pitch, 150.24 um) with a halo and
  one macro grid step above and below sets the core height, 159.840 um;
- the width is 19,483 / 159.84 = 121.89 um, rounded up to the 0.432 um site
  grid, 122.256 um.

The core is 122.256 x 159.840 um and the die, with 2.16 um on each side,
126.576 x 164.160 um. The aspect is 1.31, within 2:1.

Unit interfaces
---------------

Instance names and modules are fixed: u_clock_reset (clock_reset), u_capture
(pattern_capture), u_sweep (sweep_control), u_correlator (correlator),
u_accumulator (accumulator, with u_bank_0..7 of bank_ram), u_deconvolution
(deconvolution), u_spectrum_ram (store_ram), u_normal_equation
(normal_equation), u_normal_ram (store_ram), u_solver (solver), u_sequencer
(calibration_sequencer), u_ring (control_ring). Wrappers: clock_gate (ICG),
clock_mux, sync_2ff, bank_ram (fakeregfile_128x64), store_ram
(fakeregfile_64x64). Between units of different synchronous clocks,
handshakes are levels: a ``*_go`` level held until the matching ``*_done``
level rises, then dropped, after which ``*_done`` drops. An abort drops
``pass_go`` early. The sweep then ends its pass (Run sequence) and holds
``pass_done`` for at least one clk_sol cycle, so the sequencer still sees it.
