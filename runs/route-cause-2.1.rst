Routing cause on the release 2.1 layout
=======================================

The release 2.1 layout (final.def 2325081f…) places the twelve line-store SRAMs in four rows of
three, with channel A between rows 0 and 1, a 4.8 um gap between rows 1 and 2, channel B between
rows 2 and 3, the end gaps west and east of the rows, and the north band above row 3. Signals
route on Metal2 to Metal5, and over the macros only Metal5 is free. Its global route ends with
6,045 gcell edges over the adjusted capacity by 10,420 tracks (run record Closure of release 2.1,
Congestion). We measured where that overflow lies, on which layer, which nets cross the full
edges, how far the nets between the channels and the north band detour, and what the layers lose
before any signal is routed.

How it was measured
-------------------

``scripts/route_regions.tcl`` reads a stage database in the router and writes tables, and
``scripts/route_regions.py`` turns them into the report. The regions are derived from the
database: the most frequent macro master forms the array, its macros are grouped into rows by
their vertical extent, a gap between rows of two gcells or more is a channel, a gap between two
macros of a row is a street, and the end gaps, the south edge and the north band are taken from
the array and the core. A gcell belongs to the first region that holds its centre.

``$(PNR_RUN)`` is the router's batch command of the tool include (see tools/). We ran it twice on
the release run of commit 65bef43 at 150 MHz, with four threads:

- On ``cts.odb``, with ``REGIONS_ROUTE=1``: the session sets up as the routing stage does
  (floorplan plan, constraints with the tree built, wire values, layers, adjustments, trunk
  rules) and runs the global route, then runs it again with every adjustment at 0 for the
  router's tables alone. The route came out equal to the release run's first global route, edge
  for edge in the router's totals (6,045 edges, 10,420 tracks, Metal2 626, Metal3 6,891, Metal4
  90, Metal5 2,813), and ``--check-totals`` confirmed that the per-layer gcell data add up to
  the router's own per-layer figures.
- On ``route.odb``, whose gcell grid and guides hold the last global route of the stage, after
  repair and the incremental routes, and whose wires are the detailed routes.

::

    SPEED_GRADE=150 FLOW_HOOKS=tools/hooks.tcl FLOW_THREADS=4 FLOW_BUILD=build/cause/rerouted \
      REGIONS_ROUTE=1 REGIONS_DB=<release>/flow/cts.odb REGIONS_OUT=build/cause/rerouted \
      $(PNR_RUN) scripts/route_regions.tcl
    python3 scripts/route_regions.py build/cause/rerouted --before build/cause/rerouted/cells.tsv \
      --check-totals -o build/cause/rerouted.rpt
    FLOW_HOOKS=tools/hooks.tcl FLOW_THREADS=1 FLOW_BUILD=build/cause/routed \
      REGIONS_DB=<release>/flow/route.odb REGIONS_OUT=build/cause/routed \
      $(PNR_RUN) scripts/route_regions.tcl
    python3 scripts/route_regions.py build/cause/routed --log <release>/flow/logs/route.log \
      --congestion <release>/flow/reports/route_congestion.rpt \
      --before build/cause/rerouted/cells.tsv -o build/cause/routed.rpt

The router's congestion report gives its full edges in two dimensions only ("on Layer -"). The
per-layer figures come from the router's gcell grid, which it stores in the database after each
global route: capacity is the gcell's track count on the layer, and usage holds the wires plus
what obstructions and the adjustment take, so usage over capacity is the overflow. Nets are
placed on a full edge where one of their guides on that layer runs on from the gcell into the
next one along the layer's direction.

Overflow by region and layer
----------------------------

First global route, re-run on ``cts.odb`` (edges / tracks over the adjusted capacity):

========================  ========  ==========  ========  ==========  =====  ======  ======
region                    Metal2    Metal3      Metal4    Metal5      edges  tracks  share
========================  ========  ==========  ========  ==========  =====  ======  ======
channel B (rows 2-3)      232/249   2617/6012   14/16     1685/2204   4548   8481    81.4%
channel A (rows 0-1)      64/68     669/862     12/12     487/563     1232   1505    14.4%
streets between columns   99/254    1/1         31/44     0/0         131    299     2.9%
above the macros          25/25     1/1         15/15     45/46       86     87      0.8%
east end gap              22/22     1/1         0/0       0/0         23     23      0.2%
west end gap              6/6       10/10       2/2       0/0         18     18      0.2%
north band                1/1       4/4         1/1       0/0         6      6       0.1%
gap between rows 1 and 2  1/1       0/0         0/0       0/0         1      1       0.0%
total                     450/626   3303/6891   75/90     2217/2813   6045   10420   100%
========================  ========  ==========  ========  ==========  =====  ======  ======

