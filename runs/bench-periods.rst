Testbench at any pclk period
============================

The 150 MHz grade runs ``pclk`` at 6.667 ns. Release 1.3's RTL and testbench, run through
sign-off's design and bench checks with a design file whose ``pclk`` is 6.667 ns, failed in run
``test=disable`` with 21 mismatches, while every run passed at 6.25, 6.5, 7.0 and 7.5 ns. The
cause lay in the testbench, not in the design, and the RTL is unchanged.

Cause
-----

The bench made ``pclk`` with ``forever #(pclk_period / 2.0)``. At the 1 ps time precision each
half period of 3.3335 ns was rounded to 3.334 ns, so the clock ran at 6.668 ns. The log shows it:
the first error is printed at 105,481.3 ns in cycle 15,819, and 15,819 cycles take 105,481 ns at
6.668 ns but 105,465 ns at 6.667 ns::

   disable at line cycle 1: line starts in cycle 15346, the write is timed to clear enable from line cycle 1
   disable at line cycle 1: table write, table read and BIST start answered 0x00 0x00 0x00
   ERROR at 105481.3 ns, cycle 15819: disable at line cycle 1: statuses 0x00 0x00 0x00, expected 0x01
   ERROR at 121984.4 ns, cycle 18294: 1 expected lines still missing after 2200 cycles

The disable run aims each ring write at one ``pclk`` cycle. It turns a time on the ``rclk`` grid
into a cycle by dividing by the nominal period, so every cycle of the run moved the real clock
1 ps away from that arithmetic. By cycle 15,346 the error was 15 ns, two cycles, and the disable
meant for the first cycle of the line was carried out before the line started. The engine was
then idle, accepted the table write, read and BIST start, and the line never came. Every later
case of the run failed in the same way. At 7.273 ns (3.6365 ns halves) the run failed alike, with
the same first error. The periods whose half is a whole number of picoseconds passed.

The guess that the two clocks' edges nearly coincide at 6.667 ns, which is six periods of
40.002 ns against ``rclk``'s 40 ns, describes a second, smaller hazard. With an exact ``pclk``
grid the two clocks' rising edges pass each other by 2 ps per ``rclk`` cycle. A request that
rises within a picosecond of a ``pclk`` edge is caught at that edge or the next, by the order in
which the simulator takes the two events, and the interface note allows either at an
asynchronous crossing. No aimed write of the sweep below came that close, but the bench had no
rule against it.

Fix
---

- ``pclk`` toggles at the rounded multiple of its half period (``#(half * pclk_period / 2.0 -
  $realtime)``), so its edges stay within 0.5 ps of the nominal grid and the period is exact on
  average at any value. Nothing else in the bench changed its timing. At 6.25, 6.5, 7.0 and
  7.5 ns the edges are where they were.
- An aimed write keeps its request at least 0.1 ns from every rising ``pclk`` edge. The disable
  run starts its line at the first phase, of up to 4,000 cycles of delay, at which a write lands
  on the aimed cycle with that clearance, and fails when none does. Where the clocks' edges pass
  each other this takes a later start, never a wider check.
- The disable run now checks that its write lands exactly on the aimed line cycle, which it
  assumed before.
- The drain check (a table write timed for a few cycles before ``out_eol`` must be refused)
  allows the one later cycle that a crossing may take, and only for a request within 0.1 ns
  ahead of a ``pclk`` edge. Elsewhere it judges the cycle as before.

No run, check, tolerance or accepted status was removed or widened beyond that crossing cycle.
Changes of ``tb/`` against release 1.3 (commit 659f2d0), ``git diff --stat``::

   tb/stw_control_runs.svh | 66 ++++++++++++++++++++++++++++++++++++++-----------
   tb/stw_tb.sv            |  8 +++++-
   2 files changed, 58 insertions(+), 16 deletions(-)

=============================  ============================================================================
hunk                           change
=============================  ============================================================================
control_runs ``-699,11``       ``EDGE_CLEARANCE`` (0.1 ns), ``request_time``, ``edge_offset`` and
                               ``clear_of_edges`` beside the unchanged ``carry_cycle``
control_runs ``-719,12``       ``write_at`` also returns ``landing_late``, one later where the request is
                               within the clearance ahead of an edge
