Floorplan of release 2.2
========================

Release 2.2 is the release 2.1 netlist on a new floorplan (specification, Floorplan). The macros
of each line-store row stood 4.8 um apart, so a wire between a channel and the north band could
only go round the rows through the end gaps, and release 2.1's global route ended 10,420 tracks
over the adjusted capacity, 81% of it in channel B on Metal3 and Metal5 (run record Routing cause
on release 2.1). The new floorplan opens two streets of 146.08 um between the macro columns,
gives the channels 153.38 and 191.18 um, holds the window banks in the north band and sets the
global router's layer adjustments from the measured losses. The plan was written into the
specification and reviewed against the requirements before the first layout. Its
findings are rows F1 to F7 of the design review.

Trial layouts were built by the stage scripts in build folders of their own, each from an earlier
build's database and with a settings file that differs from the committed one only where the
table says. Trials ``f1`` to ``f7``, ``a2x`` and ``e1`` use the flat release netlist (28,532
cells) but ``a2x``, which uses the netlist built unit by unit (28,716 cells). The release
candidate is ``make gds`` at commit 21970f6 in ``build/flow``, whose ``final.def`` equals that of
``e1`` byte for byte (SHA-256 ``989d9615…``).

Counts for the plan
-------------------

The plan's signal counts were read from release 2.1's routed database (``route.odb`` of its
release run) by a short OpenDB query in the router: each net's pins, the macro pins at their own
place and the cells at their middle, sorted into the regions of that floorplan. 586 nets had pins
both below row 3 (y under 627.48 um) and above it (over 746.26 um), and 270 both below rows 1 and
2 (under 260.82 um) and above them (over 504.34 um). The same query put 170 of the 908 window
bank registers that it matched into the channels (136 in channel B, 34 in A), and gave the cell
area of each region (channel A 85,315 um2, channel B 97,444 um2, north band 459,912 um2). The
query was a scratch script and is not kept in the project; ``scripts/route_regions.py`` gives the
detours and regions of record.

Trials
------

Global-route figures are the router's own from the routing stage's log: the edges and tracks over
the adjusted capacity after the first route, the tightest area and the share of the die above
100% of what detailed routing can fill, and the global wire length. The detailed route's markers
are those of its first pass, then of its second. Cells are placed cells after routing, counted by
``scripts/cell_breakdown.py``.

=====  ================================================  ============  ============  ======  =========  ============  ======
trial  change                                            overflow      tightest      >100%   wire (um)  markers       cells
=====  ================================================  ============  ============  ======  =========  ============  ======
2.1    release 2.1 (run record Routing cause)            6,045/10,420  118% chan. B  2.8%    4,725,815  clean         35,444
f1     streets, channels 168.5 um, old adjustments       370/426       105% north    0.0%    3,930,461  17,944 to 0   35,079
f2     f1 with the window banks held in the band         1,611/2,542   112% chan. B  0.5%    3,934,471  18,209 to 0   34,901
f3     f2 with the measured adjustments                  0/0           119% chan. B  1.3%    3,895,800  17,301 to 0   34,894
f4     f1 with the measured adjustments                  0/0           115% chan. B  0.8%    3,889,279  17,102 to 0   34,996
f5     f3 with channels of 153.38 and 191.18 um          0/0           118% north    0.9%    3,936,040  18,231 to 0   34,949
f6     f5 at a placement density of 0.50                 0/0           117% north    0.9%    4,015,363  16,439 to 0   35,121
f7     f5 at a placement density of 0.55                 0/0           116% north    0.9%    3,969,095  17,446 to 0   34,901
a2x    f5 with the netlist built unit by unit            0/0           116% north    1.1%    3,941,349  18,080 to 0   35,029
=====  ================================================  ============  ============  ======  =========  ============  ======

The streets alone (``f1``) took the overflow from 10,420 to 426 tracks, 374 of them in channel B.
Holding the window banks in the north band (``f2``) moved every bank register there and saved 178
cells, but it took all four read words to the tap select above street 2, and the overflow rose to
2,542 tracks at the street's mouth in channel B. With the layer adjustments set from the measured
losses (section Routing layers of the specification) both placements route with no over-full
edge at the end of the global route and of the incremental route after repair (``f3``, ``f4``).
The tightest area of ``f3`` still lay at that mouth, so channel B was made taller at channel A's
expense (``f5``), and the tightest area moved into the lanes of the north band. A lower placement
density (``f6``, ``f7``) changed it by one or two points and cost wire or cells, so the release
keeps 0.60.

Detailed routing ended with no marker after its second pass in every trial, and again after the
repair on the routed wires. With the old adjustments ``f1`` routed clean too, so the adjustments
do not decide convergence on this floorplan.

Before ``f2`` a placement region over the north band was tried for the bank registers alone. The
placer treated it as a fence for every other cell: its log gave the rest of the core 63% of its
free area against a target density of 0.60 ("Target density 0.6000 is too low"), since the cells
without a unit's name could no longer enter the band. It was stopped, and the banks are held by
moving their registers instead.

