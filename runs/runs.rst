Runs
====

Each row is one run of the flow at 6 threads (``eco-capacitance`` at 4, the closure runs at 8),
with a record of its own beside this file. Setup and hold are the flow's own figures at the slow corner on the last stage
reached, and the sign-off figures (``--only slack,electrical,clocks`` on the routed DEF, every mode
and corner) follow in brackets where it ran. Overflow is the count of tracks over the adjusted
capacity after the first global route, all within the raw capacity. Area is the design area of
cells and macros.

==================  =========  ===============  ========  ===============  ======  ===  ==========
run                 reached    WNS (ns)         TNS (ns)  hold (ns)        overfl  DRC  area (um2)
==================  =========  ===============  ========  ===============  ======  ===  ==========
place-ties          placement  0                0                                       1,610,343
route-detours       routing    -4.95            -98.4     -0.84            11,247  0    1,639,118
route-trunks        GDS        +0.24 (0.079)    0         +0.07 (-0.026)   12,634  0    1,645,905
route-repairs       GDS        +0.94 (1.085)    0         +0.06 (-0.021)   9,850   0    1,649,509
route-fast-hold     GDS        +0.69 (0.585)    0         +0.11 (+0.026)   12,530  0    1,611,143
route-margin        GDS        -0.62            -0.76     +0.11            12,530  0    1,611,773
route-final, 1      GDS        +0.69 (0.585)    0         +0.11 (+0.026)   12,530  0    1,611,203
route-final, 2      GDS        +0.69            0         +0.11            12,530  0    1,611,214
route-final, 3      GDS        +0.46            0         +0.10            9,267   0    1,612,103
eco-capacitance     GDS        +0.05 (0.103)    0         +0.03 (+0.022)   9,267   0    1,612,183
clock-skew-1        GDS        +0.43 (0.549)    0         +0.02 (+0.033)   12,046  0    1,608,204
closure-c           GDS        +0.71 (0.593)    0         +0.11 (+0.038)   7,606   0    1,611,094
closure-d           GDS        +0.52 (0.659)    0         +0.02 (+0.038)   7,606   0    1,611,149
eco-1.1             GDS        +0.12 (0.312)    0         +0.01 (+0.024)   n/a     0    1,623,514
==================  =========  ===============  ========  ===============  ======  ===  ==========

``closure-c`` and ``closure-d`` share every stage up to routing, so their overflow is the same;
the figures of ``closure-c`` are the routing stage's, those of ``closure-d`` the new ECO stage's
own view (every mode, kit via resistance, sign-off's corner scaling). Both were signed off whole
(``signoff-closure.rst``); ``closure-d`` is the layout that the flow now builds for release 1.0.
``eco-1.1`` is the functional ECO of release 1.1 on that layout, with the release ECO stage's own
view and the ECO sign-off in brackets; it routes only the nets it touched, so it has no overflow
figure of its own (``eco-1.1.rst``).
The timing of ``route-detours`` is the global-route estimate, because its routed timing was not
read from the extraction. ``clock-skew-1`` ran from a patch that is not in the flow, and its ECO
stage failed its load check. The flow figures of ``eco-capacitance`` and ``clock-skew-1`` are the ECO stage's own, read
with sign-off's extraction rules and its 12% spread, so they sit lower than those of the rows
above. The runs from ``route-fast-hold`` on are at ``TAPS`` = 6 (5,620 flops,
37,509 placed cells in the last), the others at the earlier RTL (5,759 to 5,844 flops). Placed
cell counts for each run are in its record.

Records
-------

- ``synth-taps.rst``: first synthesis count and the choice of ``TAPS``
- ``place-ties.rst``: shared tie cells, placed cell counts before and after
- ``route-detours.rst``: the first route, and the detours round the macro rows
- ``route-trunks.rst``: clock trunks per region and repair at global route
- ``route-repairs.rst``: slew and load repair at global route, hold in ``shift``
- ``route-fast-hold.rst``: port buffers and hold at the fast corner
- ``route-margin.rst``: a wider slew and load margin at global route, which cost setup
- ``route-final.rst``: repair on the extracted routes
- ``eco-capacitance.rst``: the load ECO on the routed wires that cleared the last two load misses
- ``clock-skew-1.rst``: gate copies and clock balance at global route, ``pclk`` skew from 0.771 to
  0.321 ns at the slow corner on sign-off's extraction, with one load miss left by the ECO; kept
  as a patch, not in the flow
- ``ir-hotspots.rst``: the virus-load hot spots of both rails, their cause, the clock spread and
  entry straps, with maps before and after
- ``eco-correlation.rst``: the ECO's view against sign-off's (via resistance, slew, load), the
  margins set from it, and the cause of the hold padding
- ``equiv.rst``: the two-step proof of the final netlist
- ``bist-power.rst``: the BIST run's macro power by hand count and by the timer, and its drop per
  rail and group
- ``signoff-closure.rst``: the whole sign-offs of ``closure-c`` and ``closure-d`` and the project
  checks on the closed layout
- ``release-1.0.rst``: ``make signoff``, ``make handoff``, the release sign-off and the extra DRC
  rules on the release commit
- ``eco-1.1.rst``: the functional ECO of release 1.1, its attempts and its result, with
  ``eco-1.1.png``, the layout with the added cells marked
- ``release-1.1.rst``: release 1.0 and 1.1 rebuilt and signed off from one clean checkout, the
  release sign-off of 1.1 and its hand-off
- ``signoff-first.rst``: the first whole sign-off, on the layout before the ECO
- ``signoff-eco.rst``: the whole sign-off of the layout after the ECO
- ``bench-faults.rst``: the RTL faults that the testbench found, and their fixes

``route-final.png`` is the routed layout of the last run.
