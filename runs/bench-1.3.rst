Testbench growth of release 1.3
===============================

Release 1.2 left three open items that needed the testbench itself to change: nothing exercised
the test-mode bypass of the reset synchronizers, the monitor did not judge the outputs in the
first two cycles of ``prst_n``, and rows stored while BIST is busy were checked in sensor 1's
channel alone. The RTL is unchanged. We added a check to the monitor, two run steps and one
case, and gave the Arjuno-STW interface note the rules they follow (Resets, and Resets, Test
mode).

Sign-off allows twelve runs, and a first list with ``bypass`` and ``bist_channels`` as entries
of their own failed its design check (``bench/runs: 14 runs (at most 12)``). Both now follow an
existing run after ``reset_both``, as ``offset`` follows ``seams``: ``bist_channels`` runs
``bist`` and then the new steps, and ``resets_bypass`` runs ``resets`` and then ``bypass``. The
steps of ``bist`` and ``resets`` are unchanged and come first, so every run and check of release
1.2 is kept as it was. The names ``bist``, ``resets`` and ``bypass`` still run alone.

What was added
--------------

- The interface note now gives the release cycle of each domain in both modes. The pclk domain
  samples the sensor inputs from the third ``pclk`` edge after ``prst_n`` rises, or from the
  first in test mode. The ring node samples ``ring_in_valid`` from the first ``rclk`` edge after
  ``rrst_n`` rises in test mode, so a packet whose first byte comes on the second edge is
  handled. The note also states that the outputs behind a reset port are at their reset values
  from its fall, without a clock edge, and stay there while it is low.
- The monitor judges the pixel outputs from 1 ns after every fall of ``prst_n`` and the ring
  outputs from 1 ns after every fall of ``rrst_n``, then at every falling clock edge until the
  port rises, in every run. A pulse reports its first mismatch at the fall and its first one
  after it.
- ``bypass`` takes the same steps in functional use and then with ``test_mode`` high. ``prst_n``
  falls in a beat of the first line, with the sensors in mid-row, and stays low through a read
  and a write (both answered ``0x02``) and a passing packet. It rises one ``pclk`` edge before
  the release probe, a row on each sensor whose start of line falls on edges 1 to 4. ``FLAGS``
  then shows which starts of line were sampled: ``0x33C00`` in functional use (sensors 0 and 1
  ignored, so long and missing), ``0x00F00`` in test mode. The reset state is read back, and
  two ``rrst_n`` pulses per mode put a read's first byte on the edges either side of the ring
  node's release. In test mode the normal case's four lines then run, with ``rrst_n`` falling
  in a read response (4 of 11 bytes leave) and again under a passing packet that straddles the
  release. The run checks the cut response, that nothing passes, and that lines and registers
  of the pclk domain go on.
- The steps after ``bist`` in ``bist_channels`` do for sensors 0, 2 and 3 what ``bist`` does
  for sensor 1: rows across a BIST start, then both tables written again and that sensor alone
  staggered, so a row of the last period that started while BIST ran would complete the first
  line. Their case comes from the model (``case_bist_channels`` in ``model/generate.py``), with
  one line per sensor.

A first version of ``bypass`` failed on the clean RTL. After the test-mode probe, all four probe
rows are valid, and the case's first rows paired with them into a line one period early. That is
what the note allows, so the run now pulses ``prst_n`` once more, without traffic, before the
case's lines.

Changes against release 1.2
---------------------------

``git diff --stat bae79ac`` on the testbench, its case and the model (commits d03efbe, 9a3a406
and 26aba68). The other change under ``tests/cases`` since then, ``eco_hold_miss.sdc``, is not
part of the testbench::

    design.json                            |     4 +-
    model/generate.py                      |    30 +-
    tb/stw_control_runs.svh                |   149 +
    tb/stw_tb.sv                           |   119 +-
    tests/cases/bist_channels/accesses.hex |     7 +
    tests/cases/bist_channels/beats.hex    |  5857 ++++
    tests/cases/bist_channels/checks.hex   |     7 +
    tests/cases/bist_channels/config.hex   |   407 +
    tests/cases/bist_channels/counts.hex   |     8 +
    tests/cases/bist_channels/events.hex   |    49 +
    tests/cases/bist_channels/lines.hex    |     4 +
    tests/cases/bist_channels/pixels.hex   | 49153 +++++++++++++++++++++++++++++++
    12 files changed, 55787 insertions(+), 7 deletions(-)

One line per hunk of ``git diff -U0``, by its line in release 1.2:

- ``design.json`` at 47: ``+test=bist`` becomes ``+test=bist_channels``.
- ``design.json`` at 52: ``+test=resets`` becomes ``+test=resets_bypass``.
- ``model/generate.py`` at 627: ``case_bist_channels``. At 728: the case in ``CASES``.
- ``tb/stw_control_runs.svh`` at 1082: section TEST MODE, with the probe's expected ``FLAGS``,
  ``bypass_prst``, ``ring_release_case``, ``bypass_rrst`` and ``run_bypass``.
