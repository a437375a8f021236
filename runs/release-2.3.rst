Release 2.3 runs
================

Release 2.3 is release 2.2's netlist and floorplan with 30 groups of spare cells (specification,
Spare cells). The plan was reviewed before it was built (design review, rows S1 to S9), and its
first layout, trial ``t1`` with 26 groups, missed the plan's reach in the channels and the ring
node, so the plan was corrected to 30 groups before trial ``t2``. The head's flow builds ``t2``'s
layout again byte for byte, in the working tree and in the release run::

   374eb8c5a7b36abee785e7c5cc5b61c9bec204ee9310a3ac1182f97a429dd28f  build/flow/final.def

The release run read one clean clone of main at commit f91ea84 next to the project's other
folders, so the locked limits and testbench were compared, with ``build/`` linked to a fresh
folder. That commit holds every build input of the layout, the renewed ``runs/signoff.csv`` and
an empty ``signoff/pending``. ``make signoff THREADS=8`` built the layout there, with every layout
stage on four threads.

Trials
------

Both trials started from release 2.2's power grid database, since no stage before global
placement changed, and ran the stages from global placement to GDS at four threads in about two
minutes each.

======================  ==================  ==================  ==================
figure                  release 2.2         ``t1``, 26 groups   ``t2``, 30 groups
======================  ==================  ==================  ==================
spare cells             none                364                 420
functional cells        34,951              34,977              34,865
cell area               641,550 um2         646,973 um2         645,580 um2
ECO stage setup, slow   +0.254 ns           +0.353 ns           +0.333 ns
ECO stage hold, fast    +0.051 ns           +0.052 ns           +0.052 ns
first global route      no over-full edge   no over-full edge   no over-full edge
tightest area           118%                117%                115%
router markers          0                   0                   0
reach, registers        none                406.8 um            304.3 um
reach, cells            none                411.3 um            337.9 um
reach, ring node        none                416.5 um            354.5 um
======================  ==================  ==================  ==================

On ``t1`` the check of the spares (``make check-spares``) failed on all three reach figures. The
farthest register and cell lay at the east end of channel A, where the group of its part had been
set at the cell nearest the part's middle, on the capture rows at the channel's upper edge, and
the farthest ring-node register lay 417 um from the nearer ring group. ``t2`` took five groups in
channel A, six in channel B and four over the ring node, each at the middle of its part on a free
row. It passed every figure with 45 um or more to spare. The project's equivalence check of
``t1``'s final netlist ended without an answer, because its layout step pairs registers by name
and the spare flops have none in synthesis (row S1); ``t2``'s passed with the copy that leaves out
the unused spare flops.

The 112 functional cells fewer on ``t2`` than on ``t1`` are placement noise in the load and setup
repair. They are not a gain from the spares, and the next layout may place more.

Sign-off
--------

``make signoff THREADS=8`` ran sign-off with ``signoff/stw150.toml`` and with ``signoff/stw.toml``
side by side on that layout, then every project check at each grade. The same layout in the
working tree had been signed off first, where every check passed but ``record``, whose figures
were release 2.2's, and the two ``--record`` runs then renewed them on it. In the release run both
sign-offs gave SIGNOFF PASS::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  lvs          11 of 11 items passed, 910 s
   PASS  slack        60 of 60 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  gatesim      24 of 24 items passed, 2058 s
   PASS  rtl          7 of 7 items passed, 2228 s
   PASS  mutants      2 of 2 items passed, 2363 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 561 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 587 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed in both runs, 31 each. The lock check compared the locked limits and the
locked testbench, and the ``faults`` check planted the seven faults of each configuration, each
of which failed the bench. Sign-off's mutant check passed with its own draws, whose survivors are
the rows M2, M4 and M5 of the design review as in release 2.2's run.

The goals check read ``placed_cells 35285 (at most 35420)`` at both grades, and the project's
cell breakdown 34,865 functional cells and 420 spares against 35,000. Sign-off's ``structure``
check passed with no listing, since the spare gates' open outputs drive nothing that it judges,
and ``equiv`` and ``rtl`` passed on the whole netlist, spares included. ``rtl`` rested 5 of its
20,212 compare points on 20,000 random cycles (``u_line_path.u_blend`` low products), as in
release 2.2's run.

