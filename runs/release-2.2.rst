Release 2.2 runs
================

Every run below read one clean clone of main next to the project's other folders, so the locked
limits and testbench were compared, with ``build/`` linked to a fresh folder. The clone was made
at commit 6a0b6d1, which holds every build input of the layout, renews ``runs/signoff.csv`` and
leaves ``signoff/pending`` empty. ``make signoff THREADS=8`` built the layout there, with every
layout stage on four threads, and it is that of trial ``e1`` of the floorplan record, of the
head's build at 21970f6 and of the two ``--record`` runs that renewed the figures, byte for byte::

   989d9615159d8dbf99b0dacd5fc749c2eac4718ca827c7659db8f3f43379e9cd  build/flow/final.def

Sign-off
--------

``make signoff THREADS=8`` at 6a0b6d1 ran sign-off with ``signoff/stw150.toml`` and with
``signoff/stw.toml`` side by side, four jobs each, on that layout, and then every project check
at each grade. The whole target took 57 min. Both sign-offs gave SIGNOFF PASS::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  slack        60 of 60 items passed, 1916 s
   PASS  gatesim      24 of 24 items passed, 2136 s
   PASS  mutants      2 of 2 items passed, 2418 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 405 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 443 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed in both runs, 31 each. The goals check read ``placed_cells 34951 (at most
35000)`` at both grades, the goal that release 2.1 left open. The lock check compared the locked
limits and the locked testbench. The ``faults`` check planted the seven faults of each
configuration, and each failed the bench. Sign-off's ``gatesim`` ran the twelve runs of the
locked testbench on the synthesis and final netlists at each grade. The RTL is release 2.0's, so
no mutant draw was made beyond sign-off's own, whose survivors were the same three as in release
2.1's run: 17 (``~bist_write`` stuck at 1 in a line-store wrapper), 94 (a read hit stuck at 1)
and 106 (the BIST ``running`` flag stuck at 1), rows M2, M4 and M5 of the design review.

=====================  ======================  ======================  =====================
figure                 150 MHz                 133 MHz                 release 2.1, 150 MHz
=====================  ======================  ======================  =====================
setup, slow corner     +0.336 ns               +1.169 ns               +0.229 ns
hold, fast corner      +0.046 ns               +0.046 ns               +0.045 ns
power, virus window    60.053 mW (goal 61.9)   53.403 mW (goal 55.0)   61.146 mW
clock power            8.198 mW                7.299 mW                8.569 mW
static drop, VDD       0.343%                  0.305%                  0.319%
placed cells           34,951 (goal 35,000)    34,951                  35,456
cell area              641,550 um2             641,550 um2             645,449 um2
clock-pin slew, typ    103.3 ps                103.3 ps                102.3 ps
reset recovery         +0.998 ns               +1.831 ns               +0.635 ns
=====================  ======================  ======================  =====================

The worst drop lies at ``u_line_path.gen_lane[0].u_tap_select.taps[26]`` (1231.3, 1012.6) um on
VDD and at ``clkbuf_leaf_13__00764_`` (1489.3, 1002.1) um on VSS, in the lanes of the north band.

