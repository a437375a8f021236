Closure of release 2.0
======================

Release 2.0 is one layout built with the 150 MHz constraints that signs off both speed grades.
The trial of the record Trial layout at 150 MHz missed the ``pclk`` skew bar and two release
goals, and four path classes kept under 0.16 ns. This record gives the cause and fix of each,
the figures before and after, and the attempts that did not work. The layout was built by the
head's flow with ``make gds BUILD=build/r20 GRADE=150 THREADS=4`` from the working tree that
became commits ea1bf79 to 61114b5, and timed by sign-off at 150 MHz::

   signoff run signoff/stw150.toml -D layout=build/r20 \
      --only corners,parasitics,slack,clocks,electrical,placement --out build/signoff/r20 -j 4

Every stage of ``build/r20`` read "up to date" under the head of 00ad40d, so it is the layout of
that commit (``final.def`` SHA-256 ``031964b6…e452``). A second build of the same inputs from
synthesis (``build/r21``) gave the same ``cts.def`` and ``route.def`` byte for byte. The figures
below are from ``build/signoff/r20`` unless a row names another run.

``pclk`` skew
-------------

The trial measured 0.620 ns at sign-off's slow corner, from the phase table ``u_phase1`` at
1.815 ns to ``u_sensor2.buffer_valid[0]`` at 2.435 ns, while its balance step had read 1.784 to
2.114 ns on its trial route. We timed the trial's clock tree on the balance step's trial route
and compared each of the 5,454 sinks with sign-off's slow corner. The error was not even. Sinks
behind band 3, the band that feeds the line store channel, read 0.176 ns early on average and up
to 0.287 ns, while bands 1 and 4 read within 0.05 ns. Scaling the platform's wire values by 1.2
to 1.5 moved every band together and left the spread of the error at 0.055 ns, so no scaling
could fix it. With the router's estimates foretold from the kit's extraction rules, which
sign-off extracts with, the same route read:

======  =====  ===========================  ===========================
band    sinks  platform values, mean / max  kit's rules, mean / max
======  =====  ===========================  ===========================
1       852    +0.016 / +0.051 ns           -0.006 / +0.018 ns
3       911    +0.176 / +0.287 ns           +0.126 / +0.185 ns
4       3,691  +0.045 / +0.085 ns           +0.015 / +0.048 ns
======  =====  ===========================  ===========================

Each figure is sign-off's arrival less the trial route's. The balance step therefore times its
trial route with the kit's rules (commits 9b21195 and 61114b5), balances the bands and raises
early SRAM clock pins as before, and then measures the spread over every register and SRAM clock
pin. It stops the stage if the spread is over 0.35 ns, which with band 3's worst error of
0.185 ns keeps sign-off's slow corner at 0.55 ns or less. On the release layout it read::

   clock_balance: round 1, pclk arrivals 1.732 to 2.205 ns, band means 4 1.993, 1 2.051, 3 2.160
   clock_balance: round 1, 2 band buffers, 0 SRAM pin buffers
   clock_balance: round 2, 0 band buffers, 14 SRAM pin buffers
   clock_balance: round 3, pclk arrivals 1.956 to 2.213 ns, band means 4 2.088, 1 2.155, 3 2.160

and sign-off's parasitics gave (``make check-clock-skew`` with ``CHECK_SPEF_DIR`` set to the
run's parasitics):

=============================  ===========================  ===============================
figure                         trial                        release 2.0
=============================  ===========================  ===============================
skew, slow / typical / fast    0.620 / 0.397 / 0.263 ns     0.274 / 0.190 / 0.143 ns
earliest sink, slow corner     ``u_phase1`` ``A_CLK``,      ``u_store0.u_macro0`` ``A_CLK``,
                               1.815 ns                     1.984 ns
latest sink, slow corner       ``u_sensor2.buffer_valid``   ``u_row_align.window_age[2]``,
                               ``[0]``, 2.435 ns            2.258 ns
spread on the trial route      0.330 ns                     0.256 ns
clock latency (sign-off)       2.009 ns                     2.036 ns
clock tree cells               1,258                        1,229
band and SRAM pin buffers      12                           16
=============================  ===========================  ===============================

No useful skew was introduced. The step adds delay only where it did before: a band buffer where
a band's mean is early, and a buffer at an SRAM clock pin that is earlier than the earliest
register, raising it no further than that register. With the better estimate all 14 SRAM pins
were below the earliest register, against 11 in the trial.