=====================  ======================  ======================  =====================
figure                 150 MHz                 133 MHz                 release 2.2, 150 MHz
=====================  ======================  ======================  =====================
setup, slow corner     +0.382 ns               +1.215 ns               +0.336 ns
hold, fast corner      +0.043 ns               +0.043 ns               +0.046 ns
power, virus window    60.199 mW (goal 61.9)   53.536 mW (goal 55.0)   60.053 mW
clock power            8.214 mW                7.316 mW                8.198 mW
leakage                0.010 mW                0.010 mW                0.010 mW
static drop, VDD       0.361%                  0.321%                  0.343%
placed cells           35,285 (goal 35,420)    35,285                  34,951
functional cells       34,865 (goal 35,000)    34,865                  34,951
cell area              645,580 um2             645,580 um2             641,550 um2
clock-pin slew, typ    97.8 ps                 97.8 ps                 103.3 ps
=====================  ======================  ======================  =====================

Power rose by 0.146 mW at 150 MHz, less than the plan's estimate of 0.2 mW for the spare flops on
their ungated clocks, and clock power by 0.016 mW. The worst drop at the virus lies at (1401.7,
983.1) um on VDD, among the lanes' clock buffers in the north band, 80 um east of group ``n10``.
The drop at 1.25 times the virus rose from 0.428% to 0.452%. Why it rose there was not traced
further.

