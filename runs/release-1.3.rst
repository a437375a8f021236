Release 1.3 runs
================

Every run below read one clean clone of main next to the project's other folders, so the locked
limits were compared, with ``build/`` linked to a fresh folder. The clone was made at commit
26aba68, the last commit that changes the testbench, and ``make gds THREADS=4`` built the layout
there in about 10 min. It was then moved forward twice without a local change: to 8ba07a1 (the sixth
planted fault and the empty pending list) and to 659f2d0 (the hand-off's BIST check on the run
``bist_channels``). No build input of the layout changed between them, and every stage read "up
to date" after each move. The layout is that of trial ``hold13`` and of the clean clone at
e137acd that renewed ``runs/signoff.csv``, byte for byte::

   8985121e421bfe2c3ad8833899db3e80ca234a6720d310af70411ddbad8620d1  build/flow/final.def

Sign-off
--------

``make signoff THREADS=4`` at 659f2d0 ran the whole sign-off and every project check, and exited
0 in 42 min::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  slack        60 of 60 items passed, 1595 s
   PASS  gatesim      24 of 24 items passed, 1708 s
   PASS  mutants      2 of 2 items passed, 1973 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 392 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 31 passed; not applicable: frozen, rebuilt, levels

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5647 flops) return every bit after their length
   PASS clock_skew slow_1p08V_125C: pclk skew 0.526 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins
   PASS hold_share: 629 hold buffers (hold*), 8,653 of 646,351 um2 cell area = 1.34% (limit under 10%)
   PASS ir_margin: VDD 0.293% x 1.25 = 0.366%, VSS 0.292% x 1.25 = 0.364% (limit 2%)
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.31 mV (0.359%, limit 2% = 24.0 mV) on VDD in group2
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, the typical and fast skew (0.349 and 0.227 ns),
TM2.bR (48 TopMetal2 shapes, none wider than 5 um), the supply taps and the BIST energy estimate
passed too. ``signoff run signoff/stw.toml --release -j 4 --out build/signoff/stw_release`` ran
beside it on the same checkout and gave SIGNOFF PASS with the same 31 checks and nothing pending,
in 39 min.
Both had run once before at 8ba07a1, with the same verdicts and figures. That checkout's hand-off
failed, because its BIST check still asked for the run ``bist``, which the testbench of release
1.3 runs inside ``bist_channels``, and 659f2d0 fixes that alone.

The goals: 34,865 placed cells (35,000), 646,351.0 um2 of cell area (650,000) and 54.54 mW in the
virus window (55.0), of which 7.87 mW clock, 21.27 mW sequential, 8.39 mW combinational and
17.02 mW macros. Setup is +0.179 ns at the slow corner (``func`` and ``mbist``, into
``u_store3.read_data``), hold +0.042 ns at the fast corner. ``scripts/slack_groups.py`` on the
sign-off timing gives the port budgets:

=============  ===========  =========
ports          setup (ns)   hold (ns)
=============  ===========  =========
sensor inputs  +0.644       +0.042
pixel outputs  +2.222       +0.169
ring inputs    +19.429      +0.314
ring outputs   +20.554      +0.416
scan ports     +21.199      +0.057
=============  ===========  =========

The ``faults`` check planted the six faults of the configuration in copies of the project, and
each failed the bench (run record Planted faults in the offset logic). Sign-off's ``gatesim``
check ran the twelve runs of the release 1.3 testbench, the new ``resets_bypass`` and
``bist_channels`` included, on the synthesis and final netlists, from three random starts and from
all ones. ``make check-released-runs THREADS=4`` ran the twelve runs on ``final.v``, and every one
passed with nothing listed.

Hold at the fast corner
-----------------------

Hold at the fast corner is +0.042 ns against release 1.2's +0.017 ns, now at the sensor input
``sensor_pixel[25]`` into ``u_sensor2.pixel[1]``. The ECO stage read +0.054 ns in ``func`` and
+0.052 ns in ``shift`` after keeping its 0.05 ns margin at the ends that missed it. The flow reads
this port path about 15 ps above sign-off, which the run record Hold at the fast corner of release
1.2 leaves open.

Hand-off
--------

``make handoff THREADS=4`` at 659f2d0, after the sign-off, wrote the GDS, LEF, Liberty and SPEF at
three corners, the SDC of each mode, the netlist and the drop maps in 53 s, and its checks passed: every port arc of the
models within 20 ps of the block at each corner (largest 5.5 ps, ``sensor_pixel[24]`` setup at the
typical corner), and memory BIST on the hand-off netlist::

   PASS bench_netlist: bist_channels on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10779 to 11162 cycles'

Release 1.2's abstract was built in the same session from a clean clone of bae79ac with ``make gds
THREADS=4`` and ``make handoff-abstract``. Its ``final.def`` had the SHA-256 of release 1.2
(``2fd47453…e24a``). ``make compare-abstract`` with that abstract as ``OLD_ABSTRACT`` (the clone
stood beside the project's folder, as ``../rel12``)::

   compare_abstracts: 125 pins on Metal2, Metal3, TopMetal2; supply taps VDD 5 on TopMetal2, VSS 5 on TopMetal2; blocked Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   PASS compare_abstracts: build/handoff/stw.lef has the outline, pins, pin layers, supply taps and blocked layers of ../rel12/build/handoff/stw.lef

``make check-abstract-fails`` showed the comparison failing on a copy with one pin moved::

   pin out_eol differs in direction, use, layer or shape
   FAIL compare_abstracts: 1 differences between build/handoff/stw.lef and build/handoff/moved_pin.lef

DRC decks outside sign-off
--------------------------

The kit's extra rules and density rules ran on this layout in the clean clone of e137acd, with the
same ``final.def`` (run record Extra and density rules on release 1.2, Release 1.3 layout). The
extra rules found no marker in 53 min. The density rules failed 13 minimum-density rules, as on
release 1.2, for want of metal fill.

CI
--

``bash .ci/run`` in a clean clone with an empty ``HOME`` gave ``ci: 5 passed, 0 failed`` in 9.6
min at 2c04c36, which holds every build input and the testbench of the release, and in 11.0 min at
036c8d3, which adds the hand-off fix and the release's documents.

Not run
-------

- Glitch power, electromigration, dynamic drop and IR at corners other than typical, as at
  releases 1.0 to 1.2.
- Metal fill, so the density rules stay failed (Open and unchecked in the README).
- Seed 4 of the mutant draws on the release 1.3 testbench.
