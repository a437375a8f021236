Runs
====

Each row is one run of the flow at 6 threads (``eco-capacitance`` at 4, the closure runs at 8),
with a record of its own beside this file. The runs of release 1.2 are in a table of their own
below. Setup and hold are the flow's own figures at the slow corner on the last stage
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

Release 1.2
-----------

These runs build the RTL with the offset from synthesis to GDS, each in a build folder of its own
(``build/RUN``). ``base`` is the flow as it was at commit a56ed67 (8 threads), ``r12a`` the
corrected flow of ``flow-timing.rst`` (6 threads), and the ``t_*`` runs are the recovery trials of
``recovery-1.2.rst`` (4 or 5 threads), each with its own trial settings file. ``t_c10`` has the
settings that the head takes, and the release run of ``release-1.2.rst`` rebuilt its ``final.def``
byte for byte at 4 threads and signed it off whole (setup +0.180 ns, hold +0.017 ns).

==================  ==============  ===============  ========  ===============  ======  ======  =========
run                 reached         WNS (ns)         TNS (ns)  hold (ns)        overfl  DRC     cell area
                                                                                                (um2)
==================  ==============  ===============  ========  ===============  ======  ======  =========
base                GDS             +0.653 (0.886)   0         +0.006 (+0.030)  12,050  0       660,598
r12a                GDS             +0.265 (0.268)   0         +0.003 (+0.027)  14,210  0       662,441
t_norepair          GDS             +0.076           0         +0.046           13,347  0       664,640
t_spend             GDS             +0.141           0         +0.035           13,469  0       659,444
t_recover           routing         -0.22            -0.42     +0.07            14,210  4,454   656,655
t_sizing            ECO, failed     -0.057                     +0.043           10,801          661,966
t_trees             ECO, failed     -0.326                     +0.016           13,288          659,638
t_quiet             ECO, failed     -0.361                     +0.034           13,016          657,219
t_quiet_norepair    GDS             +0.427           0         +0.013           14,430  0       656,925
t_quiet_trees       GDS             +0.120           0         +0.021           14,790  0       660,287
t_qn_speed          GDS             +0.196           0         +0.052           12,769  0       660,766
t_qn_balhigh        GDS             +0.230           0         +0.027           12,483  0       651,705
t_bh_qn_sizing      GDS             +0.104           0         +0.024           11,021  0       652,328
t_bh_qn_spend       GDS             +0.151           0         +0.027           14,798  0       652,478
t_bh_d70            GDS             +0.704           0         +0.019           14,462  0       653,725
t_bh_d80            routing, stop                                               15,332  54,481  647,882
t_bh_trees_keep     GDS             +0.238           0         +0.022           13,962  0       657,805
t_c1                routing, stop                                               16,580  97,474  653,044
t_c2                routing, stop                                               16,580  94,016  653,044
t_c3                routing, stop                                               13,962  50,487  651,936
t_c4                ECO, failed     -0.048                     +0.017           13,283          655,907
t_c5                ECO, failed     -0.137                     +0.004           13,962          655,436
t_c6                ECO, failed     -0.283                     +0.045           14,106          661,726
t_c7                GDS             +0.167           0         +0.030           13,962  0       657,894
t_c8                GDS             +0.080           0         +0.007           20,428  0       649,666
t_c9                ECO, failed     +0.230                     +0.018           20,336          646,814
t_c10               GDS             +0.083           0         +0.022           17,412  0       646,324
==================  ==============  ===============  ========  ===============  ======  ======  =========

These rows differ from the table above in three measures:

- Area is the LEF area of the placed standard cells without fill and macros, which is sign-off's
  ``cell_area_um2``, where the rows above give the design area of cells and macros.
- Overflow is the total of the final congestion report of global routing in the run's
  ``logs/route.log`` (the last column of its ``Total`` row), not the count after the first routes
  of the rows above. The route log's line "Overflow of the first routes" counts in another way
  and is not used here.
