Release 2.5 runs
================

Release 2.5 mends one fault of the row alignment and lays the block out again. Release 2.4 held
one line whose rows still ran when the next window opened. After a ``STAGGER`` write the line of
the next window could take the waiting line's running row as its own previous-window row, and when
a further window opened it replaced the waiting line, which was then neither made nor flagged. The
row alignment now holds two waiting lines and decides them oldest first (specification, Line store
and row alignment).

The change adds nine registers and needs them next to the row alignment. The spare cells hold one
flop per group, so it cannot be drawn in the metal layers, and it was synthesized and laid out
again with release 2.4's floorplan, grid, spare plan and settings rather than made as an ECO on
release 2.4's database, so that the release stays what ``make signoff`` builds.

Bench
-----

The ``skew`` run has two new segments from the reference model (model README, Segments that run
on). Window A opens the first with ``STAGGER`` = 0, and window A+1 without sensor 1 cuts the other
sensors' rows of A, so line A waits for sensor 1's short row. The bench's set-up of the second
segment writes ``STAGGER`` = 0x2. Sensor 1 then opens window A+2 and cuts its row of A, so line A
starts, and ten cycles later the line of A+1 under 0x2 completes while line A reads and is dropped
with ``FLAGS.line_overrun``. ``signoff run --only design,bench`` with ``signoff/stw150.toml``:

====================  ===========================================================================
RTL                   ``skew`` run
====================  ===========================================================================
release 2.4           fails: "line 44: 150 of 1952 beats differ" (the line of A+1 came instead of
                      line A) and "segment 8: FLAGS 0x00f00, expected 0x00f04"
release 2.5           passes, with the other eleven runs (16 of 16 items)
====================  ===========================================================================

The time from the last pixel of a segment to the next segment's first cycle, with only the
``STAGGER`` burst as set-up, was 880 cycles at 7.5 ns, 992 to 994 at 6.667 ns and 1,056 to 1,059
at 6.25 ns, on a copy of the bench with the segment bases printed. The model places it at 800 and
refuses a case in which anything could happen up to 1,200. The case was not run at the other bench
periods with ``make bench-periods``.

Review
------

A review bench of the four sensor channels, the row alignment and the sequencer, with its own
reference written from the interface note, ran the reported case (release 2.4 loses line A, the
mend starts it in a+2,047 and drops A+1 with ``line_overrun`` in a+2,347), 19 directed cases and
12,000 random sequences with ``STAGGER`` writes, BIST starts and enable changes. The mend showed no
mismatch and no lost line, with 1,339 sequences in which two lines waited and 200 in which two
completed in one cycle. Release 2.4 mismatched in 222 sequences. The review also found that the
first wording of the two-slot argument was wrong (other sensors do store rows while a line waits),
and the comment and the specification were corrected (design review, row A4).

Layout
------

The first layout (``m1``) stopped in the ECO stage, because release 2.4's marker move put its flop
on a neighbour (DPL-0033). With the move list empty the second (``m2``) completed. Its first global
route ended with no gcell edge over capacity, tightest area 116%, and detailed routing had 18,505
markers after pass 0 and none after pass 1. Synthesis gave 28,451 cells against 28,396. A change of
the comment in ``rtl/stw_row_align.sv`` after the run left the synthesis netlist byte for byte the
same.

Sign-off
--------

``make signoff THREADS=6`` in the working tree on ``m2`` passed every check at both grades but
``record``, which still held release 2.4's figures::

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 10400, recorded as 10374 (within 0.02)
   SIGNOFF FAIL stw150 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

``routing`` passed at both grades, so no marker move is needed. The two ``--record`` runs on the
same layout (``signoff/stw150.toml`` in the working tree, ``signoff/stw.toml`` in a clone with the
layout folder given) passed every check that they ran and renewed the figures of both
configurations.