The project checks, from the same run (150 MHz first, into ``build/checks/150`` and
``build/checks/133``)::

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5647 flops) return every bit after their length, 6865 bits compared, in build/flow/final.v
   PASS clock_skew slow_1p08V_125C: pclk skew 0.190 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew typ_1p20V_25C: pclk skew 0.130 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.100 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 695 hold buffers (hold*), 9,533 of 641,550 um2 cell area = 1.49% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.343% x 1.25 = 0.428%, VSS 0.343% x 1.25 = 0.429% (limit 2%) from run stw150 (PASS), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.305% x 1.25 = 0.381%, VSS 0.305% x 1.25 = 0.381% (limit 2%) from run stw (PASS), build/signoff/stw/report.json
   PASS clock_slew slow_1p08V_125C: clock-path transition against the func limits (pclk 0.240, rclk 0.240 ns) over 5647 registers, 68 gates, 28 memories, 2240 tree pins, in build/flow/final.def
   PASS clock_slew typ_1p20V_25C: clock-path transition against the func limits (pclk 0.150, rclk 0.150 ns) over 5647 registers, 68 gates, 28 memories, 2240 tree pins, in build/flow/final.def
   PASS clock_slew fast_1p32V_m40C: clock-path transition against the func limits (pclk 0.130, rclk 0.130 ns) over 5647 registers, 68 gates, 28 memories, 2240 tree pins, in build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.66 mV (0.389%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 4.19 mV, VSS 4.14 mV; busiest group0 (46.26 mW) VDD 4.15 mV, VSS 4.14 mV; build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.15 mV (0.346%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 3.72 mV, VSS 3.69 mV; busiest group0 (41.14 mW) VDD 3.69 mV, VSS 3.68 mV; build/flow/final.def
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, the supply taps, the keep-out and the BIST
energy estimate passed at both grades too, and the clock-path transition passed in ``mbist`` and
``shift`` as in ``func``. The BIST drop ran at each grade's period, 6.667 and 7.5 ns. The IR drop
at 1.25 times the virus is 0.03 points over release 2.1's at 150 MHz, with the worst spot in the
lanes of the north band as before, and the BIST drop is 0.024 points under it. Why the virus drop
rose was not traced further.

Margins by class
----------------

``make speed-study speed-paths`` on the same layout with the parasitics of the 150 MHz
``--record`` run in the working tree (the same ``final.def``), ``func`` at the slow corner,
beside release 2.1's from its closure record:

=======================  ============  ============
class                    release 2.1   release 2.2
=======================  ============  ============
SRAM read                +0.478        +0.468
SRAM inputs              +0.733        +0.989
line store read mux      +0.869        +0.959
mapper                   +0.323        +0.336
window bank              +0.229        +0.778
tap select and FIR       +0.490        +0.414
blend                    +0.615        +0.619
sensor input             +1.851        +1.753
pixel output             +1.449        +1.340
memory side logic        +0.458        +0.762
memory BIST              +0.603        +1.856
control and ring side    +0.861        +0.858
reset recovery           +0.588        +1.097
=======================  ============  ============

No class is under +0.05 ns, and the worst is the mapper's step at +0.336 ns
(``u_mapper1.d2[1]`` into ``u_mapper1.x[47]``). The window banks, next to the tap select since the
floorplan holds them in the north band, gained 0.549 ns. The SRAM read keeps +0.468 ns, 0.01 ns
under release 2.1's.

Release bars
------------

With ``signoff/pending`` empty, ``signoff run --release`` ran in the same clone on the same
layout, once with each configuration, four jobs each and with their own ``--out``. It ran every
check again and held the release bars, and both passed::

   signoff run signoff/stw150.toml -D layout=build/flow --release -j 4 --out build/signoff/release150
   SIGNOFF PASS stw150: 31 passed; not applicable: frozen, rebuilt, levels
   signoff run signoff/stw.toml -D layout=build/flow --release -j 4 --out build/signoff/release133
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

Both reports mark the run as a release. The planted faults were caught again, 7 of 7 at each grade,
and the record matched, 20 of 20.

Checks after sign-off
---------------------

``make own-checks-fail`` in the same clone saw every own check fail on its bad input, and ``make
check-released-runs THREADS=6`` ran the twelve runs of the locked testbench on ``final.v`` at
6.667 ns::

   own-checks-fail: every own check rejects its bad input
   PASS released_runs: 12 runs of design.json on build/flow/final.v, 0 of them with their listed difference

``make check-released-runs-fails`` saw that check reject an inverted output port and a listed
difference that is not there.

Hand-off
--------

``make handoff THREADS=6`` in the same clone wrote the 23 views from the released layout, with the
parasitics and drop maps of the 150 MHz sign-off run, since its report names the same
``final.def``. Its checks passed::

   PASS stw.lef pins: 123 signal pins on their sides and layers as placed
   PASS stw.lef obstructions: Metal1, Metal2, Metal3, Metal4, Metal5 closed outside the keep-out [1705.44, 1134.0, 2132.16, 1421.28], TopMetal1 and TopMetal2 over the outline
   PASS liberty: every port arc at 3 corners within 20 ps of the block
   PASS bench_netlist: bist_channels on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10746 to 11172 cycles'; log build/handoff/bist/stw_tb.log
   PASS handoff: 23 views in build/handoff, ports from build/flow/final.def

The worst model difference was 3.4 ps, on the clock-to-output of ``ring_out[0]`` at the slow
corner (2.2 ps typical, 0.6 ps fast). The timing models were written and compared at 150 MHz
only. The abstract was compared with release 2.1's (``make compare-abstract
OLD_ABSTRACT=$R21/stw.lef``, where ``R21`` is release 2.1's hand-off folder). It has the same
outline, pin layers, supply taps and blocked layers, and it differs in exactly the 121 signal pins
that the floorplan moved along their edges (integration note, Pins), so the comparison fails as
it must::

   compare_abstracts: 125 pins on Metal2, Metal3, TopMetal2; supply taps VDD 5 on TopMetal2, VSS 5 on TopMetal2; blocked Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     pin out_eol differs in direction, use, layer or shape
     ...
   FAIL compare_abstracts: 121 differences between $R21/stw.lef and build/handoff/stw.lef

The differing pins are the 56 sensor pins, the 27 pixel outputs, the 20 ring pins and the 18 scan
and test pins. ``pclk``, ``prst_n`` and the supply taps did not move.

``make check-handoff-fails`` stopped at its BIST fault case: the faulty netlist failed the bench as
it should, but the case looked for the failure line of the ``bist`` run, which the check has not
run since release 1.3 (``bist_channels`` since 659f2d0). The pattern was mended in 29d91a0, and
the target then passed whole in the same clone with that commit's ``Makefile``. ``make
check-abstract-fails`` saw a moved pin make two abstracts differ.

Decks outside sign-off
----------------------

On the same ``final.def`` in the working tree's build (the same SHA-256), ``make drc-extra`` ran
the kit's extra rules in sign-off's drc check (a variant configuration with ``extra_rules =
true``), with no marker; the whole check took 111 min beside the release run::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6637 s

``make drc-density`` failed in the same 13 minimum-density rules as on every earlier release,
because the block holds no metal fill: the global Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 densities and the 800 um windows of Metal1 to Metal5 (3 of 16 items passed, 2,110 s).
No maximum-density rule is broken.

CI
--

``bash .ci/run`` in a clean clone of 6a0b6d1 with an empty ``HOME`` and ``THREADS=3``, beside the
release run: 6 passed, 0 failed, in about 41 min. The same at f05c358, which adds only records,
documents and the hand-off fail case's pattern, with the default threads: 6 passed, 0 failed, in
21 min.

What was not run
----------------

- Timing models at 133 MHz. The models were written and compared at 150 MHz only.
- Mutant draws of our own, because the RTL is release 2.0's. Sign-off's mutant check passed in
  every run.
- The kit's density rules pass only with the chip's metal fill, which the block does not hold.
- The rise of the IR drop at 1.25 times the virus from 0.399% to 0.428% was not traced.
