Arjuno-STW release note
=======================

Release 2.5
-----------

Release 2.5 mends a fault of the row alignment and lays the block out again, built at 150 MHz with
release 2.4's floorplan, grid, spare cells and settings. It is commit 00ac85b on main and replaces
release 2.4's layout. A clean checkout of that commit or of the head builds the layout and signs
it off at both grades with ``make signoff``. Its ``final.def`` has the SHA-256
``667de8048e600d0bec1315aa4e6f3d4329b0bab3ce9e168691eef7b968778157``. ``signoff run --release`` passed
with each configuration on it. ``make handoff`` and the extra decks were not run on it, so it is
not yet handed off. The
runs and layouts are in the run record Release 2.5. Release 2.4's layout is rebuilt only at its
own commit.

Changes against release 2.4:

- Two lines whose rows still run when the next window opens can wait at once, which a
  ``STAGGER`` write brings about. Release 2.4 kept one and lost the older line, unflagged.
- Lines are decided oldest first, and a line that completes in the cycle of an older one is
  dropped with ``FLAGS.line_overrun`` (interface note, Row periods and alignment).
- The bench's ``skew`` run has two segments that write ``STAGGER`` while a line waits.
- The ECO stage's marker move of release 2.4 is gone.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, both grades     SIGNOFF PASS, 31 checks each
release bars (``--release``)      SIGNOFF PASS with each configuration
planted faults, goals, record     7 of 7 caught, 7 of 7 met, 20 of 20 figures
bench                             16 of 16 items, latency 2,064 cycles, line period 2,080,
                                  2,048 output cycles
global route                      no gcell edge over capacity, tightest area 116%
detailed route                    no marker
setup, slow corner                +0.325 ns at 150 MHz, +1.158 ns at 133 MHz
hold, fast corner                 +0.052 ns
power, virus window               61.337 mW at 150 MHz (goal 61.9), 54.545 mW at 133 MHz
                                  (goal 55.0)
placed cells                      35,324 (goal 35,420), of them 420 spares
functional cells                  34,904 (goal 35,000)
cell area                         646,946 um2 (goal 650,000)
================================  ==========================================================

Release 2.4
-----------

Release 2.4 mends three faults of the row alignment and lays the block out again, built at
150 MHz, on one layout that signs off both speed grades, 150 MHz with ``signoff/stw150.toml`` and
133 MHz with ``signoff/stw.toml``. It is commit 534bda5 on main, and it replaces release 2.3's
layout. The abstract keeps release 2.3's outline, pins, layers, taps and blockages. A clean
checkout of that commit or of the head builds the layout and signs it off at both grades with
``make signoff``, and writes its views for the chip with ``make handoff``. Its ``final.def`` has
the SHA-256 ``35dfca964aa187beaf3a468afff42cc0b4308479a6c737ef1a067aacf12b5416``. The runs that released it and its layouts are in the run record
Release 2.4. Release 2.3's layout is rebuilt only at its own commit.

Changes against release 2.3:

- The row alignment keeps no period numbers (specification, Line store and row alignment). A
  line of ``STAGGER`` = 0xF starts as its rows end, and the last one comes when the sensors stop.
  A line whose rows end after further windows have opened is made, or dropped with
  ``FLAGS.line_overrun``. A start of line in a line's decision cycle that claims one of its
  buffers is dropped with ``FLAGS.row_overrun``.
- A line starts no earlier than the cycle after the last cycle of the window of its newest rows,
  and a line held when the next window opens keeps the rows that ``STAGGER`` selected then
  (interface note, Row periods and alignment).
- The interface note closes twenty outcomes that it left open or stated wrongly. The read window
  of a line is given at the ports, and BIST takes 10,887 ``pclk`` cycles from the start to
  ``done``.
- Global placement holds the ring node in the north band, and the north band's pins count among
  the cells that the spare groups serve.
- The ECO stage moves one flop two sites off a routing marker (``marker_moves``).
- The bench's ``skew`` and ``rows`` runs have five new segments, and the locked bench holds 96
  lines per case.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, 150 MHz         SIGNOFF PASS, 31 checks
sign-off verdict, 133 MHz         SIGNOFF PASS, 31 checks
release bars (``--release``)      SIGNOFF PASS with each configuration
planted faults, record, lock      7 of 7 caught, 20 of 20 figures, compared
bench                             16 of 16 items with the five new segments, latency 2,064
                                  cycles, line period 2,080, 2,048 output cycles
global route                      no gcell edge over capacity, tightest area 114%
detailed route                    no marker, and none at sign-off after the ECO stage's move
setup, slow corner                +0.315 ns at 150 MHz, +1.148 ns at 133 MHz
hold, fast corner                 +0.047 ns
pclk skew, slow / typ / fast      0.308 / 0.225 / 0.165 ns (0.6 allowed)
clock-pin slew, typical           91.4 ps (150 allowed)
IR at 1.25 x virus, VDD / VSS     0.431% / 0.428% at 150 MHz, 0.383% / 0.381% at 133 MHz
IR at 1.25 x BIST, worst group    0.375% at 150 MHz, 0.333% at 133 MHz, VDD, group 2
power, virus window               61.203 mW at 150 MHz (goal 61.9), 54.424 mW at 133 MHz
                                  (goal 55.0)
