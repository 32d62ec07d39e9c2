Fulnek-TXCAL numerics
=====================

The normal-equation unit and the solver run Gauss-Newton steps on the stored
spectrum. This document fixes every format, rounding and order, so that the
reference model and the RTL agree bit for bit.

Formats shared by the units
---------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - spectrum Y_q[k]
     - {im, re}, each signed 32 bits (see the specification, Deconvolution)
   * - delay estimate d_q
     - signed 16 bits, LSB 2^-10 UI
   * - gain estimate a_q
     - unsigned 16 bits, LSB 2^-14 (16384 is 1.0)
   * - unknowns x_0..x_7
     - d_0..d_3, a_0..a_3, each in its own LSB
   * - normal store rows 0..35
     - A_ij for i <= j, row i*8 - i*(i-1)/2 + (j - i), signed 64 bits
   * - normal store rows 36..43
     - b_i, row 36 + i, signed 64 bits
   * - normal store rows 44..63
     - solver workspace

A and b share one positive scale, so the Gauss-Newton step in estimate LSBs is
the solution of A dx = b. A already holds the common-mode penalty.

The angular frequency of bin k is w_k = 2 pi k / 16 rad per UI, and the model
of phase q's spectrum is Y_q[k] = a_q exp(-j w_k d_q) R[k], where R[k] is the
mean over p of Z_p[k] = Y_p[k] exp(+j w_k d_p) / a_p.

.. NORMAL-EQUATION BUILD (section owned by the normal-equation unit)

.. SOLVER AND CODE UPDATE (section owned by the solver)

DAC and sampler model
---------------------

The testbench drives the tap bus and the sampler port from a model of the
lane's DAC and monitor sampler, and the reference model computes the same
samples. Every step below is integer arithmetic with the rounding given, so
the two agree bit for bit. Products and sums are signed 64-bit.

Symbol source
~~~~~~~~~~~~~

Symbols come from a 31-bit linear feedback shift register ``r`` with the
polynomial x^31 + x^28 + 1 and the seed 31'h1A2B3C4D. One step is::

  b = r[30] ^ r[27]
  r = {r[29:0], b}

and its output is ``b``. Each symbol takes two steps. The first output bit is
bit 1 of the level code and the second is bit 0. The 64 symbols of a word are
formed in order, symbol 0 first, and symbol i goes to ``tap_data[2i+1:2i]``.
From the seed, the first word is 128'h3C85BFB6A1CEA8BE0A3E06C1813E5B96
(codes 2, 1, 1, 2, 3, 2, ...).

The source is restarted at the start of every pass. The restart cycle c0 is
the first clk_word cycle in which ``ofs_code`` at the pins shows the slot of
the new pass, that is, the first cycle whose slot field differs from the
previous cycle's. The word driven on ``tap_data`` in cycle c0 is word 0, and
word u is driven in cycle c0 + u. The register is loaded with the seed before
word u is formed in every cycle with u mod N = 0, where N = 64 x 2^DEPTH, so
the symbols repeat with a period of N words. Before the first restart and
after the last pass the source simply keeps stepping.

A pass is found only through its slot change. Consecutive passes of a run
always change the slot, and so does the first pass of a run that follows
another run (slot 4k + 3 before, 4k after). After a core reset ``ofs_code``
reads 0, so the first run after a core reset must have a SLOT_BASE other
than 0.

Sampler timing
~~~~~~~~~~~~~~

The testbench asserts ``smp_strobe`` in every other clk_word cycle. The
sample returned with the strobe at the pins in cycle t is taken on the word at
the tap pins in cycle t - L, at the slot and fine offset shown by ``ofs_code``
at the pins in cycle t - L, and its ``smp_tag`` is that fine offset. The
testbench sets LATENCY to L.

We rely on two properties of the sweep, and the testbench asserts both:

- ``ofs_code`` changes only in cycles c with c - t = F (mod 2), where t is any
  strobe cycle and F is the delay from a strobe at the pins to the change of
  ``ofs_code`` that it causes (the specification, Sweep);
- after the slot changes in cycle c0, the fine offset at the pins is
  floor((c - c0) / (2 x dwell)) mod 32 until the next slot change.