The plan also asked for the latest branches to be shortened. Two ways were tried with the
spread aimed at 0.20 ns, on a copy of the release build. Taking the tree buffer of longest stage
delay on each late path one size up, for eight rounds, widened the trial route's spread from
0.256 to 0.335 ns (912 buffers), because those buffers sit in the upper tree that the earliest
sinks share. Taking only the leaf buffers of the late sinks one size up widened it to 0.277 ns
(116 buffers), because the larger leaves load the nets above them. Neither is in the flow. With a
spread bar of 0.20 ns (``make cts`` on that copy with a ``TRIAL`` file setting
``clock_balance_spread`` to 0.20) the step now stops::

   clock_balance: pclk arrivals 1.956 to 2.213 ns, spread 0.256 ns (at most 0.200)
   Error: cts.tcl, 28 clock_balance: pclk spread 0.256 ns over 0.200 ns, latest at u_memory_side.u_store1.gen_capture\[2\].captured\[0\]$_DFF_P_/CLK

SRAM reads and the thinnest classes
-----------------------------------

In the trial, placement drew phase table capture registers up to 240 um from their ``A_DOUT``
pins towards their loads, and load repair put a buffer on the read (``max_cap30750``, a
``buf_1`` with 0.093 pF, 0.50 ns). Placement now sets every SRAM capture register under or over
its pin after global placement, alternate bits a row further out (commit 7ebcdda). A check at
placement and at the end of the flow stops if a read pin drives anything but one register, or
lies over 40 um from it; ``make check-flow-fails`` shows it failing on a moved register and a
buffered read. A trial that placed only the phase tables' registers left four reads of
``u_store3.u_macro0`` with a ``max_cap`` buffer, so the line stores' registers are placed too.
The release's worst phase table read, with no cell between::

   0.5853 ... u_store2.u_macro0 A_DOUT[25] -> u_store2.gen_capture[0].captured[25] (SRAM read class)
   0.6458 ... u_phase0.u_macro.u_macro/A_DOUT[29] -> u_phase0.read_data[29]

The sensor input was registered at the port (commit ea1bf79), with the offset subtraction and
clamp in the packer's cycle behind it. Setup at the slow corner, ``func``, by class (``make
speed-study speed-paths`` with ``SPEED=build/speed20``):

=======================  =========  ============  ===========================================
class                    trial      release 2.0   worst path of release 2.0
=======================  =========  ============  ===========================================
phase table read         +0.134     +0.646        ``u_phase0`` ``A_DOUT[29]``, no cell between
SRAM read, all           +0.134     +0.585        ``u_store2.u_macro0`` ``A_DOUT[25]``
sensor input             +0.158     +1.641        ``sensor_valid[3]`` into ``u_sensor3.sol``
mapper                   +0.147     +0.469        ``u_mapper1.d2`` into ``u_mapper0.d2[47]``
memory BIST compare      +0.150     +0.360        into ``u_store3.bist_mismatch[0]``
line store read mux      +0.567     +0.157        ``u_store3.buffer_delay`` into ``read_data``
memory side logic        +0.150     +0.080        ``u_sensor3.pixel_count[0]`` into
                                                  ``u_sensor3.u_word_gate`` enable
worst of all             +0.134     +0.080
=======================  =========  ============  ===========================================

The mapper and the BIST compare keep over 0.10 ns, so neither reserve fix of the plan was taken.
The thinnest path is now the word gate enable of sensor 3 (+0.080 ns): ``pixel_count[0]`` reaches
the gate copies of three clock regions through a ``buf_1``, an ``or2_1`` and an ``and2_1``, each
driving 0.24 to 0.28 pF with edges of 1.5 to 1.8 ns. Its fix, if a later change takes the margin,
is repair of those three nets; it costs no cycle.

Cells and area
--------------

======================================  ============  ============
origin                                  trial         release 2.0
======================================  ============  ============
synthesis, as synthesized               28,463        29,038
setup repair, buffering                 1,399         1,566
setup repair, remapping                 203           215
load, slew and fanout repair            1,721         1,671
clock tree                              1,258         1,229
high-fanout trees                       1,882         1,866
hold                                    578           639
ties, port buffers, diodes, scan gates  848           832
synthesis buffers and cells removed     -1,173        -1,352
placed                                  35,179        35,704
cell area                               648,363 um2   652,690 um2
======================================  ============  ============

(``scripts/cell_breakdown.py`` on each build's stage DEFs against its own synthesis.) The layout
misses both goals, 35,000 cells and 650,000 um2. Most of the growth is in synthesis: the RTL of
release 2.0 synthesizes to 29,052 cells at 6.667 ns where release 1.3's gave 28,477 (29,347
against 28,499 at 7.5 ns), with the same 5,647 registers. The cells that the RTL change touches,
the cone of the packer registers of ``u_sensor0``, number 288 against 282. The rest is spread over
units that the change does not touch, such as ``u_blend`` (+111), ``u_mapper1`` (+108) and
``u_mapper0`` (+84), counted by the logic cone of each unit's registers in the two netlists.

