Mutants of release 1.2
======================

The RTL of release 1.2 holds the dark-level offset of release 1.1, and the release 1.1 draw of
the mutant check placed no mutant in it. We drew the mutant check four more times on this RTL,
with seeds 1 to 4, each with::

   signoff run signoff/stw.toml --only mutants --seed N -j 4 --out build/signoff/mutants_seedN

The testbench is locked, so every new test is case data from the reference model. Each
survivor was read from its place in the RTL and either got a better case or a row in the
review table (Arjuno-STW design review, Release 1.2 mutant survivors) with the reason why no
port or register of the interface note can show it.

Draws
-----

A draw took 467 to 534 s. Seeds 1 and 2 failed the bar over all modules::

   FAIL  mutants      1 of 2 items passed, 506 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

====  ===================  ==================  =======  =========
seed  all modules          control logic       verdict  survivors
====  ===================  ==================  =======  =========
1     25 of 30             18 of 20            FAIL     7
2     25 of 30             18 of 20            FAIL     7
3     26 of 30             16 of 20            PASS     8
4     27 of 30             16 of 20            PASS     7
====  ===================  ==================  =======  =========

Caught counts include mutants whose run hung. Seed 1 proved one control mutant equivalent, and
seed 3 set two aside by rule (a clock gate's test pin and a BIST phase bit); each was redrawn.

Offset logic
------------

Two mutants landed in the offset logic, both in the register decode, and both were caught.
None landed in the subtraction and clamp of the sensor channels or in the offset wiring.

====  ======  ======================================================  ==================
seed  number  change                                                  verdict
====  ======  ======================================================  ==================
1     25      bit 2 of ``ADDRESS_OFFSET`` inverted in ``hit_offset``  caught, ``resets``
2     94      ``hit_offset`` inverted in the ``OFFSET`` load enable   caught, ``normal``
====  ======  ======================================================  ==================

Survivors
---------

Control-logic mutants are marked (c). M rows are in the review table, and the release 1.1 rows
are that draw's survivors, judged from their description.

=======  ========================  =======================================================  ==================
draw     place                     change                                                   outcome
=======  ========================  =======================================================  ==================
1/7      window 1                  ``high_delay`` never reset                               M6
1/11     pclk reset synchronizer   ``test_mode`` stuck at 1                                 M9
1/12     sensor 3 store, macro 0   ``~bist_write`` at ``A_BIST_REN`` stuck at 1             M2
1/13     phase table 1             ``bist_mismatch`` stuck at 0                             M1
1/22     register decode           address bit 7 stuck at 0 in the ``PHASE1`` page compare  caught, ``normal``
1/102 c  pclk reset synchronizer   ``reset_n_in`` stuck at 1 in the bypass                  open
1/108 c  sensor 1                  ``~bist_busy`` stuck at 1 in ``take``                    caught, ``bist``
2/6      window 0                  ``lane_one`` stuck at 1                                  M4
2/14     lane 0 tap select         bit 2 of ``offset`` stuck at 0                           M7
2/15     ring reset synchronizer   ``reset_n_in`` stuck at 1 in the bypass                  open
2/17     phase table 0             ``~write`` at ``A_REN`` stuck at 1                       M2
2/27     sensor 2, buffer 1        period bit 0 inverted in the expiry compare              caught, ``skew``
2/99 c   sensor 2                  ``storing`` stuck at 1 after start of line               caught, ``rows``
2/107 c  ring node                 ``!in_valid`` stuck at 1 in ``channel_free``             M10
3/8      window 0                  ``read_address`` never reset                             M6
3/13     blend                     ``out_valid`` never reset                                open
3/14     acknowledge synchronizer  ``data_out`` never reset                                 M6
3/19     phase table 0             ``~write`` at ``A_REN`` stuck at 1                       M2
3/90 c   sensor 0                  slot 3 term of ``write_now`` stuck at 1                  M8
3/95 c   row aligner               ``decided_current`` never reset                          M6
3/97 c   ring node                 ``!acknowledge`` stuck at 1 in ``words_done``            M11
3/100 c  window 1                  ``read_enable`` never reset                              M6
4/14     request synchronizer      ``data_out`` never reset                                 M6
4/27     sensor 2 store            ``bist_mismatch`` bit 1 stuck at 0                       M1
4/28     sensor 0, buffer 1        expiry term of ``stale`` stuck at 0                      caught, ``rows``
4/91 c   sensor 3 store            ``~bist_write`` stuck at 1 in ``bist_read``              M3
4/98 c   sensor 3 store            ``read_enable`` stuck at 1 in a read hit                 M4
4/99 c   memory BIST               ``phase == RUN`` stuck at 1 in ``running``               M5
4/107 c  sensor 2 store            ``read_enable`` stuck at 1 in a read hit                 M4
1.1      line-store wrapper        ``~bist_write`` stuck at 1                               M2
1.1      line store                read hit stuck at 1                                      M4
1.1      memory BIST               ``running`` stuck at 1                                   M5
=======  ========================  =======================================================  ==================

New cases
---------

Five survivors were caught by new case data, each checked first with the draw's own bench
binary and the mutant switched on, and then by drawing the seed again.

- ``normal`` reads every unmapped word one address bit away from the phase-table pages and the
  map page, each answered with status ``0x03``. Address ``0x0280`` now fails with status
  ``0x00`` under 1/22.
- ``bist`` staggers sensor 1 alone in the lines after BIST. Its first line would take sensor
  1's row of a period that started while BIST ran, so 1/108 starts a line that must not come.
  Sensors 0 and 2 were staggered before, and a line needed both of their BIST-time rows, so a
  fault in one channel could not show.
- ``rows`` gains a segment in which each sensor drops a row for overrun just after a short row,
  whose line follows. Under 2/99 the dropped row overwrites the short row and its count.
- ``rows`` gains a segment in which each sensor stops for four periods, so that all three of
  its buffers are looked up under their period modulo 4 after that period was retired. 4/28
  then starts a line from a row four periods old.
- ``skew`` gains a segment in which sensor 3 starts 16 cycles late and the next window opens
  before its row ends. Each line is then decided after that window opened, with the staggered
  rows of sensors 0 to 2 three periods old, over both period parities and all three buffers.
  Under 2/27 the row expires a period early and its line is lost.

``make check-cases`` passes on all eight cases. It failed before, because the folded generator
wrote another header line than six of the committed cases carried. The bench passes with the new
cases (``--only bench -j 4 --out build/signoff/bench_cases``, 16 of 16 items, 152 s), with its
figures unchanged: line 2,080, output 2,048 and latency 2,064 cycles. The twelve runs took
about 13 s together on one core (the seed 1 draw's bench binary with no mutant). ``rows`` now
has 46 lines and ``skew`` 37, against the testbench's limit of 48 lines per case.

After
-----

We drew the same seeds again with the new cases, with the same command and ``--out
build/signoff/mutants_seedN_after``. Each draw took 425 to 479 s, and seed 1 now reads::

   PASS  mutants      2 of 2 items passed, 445 s

====  ===================  ===================  ==================  ==================
seed  all, before          all, after           control, before     control, after
====  ===================  ===================  ==================  ==================
1     25 of 30             26 of 30             18 of 20            19 of 20
2     25 of 30             26 of 30             18 of 20            19 of 20
3     26 of 30             26 of 30             16 of 20            16 of 20
4     27 of 30             28 of 30             16 of 20            16 of 20
====  ===================  ===================  ==================  ==================

All four draws now pass the bars. Each draw kept its mutants, since they come from the RTL
alone, and every mutant caught before was caught again.

Trace of the untestable survivors
---------------------------------

Most rows of the review table follow from the RTL alone. Two needed a trace, which came from a
copy of the RTL with counters added, built with the locked testbench and run on the twelve runs
outside the repository:

- Sensor 0's window would follow lane 1 under 2/6 in up to 1,090 cycles a run, and in no run
  did a lane use sensor 0 again before the next line start. The closest such read came 30
  cycles before a line start, whose four prefill reads replace the whole window.
- Lane 0's window offset took a value from 4 to 7 in two cycles of ``slopes``, at the time of
  its slope 3.0 line, in which lane 0's offset lies outside the window in 508 cycles and
  ``FLAGS.underrun`` is set either way. It did so in 3 cycles of ``resets`` as well, whose
  random mappings give unchecked lines, and in no other run. Lane 1, which steers no refill
  while it shares a window with lane 0, took such offsets in up to 5,313 cycles a run.

Open
----

These survivors need a testbench change, which is not possible while the testbench is locked:

- 1/102 and 2/15: the reset bypass of either synchronizer acts only with ``test_mode`` high,
  and the testbench holds ``test_mode`` at 0. A run that pulses each reset in test mode would
  catch them.
- 3/13: ``out_valid`` without its reset stays high until the first ``pclk`` edge after
  ``prst_n`` falls, while the other outputs fall at once. The monitor does not judge the first
  two cycles of ``prst_n``, and the interface note does not say whether the outputs fall with
  ``prst_n`` or at the next ``pclk`` edge, so the note needs a rule first.
- The ``bist`` run sends rows through one BIST, so only one sensor's channel can be checked
  for rows stored while BIST is busy. The same fault in sensors 0, 2 and 3 needs a run with a
  BIST for each, and the offset run's BIST has no rows.

Not run
-------

- Sign-off's coverage and ``gatesim`` checks were not run with the new cases.