The project checks, from the same run (150 MHz first)::

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5677 flops) return every bit after their length, 6883 bits compared, in build/flow/final.v
   PASS clock_skew slow_1p08V_125C: pclk skew 0.250 ns (limit 0.6) over 5480 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew typ_1p20V_25C: pclk skew 0.161 ns (limit 0.6) over 5480 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.121 ns (limit 0.6) over 5480 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 678 hold buffers (hold*), 9,166 of 645,580 um2 cell area = 1.42% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.361% x 1.25 = 0.452%, VSS 0.358% x 1.25 = 0.448% (limit 2%) from run stw150 (PASS), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.321% x 1.25 = 0.402%, VSS 0.319% x 1.25 = 0.398% (limit 2%) from run stw (PASS), build/signoff/stw/report.json
   PASS clock_slew slow_1p08V_125C: clock-path transition against the func limits (pclk 0.240, rclk 0.240 ns) over 5677 registers, 68 gates, 28 memories, 2296 tree pins, in build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.48 mV (0.373%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 3.97 mV, VSS 3.97 mV; busiest group0 (46.03 mW) VDD 4.14 mV, VSS 4.13 mV; build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 3.98 mV (0.332%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 3.53 mV, VSS 3.53 mV; busiest group0 (40.94 mW) VDD 3.68 mV, VSS 3.68 mV; build/flow/final.def
   PASS cell_breakdown: 34,865 functional cells (35,285 placed less 420 spares), at most 35,000, in final
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, the supply taps, the keep-out, the BIST energy
estimate, the TopMetal2 spacing and the check of the spares passed at both grades too, and the
clock-path transition passed in all three modes at every corner, 18 runs. In the working tree's
first sign-off of the same layout the clock-path transition check had failed on all of them, since
the spare gates' 300 open outputs have no net and read as drivers without parasitics. The check,
the speed study and the model comparison now leave out output pins without a net and still fail
on any other driver that the SPEF leaves out, which a SPEF with one net cut shows (own-checks-fail).

The scan check shifted 5,677 flops, 5,647 functional and the 30 spare flops, through the 8
chains (781 or 780 ``pclk`` flops and 211 ``rclk`` flops). The skew's earliest sink at each corner is
``spare_a05_flop``, at the east end of channel A, and the spread is 0.060 ns wider than release
2.2's at the slow corner, within the 0.55 ns of the release's margin.

Cells by origin
---------------

``scripts/cell_breakdown.py`` on the two final layouts against their common synthesis (28,532
cells):

==============================  ===========  ===========
origin                          release 2.2  release 2.3
==============================  ===========  ===========
tie cells                       715          715
high-fanout trees               1,859        1,873
port buffers                    121          121
load, slew and fanout repair    1,573        1,472
setup repair, buffering         1,401        1,439
setup repair, remapping         95           64
clock tree                      1,090        1,118
hold                            695          678
antenna                         6            2
scan outputs                    8            8
spare gates and flops           none         330
spare tie cells                 none         90
synthesis buffers removed       -769         -793
synthesis cells removed         -375         -364
placed cells                    34,951       35,285
functional cells                34,951       34,865
==============================  ===========  ===========

The high-fanout trees, which take the spare flops' reset and scan-enable pins, hold 14 buffers more
than release 2.2's, and the clock tree, which takes their clock pins, 28 more. Placement moved the
other cells too, so not all of the difference is the spares'. The spare cells take 5,497.6 um2, 4,844.4 um2 of gates and flops and
653.2 um2 of ties.

Between the placement stage and the final layout no spare gate or tie cell moved, since they are
FIRM from placement on, and one spare flop, ``spare_r01_flop``, moved (``place.def`` against
``final.def``).

The check of the spares on the release layout, at both grades::

   PASS spare_reach: groups: all 30 groups of the plan full, every cell as planned
   PASS spare_reach: streets: no spare cell in a street (below the rows' top at y 844.54) or in the keep-out
   PASS spare_reach: regions: every spare cell in the region of its group
   PASS spare_reach: registers to the nearest spare flop: farthest 304.3 um (bound 400) from u_memory_side.u_phase0.read_data[0]$_DFF_P_ (sg13g2_sdfrbpq_1) at (18.720, 1326.780) to spare_n02_flop, 5,647 cells
   PASS spare_reach: cells to the nearest full group: farthest 337.9 um (bound 400) from output72148 (sg13g2_buf_1) at (2120.160, 933.660) to spare_n15_flop, 34,863 cells
   PASS spare_reach: ring registers to the nearest ring-group flop: farthest 354.5 um (bound 400) from u_ring.ring_out[3]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at (1133.760, 680.400) to spare_r02_flop, 201 cells
   PASS cell_breakdown: 34,865 functional cells (35,285 placed less 420 spares), at most 35,000, in final

Routing
-------

The global route of the routing stage ended with no gcell edge over capacity after its sixth extra
iteration, and the incremental route after repair reported no overflow. The tightest area read
115% of what detailed routing can fill, at (1224.0, 950.4) um, and 0.8% of the die lies above
100% (release 2.2: 118% and 0.9%). Detailed routing left 18,139 markers after its first pass, and the
second pass ended with none. The route's antenna repair put 2 diodes and 215 jumpers in, and the ECO
stage added 14 cells and resized 12.

Margins by class
----------------

``make speed-study speed-paths`` on the same layout with the parasitics of the 150 MHz sign-off
in the working tree (the same ``final.def``), ``func`` at the slow corner:

=======================  ============  ============
class                    release 2.2   release 2.3
=======================  ============  ============
SRAM read                +0.468        +0.514
SRAM inputs              +0.989        +1.388
line store read mux      +0.959        +0.822
mapper                   +0.336        +0.440
window bank              +0.778        +0.892
tap select and FIR       +0.414        +0.382
blend                    +0.619        +0.631
sensor input             +1.753        +1.620
pixel output             +1.340        +1.248
memory side logic        +0.762        +0.841
memory BIST              +1.856        +1.975
control and ring side    +0.858        +0.469
reset recovery           +1.097        +1.259
=======================  ============  ============

No class is under +0.05 ns, and the worst is the tap select at +0.382 ns
(``u_tap_select.sensor_delay[3][1]`` into ``taps[20]`` of lane 0). The control and ring side lost
0.389 ns. Its worst path now runs from the row alignment's ``line_start`` in channel B to the
enable of a register-file flop, ``u_regs.offset[37]``, in the north band. Why it lost margin was not
traced. At 6.25 ns only the tap select misses, by 0.035 ns.

Release bars
------------

With ``signoff/pending`` empty, ``signoff run --release`` ran in the same clone on the same
layout, once with each configuration, three jobs each and with their own ``--out``, beside the
release run's own sign-off. It ran every check again and held the release bars, and both
passed::

   signoff run signoff/stw150.toml -D layout=build/flow --release -j 3 --out build/signoff/release150
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run signoff/stw.toml -D layout=build/flow --release -j 3 --out build/signoff/release133
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Checks after sign-off
---------------------

In the same clone, after ``make signoff``::

   own-checks-fail: every own check rejects its bad input
   PASS released_runs: 12 runs of design.json on build/flow/final.v, 0 of them with their listed difference
   check-released-runs-fails: the check rejects an inverted output port and a listed difference that is not there
   check-spares-fails: ... rejects functional cells over the goal
   check-breakdown-fails: the breakdown rejects an unknown cell, a garbled line and a missing DEF

Hand-off
--------

``make handoff THREADS=6`` in the same clone wrote the 24 views from the released layout, the
spare-cell list ``stw_spares.tsv`` among them, with the parasitics and drop maps of the 150 MHz
sign-off run. Its checks passed::

   PASS stw.lef pins: 123 signal pins on their sides and layers as placed
   PASS stw_spares.tsv: 25,672 bytes
   PASS liberty: every port arc at 3 corners within 20 ps of the block
   PASS bench_netlist: bist_channels on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10746 to 11172 cycles'; log build/handoff/bist/stw_tb.log
   PASS handoff: 24 views in build/handoff, ports from build/flow/final.def

The worst model difference was 3.4 ps, on the clock-to-output of ``ring_out[3]`` at the slow
corner (2.3 ps typical, 0.7 ps fast). The models were written and compared at 150 MHz only. The
abstract was compared with release 2.2's from its release run (``make compare-abstract
OLD_ABSTRACT=$R22/stw.lef``, where ``R22`` is release 2.2's hand-off folder)::

   PASS compare_abstracts: build/handoff/stw.lef has the outline, pins, pin layers, supply taps and blocked layers of $R22/stw.lef

Line by line, the two abstracts differ only in the antenna areas of the pins, which follow the
wires inside the block. ``make check-handoff-fails`` and ``make check-abstract-fails`` passed.

Decks outside sign-off
----------------------

On the same ``final.def`` in the working tree's build (the same SHA-256), ``make drc-extra`` ran
the kit's extra rules in sign-off's drc check, with no marker, in 106 min::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6360 s

``make drc-density`` failed in the same 13 minimum-density rules as on every earlier release,
because the block holds no metal fill (3 of 16 items passed, 1,697 s). No maximum-density rule
is broken.

CI
--

``bash .ci/run`` in a clean clone with an empty ``HOME`` and ``THREADS=3``, beside the release
runs: 6 passed, 0 failed at 6329082, and 6 passed, 0 failed at 29980d4, which holds the release
commit and adds the speed study's spare unit, documents and records. At a61bd24, which adds only
log excerpts and documents, with the default threads: 6 passed, 0 failed, in 20 min.

Metal-only trial
----------------

The metal-only ECO stage was tried on this layout in a scratch folder (run record Metal-only ECO
trial). A sticky window-underrun bit in ``STATUS`` was built from six spares of group ``n06`` and one
moved flop input. The frozen check found no cell added, removed, moved or resized and 15 nets
rerouted, only Metal1 to Metal5 and Via1 to Via4 changed, and setup and hold at 150 MHz stayed
+0.382 and +0.043 ns. The trial is not released.

What was not run
----------------

- Timing models at 133 MHz. The models were written and compared at 150 MHz only.
- Mutant draws of our own, because the RTL is release 2.0's. Sign-off's mutant check passed in
  every run.
- The kit's density rules pass only with the chip's metal fill, which the block does not hold.
- The rise of the IR drop at 1.25 times the virus from 0.428% to 0.452%, and the control and ring
  side's loss of margin, were not traced.
- The reach of the spares by route: the check measures straight distances (row S8).
