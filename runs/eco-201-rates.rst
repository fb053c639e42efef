WCDMA line threshold and detection rates (release 2.0.1)
========================================================

At the 2.0 default ``thr_w`` of 16 the chip-rate line test missed WCDMA
cells that the bench's own classes produce. The capture ``wcdma_missed``
(case 37 of the 2.0.1 cases: ``wcdma_case(30, 25.0)``, rms 30 at 25 dB,
seed 9026) gives line sums of 56 and 0 against a power of 903, a line
statistic of 4,096 x 56^2 / 903^2 = 15.75. The test needs more than
``thr_w``, so 2.0 flags no line and reports no technology. The same seed
is missed in the ``wcdma_b`` (14.85) and ``wcdma_weak`` (14.75) classes.

Failing bench
-------------

``make eco-bench-released`` builds the 2.0.1 bench and cases (the patch in
``eco/``) against the 2.0 RTL. One run of twelve fails, on the new capture,
which the 2.0 ring default reports as no technology:

.. code-block:: text

   eco-bench-released: +test=stalls +seed=2: BENCH FAIL 1 errors
   [3279.3 ns] BENCH FAIL record 1 for capture 37 is ca90002500000000 (code 0 offset 0 score 0 flags 0000000 seq 0), allowed: config 0 ca90002540019080
   eco-bench-released: 1 of 12 runs fail on the released RTL

The other eleven runs pass on the 2.0 RTL: only ``stalls`` with seed 2
plays capture 37 under configuration 0, the reset values. The bench
checks the ring's reset value through the records alone.

Choice of the default
---------------------

``make eco-rates`` (``model/evaluate_wcdma.py``, 111 s on three workers)
replays every bench class on seeds 1 to 40 (set A) at ``thr_w`` 4 to 16
and chooses by a rule fixed before set B was run: the highest ``thr_w`` at
which every WCDMA capture at the bench's levels is found at ``thr_w`` and
at ``thr_w`` + 1, every one 3 dB under the bench's signal-to-noise ratio is
found at ``thr_w``, and no capture of another class changes its code.

.. code-block:: text

   thr_w  bits  WCDMA missed  missed at +1  missed -3 dB  WCDMA+LTE found  others WCDMA  others changed
       4     2             0             0             0               37            65              65
       5     3             0             0             0               35            31              31
       6     3             0             0             0               35            12              12
       7     4             0             0             0               30             7               7
       8     2             0             0             0               24             5               5
       9     3             0             0             0               19             2               2
      10     3             0             0             0               15             1               1
      11     4             0             0             0               14             0               0
      12     3             0             0             0                9             0               0
      13     4             0             0             0                5             0               0
      14     4             0             5             2                5             0               0
      15     5             5            13            10                2             0               0
      16     0            13            19            16                2             0               0
   
   lowest line statistic of a WCDMA capture: 13.18 (wcdma_b at 17 dB, seed 24, fw up to thr_w 13)
   highest line statistic of another capture with fnb clear: 10.04 (lte10_wrap, seed 22, fw up to thr_w 10)
   
   values meeting the rule: 11 (4 bits), 12 (3 bits), 13 (4 bits)
   highest: 13, with the same codes on set A: 13
   chosen thr_w: 13 (0b00001101, bits 4 3 2 0)
   WCDMA captures with fw and an OFDM flag whose code is not WCDMA: 0 at thr_w 16, 0 at 13
   w_wcdma stays 100, since a tie goes to the lower code and WCDMA is 2

At equal weights a tie of scores goes to the lower code, WCDMA, so a
lower threshold can never make WCDMA lose to OFDM; the first version of the
script counted only that direction, which the review found could never
fail (``doc/design_review.rst``, row 35). It now also counts captures
with an OFDM flag whose code moves from OFDM or NR to WCDMA: 3 of 4,720 on
set A and 3 of 4,720 on set B, one of each in ``wcdma_plus_lte`` and the
others in WCDMA classes, where the move is right.

