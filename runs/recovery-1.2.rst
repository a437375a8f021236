Cell, area and power recovery of release 1.2
============================================

Release 1.1 placed 38,398 cells of 672,337 um2 and drew 55.96 mW. The release goals are 35,000
cells, 650,000 um2 and 55.0 mW (sign-off configuration, Release goals). Every run below started
from the corrected flow of ``runs/flow-timing.rst`` on the RTL with the offset, and changed one
or two settings from a trial settings file read after ``flow/settings.tcl`` (``TRIAL``), or the
synthesis options. Each was judged at placement and the clock tree first, and taken to the GDS
when its counts there were worth it. Cells are placed cells without fill and macros, area is their
LEF area, and setup and hold are the ECO stage's own view, the worst over every mode at the slow
corner for setup and at the fast corner for hold. A run that did not reach the GDS gives the
cells and area of the last stage that it finished. Power is sign-off's figure for the virus window
from ``signoff run signoff/stw.toml --only power`` on the run's final layout, with the clock group
beside it.

Where the cells came from
-------------------------

The corrected flow (``r12a``) placed 37,377 cells. Timed global placement kept the buffers of its
own repair passes (5,135 cells named ``rebuffer``, 2,338 of them ``inv_1`` in pairs), which it
made on rough placement estimates. Without them, placement repair built the same trees itself,
because most of them are load and fanout trees that the limits need: ``scan_en`` reaches 5,745
scan enables, the reset behind its test-mode bypass 1,856 reset pins, and the BIST data bit 704
SRAM inputs, whose slew limit is 0.595 ns. The router's own noise cures added buffers on nets into
resets and blocks against neighbours that switch, which no limit of sign-off asks for. On the
reset tree one such cure left a chain of 18 single buffers.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 17 33 16 8 9 8 8 7 7

   * - run
     - change against the row it names
     - result
     - cells
     - um2
     - setup
     - hold
     - mW
     - clock mW
   * - ``r12a``
     - corrected flow, no recovery
     - GDS
     - 37,377
     - 662,441
     - +0.265
     - +0.003
     - 55.30
     - 8.38
   * - ``t_norepair``
     - r12a, timed placement keeps no repair
     - GDS
     - 37,119
     - 664,640
     - +0.076
     - +0.046
     -
     -
   * - ``t_spend``
     - r12a, slack spent on area
     - GDS
     - 37,210
     - 659,444
     - +0.141
     - +0.035
     -
     -
   * - ``t_recover``
     - r12a, power recovery at global route
     - detailed route left 4,454 violations
     - 37,008
     - 656,655
     -
     -
     -
     -
   * - ``t_sizing``
     - t_norepair, setup repair by sizing alone
     - ECO stage failed, setup
     - 36,777
     - 661,966
     - -0.057
     - +0.043
     -
     -
   * - ``t_trees``
     - t_norepair, high-fanout trees rebuilt
     - ECO stage failed, setup on the reset tree
     - 36,984
     - 659,638
     - -0.326
     - +0.016
     -
     -
   * - ``t_quiet``
     - r12a, no noise cures
     - ECO stage failed, setup
     - 36,747
     - 657,219
     - -0.361
     - +0.034
     -
     -
   * - ``t_quiet_norepair``
     - t_norepair, no noise cures
     - GDS
     - 36,421
     - 656,925
     - +0.427
     - +0.013
     - 55.53
     - 8.66
   * - ``t_quiet_trees``
     - t_quiet_norepair, trees rebuilt, repair may change them
     - GDS
     - 36,924
     - 660,287
     - +0.120
     - +0.021
     -
     -
   * - ``t_qn_speed``
     - t_quiet_norepair, synthesis for speed
     - GDS
     - 36,765
     - 660,766
     - +0.196
     - +0.052
     -
     -
   * - ``t_qn_balhigh``
     - t_quiet_norepair, synthesis balanced at high effort
     - GDS
     - 36,004
     - 651,705
     - +0.230
     - +0.027
     -
     -
   * - ``t_bh_qn_sizing``
     - t_qn_balhigh, setup repair without buffering
     - GDS
     - 36,089
     - 652,328
     - +0.104
     - +0.024
     -
     -
   * - ``t_bh_qn_spend``
     - t_qn_balhigh, slack spent on area
     - GDS
     - 36,039
     - 652,478
     - +0.151
     - +0.027
     -
     -
   * - ``t_bh_d70``
     - t_qn_balhigh, placement density 0.70
     - GDS
     - 35,991
     - 653,725
     - +0.704
     - +0.019
     -
     -
   * - ``t_bh_d80``
     - t_qn_balhigh, placement density 0.80
     - stopped, detailed route at 54,481 violations
     - 35,467
     - 647,882
     -
     -
     -
     -
   * - ``t_bh_trees_keep``
     - t_qn_balhigh, high-fanout trees rebuilt and kept
     - GDS
     - 35,718
     - 657,805
     - +0.238
     - +0.022
     - 55.43
     - 8.45
   * - ``t_c1``
     - t_bh_trees_keep, placement density 0.70
     - stopped, detailed route at 97,474 violations
     - 35,170
     - 653,044
     -
     -
     -
     -
   * - ``t_c2``
     - t_c1, repair margins 5 and 10%
     - stopped, detailed route at 94,016 violations
     - 35,170
     - 653,044
     -
     -
     -
     -
   * - ``t_c3``
     - t_bh_trees_keep, repair margins 5 and 10%
     - stopped, detailed route at 50,487 violations
     - 35,167
     - 651,936
     -
     -
     -
     -
   * - ``t_c4``
     - t_bh_trees_keep, clock tree of buf_2 and buf_4
     - ECO stage failed, setup
     - 36,064
     - 655,907
     - -0.048
     - +0.017
     -
     -
   * - ``t_c5``
     - t_bh_trees_keep, power recovery at global route
     - ECO stage failed, setup
     - 35,673
     - 655,436
     - -0.137
     - +0.004
     -
     -
   * - ``t_c6``
     - t_bh_trees_keep, area priced against power
     - ECO stage failed, setup
     - 36,314
     - 661,726
     - -0.283
     - +0.045
     -
     -
   * - ``t_c7``
     - t_c5 with 0.3 ns kept by power recovery
     - GDS
     - 35,729
     - 657,894
     - +0.167
     - +0.030
     -
     -
   * - ``t_c8``
     - t_bh_trees_keep, synthesis drops registers constant or equal from reset, ECO stage repairs
       setup on the extracted wires
     - GDS
     - 34,720
     - 649,666
     - +0.080
     - +0.007
     - 55.44
     - 8.69
   * - ``t_c9``
     - t_c8, clock leaves aim at 0.13 ns of slew
     - ECO stage failed, slew at an SRAM address pin
     - 34,929
     - 646,814
     - +0.230
     - +0.018
     -
     -
   * - ``t_c10``
     - t_c8, clock leaves aim at 0.11 ns of slew
     - GDS
     - 34,862
     - 646,324
     - +0.083
     - +0.022
     - 54.54
     - 7.87

