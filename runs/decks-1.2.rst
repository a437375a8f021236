Extra and density rules on release 1.2
======================================

Release 1.2 is a flat SG13G2 block of 34,862 placed cells and 14 SRAMs on a die of 2,132.16 x
1,421.28 um. Its sign-off configuration runs the kit's main DRC rules only. The extra rules are
left out, as the decks allow for a block of over 10,000 cells, and the density rules are not turned
on, so the release went out with neither (run record Release 1.2 runs, Not run). We ran both once
on the release layout.

Runs
----

Both runs read the release 1.2 clone at 0595ac8, whose build inputs are those of bae79ac, with
``build/flow`` the release run's layout. Sign-off read ``final.def`` with SHA-256
``2fd47453…e24a`` and ``final.gds`` with ``16657627…160d``, the digests in the release sign-off
report. We called the command of ``make drc-extra`` and of the new ``make drc-density`` directly,
with folders of our own. This way make could not rebuild a stage of the release layout, and
nothing under ``build/flow`` or ``build/signoff/stw`` was written::

   sed -e 's/^extra_rules = false$/extra_rules = true/' signoff/stw.toml > build/decks13/stw_extra.toml
   signoff run build/decks13/stw_extra.toml -D layout=build/flow --only drc -j 3 --out build/signoff/extra13

   sed -e '/^\[decks\]$/a density = true' signoff/stw.toml > build/decks13/stw_density.toml
   signoff run build/decks13/stw_density.toml -D layout=build/flow --only drc -j 3 --out build/signoff/density13

Each variant differs from ``signoff/stw.toml`` in its one ``[decks]`` line, and ``signoff
validate`` read both. The two runs went one after the other. At ``-j 3`` the extra run kept three
single-thread KLayout parts busy for most of its time, so a second run beside it would have gone
over three cores.

=============  ============  ==========  =======  =====================
run            drc check     wall clock  CPU      KLayout rules
=============  ============  ==========  =======  =====================
extra rules    PASS, 3333 s  55 min 36   254%     862 (590 main + 272)
density rules  FAIL, 1270 s  21 min 13   188%     590 main + density
=============  ============  ==========  =======  =====================

The release sign-off's drc check took 1,299 s with the main rules alone.

Extra rules
-----------

::

   PASS  drc          3 of 3 items passed, 3333 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL stw_extra (not signed off): 1 passed; not run: lock, design, ...

The items were ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0
cells differ) and ``deck`` (862 rules). Each of the six extra parts printed ``Number of DRC errors
for maximum rule set: 0``, and all nine marker databases (six extra parts, front end, back end and
wells) hold no item. The longest part, 179 of the extra rules, took 42 min, and the main rules'
three parts took 5 to 10 min each. No marker appeared, so there is no cause to trace and nothing
to fix in the flow.

Density rules
-------------

The main rules passed again with no marker. The density deck ran 37 rules on the GDS as streamed,
and 13 of them failed with 56 markers::

   FAIL  drc          3 of 16 items passed, 1270 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1066.08, 710.64) in stw
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1066.08, 710.64) in stw
           fail rule/M2Fil.h: 13 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at ...
           ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1066.08, 710.64) in stw
           and 1 more in report.json
   SIGNOFF FAIL stw_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The global rules compare each layer's area with the die's 3,030,396 um2. The figures are from the
deck's density table and the markers in ``density.lyrdb``.

=========  ======  ==========  =======  ========  =================
layer      rule    bar         block    result    short by (um2)
=========  ======  ==========  =======  ========  =================
Activ      AFil.g  35 to 55%   31.59%   fail      103,257
GatPoly    GFil.g  15% min     22.82%   pass
Metal1     M1.j    35 to 60%   26.99%   fail      242,701
Metal2     M2.j    35 to 60%   16.30%   fail      566,782
Metal3     M3.j    35 to 60%   21.99%   fail      394,372
Metal4     M4.j    35 to 60%   19.14%   fail      480,694
Metal5     M5.j    35 to 60%   13.13%   fail      662,793
TopMetal1  TM1.c   25 to 70%   13.17%   fail      358,554
TopMetal2  TM2.c   25 to 70%   12.95%   fail      365,151
=========  ======  ==========  =======  ========  =================

