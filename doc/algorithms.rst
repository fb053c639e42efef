Detection algorithms
====================

This document defines, bit for bit, how a capture and a configuration give a
result record. The reference model in ``model/`` follows it, and the RTL
must give the same record for every capture. Pipelining and the order of
additions are free wherever the result is the same.

Notation
--------

A capture is x[n] for n = 0 to 4,095, with I[n] and Q[n] as 8-bit two's
complement values (-128 to 127). All arithmetic is on exact integers.
``a >> k`` on an unsigned value and ``a >>> k`` on a signed value both round
toward minus infinity (an arithmetic shift). Widths in the tables are
enough for every case; the RTL may use more.

Prefix correlation and bins
---------------------------

Two numerologies are tested. Their constants are:

.. list-table::
   :header-rows: 1

   * - numerology
     - lag N
     - products n
     - bins M
     - window L
   * - 15 kHz
     - 1,024
     - 0 to 3,071
     - 274
     - 18
   * - 30 kHz
     - 512
     - 0 to 3,583
     - 137
     - 9

For every product index n:

* ``pre[n] = I[n]*I[n+N] + Q[n]*Q[n+N]``
* ``pim[n] = Q[n]*I[n+N] - I[n]*Q[n+N]``
* ``pen[n] = I[n]^2 + Q[n]^2 + I[n+N]^2 + Q[n+N]^2``