- Setup and hold are the ECO stage's own view, the worst over every mode at the slow corner for
  setup and at the fast corner for hold, with sign-off's ``--only slack,electrical,clocks`` figures
  in brackets for ``base`` and ``r12a`` (``flow-timing.rst``). ``base`` ran before the flow's timing was
  corrected, and its ECO stage was 233 ps pessimistic on setup against sign-off.

A run that failed in the ECO stage gives that stage's figures after its last round, and the cell
area of the routing stage. Its TNS was not read, and the routing stage left no DRC marker. A run
marked "routing, stop" was stopped in detailed routing with the marker count given, and its area
is that of the clock-tree stage. ``t_recover`` gives the routing stage's own timing and marker
count, and its ECO stage stopped when the extraction refused 304 layout faults. The placed cells
and power of each run are in ``recovery-1.2.rst``.

Release 1.3
-----------

``hold13`` is the flow of release 1.2 with the ECO stage keeping 0.05 ns of hold at the fast corner
on the extracted wires (``hold-1.2.rst``), at 4 threads in the measures of the release 1.2 table.
Its synthesis, clock-tree and routing stages gave the files of ``t_c10`` byte for byte, so only
the ECO stage differs. A clean clone of commit e137acd rebuilt its ``final.def`` byte for byte
(SHA-256 ``8985121e…20d1``) and signed it off whole, which renewed ``signoff.csv`` (setup +0.179 ns,
hold +0.042 ns in brackets).

==================  ==============  ===============  ========  ===============  ======  ======  =========
run                 reached         WNS (ns)         TNS (ns)  hold (ns)        overfl  DRC     cell area
                                                                                                (um2)
==================  ==============  ===============  ========  ===============  ======  ======  =========
hold13              GDS             +0.082 (0.179)   0         +0.052 (+0.042)  17,412  0       646,351
==================  ==============  ===============  ========  ===============  ======  ======  =========

Release 2.2
-----------

The floorplan trials of ``floorplan-2.2.rst`` at 4 threads, each in a build folder of its own, in
the measures of the release 1.2 table: WNS and hold are the routing stage's own figures at the end
of routing, or the ECO stage's view for the runs that reached GDS, with sign-off's figures at
150 MHz in brackets; overflow is the total of the final congestion report of the first global
route; area is the placed cells' LEF area. ``e1`` has the settings that the head takes, and the
release run of ``release-2.2.rst`` rebuilt its ``final.def`` byte for byte and signed it off
whole. The last row is release 2.1's layout in the same measures.

==================  ==============  ===============  ========  ===============  ======  ======  =========
run                 reached         WNS (ns)         TNS (ns)  hold (ns)        overfl  DRC     cell area
                                                                                                (um2)
==================  ==============  ===============  ========  ===============  ======  ======  =========
f1                  routing         +0.47            0         +0.06            426     0       639,569
f2                  routing         +0.35            0         +0.08            2,542   0       639,768
f3                  routing         +0.29            0         +0.11            0       0       639,442
f4                  routing         +0.46            0         +0.06            0       0       639,692
f5                  GDS             +0.118 (0.180)   0         +0.051 (+0.046)  0       0       641,534
f6                  routing         +0.50            0         +0.07            0       0       640,258
f7                  routing         +0.42            0         +0.05            0       0       640,077
a2x                 GDS             +0.049           0         +0.051           0       0       637,177
e1                  GDS             +0.254 (0.336)   0         +0.051 (+0.046)  0       0       641,550
release 2.1         GDS             +0.136 (0.229)   0         +0.052 (+0.045)  10,420  0       645,449
==================  ==============  ===============  ========  ===============  ======  ======  =========

Release 2.3
-----------

The spare-cell trials of ``release-2.3.rst`` at 4 threads, from release 2.2's power grid database,
in the measures of the table above. ``t2`` has the settings that the head takes, and the release
run rebuilt its ``final.def`` byte for byte and signed it off whole, whose figures are in brackets.