clock power, virus window         9.040 mW at 150 MHz, 8.046 mW at 133 MHz
placed cells                      35,254 (goal 35,420), of them 420 spares
functional cells                  34,834 (goal 35,000)
cell area                         645,547 um2 (goal 650,000)
spare reach                       308.1 um to a spare flop, 317.7 um to a full group, 154.6 um
                                  from the ring node to a ring group (400 allowed)
hold buffers                      656, 1.38% of the cell area
DRC, LVS                          0, clean
kit's extra DRC rules             no marker (``make drc-extra``, 57 min, on the same ``final.def``)
released runs on ``final.v``      12 of 12 pass at 6.667 ns
hand-off and models               24 views; models within 0.8 ps of the block at 150 MHz
abstract against release 2.3      same outline, pins, layers, taps and blockages; only the pins'
                                  antenna areas differ
CI                                6 passed, 0 failed, at 534bda5 (4 threads) and at 0f8e955
================================  ==========================================================

Open for release 2.4, beside the points of release 2.3 below:

- No bench case writes ``STAGGER`` while a line waits for its rows. A separate bench showed the
  outcome that the interface note states.
- The rise of the clock power, 0.826 mW at 150 MHz, was not traced.
- No metal-only change has been tried on the release 2.4 layout.

Release 2.3
-----------

Release 2.3 is release 2.2's netlist and floorplan with a reserve of spare cells, built at
150 MHz, on one layout that signs off both speed grades, 150 MHz with ``signoff/stw150.toml`` and
133 MHz with ``signoff/stw.toml``. It is commit f91ea84 on main, and it replaces release 2.2's
layout. It changes the base layers, and the abstract keeps release 2.2's outline, pins, layers,
taps and blockages. A clean checkout of that commit or of the head builds the layout and signs it
off at both grades with ``make signoff``, and writes its views for the chip with ``make
handoff``. Its ``final.def`` has the SHA-256
``374eb8c5a7b36abee785e7c5cc5b61c9bec204ee9310a3ac1182f97a429dd28f``. The runs that released it
and its trials are in the run record Release 2.3, and the metal-only trial in "Metal-only ECO
trial". The RTL, the testbench and the function are those of release 2.0. Release 2.2's layout is
rebuilt only at its own commit.

Changes against release 2.2:

- 30 groups of spare cells, 420 cells and 5,498 um2, stand among the logic (specification, Spare
  cells). A group holds a scan flop with reset, two ``nand2``, two ``nor2``, two inverters, a
  ``mux2``, an ``xnor2``, an ``a22oi``, a ``buf_4`` and three tie cells. Global placement adds them,
  and placement holds the gates and ties in place from then on.
- The spare flops are in the scan chains, which now hold 5,677 flops, and on the clock, reset and
  scan-enable trees.
- Sign-off's placed-cell goal is 35,000 plus the 420 spares. The functional cells keep the goal of
  35,000, which ``make check-spares`` checks with the spares' groups, places and reach.
- A metal-only ECO stage makes a change from the spare cells on the release database (ECO method,
  Metal-only changes), signed off with ``[frozen]`` base layers, pins, outline and ports
  (``eco/stw_metal.toml``).
- The equivalence check's layout step leaves out the unused spare flops, and the checks that need
  full parasitic coverage leave out the spare gates' open outputs.
- The hand-off views include the spare-cell list ``stw_spares.tsv``.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, 150 MHz         SIGNOFF PASS, 31 checks
sign-off verdict, 133 MHz         SIGNOFF PASS, 31 checks
release bars (``--release``)      SIGNOFF PASS with each configuration
planted faults, record, lock      7 of 7 caught, 20 of 20 figures, compared
global route                      no gcell edge over capacity, tightest area 115%
detailed route                    no marker after the second pass
setup, slow corner                +0.382 ns at 150 MHz, +1.215 ns at 133 MHz
hold, fast corner                 +0.043 ns
pclk skew, slow / typ / fast      0.250 / 0.161 / 0.121 ns (0.6 allowed)
clock-pin slew, typical           97.8 ps (150 allowed)
IR at 1.25 x virus, VDD / VSS     0.452% / 0.448% at 150 MHz, 0.402% / 0.398% at 133 MHz
IR at 1.25 x BIST, worst group    0.373% at 150 MHz, 0.332% at 133 MHz, VDD, group 2
power, virus window               60.199 mW at 150 MHz (goal 61.9), 53.536 mW at 133 MHz
                                  (goal 55.0)
