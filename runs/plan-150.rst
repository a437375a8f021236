Plan for the 150 MHz speed grade
================================

The 150 MHz grade runs release 1.3's RTL with ``pclk`` at 6.667 ns in ``func`` and ``mbist``, and
keeps every other bar of the 133 MHz grade. The trial layout of the record Trial layout at 150 MHz
was built by the head's flow with ``GRADE=150`` and no change of RTL, floorplan or settings, and
its timing signs off at 150 MHz. This plan lists what still fails on it, the fix of each with its
latency, the paths that would fail first if the margin shrinks, and which layout should carry the
grade. None of the fixes was built.

Where the trial stands
----------------------

Every figure is from the trial's runs named in its record (``build/signoff/trial150`` and the
runs beside it).

==============================  ======================  ===================  ==========
bar                             limit or goal           trial at 150 MHz     status
==============================  ======================  ===================  ==========
pclk, setup, slow corner        6.667 ns, 0.225 ns unc  +0.134 ns            met
pclk, hold, fast corner         0.05 ns uncertainty     +0.045 ns            met
sensor inputs, setup            3.0 ns budget           +0.158 ns            met
pixel outputs, setup            3.75 ns budget          +1.406 ns            met
crossings, setup                6.667 ns bound          +0.556 ns            met
pclk skew, slow corner          0.6 ns                  0.620 ns             fails
hold buffers                    under 10% of area       1.23%                met
IR drop at 1.25 x virus         2% per rail             0.411% / 0.396%      met
placed cells                    35,000 (goal)           35,179               fails
cell area                       650,000 um2 (goal)      648,363 um2          met
power, virus window             55.0 mW (goal)          61.49 mW             fails
latency, line and output        2,072, 2,080, 2,048     RTL unchanged        not run
==============================  ======================  ===================  ==========

DRC, LVS, the function and logic checks and the goals check were not run on the trial. Its RTL
is release 1.3's, so the bench's latency stays at 2,064 cycles, the line period at 2,080 and the
output at 2,048, which 150 MHz makes shorter in time but not in cycles.

What still fails, and the fix
-----------------------------

No path class fails at 6.667 ns, so no fix in the RTL is needed for timing. One bar and two
release goals fail.

``pclk`` skew at the slow corner (0.620 ns)
   The earliest sink is the clock pin of the phase table ``u_phase1`` (1.815 ns) and the latest a
   register of ``u_sensor2`` (2.435 ns). The tree of the trial holds 1,258 clock cells against
   1,206 in release 1.3 and its latency rose from 1.932 to 2.009 ns, but the balance step still
   aims at band means within 0.08 ns and not at the spread over all sinks, and it never raises an
   SRAM clock pin further, because a later macro clock costs the reads. The fix is in the clock
   tree: a last round of ``clock_balance.tcl`` that measures the spread over every register and
   SRAM pin on its trial route at the slow corner and shortens the latest branches (a stronger
   leaf buffer, or the late registers of ``u_sensor2`` moved to an earlier leaf) until the spread
   is 0.55 ns or less. The latest sink is not a port register. It costs no cycle of latency.

Placed cells (35,179 against 35,000)
   Synthesis at 6.667 ns gave 22 cells fewer than at 7.5 ns, and the layout added 314 over
   release 1.3: 91 more setup buffers, 45 more remapped gates, 116 more load and slew repairs, 52
   more clock cells and 31 more tree buffers, with 51 fewer hold buffers. The surplus comes from
   repair for the shorter period. The fix is in the flow, not the RTL: area recovery on the paths
   that keep more than 0.25 ns of slack after the ECO stage, where the run record Cells and power
   of release 1.1 found most surplus buffers, or a trial of the repair margins at the clock tree
   stage. It costs no cycle. The goal leaves 179 cells to recover, 0.5% of the block.

Power (61.49 mW against 55.0 mW)
   The virus draws 8,199 nJ in its 20,000 cycles against 8,181 nJ on release 1.3, so the energy per
   cycle is the same and the power rises with the clock. The same layout draws 54.69 mW at
   133 MHz. Meeting 55.0 mW at 150 MHz would take 10.6% less energy per cycle, and the whole
   recovery of release 1.2 took 1.42 mW (55.96 to 54.54 mW), so no layout recovery reaches it.
   The goal of the 150 MHz grade should be set in energy, 55.0 mW times 150/133.3, which is
   61.9 mW and which the trial meets, and ``signoff/stw150.toml`` should carry it. ``make
   check-grades`` then has to allow that one goal to differ. This is a change of goal for the
   team to decide, not a fix. The limits hold no power bar, and the static drop at 61.49 mW is
   0.329% on VDD against 1.6%.