=====================  ======================  ======================  =====================
figure                 150 MHz                 133 MHz                 release 2.4, 150 MHz
=====================  ======================  ======================  =====================
setup, slow corner     +0.325 ns               +1.158 ns               +0.315 ns
hold, fast corner      +0.052 ns               +0.052 ns               +0.047 ns
power, virus window    61.337 mW (goal 61.9)   54.545 mW (goal 55.0)   61.203 mW
clock power            9.150 mW                8.145 mW                9.040 mW
placed cells           35,324 (goal 35,420)    35,324                  35,254
functional cells       34,904 (goal 35,000)    34,904                  34,834
cell area              646,946 um2             646,946 um2             645,547 um2
clock-pin slew, typ    96.4 ps                 96.4 ps                 91.4 ps
synthesis cells        28,451                  28,451                  28,396
=====================  ======================  ======================  =====================

The worst setup path runs from the sequencer's ``map_step_two`` to mapper 0's ``d2``. The project
checks of the same run (150 MHz first where they differ)::

   PASS clock_skew slow_1p08V_125C: pclk skew 0.322 ns (limit 0.6) over 5488 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 632 hold buffers (hold*), 8,635 of 646,946 um2 cell area = 1.33% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.35% x 1.25 = 0.438%, VSS 0.345% x 1.25 = 0.431% (limit 2%) from run stw150 (FAIL), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.311% x 1.25 = 0.389%, VSS 0.307% x 1.25 = 0.383% (limit 2%) from run stw (FAIL), build/signoff/stw/report.json
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.70 mV (0.391%, limit 2% = 24.0 mV) on VDD in group2
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.18 mV (0.348%, limit 2% = 24.0 mV) on VDD in group2
   PASS spare_reach: registers to the nearest spare flop: farthest 328.7 um (bound 400)
   PASS spare_reach: cells to the nearest full group: farthest 328.7 um (bound 400)
   PASS spare_reach: ring registers to the nearest ring-group flop: farthest 163.1 um (bound 400)
   PASS cell_breakdown: 34,904 functional cells (35,324 placed less 420 spares), at most 35,000, in final

The IR margin check reads the run's report, whose verdict was FAIL for ``record`` only. Scan
shift, reset state, skew at the typical (0.205 ns) and fast (0.134 ns) corners, the supply taps,
the TopMetal2 spacing, the clock-path transition in all three modes and the spares' groups,
streets and regions passed at both grades.

Release run
-----------

The release run read one clean clone of main at commit 00ac85b next to the project's other folders,
so the locked limits and testbench were compared, with ``build/`` linked to a fresh folder.
``make signoff THREADS=6`` built the layout there, byte for byte the working tree's::

   667de8048e600d0bec1315aa4e6f3d4329b0bab3ce9e168691eef7b968778157  build/flow/final.def

and signed it off at both grades::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1370 s
   PASS  bench        16 of 16 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 444 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Every project check passed at both grades, with the figures of the working tree's run above (the
IR margin check now from reports whose verdict is PASS). ``rtl`` rested 3 of its 20,236 compare
points on 20,000 random cycles (``u_line_path.u_blend`` low products). The mutant check's
survivors at both grades are the classes of rows M3, M4 and M5 of the design review and one new
one in the held-line logic::

   note: survivor 4 (all): rtl/stw_row_align.sv:146: u_memory_side.u_row_align.hold stuck at 1 as the condition of 'held_buffer[15:8] <= newest_buffer;', in the logic of u_memory_side.u_row_align.held_buffer

With ``hold`` stuck at 1 there, the newer slot's buffers take the newest line's buffers in every
cycle in which the older line waits. In the bench's case the older line is decided in the cycle
after the newer one is held, so the newer slot is never rewritten. A case in which the older line
waits on while the sensors' current buffers change would catch it. It has not been written.

Release bars
------------

``signoff run --release`` with each configuration on the release clone's layout gave SIGNOFF
PASS, 31 checks each::

   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Not run or not checked
----------------------

- ``make handoff``, its checks, ``compare-abstract`` against release 2.4, ``drc-extra`` and
  ``drc-density`` were not run.
- The rise of the clock power since release 2.3 was not traced, and mutant seeds other than the
  default were not drawn.
- The latency that the bench computes for line A of the new segments is short by the unknown
  hand-over time (model README, Open points).