clock power, virus window         8.214 mW at 150 MHz, 7.316 mW at 133 MHz
placed cells                      35,285 (goal 35,420), of them 420 spares
functional cells                  34,865 (goal 35,000)
cell area                         645,580 um2 (goal 650,000)
spare reach                       304.3 um to a spare flop, 337.9 um to a full group, 354.5 um
                                  from the ring node to a ring group (400 allowed)
hold buffers                      678, 1.42% of the cell area
DRC, LVS                          0, clean
kit's extra DRC rules             no marker (``make drc-extra``, 106 min)
line period, output, latency      2,080, 2,048 and 2,064 cycles
released runs on ``final.v``      12 of 12 pass at 6.667 ns
hand-off and models               24 views; models within 3.4 ps of the block at 150 MHz
abstract against release 2.2      same outline, pins, layers, taps and blockages; only the pins'
                                  antenna areas differ
metal-only trial                  no cell added, removed, moved or resized, 15 nets rerouted,
                                  Metal1 to Metal5 and Via1 to Via4 changed, not released
CI                                6 passed, 0 failed, at 6329082 and at 29980d4
================================  ==========================================================

Open for release 2.3, beside the points of release 2.2 below:

- The spares' reach is measured in straight lines, not by route.
- The function checks, power and IR of the metal-only trial were not run.
- The rise of the IR drop at 1.25 times the virus and the control and ring side's loss of margin
  were not traced.

Release 2.2
-----------

Release 2.2 is the release 2.1 netlist on a new floorplan, built at 150 MHz, on one layout that
signs off both speed grades, 150 MHz with ``signoff/stw150.toml`` and 133 MHz with
``signoff/stw.toml``. It is commit 6a0b6d1 on main, and it replaces release 2.1's layout. A clean
checkout of that commit or of the head builds the layout and signs it off at both grades with
``make signoff``, and writes its views for the chip with ``make handoff``. Its ``final.def`` has
the SHA-256 ``989d9615159d8dbf99b0dacd5fc749c2eac4718ca827c7659db8f3f43379e9cd``. The runs that
released it are in the run record Release 2.2, the routing cause that it removes in "Routing cause
on release 2.1", and its trials in "Floorplan of release 2.2". The RTL, the testbench and the
function are those of release 2.0. Release 2.1's layout is rebuilt only at its own commit.

Changes against release 2.1:

- The line-store macros stand in three columns with a street of 146.08 um between neighbouring
  columns, straight through all four rows, so that the nets between the channels and the north
  band cross the rows there instead of going round through the end gaps. The streets hold no
  cell rows beside the macros. Channel A is 153.38 um and channel B 191.18 um high, the west end
  gap 30.24 um, and the rows end flush with the east core edge (specification, Floorplan).
- The sensor pins follow their channels' mouths, the pixel outputs rose with row 3, and the ring
  and test pins moved along the south edge to the feet of the streets. No pin changed edge or
  layer, and the supply taps did not move (integration note, Pins).
- Each clock's trunks rise in the end gap or street nearest its port, ``rclk``'s in street 2.
- Global placement holds the window banks' registers in the north band.
- The global router's layer adjustments are 0.06 on Metal2 and 0 on Metal3 to Metal5, from the
  losses measured on release 2.1, where they were 0.65, 0.5, 0.15 and 0.15.
- The ECO stage repairs setup to 0.25 ns on the extracted wires, where it repaired to 0.05 ns.
- ``scripts/route_regions.tcl`` and ``route_regions.py`` measure a global route by region and
  layer, ``scripts/usage_map.py`` draws its usage, and the floorplan check holds the streets.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, 150 MHz         SIGNOFF PASS, 31 checks
sign-off verdict, 133 MHz         SIGNOFF PASS, 31 checks
release bars (``--release``)      SIGNOFF PASS with each configuration
planted faults, record, lock      7 of 7 caught, 20 of 20 figures, compared
global route                      no gcell edge over capacity (release 2.1: 6,045 edges)
detailed route                    no marker after the second pass
setup, slow corner                +0.336 ns at 150 MHz, +1.169 ns at 133 MHz
hold, fast corner                 +0.046 ns
pclk skew, slow / typ / fast      0.190 / 0.130 / 0.100 ns (0.6 allowed)
clock-pin slew, typical           103.3 ps (150 allowed)
IR at 1.25 x virus, VDD / VSS     0.428% / 0.429% at 150 MHz, 0.381% / 0.381% at 133 MHz
IR at 1.25 x BIST, worst group    0.389% at 150 MHz, 0.346% at 133 MHz, VDD, group 2
power, virus window               60.053 mW at 150 MHz (goal 61.9), 53.403 mW at 133 MHz
                                  (goal 55.0)