The local rules need 25% of each metal in every window of 800 x 800 um. The deck steps the windows
by 400 um and adds a column and a row flush with the east and north edges, 15 windows in all.

=========  =======  ===============  ==============  ===============
layer      rule     windows failing  lowest window   highest failing
=========  =======  ===============  ==============  ===============
Metal1     M1Fil.h  2 of 15          20.64%          24.74%
Metal2     M2Fil.h  13 of 15         9.93%           23.68%
Metal3     M3Fil.h  8 of 15          12.07%          22.73%
Metal4     M4Fil.h  10 of 15         10.11%          21.03%
Metal5     M5Fil.h  15 of 15         6.33%           22.68%
=========  =======  ===============  ==============  ===============

On every layer the lowest window is the north-east one, from (1332.16, 621.28) to (2132.16,
1421.28) um, which holds one 256 x 48 SRAM, part of a 64 x 64 SRAM and the logic rows between them.
By cell origin in ``final.def``, filler cells take 42.7% of its area and logic cells 19.6%. This
count was made for this note and is not a figure of the deck.

The other 24 rules passed. These are AFil.g1 to AFil.g3 (the Activ maximum and the local Activ
range), GFil.g, M1.k to M5.k, M1Fil.k to M5Fil.k, TM1.d, TM2.d, LBE.i and the seven Slt.i rules.
No maximum is broken.

Cause
-----

The block has no fill. The deck counts 0 polygons on Activ:filler, GatPoly:filler and on the
filler layer of every metal and top metal. The 94,819 filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``) draw Activ, GatPoly and the Metal1 rails. That takes GatPoly over its bar, but
Activ stays 3.4 points short. The wiring, the cells' own metal and the supply grid cover 13 to 27%
of each metal layer.

Every miss is a minimum that fill shapes settle (Activ, Metal1 to Metal5, TopMetal1 and TopMetal2),
and none needs metal to be removed. The chip's fill settles them once the block is placed in the
chip. The largest gaps are 21.9 points of the die on Metal5 and 18.7 points in the north-east window
on Metal5. The decks also accept fill in the block's own GDS, in its top cell. We tried neither,
so we have not measured the coverage that either kind of fill reaches.

``make drc-density`` writes the variant and runs the drc check with ``-j $(THREADS)`` into
``build/signoff/density``, as ``make drc-extra`` does into ``build/signoff/extra``. Its ``grep``
guard failed once, as it should, on a configuration from which the ``[decks]`` line had been
removed (the variant then lacks ``density = true``).

Release 1.3 layout
------------------

The layout of release 1.3 differs from release 1.2's in the ECO stage alone (run record Hold at
the fast corner of release 1.2). Both rule sets ran on it too, in a clean clone of e137acd whose
``final.def`` is release 1.3's (``8985121e…20d1``), with the same two commands and ``-j 3`` and
``-j 2`` side by side::

   PASS  drc          3 of 3 items passed, 3198 s                  (extra rules)
   FAIL  drc          3 of 16 items passed, 1814 s                 (density rules)

The extra rules found no marker. The density rules failed the same 13 rules with the same marker
counts as on release 1.2 (M1Fil.h 2, M2Fil.h 13, M3Fil.h 8, M4Fil.h 10, M5Fil.h 15 windows, and
each global bar once), for the same cause. ``make drc-extra THREADS=3`` was tried first in that
clone and stopped at once, because the thread count is part of each stage's command and the
layout had been built with ``THREADS=4``, so make began to build the layout again. The commands
were then called directly, as above.

Not run
-------

- ``make drc-extra`` and ``make drc-density`` themselves. Their commands ran in the clone, as
  above, so that make would not rebuild the release layout.
- Extra and density rules together in one run, and the deck's density sanity markers.
- Any fill, in the block or in a chip. The density bars after fill are not known.
- LVS and every other sign-off check (``--only drc``).