==================  ==============  ===============  ========  ===============  ======  ======  =========
run                 reached         WNS (ns)         TNS (ns)  hold (ns)        overfl  DRC     cell area
                                                                                                (um2)
==================  ==============  ===============  ========  ===============  ======  ======  =========
t1                  GDS             +0.353           0         +0.052           0       0       646,973
t2                  GDS             +0.333 (0.382)   0         +0.052 (+0.043)  0       0       645,580
==================  ==============  ===============  ========  ===============  ======  ======  =========

Release 2.4
-----------

The layouts of ``release-2.4.rst``, each a whole ``make gds`` at 4 threads in the working tree's
build folder, which the next one replaced. Setup and hold are the ECO stage's own view at the
slow and fast corners. Functional cells are the placed cells less the 420 spares, from
``make check-spares``, which also gives the spare result. The RTL column names the row alignment
of each run: ``v1`` fixed a line's rows at its window's close, ``v2`` kept two window records
with both rows of every sensor, ``v3`` is the released newest-and-held design before and ``v4``
after the fix of design review row A3. Overflow was not kept for the runs before ``l9``, whose
first route ended with none, as did ``l10``'s. Sign-off of ``l9`` passed every check at both
grades but ``routing``, on one Metal1 marker, and ``record``, and ``l10`` is ``l9`` with that
marker cleared in the ECO stage.

=====  =====  ===========================================  ==============  =========  ==========  ==================================
run    RTL    flow change                                  setup / hold    synthesis  functional  spare check
                                                           (ns)            cells      cells
=====  =====  ===========================================  ==============  =========  ==========  ==================================
l1     v1     none                                         +0.319 / 0.051  28,455     34,788      fails: a port buffer 419.2 um
                                                                                                  from a full group
l2     v2     none                                         +0.369 / 0.051  28,604     35,011      fails: ``r01`` outside its region,
                                                                                                  35,011 over 35,000
l3     v2     none, kill of a taken row one cycle late     ECO failed      28,685     --          not run: a clock gate's output
                                                           (clock slew)                           slew 0.237 ns over the margin
l4     v3     none                                         +0.269 / 0.051  28,434     34,860      fails: ``r01`` in channel B
l5     v3     ring groups from ring cells in the band      +0.421 / 0.051  28,434     34,801      fails: ``in_byte[1]`` 646.6 um
                                                                                                  from a ring group
l6     v3     ring cells below the band moved up, held     +0.268 / 0.053  28,434     34,958      fails: ``r01`` in channel B
l7     v4     every ring cell held in the band             +0.298 / 0.052  28,396     34,743      fails: a pixel output buffer
                                                                                                  435.0 um from a full group
l8     v4     and every region's pins among its points     +0.326 / 0.051  28,396     35,003      fails: 35,003 over 35,000
l9     v4     and only the north band's pins               +0.263 / 0.052  28,396     34,834      passes
l10    v4     and one flop moved off a routing marker      +0.263 / 0.052  28,396     34,834      passes
=====  =====  ===========================================  ==============  =========  ==========  ==================================

Release 2.5
-----------

The layouts of ``release-2.5.rst``, each a whole ``make gds`` at 4 threads in the working tree's
build folder, on the RTL with two held lines. Columns as in the table above.

=====  ===========================================  ==============  =========  ==========  ==================================
run    flow change                                  setup / hold    synthesis  functional  spare check
                                                    (ns)            cells      cells
=====  ===========================================  ==============  =========  ==========  ==================================
m1     none                                         ECO failed      28,451     --          not run: release 2.4's marker move
                                                    (DPL-0033)                             put its flop on a neighbour
m2     no marker moves                              +0.266 / 0.051  28,451     34,904      passes
=====  ===========================================  ==============  =========  ==========  ==================================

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
- ``release-1.2.rst``: release 1.2 built and signed off from one clean checkout, its release
  sign-off, hand-off and abstract against release 1.1's, and the hot spots of its layout
