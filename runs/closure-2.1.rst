Closure of release 2.1
======================

Release 2.1 is the release 2.0 RTL built again at 150 MHz with a new synthesis setting and a
changed flow, to close the goals that release 2.0 left open: 35,704 placed cells against 35,000,
652,690 um2 of cells against 650,000 um2, and 55.005 mW at 133 MHz against 55.0 mW. This record
gives the cause found for each, the fix, and the attempts that failed. Trial layouts were built in
build folders of their own, by ``make gds BUILD=...`` or by the stage scripts from an earlier
build's database with a ``TRIAL`` settings file, and judged with ``scripts/cell_breakdown.py`` at
the stage named and with sign-off's ``--only`` runs. Trial names (``b1``, ``b12`` and so on) are
those folders. The release layout is ``b12``, which ``make gds`` at commit 0952f1d rebuilt byte for
byte (``final.def`` SHA-256 ``2325081f…``). Its sign-off figures are in the run record Release 2.1.

Synthesis
---------

At 6.667 ns the release 2.0 RTL synthesized to 29,052 cells, where release 1.3's RTL gave 28,477,
with the same 5,647 registers. Synthesis maps the whole flat design in one build, and the result
depends on the order in which it meets the gates, by some 2% either way, so any change of the logic
draws every unit anew. On the 2.0 RTL another seed alone gave 28,539 cells, and the units moved as
they do between the two RTLs (``u_blend`` -100, ``u_mapper0`` -91, ``u_mapper1`` -107). A comment
or a renamed register changed nothing. ``u_blend`` +111 and ``u_mapper1`` +155 between the RTLs
are therefore a new draw, not an effect of the sensor change. ``scripts/unit_cells.py`` counts the
cells in the cone of each unit's registers and compares two netlists (``make
check-unit-cells-fails`` sees it fail on six bad inputs).

The fix at that cause builds the units apart (``SYNTH_UNITS=apart``). ``stw_line_path``,
``stw_memory_side`` and the units below them keep their hierarchy through mapping, each keeps the
best of four draws, and the netlist is written flat. The mappers, sequencer, windows and blend
stay flat inside the line path, because built apart the mappers grew to some 4,500 cells each and
the windows and blend missed the clock. With it every unit built apart came out the same for both
RTLs. Cone cells at 6.667 ns, flat before and apart after:

==========================================  ========  ========  ======  =========  =========  ======
unit                                        flat 1.3  flat 2.0  change  apart 1.3  apart 2.0  change
==========================================  ========  ========  ======  =========  =========  ======
``u_line_path.gen_lane[0].u_fir``           2,987     2,994     +7      3,043      3,043      0
``u_line_path.gen_lane[0].u_tap_select``    1,287     1,308     +21     1,294      1,294      0
``u_line_path.gen_window[1].u_window``      275       291       +16     297        297        0
``u_line_path.u_blend``                     1,179     1,290     +111    1,192      1,192      0
``u_line_path.u_mapper0``                   3,153     3,241     +88     3,099      3,099      0
``u_line_path.u_mapper1``                   3,255     3,410     +155    3,237      3,237      0
``u_memory_side.u_phase0``                  148       173       +25     115        115        0
``u_memory_side.u_store2``                  464       492       +28     475        475        0
``u_memory_side.u_sensor0`` (changed)       555       560       +5      537        543        +6
``u_regs`` (flat top)                       1,440     1,471     +31     1,488      1,505      +17
whole netlist                               28,477    29,052    +575    28,698     28,730     +32
==========================================  ========  ========  ======  =========  =========  ======

(A selection; every other unit built apart is also equal. Cone counts overlap, so the units do
not add up to the whole.) At 7.5 ns the sensors differed by 1 cell each and the flat top by 8 and 3.
``make ci-equiv`` passed on the placed netlist built apart (RTL step and layout step EQUIVALENT).