The thinnest paths
------------------

Four classes keep under 0.16 ns at 6.667 ns, and each fails at 6.25 ns, which the study also
timed. A fix of the skew or of the cell count can take some of this margin, so each has a fix
held in reserve. Their causes are read from the worst path of each class
(``build/speed150/class_paths.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 30 34 6

   * - class
     - 6.667 ns
     - 6.25 ns
     - cause
     - fix
     - cycles
   * - phase table read
     - +0.134
     - -0.283 (15)
     - a load-repair buffer between ``A_DOUT`` and the capture register, 0.50 ns and a setup time
       of 0.49 ns
     - floorplan: the capture registers of each phase table placed at its pins, as the line
       store's are, whose reads keep +0.594 ns with no buffer
     - 0
   * - mapper
     - +0.147
     - -0.270 (10)
     - logic depth, 27 cells of carry from ``d3`` into ``d1`` with no long wire
     - RTL: ``2*d2 + d3`` carried as a register of its own, stepped by ``2*d3`` or ``4*d3`` and
       loaded with the state, so that ``d1`` takes a two-input add in the one-cycle loop
     - 0
   * - memory side logic
     - +0.150
     - -0.267 (4)
     - distance, the BIST compare of ``u_mbist`` into ``u_store3.bist_mismatch`` across the die
       on nets of up to 0.35 pF
     - floorplan: the compare registers of ``u_mbist`` beside the line stores, or RTL: a register
       on the expected word at each store (one more cycle per BIST compare, none per line)
     - 0
   * - sensor input
     - +0.158
     - -0.259 (29)
     - the offset subtraction between the port and its register, 18 cells, 13 of them remapped
     - RTL: subtraction and clamp behind the port register, in the packer stage, which had
       +3.883 ns at 6.25 ns on release 1.2
     - 0

The line store read mux keeps +0.567 ns and the tap select and FIR +0.462 ns, and neither needs a
fix at this grade. Where a fix above falls short, a register stage mends the path for one cycle,
as the speed study of release 1.2 counted: one cycle for a second line store read cycle, none for
a second phase table read cycle (its address delay absorbs it), and one each for a stage in the
mapper output, the tap select, the FIR or the sensor input. All five would take the latency from
2,064 to 2,069 cycles against the limit of 2,072, and the two-cycle store read would also take
one cycle off the lag that a line absorbs and off the 60 and 44 cycles of the three-macro
rotation. These counts come from the specification and were not simulated. None of them is
needed for 150 MHz on the trial's figures.

One layout or two
-----------------

We propose that one layout, built with ``GRADE=150``, sign off both grades, each with its own
configuration, and that it replace release 1.3's layout in the next release:

- The RTL, floorplan, pins and abstract are the same for both grades, and the trial layout timed
  at 133 MHz has +0.967 ns of setup and +0.045 ns of hold (``build/signoff/trial150_at133``),
  against +0.179 and +0.042 ns on release 1.3. Hold does not depend on the period.
- At 133 MHz it draws 54.69 mW against 54.54 mW, within the goal of 55.0 mW, and its cell area
  meets the goal at both grades. Its cell count and its skew fail at both grades, and their fixes
  above are needed for the 150 MHz grade in any case.
- One layout means one GDS, netlist, abstract, timing model set and hand-off for the chip, and one
  set of layout checks. The grade is then the chip's choice of clock. Two layouts would double the
  sign-off, the own checks and the hand-off, for views whose pins and outline are equal.
- The 133 MHz grade gains 0.79 ns of setup margin. A layout of its own would give the 150 MHz grade
  nothing, since that layout is built for 6.667 ns either way.

The 150 MHz grade should stand alone only if a later fix for it costs the 133 MHz grade a goal
that it meets today, which none of the fixes above does. The steps are therefore:

1. Fix the skew in the clock balance step and recover the cell count, each as a trial at
   ``GRADE=150`` in a build folder of its own.
2. Set the 150 MHz power goal in energy and allow it in ``make check-grades``.
3. Build the head with ``GRADE=150``, and run the whole sign-off with ``signoff/stw150.toml`` and
   with ``signoff/stw.toml`` on the same layout, and the own checks on it.
