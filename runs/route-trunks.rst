Clock trunks per region and repair at global route
==================================================

Run ``make gds`` with ``flow/clock_regions.tcl`` ahead of the clock tree and setup and hold repair
at global route, then ``signoff run signoff/stw.toml --only slack,electrical,clocks`` on the
routed DEF.

Change
------

``clock_regions.tcl`` sorts the sinks on each clock port by the band between macro rows that
holds them: channel A, channel B and the north band. Sinks in the end gap beside the port join
the nearest band, and those in the far gap join the north band, which reaches it. Each band gets
a fixed trunk from a driver beside the port to a buffer inside the band. The trunks are kept to
Metal4 and Metal5 and matched in length, and each band buffer stands as far along its band as its
trunk is short of the longest, so the trunks have equal length. The tree builder then grows one
tree in each band.

We tried two other fixes first, judged on the ``pclk`` latency spread at global route:

======================================================  ===========  ==============
trial                                                   placement    global route
======================================================  ===========  ==============
one tree, first run                                     0.31 ns      1.59 ns
one tree, re-balanced on the global routes              0.31 ns      1.43 ns
one tree, buffers at most 200 um apart                  0.67 ns      1.07 ns
trunks to the west end of each band                     0.37 ns      0.77 ns
trunks to the middle of each band, one trunk net        0.33 ns      1.71 ns
trunks of matched length, one net each (kept)           0.36 ns      0.59 ns
======================================================  ===========  ==============

The re-balanced figure is the tree builder's own, the others are the spread of arrival times over
every register and macro clock pin. With a single trunk net the router shared its segments between bands, and channel B came out
1 ns late. Separate nets of matched length removed that.

Results
-------

============================  ===========  =============  ==============  =========
                              after tree   global route   global route,   routed
                                                          repaired
============================  ===========  =============  ==============  =========
setup WNS (ns)                0.92         -4.89          -1.40           +0.24
setup TNS (ns)                0            -102.4         -1.77           0
hold worst (ns)               0.11         -0.45          0.18            0.07
router violations, antennas                                               0, 0
============================  ===========  =============  ==============  =========

Global route ended with 12,634 tracks over the adjusted capacity (13,469 on 6,760 gcell edges after
the incremental route that follows repair), all within the raw capacity. Detailed routing took 2 minutes at 6 threads and closed with no violations.

Sign-off on the routed DEF (``build/signoff/timing``)::

   FAIL  electrical   15 of 28 items passed, 99 s
           fail slew/func/slow_1p08V_125C: 14 pins over; worst u_line_path.gen_window[0].u_window.pixels[179]$_DFF_P_/D 3.241 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 50 pins over; worst rebuffer5646/X 396.1 fF (at most 300)
   FAIL  slack        58 of 60 items passed, 99 s
           fail hold/shift/fast_1p32V_m40C: -0.026067 ns (at least 0), scan_in[0] to u_memory_side.u_store0.gen_capture[0].captured[0]$_DFF_P_/SCD
   PASS  clocks       24 of 24 items passed, 166 s
   figures: period_ns=7.5 setup_slack_ns=0.078724 hold_slack_ns=-0.026067

Setup and hold pass in ``func`` and ``mbist`` at every corner, and the clock checks (tree, slew,
port-register skew) pass. Two faults are left:

- The slew and load misses sit on nets that detour round the rows, which repair at global route
  did not see because it ran timing repair only. Slew and load repair now runs there first.
- The hold miss is a scan input in ``shift``, a mode that no repair looked at. A second pass of
  the clock tree stage now repairs hold in ``shift`` with the same 0.1 ns margin.