clock power, virus window         8.198 mW at 150 MHz, 7.299 mW at 133 MHz
static drop at the virus power    0.343% at 150 MHz, 0.305% at 133 MHz, VDD
placed cells                      34,951 (goal 35,000)
cell area                         641,550 um2 (goal 650,000)
synthesized cells                 28,532
hold buffers                      695, 1.49% of the cell area
DRC, LVS                          0, clean
kit's extra DRC rules             no marker (``make drc-extra``, 111 min)
line period, output, latency      2,080, 2,048 and 2,064 cycles
released runs on ``final.v``      12 of 12 pass at 6.667 ns
hand-off and models               23 views; models within 3.4 ps of the block at 150 MHz
abstract against release 2.1      same outline, layers, taps and blockages; the 121 moved pins
                                  differ
CI                                6 passed, 0 failed, at 6a0b6d1 and at f05c358
================================  ==========================================================

Open for release 2.2, beside the points of release 1.3 below:

- The released netlist is synthesized flat, so a change in one unit still redraws the others.
  The netlist built unit by unit routes on this floorplan, but places 91 more cells and keeps
  less setup margin.
- The router's tightest area reads 118% of what detailed routing can fill, on 0.9% of the die.
- No project check bounds the skew between an SRAM clock pin and its capture registers.
- The share of load repair that sign-off itself needs was not measured.
- No mutants were drawn for release 2.2, because its RTL is release 2.0's.
- The timing models are compared with the block at 150 MHz only.

Release 2.1
-----------

Release 2.1 is the release 2.0 RTL, built again at 150 MHz with a changed synthesis and flow, on
one layout that signs off both speed grades, 150 MHz with ``signoff/stw150.toml`` and 133 MHz
with ``signoff/stw.toml``. It is commit 65bef43 on main, and it replaced release 2.0's layout. A
clean checkout of that commit builds the layout and signs it off at both grades with ``make
signoff``, and writes its views for the chip with ``make handoff``. Its ``final.def``
has the SHA-256 ``2325081f6c7f4de34c92868d918312eb611132fe8369751e63ec96cc8be8e42b``. The runs
that released it are in the run record Release 2.1, and the closure of its layout in "Closure of
release 2.1". The RTL, the testbench and the function are those of release 2.0.

Changes against release 2.0:

- Synthesis maps the design flat and keeps the best of four draws (28,546 cells at 6.667 ns,
  where one draw gave 29,052). ``SYNTH_UNITS=apart`` builds the line path, the memory side and
  the units below them apart, which keeps every unit that a change does not touch equal, but that
  netlist placed with 5.2% more wire and its detailed routing did not close in any of the five
  layouts built from it, so the release is built flat. ``scripts/unit_cells.py`` compares two netlists unit by
  unit, and ``make check-unit-cells-fails`` runs in CI.
- The scan enable and reset trees are built of ``buf_1``, ``buf_2`` and ``buf_4`` leaves over a
  400 um span, since scan enable is timed only in ``shift`` and the reset only by recovery
  against one ``pclk`` period.
- The constraints limit the transition on every pin of the clock path, 0.24 / 0.15 / 0.13 ns at
  the slow / typical / fast corner (specification, Timing budget), and the hand-off constraints
  carry the same lines (integration note, Clock-path transition in the constraints). Each clock
  trunk has a ``buf_16`` repeater halfway. ``make check-clock-slew`` measures the limit in every
  mode and corner, where it printed SKIP before.
- The balance step takes a tree buffer one size up where its net is over 0.85 of the limit on the
  trial route, takes a ``pclk`` leaf one size down where its registers keep within 0.15 ns of slew
  and arrive 0.1 ns before the latest sink (482 of 711 leaves), and raises every SRAM clock pin
  that lies below the earliest register. Clock power at 133 MHz falls from 8.287 to 7.628 mW.
- The route stage sizes again, on the global routes and with no new cell, the cells of every
  path within 0.2 ns, and matches each clock's trunks apart. Sensor 3's word gate enable goes
  from +0.080 to +1.234 ns.
- The line store channel's tightest global-route area falls from 130% to 118% of what fits, and
  the overflow from 15,353 to 10,420.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, 150 MHz         SIGNOFF OPEN, placed-cells goal open
sign-off verdict, 133 MHz         SIGNOFF OPEN, placed-cells goal open
planted faults, record, lock      7 of 7 caught, 20 of 20 figures, compared
setup, slow corner                +0.229 ns at 150 MHz, +1.062 ns at 133 MHz
hold, fast corner                 +0.045 ns
pclk skew, slow / typ / fast      0.249 / 0.187 / 0.138 ns (0.6 allowed)
clock-pin slew, typical           102.3 ps (150 allowed)
IR at 1.25 x virus, VDD / VSS     0.399% / 0.392% at 150 MHz, 0.355% / 0.348% at 133 MHz
IR at 1.25 x BIST, worst group    0.413% at 150 MHz, 0.367% at 133 MHz, VDD, group 2
power, virus window               61.146 mW at 150 MHz (goal 61.9), 54.374 mW at 133 MHz
                                  (goal 55.0)
