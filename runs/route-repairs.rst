Slew and load repair at global route, hold in shift
===================================================

Run ``make gds`` after the sign-off of ``route-trunks``, with two changes:

- ``repair_design`` on the global routes ahead of timing repair, for the nets that detour round
  the macro rows,
- a second session of the clock tree stage (``mode_hold.tcl``) that repairs hold in ``shift`` at
  the slow corner with the 0.1 ns margin.

Results
-------

==========================  ==============  ==============
                            route-trunks    this run
==========================  ==============  ==============
global route, before        -4.89 / -102.4  -3.12 / -60.65
repair (WNS / TNS, ns)
global route, after repair  -1.40 / -1.77   +0.84 / 0
routed setup slack (ns)     +0.24           +0.94
routed hold slack (ns)      +0.07           +0.06
router violations           0               0
sign-off setup slack (ns)   0.079           1.085
sign-off hold slack (ns)    -0.026          -0.021
slew misses, slow corner    14              4
load misses, slow corner    50              1
==========================  ==============  ==============

Repair at global route found 55 slew and 101 load misses and inserted 303 buffers in 292 nets.
Detailed routing took 42 s and ended with no violations.

Sign-off on the routed DEF (``build/signoff/timing``)::

   FAIL  electrical   21 of 28 items passed, 89 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _27419_/A2 2.587 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _49723_/Y 322.8 fF (at most 300)
           fail port_buffers: 52 ports meet logic with no buffer or pad between: out_pixel[0], out_pixel[10], ...
   FAIL  slack        57 of 60 items passed, 89 s
           fail hold/func/fast_1p32V_m40C: -0.020993 ns (at least 0), u_line_path.gen_window[0].u_window.pixels[155]$_DFF_P_/Q to u_line_path.gen_window[0].u_window.pixels[146]$_DFF_P_/SCD
   PASS  clocks       24 of 24 items passed, 187 s
   figures: period_ns=7.5 setup_slack_ns=1.0848 hold_slack_ns=-0.021

The scan input hold in ``shift`` is gone. Three faults are left, each with its cause:

- The hold miss is a scan hop between two neighbouring window flops at the fast corner. Every
  repair so far timed the slow corner only, and 0.1 ns of margin there was not enough for a path
  this short. ``mode_hold.tcl`` now also runs at the fast corner, in ``shift`` and in ``func``,
  with a 0.05 ns margin.
- The last slew and load misses are again detoured nets, 3% and 8% over their limits after
  extraction. Repair at global route now keeps a 10% margin on slew and load.
- No port had a buffer of its own. Placement now runs ``buffer_ports`` with the scan inputs
  released from case analysis, as it already did for ``scan_en`` and ``test_mode``.