The netlist built apart did not survive layout. It placed with 5.2% more wire than release 2.0's
(2,220,186 against 2,110,824 um after global placement). At global route, load repair put buffers
on the channel side of the third line store row whose nets ran straight across the row, over the
middle macro, and detailed routing left its shorts there on Metal5. Of five layouts built from it,
three (``w1``, ``w2``, ``x0``) diverged from about 22,000 markers to 53,000 and more, and two stalled
(``r6`` near 2,000 markers after twelve passes, ``x1`` at 1,063, where the ECO stage's extraction
then failed on the shorts). The release 2.0 netlist routed clean with the new flow steps in four
of five layouts. The head therefore builds flat and keeps the best of four draws of the
whole design (``SYNTH_UNITS ?= flat``), 28,546 cells for the 2.0 RTL, which placed with 1.2% more
wire than release 2.0's and routed clean in every layout that reached detailed routing with the
release settings (``b1``, ``b10``, ``b12``). The locality of the units is not kept by it. With the
head's script, release 1.3's RTL gives 28,516 cells and the 2.0 RTL 28,546 at 6.667 ns, and
untouched units still move by up to 36 cells between them (``u_blend`` -36, the second FIR +30,
``u_row_align`` -14), against up to 155 with one flat draw (``make synth`` into ``build/syn13f`` and
``build/flow``, compared by ``scripts/unit_cells.py --depth 2``). The aim of 28,477 cells or fewer
for the 2.0 RTL is missed by 69 cells.

Cells
-----

======================================  ============  ============
origin                                  release 2.0   release 2.1
======================================  ============  ============
synthesis, as synthesized               29,038        28,532
setup repair, buffering                 1,566         1,552
setup repair, remapping                 215           141
load, slew and fanout repair            1,671         1,868
clock tree                              1,229         1,145
high-fanout trees                       1,866         1,851
hold                                    639           713
ties, port buffers, diodes, scan gates  832           850
synthesis buffers and cells removed     -1,352        -1,196
placed                                  35,704        35,456
cell area                               652,690 um2   645,449 um2
======================================  ============  ============

(``scripts/cell_breakdown.py`` on each build's stage DEFs against its own synthesis.) The area goal
is met. The cell goal is missed by 456 cells. The questions of the plan, answered on release 2.0
and the trials:

High-fanout trees. The 30 trees of release 2.0 held 11,964 loads in 1,866 cells. The fanout limit
of 8, which sign-off applies on IHP, needs 1,722 at least, so packing alone could give back 144.
Scan enable (5,718 loads, 845 cells) is timed only in ``shift``, at 40 ns, and the reset behind its
bypass (1,816 loads, 285 cells) only by recovery against one ``pclk`` period, where 2.075 ns was
left after the tree. Their real budget is the cells' slew limit of 2.5 ns: a ``buf_1`` with 8 such
pins and 0.18 pF of wire gives 1.13 ns at the slow corner. These two trees are now built of
``buf_1``, ``buf_2`` and ``buf_4`` over a 400 um span, which took the trees from 1,866 cells and
18,501 um2 to 1,834 and 15,584 um2 on release 2.0's placement (1,851 cells and 15,764 um2 in the
release). The other 28 trees feed timed logic.

Load, slew and fanout repair. On release 2.0, 1,104 of the 1,671 cells came from placement repair
on the kit's limits alone: 379 slew misses, most on the BIST and address nets into the SRAM pins,
whose limit is 0.595 ns; 170 nets over the fanout limit of 8; and 38 over 0.3 pF. The other 549
came at global route, where the flow repairs with a margin of 10% (206 capacitance and 109 slew
misses on the global routes), and from the end of setup repair there. Cutting that margin did not
cut cells: with 5% (``b11``) repair put 595 buffers into 548 nets where 10% put 476 into 441, and
detailed routing then left 2,357 markers after three passes. With 0% (``rp``) it put 659 and routing
diverged. Without load repair at global route (``x4``) setup repair put in 479 buffers instead and
the ECO stage ended at -0.31 ns. How many of these nets sign-off itself needs repaired was not
measured, because no layout without the repair reached the ECO stage's extraction.

Setup buffers. After the tree of release 2.0, 364 ends missed setup, the worst by 3.117 ns at
``u_store3.bist_mismatch[2]``, and 310 of them were SRAM ``A_BIST_DIN`` pins. Their paths ran
through the roots of the timed high-fanout trees, where a register of the smallest size drove 8
far tree buffers (``compare_expect[1]`` with 0.485 pF, and its inverter with 0.37 pF and 2.6 ns).
Sizing alone brought the worst to -2.474 ns, and buffering then took out 948 buffers and put in
1,435. With the top of each tree at its driver (``u1``) the worst miss after the tree fell to
-0.328 ns and sizing alone reached +0.062 ns, but the repair went on buffering past zero, took out
863 and put in 1,898, and the stage placed 524 cells more. Setup repair by sizing and pin swaps
alone after the tree (``b2``, ``b3``) saved 477 cells at that stage but raised the cell area by
2,000 um2, and detailed routing diverged in both.

