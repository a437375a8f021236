BIST power beside the virus run
===============================

Memory BIST runs March C- on the 14 macros in five groups, each sensor's row of three line stores
and then both phase tables. The IR sign-off judges only the virus window of the workload run, so
review finding R8 asks whether BIST loads the grid more. We judge the BIST run as the
specification judges the virus: the static drop of each rail at 1.25 times the load must stay
within 2% of 1.2 V (24 mV), here over the whole BIST run and over each group alone.

The run below is ``make check-bist-power`` on the final layout ``build/layout_c`` with the
parasitics and report of its whole sign-off (``CHECK_DEF=build/layout_c/final.def
CHECK_SPEF_DIR=build/signoff/c/parasitics CHECK_REPORT=build/signoff/c/report.json``). It took
1.5 to 3 minutes at 4 threads, depending on the load of the machine.

Method
------

- The testbench runs ``+test=bist`` and ``+test=workload`` on the RTL in the simulator, with the
  kit's SRAM models under ``FUNCTIONAL``. ``scripts/bist_window.sv`` adds a second top. In the
  BIST run it marks the window from the first group's ``bist_select`` to ``bist_done`` and the
  start of each group, and dumps the design over it. In the workload run it takes the virus
  window from the sign-off report, and the check fails unless the run prints the same window.
- A counter bound into both SRAM models samples the macro pins at each rising clock edge. It
  counts cycles by the state of ``A_BIST_EN``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BIST_MEN``,
  ``A_BIST_WEN`` and ``A_BIST_REN``, and the rising and falling edges of every input, split by
  the enable of its port.
- ``scripts/bist_energy.py`` prices the counts with the macro Liberty at the typical corner. Each
  cycle takes the clock-pin groups whose ``when`` holds in the counted state, on both ``A_CLK``
  and ``A_BIST_CLK`` (both are ``pclk``). Each input edge takes the pin's rise or fall energy
  under its enable, and leakage is added. Every one of these groups is scalar in the kit's
  Liberty, so slew and load do not enter. The result is an estimate.
- ``scripts/bist_power.tcl`` reads the layout, both typical Liberties, ``constraints/func.sdc``
  and the typical SPEF, sets the RTL activity of each window and takes the timer's power for the
  cells. The macros take the priced power (``set_pdnsim_inst_power``).
- ``analyze_power_grid`` solves VDD and VSS with the five TopMetal2 taps of the rail as 10 um
  sources, taken from the DEF by ``scripts/supply_sources.py``. The solve is linear in the load,
  so the drop at 1.25 times the power is 1.25 times the solved drop. The sign-off's virus load of
  layout c solved at 1.0 and 1.25 times gave 3.78 and 4.73 mV on VDD.
