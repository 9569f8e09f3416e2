Model: CORDIC guard bits
========================

Run: ``python3 model/check_model.py`` on the first model, which followed the
specification's first formats (a 24-bit CORDIC datapath with the operand's
12 fraction bits and no bits below them), and again after the change.

Cause
-----

Micro-rotations truncate. Near convergence b sits at small negative values,
and ``-1 >>> i`` stays -1, so every late stage adds one LSB to a. One
vectoring pass gained about 4 LSB on average. Pivots of columns that carry no
new information then settled near 4/(1 - β), 830 to 1,030 LSB at β² = 0.99,
and the error column, the smallest element, was hit hardest. The one-tone
case set no pivot flag at the reset floor of 64 and moved coefficients 2 to
16 by up to 0.05 in one update.

Fix
---

The CORDIC datapath gained four guard bits below the operand (28 bits).
Operands enter shifted left by 4 and leave through ``rnd(v, 4)``, and the
pre-scale and post-scale round by 14 and 22 bits. The pivot floor resets to
256, above the one-tone pivots.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - weighted error left, amplitude 0.3, β² 0.99 (floating point 43 to 44%)
     - 63 to 80%
     - 43 to 45%
   * - weighted error left at about -14 dBFS (floating point 10%)
     - 126 to 129%
     - not rerun at this level
   * - convergence, six captures, band A / band B
     - -41 dB / -41 dB
     - -48.1 dB / -53.1 dB
   * - one tone, pivots r22 to r16,16
     - 830 to 1,010
     - 0 to 83 (flags fffe at the reset floor)

Every part of ``check_model.py`` fails once with ``--break NAME``; the
``one_tone`` part was seen to fail with the floor at 0.
