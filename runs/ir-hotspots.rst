Hot spots under the virus load
==============================

The static drop under the virus window met the 2% limit with a wide margin (0.335% VDD at virus
power on the layout of ``signoff-eco.rst``), but its map showed a thin line of high drop at the
west edge and a few spots round the clock buffers. We listed the worst local drops of both rails
with ``scripts/ir_spots.py`` on sign-off's solver results (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) and the final DEF. A spot is the worst point of a 20 um square, and its
excess is its drop above the median of the points within 150 um, so that the regional drop of the
grid does not hide a local cause.

Before
------

On the layout of ``signoff-eco.rst`` (sign-off ``build/signoff/stw``)::

   ir_spots: VDD, worst drop 4.022 mV, 135142 points
         x       y   drop around excess  strap  clock cells within 30 um
      86.2   711.1  4.022  2.922  1.100   22.9  clkbuf_0_pclk (buf_16), pclk_trunk_driver_1 (buf_16),
                                                pclk_trunk_driver_3 (buf_16), pclk_trunk_driver_4 (buf_16), ...
     674.9   838.7  3.608  3.294  0.314   25.8  clkbuf_0__00762_ (buf_16), clkbuf_leaf_0_pclk_region_4 (buf_8),
                                                ..., u_line_path.gen_lane[0].u_fir.u_pipe_gate.u_cell (slgcp_1)
    1940.1   937.9  3.428  3.147  0.281   28.9  clkbuf_leaf_82_pclk_region_4 (buf_4), clkbuf_leaf_83_pclk_region_4 (buf_4)

Cause
-----

- The west line is the Metal1 rail at y = 710.64 um from the core edge to the west end of the
  top macro row. The four ``pclk`` trunk drivers (``sg13g2_buf_16``) and the tree's root buffer
  were placed side by side on it, next to the ``pclk`` port, since ``clock_regions.tcl`` gave every
  driver the same place. The rail reaches TopMetal1 only through via stacks every 60 um, and each
  stack has a single row of ten cuts on Via1 to Via4 at 20 ohm a cut, so the stacks, not the rail,
  set the drop. The rail itself is fed from both sides (stacks at x = 49.08 and 109.08 um), so it
  is not a one-sided feed, but the whole span sat 0.5 to 1.1 mV above the rails beside it.
- The other spots are the root and branch buffers of the lanes' gated clocks (FIR, tap select,
  blend pipeline gates) with their leaf buffers on neighbouring rails, in the north band where
  the grid's regional drop is already highest, far from the five TopMetal2 taps.

Fix
---

- The trunk drivers stand two rows apart, one above the other, so no two share a rail.
- An extra TopMetal1 pair halfway between the first two pairs at the west edge halves the rail
  spans where the drivers stand (``tm1_entry_pairs``).
- ``clock_spread.tcl`` runs in the clock-tree stage after the balance buffers. It bounds the
  clock cells on each rail span between two VDD stacks at a drive weight of 4 (``buf_16`` 4,
  ``buf_8`` 2, ``buf_4`` 1, ``buf_2`` and clock gates 0.5) and moves a cell over the bound to the
  nearest row, up to 8 rows away, whose two rails have room. On this run 135 of 1,288 clock cells
  moved, at most 30.2 um, and 23 found no room and stayed.

After
-----

On the layout rebuilt with the fix and the clock skew change (sign-off ``build/signoff/c``, all
checks passed but ``record``, whose recorded figures belong to the old layout)::

   ir_spots: VDD, worst drop 3.608 mV, 134791 points
         x       y   drop around excess  strap  clock cells within 30 um
     823.7   831.6  3.555  3.231  0.324    5.4  clkbuf_leaf_36__00762_ (buf_4), clkbuf_leaf_36_pclk_region_4 (buf_4)
    1594.6  1020.6  3.608  3.293  0.315   14.5  clkbuf_leaf_6_pclk_region_4 (buf_8)
    1940.6   937.9  3.390  3.113  0.277   28.5  clkbuf_leaf_81_pclk_region_4 (buf_4), ...

=======================================  ===============  ==================
figure                                   before           after
=======================================  ===============  ==================
VDD worst drop at virus power            4.022 mV         3.608 mV
VSS worst drop at virus power            3.498 mV         3.482 mV
VDD, worst drop x 1.25                   0.419%           0.376%
VSS, worst drop x 1.25                   0.364%           0.363%
west entry spot, VDD drop / excess       4.022 / 1.100    3.111 / not listed
west entry spot, VSS drop / excess       3.468 / 0.611    3.039 / not listed
lane 0 FIR gate spot, VDD drop / excess  3.608 / 0.314    3.517 / 0.265
lane 0 FIR gate spot, VSS drop / excess  3.498 / 0.245    3.446 / 0.235
largest VDD excess of any spot           1.100 mV         0.324 mV
largest VSS excess of any spot           0.611 mV         0.299 mV
pclk skew, slow corner (own check)       0.771 ns         0.351 ns
setup / hold at sign-off                 +0.103 / +0.022  +0.593 / +0.038
=======================================  ===============  ==================

Timing, skew and hold were measured again on the new layout, since the moves change the tree.

Maps
----

``ir-vdd-before.png``, ``ir-vdd-after.png``, ``ir-vss-before.png`` and ``ir-vss-after.png`` show
the worst drop in each 10 um square on one scale (0 to 4.10 mV, 0 to 0.342% of 1.2 V), north up.
The white squares are the five TopMetal2 taps of the rail, the dashed outline is the keep-out and
grey is the macros and empty space.

Open points
-----------

- The remaining spots lie 0.2 to 0.33 mV over their surroundings, against 2.9 to 3.3 mV of
  regional drop. The regional drop comes from the distance to the five taps, which the chip's
  grid fixes, and was not changed.
- No Metal5 straps were added over the standard cells. Metal5 runs along the rails, so a strap
  there adds no via stack, and its tracks carry the crossbar over the rows.
- The figures above are from the two layouts named. The release layout's figures are in the
  README and in its sign-off record.