Other attempts on the cells, each judged at the clock tree stage or after routing:

=================================================  ================  ======================
trial                                              cells             result
=================================================  ================  ======================
trees for nets of 32 loads and more (``b5``)       +41 at the tree   not taken
trees for nets of 16 loads and more (``b6``)       +497 at the tree  not taken
timed trees left to repair (``tb``, 2.0 netlist)   +90 at the tree   not taken
trees free to repair (``tc``, 2.0 netlist)         +408 at the tree  not taken
repair price of area 0.5 and 1.0 (``b7``, ``b8``)  +254, +242        not taken
ties over 400 um (``th``, 2.0 netlist)             -25 ties          noise of the tree stage
=================================================  ================  ======================

Clock power and the clock-path transition
-----------------------------------------

The clock group drew 8.287 mW at 133 MHz in release 2.0 against 7.866 mW in release 1.3.
``scripts/clock_tree_compare.py`` on the two sign-off runs put the whole 0.421 mW in the internal
power of the tree buffers: the builder placed 379 ``buf_8`` where release 1.3 had 181, and 421
``buf_4`` against 568. Switching power was the same, 4.385 mW, and so was the gating (4,556 sinks
behind gates in both, no register moved between gated and free branches). The builder chose the
sizes itself on release 2.0's placement to meet its leaf aim of 0.11 ns. A looser aim gave less
power on the builder alone (-0.84 mW at 0.13 ns, -1.43 mW at 0.15 ns), but the routed trees then
broke the clock-path transition limit below.

The constraints now state what the clock pins need (specification, Timing budget): 0.15 ns at the
typical corner, the sign-off's clock-pin bar, and 0.24 and 0.13 ns at the slow and fast corners by
the largest ratio of the tree's slews between corners. The cells' clock pins are characterised to
2.5 ns and the SRAMs' to 0.595 ns at slow, so the bar sets the limit. The limit covers every pin of
the clock path. On release 2.0's layout the region buffers at the ends of the 1.7 mm trunks read
0.27 to 0.34 ns at slow, so each trunk now has a ``buf_16`` repeater halfway. With the leaf aim
at 0.15 ns the ECO stage of ``r2`` failed on 23 tree pins of the channel band (0.244 to 0.257 ns at
slow), and at 0.12 ns that of ``b4`` on a clock gate's output (0.2299 ns, over 95% of the limit).
The aim stays at 0.11 ns, and the balance step takes a tree buffer one size up where its net is
over 0.85 of the limit on the trial route.

The first layout of the new synthesis (``b1``) drew 55.279 mW at 133 MHz, clock 8.507 mW: its
builder had made 177 of its 777 leaves ``buf_8``, which drew 1.7 mW, and the repeaters added
0.07 mW. The balance step now takes a ``pclk`` leaf one size down where its registers keep within
0.15 ns of slew on the trial route and arrive at least 0.1 ns before the latest sink. Taken all at
once, without the arrival bound, the spread rose to 0.458 ns, and with the bound but on ungated
leaves only (``b10``, 90 leaves) the clock came to 8.297 mW. On all ``pclk`` leaves (``b12``) 482 of
711 went down and the spread fell from 0.262 to 0.229 ns:

=====================  ===========  ===========  ===========  ===========
sign-off power         release 2.0  ``b1``       ``b10``      release 2.1
=====================  ===========  ===========  ===========  ===========
133 MHz, total         55.005 mW    55.279 mW    55.105 mW    54.374 mW
133 MHz, clock         8.287 mW     8.507 mW     8.297 mW     7.628 mW
150 MHz, total         61.857 mW    62.164 mW    61.969 mW    61.146 mW
=====================  ===========  ===========  ===========  ===========

(``signoff run ... --only corners,parasitics,slack,clocks,power`` on each layout.) SRAM clock pins
are raised whenever they lie below the earliest register, since the spread bar counts them and a
pin buffer costs the SRAM reads only about 0.09 ns of their 0.5 ns.