clock power, virus window         8.569 mW at 150 MHz, 7.628 mW at 133 MHz
static drop at the virus power    0.319% at 150 MHz, 0.284% at 133 MHz, VDD
placed cells                      35,456 (goal 35,000, open; ceiling 62,000)
cell area                         645,449 um2 (goal 650,000)
synthesized cells                 28,532
hold buffers                      713, 1.48% of the cell area
DRC, LVS                          0, clean
kit's extra DRC rules             no marker (``make drc-extra``, 106 min)
line period, output, latency      2,080, 2,048 and 2,064 cycles
released runs on ``final.v``      12 of 12 pass at 6.667 ns
hand-off and models               23 views; models within 1.4 ps of the block at 150 MHz
abstract against release 2.0      same outline, pins, layers, taps and blockages
CI                                6 passed, 0 failed, at 65bef43
================================  ==========================================================

Open for release 2.1, beside the points of release 1.3 below:

- ``signoff/pending`` holds the placed cells at both grades, 35,456 against 35,000. Synthesis,
  the high-fanout trees, the repair margins and setup repair were each tried and fell short or
  broke routing or timing (Closure of release 2.1, Cells).
- The released netlist is synthesized flat, so a change in one unit still redraws the others.
  The units built apart keep it local, but that netlist did not route.
- The share of load repair that sign-off itself needs was not measured.
- No mutants were drawn for release 2.1, because its RTL is release 2.0's.
- The timing models are compared with the block at 150 MHz only.
- The kit's density rules fail on the release 2.1 layout in the same 13 minimum-density rules,
  for want of metal fill.
- The release sign-off (``--release``) was not run, because the pending list is not empty.

Release 2.0
-----------

Release 2.0 is one layout built with the 150 MHz constraints that signs off both speed grades,
150 MHz with ``signoff/stw150.toml`` and 133 MHz with ``signoff/stw.toml``. It is commit
b03a849 on main, and it replaces release 1.3's layout. A clean checkout of that commit builds the
layout and signs it off at both grades with ``make signoff``, and writes its views for the chip
with ``make handoff``. Its ``final.def`` has the SHA-256
``031964b69c7e1f457292dfcc24ebee52e93b3466d6b9df66016c588e973ae452``. The runs that released it
are in the Runs record "Release 2.0 runs", and the closure of its layout in "Closure of release
2.0". The grade is the chip's choice of clock (integration note, Speed grades).

Changes against release 1.3:

- Each sensor channel registers its pixel at the port, and the dark-level offset is subtracted
  and clamped behind that register, in the packer's cycle. No cycle is added, and the latency
  stays at 2,064 cycles. A write of ``OFFSET`` now applies from the pixel sampled at its own edge,
  one pixel earlier, which the host's wait before ``enable`` hides (interface note, Dark-level
  offset). The two planted faults of the subtraction follow it.
- Every SRAM capture register is placed at its read pin, and the flow stops if a read pin drives
  any cell but its register or lies over 40 um from it.
- The clock balance step times its trial route with estimates foretold from the kit's extraction
  rules, and stops if the spread over every ``pclk`` sink there is over 0.35 ns. ``pclk`` skew at
  the slow corner falls from the trial's 0.620 ns to 0.274 ns.
- ``make signoff`` builds the layout at 150 MHz, runs sign-off at both grades side by side and
  the project's own checks at each, and every layout stage runs on four threads. ``GRADE=133``
  builds a trial at that period, not the released layout.
- The 150 MHz grade's power goal is 61.9 mW, the 133 MHz goal of 55.0 mW at the same energy per
  cycle, because the virus's power rises with the clock rate. ``make check-grades`` allows this
  one difference between the two configurations.
- The hand-off writes the constraints of each mode at each grade (``sdc/stw_MODE_GRADE.sdc``)
  and the model constraints of each grade. One set of timing models, written at 150 MHz, serves
  both.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict, 150 MHz         SIGNOFF OPEN, 30 checks pass, goals open
sign-off verdict, 133 MHz         SIGNOFF OPEN, 30 checks pass, goals open
planted faults                    7 of 7 fail the bench at each grade
setup, slow corner                +0.080 ns at 150 MHz, +0.913 ns at 133 MHz
hold, fast corner                 +0.047 ns
pclk skew, slow / typ / fast      0.274 / 0.190 / 0.143 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.409% / 0.402% at 150 MHz, 0.364% / 0.357% at 133 MHz
IR at 1.25 x BIST, worst group    0.409% at 150 MHz, 0.364% at 133 MHz, VDD, group 2
power, virus window               61.857 mW at 150 MHz (goal 61.9), 55.005 mW at 133 MHz
                                  (goal 55.0, open)