The failed runs give the ECO stage's figures after its last round, and their cells and area are
those of the routing stage, or of the clock-tree stage where detailed routing stopped. ``t_c10``
has the settings that the head takes.

Cause and fix
-------------

**Placement repair and noise cures.** Neither setting alone did much. Without kept placement
repair (``t_norepair``) 258 cells went, and setup fell to +0.076 ns. Without noise cures alone
(``t_quiet``) the ECO stage could not close setup. Both together (``t_quiet_norepair``) gave 956
cells fewer than ``r12a`` at +0.427 ns, so both are off in the head. Noise cures stay off because
no sign-off limit asks for them.

**Synthesis.** Synthesis for speed gave more cells (``t_qn_speed``, 36,765). Balanced mapping at
high effort gave 417 cells fewer than the default (``t_qn_balhigh``, 36,004). The free register
policy, which drops or joins registers that are constant, equal or complementary from reset on,
came with ``t_c8``, which placed 998 cells fewer than ``t_bh_trees_keep``. Synthesis made 28,499
cells there (its own count, macros included) against 29,347 with kept registers, and 5,647 flops,
21 fewer. On the layout of ``t_c8`` sign-off's ``rtl``,
``equiv``, ``crossings``, ``structure`` and ``size`` checks passed, and the project's two-step
equivalence passed on its ``final.v``.

