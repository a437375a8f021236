Cells and power of release 1.1
==============================

Release 1.1 places 38,398 cells of 672,337 um2 and draws 55.96 mW in the virus window. Before an
area and power recovery run we broke these figures down by the reason and stage that added each
cell, and by the group and unit that draws the power. The cells come from release 1.0's flow
stages (synthesis to finish) and the release 1.1 ECO on that layout, and the power and timing
from the release 1.1 ECO sign-off (``signoff run signoff/stw_offset.toml``, SIGNOFF PASS,
``runs/release-1.1.rst``). The table was made by ``scripts/cell_breakdown.py`` with the stage DEFs
of both builds, the release 1.0 synthesis netlist (``--synth``), the patched synthesis
(``--patch-synth``), the final netlist, sign-off's instance power table and report, and sign-off's
slow-corner timing tables of ``func``, ``mbist`` and ``shift``. Areas are the kit LEF's SIZE. The
totals match sign-off's figures exactly (38,398 cells, 672,336.8 um2).

Cells
-----

Synthesis gave 29,627 cells of 500,970 um2, 1,214 of them buffers (10,903 um2). The stage is the
first stage DEF that shows the cell, and a resized cell counts at the stage that first changed its
master. Areas of resized cells are the change of area.

================================  ======  ===========  ===============================================
reason                            cells   area um2     stages (cells)
================================  ======  ===========  ===============================================
setup repair, buffering           5,354   38,765       global placement 5,031, route 54, ECO apply 92,
                                                       ECO route 177
load, slew and fanout repair      1,371   12,518       place 665, CTS 47, route 485, ECO 8, ECO apply
                                                       160, ECO repair 6
clock tree                        1,225   23,994       CTS
ECO patch cells                   1,088   12,888       ECO apply
tie cells                         702     5,095        place
hold                              694     9,319        CTS 627, route 67
port buffers                      117     876          place
setup repair, remapping           19      187          route 7, ECO apply 12
scan outputs                      8       78           place
antenna                           4       22           route
synthesis buffers removed         -1,213  -10,894      global placement 1,205, place 8
other synthesis cells removed     -598    -5,071       global placement 190, place 2, route 9,
                                                       ECO apply 397 (swept)
scan swap (resized)               5,620   +81,575      scan
setup repair, sizing (resized)    592     +2,016       global placement 359, CTS 176, route 39, place 18
**net over synthesis**            8,771   171,367
================================  ======  ===========  ===============================================

By stage, global placement added 5,031 cells (35,746 um2), placement 1,492, the clock tree stage
1,899 (33,323 um2), routing 617, release 1.0's ECO stage 8, and the release 1.1 ECO 1,535.

Power
-----

================  =========  =====  ================================  =======  =========  =====
group             mW         share  unit                              cells    mW         share
================  =========  =====  ================================  =======  =========  =====
internal          43.07      77.0%  ``u_line_path``                   19,511   20.51      36.7%
switching         12.87      23.0%  SRAM macros                       14       17.07      30.5%
leakage           0.01       0.0%   clock tree                        1,225    8.26       14.8%
clock             8.50       15.2%  ``u_memory_side`` (less macros)   6,371    6.98       12.5%
sequential        21.26      38.0%  repair buffers                    6,861    2.27       4.0%
combinational     9.12       16.3%  ``u_regs``                        2,465    0.69       1.2%
macro             17.07      30.5%  hold buffers                      694      0.09       0.2%
pad               0.00       0.0%   ``u_ring``                        546      0.06       0.1%
                                    synchronizers                     11       0.03       0.0%
total             55.96             ties, diodes, scan outputs        714      0.00       0.0%
================  =========  =====  ================================  =======  =========  =====

The groups are sign-off's figures, and the units the sum of sign-off's instance table, which gives
the same 55.96 mW. A cell with a flat name (``_12345_``, ``eco_12``) is counted in the unit whose
cells its outputs reach first. Of the repair buffers, setup buffering draws 1.40 mW, load, slew
and fanout repair 0.72 mW and port buffers 0.14 mW.

Setup-repair buffers against sign-off's slack
---------------------------------------------

Sign-off's timing tables give the setup slack of each end, not of each cell. For each
setup-repair buffer we took the worst setup slack, at the slow corner in any of the three modes,
of the ends that its output reaches through combinational cells. The path through the buffer has
at least that slack, so the counts in the upper bands are lower bounds.

============================  =======  ========  ========
worst slack of ends reached   buffers  area um2  power mW
============================  =======  ========  ========
below 0.5 ns                  109      842       0.04
0.5 to 1 ns                   775      5,871     0.27
1 to 2 ns                     1,287    9,259     0.60
2 ns or more                  2,167    15,867    0.50
no end with a setup check     1,016    6,926     0.00
============================  =======  ========  ========