control_runs ``-732,21``       ``start_play_aimed`` asks for clearance too, searches up to 4,000 cycles of
                               delay, and fails when no phase serves
control_runs ``-783,6``        the disable case's ``landing_late`` variable
control_runs ``-796,9``        the request's distance from the edge is printed, and a write that does not
                               land exactly on the aimed cycle fails
control_runs ``-836,14``       the drain check reads ``landing_late`` and prints both cycles
stw_tb ``-79,10``              ``pclk`` on an exact grid of half periods
=============================  ============================================================================

Runs
----

``make bench-periods THREADS=8`` runs sign-off's design and bench checks on the committed bench
at 7.5, 6.667, 7.273, 6.25, 6.5 and 7.0 ns, two periods at a time, from design files that
``scripts/grade_design.py`` writes with only the ``pclk`` period and target changed. It fails on
any failing or unreported run. At commit 003e4d9 (bench of e0badac), about 10 min in all:

==========  ======  ======  ==========  ================================
period      design  bench   runs        bench check, build and 12 runs
==========  ======  ======  ==========  ================================
7.5 ns      pass    pass    12 of 12    181 s
6.667 ns    pass    pass    12 of 12    179 s
7.273 ns    pass    pass    12 of 12    184 s
6.25 ns     pass    pass    12 of 12    179 s
6.5 ns      pass    pass    12 of 12    203 s
7.0 ns      pass    pass    12 of 12    204 s
==========  ======  ======  ==========  ================================

The disable run alone was also run from the bench binary that sign-off built, with
``+period_ns`` at 42 more periods (6.655 to 6.679 ns and 7.265 to 7.281 ns in 1 ps steps), to
move the phase of the two clocks. All passed. The aimed requests came 0.102 to 3.45 ns from a
``pclk`` edge, so the clearance rule chose a later start in some of them. That sweep was a
scratch run and is not a project target.

CI runs sign-off's function checks (lock, design, bench, coverage and mutants) at both grades,
``make ci-function`` with ``signoff/stw.toml`` and ``make ci-function-150`` with
``signoff/stw150.toml``. In a clean clone with an empty ``HOME``, ``bash .ci/run`` passed all six
steps at commits b980ff1 (20 min) and c679efa (23 min). Both grades gave bench 16 of 16,
coverage 3 of 3 and mutants 29 of 30 (all) and 18 of 20 (control).

Seen failing
------------

``make check-bench-periods-fails`` holds two bad inputs. Release 1.3's bench, taken from commit
659f2d0 by ``git archive``, fails at 6.667 ns in run ``test=disable`` alone (11 of 12 runs
pass). The committed bench with a clearance of 3.4 ns, which no request can keep within a
6.667 ns period, fails in the same run with "no write lands on it clear of pclk edges" and "the
write lands in line cycle ...", the two new checks.

A bad design, ``tests/faults/idle_in_line.patch`` (the engine reports idle as soon as
``enable`` is clear, while a line is still in flight), was applied to a copy of the committed
tree and run by ``scripts/bench_periods.py`` at 6.667 and 7.5 ns. At both periods it failed runs
``test=disable`` and ``test=seams_offset`` (10 of 12 pass), the disable run with the statuses
check that release 1.3's bench failed wrongly at 6.667 ns, now on a design that deserves it::

   ERROR at 105481.3 ns, cycle 15821: disable at line cycle 1: statuses 0x00 0x00 0x00, expected 0x01
   ERROR at 117321.3 ns, cycle 17597: disable at line cycle 1: table writes before and after out_eol answered 0x01 and 0x01

The patch is a planted fault of both sign-off configurations from now on (``[[fault]]``), so
the whole sign-off runs it at each grade. Sign-off's faults check alone, on the head at commit
c679efa, caught all seven planted faults at both grades (``signoff run CONFIG --only faults -j 4``,
7 of 7 in 606 s with ``signoff/stw.toml`` and 714 s with ``signoff/stw150.toml``), this one in
run ``test=seams_offset``::

   caught by bench:run/test=seams_offset: BENCH FAIL seams_offset: 2985 mismatches (0 from the ring host), first: write of 0x0000000000000000 to 0x000b: status 0x0...

What was not run
----------------

Gate-level simulation and the sign-off of a layout at 6.667 ns with this bench were not run
here. The mutant draws on this bench are in their own record.
