Release 2.4 runs
================

Release 2.4 mends three faults of the row alignment in the RTL and lays the block out again. A
line of ``STAGGER`` = 0xF waited for the next period's first start of line and the last one never
came, a line whose rows ended after two more skew windows had opened was neither made nor
flagged, and a start of line in a line's decision cycle took the buffer that the line then read.
The ECO method refuses a patch that removes registers, and this one removes the buffer periods,
their validity bits and the decision flags, so the block was synthesized and laid out anew with
release 2.3's floorplan, grid, spare plan and settings.

Bench
-----

Five new segments of the ``skew`` and ``rows`` runs come from the reference model, whose row rules
now follow the interface note's (model README, Row alignment). Each failed on the RTL before its
fix, with ``signoff run --only design,bench`` on a worktree of that RTL and the new cases:

==================================  ===========================================================
segment                             the bench on the RTL before the fix
==================================  ===========================================================
``skew``, ``STAGGER`` = 0xF         release 2.3: "line 37 began at cycle 111927, before its last
                                    row ended at 113955", four lines' beats all wrong
``skew``, line after two windows    release 2.3: "1 expected lines still missing after 4500
                                    cycles", ``LINE_COUNT`` 40 for 41
``skew``, overrun after two         release 2.3: "FLAGS 0xf0a00, expected 0xf0a04"
windows
``rows``, claim in the decision     release 2.3: "line 48: 242 of 1952 beats differ", FLAGS
cycle                               0xe0100 for 0xe0110
``rows``, a window opened in the    commit a28391d: "segment 13: FLAGS 0xe0104, expected 0xe0100"
decision cycle
==================================  ===========================================================

On the released RTL all 16 bench items pass, at both grades, with the figures of release 2.3:
latency 2,064 cycles, line period 2,080 and 2,048 output cycles at the widest seams. On release
2.3's RTL the first four segments took the ``skew`` run from 1.2 to 1.5 s and the ``rows`` run from
1.5 to 2.1 s, and all twelve runs from 8.2 to 8.9 s, well within the bench's 40 s.

Review
------

The first version of the new row alignment took each line's rows by the stagger bits in the cycle
after its window closed. Its review (design review, rows A1 and A2) showed that a ``STAGGER``
write while the engine is idle and a line waits gave the next line wrong rows or lost it, which
release 2.3 had not done. A second version kept two records with both rows of every sensor and
chose at the decision, for 149 cells more in synthesis than the first. The released version takes
the newest window's rows straight from the sensor channels until the next window opens, and holds
only a line whose rows still run then, for 21 cells fewer than the first. While the read window
was measured at the ports for the interface note, a start of line that opened a window in the
decision cycle showed a second decision and a false ``FLAGS.line_overrun`` (row A3), which a
one-term fix and a new ``rows`` segment cover.

Layouts
-------

The layouts are in the Release 2.4 table of the run table. Release 2.3's layout had passed the
spare check with little to spare in two places, and the new netlist's placement showed both:

- The ring node's byte registers (``in_byte``, ``ring_out``) are pulled towards the ring pins at
  the feet of the streets. On ``l4`` 8 of its 17 port registers lay in channel B (release 2.3: 1),
  and the ring part's cut took group ``r01`` there, out of its region. Global placement now holds
  every ring node cell in the north band while the other cells settle (``l7``).
- The pixel outputs' port buffers are added at placement on the east edge, where global
  placement had put no cell east of x = 1,873 um, so no group stood within 400 um of them (435.0 um
  on ``l7``). The north band's signal pins now count among its points, and group ``n15`` stands at
  x = 2,082 um. Counting the channels' pins too (``l8``) moved every channel group and gave 35,003
  functional cells, 3 over the goal, through a different course of the clock-tree stage's setup
  repair (328 remapped cells for 64), so only the north band counts its pins (``l9``).

Setup at the ECO stage stayed between +0.26 and +0.42 ns at 150 MHz on every layout that reached
it, and hold at +0.051 ns or more. The spread of the functional cells over the layouts, 34,743 to
35,011, is placement noise in the repairs, against 28,396 to 28,685 cells of synthesis.