placed cells                      35,704 (goal 35,000, open; ceiling 62,000)
cell area                         652,690 um2 (goal 650,000, open)
hold buffers                      1.31% of the cell area (under 10%)
DRC, LVS                          0, clean
line period, output, latency      2,080, 2,048 and 2,064 cycles
================================  ==========================================================

Open for release 2.0, beside the points of release 1.3 below:

- ``signoff/pending`` holds the placed cells (35,704 against 35,000) and the cell area
  (652,690 um2 against 650,000 um2) at both grades, and the power at 133 MHz (55.005 mW against
  55.0 mW). Synthesis of the 2.0 RTL gives 575 cells more than release 1.3's, spread over units
  that the change does not touch, and three recoveries in the layout fell short or broke timing.
  The power at 133 MHz is 0.42 mW of clock power over release 1.3's.
- The line store channel's tightest global-route area reads 130% of what fits, over the trial's
  119%.
- The thinnest path is the word gate enable of sensor 3, +0.080 ns at 6.667 ns.
- The release sign-off (``--release``) was not run, because the pending list is not empty.

Release 1.3
-----------

Release 1.3 has the RTL and function of release 1.2. It is commit 659f2d0 on main. A clean
checkout of that commit builds and signs off the layout with ``make signoff`` and writes its views
for the chip with ``make handoff``. Its ``final.def`` has the SHA-256
``8985121e421bfe2c3ad8833899db3e80ca234a6720d310af70411ddbad8620d1``. The runs that released it
are in the Runs record "Release 1.3 runs". Its abstract has the outline, pins, pin layers, supply
taps and blocked layers of release 1.2's, so the chip takes it without a change at its top level.

Changes against release 1.2:

- The testbench grows and keeps every run and check of release 1.2. The ``resets_bypass`` run
  pulses each reset in test mode and checks the release cycle of each domain in both modes, the
  monitor holds the pixel and ring outputs to their reset values from the fall of their reset
  port in every run, and the ``bist_channels`` run checks rows stored during BIST in the channel
  of every sensor. The interface note gives the rules they check (Resets, and Resets, Test mode).
  The three items that release 1.2 left in ``signoff/pending`` are closed.
- The sign-off configuration plants six faults (``tests/faults``): the offset clamp removed,
  sensor 3 on sensor 2's offset field, the subtraction one low, the ``OFFSET`` fields of sensors
  1 and 2 crossed, and the reset bypass inverted or dropped. Each fails the bench.
- The ECO stage keeps 0.05 ns of hold at the fast corner on the extracted wires, at the ends that
  miss it only. Hold at the fast corner rises from +0.017 to +0.042 ns.
- ``make drc-density`` runs the kit's density rules, and ``make speed-study`` times the layout
  at 150 and 160 MHz, each outside the sign-off configuration.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict                  SIGNOFF PASS, 31 checks, locked limits compared
planted faults                    6 of 6 fail the bench
release goals                     met, 7 of 7 items
setup, slow corner                +0.179 ns
hold, fast corner                 +0.042 ns
pclk skew, slow / typ / fast      0.526 / 0.349 / 0.227 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.366% / 0.364% (2% allowed)
IR at 1.25 x BIST, worst group    0.359%, on VDD in group 2 (2% allowed)
power, virus window               54.54 mW (goal 55.0)
placed cells                      34,865 (goal 35,000, ceiling 62,000)
cell area                         646,351 um2 (goal 650,000)
hold buffers                      1.34% of the cell area (under 10%)
DRC, LVS                          0, clean; extra rules 0
line period, output, latency      2,080, 2,048 and 2,064 cycles
released runs on ``final.v``      12 of 12 pass
================================  ==========================================================

The release sign-off (``signoff run signoff/stw.toml --release``) on the same clean checkout gave
SIGNOFF PASS with nothing pending.

Open for release 1.3, beside the points of release 1.0 below:

- The kit's density rules fail for want of metal fill in 13 minimum-density rules, which the
  chip's fill must settle. No maximum is broken.
- The flow reads hold at the sensor ports about 15 ps above sign-off at the fast corner, so a
  port end at the flow's margin reaches sign-off with about 0.035 ns.
- A write of ``OFFSET`` in the middle of a row is not simulated, since the interface note leaves
  such a line undefined.

Release 1.2
-----------

Release 1.2 has the function of release 1.1, the dark-level offset per sensor included, built
full-layer from the RTL with the offset instead of as an ECO. It is commit bae79ac on main. A
clean checkout of that commit builds and signs off the layout with ``make signoff`` and writes its
views for the chip with ``make handoff``. Its ``final.def`` has the SHA-256
``2fd474536ce21bfc4b0cd51a38612858fd53db32fdf709b1d97c85e1e1eae24a``. The runs that released it
are in the Runs record "Release 1.2 runs". Its abstract has the outline, pins, pin layers, supply
taps and blocked layers of release 1.1's, so the chip takes it without a change at its top level.

Changes against release 1.1:

