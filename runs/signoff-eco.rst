Whole sign-off after the ECO
============================

The whole sign-off ran on a copy of the layout after the ECO stage (``-D layout=build/layout_b``,
the flow at commit 307c5aa, RTL freeze at 495f64c) in the ``func``, ``mbist`` and ``shift`` modes at
the slow, typical and fast corners, with ``--record``, at 8 cores. The ECO cleared the two load
misses of the first run, and every check of the sign-off command passed::

   PASS  lock         2 of 2 items passed,
   PASS  design       14 of 14 items passed,
   PASS  size         2 of 2 items passed,
   PASS  structure    6 of 6 items passed,
   PASS  placement    3 of 3 items passed,
   PASS  equiv        6 of 6 items passed,
   PASS  antenna      1 of 1 items passed,
   PASS  bench        16 of 16 items passed,
   PASS  crossings    8 of 8 items passed,
   PASS  grid         7 of 7 items passed,
   PASS  parasitics   3 of 3 items passed,
   PASS  electrical   28 of 28 items passed,
   PASS  slack        60 of 60 items passed,
   PASS  corners      15 of 15 items passed,
   PASS  power        4 of 4 items passed,
   PASS  coverage     3 of 3 items passed,
   PASS  constrained  26 of 26 items passed,
   PASS  clocks       24 of 24 items passed,
   PASS  exceptions   3 of 3 items passed,
   PASS  sdc          33 of 33 items passed,
   PASS  macros       11 of 11 items passed,
   PASS  rtl          7 of 7 items passed,
   PASS  routing      6 of 6 items passed,
   PASS  gatesim      24 of 24 items passed,
   PASS  ir           2 of 2 items passed,
   PASS  lvs          11 of 11 items passed,
   PASS  drc          3 of 3 items passed,
   PASS  mutants      2 of 2 items passed,
   PASS  goals        3 of 3 items passed,
   SIGNOFF PASS stw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The block is still not signed off, because the project's own pclk skew script fails at the slow
corner (see below and ``signoff/pending``).

=================================  ==============  ==============  ==========================
figure                             first run       after the ECO   limit
=================================  ==============  ==============  ==========================
electrical (pins over a limit)     2               0               0
setup slack, slow corner (ns)      +0.102          +0.103          0
hold slack, fast corner (ns)       +0.026          +0.022          0
clock skew at port registers (ns)  0.560           0.560           0.6
clock slew at typical (ps)         62              62              150
IR drop at virus power             0.335 %         0.335 %         1.6 %
power at virus load (mW)           55.98           55.97
placed cells                       37,501          37,509
DRC markers, LVS, router           0, clean, 0     0, clean, 0     0
=================================  ==============  ==============  ==========================

Not checked by this run: the kit's extra DRC rules (left out as the configuration states), glitch
power (the activity comes from a run without cell delays), and the power and drop of the memory
BIST run, which the sign-off does not take.
