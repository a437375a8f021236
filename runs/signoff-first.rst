First whole sign-off
====================

The whole sign-off ran on a copy of the ``route-final`` layout (``-D layout=build/layout_a``,
RTL freeze at 495f64c, configuration at 32bee43) in all three modes and at the slow, typical and
fast corners, with ``--record``. It took 36 minutes at 5 cores. 28 checks passed, one failed, and
four had nothing to judge::

   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap10702/X 308.4 fF
           (at most 300), u_memory_side.u_store2.gen_capture[2].captured[24]$_DFF_P_/Q 307.1 fF
   SIGNOFF FAIL stw (not signed off): 28 passed; failed: electrical

The same two pins fail in every mode, only at the slow corner. The sign-off extracts that corner
with the maximum RC, 12% above the nominal rules with which the flow repairs, so nets that the
flow's last repair left just under 300 fF come out just over it. The fix is a scripted ECO on the
routed database (see the ECO record).

=================================  ============  ==================================
figure                             value         limit
=================================  ============  ==================================
setup slack, slow corner (ns)      +0.102        0
hold slack, fast corner (ns)       +0.026        0
clock skew at port registers (ns)  0.56          0.6 (specification)
clock slew at typical (ps)         62            150
IR drop at virus power             0.34 %        1.6 %
power at virus load (mW)           55.98
placed cells                       37,501
utilization (cells and macros)     54.6 %
DRC markers, router violations     0, 0          0
coverage, lines and branches       100 %, 99.1 % 90 %
mutants caught                     100 %, 90 %   85 %, 70 %
=================================  ============  ==================================

The kit's extra DRC rules were left out, as the configuration states for a block of over 10,000
cells, so they are unchecked on this layout. On the run before it, on an earlier ``route-final``
layout, five of the six extra decks had reported no marker when that run ended, and the sixth had
not finished.
