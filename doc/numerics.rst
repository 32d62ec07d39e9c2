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

Normal-equation build
---------------------

The build linearizes the residual of every point {q, k},
r_q[k] = Y_q[k] - M_q R[k] with M_q = a_q exp(-j w_k d_q), around the current
estimates. Its exact derivatives are dr_q/dd_p = j w_k M_q H_qp and
dr_q/da_p = -M_q H_qp / a_p, with H_qp = delta_qp R - Z_p / 4.

We weight each point by 1/a_q^2, taken at the current estimates and held
fixed for the step. Because M_q has magnitude a_q and Y_q = M_q Z_q, the weighted
problem is the same as the one in the aligned domain, where the residual and
its derivatives at the current estimates are

- rho_q = Z_q - R,
- d rho_q / dd_p = j w_k H_qp,
- d rho_q / da_p = -H_qp / a_p.

The unit therefore never rotates back to the measured phase and never
multiplies by a_q. The weight does not move a noise-free solution, and both
unobservable directions stay exactly null: a common delay step, and a gain
step proportional to (a_0, ..., a_3), leave every weighted residual unchanged.

Arithmetic
~~~~~~~~~~

Every quantity is a two's complement integer. Two operations lose bits:

- round(x, s) = (x + 2^(s-1)) >>> s, an arithmetic shift, so halves round up;
- sat_n(x) clamps x to the signed n-bit range.

All sums are exact and no other rounding or saturation occurs. On a complex
value both operations act on each part. Multiplying by j maps x + jy to
-y + jx.

Tables
~~~~~~

The three tables are written by ``model/gen_ne_tables.py`` into the RTL table
module ``rtl/ne_tables.v`` and into ``model/ne_tables.json`` for the model.
No entry falls on a tie, so the nearest integer is unambiguous.

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - value
   * - T (coarse sine)
     - i = 0..128
     - round to nearest of 16384 sin(pi i / 256)
   * - F (fine sine)
     - f = 0..31
     - round to nearest of 16384 sin(2 pi f / 16384)
   * - W (bin frequency)
     - k = 0..15
     - round to nearest of 256 x 2 pi k

Reciprocals
~~~~~~~~~~~

