Mutants at both speed grades
============================

The RTL is that of release 1.3, and the testbench is the one that runs at any ``pclk`` period
(commit e0badac, Runs, Testbench at any pclk period). The 150 MHz grade differs from the
133 MHz one in the ``pclk`` period alone, 6.667 ns against 7.5 ns, and its design file
``build/grades/design150.json`` was up to date with ``design.json`` before the draws (``make
grade-design GRADE=150`` had nothing to do). Seed 4 had not been drawn on release 1.3's
testbench, and seeds 1 to 3 had not been drawn at 6.667 ns.

We drew the mutant check four times, two at a time, each with its own folder::

   signoff run signoff/stw.toml --only mutants --seed 4 -j 4 --out build/signoff/m133_seed4
   signoff run signoff/stw150.toml --only mutants --seed 1 -j 4 --out build/signoff/m150_seed1
   signoff run signoff/stw150.toml --only mutants --seed 2 -j 4 --out build/signoff/m150_seed2
   signoff run signoff/stw150.toml --only mutants --seed 3 -j 4 --out build/signoff/m150_seed3

Draws
-----

Every draw passes both bars::

   PASS  mutants      2 of 2 items passed, 556 s

=====  ===========  ==========  ==============  ======  =========
seed   grade        all         control logic   time    survivors
=====  ===========  ==========  ==============  ======  =========
4      133 MHz      28 of 30    16 of 20        556 s   6
1      150 MHz      27 of 30    20 of 20        457 s   3
2      150 MHz      27 of 30    19 of 20        436 s   4
3      150 MHz      27 of 30    17 of 20        506 s   6
=====  ===========  ==========  ==============  ======  =========

Seed 1 proved control mutant 1/105 (``!ring_in_valid`` stuck at 1 in ``armed``) equivalent, and
seed 3 set 3/7, 3/23 and 3/95 aside by rule. Each was redrawn, as in earlier draws of these
seeds. No run hung.

Each draw kept the mutants of the earlier draw of its seed, since they come from the RTL alone.
We compared ``mutants.csv`` of each draw with that of seed 4 after its new cases (Runs, Mutants
of release 1.2) and of seeds 1 to 3 on release 1.3's testbench (Runs, Testbench growth of
release 1.3). The same mutants survive, and the same are caught. Only the run that the check
names for a catch differs, for 4, 11 and 11 mutants of seeds 1, 2 and 3, and 2/7, 2/10 and 2/21,
whose ``normal`` run hung before, now fail ``ring`` first. So at 6.667 ns the testbench catches
every mutant of these seeds that release 1.3's testbench caught at 7.5 ns, and no other.

Survivors
---------

All 19 survivors are known, and each is a row of the review table (Arjuno-STW design review,
Release 1.2 mutant survivors), whose reasons we read again against the RTL. No port or register
of the interface note shows any of them, so none gets a new test. The last column names the
logic that masks the change. Control-logic mutants are marked (c).

Seed 4 at 133 MHz:

=======  ========================  =============================================  ====  ================================================
draw     place                     change                                         row   masked by
=======  ========================  =============================================  ====  ================================================
4/14     request synchronizer      ``data_out`` never reset                       M6    its first stage is reset, so it loads 0 at the
                                                                                        first ``pclk`` edge of a reset, and the register
                                                                                        file behind it is in reset as well
4/27     sensor 2 store            ``bist_mismatch`` bit 1 stuck at 0             M1    no macro model reads back a wrong word
4/91 c   sensor 3 store            ``~bist_write`` stuck at 1 in ``bist_read``    M3    a BIST write leaves ``A_DOUT`` at the word that
                                                                                        the capture register already holds
4/98 c   sensor 3 store, macro 1   ``read_enable`` stuck at 1 in the read hit     M4    the read data register takes each word from its
                                                                                        capture register before an extra read can
                                                                                        replace it
4/99 c   memory BIST               ``phase == RUN`` stuck at 1 in ``running``     M5    element 0 writes 0 everywhere next, and the
                                                                                        macro model has no rule for the ``SETTLE`` write
4/107 c  sensor 2 store, macro 0   ``read_enable`` stuck at 1 in the read hit     M4    as 4/98
=======  ========================  =============================================  ====  ================================================

Seed 1 at 150 MHz:

=======  ========================  =============================================  ====  ================================================
draw     place                     change                                         row   masked by
=======  ========================  =============================================  ====  ================================================
1/7      window 1                  ``high_delay`` never reset                     M6    it shifts in ``replicate_high``, which is reset,
                                                                                        and is read only when ``landing`` (reset) lets a
                                                                                        word into the slots
1/12     sensor 3 store, macro 0   ``~bist_write`` at ``A_BIST_REN`` stuck at 1   M2    the capture register loads only after a read,
                                                                                        which replaces the written-through word