Three recoveries in the layout were tried, each judged at the ECO stage or at routing:

- The ECO stage took out every setup buffer whose own paths and driver kept 0.5 ns of setup and
  0.2 ns of hold on the extracted wires (``build/r21``). 428 buffers went, and setup fell to
  -3.59 ns. The ECO rounds mended it to -0.633 ns and the stage failed. The buffers were load
  splits: each alone had slack, and together they rebuilt the long nets that they had split.
- Estimates foretold from the kit's rules in every stage, as in the balance step (``r22``, a build
  folder of its own). The clock tree stage placed 271 cells fewer, but detailed routing left
  29,926 violations and did not close.
- The ECO stage took out only buffers whose merged net keeps 8 loads and 300 um, none beside
  another one taken out (``r20c`` and ``r20d``, copies of the release's routed database). One pass
  took out 65 buffers and the ECO rounds put 20 cells back, 45 cells in all, with setup at
  +0.031 ns. Three passes at 0.4 ns took out 140 and setup fell to -4.714 ns, which the ECO stage
  left at -0.373 ns.

None of them is in the flow. The goals stay open in ``signoff/pending`` with these figures.

Congestion
----------

The global route of the release layout, beside the trial's (route log excerpts in
``tools/logs/release-2.0.txt``):

==================================  ==================  ===================
global route                        trial               release 2.0
==================================  ==================  ===================
overflow, final congestion report   11,812              15,353
over-full gcell edges               6,495               7,284
tightest area, of what fits         119%                130%
at                                  (1339.2, 532.8) um  (1396.8, 604.8) um
die area above 100%                 3.0%                3.5%
wire length                         4,677,803 um        4,665,634 um
router markers after routing        0                   0
==================================  ==================  ===================

The tightest area stays in the channel between the first and second line store rows, and is
heavier than the trial's, though below release 1.3's 134%. No cell recovery was made, so
recovery did not push it. A trial that left the line stores' capture registers to placement read
131% there, so the placed registers are not the cause. The netlist differs from the trial's in
575 synthesized cells and in the clock tree, and we did not separate these two. Detailed routing
closed with no marker.

.. image:: closure-2.0-congestion.png
   :width: 640

The picture shows the trial on the left and the release on the right, drawn by::

   python3 scripts/congestion_map.py --layout $TRIAL/route.def $TRIAL/reports/route_congestion.rpt \
      --layout build/r20/route.def build/r20/reports/route_congestion.rpt \
      --lef $KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $KIT/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
      --micron 2.5 --out runs/closure-2.0-congestion.png

where ``TRIAL`` is the trial's build folder and ``KIT`` the kit's SRAM LEF folder.

Power
-----

Sign-off's power check on the release layout, virus window of the locked testbench, in the two
runs that renewed ``runs/signoff.csv`` (``signoff run ... -D layout=build/r20 --record``, folders
``build/signoff/rec150`` and ``build/signoff/rec133``):

=====================  ===========  ===========  ============  ============
group                  release 1.3  trial        2.0, 150 MHz  2.0, 133 MHz
=====================  ===========  ===========  ============  ============
clock                  7.87 mW      9.24 mW      9.31 mW       8.29 mW
sequential             21.27 mW                  23.96 mW      21.31 mW
combinational          8.39 mW                   9.48 mW       8.43 mW
macros                 17.02 mW                  19.10 mW      16.98 mW
total                  54.54 mW     61.49 mW     61.857 mW     55.005 mW
goal                   55.0 mW      55.0 mW      61.9 mW       55.0 mW
=====================  ===========  ===========  ============  ============

(Release 1.3 at 133 MHz, the trial at 150 MHz.) The 150 MHz grade meets its goal of 61.9 mW by
0.043 mW. At 133 MHz the layout draws 0.005 mW over 55.0 mW. Of its rise over release 1.3,
0.42 mW is clock power, from the tree built for 6.667 ns (band and SRAM pin buffers included),
while the sequential, combinational and macro groups are within 0.04 mW of release 1.3's. No
change aimed at the clock power was tried, and the goal stays open in ``signoff/pending``.
The static drop at the virus power is 0.327% at 150 MHz and 0.291% at 133 MHz (limit 1.6%).

What failed and what was not run
--------------------------------

- The placed cells (35,704) and the cell area (652,690 um2) miss their goals, after three
  attempts (Cells and area).
- The power at 133 MHz, 55.005 mW, misses its goal of 55.0 mW; nothing aimed at it was tried.
- The congestion of the line store channel is 130%, over the trial's 119%.
- Shortening the latest clock branches was tried twice and made the spread wider; the fix is the
  estimate alone.
- The cause of the synthesis growth between the two RTLs was not found beyond its spread over the
  units.
