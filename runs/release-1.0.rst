Release 1.0 runs
================

Every run below read a clean clone of commit 2fab92a, the release commit, next to the project's
other folders, so the locked limits were compared. The clone built everything from synthesis.
Its ``final.def`` has the same SHA-256 as the layout of ``closure-d`` (``signoff-closure.rst``),
on which the extra DRC rules ran.

make signoff
------------

``make signoff THREADS=6`` rebuilt the design to GDS, ran the whole sign-off and then every
project check, and exited 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1153 s
   PASS  lvs          11 of 11 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5620 flops) return every bit after their length
   PASS clock_skew slow_1p08V_125C: pclk skew 0.356 ns (limit 0.6) over 5427 sinks
   PASS hold_share: 790 hold buffers (hold*), 10,015 of 659,972 um2 cell area = 1.52%
   PASS ir_margin: VDD 0.301% x 1.25 = 0.376%, VSS 0.29% x 1.25 = 0.363% (limit 2%)
   equiv: PASS build/flow/final.v
   PASS bist_power: static drop at 1.25 x BIST power, worst 3.93 mV (0.327%, limit 2% = 24.0 mV)

The four-state reset, the typical and fast skew (0.226 and 0.176 ns), TM2.bR, the supply taps and
the BIST energy estimate passed too. The clock-slew check is skipped, as no constraint sets a
clock-path slew limit.

make handoff
------------

``make handoff THREADS=4`` in the same clone wrote every view from that sign-off's database and
passed its checks: the abstract against ``final.def`` (pin sides and layers, five TopMetal2 taps
per rail, antenna areas, obstructions, a free keep-out), each Liberty's ports, the hashes, the
models against the flat block (worst arc +1.5 ps of 20 allowed, slow corner) and the ``bist`` test
on the hand-off netlist (BENCH PASS).

signoff --release
-----------------

``signoff run signoff/stw.toml --release -j 6`` then ran every check again under the release
bars, with nothing pending, and exited 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1138 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release, with no check left unrun.

Extra DRC rules
---------------

The sign-off configuration leaves the kit's extra rules out, as at a release of over 10,000
cells. We ran the drc check alone with the variant that ``make drc-extra`` writes (the
configuration with ``extra_rules = true``) on a copy of the release layout, at 4 cores::

   PASS  drc          3 of 3 items passed, 2603 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
                 RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Each part of the deck reported no marker (``Number of DRC errors for maximum rule set: 0`` in
each of the six extra parts, and empty front-end, back-end and well reports). The same run on
``closure-c`` also passed, in 2,927 s.

Not run
-------

- The kit's density rules (``[decks] density``), which the configuration does not turn on.
- Glitch power, electromigration, dynamic drop and IR at corners other than typical.