The flow rebuilds ``l10``'s layout byte for byte, in the working tree and in the release run::

   35dfca964aa187beaf3a468afff42cc0b4308479a6c737ef1a067aacf12b5416  build/flow/final.def

Sign-off
--------

Sign-off of ``l9`` in the working tree (``make signoff THREADS=8``) passed every check at both
grades but two. ``record`` still held release 2.3's figures, and ``routing`` found one marker that
the router's own check had not::

   FAIL  routing      5 of 6 items passed, 1224 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_line_path.gen_lane[0].u_fir.gen_tap[0].low_product[4] at 1110.037 1068.900 um

The flop's Q pin was reached by a 0.44 um Metal1 stub to a Via1 with two patches, and OpenROAD's
check of the DEF showed the marker in a box round it. Routing the net again in place gave the same
access and the same marker. Moving the flop two sites (0.96 um) onto the free sites on its right
and routing its nets again cleared it, which the ECO stage now does from ``marker_moves``
(``l10``). The routing and clock-tree stages' DEFs of ``l10`` equal ``l9``'s. The two ``--record``
runs on ``l10`` passed every check that they ran, ``routing`` among them, and renewed the figures
of both configurations (commit 534bda5).

The release run read one clean clone of main at commit 534bda5 next to the project's other
folders, so the locked limits and testbench were compared, with ``build/`` linked to a fresh
folder. ``make signoff THREADS=8`` built the layout there and signed it off at both grades::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 591 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  slack        60 of 60 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  routing      6 of 6 items passed, 1443 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 362 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 357 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed in both runs, 31 each. The bench passed its 16 items with the new segments,
and the seven planted faults each failed it. The mutant check's survivors at both grades are the
classes of rows M3, M4 and M5 of the design review (a line-store ``~bist_write`` term, a line-store
read hit and the BIST ``running`` flag). ``rtl`` rested 4 of its 20,209 compare points on 20,000
random cycles (``u_line_path.u_blend`` low products), where release 2.3's run rested 5 of 20,212.

=====================  ======================  ======================  =====================
figure                 150 MHz                 133 MHz                 release 2.3, 150 MHz
=====================  ======================  ======================  =====================
setup, slow corner     +0.315 ns               +1.148 ns               +0.382 ns
hold, fast corner      +0.047 ns               +0.047 ns               +0.043 ns
power, virus window    61.203 mW (goal 61.9)   54.424 mW (goal 55.0)   60.199 mW
clock power            9.040 mW                8.046 mW                8.214 mW
leakage                0.010 mW                0.010 mW                0.010 mW
static drop, VDD       0.345%                  0.307%                  0.361%
placed cells           35,254 (goal 35,420)    35,254                  35,285
functional cells       34,834 (goal 35,000)    34,834                  34,865
cell area              645,547 um2             645,547 um2             645,580 um2
clock-pin slew, typ    91.4 ps                 91.4 ps                 97.8 ps
synthesis cells        28,396                  28,396                  28,532
=====================  ======================  ======================  =====================

Power rose by 1.004 mW at 150 MHz, 0.826 mW of it in the clock network, and the 133 MHz run
keeps 0.576 mW to its goal. The cause of the clock network's rise was not traced. The worst setup
path runs in lane 0's tap select (``offset_delay`` to ``taps``), and the worst hold end is an SRAM
data pin of sensor 2's store.

