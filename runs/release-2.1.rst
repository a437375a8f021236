Release 2.1 runs
================

Every run below read one clean clone of main next to the project's other folders, so the locked
limits and testbench were compared, with ``build/`` linked to a fresh folder. The clone was made
at commit 65bef43, which holds every build input of the layout, renews ``runs/signoff.csv`` and
lists the open goal in ``signoff/pending``. ``make signoff THREADS=8`` built the layout there, with
every layout stage on four threads, and it is that of build ``b12`` of the closure record, of the
head's build at 0952f1d and of the two ``--record`` runs that renewed the figures, byte for byte::

   2325081f6c7f4de34c92868d918312eb611132fe8369751e63ec96cc8be8e42b  build/flow/final.def

Sign-off
--------

``make signoff THREADS=8`` at 65bef43 ran sign-off with ``signoff/stw150.toml`` and with
``signoff/stw.toml`` side by side, four jobs each, on that layout, and then every project check
at each grade. The whole target took 63 min. Both sign-offs gave SIGNOFF OPEN, with every check
passed but the goals, of which only the placed cells are open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  lvs          11 of 11 items passed, 1356 s
   PASS  slack        60 of 60 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  gatesim      24 of 24 items passed, 2216 s
   PASS  mutants      2 of 2 items passed, 2477 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail placed_cells: 35456 (at most 35000) [open: ...]
   PASS  faults       7 of 7 items passed, 438 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN stw150 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

   OPEN  goals        6 of 7 items passed, 0 s
           fail placed_cells: 35456 (at most 35000) [open: ...]
   PASS  faults       7 of 7 items passed, 480 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN stw (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

Every other check passed in both runs, 30 each. The lock check compared the locked limits and
the locked testbench. The ``faults`` check planted the seven faults of each configuration, and
each failed the bench. Sign-off's ``gatesim`` ran the twelve runs of the locked testbench on the
synthesis and final netlists at each grade. The RTL is release 2.0's, so no mutant draw was made
beyond sign-off's own.

=====================  ================  ================
figure                 150 MHz           133 MHz
=====================  ================  ================
setup, slow corner     +0.229 ns         +1.062 ns
hold, fast corner      +0.045 ns         +0.045 ns
power, virus window    61.146 mW         54.374 mW
goal                   61.9 mW, met      55.0 mW, met
clock power            8.569 mW          7.628 mW
static drop, VDD       0.319%            0.284%
placed cells           35,456            35,456
cell area              645,449 um2       645,449 um2
clock-pin slew, typ    102.3 ps          102.3 ps
=====================  ================  ================

The project checks, from the same run (150 MHz first, into ``build/checks/150`` and
``build/checks/133``)::

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5647 flops) return every bit after their length, 6865 bits compared, in build/flow/final.v
   PASS clock_skew slow_1p08V_125C: pclk skew 0.249 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew typ_1p20V_25C: pclk skew 0.187 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.138 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 713 hold buffers (hold*), 9,547 of 645,449 um2 cell area = 1.48% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.319% x 1.25 = 0.399%, VSS 0.313% x 1.25 = 0.392% (limit 2%) from run stw150 (OPEN), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.284% x 1.25 = 0.355%, VSS 0.279% x 1.25 = 0.348% (limit 2%) from run stw (OPEN), build/signoff/stw/report.json
   PASS clock_slew slow_1p08V_125C: clock-path transition against the func limits (pclk 0.240, rclk 0.240 ns) over 5647 registers, 70 gates, 28 memories, 2348 tree pins, in build/flow/final.def
   PASS clock_slew typ_1p20V_25C: clock-path transition against the func limits (pclk 0.150, rclk 0.150 ns) over 5647 registers, 70 gates, 28 memories, 2348 tree pins, in build/flow/final.def
   PASS clock_slew fast_1p32V_m40C: clock-path transition against the func limits (pclk 0.130, rclk 0.130 ns) over 5647 registers, 70 gates, 28 memories, 2348 tree pins, in build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.95 mV (0.413%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 4.50 mV, VSS 4.33 mV; busiest group0 (46.90 mW) VDD 4.36 mV, VSS 4.24 mV; build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.40 mV (0.367%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 4.00 mV, VSS 3.85 mV; busiest group0 (41.70 mW) VDD 3.88 mV, VSS 3.77 mV; build/flow/final.def
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, TM2.bR (48 TopMetal2 shapes, none wider than
5 um), the supply taps, the keep-out and the BIST energy estimate passed at both grades too, and
the clock-path transition passed in ``mbist`` and ``shift`` as in ``func``. The BIST drop ran at
each grade's period, 6.667 and 7.5 ns. ``make own-checks-fail`` in the same clone saw every own
check fail on its bad input, the clock-path transition on a 0.05 ns limit, on clocks without a
limit and on a missing SPEF::

   own-checks-fail: every own check rejects its bad input

``make check-released-runs THREADS=6`` in the same clone then ran the twelve runs of the locked
testbench on ``final.v`` at 6.667 ns::

   PASS released_runs: 12 runs of design.json on build/flow/final.v, 0 of them with their listed difference

Hand-off
--------

``make handoff THREADS=6`` in the same clone wrote the 23 views from the released layout, with the
parasitics and drop maps of the 150 MHz sign-off run, since its report names the same
``final.def``. Its checks passed::

   PASS lib/stw_func_model_150.sdc grade: sets speed grade 150
   PASS sdc/stw_func_133.sdc grade: pclk 7.5 ns, 4 max delay bounds of 7.5 ns
   PASS liberty: every port arc at 3 corners within 20 ps of the block
   PASS bench_netlist: bist_channels on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10746 to 11172 cycles'; log build/handoff/bist/stw_tb.log
   PASS handoff: 23 views in build/handoff, ports from build/flow/final.def

The worst model difference was 1.4 ps, on the clock-to-output of ``out_pixel[15]`` at the slow
corner. The timing models were written and compared at 150 MHz only. The mode constraints of both
grades carry the clock-path transition limit per corner. The abstract was compared with release
2.0's (``make compare-abstract OLD_ABSTRACT=$R20/stw.lef``, where ``R20`` is release 2.0's hand-off
folder)::

   PASS compare_abstracts: build/handoff/stw.lef has the outline, pins, pin layers, supply taps and blocked layers of $R20/stw.lef

Decks outside sign-off
----------------------

On the same ``final.def`` in the working tree's build (the same SHA-256), ``make drc-density``
failed in 13 minimum-density rules, as on every earlier release, because the block holds no metal
fill: the global Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 densities and the 800 um
windows of Metal1 to Metal5 (3 of 16 items passed, 1,414 s). No maximum-density rule is broken.

``make drc-extra`` on the same ``final.def`` ran the kit's extra rules in sign-off's drc check
(a variant configuration with ``extra_rules = true``), with no marker; the maximum rule set alone
took 100 min::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6382 s

CI
--

``bash .ci/run`` in a clean clone of 65bef43 with an empty ``HOME`` and ``THREADS=3``, beside the
release run: 6 passed, 0 failed, in about 40 min. The same at caff2ca, which adds only records and
documents, with the default threads: 6 passed, 0 failed, in 27 min.

What was not run
----------------

- ``signoff run --release``, because ``signoff/pending`` holds the placed cells at both grades.
- Timing models at 133 MHz. The models were written and compared at 150 MHz only.
- Mutant draws of our own, because the RTL is release 2.0's. Sign-off's mutant check passed in
  both runs.
- The kit's density rules pass only with the chip's metal fill, which the block does not hold.