**High-fanout trees.** Rebuilt after placement repair and left to later repair, the trees of
``scan_en``, the reset and the BIST data bit were taken apart again (``t_quiet_trees``, 36,924
cells), and with noise cures on, the reset tree missed setup by 0.326 ns (``t_trees``). Kept as
built (``t_bh_trees_keep``), they saved 286 cells, at 6,100 um2 more area, whose cause was not
traced.

**Setup repair in the ECO stage.** The routing stage repairs setup on its own extraction, without
sign-off's 12% capacitance scaling, and the ECO stage repaired only limits and hold. ``t_c4``,
``t_c5`` and ``t_c6`` therefore stopped in the ECO stage on setup, and so did the first ECO stage
of ``t_c8``::

   eco: round 2, func hold 0.00945 ns (fast), setup -0.25153 ns (slow)
   Error: eco.tcl, 178 eco: still failing after 2 rounds:

The ECO stage now repairs setup on the extracted and scaled wires up to ``eco_setup_margin``
(0.05 ns). Run again on the same routed database, the ECO stage of ``t_c8`` closed at +0.080 ns
with 20 cells added and 13 resized.

**Clock leaf slew.** The tree builder's own aim is 83.6 ps at the leaves, which gave ``t_c8`` 841
``pclk`` leaves. Aiming at 0.13 ns gave 792 leaves, but the ECO stage of ``t_c9`` stopped on a
slew miss that three rounds did not mend::

   eco: func_slow worst slew 1.096 of the limit, u_memory_side.u_store3.u_macro1.u_macro/A_ADDR[6] 0.65229 of 0.59520
   Error: eco.tcl, 184 eco: still failing after 3 rounds:
     _01566_ (u_memory_side.u_store3.u_macro1.u_macro/A_ADDR[6] slew 0.65229, limit 0.59520)

Aiming at 0.11 ns gave 876 leaves, and ``t_c10`` reached the GDS with 34,862 cells, 646,324 um2,
setup +0.083 ns and hold +0.022 ns::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 110.0 ps at the registers (-max_slew and -load_ratio) and drive 8 pin(s) at most (-sink_clustering_size).
   [INFO CTS-0100]  Leaf buffers 876

Power fell with the clock tree's leaves and not with the cell count. ``t_c8`` placed 142 cells
fewer than ``t_c10`` and drew 55.44 mW, and the clock group drew 8.38 to 8.69 mW in every measured
run before ``t_c10`` against 7.87 mW in ``t_c10``. The sequential, combinational and macro groups
stayed within 0.15 mW of each other from ``t_c8`` to ``t_c10``.

What failed
-----------

- Detailed routing did not close at placement density 0.70 with the kept trees (``t_c1``, and
  ``t_c2`` with smaller repair margins), at 0.80 (``t_bh_d80``), or at 0.60 with repair margins of
  5 and 10% (``t_c3``). At 0.70 without the kept trees (``t_bh_d70``) it closed, with more area
  than ``t_qn_balhigh``.
- Power recovery at global route left 4,454 violations in detailed routing on the corrected flow
  (``t_recover``), whose extraction then refused 304 layout faults. With the kept trees it left
  setup at -0.137 ns after the ECO stage (``t_c5``), and keeping 0.3 ns for the routes
  (``t_c7``) closed with 11 cells more than ``t_bh_trees_keep``.
- Area priced against power (``t_c6``) placed 596 cells more than ``t_bh_trees_keep`` and left
  setup at -0.283 ns.
- Setup repair by sizing alone failed setup on the corrected flow (``t_sizing``) and placed 85
  cells more after balanced synthesis (``t_bh_qn_sizing``). Slack spent on area saved 167 cells
  on the corrected flow (``t_spend``) and none after balanced synthesis (``t_bh_qn_spend``).
- A clock tree of buf_2 and buf_4 alone (``t_c4``) placed more cells and failed setup.

Not checked
-----------

- Power was measured only on ``r12a``, ``t_quiet_norepair``, ``t_bh_trees_keep``, ``t_c8`` and
  ``t_c10``. No trial had a whole sign-off, and the slack, electrical and clock checks of sign-off
  ran on ``base`` and ``r12a`` only (``runs/flow-timing.rst``).
- The logic checks of the free register policy ran on the layout of ``t_c8``, not of ``t_c10``,
  whose synthesis is the same.
- Each setting was tried once, so a difference of a few dozen cells between neighbouring rows
  may come from placement alone.
