Release 1.1 runs
================

Every run below read one clean clone of commit 00bc0e6, the release commit of release 1.1, next
to the project's other folders, so the locked limits were compared. The clone built everything
from synthesis: ``make gds`` (2 min 50 s at 8 threads), then ``make signoff`` for release 1.0 and
``make eco-gds`` followed by ``make eco-signoff`` for release 1.1 side by side at 7 threads each,
then ``signoff run signoff/stw_offset.toml --release`` and ``make eco-handoff`` side by side.

Release 1.0
-----------

The clone's ``final.def`` has the SHA-256 of release 1.0's, that of run ``closure-d`` and of the
release run of 2fab92a::

   ed0c84375d148ae45f4b3780837c7451e7a9fe7a499520e5260af51391cbcaf4  build/flow/final.def

``make signoff THREADS=7`` ran the whole sign-off and then every project check, and exited 0 in
27 min::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed, 679 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5620 flops) return every bit after their length
   PASS clock_skew slow_1p08V_125C: pclk skew 0.356 ns (limit 0.6) over 5427 sinks
   PASS ir_margin: VDD 0.301% x 1.25 = 0.376%, VSS 0.29% x 1.25 = 0.363% (limit 2%)
   PASS bist_power: static drop at 1.25 x BIST power, worst 3.93 mV (0.327%, limit 2% = 24.0 mV)

The four-state reset, the typical and fast skew (0.226 and 0.176 ns), the hold share (1.52%), the
equivalence of ``final.v``, TM2.bR, the supply taps and the BIST energy estimate passed too, and
the clock-slew check was skipped, as no constraint sets a clock-path slew limit. These are the
figures of release 1.0.

Release 1.1
-----------

``make eco-gds THREADS=7`` applied the patch to a copy, synthesized it, compared the netlists,
put the patch on the routed release database, proved the patched netlist equal to the new
synthesis, routed, repaired and wrote the GDS in 2 min 17 s::

   eco_netlist: 99 changed endpoints (99 D), 48 added and 0 removed registers, 1100 cells added
   eco_apply: 1352 cells added (48 flops), 535 swept, 99 endpoints reconnected, 2276 nets touched
   eco_route: round 1, setup -0.06692 ns in func at the slow corner on the extracted routes
   eco_route: round 2, setup 0.12493 ns in func at the slow corner on the extracted routes
   eco: 6 cells added, 2 resized, 15 nets rerouted

Its ``final.def`` is the layout of ``runs/eco-1.1.rst``::

   1114d30e406ab0e077de06f0ebebffe22bd57449d0475bc02f21dcfcbc4d91ce  build/eco/flow/final.def

``make eco-signoff THREADS=7`` ran the whole sign-off of ``signoff/stw_offset.toml``, every project
check on the ECO layout and the released testbench on its netlist, and exited 0 in 27 min::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  slack        60 of 60 items passed, 743 s
   PASS  clocks       24 of 24 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw_offset: 31 passed; not applicable: rebuilt, levels, faults

   PASS scan_shift: 8 chains (7 pclk, 1 rclk, 5668 flops) return every bit after their length
   PASS clock_skew slow_1p08V_125C: pclk skew 0.352 ns (limit 0.6) over 5475 sinks
   PASS hold_share: 694 hold buffers (hold*), 9,319 of 672,337 um2 cell area = 1.39%
   PASS ir_margin: VDD 0.301% x 1.25 = 0.376%, VSS 0.292% x 1.25 = 0.365% (limit 2%)
   equiv: PASS build/eco/flow/final.v
   PASS bist_power: static drop at 1.25 x BIST power, worst 3.97 mV (0.331%, limit 2% = 24.0 mV)
   PASS released_runs: 12 runs of design.json on build/eco/flow/final.v, 1 of them with their listed difference

The four-state reset on the patched RTL and on ``final.v``, the typical and fast skew (0.222 and
0.174 ns), TM2.bR, the supply taps and the BIST energy estimate passed too.

Hand-off of release 1.1
-----------------------

``make eco-handoff THREADS=7`` wrote every view of release 1.1 from the ECO database into
``build/handoff_1.1`` in 49 s and passed the checks of the release hand-off: the abstract against
the ECO ``final.def`` (123 signal pins on their sides and layers, five TopMetal2 taps per rail,
antenna areas, obstructions, a free keep-out), each Liberty's 125 ports, the hashes, the timing
models against the block (worst arc +1.6 ps of 20 allowed, slow corner) and the ``bist`` test of
the release 1.1 testbench on the hand-off netlist::

   PASS liberty: every port arc at 3 corners within 20 ps of the block
   PASS bench_netlist: bist on build/handoff_1.1/stw.v: BENCH PASS, 'bist: busy for 10779 to 11162 cycles'

signoff --release
-----------------

``signoff run signoff/stw_offset.toml --release -j 7`` then ran every check of the ECO
configuration again under the release bars, with nothing pending, and exited 0 in 24 min::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 415 s
   PASS  drc          3 of 3 items passed, 1359 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw_offset: 31 passed; not applicable: rebuilt, levels, faults

Its report marks the run as a release, with no check left unrun. The mutant draw of the patched
design caught 29 of 30 (2 more proved equivalent) and 18 of 20 in control logic. Its survivors lie
in unchanged logic: ``~bist_write`` stuck at 1 in the line-store wrapper, a line-store read hit
stuck at 1 and the BIST ``running`` flag stuck at 1. The draw placed no mutant in the new offset
logic. In a scratch run outside the repository, the offset case failed on two planted faults in
it, the clamp removed and the fields of sensors 0 and 1 swapped.

Not run
-------

- The kit's extra DRC rules and density rules on the release 1.1 layout.
- Glitch power, electromigration, dynamic drop and IR at corners other than typical, as for
  release 1.0.