The last global route in ``route.odb`` holds 6,891 edges and 11,845 tracks (Metal2 929, Metal3
8,066, Metal4 129, Metal5 2,721). Channel B carries 9,207 of those tracks (77.7%), channel A
1,805 (15.2%), the end gaps 307 and the north band 104. The streets are the 4.8 um placement
blockages between the macro columns and only take vertical escapes on Metal2 and Metal4.

The overflow is a channel matter, and above all one of channel B, on the horizontal layers:
Metal3 and Metal5 carry 93% of it. The end gaps and the north band, which the detours go
through, are nearly clean.

Nets across the full edges
--------------------------

Each net is traced back through buffers and inverters to its real driver and forward to its real
loads, and classed by the first rule that fits: clock, high-fanout tree (net named
``fanout_tree_*``), scan chain (only SCD and SCE loads), BIST word (an ``A_BIST_*`` load), write
word (an ``A_DIN`` load or a ``write_data`` register), address and control (an SRAM address,
enable, mask or delay load, or an address register), read word (``A_DOUT``, a capture or
``read_data`` register, or a window bank register fed from outside its window), other. First
global route:

===================  ====  =========  =====  ======  ======  ======  ======
class                nets  crossings  share  Metal2  Metal3  Metal4  Metal5
===================  ====  =========  =====  ======  ======  ======  ======
read word            1085  17589      26.8%  302     6807    123     10357
write word           851   12282      18.7%  104     7386    22      4770
address and control  230   4780       7.3%   101     2092    63      2524
high-fanout trees    366   5792       8.8%   251     3959    57      1525
clock                299   2583       3.9%   150     1401    17      1015
BIST word            199   2472       3.8%   42      1471    32      927
scan chain           14    412        0.6%   6       308     7       91
other                2274  19621      29.9%  711     9795    183     8932
total                5318  65531      100%   1667    33219   504     30141
===================  ====  =========  =====  ======  ======  ======  ======

The word buses of the line store (read, write, BIST, address and control) make 57% of the
crossings and the high-fanout trees 9%. The nets that cross most are buffer tree branches
(``fanout_tree_1_net_271``, ``fanout_tree_27_net_126``, 111 full edges each) and capture and read
registers of stores 1 and 3 (``u_store3.gen_capture[1].captured[33]``, 110). On ``route.odb`` the
shares are alike (read word 26.0%, write word 18.9%, other 31.2%), with the repair buffers of the
scan enable tree now among the worst (``net33232``, 117).

"Other" is mostly logic between registers, such as the window read muxes and the sensor
control, which the rules do not trace through gates, so the word shares are lower bounds.

Channel to north band
---------------------

A net is counted when its real driver lies in a channel and a real load in the north band, or
the other way round. Its routed length is the sum over the nets of its buffer tree, and its span
is the half perimeter of the driver and the real loads, which is the Manhattan distance for a
single load. Detailed routes of ``route.odb``:

=============  =====  ==========  ========  ==============  ============  =======
nets           count  routed um   span um   sum routed/sum  median ratio  buffers
=============  =====  ==========  ========  ==============  ============  =======
all            494    1,110,072   256,925   4.32            4.09          1,269
one load       33     62,133      10,199    6.09            8.14          32
several loads  461    1,047,939   246,726   4.25            3.93          1,237
=============  =====  ==========  ========  ==============  ============  =======

By class these are 152 read word, 34 address and control, 7 clock, 3 BIST word and 298 other
nets. On the guides of the first global route the ratio is 4.25 (median 3.91). The buffers and
inverters on them, by origin (``added at routing`` means absent from ``cts.odb``):

==============================================  =====
origin                                          cells
==============================================  =====
high-fanout trees                               495
load, slew and fanout repair, added at routing  376
setup repair, buffering                         176
synthesis                                       111
setup repair, buffering, added at routing       65
load, slew and fanout repair                    42
hold, added at routing                          1
other                                           3
==============================================  =====