``thr_w`` 13 changes bits 4, 3, 2 and 0 of the field (ring bits 20, 19, 18
and 16), four spare gates. 12 also meets the rule with three bits; the rule
takes the highest value, which leaves more room above the other classes
(highest statistic 10.04) and still 0.18 under the lowest WCDMA capture
(13.18). ``w_wcdma`` stays 100: a tie of equal scores goes to the lower
code, and WCDMA (2) is below OFDM (3), so no WCDMA capture with a line flag
and an OFDM flag loses to OFDM at either threshold.

Rates on seeds 101 to 140
-------------------------

Set B was run once, after the choice. WCDMA detection:

.. code-block:: text

   capture class                               2.0            2.0.1     code changed  lowest stat  changes
   wcdma                            38/40    95.0%   40/40   100.0%    2/40     5.0%        14.12  none > WCDMA 2
   wcdma_b                          36/40    90.0%   40/40   100.0%    4/40    10.0%        14.05  none > WCDMA 4
   wcdma_weak                       34/40    85.0%   40/40   100.0%    6/40    15.0%        14.75  none > WCDMA 5, OFDM > WCDMA 1
   wcdma_plus_lte                    1/40     2.5%    4/40    10.0%    3/40     7.5%         1.15  none > WCDMA 2, OFDM > WCDMA 1
   wcdma at 22 dB                   39/40    97.5%   40/40   100.0%    1/40     2.5%        15.72  none > WCDMA 1
   wcdma_b at 17 dB                 35/40    87.5%   40/40   100.0%    5/40    12.5%        13.87  none > WCDMA 5
   wcdma_weak at 22 dB              28/40    70.0%   39/40    97.5%   11/40    27.5%        10.65  none > WCDMA 10, OFDM > WCDMA 1

Every other class of the bench, 60 tones (six offsets, ten
signal-to-noise ratios) and 18 weak OFDM and NR cells under a tone are
reported as WCDMA in 0 of 40 captures at both defaults, and none changes
its code or record. The highest line statistic among them is 8.92
(``lte_tone_m4db``). Excerpt:

.. code-block:: text

   Other classes (record code is WCDMA / code differs from 2.0)
   capture class                         2.0 WCDMA      2.0.1 WCDMA     code changed   record changed highest stat
   lte10_a                           0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         4.41
   lte5_b                            0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         2.92
   lte10_low                         0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         3.33
   nr30_a                            0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         4.25
   nr30_b                            0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         1.42
   gsm                               0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.06
   gsm_fcch                          0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.08
   gsm_burst                         0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.24
   nbiot                             0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.09
   noise                             0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         3.46
   zeros                             0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.00
   fullscale_random                  0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.00
   lte_saturated                     0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.67
   dc                                0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.02
   tone_3m2                          0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         0.10
   lte_plus_nr                       0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         6.95
   nr30_wrap                         0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         5.22
   lte10_wrap                        0/40     0.0%    0/40     0.0%    0/40     0.0%    0/40     0.0%         4.10

The script ends with the classes that are worse at 2.0.1 and exits 1
when one of them is not in its list of known misses. With the list
emptied, on a copy of ``model/``, it printed ``classes worse at 2.0.1 and
not listed: wcdma_plus_lte`` and exited 1; as committed it exits 0.

One class is worse in one respect: in ``wcdma_plus_lte`` (WCDMA at rms 26
with LTE at rms 20), 1 of 40 captures that 2.0 reported as OFDM is
reported as WCDMA in 2.0.1. Both signals are present there, and WCDMA is
the stronger. The weak WCDMA class 3 dB down still misses 1 of 40
(statistic 10.65): at rms 10 the line sum moves in coarse steps, and only
a ``thr_w`` of 10 or lower finds such captures.

The cases of 2.0.1
------------------

The patch regenerates ``tests/cases`` with the new default. The 37 earlier
captures and their records under configuration 0 are unchanged. The random
configuration (configuration 3) draws its ``thr_w`` around the default, so
it moved from 21 to 19, and capture 5 (``wcdma``) under it changes from no
technology (``ca90000500000000``) to WCDMA (``ca90000540011880``).