- ``tb/stw_tb.sv`` at 17 and 25: the task API names ``test_mode``, the probe and the reset check.
- ``tb/stw_tb.sv`` at 123: the probe's ``probe_valid`` and ``probe_sol``.
- ``tb/stw_tb.sv`` at 125: both are ORed into ``sensor_valid`` and ``sensor_sol``, the only
  changed lines of release 1.2. They are zero unless a probe runs, so the driver's values pass
  unchanged.
- ``tb/stw_tb.sv`` at 481: the probe's driver.
- ``tb/stw_tb.sv`` at 655: section RESET OUTPUTS, the monitor's check from each fall.
- ``tb/stw_tb.sv`` at 946: ``run_bist_channels``.
- ``tb/stw_tb.sv`` at 1025: ``bist_channels`` in the dispatch, as ``bist``, ``reset_both`` and
  ``run_bist_channels``.
- ``tb/stw_tb.sv`` at 1036: ``bypass`` alone, and ``resets_bypass`` as ``resets``,
  ``reset_both`` and ``bypass``.

``make check-cases`` passes on all nine cases.

Mutant draws
------------

We drew the mutant check again with seeds 1 to 3 on the committed testbench (26aba68), one after
the other, each with::

   signoff run signoff/stw.toml --only mutants --seed N -j 4 --out build/signoff/tb13_mutants_seedN

The RTL is that of release 1.2, so each draw kept its mutants. "Before" is the release 1.2
record's draw after its new cases (Runs, Mutants of release 1.2).

====  ==========  ==========  ==============  ==============  ======  ===========
seed  all before  all after   control before  control after   time    caught now
====  ==========  ==========  ==============  ==============  ======  ===========
1     26 of 30    27 of 30    19 of 20        20 of 20        327 s   1/11, 1/102
2     26 of 30    27 of 30    19 of 20        19 of 20        376 s   2/15
3     26 of 30    27 of 30    16 of 20        17 of 20        488 s   3/13
====  ==========  ==========  ==============  ==============  ======  ===========

All three draws pass the bars::

   PASS  mutants      2 of 2 items passed, 327 s

Every mutant caught before is caught again, since the survivors of each draw are a subset of
those before. As in release 1.2, seed 1 proved one control mutant equivalent (1/105), and seed 3
set two aside by rule (3/7 and 3/23). Each was redrawn. Seed 3 also set 3/95
(``decided_current`` never reset, row M6) aside by the same rule this time, and its redraw 3/110
was caught, which gives the seventeenth control catch. The caught counts include 2/7, 2/10 and
2/21, whose runs of ``normal`` hung. Draws with the two new parts as runs of their own, before
the list was cut to twelve, caught the same new mutants and left the same survivors, apart from
3/95, which survived there. The new catches, with the run and first message of each::

   1/11   test=resets_bypass  prst_n in functional mode: read of 0x0002 gave 0x0000000000000f00,
                              expected 0x0000000000033c00
   1/102  test=resets_bypass  pixel outputs not zero 1 ns after prst_n fell: valid 1 sol 0 eol 0
                              pixel 0x171170
   2/15   test=resets_bypass  ring_out not idle 1 ns after rrst_n fell
   3/13   test=resets_bypass  pixel outputs not zero 1 ns after prst_n fell: valid 1 sol 0 eol 0
                              pixel 0x000000

3/13 is caught in the ``resets`` part, whose random reset falls in a beat, and the ``bypass``
part fails on it too (below). 1/11 (row M9 of the review) is ``test_mode`` stuck at 1 in the pclk
synchronizer. The note now fixes the pclk release cycle, and the release probe sees the starts
of line of sensors 0 and 1 taken. The review's new T rows name the item or mutant that each
check answers (Arjuno-STW design review, Release 1.3 testbench additions). The survivors left
are those of rows M1 to M8, M10 and M11.

Bad designs
-----------

Each new check was seen failing on a hand-made copy of the RTL in ``build/tb13``, built with the
committed testbench and run on the twelve runs of ``design.json`` (``+verilator+seed+1``). The
table lists every run that failed.

