Skew and insertion over every clock sink
========================================

Runs of 2026-12-25 behind the targets check that judges the memory clock
pins with the registers.

What the check judged before
----------------------------

The targets script of 3.2 took each domain's sinks from the timer's
``all_registers``, which lists the clock pins of 3.0's eight capture
memories and of the ten bin memories' read clocks among the registers
(5,454 pins on ``core_clk``, 5,436 of them registers). The bin memories'
ten write clock pins are not among them, and the script printed the 28
memory clock pins only as a range. From commit 74b5da0 the script counts
the registers without the memories and judges skew and insertion over the
registers and all memory clock pins of the domain that reaches them.

The 3.2 layouts under the restored check
----------------------------------------

The layouts rebuilt from commit af950cb (the 3.2 release code), with the
flow's own SPEF for each corner, all targets met (``make targets`` of
commit 74b5da0; ps, derates removed):

.. code-block:: text

   block       corner   core_clk skew / insertion   memory clock pins   cap_clk        ring_clk
   3.0         SS       34.7 / 313.2                278.5 to 301.2      18.0 / 302.3    5.9 / 239.9
               TT       29.3 / 235.4                206.1 to 224.4      18.0 / 229.6    5.9 / 180.6
               FF       28.0 / 194.0                166.0 to 182.1      17.6 / 188.2    6.8 / 148.9
   wide        SS       36.6 / 308.9                274.5 to 297.1      17.3 / 287.2   10.6 / 255.5
               TT       27.0 / 228.5                202.7 to 218.8      11.4 / 211.9    8.7 / 192.3
               FF       22.1 / 184.1                162.4 to 175.2      10.2 / 171.6    7.5 / 157.1
   rectangle   SS       42.1 / 309.5                268.5 to 290.4      18.7 / 309.8   28.3 / 298.1
               TT       32.6 / 232.2                203.2 to 217.6      17.8 / 235.4   20.2 / 224.3
               FF       27.0 / 189.1                164.6 to 178.9      18.0 / 194.1   16.2 / 182.7

Every memory clock pin lies inside its registers' range at every corner,
so the skew over all sinks equals the registers' own spread, and the
latest sink is a register. No block needed a change to its clock tree.

The check seen to fail
----------------------

``make targets-fault`` on 3.0's 3.2 layout, with the same SPEF: the copy of
the parasitics in which the resistor to
``u_prefix.u_bin_memory.g_set[0].g_file15[0].u_bank.u_macro/wclk`` is
300 kohm. The check failed ``core_clk`` skew and insertion at all three
corners and exited 1, and the target passed:

.. code-block:: text

   core_clk skew at SS (5436 registers, 28 memory clock pins)          5219.8 ps     <= 80 ps  FAIL
   core_clk insertion at SS                          5498.3 ps    <= 350 ps  FAIL
   core_clk memory clock pins at SS         278.5 to 5498.3 ps               reported
   ...
   targets-fault: PASS the check failed core_clk skew and insertion at SS, TT and FF on the late memory write clock pin

The 3.2 script on the same damaged copy passed (``core_clk skew at SS
(5454 registers) 34.7 ps pass``, exit 0), since the write clock pin was
outside what it judged.