- ``scripts/bist_ir_map.py`` draws the drop of the whole run and of the worst group on each rail.
- The check fails when the drop on either rail in any window exceeds 24 mV. It also fails when
  the DEF is not the layout that the report signed (its SHA-256 among the report's inputs), and
  when an input, a report section, a count, a timer report or a solver result is missing.

Cause of the earlier macro figure
---------------------------------

The earlier run read 25.30 mW in the macros, against about 16.5 mW by hand from the clock-pin
tables. Two things were seen.

The Liberty also prices every input edge, whether the port is enabled or not. Each
``A_BIST_DIN`` bit of a line store takes 0.1761 pJ rising and 0.0741 pJ falling with
``A_BIST_MEN`` high, and 0.1746 and 0.0732 pJ with it low (a phase table 0.2390 and 0.0965, 0.2174
and 0.0952). The BIST data and address reach the BIST port of all 14 macros, so they toggle at the
11 or 12 macros not under test throughout the run. These input edges draw 9.82 mW of the BIST
run's macro power, against 0.69 mW in the virus window. The earlier hand figure left them out.
The earlier 11.6 mW with ``A_BIST_MEN`` held low is what the timer gives when those pins keep
their activity, as the variants below show.

The timer evaluates each ``when`` condition from the duties of its pins as if they were
independent. Our wrappers drive ``A_REN`` with the complement of ``A_WEN``, and ``A_BIST_REN``
with that of ``A_BIST_WEN``. A line store under test reads in half its cycles and writes in the
other half, so the timer weighs ``MEN & WEN & !REN`` (48.44 pJ), ``MEN & WEN & REN`` (55.14 pJ),
``MEN & !WEN & REN`` (37.82 pJ) and ``MEN & !WEN & !REN`` (0 pJ) at a quarter each. That gives
35.35 pJ a cycle against 43.13 pJ for the states that occur, and half of the weight falls on two
states that never occur. On one macro linked from Liberty alone, the router's timer and OpenROAD's
gave the same figures, per cycle including 0.31 pJ of the idle functional port:

==============================================================  ==============
pin duties (densities 0)                                        timer, pJ
==============================================================  ==============
``A_BIST_MEN`` 1, ``A_BIST_WEN`` 0, ``A_BIST_REN`` 1 (read)     38.13
``A_BIST_MEN`` 1, ``A_BIST_WEN`` 1, ``A_BIST_REN`` 0 (write)    48.75
``A_BIST_MEN`` 1, ``A_BIST_WEN`` 0.5, ``A_BIST_REN`` 0.5        35.66
==============================================================  ==============

Priced the same way from our counted duties, the macros come to 25.295 mW in the BIST run, and
the timer reports 25.295 mW. The same holds for each macro of each group to the third decimal.
In the design, on the BIST run of the final layout, the timer gives:

=======================================================  ==========
macro pin activity                                       macros, mW
=======================================================  ==========
as annotated                                             25.295
``A_BIST_MEN`` at duty 0, other pins as annotated        11.628
and the data, address and mask pins quiet                1.856
and every pin but the two clocks quiet                   1.842
=======================================================  ==========

The timer is therefore about 10% low on the macros in the BIST run and 4% low in the virus
window, where reads and writes are rarer. The check uses the priced figure for the macros.

Hand count against the timer
----------------------------

Cycles are counted per macro at each rising ``pclk`` edge. No macro is ever enabled without a read
or a write, because ``A_REN`` is the complement of ``A_WEN``. "Disabled" means that the selected
port is not enabled while the clock runs.

======================================  ==================================  ===========  ======  ===========  ===========
window and macro                        cycles                              clock        inputs  priced       timer
                                                                            (mW)         (mW)    (mW)         (mW)
======================================  ==================================  ===========  ======  ===========  ===========
BIST run, each line store               1,280 BIST reads, 1,280 BIST        1.435        0.639   2.075        1.849-1.851
                                        writes, 8,324 disabled
BIST run, each phase table              320 BIST reads, 320 BIST writes,    0.563        1.074   1.637        1.550
                                        10,244 disabled
BIST run, all 14                        10,884 each                         18.352       9.818   28.172       25.295
sensor 2 group, line store under test   1,280 BIST reads, 1,280 BIST        5.792        0.641   6.433        5.396
                                        writes
sensor 2 group, all 14                  2,560 each                          18.681       9.779   28.463       25.516
virus, each phase table                 19,712 reads, 288 disabled          5.166        0.036   5.202        5.267, 5.239
virus, each line store                  750 to 1,076 reads, 768 or 926      0.516-0.597  0.051   0.567-0.649  0.511-0.591
                                        writes, the rest disabled
virus, all 14                           20,000 each                         17.036       0.686   17.724       17.098
======================================  ==================================  ===========  ======  ===========  ===========

Leakage adds 0.002 mW to each total. The timer's virus figures are the sign-off's, from the
gate-level activity of the workload run. Our counts come from the RTL run, and priced as the timer
prices them they give 16.973 mW, so 0.125 mW of the sign-off's figure lies in the activity, which
we did not follow further.

The BIST run draws 28.17 mW in the macros against 17.72 mW in the virus window, 1.59 times as
much (1.48 times on the timer's figures). Each line-store group draws 28.46 mW, 1.61 times the
virus. The block's total under BIST stays lower, 39.1 mW against 55.6 mW.

IR drop
-------

The drops are at 1.25 times the load. The virus row takes the sign-off's drops, solved at 1.0
times, and multiplies them by 1.25.

===================  =====================  ========  ========  ======  =====  ======  =====
window               time (ns)              total mW  macro mW  VDD mV  VDD %  VSS mV  VSS %
===================  =====================  ========  ========  ======  =====  ======  =====
whole BIST run       113,733.8 - 195,363.8  39.14     28.17     3.55    0.296  3.52    0.293
sensor 0 group       113,733.8 - 132,941.2  40.61     28.59     3.48    0.290  3.52    0.293
sensor 1 group       132,941.2 - 152,141.2  40.19     28.46     3.77    0.314  3.72    0.310
sensor 2 group       152,141.2 - 171,341.2  40.28     28.46     3.92    0.327  3.84    0.320
sensor 3 group       171,341.2 - 190,541.2  38.29     28.46     3.82    0.318  3.84    0.320
phase tables group   190,541.2 - 195,363.8  32.86     23.03     2.50    0.208  2.48    0.207
virus (sign-off)     80,917.5 - 230,917.5   55.61     17.10     4.51    0.376  4.35    0.362
===================  =====================  ========  ========  ======  =====  ======  =====

The sensor 0 group holds the entry cycles and the table group the exit cycles. The busiest group
by power is sensor 0's (40.61 mW). The worst VDD drop falls in sensor 2's group, 3.92 mV at
(465, 482) um on the first macro of that row. VSS reads 3.84 mV in the groups of sensors 2 and 3,
in sensor 2's at (536, 563) um in the cell rows just north of its macros. Every window stays below
the virus run and far below the 24 mV limit. The check prints::

   PASS bist_power: static drop at 1.25 x BIST power, worst 3.92 mV (0.327%, limit 2% = 24.0 mV)
   on VDD in group2; whole run VDD 3.55 mV, VSS 3.52 mV; busiest group0 (40.61 mW) VDD 3.48 mV,
   VSS 3.52 mV; build/layout_c/final.def
   BIST macro power 28.17 mW against the virus's 17.72 mW, ratio 1.59 (estimate from pin states
   and the typical Liberty; the timer's 25.30 and 17.10 mW, ratio 1.48)

Our solver set-up, loaded with the sign-off's own instance powers of the virus window, gives 3.78
mV on VDD and 3.74 mV on VSS against the sign-off's 3.61 and 3.48 mV, so it reads 5 to 8% high.

``bist-vdd-drop.png`` and ``bist-vss-drop.png`` show sensor 2's group, written by
``scripts/bist_ir_map.py`` from the check's voltage files (the check writes the same maps for the
whole run and the worst group into its work folder). Each 10 um square shows its worst drop, and
each macro is filled with the drop at its worst supply pin, since the solver gives a macro one
node per pin. The black squares are the five taps of the rail and the hatched corner is the
keep-out.

Before and after
----------------

==========================  ==========================  ==============================
figure                      earlier check, layout b     this check, layout c
==========================  ==========================  ==============================
macro power, BIST run       25.30 mW (timer)            28.17 mW priced, 25.30 timer
limit judged                macros at most 1.25 x       drop at 1.25 x BIST power
                            virus (21.38 mW)            within 2%, both rails, each
                                                        group
VDD drop                    3.40 mV at 1.0 x, whole     3.92 mV at 1.25 x, worst group
                            run                         (3.55 whole run)
VSS drop                    not computed                3.84 mV at 1.25 x, worst group
verdict                     FAIL (macro limit)          PASS
==========================  ==========================  ==============================

The new check on layout b read 4.69 mV on VDD and 3.98 mV on VSS in sensor 2's group, and passed.

Failing cases
-------------

``make check-bist-power-fails`` showed each check failing:

- a copy of the layout with every Metal5, TopMetal1 and TopMetal2 strap 0.08 um wide, signed by a
  copy of the report: ``FAIL bist_power: static drop at 1.25 x BIST power, worst 117.49 mV
  (9.791%, limit 2% = 24.0 mV) on VDD in group2``
- the report without its IR section: ``FAIL bist_power: no virus drop per rail``
- a missing report: ``FAIL bist_power: missing build/bist/missing.json``
- counts whose states do not add up to the cycles (``tests/cases/bist_counts_bad.log``):
  ``FAIL bist_energy: ... states do not add up to 2561 cycles``
- a missing simulator log for ``make check-bist-energy``

Open points
-----------

- The cells take RTL activity. Only 5,340 nets carry a dumped signal and the timer propagates the
  rest, and glitch power is left out. On layout b the same annotation gave 36.5 mW in all from
  the router's timer and 40.2 mW from OpenROAD's, with 25.30 mW of macros in both, so the cell
  figure is uncertain by about 10%. No gate-level BIST run was made.
- The pricing follows the Liberty as it is written. Both ports' clock groups are priced in every
  cycle, the input energies do not depend on ``A_BIST_EN``, and an edge's enable is the one
  sampled at the clock edge after it.
- About 9.8 mW of the BIST run's macro power is input power at macros not under test. It would
  fall if the BIST data and address stood still outside a macro's group. That is a design change
  and was not made.
- Electromigration, dynamic drop and the other corners were not computed. The virus drops in the
  table are the sign-off's, and only its whole virus load was solved with our set-up.