============================  ============================================================  =============================
copy                          change                                                        runs that fail
============================  ============================================================  =============================
bypass inverted               ``test_mode ? stages[1] : reset_n_in`` in both synchronizers  ``resets_bypass``, ``rreset``
pclk bypass stuck (1/102)     ``test_mode ? 1'b1 : stages[1]`` in ``u_prst_sync``           ``resets_bypass``
ring bypass stuck (2/15)      the same in ``u_rrst_sync``                                   ``resets_bypass``
pclk test mode stuck (1/11)   ``reset_n_in`` always in ``u_prst_sync``                      ``resets_bypass``
``out_valid`` unreset (3/13)  ``out_valid`` in a register without the reset                 ``resets_bypass``
ring output unreset           ``ring_out`` and ``ring_out_valid`` without the reset         ``resets_bypass``, ``rreset``
BIST take, sensor 0           ``bist_busy`` tied to 0 at ``u_sensor0``                      ``bist_channels``
BIST take, sensor 2           the same at ``u_sensor2``                                     ``bist_channels``
BIST take, sensor 3           the same at ``u_sensor3``                                     ``bist_channels``
============================  ============================================================  =============================

In the ``resets_bypass`` run, ``out_valid`` unreset fails in both parts, and the other reset
copies in the ``bypass`` part only.

Lines from the logs, by check:

- Release probe, functional use (bypass inverted, 1/11)::

     prst_n in functional mode: read of 0x0002 gave 0x0000000000000f00, expected 0x0000000000033c00

- Release probe in test mode, and a ring packet on edge 2 in test mode (bypass inverted)::

     prst_n in test mode: read of 0x0002 gave 0x0000000000033c00, expected 0x0000000000000f00
     ring host: no response within 200 rclk cycles
     rrst_n in test mode, first byte on edge 2: read of 0x0003 gave status 0xff

- A ring packet on edge 2 in functional use (bypass inverted, and the same in ``rreset``)::

     ring host: unexpected packet on ring_out, first byte 0x00
     ring host: packet on ring_out where none is owed

- Pixel outputs from the fall of ``prst_n`` (``out_valid`` unreset, and 1/102)::

     pixel outputs not zero 1 ns after prst_n fell: valid 1 sol 0 eol 0 pixel 0x000000
     pixel outputs not zero while prst_n is low: valid 1 sol 0 eol 0 pixel 0x171170

- Ring outputs from the fall of ``rrst_n`` (ring output unreset, and 2/15)::

     ring outputs not idle 1 ns after rrst_n fell: ring_out_valid 1 ring_out 0x53
     ring outputs not idle while rrst_n is low: ring_out_valid 1 ring_out 0x52

- Requests while ``prst_n`` is low in test mode, and the reset state after it (1/102). The
  monitor's messages fill the bench's 40 printed lines first, so these come from a copy of the
  testbench in ``build/tb13`` that prints every message::

     prst_n in test mode: status 0x00, expected 0x02
     prst_n in test mode: write of 0x0000000000000003 to 0x0003 gave status 0x01, expected 0x02
     prst_n in test mode: read of 0x0001 gave 0x000000000000000e, expected 0x0000000000000001

- ``rrst_n`` in a response and under a passing packet in test mode (2/15)::

     rrst_n in test mode in a response: 0 packets, '{}, expected one cut response
     ring host: pass-through packet changed: sent '{'h52, 'h53, 'h32, 'h75, 'h20, 'h47}, seen ...

- The bypass steps' own precondition and count, after the earlier failures of the inverted
  bypass::

     prst_n in test mode: out_valid 0 as prst_n falls, the run needs a beat
     prst_n in test mode: 0 lines cut by the reset

- Rows stored while BIST is busy, sensors 0, 2 and 3::

     line 0 began at cycle 78655, before its last row ended at 80717
     line 1 began at cycle 103317, before its last row ended at 105379
     line 2 began at cycle 127978, before its last row ended at 130040

Simulation time
---------------

The twelve runs of release 1.2 simulated 6.08 ms together. The new steps add 0.36 ms
(``bypass``) and 0.56 ms (``bist_channels``, three BISTs of 10,880 cycles), 15 % more, for
7.00 ms. Built once and run one after the other on one core, the twelve old runs took 8.6 s and
the two new parts 1.3 s. Sign-off's bench check, run alone with ``--only bench -j 4``, took
108 s before (``build/signoff/tb13_before``) and 141 s after (``build/signoff/tb13_after``),
mostly in the build and on a shared machine. Its twelve runs took 6.8 s together, well inside
sign-off's 40 s.

Not run
-------

- Sign-off's ``gatesim`` check was not run here. It ran the new steps on the synthesis and final
  netlists in the release 1.3 run (Runs, Release 1.3 runs).
- Seed 4 was not drawn again. Its release 1.2 survivors include none of the three open items.
- The other survivors of release 1.2's review table (M1 to M8, M10, M11) were not looked at
  again. Row M9 now points to row T3.
- A request sent in the first ``pclk`` cycle after ``prst_n`` rises may still get either
  outcome in both modes, and no run times the ring node's view of the pclk release.

Sign-off's ``lock``, ``design``, ``bench`` and ``coverage`` checks pass on the committed
testbench (``--only lock,design,bench,coverage -j 4 --out build/signoff/tb13``).