- ``signoff-first.rst``: the first whole sign-off, on the layout before the ECO
- ``signoff-eco.rst``: the whole sign-off of the layout after the ECO
- ``bench-faults.rst``: the RTL faults that the testbench found, and their fixes
- ``breakdown-1.1.rst``: where the cells and power of release 1.1 came from, the setup-repair
  buffers against sign-off's slack, and the basis of the release 1.2 goals
- ``flow-timing.rst``: the flow made to time as sign-off times (cell Liberty, SRAM Liberty, via
  resistance), ``make flow-timing`` and ``make timing-correlation`` on ``r12a``, and the causes of
  the differences left
- ``recovery-1.2.rst``: the trials that recovered cells, area and power for release 1.2, and the
  settings that the head takes from them
- ``mutants-1.2.rst``: four mutant draws on the RTL with the offset, their survivors and the new
  cases
- ``hold-1.2.rst``: why hold repair stopped short of its margin at the fast corner on release 1.2,
  and the ECO stage that now keeps it
- ``decks-1.2.rst``: the kit's extra DRC rules and density rules on the release 1.2 layout
- ``speed-1.2.rst``: release 1.2's routed layout timed at 150 and 160 MHz, by path class
- ``faults-1.3.rst``: the planted faults of the offset logic and the reset bypass, and the runs
  that catch them
- ``bench-1.3.rst``: the testbench additions of release 1.3 and the mutants they catch
- ``release-1.3.rst``: release 1.3 built and signed off from one clean checkout
- ``bench-periods.rst``: why the testbench failed at 6.667 ns, its fix, and the bench at six
  ``pclk`` periods
- ``mutants-150.rst``: mutant draws on that testbench at both speed grades, and the answers to
  their survivors
- ``trial-150.rst``: release 1.3's RTL laid out and timed at 150 MHz, by path class, with the
  133 MHz grade shown unchanged, and ``trial-150-congestion.png``
- ``plan-150.rst``: the plan of the 150 MHz release drawn from that trial
- ``mutants-2.0.rst``: mutant draws of seeds 1 to 4 on the release 2.0 RTL at the 150 MHz grade,
  and the review rows of their survivors
- ``closure-2.0.rst``: the skew, SRAM read, sensor input and cell count of the 150 MHz layout,
  each with its cause and fix or the attempts that failed, and ``closure-2.0-congestion.png``
- ``release-2.0.rst``: release 2.0 built at 150 MHz and signed off at both grades from one clean
  checkout

- ``closure-2.1.rst``: the synthesis, cells, clock power and margins of release 2.1, with
  ``closure-2.1-congestion.png``
- ``release-2.1.rst``: release 2.1 built at 150 MHz and signed off at both grades from one clean
  checkout
- ``route-cause-2.1.rst``: release 2.1's global route by region and layer, the nets over its full
  edges, the detours of the nets between the channels and the north band, and the layers' losses
- ``floorplan-2.2.rst``: the streets floorplan from its first trial to the release candidate,
  with ``floorplan-2.2-usage.png``
- ``release-2.2.rst``: release 2.2 built at 150 MHz and signed off at both grades from one clean
  checkout
- ``release-2.3.rst``: the spare-cell trials and release 2.3 built at 150 MHz and signed off at
  both grades from one clean checkout
- ``release-2.4.rst``: the row-alignment mend, its bench segments and review, the ten layouts of
  release 2.4, the routing marker and its ECO move, and release 2.4 built at 150 MHz and signed off
  at both grades, with its release bars, hand-off and decks
- ``metal-trial.rst``: a metal-only ECO on the release 2.3 layout from the spare cells of one
  group, with its frozen check, the layers it changed and its timing beside the release's

``route-final.png`` is the routed layout of release 2.3.