Load and slew repair at routing put 376 cells on these 494 nets, three quarters of what it put
on the whole layout that stage (478 buffers, per the routing stage's log). A net from a channel
to the north band routes four times its span, because it must leave the channel through an end
gap, the only way past the rows below Metal5.

Layer losses and the adjustments
--------------------------------

Track length in the core taken by each cause, with every shape grown by the layer's spacing and
half width. Pin access counts each connected cell pin (128,991, all on Metal1) as its own shape on
Metal1 and one Metal2 track over its height.

======  ======  ==========  ======  ==========  ==========  ========
layer   tracks  direction   macros  power grid  pin access  together
======  ======  ==========  ======  ==========  ==========  ========
Metal1  3331    horizontal  32.3%   20.4%       3.6%        55.9%
Metal2  4401    vertical    32.3%   0.9%        4.0%        37.2%
Metal3  3331    horizontal  32.4%   0.5%        0.0%        32.9%
Metal4  4401    vertical    17.6%   3.3%        0.0%        20.3%
Metal5  3331    horizontal  0.0%    9.9%        0.0%        9.9%
======  ======  ==========  ======  ==========  ==========  ========

The router's own resource analysis, from the re-run (gcell tracks are the sum of the grid's
capacities, original has the obstructions taken off, derated the adjustments too):

======  ============  =========  =============  =======  ==========  ===========  ==========
layer   gcell tracks  original   obstructions   derated  adjustment  without adj  derived
======  ============  =========  =============  =======  ==========  ===========  ==========
Metal2  874,878       479,199    45.2%          157,904  67.0%       482,163      0.06
Metal3  1,001,368     623,862    37.7%          300,406  51.8%       623,862      0.00
Metal4  1,011,792     552,736    45.4%          452,283  18.2%       552,736      0.00
Metal5  1,001,368     836,783    16.4%          681,627  18.5%       836,783      0.00
======  ============  =========  =============  =======  ==========  ===========  ==========

The router already takes off more than our shapes give on Metal2 and Metal4 (45% against 33% and
21%). This suggests that it closes the macros whole on those layers, where their obstruction
shapes cover only part of the macro (on Metal4 about 45% of its area); we did not confirm it. The derived adjustment is what our measure leaves after the obstructions, as a
share of what the router keeps: pin access on Metal2 (0.06) and nothing measurable above. The
flow's 0.65 / 0.5 / 0.15 / 0.15 came from sign-off's closing notes (ihp-sg13g2, at size), where
they took detailed routing at size on this kit in under half the time of a flat 0.2. They were set
for run time, not from this layout's losses, and the flow notes (Routing) describe them as room
for pin access and the channels' vertical escapes. Without them the same placement routes with
no overflow in the final congestion report (the last pass reads 4 tracks on 4 edges), and the
tightest area reads 125% of what detailed routing can fill, at (1987.2, 633.6) um in the east
end gap.

So the 10,420 tracks are demand in the channels against the adjusted capacity, mostly Metal3
and Metal5 in channel B: the words of the line store cross it on their way to the end gaps, and
the detours then need repair buffers. The measured losses do not call for 0.65 and 0.5 on
Metal2 and Metal3, but the release routes closed detailed routing with them, and no route with
the derived adjustments was run.

Checks on bad inputs
--------------------

Each failure below exits 1 with a message:

- ``route_regions.tcl`` on a missing database ("REGIONS_DB does not name a readable database")
  and on ``floorplan.odb`` ("the layout holds no global route grid").
- ``route_regions.py`` on a dump whose macro table is empty ("lists no macro"), on a congestion
  report cut short ("read 306 entries of 307") and on a router log cut before its tables ("has no
  resource analysis or no final congestion report of the global route").

What was not measured
---------------------

- No global or detailed route was run with the derived adjustments, so whether detailed routing
  converges with them is unknown.
- Pin access is modelled from pin boxes; via landings on Metal3 and above and the detailed
  router's real use of each layer per gcell were not measured.
- The classes do not trace through logic gates, so "other" (30%) holds some word and control
  nets.
- Full edges are taken per gcell and layer from the router's grid; which side of the gcell the
  router's edge lies on is assumed to be the next gcell along the layer.
- The runs used the working tree's flow settings, whose routing part equals that of 65bef43.
