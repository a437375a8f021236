Mutant draws of release 2.0
===========================

The RTL of release 2.0 differs from that of release 1.3 in the sensor channel alone (commit
ea1bf79). Each pixel is now registered at the port (``pixel_port``), and the dark-level offset
subtraction and clamp sit behind that register, in the packer's cycle. The testbench, its cases
and the model are those of the draws at both speed grades (Runs, Mutants at both speed grades),
and ``git diff --stat e0badac`` on ``tb/``, ``model/`` and ``design.json`` is empty. The draws
ran on commit 9b21195, and the RTL and testbench hashes in every ``report.json`` match that
commit. ``make grade-design GRADE=150`` had nothing to do, so ``build/grades/design150.json``
was up to date with ``design.json``.

We drew the mutant check at the 150 MHz grade with seeds 1 to 4, two at a time with three jobs
each, while other work shared the machine::

   signoff run signoff/stw150.toml --only mutants --seed 1 -j 3 --out build/signoff/m20_seed1
   signoff run signoff/stw150.toml --only mutants --seed 2 -j 3 --out build/signoff/m20_seed2
   signoff run signoff/stw150.toml --only mutants --seed 3 -j 3 --out build/signoff/m20_seed3
   signoff run signoff/stw150.toml --only mutants --seed 4 -j 3 --out build/signoff/m20_seed4

Draws
-----

Every draw passes both bars::

   PASS  mutants      2 of 2 items passed, 524 s

=====  ===========  ==========  ==============  ======  =========
seed   grade        all         control logic   time    survivors
=====  ===========  ==========  ==============  ======  =========
1      150 MHz      27 of 30    20 of 20        432 s   3
2      150 MHz      27 of 30    19 of 20        463 s   4
3      150 MHz      27 of 30    16 of 20        524 s   7
4      150 MHz      28 of 30    16 of 20        520 s   6
=====  ===========  ==========  ==============  ======  =========

Seed 1 again proved control mutant 1/105 (``!ring_in_valid`` stuck at 1 in ``armed``)
equivalent, and seed 3 set 3/7 and 3/23 aside by rule. Each was redrawn. No run hung.

Each draw placed the same mutants as the earlier draw of its seed, seeds 1 to 3 at 150 MHz and
seed 4 at 133 MHz, which is the only earlier draw of seed 4 on this testbench. Only the line
numbers in ``rtl/stw_sensor_in.sv`` past the port registers moved, by six. We compared the
``mutants.csv`` of each pair:

=====  ==================  ==================  ==================  ==================
seed   all, before         all, now            control, before     control, now
=====  ==================  ==================  ==================  ==================
1      27 of 30            27 of 30            20 of 20            20 of 20
2      27 of 30            27 of 30            19 of 20            19 of 20
3      27 of 30            27 of 30            17 of 20            16 of 20
4      28 of 30            28 of 30            16 of 20            16 of 20
=====  ==================  ==================  ==================  ==================

Every mutant caught before is caught again, and every survivor before survives again. The one
change is 3/95 (``decided_current`` of the row aligner never reset). The earlier draw at 150 MHz
set it aside by rule and caught its redraw 3/110, while this draw kept it, and it survived, as
in the draw of seed 3 on the release 1.2 RTL. The check's note gives no reason for the
difference, and we did not look further. The run that the check names for a catch differs for
4, 11 and 1 mutants of seeds 1, 2 and 3, and for 16 of seed 4 against its 133 MHz draw.

New logic
---------

No mutant of the four draws lies in the port registers, ``pixel_port`` among them, or in the
subtraction and clamp behind them (lines 40 to 68 of ``rtl/stw_sensor_in.sv``). The first mutant in the sensor
channel is at line 80 (``continuing``). So these draws do not test the new logic at all, and it
rests on the bench and the planted faults of the subtraction.

Survivors
---------

All 20 survivors are rows of the review table (Arjuno-STW design review, Release 1.2 mutant
survivors), with the reasons given there and in the earlier record. 3/95 is the only survivor
that the draws at both speed grades did not have, and row M6 names it. It is cleared when the
first skew window opens, which takes a start of line and so comes before any row can complete.
The one survivor in the sensor channel, 3/90, is in the packer's write enable, not in the new
logic. Control-logic mutants are marked (c).

=======  ========================  =============================================  ====
draw     place                     change                                         row
=======  ========================  =============================================  ====
1/7      window 1                  ``high_delay`` never reset                     M6
1/12     sensor 3 store, macro 0   ``~bist_write`` at ``A_BIST_REN`` stuck at 1   M2
1/13     phase table 1             ``bist_mismatch`` stuck at 0                   M1
2/6      window 0                  ``lane_one`` stuck at 1                        M4
2/14     lane 0 tap select         bit 2 of ``offset`` stuck at 0                 M7
2/17     phase table 0             ``~write`` at ``A_REN`` stuck at 1             M2
2/107 c  ring node                 ``!in_valid`` stuck at 1 in ``channel_free``   M10
3/8      window 0                  ``read_address`` never reset                   M6
3/14     acknowledge synchronizer  ``data_out`` never reset                       M6
3/19     phase table 0             ``~write`` at ``A_REN`` stuck at 1             M2
3/90 c   sensor 0                  slot 3 term of ``write_now`` stuck at 1        M8
3/95 c   row aligner               ``decided_current`` never reset                M6
3/97 c   ring node                 ``!acknowledge`` stuck at 1 in ``words_done``  M11
3/100 c  window 1                  ``read_enable`` never reset                    M6
4/14     request synchronizer      ``data_out`` never reset                       M6
4/27     sensor 2 store            ``bist_mismatch`` bit 1 stuck at 0             M1
4/91 c   sensor 3 store            ``~bist_write`` stuck at 1 in ``bist_read``    M3
4/98 c   sensor 3 store, macro 1   ``read_enable`` stuck at 1 in the read hit     M4
4/99 c   memory BIST               ``phase == RUN`` stuck at 1 in ``running``     M5
4/107 c  sensor 2 store, macro 0   ``read_enable`` stuck at 1 in the read hit     M4
=======  ========================  =============================================  ====

No survivor falls outside rows M1 to M11, so no case or test was added.

Not run
-------

- Seeds 1 to 4 were not drawn at 133 MHz on this RTL.
- Sign-off's lock, design, bench, coverage, ``gatesim`` and faults checks were not run with
  these draws, and ``make bench-periods`` was not run.
- We did not find out why the check set 3/95 aside in the earlier draw and not in this one.
