Sign-off of release 1.0.1 after the 1.1 work (run 9)
====================================================

The 1.0.1 layout was rebuilt from scratch in this release's work (``make
gds`` and ``make views`` from the unchanged ``rtl/`` and ``flow/``). Its
hold ECO ended at the same worst setup and hold as the signed-off layout
(+20.23 and +3.14 ps), and its twelve Liberty views and LEF were byte for
byte the committed ones. ``signoff run signoff/ratid.toml -j 8`` on it, at
commit c7a6e4d, gave SIGNOFF PASS, so the 1.0.1 configuration still
passes:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults

The run was not made with ``--record``: the record check compared its
figures with the row of run 6 and found all 17 within 2%.

CI (``.ci/run``) on a clean clone of commit c7a6e4d with an empty HOME
passed 9 of 9 steps in 10 min 17 s, the checks of the patched model and
the bench of the patched sources included.
