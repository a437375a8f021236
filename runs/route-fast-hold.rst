Port buffers and hold at the fast corner
========================================

Run ``make gds`` at ``TAPS`` = 6 (5,620 flops) with the three changes that ``route-repairs``
called for: ``buffer_ports`` at placement, hold passes at the fast corner in ``shift`` and
``func`` (margin 0.05 ns), and a 10% slew and load margin for repair at global route. The flow
itself ran unchanged on the new netlist.

Results
-------

==============================  ==============  ==============
                                route-repairs   this run
==============================  ==============  ==============
flops                           5,844           5,620
placed cells                    40,296          37,610
port buffers (in, out)          0, 0            73, 44
global route before repair      -3.12 / -60.65  -5.17 / -169.4
(WNS / TNS, ns)
routed setup slack (ns)         +0.94           +0.69
routed hold slack (ns)          +0.06           +0.11
router violations, antennas     0, 0            0, 0
sign-off setup slack (ns)       1.085           0.585
sign-off hold slack (ns)        -0.021          +0.026
slew misses, slow corner        4               0
load misses, slow corner        1               5
==============================  ==============  ==============

The hold passes after the tree left these worst hold slacks at placement: ``shift`` slow 0.11 ns,
``shift`` fast 0.05 ns, ``func`` fast 0.05 ns.

Sign-off on the routed DEF::

   FAIL  electrical   22 of 28 items passed, 158 s
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew10735/X 343.4 fF (at most 300), u_line_path.gen_window[2].u_window.pixels[152]$_DFF_P_/Q 336 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst load_slew10735/X 308.4 fF (at most 300), u_line_path.gen_window[2].u_window.pixels[152]$_DFF_P_/Q 302 fF (at most 300)
   PASS  slack        60 of 60 items passed, 158 s
   PASS  clocks       24 of 24 items passed, 296 s
   figures: period_ns=7.5 setup_slack_ns=0.58466 hold_slack_ns=0.025914

Setup and hold now pass in every mode and corner, and so do the clock checks and the port
buffers. The five load misses are window-bank nets that reach the tap select across the north
band. Repair at global route held their load 10% below the limit, and extraction put it up to
14% over, so the global-route estimate was short by up to about a quarter. The next run repairs
at global route with a 25% margin.
