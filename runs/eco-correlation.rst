ECO correlation with sign-off
=============================

The ECO stage repairs load, slew and hold on the routed database and must leave nothing that
sign-off then finds. On the ``clock-skew-1`` layout it did not: sign-off read four pins at
2.626 ns against the 2.507 ns slew limit on the net of ``load_slew10741`` (sg13g2_buf_2, 423 fF
of wire to four loads in the stage's view), where the stage's own view read 1.564 ns. It also saved that layout before
its own check found ``rebuffer4662/Y`` at 340 fF.

We compared the stage's view with sign-off's on two layouts that have a full sign-off with
parasitics:

- layout B, the layout of the whole sign-off after the ECO (``build/layout_b``, sign-off in
  ``build/signoff/stw``),
- layout C, the current flow's layout (``build/layout_c``, sign-off in ``build/signoff/c``).

``flow/eco_correlation.tcl`` extracts a layout as the stage does and times it in one session
with the stage's parasitics and with sign-off's SPEF, each in a func scene of its own, and prints
the spread per pin. It runs in the router like the flow's stages, with ``FLOW_LAYOUT`` set to the
DEF and ``FLOW_SIGNOFF`` to the sign-off folder, and with ``FLOW_PLATFORM_CUTS=1`` it measures the
stage as it was.

Cause
-----

Capacitance was close from the start. The stage scales ``*C_UNIT`` by 1.12 and 0.88 as sign-off
does, and per driver sign-off's load lies between 0.86 and 1.05 times the stage's. Three
differences were found:

- **Via resistance.** The platform's wire values (``set_wire_values``) write 2 ohm into the
  database for every via from Via1 to Via4, and 0.4 and 0.22 ohm for the TopVias. Extraction
  takes via resistance from the database, so the stage priced each via at a tenth of the kit's
  LEF (20 ohm), which sign-off sets before it extracts. The routing stage saves the 2 ohm values
  in ``route.odb``. On layout B, ``net10656`` (2,482 um, 160 vias) summed 1,642 ohm in the stage's
  SPEF and 4,542 ohm in sign-off's. Nets that detour round the macro rows change layer many times,
  and their far loads see the slew that the stage missed.
- **Nets held by case analysis.** In func the router's timer gives almost no slew to the nets
  that ``scan_en``, ``test_mode`` and ``scan_in*`` hold at 0, while sign-off's timer does. On
  layout C with sign-off's SPEF, 127 pins above 30% of their limit read more than 20% lower in the
  stage than at sign-off, such as ``rebuffer1819/A`` at 0.618 ns against 1.721 ns. None was near
  its limit, but the stage could not have seen one that was.
- **Liberty release.** The flow reads the kit's cell Liberty (release 0.1.4) and sign-off reads
  the platform's copy (0.1.3). The limits are the same in both. Eleven cells (a21oi, a22oi,
  o21ai, nand4, nor4 and several flops) have tables that differ by up to 29%. With the kit's
  release the stage reads less setup and less hold slack than sign-off.

The slew limit is the ``max_transition`` of the load pin in the Liberty, 2.5074 ns on every input
of the kit's cells and 0.5952 ns on the SRAM inputs, at every corner. The SDC sets no slew or
load limit. Slews are largest at the slow corner, which therefore binds, as it does for load.

With the via resistance restored, ``load_slew10741`` on the ``clock-skew-1`` layout reads 2.728 ns
at ``_24781_/A2`` in the stage's view, 4% above sign-off's 2.626 ns, and the stage flags it.

Given the same Liberty and SPEF, the router's timer and sign-off's agree. Setup reads 0.1046 ns
against 0.1033 ns on layout B and 0.5923 ns against 0.5928 ns on layout C, and hold 0.0382 ns
against 0.0381 ns on layout C. With the held ports freed, slew on pins over half the limit agrees
within 0.3% even with the kit's Liberty.

Correlation
-----------

Each ratio is sign-off's value over the stage's, per pin, at the slow corner in the stage's
timer. "Near" counts the pins that either view puts over half the limit.

=======  ========================  =========  =====  ======  ======  ======  ======
layout   quantity                  pins       kind   median  1st     99th    worst
=======  ========================  =========  =====  ======  ======  ======  ======
C        load, per driver          37,473     all    0.980   0.920   1.017   1.050
C        load, per driver          626        near   0.993   0.962   1.028   1.050
C        slew, stage as it was     892        near   1.005   0.953   1.419   1.695
C        slew, vias restored       899        near   0.993   0.955   1.027   1.028
B        load, per driver          722        near   0.993   0.957   1.021   1.042
B        slew, stage as it was     1,098      near   1.003   0.962   1.155   1.593
B        slew, vias restored       1,109      near   0.991   0.958   1.021   1.047
=======  ========================  =========  =====  ======  ======  ======  ======

The worst load ratio is an SRAM output (``u_store3.u_macro2`` ``A_DOUT[47]``, 58.9 fF in the
stage against 61.9 fF at sign-off, limit 64 fF). The worst slew ratio after the fix is
``output7072/A`` on layout B (1.334 ns against 1.396 ns). The report lines for layout C::

   kind         share     pins  median      p1     p99   least    most  pin at most
   slew         0.5        899  0.9931  0.9554  1.0266  0.9177  1.0277  u_line_path.gen_window[1].u_window.pixels[173]$_DFF_P_/Q
   capacitance  0.5        626  0.9925  0.9619  1.0280  0.9171  1.0502  u_memory_side.u_store3.u_macro2.u_macro/A_DOUT[47]
   eco      setup   0.5202 ns (slow), hold   0.0220 ns (fast)
   signoff  setup   0.5660 ns (slow), hold   0.0195 ns (fast)

Margins
-------