Margins
-------

The thinnest path of release 2.0, sensor 3's word gate enable at +0.080 ns, ran through three nets
that placement estimated at 0.08 pF and that routed 1,557 to 1,731 um round the third line store
row to reach the gate copies. Their drivers had been sized on those estimates. The route stage now
sizes again, on the global routes and with no new cell, the cells of every path that keeps less
than 0.2 ns (``-sequence size -few_cells``). On release 2.0's clock tree stage this took the flow's
worst slack at the end of routing from 0.00 to +0.48 ns for 4 cells and 7 um2.

Setup at the slow corner, ``func``, by class (``make speed-study speed-paths`` on ``b12`` with its
150 MHz sign-off parasitics, folder ``build/speed21``), beside release 2.0's classes from its
closure record:

=======================  ============  ============  =================================================
class                    release 2.0   release 2.1   worst path of release 2.1
=======================  ============  ============  =================================================
window bank                            +0.229        ``gen_window[2]`` ``low_delay[2]`` into ``pixels``
mapper                   +0.469        +0.323        ``u_mapper1.d1[0]`` into ``u_mapper1.x[47]``
memory side logic        +0.080        +0.458        ``u_row_align.line_start`` into
                                                     ``u_sensor1.storing``
SRAM read                +0.585        +0.478        ``u_store0.u_macro0`` ``A_DOUT[28]``
tap select and FIR                     +0.490        ``u_phase0.read_data[44]`` into a FIR product
memory BIST              +0.360        +0.603        ``u_regs.bist_start`` into the BIST gate enable
line store read mux      +0.157        +0.869        ``u_store0.buffer_delay`` into ``read_data``
sensor input             +1.641        +1.851        ``sensor_valid[3]`` into ``u_sensor3.sol``
worst of all             +0.080        +0.229
=======================  ============  ============  =================================================

No class is under +0.05 ns. Sensor 3's word gate enable now keeps +1.234 ns: ``pixel_count[0]``
reaches the gate through a ``buf_2`` (0.318 pF, 1.01 ns edge), an ``or2_1`` that now drives only a
``buf_2`` placed by load repair (0.333 pF), and an ``and2_2`` (0.388 pF, 1.22 ns). Sizing took the
two ends one size up, and load repair on the global routes split the middle net, so one cell was
added on this path. Hold at the fast corner is +0.045 ns and the ``pclk`` skew of the project's check
with sign-off's parasitics is 0.249 / 0.187 / 0.138 ns at slow / typical / fast (0.274 / 0.190 /
0.143 ns in release 2.0). ``make check-clock-slew`` passes at every corner in every mode: the worst
register clock pin reads 0.159 / 0.102 / 0.066 ns, the worst clock gate 0.167 / 0.106 / 0.068 ns
and the worst tree pin 0.206 / 0.131 / 0.094 ns against 0.24 / 0.15 / 0.13 ns.

Congestion
----------

==================================  ===================  ===================
global route                        release 2.0          release 2.1
==================================  ===================  ===================
overflow, final congestion report   15,353               10,420
over-full gcell edges               7,284                6,045
tightest area, of what fits         130%                 118%
at                                  (1396.8, 604.8) um   (748.8, 633.6) um
wire length, global                 4,665,634 um         4,725,815 um
router markers after routing        0                    0
==================================  ===================  ===================

The tightest area stays in the channel below the third line store row and is lighter than in
release 2.0. The picture shows release 2.0 on the left and release 2.1 on the right, drawn by
``scripts/congestion_map.py`` on each ``route.def`` and its congestion report:

.. image:: closure-2.1-congestion.png
   :width: 640

What failed and what was not run
--------------------------------

- The placed cells (35,456) miss their goal of 35,000 after attempts at synthesis, at the trees,
  at the repair margins and at setup repair, listed above.
- Synthesis built unit by unit keeps a local change local, but its netlist did not route, so the
  released netlist is built flat and the units still move with any change of the RTL.
- The share of load repair that sign-off needs was not measured.
- Detailed routing of this block is sensitive: of the trials that reached it with the release
  synthesis, those with setup repair by sizing alone diverged, and some settings that routed on one
  placement diverged on another.