The project checks, from the same run (150 MHz first)::

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5676 flops) return every bit after their length, 6884 bits compared, in build/flow/final.v
   PASS clock_skew slow_1p08V_125C: pclk skew 0.308 ns (limit 0.6) over 5479 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew typ_1p20V_25C: pclk skew 0.225 ns (limit 0.6) over 5479 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.165 ns (limit 0.6) over 5479 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 656 hold buffers (hold*), 8,911 of 645,547 um2 cell area = 1.38% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.345% x 1.25 = 0.431%, VSS 0.342% x 1.25 = 0.428% (limit 2%) from run stw150 (PASS), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.307% x 1.25 = 0.383%, VSS 0.304% x 1.25 = 0.381% (limit 2%) from run stw (PASS), build/signoff/stw/report.json
   PASS tm2_spacing: 48 TopMetal2 shapes, 0 wider than 5 um, 0 pairs under 5 um with a run over 50 um, none beside a wide line, in build/flow/final.gds
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.50 mV (0.375%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 4.07 mV, VSS 4.01 mV; busiest group0 (46.38 mW) VDD 4.15 mV, VSS 4.15 mV; build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.00 mV (0.333%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 3.62 mV, VSS 3.56 mV; busiest group0 (41.24 mW) VDD 3.69 mV, VSS 3.69 mV; build/flow/final.def
   PASS spare_reach: registers to the nearest spare flop: farthest 308.1 um (bound 400) from u_memory_side.u_phase0.read_data[0]$_DFF_P_ (sg13g2_sdfrbpq_1) at (22.560, 1326.780) to spare_n02_flop, 5,646 cells
   PASS spare_reach: cells to the nearest full group: farthest 317.7 um (bound 400) from fanout_tree_25_36 (sg13g2_buf_2) at (20.160, 1326.780) to spare_n02_flop, 34,831 cells
   PASS spare_reach: ring registers to the nearest ring-group flop: farthest 154.6 um (bound 400) from u_ring.request_data[58]$_DFF_P_ (sg13g2_sdfrbpq_1) at (984.480, 1141.560) to spare_r02_flop, 201 cells
   PASS cell_breakdown: 34,834 functional cells (35,254 placed less 420 spares), at most 35,000, in final
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, the supply taps, the keep-out, the BIST energy
estimate, the clock-path transition in all three modes at every corner and the spares' groups,
streets and regions passed at both grades too. The skew at the slow corner is 0.058 ns wider than
release 2.3's, within the 0.6 ns limit.

Release bars
------------

``signoff run --release`` with each configuration on the release clone's layout gave SIGNOFF PASS,
31 checks each, with the note that the kit's extra rules are left out of a release of over
10,000 cells::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off and the checks of the checks
-------------------------------------

In the same clone, ``make handoff`` wrote the 24 views and passed its checks. The timing models
lie within 0.8 ps of the block on every port arc at the three corners (tolerance 20 ps), and the
netlist view runs the bench's ``bist_channels`` run. ``compare_abstracts.py`` found release 2.3's
outline, 125 pins on Metal2, Metal3 and TopMetal2, five supply taps per rail on TopMetal2 and the
blocked layers in the new abstract, against release 2.3's abstract from ``make handoff-abstract``
at commit f91ea84. Line by line only the pins' ``ANTENNA`` lines differ.

``make check-released-runs`` passed all 12 runs of the bench on ``final.v`` at 6.667 ns, and
``own-checks-fail``, ``check-released-runs-fails``, ``check-handoff-fails``, ``check-abstract-fails``,
``check-spares-fails`` and ``check-breakdown-fails`` each saw their checks fail on the bad inputs.

Decks
-----

``make drc-extra`` ran the drc check with the kit's extra rules on the working tree's
``final.def``, the release layout's: no marker, in 3,399 s. ``make drc-density`` ran the kit's
density rules on the same layout in 832 s. The same 13 minimum-density rules fail as on the
earlier releases (Activ, Metal1 to Metal5 and TopMetal1 globally, and Metal1 to Metal5 in
800 um windows), for want of metal fill, and no maximum-density rule fails.

Not run or not checked
----------------------

- No case of the project's bench writes ``STAGGER`` while a line waits for its rows.
- The rise of the clock power by 0.826 mW at 150 MHz was not traced.
- Sign-off's mutant check drew its default seed only.
- No metal-only change was tried on this layout. The metal-only trial of release 2.3 runs on that
  release's layout only.

CI
--

``bash .ci/run`` in a clean clone of commit 534bda5 with an empty ``HOME`` and four threads passed
6 of 6 steps in 27 minutes, with the grade comparison's bad-input test among the flow checks. The
same at commit 0f8e955 with the default threads passed 6 of 6 in 22 minutes.