- The offset is part of ``rtl/``, the reference model and the generated cases, and the testbench
  equals its locked copy. ``OFFSET`` at ``0x000B`` behaves as in release 1.1. New case data in
  ``normal``, ``bist``, ``rows`` and ``skew`` catch five mutants that earlier runs passed (Runs, Mutants of release 1.2).
- The flow times as sign-off times. Synthesis, every layout stage and every project script read
  the platform's cell Liberty, the SRAM views are the kit's, and every stage sees the kit's via
  resistance. ``make flow-timing`` and ``make timing-correlation`` give the flow's timing of the
  final layout against sign-off's (Runs, Flow timing against sign-off).
- Fewer cells, less area and less power: timed placement keeps none of its own repair, the
  router's noise cures are off, the high-fanout trees of scan enable, reset and the BIST data bit
  are built again after placement repair and kept, synthesis maps balanced at high effort, the
  ECO stage also repairs setup on the extracted wires, and the clock tree's leaves aim at 0.11 ns
  of slew (Runs, Cell, area and power recovery of release 1.2).
- Synthesis drops registers that are constant from reset on and joins those that stay equal or
  complementary. The netlist has 5,647 flops, and the scan chains hold 778 flops (chain 0), 777
  (chains 1 to 6) and 207 (chain 7, ``rclk``).
- The timing models are written with the platform's cell Liberty, which sign-off reads, where
  those of releases 1.0 and 1.1 used the kit's newer copy.
- The sign-off configuration sets the release goals of 35,000 placed cells, 650,000 um2 of cell
  area and 55.0 mW in the virus window.
- The functional ECO is a generic method on the release database (``make eco-signoff
  ECO_PATCH=eco/NAME.patch``), and release 1.1's patch and its sign-off configuration have left
  the head. Release 1.1 is rebuilt from its own commit.

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict                  SIGNOFF PASS, 30 checks
release goals                     met, 7 of 7 items
setup, slow corner                +0.180 ns
hold, fast corner                 +0.017 ns
pclk skew, slow / typ / fast      0.526 / 0.349 / 0.227 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.366% / 0.364% (2% allowed)
IR at 1.25 x BIST, worst group    0.359%, on VDD in group 2 (2% allowed)
power, virus window               54.54 mW (goal 55.0)
placed cells                      34,862 (goal 35,000, ceiling 62,000)
cell area                         646,324 um2 (goal 650,000)
hold buffers                      1.33% of the cell area (under 10%)
DRC, LVS                          0, clean
line period, output, latency      2,080, 2,048 and 2,064 cycles
released runs on ``final.v``      12 of 12 pass
================================  ==========================================================

The release sign-off (``signoff run signoff/stw.toml --release``) on the same clean checkout gave
SIGNOFF PASS. The three open rows of ``signoff/pending`` stand under keys of the project's own
and were listed with it.

Open for release 1.2, beside the points of release 1.0 below:

- The kit's extra DRC rules were not run on the release 1.2 layout.
- Three mutant survivors need a testbench change, which the locked testbench does not allow: the
  reset bypass of either synchronizer, which acts only in test mode, and ``out_valid`` without
  its reset. Rows stored during BIST are checked in sensor 1's channel only.
- A write of ``OFFSET`` in the middle of a row is not simulated, since the interface note leaves
  such a line undefined.
- The flow reads setup lower than sign-off, by 97 ps on the worst endpoint of the release layout,
  from the router's extraction. Hold agrees within 5 ps at the fast corner. No fix was made.
- The release goals were set from the breakdown of release 1.1 before the recovery trials ran.

Release 1.1
-----------

Release 1.1 is release 1.0 plus a programmable dark-level offset per sensor, made as a functional
ECO on the routed database of release 1.0. It is commit 00bc0e6 on main. A clean checkout of that
commit rebuilds release 1.0 unchanged with ``make signoff`` (its ``final.def`` has the SHA-256
``ed0c84375d148ae45f4b3780837c7451e7a9fe7a499520e5260af51391cbcaf4`` of release 1.0), builds and
signs off release 1.1 with ``make eco-signoff``, and writes its views for the chip with ``make
eco-handoff``. The runs that released it are in the Runs record "Release 1.1 runs".

Changes against release 1.0:

- ``OFFSET`` at ``0x000B`` ("RW, idle", reset 0), four 12-bit fields, and each pixel of sensor
  *s* becomes ``max(p - offset_s, 0)`` ahead of its port register, with no added cycle. The host
  waits 4,160 ``pclk`` cycles between the ``OFFSET`` write and ``enable``. Release 1.0 answers
  ``0x000B`` with status ``0x03``.
- The change is the patch ``eco/offset.patch`` of the RTL, reference model and testbench, with
  the generated cases ``offset`` and ``workload_offset``. The released ``rtl/``, ``model/``,
  ``tb/`` and flow scripts are unchanged.