1/13     phase table 1             ``bist_mismatch`` stuck at 0                   M1    as 4/27
=======  ========================  =============================================  ====  ================================================

Seed 2 at 150 MHz:

=======  ========================  =============================================  ====  ================================================
draw     place                     change                                         row   masked by
=======  ========================  =============================================  ====  ================================================
2/6      window 0                  ``lane_one`` stuck at 1                        M4    after lane 0 leaves sensor 0, no lane reads the
                                                                                        window again before the next line's prefill
2/14     lane 0 tap select         bit 2 of ``offset`` stuck at 0                 M7    lane 0 steers its window's refills, so its
                                                                                        offset stays within 0 to 3 below a slope of 2
2/17     phase table 0             ``~write`` at ``A_REN`` stuck at 1             M2    ``read_strobe`` leaves out writes, so no capture
                                                                                        sees the written-through word
2/107 c  ring node                 ``!in_valid`` stuck at 1 in ``channel_free``   M10   only a one-byte packet sent while a response is
                                                                                        owed sees it, which the host rule forbids
=======  ========================  =============================================  ====  ================================================

Seed 3 at 150 MHz:

=======  ========================  =============================================  ====  ================================================
draw     place                     change                                         row   masked by
=======  ========================  =============================================  ====  ================================================
3/8      window 0                  ``read_address`` never reset                   M6    the store uses it only with ``read_enable``,
                                                                                        which is reset
3/14     acknowledge synchronizer  ``data_out`` never reset                       M6    as 4/14, with the ring node in reset, and
                                                                                        ``rrst_n`` low for at least three ``rclk`` edges
3/19     phase table 0             ``~write`` at ``A_REN`` stuck at 1             M2    as 2/17
3/90 c   sensor 0                  slot 3 term of ``write_now`` stuck at 1        M8    the extra writes go to the buffer being filled,
                                                                                        and the last write of each word is unchanged
3/97 c   ring node                 ``!acknowledge`` stuck at 1 in ``words_done``  M11   the status and read word are taken as the
                                                                                        acknowledge rises, and the note fixes no start
                                                                                        cycle for a response
3/100 c  window 1                  ``read_enable`` never reset                    M6    it loads ``issue``, 0 in reset, at the first
                                                                                        edge, and ``read_valid`` and ``landing`` drop
                                                                                        the read before that edge
=======  ========================  =============================================  ====  ================================================

Two reasons rest on the clock periods, and both hold at 6.667 ns. A lost reset is cleared by
the first clock edge of a reset, and the shortest reset of 160 ns holds at least 21 ``pclk``
edges at 7.5 ns, 23 at 6.667 ns and three ``rclk`` edges. Under 3/97 the acknowledge falls
about three ``pclk`` cycles and two ``rclk`` cycles after the request falls, which is sooner at
the faster grade, and long before the host can send the four bytes of the next word.

Testbench
---------

The testbench, its cases and the model are unchanged. ``git diff --stat e0badac`` on ``tb/``,
``tests/cases``, ``model/`` and ``design.json`` is empty, and the RTL is that of release 1.3. So
``make bench-periods`` was not run again.

Sign-off's lock, design, bench and coverage checks pass at both grades on this testbench::

   signoff run signoff/stw.toml --only lock,design,bench,coverage --out build/signoff/m133_bench -j 4
   signoff run signoff/stw150.toml --only lock,design,bench,coverage --out build/signoff/m150_bench -j 4

========  ======  ======  =============  ============  ==============  ============
grade     design  bench   runs           lines         branches        bench check
========  ======  ======  =============  ============  ==============  ============
133 MHz   pass    pass    12 of 12 pass  100 %         99.394 %        354 s
150 MHz   pass    pass    12 of 12 pass  100 %         99.394 %        336 s
========  ======  ======  =============  ============  ==============  ============

The two branches left are ``rtl/stw_mbist.sv`` line 113 and ``rtl/stw_regs.sv`` line 191, both
``else``. The bench figures are the same at both grades: line 2,080, output 2,048 and latency
2,064 cycles. The twelve runs took 6.9 s together at 7.5 ns and 8.5 s at 6.667 ns in sign-off's
bench check, which ran them side by side on a shared machine. Run one after the other on one
core from the bench binary that the 133 MHz check built, they took 8.8 s at 7.5 ns and 9.3 s
at 6.667 ns, all passing. Sign-off allows 40 s.

Not run
-------

- ``make bench-periods``, since the testbench did not change.
- Seeds 1 to 3 at 133 MHz were not drawn again on this testbench. Their draws on release 1.3's
  testbench are in the record of its growth.
- Seed 4 was not drawn at 150 MHz.
- Sign-off's ``gatesim`` check was not run.
