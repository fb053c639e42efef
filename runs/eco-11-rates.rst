Prefix floor depth and detection rates (release 1.1)
====================================================

``make eco-rates`` (``model/evaluate_floor.py`` of the 1.1 patch, with the
1.0.1 model of ``model/`` as the baseline) chose ``floor_depth`` on seeds
1 to 20 and measured both releases on seeds 101 to 140. The first version
of the test gave each numerology its own floor; the review found an LTE
cell under a tone reported as NR with it (``doc/design_review.rst``,
row 17), and the shared floor replaced it. Its first choice rule, the
fewest tones flagged plus cells lost, would now give depth 2, which still
flags 16 tones; the rule kept is the smallest depth that flags no tone.
The tone set first reached only -2 dB, where depth 2 already flagged no
tone. It was widened to -6 dB because 1.0.1 flags tones down to there.
The rule and the tone set were thus settled on seeds 1 to 20 after
looking at their results, never on seeds 101 to 140.

Choice on seeds 1 to 20 (1,200 tones, 700 cells with and without a tone,
641 of them found by 1.0.1):

.. code-block:: text

   depth  tones flagged  tones naming OFDM/NR  cells lost  errors
       0            401                   401          18     419
       1            164                   164          36     200
       2             16                    16          44      60
       3              0                     0          67      67
       4              0                     0          78      78
       5              0                     0         100     100
       6              0                     0         113     113
       7              0                     0         126     126
   
   lowest floor ratio P/T of a tone whose peak is above 0: 0.106 (1728 tone flags)
   highest floor ratio P/T of a found OFDM or NR cell without a tone: 0.0043 (140 cells)
   chosen floor_depth: 3 (the smallest that flags no tone of set A; a deeper floor only loses more cells)

Rates on seeds 101 to 140, default thresholds (excerpt; detection of every
technology without a tone is the same in both releases):

.. code-block:: text

   False alarms (prefix flag set / record names OFDM or NR)
   capture class                       1.0.1 flag     1.0.1 named        1.1 flag       1.1 named
   noise alone                       0/40    0.0%    0/40    0.0%    0/40    0.0%    0/40    0.0%
   tone DC, all SNRs               297/400  74.2%  217/400  54.2%    0/400   0.0%    0/400   0.0%
   tone +0.4 MHz, all SNRs         297/400  74.2%  217/400  54.2%    0/400   0.0%    0/400   0.0%
   tone -0.7 MHz, all SNRs         299/400  74.8%  299/400  74.8%    2/400   0.5%    2/400   0.5%
   tone +1.5 MHz, all SNRs         302/400  75.5%  302/400  75.5%    1/400   0.2%    1/400   0.2%
   tone -2.5 MHz, all SNRs         298/400  74.5%  298/400  74.5%    1/400   0.2%    1/400   0.2%
   tone +7.2 MHz, all SNRs         300/400  75.0%  300/400  75.0%    0/400   0.0%    0/400   0.0%
   tones at 30 dB SNR              240/240 100.0%  160/240  66.7%    0/240   0.0%    0/240   0.0%
   tones at 10 dB SNR              240/240 100.0%  160/240  66.7%    0/240   0.0%    0/240   0.0%
   tones at 3 dB SNR               240/240 100.0%  240/240 100.0%    0/240   0.0%    0/240   0.0%
   tones at 0 dB SNR               240/240 100.0%  240/240 100.0%    0/240   0.0%    0/240   0.0%
   tones at -1 dB SNR              240/240 100.0%  240/240 100.0%    0/240   0.0%    0/240   0.0%
   tones at -2 dB SNR              240/240 100.0%  240/240 100.0%    0/240   0.0%    0/240   0.0%
   tones at -3 dB SNR              238/240  99.2%  238/240  99.2%    0/240   0.0%    0/240   0.0%
   tones at -4 dB SNR              103/240  42.9%  103/240  42.9%    0/240   0.0%    0/240   0.0%
   tones at -5 dB SNR               10/240   4.2%   10/240   4.2%    2/240   0.8%    2/240   0.8%
   tones at -6 dB SNR                2/240   0.8%    2/240   0.8%    2/240   0.8%    2/240   0.8%
   
   Weak cell (rms 10, 20 dB SNR) with a +1.5 MHz tone, level relative to the cell
   capture class                      1.0.1 found     1.0.1 wrong       1.1 found       1.1 wrong
   weak 15 kHz, tone -20 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -16 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -12 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -10 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -8 dB          40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -6 dB          40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 15 kHz, tone -4 dB          40/40  100.0%    0/40    0.0%    1/40    2.5%    0/40    0.0%
   weak 15 kHz, tone -2 dB          40/40  100.0%    0/40    0.0%    0/40    0.0%    0/40    0.0%
   weak 15 kHz, tone 0 dB           40/40  100.0%    0/40    0.0%    0/40    0.0%    0/40    0.0%
   weak 30 kHz, tone -20 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 30 kHz, tone -16 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 30 kHz, tone -12 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 30 kHz, tone -10 dB         40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 30 kHz, tone -8 dB          40/40  100.0%    0/40    0.0%   40/40  100.0%    0/40    0.0%
   weak 30 kHz, tone -6 dB          37/40   92.5%    3/40    7.5%   35/40   87.5%    3/40    7.5%
   weak 30 kHz, tone -4 dB           8/40   20.0%   32/40   80.0%    0/40    0.0%    1/40    2.5%
   weak 30 kHz, tone -2 dB           0/40    0.0%   40/40  100.0%    0/40    0.0%    0/40    0.0%
   weak 30 kHz, tone 0 dB            0/40    0.0%   40/40  100.0%    0/40    0.0%    0/40    0.0%
   
   NB-IoT w15 bonus (f15 set by 1.0.1, then cleared by 1.1)
   capture class                        1.0.1 f15      1.1 clears    code changed   score changed
   NB-IoT                           40/40  100.0%    2/40    5.0%    0/40    0.0%    2/40    5.0%
   weak NB-IoT                      40/40  100.0%    1/40    2.5%    0/40    0.0%    1/40    2.5%
   
