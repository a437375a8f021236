Release 1.2 runs
================

Every run below read one clean clone of main next to the project's other folders, so the locked
limits and the locked testbench were compared, with ``build/`` linked to a fresh folder. The clone
was made at commit 9114864, the last commit that changes a build input, and was moved forward
twice without a local change: to bae79ac (the sign-off figures file ``runs/signoff.csv``, the open
list and records) before sign-off, and to fb9f570 (the abstract comparison target) before the
hand-off. Each stage's stamp holds the digest of its inputs, and every stage read "up to date"
after each move.

Layout
------

``make signoff THREADS=4`` at 9114864 built everything from synthesis to the GDS in about 9 min.
That run was stopped once sign-off had started, because ``runs/signoff.csv`` still held the
figures of release 1.1 and the ``record`` check would have failed on them. The figures file was
renewed with ``signoff run --record`` on the layout of trial ``t_c10``, whose ``final.def`` the
clone had rebuilt byte for byte::

   2fd474536ce21bfc4b0cd51a38612858fd53db32fdf709b1d97c85e1e1eae24a  build/flow/final.def

Sign-off
--------

``make signoff THREADS=4`` at bae79ac ran the whole sign-off and every project check, and exited 0
in 36 min::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        60 of 60 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 1974 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5647 flops) return every bit after their length
   PASS clock_skew slow_1p08V_125C: pclk skew 0.526 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins
   PASS hold_share: 625 hold buffers (hold*), 8,617 of 646,324 um2 cell area = 1.33% (limit under 10%)
   PASS ir_margin: VDD 0.293% x 1.25 = 0.366%, VSS 0.292% x 1.25 = 0.364% (limit 2%)
   PASS bist_power: static drop at 1.25 x BIST power, worst 4.31 mV (0.359%, limit 2% = 24.0 mV) on VDD in group2
   equiv: PASS build/flow/final.v

The four-state reset on the RTL and on ``final.v``, the typical and fast skew (0.349 and 0.227 ns),
TM2.bR (48 TopMetal2 shapes, none wider than 5 um), the supply taps and the BIST energy estimate
passed too. The clock-slew check was skipped, as no constraint sets a clock-path slew limit.
``signoff run signoff/stw.toml --release -j 4`` ran beside it on the same checkout and gave
SIGNOFF PASS with the same 30 checks.

The goals: 34,862 placed cells (35,000), 646,323.8 um2 of cell area (650,000) and 54.54 mW in the
virus window (55.0), of which 7.87 mW clock, 21.26 mW sequential, 8.39 mW combinational and
17.02 mW macros. Setup is +0.180 ns at the slow corner (``func`` and ``mbist``, into
``u_store3.read_data``), hold +0.017 ns at the fast corner (``u_regs.word_data[48]`` into the
phase table 0 macro). ``scripts/slack_groups.py`` on the sign-off timing gives the port budgets:

=============  ===========  =========
ports          setup (ns)   hold (ns)
=============  ===========  =========
sensor inputs  +0.645       +0.036
pixel outputs  +2.222       +0.168
ring inputs    +19.429      +0.314
ring outputs   +20.554      +0.416
scan ports     +21.200      +0.057
=============  ===========  =========

``make check-released-runs THREADS=2`` ran the twelve runs of the testbench on ``final.v``, and
every one passed with nothing listed.

Hot spots under the virus load
------------------------------

``scripts/ir_spots.py`` on sign-off's solver results of this layout found the worst VDD drop,
3.514 mV, in the north band at (1442.9, 1006.0) um, 0.251 mV above the median within 150 um,
among the leaves of the gated trees of the lanes. The worst VSS drop was 3.499 mV with an excess
of 0.277 mV. No spot lies at the SRAM clock pins or the trunk drivers of the west edge, and no
excess reaches the 0.32 mV left at release 1.0 after its clock spread (run record Hot spots under
the virus load).

Hand-off
--------

``make handoff THREADS=4`` at fb9f570 wrote the GDS, LEF, Liberty and SPEF at three corners, the
SDC of each mode, the netlist and the drop maps in 48 s, and its checks passed: every port arc of
the models within 20 ps of the block at each corner (largest 5.5 ps, ``sensor_pixel[24]`` setup
at the typical corner), and memory BIST on the hand-off netlist::

   PASS bench_netlist: bist on build/handoff/stw.v: BENCH PASS, 'bist: busy for 10779 to 11162 cycles'

Release 1.1's abstract was built in the same session from a clean clone of 00bc0e6 with ``make
eco-gds THREADS=2`` and ``make handoff-abstract`` on its ECO folder. Its ``final.def`` had the
SHA-256 of release 1.1 (``1114d30e…91ce``), and release 1.0's under it that of release 1.0
(``ed0c8437…caf4``). ``make compare-abstract`` with that abstract as ``OLD_ABSTRACT`` (the release
1.1 clone stood beside the project's folder, as ``../rel11``, and the path is shown relative to
the project)::

   compare_abstracts: 125 pins on Metal2, Metal3, TopMetal2; supply taps VDD 5 on TopMetal2, VSS 5 on TopMetal2; blocked Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   PASS compare_abstracts: build/handoff/stw.lef has the outline, pins, pin layers, supply taps and blocked layers of ../rel11/build/handoff_1.1/stw.lef

``make check-abstract-fails`` showed the comparison failing on a copy with one pin moved::

   pin out_eol differs in direction, use, layer or shape
   FAIL compare_abstracts: 1 differences between build/handoff/stw.lef and build/handoff/moved_pin.lef

Head
----

At b68d29c, which shares three procedures between the flow scripts, a clean clone rebuilt the
same ``final.def`` with ``make gds THREADS=4`` in 9.5 min, and ``make flow-timing`` there gave the
comparison with the release run's sign-off that the run record Flow timing against sign-off
states under Release layout.

CI
--

``bash .ci/run`` in a clean clone with an empty ``HOME`` gave ``ci: 5 passed, 0 failed`` in 10 to
11 min, at 9114864, at a5af60d and at b68d29c, the last commit that changes a build input.

Not run
-------

- The kit's extra DRC rules and density rules on this layout, in the release run. Both ran on it
  later, outside a release run (``decks-1.2.rst``).
- ``make drc-extra``, the BIST power run's glitch power, electromigration, dynamic drop and IR at
  corners other than typical, as at releases 1.0 and 1.1.
