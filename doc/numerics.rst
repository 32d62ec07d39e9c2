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