- The ECO scripts (patch from the netlists, patch on the database, incremental route and setup
  repair, the release ECO stage with every start cell held) and the sign-off configuration
  ``signoff/stw_offset.toml`` with a ``[frozen]`` table on the release database and the ECO's
  own goals.
- The timing models change at the ``sensor_pixel`` inputs, whose setup now includes the
  subtractor; the worst sensor input path keeps +0.312 ns of the 3.0 ns budget.
- The scan chains hold 781 flops (chains 0 to 5), 775 (chain 6) and 207 (chain 7, ``rclk``).
- At the head since release 1.2, the patch, its sign-off configuration and its synthesis
  constraints are gone, since the change is in the RTL. The ECO targets take a change as
  ``ECO_PATCH``, and release 1.1 is built only from commit 00bc0e6.

================================  ==========================================================
figure                            release 1.1 (ECO layout, ``signoff/stw_offset.toml``)
================================  ==========================================================
sign-off verdict                  SIGNOFF PASS, 30 checks, locked limits compared
``[frozen]`` and ECO goals        pass: 0 start cells moved, 1,535 added, 535 removed,
                                  3,484 nets rerouted
setup, slow corner                +0.312 ns
hold, fast corner                 +0.024 ns
pclk skew, slow / typ / fast      0.352 / 0.222 / 0.174 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.376% / 0.365% (2% allowed)
IR at 1.25 x BIST, worst group    0.331% VDD (2% allowed)
power, virus window               55.96 mW
placed cells                      38,398 (ceiling 62,000)
DRC, LVS                          no marker, clean
line period, output, latency      2,080, 2,048 and 2,064 cycles
================================  ==========================================================

The release sign-off of the ECO configuration (``--release``) on the same clean checkout gave
SIGNOFF PASS with 31 checks and nothing pending.

Open for release 1.1, beside the points of release 1.0 below:

- A write of ``OFFSET`` in the middle of a row is not simulated, since the interface note leaves
  such a line undefined.
- The mutant draw of the patched design placed no mutant in the new offset logic. Its three
  survivors lie in unchanged logic and have no better test yet.
- The kit's extra DRC rules were not run on the release 1.1 layout.
- The ECO's goals were written after its first attempts had run, and the bound on added cells was
  raised once (Runs, Release 1.1 ECO).

Release 1.0
-----------

Release 1.0 of Arjuno-STW, the sensor stitching and distortion-correction block, is commit
2fab92a on main. A clean checkout of that commit rebuilds the signed-off layout with ``make
signoff`` and the views for the chip with ``make handoff``. The runs that released it are in the
Runs record "Release 1.0 runs".

Contents
^^^^^^^^

- RTL at freeze (commit 495f64c), ``TAPS`` = 6, with the reference model, the bench cases and the
  self-checking testbench
- constraints for the ``func``, ``mbist`` and ``shift`` modes, the sign-off configuration and the
  locked limits
- the flow from synthesis to GDS, with the fixed outline, the clock skew fix, the clock spread
  against virus-load hot spots and the ECO stage that checks its own reroute
- the project's own checks (scan shift, four-state reset, ``pclk`` skew, hold share, IR margin,
  BIST drop and energy, equivalence of the final netlist, TM2.bR, supply taps)
- the hand-off: GDS, LEF with antenna areas and an open keep-out below TopMetal1, Liberty per
  corner, final netlist, SPEF per corner, SDC per mode and the drop maps of both rails, each with
  its check
- the specification, interface note, unit note, review table, integration notes and run records

Results
^^^^^^^

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict                  SIGNOFF PASS, 30 checks, locked limits compared
setup, slow corner                +0.659 ns
hold, fast corner                 +0.038 ns
pclk skew, slow / typ / fast      0.356 / 0.226 / 0.176 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.376% / 0.363% (2% allowed)
IR at 1.25 x BIST, worst group    0.327% VDD, 0.320% VSS (2% allowed)
power, virus window               55.61 mW
placed cells                      37,398 (ceiling 62,000)
DRC, LVS                          no marker, clean; extra rules no marker
line period, output, latency      2,080, 2,048 and 2,064 cycles
================================  ==========================================================

The release sign-off (``signoff run signoff/stw.toml --release``) on the same clean checkout gave
SIGNOFF PASS with 30 checks and nothing pending. It leaves the kit's extra DRC rules out for a
block of this size, so they were run once on the release layout with the variant configuration of
``make drc-extra``, and found no marker.

Open
^^^^

Nothing stands in ``signoff/pending``. Not checked, or only estimated:

- the kit's density rules, which the configuration leaves off
- glitch power, electromigration, dynamic drop and IR at corners other than typical
- the macro power of BIST, which is an estimate from the Liberty's scalar energies, and the cell
  power of the BIST run, which comes from RTL activity
- two surviving mutants in the control draw, which change nothing at the ports that the interface
  note fixes