The tightest area is the router's estimate of what detailed routing can fill, and it does not
fall with the overflow: with the old adjustments the router spreads wires from the channels to
stay within two thirds of Metal2 and half of Metal3, which also lowers the densest spot, while
the measured adjustments let it take the shortest way. No setting tried here brought it under
115%, and none of these layouts had a detailed-routing marker left.

Setup and the ECO stage
-----------------------

``f5`` taken through the ECO stage and signed off at 150 MHz (``--only
corners,parasitics,slack,clocks,electrical,power,ir``) gave setup +0.180 ns, under release 2.1's
+0.229 ns. The worst path ran inside lane 1's tap select, from ``sensor_delay[3][0]`` through a
timed high-fanout tree to ``taps[18]``. The ECO stage's own view on the extracted wires read
+0.118 ns, 0.06 ns under sign-off's, after repairing to its margin of 0.05 ns. With the margin at
0.25 ns (``e1``) the stage resized 11 cells where it had resized 5, added the same two load
buffers, and sign-off read +0.336 ns with hold unchanged:

==================================  ==========  ==========
sign-off at 150 MHz                 ``f5``      ``e1``
==================================  ==========  ==========
setup, slow corner                  +0.180 ns   +0.336 ns
hold, fast corner                   +0.046 ns   +0.046 ns
power (``workload``)                60.053 mW
clock power                         8.198 mW
IR drop under the virus             0.343%
placed cells                        34,951      34,951
==================================  ==========  ==========

The setting is committed as ``eco_setup_margin 0.25``.

The netlist built unit by unit
------------------------------

On the new floorplan the netlist built unit by unit (``SYNTH_UNITS=apart``) routes: no over-full
edge, and detailed routing clean after its second pass (``a2x``). It places 35,029 cells after
routing and 35,042 after the ECO stage, against 34,949 and 34,951 for the flat netlist, and the
ECO stage's view of its setup read +0.049 ns against +0.118 ns at the same margin of 0.05 ns.
It places more cells and keeps less margin, so release 2.2 keeps the flat netlist. An RTL change
therefore still redraws untouched units, as the closure record of release 2.1 describes.

Release candidate beside release 2.1
------------------------------------

``scripts/route_regions.tcl`` with ``REGIONS_ROUTE=1`` on each layout's clock-tree database (the
first global route) and on its routed database (the last global route and the detailed wires),
then ``scripts/route_regions.py``. The picture ``floorplan-2.2-usage.png`` is drawn by
``scripts/usage_map.py`` from the same dumps: global-route demand over adjusted capacity per gcell
on Metal2 to Metal5 (Metal5 alone over a macro), yellow from 50%, red over 100%, with release 2.1
on the left.

============================================  ==============================  ==============================
figure                                        release 2.1                     release 2.2 candidate
============================================  ==============================  ==============================
over-full gcell edges, first route            6,045 (10,420 tracks)           0
over-full gcell edges, after repair           6,891 (11,845 tracks)           0
tightest area                                 118% at (748.8, 633.6) um       118% at (1224.0, 964.8) um
die above 100% of what routing can fill       2.8%                            0.9%
gcells over 75% of adjusted capacity          14,772                          698
global wire length                            4,725,815 um                    3,936,040 um
detailed wire length                          3,871,300 um                    3,125,462 um
channel to north band nets                    494                             386
their routed length over their span           4.32 (median 4.09)              2.31 (median 1.55)
load and slew buffers on them from routing    376                             76
============================================  ==============================  ==============================

Cells by origin (``scripts/cell_breakdown.py`` on the final DEFs against their synthesis, which is
the same netlist):

======================================  ============  ============
origin                                  release 2.1   release 2.2
======================================  ============  ============
ties                                    720           715
high-fanout trees                       1,851         1,859
port buffers                            121           121
load, slew and fanout repair            1,868         1,573
setup repair, buffering                 1,552         1,401
setup repair, remapping                 141           95
clock tree                              1,145         1,090
hold                                    713           695
antenna and scan outputs                9             14
synthesis buffers and cells removed     -1,196        -1,144
placed                                  35,456        34,951
cell area                               645,449 um2   641,550 um2
======================================  ============  ============

The shorter nets took away 295 load and slew buffers and 151 setup buffers, and the clock tree
needs 55 fewer cells because its trunks and bands are shorter.

Where the units' registers were placed (``build/flow/place.odb``, 10th to 90th percentile of x):
the window banks all in the north band at x 943 to 1,638 um, the tap selects at 924 to 1,490 um,
the FIRs at 1,115 to 1,580 um, the mappers at 344 to 801 um, the register file at 304 to 823 um,
the ring node at 857 to 1,018 um, blend at 1,739 to 1,926 um. The BIST controller and the row
alignment lie in channel B at x 363 to 753 um, and the sensors' input registers at 482 to 928 um
in their channels.

Not checked
-----------

- The review's finding on the skew between an SRAM clock pin and its capture registers (row F6)
  is answered by sign-off's setup check only, since no project check bounds that skew.
- The tightest area was not brought under 100%; no layout here had a router marker after
  detailed routing.
- The trials other than ``f5`` and ``e1`` were not signed off.