Against the 7.5 ns period of ``pclk``, 3,454 buffers (25,126 um2) sit on paths with at least 1 ns
of slack in sign-off's models, and 1,016 more reach no end that the slow corner times for setup
and draw no power in the virus window.

Liberty
-------

The flow times with the kit's cell Liberty (revision 0.1.4) and sign-off with the platform's copy
(revision 0.1.3). At the slow corner 11 cells differ:

=====================  ======  ==========  ===========  ==========  ===============================
cell                   used    delay ps    transition   constraint  other
                                           ps           ps
=====================  ======  ==========  ===========  ==========  ===============================
``sg13g2_a22oi_1``     4,418   +4.1        -9.4                     pin capacitance, power
``sg13g2_o21ai_1``     2,611   -0.9        -5.9                     pin capacitance, power
``sg13g2_a21oi_1``     1,418   +3.1        -14.7                    pin capacitance, power
``sg13g2_nand4_1``     496     +1.4        +6.4                     pin capacitance, power
``sg13g2_a21oi_2``     93      +4.2        +10.1                    pin capacitance, power
``sg13g2_sdfrbpq_2``   9                                            internal power of SCE only
``sg13g2_nor4_2``      2       +3.6        +8.9                     pin capacitance, power
``sg13g2_dfrbpq_1``    0       +0.8        -1.4        +2.7
``sg13g2_dfrbpq_2``    0       +0.3        +0.2        +2.7
``sg13g2_sdfrbp_1``    0       -2.5        -1.6        -2.7         RESET_B capacitance +4.4%
``sg13g2_sdfrbp_2``    0       +1.8        -0.8        -2.7
=====================  ======  ==========  ===========  ==========  ===============================

Each figure is the largest change of any table entry, sign-off's value less the flow's. No delay moves by more than 0.5%. The scan flop of
almost every register (``sg13g2_sdfrbpq_1``) is the same in both. The SRAM Liberty files of both
macros have the same timing tables, and differ only in how one ``max_capacitance`` is written
(0.064 in the kit, "6.4e-14" in the platform's copy).

Cause
-----

Sign-off's models need the scan swap, the clock tree, the ties, the port buffers, the scan
outputs and the antenna diodes by construction. Hold cells are needed too, as sign-off's worst
hold is +0.024 ns at the fast corner and the hold share is 1.39%. The load, slew and fanout repair
covers the ``scan_en`` and ``test_mode`` trees and the limits that sign-off's extraction reads 12%
heavier, and the ECO stages found misses there that the earlier stages had not seen.

Setup repair buffering is where the pessimism sits. 5,031 of its 5,354 buffers were put in at
global placement, on placement estimates, and at least 3,454 of them sit on paths with 1 ns or
more of slack in sign-off's models. The Liberty difference accounts for none of this, since the
two copies differ by a few picoseconds. The platform's via resistance, a tenth of the kit's, makes
the flow's estimates faster than sign-off, so it explains missed repair (ECO attempt 7), not
surplus repair. The margins left (``hold_margin`` 0.1 ns, 5% on load and slew) add little area.
Synthesis also buffered the large fanouts with 1,214 buffers, and global placement removed 1,213
of them before adding 1,371 repair buffers of its own, so that buffering gained nothing in the
layout.

Goals for the recovery run
--------------------------

We propose the three goals at the bounds given, with these bases:

- ``placed_cells`` <= 35,000. Setup buffers with 1 ns or more of slack and those with no setup end
  come to 4,470, so 38,398 - 4,470 = 33,928. The bound leaves 1,072 cells for the repair that
  will still be needed once the buffers are gone, since the slacks above are per buffer and
  several buffers on one path share the same slack.
- ``cell_area_um2`` <= 650,000. The same buffers hold 32,052 um2, so 672,337 - 32,052 =
  640,285 um2, and the bound leaves 9,715 um2.
- ``power_mw`` <= 55.0. The same buffers draw 1.09 mW, so 55.96 - 1.09 = 54.87 mW. The margin is
  only 0.13 mW, so the breakdown does not support a tighter bound. A larger saving would have to
  come from the clock tree (8.26 mW), which this breakdown does not judge.

The breakdown supports no tighter bound on cells or area without a timing run that removes the
buffers and reads the slack again.

Not measured
------------

- The slack of each buffer itself. Sign-off's tables give slacks of ends only, so the bands are
  lower bounds from the ends reached. No timing run was made with the buffers removed.
- Why 1,016 setup buffers reach no end with a setup check at the slow corner. Their nets were not
  traced further.
- The Liberty difference at the typical and fast corners, and the difference of power tables in
  mW at the design's activity.
- The cells of release 1.0 alone. The stage columns of release 1.0 are those of the same table,
  from release 1.0's flow stages.