The samples of a pass are therefore taken at words u = 2j + e, j = 0, 1, ...,
with e = (L + F) mod 2 and fine offset f = floor(j / dwell) mod 32. The pass
accumulates 32 x 2^DEPTH consecutive strobes after its flush. Fine offset and
symbols repeat together with exactly that period (2^DEPTH / dwell sweeps, and
N words at two words per strobe), so every bank row is the sum over
j = 0 .. 32 x 2^DEPTH - 1 with the words taken modulo N, whichever strobes the
flush leaves. Only the parity e of L + F enters the result.

DAC and sampler
~~~~~~~~~~~~~~~

Symbol n, the i-th symbol of its word, is sent by DAC phase i mod 4. Its
level is -3, -1, +1 or +3 for codes 00, 01, 10 and 11. Each phase q has a
total delay and gain::

  delay[q] = delay_error[q] + 2 x (delay_code[q] - 128)          (1/256 UI)
  gain[q]  = 65536 + gain_error[q] + 128 x (gain_code[q] - 128)   (1/65536)

A higher delay code delays the phase by 2^-7 UI per code, and a higher gain
code raises its amplitude by 2^-9 per code. The codes are the trim codes that
the DAC last loaded (128 after a core reset); the DAC loads new codes at a
rising ``trim_clk`` edge with ``trim_update`` high, and a run's samples all
use the codes loaded before its start.

The pulse ``pulse[x]`` is the response at x/256 UI after a symbol's nominal
instant, for x = 0 .. 4095, and 0 outside that range. It is a Gaussian-filtered
NRZ pulse (1 UI wide, sigma 0.3 UI, starting at 1.5 UI) with a 30% first-order
tail of time constant 1.2 UI, scaled so that its samples at any fixed phase
sum to about 32,000. Its peak is 23,478 at 2.05 UI. The table is
tests/cases/dac_pulse.hex, written by model/gen_pulse.py: one comment line,
then 4096 lines of 16-bit two's complement hex.

The sample at slot s and fine offset f of word u sums the 20 symbols around
its instant. For m = -2 .. 17, symbol n is symbol s - m of word u, counted
into word u - 1 when s - m is negative and into word u + 1 when it exceeds
63. With q = (s - m) mod 4 its phase::

  x      = 256 m + 8 f + sampler_delay - delay[q]
  v      = sum over m of level(n) x gain[q] x pulse[x]
  w      = v x sampler_gain
  sample = sat10(((w + 2^39) >>> 40) + sampler_offset)

where sat10 limits to -512 .. 511. ``sampler_delay`` (1/256 UI, positive is
later), ``sampler_gain`` (65536 is 1.0) and ``sampler_offset`` (LSB) are
common to all phases.

.. list-table:: Testbench parameters of the DAC model
   :header-rows: 1

   * - parameter
     - unit
     - range
     - default
   * - delay_error[0..3]
     - 1/256 UI
     - -128 .. 128
     - 0
   * - gain_error[0..3]
     - 1/65536
     - -4096 .. 4096
     - 0
   * - sampler_delay
     - 1/256 UI
     - -127 .. 127
     - 0
   * - sampler_gain
     - 1/65536
     - 62259 .. 68813 (plus or minus 5%)
     - 65536
   * - sampler_offset
     - LSB
     - -16 .. 16
     - 0

Within these ranges the window m = -2 .. 17 holds every symbol with x inside
the table. With unit gains the largest sample is 375, so a run stays clear of
saturation unless gains and codes together exceed about 1.3. The worst case
(all ranges at their limits and a code at 255) can saturate, and the model
computes that case by the same rule.

Convergence in closed loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

A code that cancels its phase's error is, as a real number::

  delay_target[q] = 128 - delay_error[q] / 2
  gain_target[q]  = 128 - gain_error[q] / 128

The common delay and gain of the four phases cannot be measured, and the
solve holds the sum of its steps at zero, so only the spread of the codes
converges. For each kind of code we take the deviation from the phase mean::

  dev[q] = (code[q] - mean(code)) - (target[q] - mean(target))

The closed-loop test starts from codes 128, with every delay_error within
plus or minus 24, every gain_error within plus or minus 1536, DEPTH of at
least 5 and both step limits at 8. It requires that:

- after every run, each code whose deviation was more than 2 codes has moved
  toward its target and does not pass it by more than 2 codes;
- after the third run, every deviation is within plus or minus 2 codes;
- the mean of each kind of code stays within 1 code of 128;
- with a sampler_delay, sampler_gain or sampler_offset inside its range and
  the same phase errors, the codes after each run differ from those of the run
  without it by at most 1 code.
