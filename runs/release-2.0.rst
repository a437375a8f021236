Release 2.0 runs
================

Every run below read one clean clone of main next to the project's other folders, so the locked
limits and testbench were compared, with ``build/`` linked to a fresh folder. The clone was made
at commit beb692b, which holds every build input of the layout, and ``make gds THREADS=8`` built
the layout there in about 6 min, with every layout stage on four threads. The clone was then moved
forward without a local change to b03a849, which renews ``runs/signoff.csv`` and lists the open
goals in ``signoff/pending``, and every stage read "up to date". The layout is that of build
``r20`` of the closure record and of the two ``--record`` runs that renewed the figures, byte for
byte::

   031964b69c7e1f457292dfcc24ebee52e93b3466d6b9df66016c588e973ae452  build/flow/final.def

Sign-off
--------

``make signoff THREADS=8`` at b03a849 ran sign-off with ``signoff/stw150.toml`` and with
``signoff/stw.toml`` side by side, four jobs each, on that layout, and then every project check
at each grade. Both sign-offs took about 50 min, and the own checks about 10 min more. Both gave
SIGNOFF OPEN, with every check passed but the goals::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  lvs          11 of 11 items passed, 1772 s
   PASS  slack        60 of 60 items passed, 1511 s
   PASS  gatesim      24 of 24 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2343 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail placed_cells: 35704 (at most 35000) [open: ...]
           fail cell_area_um2: 6.5269e+05 (at most 6.5e+05) [open: ...]
   PASS  faults       7 of 7 items passed, 466 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN stw150 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

   OPEN  goals        4 of 7 items passed, 0 s
           fail placed_cells: 35704 (at most 35000) [open: ...]
           fail cell_area_um2: 6.5269e+05 (at most 6.5e+05) [open: ...]
           fail power_mw: 55.005 (at most 55) [open: ...]
   PASS  faults       7 of 7 items passed, 473 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN stw (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

Every other check passed in both runs, 30 each. The lock check compared the locked limits and the locked testbench.
The ``faults`` check planted the seven faults of each configuration, the two offset faults at
their new lines among them, and each failed the bench. The mutant check drew 29 of 30 (all) and
18 of 20 (control) at each grade, as release 1.3's draws did. Sign-off's ``gatesim`` ran the
twelve runs of the locked testbench on the synthesis and final netlists at each grade, 6.667 ns
in the 150 MHz run.

=====================  ================  ================
figure                 150 MHz           133 MHz
=====================  ================  ================
setup, slow corner     +0.080 ns         +0.913 ns
hold, fast corner      +0.047 ns         +0.047 ns
power, virus window    61.857 mW         55.005 mW
goal                   61.9 mW, met      55.0 mW, open
clock power            9.31 mW           8.29 mW
static drop, VDD       0.327%            0.291%
placed cells           35,704            35,704
cell area              652,690 um2       652,690 um2
=====================  ================  ================

The project checks, from the same run (150 MHz first, into ``build/checks/150`` and
``build/checks/133``)::

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5647 flops) return every bit after their length, 6865 bits compared, in build/flow/final.v
   PASS clock_skew slow_1p08V_125C: pclk skew 0.274 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew typ_1p20V_25C: pclk skew 0.190 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.143 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow/final.def
   PASS hold_share: 639 hold buffers (hold*), 8,526 of 652,690 um2 cell area = 1.31% (limit under 10%) in build/flow/final.def
   PASS ir_margin: VDD 0.327% x 1.25 = 0.409%, VSS 0.322% x 1.25 = 0.402% (limit 2%) from run stw150 (OPEN), build/signoff/stw150/report.json
   PASS ir_margin: VDD 0.291% x 1.25 = 0.364%, VSS 0.286% x 1.25 = 0.357% (limit 2%) from run stw (OPEN), build/signoff/stw/report.json
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.91 mV (0.409%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 4.41 mV, VSS 4.28 mV; busiest group0 (47.43 mW) VDD 4.32 mV, VSS 4.19 mV; build/flow/final.def
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.36 mV (0.364%, limit 2% = 24.0 mV) on VDD in group2; whole run VDD 3.93 mV, VSS 3.80 mV; busiest group0 (42.17 mW) VDD 3.84 mV, VSS 3.73 mV; build/flow/final.def
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, TM2.bR (48 TopMetal2 shapes, none wider than
5 um), the supply taps, the keep-out and the BIST energy estimate passed at both grades too. The
BIST drop ran at each grade's period, 6.667 and 7.5 ns. ``make check-released-runs THREADS=8``
on the same checkout ran the twelve runs on ``final.v`` at 6.667 ns, and every one passed with
nothing listed. The release sign-off (``--release``) was not run, because the pending list holds
the open goals.

Hand-off
--------

``make handoff THREADS=4`` at b03a849, after the sign-off, wrote the GDS, LEF, Liberty and SPEF
at three corners, the SDC of each mode at each grade, the model constraints of each grade, the
netlist and the drop maps, and its checks passed: 23 views, every port arc of the models within
20 ps of the block at each corner (largest +1.7 ps, ``out_pixel[2]`` clock-to-output at the slow
corner), and memory BIST on the hand-off netlist at 6.667 ns::

   PASS sdc/stw_func_150.sdc grade: pclk 6.667 ns, 4 max delay bounds of 6.667 ns
   PASS sdc/stw_func_133.sdc grade: pclk 7.5 ns, 4 max delay bounds of 7.5 ns
   PASS liberty: every port arc at 3 corners within 20 ps of the block
   PASS bench_netlist: bist_channels on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10746 to 11172 cycles'

Release 1.3's abstract was written in the same session from release 1.3's layout (the release
run's ``final.def``, ``8985121e…20d1``) with the head's ``make handoff-abstract``, into a folder of
its own. ``make compare-abstract`` with that abstract as ``OLD_ABSTRACT``::

   PASS compare_abstracts: build/handoff/stw.lef has the outline, pins, pin layers, supply taps and blocked layers of ../main/build/h13/stw.lef

So the chip takes release 2.0 without a change at its top level, at either grade.

DRC decks outside sign-off
--------------------------

The density rules ran on the same ``final.def`` in the project's working folder (``make
drc-density``, build ``r20``): 13 minimum-density rules fail for want of metal fill, as on
releases 1.2 and 1.3, and no maximum is broken. ``make drc-extra`` on the same
``final.def`` ran the kit's extra rules: the maximum rule set reported no error in 5,758 s::

   Number of DRC errors for maximum rule set: 0

The whole drc check with the extra rules turned on then passed::

   PASS  drc          3 of 3 items passed, 7213 s

CI
--

``bash .ci/run`` in a clean clone of b03a849 with an empty ``HOME`` and ``THREADS=4`` gave ``ci:
6 passed, 0 failed`` in 28 min, beside the release run: the function checks at 150 and at
133 MHz, the flow through placement with its checks, equivalence of the placed netlist, the early
sign-off and the floorplan check. At a529c44, which adds the release's documents, it gave the same
in 20 min with the default thread count.

Not run
-------

- The release sign-off (``--release``), because three goals are open.
- Glitch power, electromigration, dynamic drop and IR at corners other than typical, as at
  releases 1.0 to 1.3.
- Metal fill, so the density rules stay failed.
- The timing models were compared with the block at 150 MHz only; written at both grades they
  differ in one pulse-width entry by 0.01 ps (integration note).