A pin that the stage leaves at (1 - m) of its limit reads at most (1 - m) r at sign-off, where r
is the worst ratio. It stays within the limit for m of at least 1 - 1/r, which is 4.8% for load
(r = 1.050) and 4.5% for slew (r = 1.047). We round up and keep 5% for both (``eco_cap_margin``,
``eco_slew_margin``). The stage repairs to this margin and also checks its own result against it,
so a pin that the reroute leaves between 95% and 100% is repaired again. The SRAM output above is
the tightest case: 0.95 x 1.050 = 0.998 of its limit.

Hold margin
-----------

Loading both corners does not change hold. On the database of layout C (the ECO of the current
flow before this change) with sign-off's SPEF, the fast scene of a session with both corners and
a session with the fast corner alone read the same worst ends:

====================================  ==========  ===========  ==========
session, func at the fast corner      worst (ns)  under 0.05   under 0.1
====================================  ==========  ===========  ==========
slow and fast, kit Liberty            0.0195      10           198
fast alone, kit Liberty               0.0195      10           202
fast alone, sign-off's Liberty        0.0382      1            87
sign-off                              0.0381      1            87
====================================  ==========  ===========  ==========

The padding comes from the hold repair itself. At any margin of zero or more it also pads ends
that meet hold by a few picoseconds, whether or not an end fails, and with either set of corners
loaded. On the same database:

=============================  ======  =========  =======  ==============
session                        margin  buffers    resized  worst after
=============================  ======  =========  =======  ==============
slow and fast                  0       23         33       0.0531
fast alone                     0       37         32       0.0531
slow and fast                  0.02    90         72       0.0776
fast alone                     0.02    94         71       0.0776
=============================  ======  =========  =======  ==============

No end failed hold, and one end (0.0195 ns) was under 0.02 ns. The stage therefore runs hold
repair only when an end misses the margin, and ``eco_hold_margin`` is 0. That is safe because the
stage's fast view is the lower one. Of the 185 ends under 0.1 ns in the stage's view of layout C,
sign-off reads every one 10.3 ps or more higher.

Fix
---

- ``flow/eco_views.tcl`` restores the cut resistance from the kit's technology LEF before every
  extraction, and checks load and slew against the limit less the margin.
- ``flow/eco.tcl`` times ``func``, ``mbist`` and ``shift`` in one session, each at the slow corner
  and the fast corner, and repairs load and slew in func with ``scan_en``, ``test_mode`` and
  ``scan_in*`` freed. After each reroute it extracts again and checks every mode. If a pin is
  still over, or hold or setup fail, it repairs, legalises and reroutes again, for up to three
  rounds (``eco_rounds``). It then stops with the nets named, and writes ``eco.odb`` and
  ``eco.def`` only after every check has passed.
- ``make check-eco-fails`` runs the stage on a copy of ``route.odb`` with a 10 pF load on
  ``out_eol`` from ``tests/cases/eco_overload.sdc``. The stage stopped after three rounds and wrote
  no database::

     eco: still failing after 3 rounds:
       out_eol (wire11253/X slew 3.96232, limit 2.50740)
       out_eol (wire11253/X capacitance 10.00405, limit 4.80000)
       setup -1.52377 ns in func at the slow corner
       setup -1.49305 ns in mbist at the slow corner

Results
-------

``make -o route eco BUILD=build/eco_dev THREADS=4`` ran on a copy of the current flow's
``route.odb``, with the eco stamp removed, in 26 s. The stamps of the earlier stages hash the
build folder's paths and ``flow/settings.tcl``, so without ``-o route`` they would all run again.
The stage finished after one round::

   eco: before the ECO, 7 pins over a limit less the margin, hold 0.02200 ns, setup 0.51895 ns
   eco: round 1, 8 cells added, 5 resized, 24 nets rerouted
   eco: round 1, router report lines 0, antenna nets 0
   eco: round 1, func hold 0.02200 ns (fast), setup 0.52019 ns (slow)
   eco: round 1, mbist hold 0.02200 ns (fast), setup 0.52019 ns (slow)
   eco: round 1, shift hold 0.02203 ns (fast), setup 0.53875 ns (slow)
   eco: round 1, 0 pins over a limit less the margin

We ran finish and GDS on it and ``signoff run signoff/stw.toml -D layout=build/eco_dev --only
slack,electrical`` (``build/eco_dev/signoff_se``). Both checks passed (28 of 28, 60 of 60).

===============================  ============================  ============================
                                 stage, before                 stage, after
===============================  ============================  ============================
pins over limit less 5%          7 (load 0.285 to 0.293 pF,    0
                                 SRAM ``A_DOUT[27]`` 63.9 fF)
worst load, share of limit       0.999                         0.943
worst slew, share of limit       0.836                         0.836
worst fanout                     8 of 8                        8 of 8
setup, slow (ns)                 0.519                         0.520 (sign-off 0.659)
hold, fast (ns)                  0.022                         0.022 (sign-off 0.038)
===============================  ============================  ============================

Sign-off's worst load on the new layout is the SRAM output ``A_DOUT[47]`` at 61.8 fF of 64.

Open points
-----------

- The routing stage's repair on the extracted wires also prices vias at 2 ohm. This stage did
  not change it.
- The flow and sign-off read different releases of the cell Liberty. On sign-off's SPEF the
  kit's release reads setup 27 ps (layout C) and 140 ps (layout B) below sign-off, and the stage's
  extraction takes another 46 ps and 98 ps off. The stage can therefore stop on setup where
  sign-off passes. On layout B it reads -0.135 ns against sign-off's +0.103 ns.
- The correlation covers two layouts. The typical corner is not timed by the stage.
- Only the slack and electrical checks of sign-off ran on the new layout.
