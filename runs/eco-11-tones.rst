Tone cases on the released RTL (reason for release 1.1)
=======================================================

The patched bench and cases of release 1.1 were run on the unchanged 1.0.1
RTL (``make eco-bench-released``), before any RTL was changed. The cases
add tones at DC, +0.4 and -0.7 MHz (inside the decimator's 0.96 MHz
passband), +1.5 and -2.5 MHz (outside it) and +7.2 MHz (near the band's
edge), at 30 and 3 dB signal-to-noise ratio, a full-scale tone, and weak
OFDM and NR cells with a tone added (captures 25 to 36). Their expected
records come from the 1.1 model, in which a tone sets no prefix flag.

Eleven of the twelve runs fail. ``all_resets +seed=3`` draws four captures
that the floor test does not change, and passes.

.. code-block:: text

   eco-bench-released: +test=workload: BENCH FAIL 1 errors
   eco-bench-released: +test=stalls +seed=1: BENCH FAIL 5 errors, run stopped
   eco-bench-released: +test=config: BENCH FAIL 5 errors, run stopped
   eco-bench-released: +test=all_resets +seed=3: BENCH PASS
   eco-bench-released: +test=edges: BENCH FAIL 3 errors
   BENCH FAIL record 8 for capture 7 is ca9000072001e377 (code 1 offset 0 score 120 flags 1101110 seq 7),
     allowed: config 0 ca9000072001e070
   BENCH FAIL record 5 for capture 36 is ca90002461619324 (code 3 offset 22 score 100 flags 1100100 seq 4),
     allowed: config 21 ca90002400000...
   BENCH FAIL record 7 for capture 29 is ca90001d80a20b0e (code 4 offset 10 score 130 flags 1100001 seq 6),
     allowed: config 14 ca90001d00000...
   BENCH FAIL record 8 for capture 34 is ca90002288020b0f (code 4 offset 128 score 130 flags 1100001 seq 7),
     allowed: config 14 ca9000220000...
   BENCH FAIL record 2 for capture 27 is ca90001b64a19331 (code 3 offset 74 score 100 flags 1100110 seq 1),
     allowed: config 0 ca90001b0000003...
   eco-bench-released: 11 of 12 runs fail on the released RTL

The first digit pair of the flags is f15 and f30. On the released RTL the
FCCH burst (capture 7) sets both, the +1.5 MHz tone at 30 dB (29) is
reported as NR 30 kHz, the tone at +0.4 MHz and 3 dB (27) and the
full-scale tone (36) as OFDM 15 kHz, and the weak NR cell under a tone 2 dB
weaker (34) as NR with both flags, where 1.1 reports no cell. The model
gives the same 1.0.1 records: for the tone captures 25 to 32 and 36 it
names OFDM 15 kHz or NR 30 kHz in every case but the +0.4 MHz tone at
30 dB, which stays GSM.

With the patched RTL every run passes (``make eco-bench``, and the bench
check of ``runs/signoff-07.rst``).