Once per build, before the first point, each gain estimate is clamped to
a'_p = min(max(a_p, 8192), 32767), that is to 0.5 up to just below 2.0, and

  inv_p = floor(2^28 / a'_p)

is 1/a_p with LSB 2^-14, between 8192 and 32768. The clamp only keeps a
corrupt estimate from dividing by zero, since gains stay within 0.5 to 1.5 in
practice. The estimates are sampled at the start of the build and held.

Rotation
~~~~~~~~

For bin k and phase p, the phase word is the low 14 bits of the product of k
and the signed delay estimate d_p:

  phi = (k d_p) mod 2^14, in turns of 2^-14, since w_k d_p = 2 pi k d_p / 2^14.

With Q = phi[13:12], i = phi[11:5] and f = phi[4:0], the coarse pair is

.. list-table::
   :header-rows: 1

   * - Q
     - c0
     - s0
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

and the fine step turns it by 2 pi f / 2^14 to first order:

  c = c0 - round(s0 F[f], 14),   s = s0 + round(c0 F[f], 14).

So c + js is 2^14 exp(+j w_k d_p) within about two LSBs.

Aligned spectra
~~~~~~~~~~~~~~~

Row {p, k} of the spectrum store gives y = sat_21(Y_p[k]); the transform
keeps the magnitude of Y below 786,432, so the clamp never acts on a real spectrum. Then, for
each p,

- X_p = round(y (c + js), 14), that is round(y_re c - y_im s, 14) and
  round(y_re s + y_im c, 14),
- Z_p = round(X_p inv_p, 14), the aligned spectrum Y_p exp(+j w_k d_p) / a_p,
- D_p = round(Z_p W[k], 16), which is 2 pi k 2^-8 Z_p,
- G_p = round(Z_p inv_p, 22), which is 2^-8 Z_p / a_p,

and over the four phases of bin k, S = sum of Z_p and SD = sum of D_p.

Jacobian and residual
~~~~~~~~~~~~~~~~~~~~~

Point {q, k} has eight complex columns J_0..J_7 (J_p for delay d_p, J_{4+p}
for gain a_p) and the complex residual term r:

.. list-table::
   :header-rows: 1

   * - term
     - p = q
     - p != q
   * - J_p (delay)
     - j (SD - D_q)
     - -j D_p
   * - J_{4+p} (gain)
     - -round((S - Z_q) inv_q, 22)
     - G_p
   * - r
     - S - 4 Z_q
     -

J_i is 256 times the derivative of the weighted residual per estimate LSB
(2^-10 UI for delay, 2^-14 for gain), and r/4 is 256 times the negated
weighted residual, both in units of the aligned spectrum. The four delay
columns of every point add up to exactly zero, so the common delay is null in
A and b without rounding error.

Entries and penalty
~~~~~~~~~~~~~~~~~~~

With Re(conj(u) v) = u_re v_re + u_im v_im, summed over the 64 points,

- A_ij = sum Re(conj(J_i) J_j) + P_ij, for 0 <= i <= j <= 7,
- b_i = 64 x sum Re(conj(J_i) r),

where P_ij = lambda = 2^24 when i and j are both delays (below 4) or both
gains (4 and above), and 0 otherwise. A and b are then 2^16 times the weighted
J^T J and J^T(-rho), and A dx = b gives the step in estimate LSBs. Entry e is
written to normal-store row e as a signed 64-bit value: e = i x 8 -
i(i - 1)/2 + (j - i) for A_ij, and e = 36 + i for b_i.

The penalty adds lambda (sum of the step over the block)^2 to the quadratic
model. The columns give no gradient along the common delay, nor along a gain
step proportional to the estimates, so the solution is the same for every
lambda above zero, up to rounding. Lambda only sets the pivot that the solver
meets on the common mode, about 4 lambda. We chose it near the gain diagonal of
a moderate spectrum: a pulse of 12,000 at bin 0 gives gain diagonals of about
1.7 x 10^7 and delay diagonals of about 3 x 10^8, and full-scale spectra give
about 2^12 times more.

Widths
~~~~~~

The bounds below are on the magnitude of the complex value, which also bounds
each part. They follow from magnitudes of at most 2^20 sqrt(2) for y and
16,387 for c + js, and from inv_p <= 2^15. No value can overflow its width, so there is no saturation
after the input.

.. list-table::
   :header-rows: 1

   * - quantity
     - signed width per part
     - bound
   * - y
     - 21
     - 1,482,911
   * - c, s
     - 16
     - 16,385 per part
   * - X_p
     - 22
     - 1,483,200
   * - Z_p
     - 23
     - 2,966,300
   * - D_p
     - 22
     - 1,092,100
   * - SD
     - 24
     - 4,368,100
   * - G_p
     - 16
     - 23,200
   * - S
     - 25
     - 11,865,000
   * - S - Z_q
     - 25
     - 8,898,800
   * - delay columns
     - 23
     - 3,276,100
   * - gain columns
     - 18
     - 69,600
   * - r
     - 26
     - 17,797,500
   * - one term Re(conj(J_i) v)
     - 47
     - 2^45.8
   * - sum over 64 points
     - 53
     - 2^51.8
   * - b_i
     - 59
     - 2^57.8

Order and cycles
~~~~~~~~~~~~~~~~

Points run k-major: n = 4k + q for k = 0..15 and q = 0..3. The spectrum is
read one row per clk_sol cycle in the same order, row {p, k} for p = 0..3
within each k, so the four rows of bin k are in the unit before its four
points leave it.

Entries are accumulated entry-major by CMAC_COUNT lanes (C). In pass
s = 0 .. ceil(44 / C) - 1, lane m takes entry e = sC + m, or is idle when
e > 43. It sums that entry over the 64 points in its own 64-bit register,
then moves the sum, with lambda added or the factor 64 applied, into its
result register and starts the next entry from zero. The result registers of
pass s are written to the normal store one per cycle, lane 0 first, during
pass s + 1, and those of the last pass after its last point. Every sum is
exact, so the order of the points does not change a result, and a model may
compute each entry directly.

The reciprocals take eight cycles. The first read is issued four cycles after
the start, so that its row reaches the gain multipliers just as they are final.
``build_done`` rises 64 ceil(44 / C) + C + 22 clk_sol cycles after the edge at
which the unit first samples ``build_go`` high:

.. list-table::
   :header-rows: 1

   * - C
     - passes
     - build cycles
     - build cycles x C
   * - 1
     - 44
     - 2,839
     - 2,839
   * - 2
     - 22
     - 1,432
     - 2,864
   * - 3
     - 15
     - 985
     - 2,955

Solver and code update
----------------------

The solver factors A = L D L^T in place in the normal store, solves for the
step and adds it to the estimates. Every product goes through one signed
32 x 32 bit multiplier. A and b are brought into 32-bit words by one block
shift, so that the largest diagonal lies in a fixed binade, and each pivot's
reciprocal comes from a small seed table and two Newton-Raphson steps.

Notation
~~~~~~~~

All values are integers.

- ``rnd(v, s)`` rounds half up: for s > 0 it is ``(v + 2^(s-1)) >> s`` with an
  arithmetic (floor) shift, for s = 0 it is v, and for s < 0 it is
  ``v * 2^-s``, exact.
- ``sat32(v)`` clamps v to -2^31 .. 2^31 - 1.
- ``lead(v)`` is the position of the leading one of a positive v (lead(1) = 0).
- ``r(i, j)`` is the normal-store row of entry (i, j), i <= j, as in the
  formats table.

Block shift
~~~~~~~~~~~

M is the largest of the eight diagonal entries A_jj (signed 64 bits). The
shift is ``sA = lead(M) - 29`` if M > 0, otherwise sA = 0, so sA lies in
-29 .. 33. The working copies are

- ``A'_ij = sat32(rnd(A_ij, sA))``,
- ``b'_i = sat32(rnd(b_i, sA + 14))``,

so the largest diagonal of A' lies in 2^29 .. 2^30 when M > 0.

The extra 14 bits on b set the range of the step. A' dx = b' 2^14 is the
system in estimate LSBs, and with the largest diagonal near 2^30 a 32-bit b'
still holds a step of 2^15 LSB on the strongest unknown.

Each entry is rounded once, from the 64-bit store value, when the
factorization first reads it. No shifted copy is written back.

Factorization and forward substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factorization is left-looking, column j = 0 .. 7 in order. Row 8 of the
working matrix is the right-hand side, so the forward substitution and the
division by D come out of the same loop. For column j:

.. code-block:: text

   D_j  = sat32(rnd(A'_jj * 2^20 - sum_{k<j} L_jk * W_jk, 20))
   W_ij = sat32(rnd(A'_ij * 2^20 - sum_{k<j} L_ik * W_jk, 20))    i = j+1 .. 7
   y_j  = sat32(rnd(b'_j  * 2^26 - sum_{k<j} z_k  * W_jk, 26))
   L_ij = sat32(rnd(W_ij * r_j, 11 + p_j))                           i = j+1 .. 7
   z_j  = sat32(rnd(y_j  * r_j,  5 + p_j))

Each sum is exact before the single rounding (the accumulator is 66 bits
wide), so the order of its terms does not matter. The formats are:

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - scale
   * - A'_ij, W_ij, D_j
     - signed 32
     - A 2^-sA
   * - b'_i, y_i
     - signed 32
     - b 2^-(sA+14)
   * - L_ij
     - signed 32
     - 2^-20 (range +-2^11)
   * - z_i, x_i
     - signed 32
     - 2^-12 estimate LSB
   * - r_j
     - signed 32, positive
     - 2^61 / n_j
   * - accumulator
     - signed 66
     - product

W_ij is L_ij D_j before the division. The L and y sums use 2^26 because z is
kept in 2^-12 estimate LSBs: z_k W_jk / 2^26 equals L_jk y_k.

Pivot floor
~~~~~~~~~~~

The floor is the ten leading bits of M, ``F = floor(M * 2^-(sA+20))``, between
2^9 and 2^10 - 1 (F = 0 when M <= 0). It is 2^-20 of the largest diagonal of
A' within a factor of two, and it is taken from M before rounding, so it needs
no adder. A pivot fails when ``D_j <= 0`` or ``D_j < F``. The solve then stops, PIVOT is reported with ``solve_done``, the
estimates are left unchanged and no row of column j or later is written.

We chose 2^-20 for three reasons:

- For a positive semi-definite A, ``L_ij^2 D_j <= A'_ii <= 2^30``, so a
  pivot at the floor keeps ``|L_ij| <= 2^10.5``. The L format holds 2^11.
- A' carries 30 bits below the largest diagonal. At the floor a pivot still
  has about ten significant bits after up to seven rounded updates.
- The gain diagonals sit below the delay diagonals by the squared ratio of
  the two LSBs, 2^4 w_k, which is 2^8 to 2^11 over the bins used. With the
  common-mode penalty in place, the floor leaves about 2^9 for the
  conditioning within each block, and a solve that gets below it has lost the
  digits that matter for the step.

M <= 0 makes sA = 0 and D_0 <= 0, so that case fails at column 0.

Reciprocal
~~~~~~~~~~

For a pivot that passes, ``p_j = lead(D_j)`` (9 .. 30) and
``n_j = D_j * 2^(30 - p_j)``, so n_j lies in 2^30 .. 2^31 - 1. The seed is
``r = T[(n_j >> 25) - 32] * 2^22``, with the table below, and two
Newton-Raphson steps follow:

.. code-block:: text

   e = sat32(rnd(2^61 - n_j * r, 29))
   r = sat32(r + rnd(r * e, 32))

After the second step r_j = r, about 2^61 / n_j with a relative error near
2^-24, and 1 / D_j is r_j 2^-(31 + p_j). r_j reaches 2^31 - 1 only for
n_j = 2^30, where the sat32 clamps it.

``T[i] = round(2^14 / (32.5 + i))``, i = 0 .. 31:

.. code-block:: text

   504 489 475 462 449 437 426 415 405 395 386 377 368 360 352 345
   338 331 324 318 312 306 301 295 290 285 280 275 271 266 262 258

Back substitution and step
~~~~~~~~~~~~~~~~~~~~~~~~~~

For i = 7 down to 0:

.. code-block:: text

   x_i = sat32(rnd(z_i * 2^20 - sum_{k>i} L_ki * x_k, 20))

so x_7 = z_7. The step in estimate LSBs is ``dx_i = rnd(x_i, 12)``, and it is
added to the estimates with saturation to their formats:

- ``d_q = clamp(d_q + dx_q, -32768, 32767)``
- ``a_q = clamp(a_q + dx_(4+q), 0, 65535)``

A positive dx means a later phase or a stronger gain, as in the model of
Y_q[k] above. Every estimate is updated only when all eight pivots pass.

Normal store after a solve
~~~~~~~~~~~~~~~~~~~~~~~~~~

The solve overwrites the rows below, column by column. A readback after a run
returns them. Values are two's complement.

.. list-table::
   :header-rows: 1

   * - row
     - bits 63..32
     - bits 31..0
   * - r(j, j)
     - 0
     - D_j
   * - r(j, i), j < i
     - L_ij
     - W_ij
   * - 36 + j
     - z_j
     - y_j
   * - 44 + i
     - sign extension of x_i
     - x_i

Rows 52 .. 63 are not touched. After a PIVOT at column j, the rows of
columns 0 .. j-1 and rows 36 .. 35+j hold their new values and every other row
keeps the values of the build.

Schedule and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

The schedule does not depend on the data. Cycle 0 is the clk_sol cycle after
the edge at which the solver first samples ``solve_go`` high.

- Cycles 0 .. 7 read the eight diagonal rows, and sA is ready after cycle 9.
- Column j issues (9 - j)(j + 1) multiply-accumulate reads back to back: the
  D_j row, the W_ij rows and the y_j row, each stream starting with its base
  entry. The reciprocal takes the next nine cycles, and the 8 - j L and z
  products follow one per cycle. Columns start at cycles 9, 35, 67, 103, 141,
  179, 215 and 247.
- x_7 is z_7 itself. The back substitution streams for i = 6 down to 0 start
  28 cycles after column 7 and are 3, 3, 4, 5, 6 and 7 cycles apart.

``solve_done`` rises in cycle 316 for a solve that passes every pivot, well
inside the budget of about 400 cycles. A PIVOT at column j raises it in cycle
C_j + j + 6, where C_j is the column's start, and in cycle 15 for column 0.

Code update
~~~~~~~~~~~

The code update runs once at the end of a run, from the estimates of the last
solve. A delay code LSB is 2^-7 UI (8 LSB of d) and a gain code LSB is 2^-9
(32 LSB of a). A higher code means more delay or more gain. The correction
removes the estimated error: a phase estimated late has its delay code
lowered, and a phase estimated strong has its gain code lowered.

For each phase q:

.. code-block:: text

   cd_q = clamp(rnd(d_q, 3),         -DELAY_STEP, DELAY_STEP)
   cg_q = clamp(rnd(a_q - 16384, 5), -GAIN_STEP,  GAIN_STEP)
   delay_code_q = clamp(delay_code_q - cd_q, 0, 255)
   gain_code_q  = clamp(gain_code_q  - cg_q, 0, 255)

DELAY_STEP and GAIN_STEP are the unsigned ring values (0 .. 255); a step of 0
freezes that kind of code. SATURATED is set when any of the eight differences
falls outside 0 .. 255 before the last clamp. A code that lands exactly on 0
or 255 does not set it. The estimates are not changed by the update.

.. list-table::
   :header-rows: 1

   * - code
     - estimate
     - step limit
     - correction
     - new code
     - SATURATED
   * - 128
     - d = 12 (1.5 codes)
     - 8
     - 2
     - 126
     - no
   * - 128
     - d = -12
     - 8
     - -1
     - 129
     - no
   * - 128
     - d = 200
     - 8
     - 8
     - 120
     - no
   * - 252
     - d = -48
     - 8
     - -6
     - 255
     - yes
   * - 1
     - a = 16384 + 128
     - 8
     - 4
     - 0
     - yes
   * - 3
     - a = 16384 - 16
     - 8
     - 0
     - 3
     - no

All eight new codes reach the trim ports together and ``trim_update`` is high
for exactly one clk_sol cycle with them. That is cycle 9 after the edge at
which the solver first samples ``update_go`` high, and ``update_done`` rises in
the same cycle.

DAC and sampler model
---------------------

The testbench drives the tap bus and the sampler port from a model of the
lane's DAC and monitor sampler, and the reference model computes the same
samples. Every step below is integer arithmetic with the rounding given, so
the two agree bit for bit. Products and sums are signed 64-bit.

Symbol source
~~~~~~~~~~~~~

The symbols are chosen so that, within each fine offset of a pass, symbols at
different distances from the sampling instant are exactly uncorrelated. The
bank rows then hold the averaged pulse response without the data noise of
random symbols, and a short run measures the phase errors to a small fraction
of a code (random symbols at DEPTH 8 still leave gain errors of about 10
codes).

The source is restarted at the start of every pass. The restart cycle c0 is
the first clk_word cycle in which ``ofs_code`` at the pins shows the slot of
the new pass, that is, the first cycle whose slot field differs from the
previous cycle's. Word u is the word driven on ``tap_data`` in cycle c0 + u,
and it belongs to the strobe index::

  J = floor((u + 1 - e) / 2) mod (32 x 2^DEPTH)

where e = (t - L - c0) mod 2 for the strobe cycles t. The sample of strobe
index j is taken on word 2j + e (see Sampler timing below), and the word
before it has the same index. Symbol i of word u, sent on
``tap_data[2i+1:2i]``, has the level code::

  c    = i mod 32
  code = {parity(J & mask(2c + 1)), parity(J & mask(2c + 2))} ^ K[2i+1:2i]

with K = 128'h3C85BFB6A1CEA8BE0A3E06C1813E5B96, d = min(DWELL, DEPTH) the
dwell exponent in use, and::

  y       = x mod 2^DEPTH
  mask(x) = y[d-1:0] | ((y >> d) << (d + 5))

J[d+4:d] is the fine offset of the strobe, so a mask selects only bits of J
that change within one fine offset. Over the 2^DEPTH strobes of one offset,
every non-zero mask gives a parity of zero mean, and two different masks give
orthogonal parities. For DEPTH 7 and above the 64 masks used in a word are
different and non-zero. At DEPTH 5 mask(32) and mask(64) are both zero, and
at DEPTH 6 mask(64) is, which leaves an error of about one gain code per 3 LSB
of ``sampler_offset``. Below DEPTH 5 the bank rows are still exact, but they are
no longer a clean measurement of the pulse.

For DEPTH 5, DWELL 0 and J = 165 the word is
128'h229BA1A8BFD0B6A0142018DF9F204588, and for J = 0 it is K. The symbols
repeat every 64 x 2^DEPTH words. Words outside the passes reach only samples
that the flush discards, so their content is free.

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
  strobe cycle and F = 4 is the delay from a strobe at the pins to the change
  of ``ofs_code`` that it causes (the specification, Sweep);
- after the slot changes in cycle c0, the fine offset at the pins is
  floor((c - c0) / (2 x dwell)) mod 32 for 2 (32 + 32 x 2^DEPTH) cycles, and
  it then holds until the next slot change.

The samples of a pass are therefore taken at words u = 2j + e, j = 0, 1, ...,
with e = (L + F) mod 2 and fine offset f = floor(j / dwell) mod 32. The pass
accumulates 32 x 2^DEPTH consecutive strobes after its flush. Fine offset and
symbols repeat together with exactly that period, so every bank row is the sum
over j = 0 .. 32 x 2^DEPTH - 1, whichever strobes the flush leaves. Because
the symbols depend on the strobe index alone, the bank rows do not depend on L
or F either. A wrong e in the testbench pairs each sample with the words of
two different indices, and the rows then no longer match.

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
saturation unless gains and codes together exceed about 1.3. The runs that
drive codes to 0 and 255 use phase errors beyond these ranges (300 and
18,000). The window and the arithmetic stay as above, so the testbench and the
model still agree there.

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
- after the third run, every deviation is within plus or minus 1 code;
- in runs whose corrections stay within the step limits, the mean of each
  kind of code stays within 1 code of 128;
- from DEPTH 7, with sampler_delay and sampler_gain anywhere in their ranges,
  sampler_offset within plus or minus 2 and the same phase errors, the codes
  after each run differ from those of the run without them by at most 1 code,
  and PIVOT is never set. At DEPTH 5 and 6 this holds with sampler_offset 0,
  because the zero masks above let an offset of plus or minus 2 move a code
  by 2 or 3 codes.

The code update clamps each correction to its step limit. Where the targets
are spread unevenly about their mean, the clamp cuts one side only, and the
mean then moves by a quarter of the part cut off. At DEPTH 5 with both step
limits at 8 and gain_error (-1514, -731, -1282, 1488), the gain codes after
the first run are 136, 130, 134 and 120, a mean of 130, and the mean stays
there in later runs.

The reference model's self-test checks the first three rules on three sets
of phase errors, in which the clamp cuts little enough to keep the mean
within 1 code, and the last at DEPTH 5 with the sampler parameters at both
ends of their ranges on one set of phase errors.