The bin of n is ``b = (n >> 2) mod M``. Bin b holds the sums ``Bre[b]``,
``Bim[b]`` and ``Ben[b]`` of pre, pim and pen over all n of that bin. A bin
receives at most 28 products (30 kHz bins 0 to 73), so each sum fits 21 bits
(signed for Bre and Bim, unsigned for Ben). A bin memory word holds
``{1'b0, Ben[20:0], Bim[20:0], Bre[20:0]}``.

Prefix window and peak
----------------------

For every window start b from 0 to M-1, the window covers bins b to b+L-1,
taken modulo M:

* ``Cre[b] = sum of Bre[(b+i) mod M]`` for i = 0 to L-1, and the same for
  ``Cim[b]`` and ``Cen[b]``. These fit 24 bits.
* ``cr = Cre[b] >>> 8``, ``ci = Cim[b] >>> 8``, ``ce = Cen[b] >> 8``, each
  within 16 bits.
* ``P = cr*cr + ci*ci`` and ``E2 = ce*ce``, unsigned, within 32 bits.
* ``S[b] = P - ((thr * E2) >> 10)``, signed, where thr is ``thr15`` or
  ``thr30``.

The peak is the largest S[b]. Where several bins share it, the smallest b is
taken. The peak bin is the offset of that numerology. In release 1.0.1 the
flag (``f15`` or ``f30``) is set when the peak is above 0.

Prefix floor
------------

From release 1.1 a flag also requires that the correlation fall well under
the threshold in some other window, in both numerologies. With
``T[b] = (thr * E2[b]) >> 10``, the term that S[b] subtracts:

* ``fl15 = 1`` when ``(P[b] << floor_depth) < T[b]`` holds for at least one
  15 kHz window b from 0 to 273 (thr is ``thr15``), and 0 otherwise;
* ``fl30`` is the same over the 30 kHz windows 0 to 136 (thr is ``thr30``);
* ``f15`` is set when the 15 kHz peak is above 0 and both fl15 and fl30 are
  1, and ``f30`` when the 30 kHz peak is above 0 and both are 1.

``floor_depth`` is a ring field (0 to 7, default 3). The test compares the
smallest normalized correlation over the windows, min of P[b]/E2[b], with
the threshold divided by 2 to the power ``floor_depth``. Each window is
measured against its own energy, so the test does not depend on the signal
level, and it reuses the T[b] that the scorer computes for S[b]. Release
1.0.1 has no floor test: its flag is set when the peak is above 0.

A cyclic prefix correlates only while the window overlaps the prefix, which
is at most 2L - 1 of the M windows. In every other window P[b] falls to the
noise floor, far under the threshold, and a cell of one numerology leaves
the other numerology's correlation at the noise floor everywhere. A
continuous tone correlates with itself at every lag, so P[b]/E2[b] is the
same in every window of both numerologies apart from noise. With no noise
it is 1/4, which is 6.4 times the default threshold of 40/1024. The peak
against the minimum over the windows separates the two with one comparison
a window and one register. The peak against the mean needs a division or a
multiplication by M, and the peak against the window half a symbol away
needs a store of M scores.

Both flags take both floors because a tone on a real cell raises the two
floors by different amounts. With one floor for each numerology, an LTE cell
under a tone 4 dB weaker kept only its 30 kHz floor and was reported as NR
30 kHz. With both floors it is reported as no cell.

The default of ``floor_depth`` was chosen in the model
(``model/evaluate_floor.py``, run with ``--baseline`` pointing at the
1.0.1 model of commit d2b6a3c, as ``make eco-rates`` did at commit
cb27597) on a
first set of 20 seeds: 1,200 tones at six offsets from 30 dB down to -6 dB
signal-to-noise ratio, and 700 captures of the bench's cells with and
without a tone. The default is the smallest depth that flags no tone of
that set. Depth 2 flagged 16 tones and depth 3 none. A deeper floor only
loses more cells under a tone: of the 641 cells that 1.0.1 found, depth 3
lost 67 and depth 4 lost 78. Depth 2 lost 44, so it had fewer errors in
all (60 against 67), but this release is meant to stop tones from being
reported as cells. The floor ratio P[b]/T[b] of every OFDM and NR cell
found without a tone stayed under 0.0043, and that of a tone whose peak
passed was at least 0.106. :doc:`integration` gives the rates of both
releases on a second set of seeds. The test does not
reject every tone: close to the signal-to-noise ratio at which a tone just
sets a flag, its floor varies enough to fall under the depth now and then.
A tone on top of a real cell raises the floors of both numerologies, and the
cell is lost once the tone is within about 4 dB of the cell's power.

Wideband power and chip-rate line
---------------------------------

Over the whole capture, with ``e[n] = I[n]^2 + Q[n]^2``:

* ``Pw = sum of e[n]`` for n = 0 to 4,095 (unsigned, 28 bits).
* ``Lre = sum of e[n] for n mod 4 = 0, minus the sum for n mod 4 = 2``.
* ``Lim = sum of e[n] for n mod 4 = 3, minus the sum for n mod 4 = 1``.

This is the sum of e[n] times (-j) to the power n, the line of a 3.84 Mcps
chip rate at four samples a chip. Then ``lr = Lre >>> 12``,
``li = Lim >>> 12``, ``es = Pw >> 12``, and

* ``fw = ((lr*lr + li*li) << 12) > thr_w * es*es``.

Decimating filter
-----------------

A 32-tap linear-phase low-pass filter with symmetric integer coefficients
h[k] = h[31-k] decimates by eight to 1.92 Msps. The coefficients are a
Hamming-windowed sinc with its cut-off at 0.96 MHz, scaled to a DC gain of
1,024 and rounded:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - h[k]
     - 0
     - -1
     - -2
     - -4
     - -6
     - -8
     - -7
     - -4
     - 5
     - 18
     - 36
     - 58
     - 81
     - 102
     - 118
     - 126

Its passband (up to 100 kHz) is flat within 0.03 dB, and from 1.82 MHz it
attenuates by at least 48 dB. The outputs are, for m = 0 to 511,

* ``y[m] = sum of h[k] * x[8m+7-k]`` for k = 0 to 31, with x[n] = 0 for
  n < 0, computed for I and Q alike (within 19 bits);
* ``dI[m] = yI[m] >>> 8`` and ``dQ[m] = yQ[m] >>> 8`` (within 11 bits).

Only these 512 outputs are computed. Because h[k] equals h[31-k], the
RTL may group each symmetric pair of coefficients into one constant
multiplication, as in "Novel Structure for Area-Efficient Implementation of
FIR Filters", section "The Proposed Filter Structure".

Narrowband tests
----------------

With ``u[m] = (dI[m]^2 + dQ[m]^2) >> 4`` (within 16 bits):

* ``U2 = sum of u[m]`` over m = 0 to 511 (25 bits).
* ``U4 = sum of u[m]*u[m]`` (41 bits).
* ``AQ = sum of (dQ[m]*dI[m-1] - dI[m]*dQ[m-1])`` over m = 1 to 511,
  signed (30 bits). This is the imaginary part of the lag-one
  autocorrelation.
* ``W[k] = sum of u[m]`` over m = 32k to 32k+31, for k = 0 to 15 (21 bits),
  with ``Wmax`` and ``Wmin`` their largest and smallest.

The tests are:

* narrowband: ``fnb = (U2 << 10) > thr_nb * Pw``;
* constant modulus: with ``a = U2 >> 9`` and ``b = U4 >> 9``,
  ``fcm = (b << 6) < thr_cm * a*a``;
* FCCH tone: ``ffc = ((AQ >>> 4) << 8) > thr_fc * U2``, compared as signed
  values;
* burst edges: ``fbe = (Wmax << 4) > thr_be * Wmin``.

Decision
--------

Each technology is a candidate when its condition holds, with this score:

.. list-table::
   :header-rows: 1

   * - code
     - technology
     - condition
     - score
   * - 1
     - GSM
     - fnb and fcm
     - w_gsm + (w_fcch if ffc) + (w_burst if fbe)
   * - 2
     - WCDMA
     - fw and not fnb
     - w_wcdma
   * - 3
     - OFDM 15 kHz
     - f15 and not fnb
     - w15
   * - 4
     - NR 30 kHz
     - f30 and not fnb
     - w30
   * - 5
     - NB-IoT
     - fnb and not fcm
     - w_nbiot + (w15 if f15)

The candidate with the highest score wins, and a tie goes to the lower code.
When there is no candidate, or the winner's score is below ``min_score``,
the code, offset and score are 0. The flags are reported in every case.
