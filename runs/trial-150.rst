Trial layout at 150 MHz
=======================

The 150 MHz speed grade runs ``pclk`` at 6.667 ns in ``func`` and ``mbist`` and keeps every other
bar of the 133 MHz grade. We built release 1.3's RTL with the 150 MHz constraints from synthesis
to GDS, with the floorplan and settings of the head, and timed it with sign-off at 150 MHz. The
layout signs off timing at 150 MHz with +0.134 ns of setup and +0.045 ns of hold. It misses the
``pclk`` skew bar at the slow corner (0.620 ns against 0.6 ns), and the release goals for placed
cells and power. This layout is a trial and is not released.

One place for the period
------------------------

``constraints/grades.sdc`` holds the ``pclk`` period of each grade (7.5 ns for ``133``, 6.667 ns
for ``150``), chosen by ``SPEED_GRADE``. Every mode's SDC reads it first. ``func`` and ``mbist``
take their ``pclk`` period from it, and the crossing and reset-release bounds of
``crossings.sdc`` and ``interfaces.sdc`` are one such period in every mode, ``shift`` included.
An SDC read without a grade, or with an unknown one, stops with an error. Synthesis reports a
failed constraint only as a warning, so the synthesis script now stops when the constraints leave
``pclk`` or ``rclk`` undefined.

Sign-off gives the grade as ``vars = { SPEED_GRADE = ... }`` in each mode of ``signoff/stw.toml``
(``133``) and ``signoff/stw150.toml`` (``150``). The flow takes it from make's ``GRADE`` (133 by
default), which is exported and written into the command of every stage that reads the
constraints, so that a change of grade rebuilds synthesis and each later stage. ``make
grade-design GRADE=150`` writes ``build/grades/design150.json`` from ``design.json`` with the
``pclk`` period and target at 6.667 ns and nothing else changed. ``make check-grades``, which CI
runs before the function checks, fails when ``signoff/stw150.toml`` differs from
``signoff/stw.toml`` in anything but the limits file, the design file and the grade of each mode.

``make check-grades-fails`` showed each check failing once. The design without ``pclk`` wrote no
file, and the configuration with one goal changed and the one with ``func`` at the other grade
failed with::

   FAIL grade_design: build/grades/fails/no_pclk.json has 0 pclk clocks, not one
   FAIL compare_grades: build/grades/fails/goal.toml: goal[0].max is 36000, not 35000
   FAIL compare_grades: build/grades/fails/mode.toml mode func does not set SPEED_GRADE = "150" alone

``GRADE=140`` stops make before any stage, and ``constraints/func.sdc`` sourced in a plain Tcl
session without a grade stopped::

   Makefile:31: *** constraints/grades.sdc gives no pclk period for the speed grade 140.  Stop.
   no speed grade: set SPEED_GRADE to one of 133 150

Synthesis without a grade stopped on the script's own check, that ``constraints/func.sdc``
defines no clock ``pclk``, and wrote no netlist (log excerpt in ``tools/logs/trial-150.txt``).

The 133 MHz grade is unchanged
------------------------------

We timed release 1.3's layout (``$R13/flow``, where ``$R13`` is the build folder of release 1.3's
release run) with the new constraints, from the working tree that became commits 33cab1d and
082479d::

   signoff run signoff/stw.toml -D layout=$R13/flow \
      --only lock,design,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
      --out build/signoff/grade133 -j 4

All ten checks passed. Every figure of the run that release 1.3's report also carries is equal to
the last digit, and so is the text of every item of ``slack``, ``sdc``, ``constrained``,
``exceptions``, ``clocks`` and ``electrical``:

=====  ===============  ===========  =============
mode   check            this run     release 1.3
=====  ===============  ===========  =============
func   setup, slow      +0.179178    +0.179178
func   hold, fast       +0.042114    +0.042114
mbist  setup, slow      +0.179178    +0.179178
mbist  hold, fast       +0.042114    +0.042114
shift  setup, slow      +1.242833    +1.242833
shift  hold, fast       +0.042114    +0.042114
all    longest bound    7.5          7.5
=====  ===============  ===========  =============

``make gds THREADS=4`` in ``build/flow`` took 8 min from synthesis to GDS. Its ``synth.v``,
``place.def``, ``route.def`` and ``final.v`` equal release 1.3's byte for byte, and its
``final.def`` has the SHA-256 of release 1.3, ``8985121e…20d1``. The GDS differs from release
1.3's only in the creation and modification dates of the library and structure records (1,674
bytes, same length).

Method at 150 MHz
-----------------

The flow ran in its own build folder, with every stage's database saved as the flow saves it::

   make route BUILD=build/flow150 GRADE=150 THREADS=4
   make gds BUILD=build/flow150 GRADE=150 THREADS=4

The ECO stage closed in one round, so no trial step was needed to write the final views. The
layout was then timed by sign-off, its placement read, and the study of release 1.2 repeated on it
with the 6.667 ns control held to this run. Sign-off also timed the same layout with the 133 MHz
configuration::

   signoff run signoff/stw150.toml -D layout=build/flow150 --only lock,design,corners,parasitics,\
      slack,clocks,electrical,sdc,constrained,exceptions,power --out build/signoff/trial150 -j 4
   signoff run signoff/stw150.toml -D layout=build/flow150 --only placement --out build/signoff/trial150_placement -j 2
   signoff run signoff/stw.toml -D layout=build/flow150 --only corners,parasitics,slack,clocks,\
      electrical,sdc,constrained,exceptions,power --out build/signoff/trial150_at133 -j 4
   make speed-study GRADE=150 THREADS=4 BUILD=build/flow150 SIGNOFF_RUN=build/signoff/trial150 SPEED=build/speed150
   make speed-paths GRADE=150 BUILD=build/flow150 SIGNOFF_RUN=build/signoff/trial150 SPEED=build/speed150

The power figure of ``trial150_at133`` was read again in a clean clone of commit dc93e9e
(``--only power``, ``build/signoff/trial150_at133_power``), because the working tree held
uncommitted changes while the first run read it. Both gave 54.69 mW. The static drop at
150 MHz was judged in the same clean clone with ``signoff/stw150.toml`` (``--only power,ir``,
``build/signoff/trial150_ir``), and ``make check-ir-margin`` read its report.

Flow stages
-----------

Synthesis at 6.667 ns built nearly the netlist of 7.5 ns. Its estimate met the period with 0.01 ns
to spare (0.03 ns at 7.5 ns), and the latest path is the same, ``map_step_two[0]`` into
``u_mapper0.x[47]``. The flow's own setup and hold at the slow corner, on the estimates of each
stage and after the stage's repair, and the ECO stage's view on the extracted wires:

==============================  ==================  ===================
stage                           133 (build/flow)    150 (build/flow150)
==============================  ==================  ===================
synthesis, cells                28,499              28,477
placement, WNS / TNS            -1.15 / -22.95      -4.64 / -54.23
clock tree, setup / hold        +0.61 / +0.09       +0.24 / +0.10
global route, WNS / TNS         -0.23 / -0.33       -2.74 / -8.57
routed, setup / hold            +0.04 / +0.13       +0.06 / +0.11
ECO before, setup / fast hold   -0.554 / +0.022     -0.367 / +0.016
ECO after, setup / fast hold    +0.082 / +0.054     +0.053 / +0.052
ECO rounds                      2                   1
==============================  ==================  ===================

The placement stage repairs load and slew only, and the setup repair after the clock tree took
the -4.64 ns of the placement estimate to +0.24 ns. The global route lost 2.74 ns on the estimates,
which the routing stage's repair gave back, and the ECO stage mended the last -0.367 ns on the
extracted wires with 13 added and 24 resized cells.

Sign-off timing at 150 MHz
--------------------------

``build/signoff/trial150``: every check run passed (``lock``, ``design``, ``corners``,
``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``
and ``power``), with ``period_ns`` 6.667 and ``max_delays_ns`` 6.667.

=====  =========  ==========  ==========  =========================
mode   corner     setup (ns)  hold (ns)   at 133 MHz, setup / hold
=====  =========  ==========  ==========  =========================
func   slow       +0.134      +0.167      +0.967 / +0.167
func   typical    +1.386      +0.099      +2.219 / +0.099
func   fast       +2.087      +0.045      +2.920 / +0.045
mbist  all        as func     as func     as func
shift  slow       +0.556      +0.167      +1.389 / +0.167
shift  fast       +4.416      +0.045      +5.249 / +0.045
=====  =========  ==========  ==========  =========================

The last column is the same layout timed with the 133 MHz configuration
(``build/signoff/trial150_at133``). ``shift`` loses 0.687 ns at
the slow corner against release 1.3 because its worst path is a crossing, now bounded to 6.667 ns.
Sign-off's ``clock_skew_ns`` is 0.507 ns (release 1.3: 0.401 ns) and its clock latency 2.009 ns
(1.932 ns).

Path classes
------------

The classes, the sessions and the summary are those of the speed study of release 1.2. The control
matched sign-off's figures to 0.1 ps in both modes (``func`` setup +0.1337 ns, hold +0.1667 ns at
the slow and +0.0451 ns at the fast corner), and every sensor input and pixel output kept 3.0 and
3.75 ns of external delay with 0.225 ns of uncertainty. ``mbist`` gives ``func``'s figures in every
class. Setup at the slow corner at 6.667 ns, worst slack in ns with failing and timed endpoints,
beside release 1.2's layout timed at 6.667 ns in that study:

=========================  ============  ==================  ==================
class                      timed, trial  release 1.2         trial 150
=========================  ============  ==================  ==================
SRAM read                  704           -0.601 (4)          +0.134
SRAM inputs                1,708         +0.402              +0.919
line store read mux        192           -0.653 (14)         +0.567
mapper                     477           -0.269 (14)         +0.147
window bank                908           +0.268              +0.577
tap select and FIR         805           -0.162 (14)         +0.462
blend                      157           +0.146              +0.527
sensor input               56            -0.188 (30)         +0.158
pixel output               27            +1.389              +1.406
memory side logic          910           -0.619 (3)          +0.150
memory BIST                66            -0.196 (1)          +1.256
control and ring side      587           -0.073 (1)          +0.693
reset recovery             1,848         +1.685              +1.031
scan data inputs           5,639         +3.031              +2.687
crossings and reset ports  1,096         +1.243 (at 7.5)     +0.556
worst of all                             -0.653              +0.134
total negative slack                     -13.446             0
=========================  ============  ==================  ==================

No class fails at 6.667 ns. Release 1.2's crossings kept the 7.5 ns bound, and the trial's are
bounded to 6.667 ns. Hold at the fast corner is the same at every period, and no class fails:

=========================  ===========  =========  =========================  ===========  =========
class                      release 1.2  trial 150  class                      release 1.2  trial 150
=========================  ===========  =========  =========================  ===========  =========
SRAM read                  +1.682       +1.648     sensor input               +0.036       +0.049
SRAM inputs                +0.017       +0.045     pixel output               +0.168       +0.182
line store read mux        +0.267       +0.233     memory side logic          +0.124       +0.150
mapper                     +0.152       +0.173     memory BIST                +0.165       +0.177
window bank                +0.135       +0.161     control and ring side      +0.121       +0.132
tap select and FIR         +0.161       +0.139     reset recovery             +0.488       +0.530
blend                      +0.164       +0.174     scan data inputs           +0.086       +0.090
=========================  ===========  =========  =========================  ===========  =========

At 6.25 ns, which the study also times, the trial fails in four classes: SRAM read -0.283 ns
(15 endpoints, all on the phase tables), mapper -0.270 ns (10), sensor input -0.259 ns (29) and
memory side logic -0.267 ns (4), with -8.124 ns in total.

SRAM clock to output
^^^^^^^^^^^^^^^^^^^^

===============================  ==========  ========  ================  ===========  ===========
macro                            Liberty     derated   slew / load       left         worst read
===============================  ==========  ========  ================  ===========  ===========
RM_IHPSG13_1P_256x48_c2_bm_bist  5.346 ns    5.613 ns  51 ps / 27.2 fF   +0.829       +0.594
RM_IHPSG13_1P_64x64_c2_bm_bist   5.249 ns    5.511 ns  58 ps / 30.3 fF   +0.931       +0.134
===============================  ==========  ========  ================  ===========  ===========

"Left" is what 6.667 ns leaves after the derated arc and the setup uncertainty. In release 1.2 the
line store's worst pin drove 46.3 fF, and its worst read had -0.601 ns.

What was recovered, and how
---------------------------

Synthesis, placement and repair at 6.667 ns recovered every class that failed on release 1.2's
layout. The worst path of each class was reported in full (``make speed-paths``, file
``build/speed150/class_paths.rpt``), and those of the tightest classes read as follows.

- **Line store read** (+0.594 ns). ``A_DOUT`` drives its capture register with no cell between,
  where release 1.2's worst read went through a buffer into 250 fF. The capture clock arrives
  0.088 ns before the macro's::

     0.0482    0.0003    1.9244 ^ u_memory_side.u_store1.u_macro0.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
     0.0791    5.5722    7.4966 ^ u_memory_side.u_store1.u_macro0.u_macro/A_DOUT[9] (RM_IHPSG13_1P_256x48_c2_bm_bist)
     0.0593    0.0004    7.4970 ^ u_memory_side.u_store1.gen_capture[0].captured[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)

- **Phase table read** (+0.134 ns, the worst path of the layout). Load repair put a
  ``sg13g2_buf_1`` between ``A_DOUT[20]`` and its capture register, which drives 93 fF with a
  0.59 ns edge and raises the setup time to 0.490 ns. The capture clock arrives 0.048 ns after the
  macro's, which is what keeps the path positive::

     0.0630    5.4429    7.2643 ^ u_memory_side.u_phase0.u_macro.u_macro/A_DOUT[20] (RM_IHPSG13_1P_64x64_c2_bm_bist)
     0.5910    0.5018    7.7660 ^ max_cap30750/X (sg13g2_buf_1)
     0.5933    0.0317    7.7978 ^ u_memory_side.u_phase0.read_data[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        -0.4900    7.9315   library setup time

- **Mapper** (+0.147 ns). The path of ``u_mapper1`` from ``d3[1]`` into ``d1[47]`` is a carry
  chain of 27 cells, all but one from synthesis, with no net over 44 fF. It takes 5.91 ns from
  the clock pin of ``d3[1]``, and the time goes to logic depth, not wire.
- **Memory side logic** (+0.150 ns). The BIST compare from ``u_mbist.compare_expect[1]`` into
  ``u_store3.bist_mismatch[0]`` crosses the die on a buffered net. Three of its nets carry 0.29 to
  0.35 pF with edges up to 1.1 ns, and the cells on them take 0.30 to 0.79 ns each. The time goes
  to distance, not logic.
- **Sensor input** (+0.158 ns). The path from ``sensor_pixel[13]`` through the offset subtraction
  holds 18 cells after the input buffer, 13 of them restructured by setup repair (``remap*``), and
  arrives 0.158 ns before the port register needs it. The port budget leaves it 3.442 ns at
  6.667 ns (6.667 - 3.0 - 0.225).
- **Line store read mux** (+0.567 ns). The select leg from ``buffer_delay`` into ``read_data``
  still carries 5.0 ns of decode and fan-out after the register, ending in two load buffers, one
  with a 0.96 ns edge.

Route and congestion
--------------------

The routing stages' logs (excerpts in ``tools/logs/trial-150.txt``) give:

==================================  ==================  ===================
global route                        133 (build/flow)    150 (build/flow150)
==================================  ==================  ===================
overflow, final congestion report   17,412              11,812
over-full gcell edges               7,709               6,495
tightest area, of what fits         134%                119%
die area above 100%                 4.1%                3.0%
wire length                         4,657,424 um        4,677,803 um
router markers after routing        0                   0
==================================  ==================  ===================

The overflow is the total of the final congestion report, as the runs table gives it for release
1.2. The picture shows each entry of the router's congestion report (5,819 gcells in release 1.3,
4,129 in the trial) over the macros, release 1.3 on the left and the trial on the right, from
yellow (1 track over) to red (12 tracks over). In both, the congestion
sits in the channel between the first and second line store rows and in the gaps of the macro
columns. The trial's channel is lighter in its middle third.

.. image:: trial-150-congestion.png
   :width: 640

The picture was drawn by::

   python3 scripts/congestion_map.py --layout build/flow/route.def build/flow/reports/route_congestion.rpt \
      --layout build/flow150/route.def build/flow150/reports/route_congestion.rpt \
      --lef $KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $KIT/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
      --micron 2.5 --out runs/trial-150-congestion.png

where ``KIT`` is the kit's SRAM LEF folder. With a report cut short, or without the phase table's
LEF, the script stopped without a picture::

   FAIL congestion_map: build/speed150/cut_congestion.rpt: read 5 boxes of 6 entries
   FAIL congestion_map: no LEF size for RM_IHPSG13_1P_64x64_c2_bm_bist

Cells, area and power
---------------------

==============================  ============  ===========  ==================  =============================
figure                          goal          release 1.3  trial 150           run
==============================  ============  ===========  ==================  =============================
placed cells                    35,000        34,865       35,179              ``trial150_placement``
cell area                       650,000 um2   646,351 um2  648,363 um2         ``trial150_placement``
power, virus window, 150 MHz    55.0 mW                    61.49 mW            ``trial150``
power, virus window, 133 MHz    55.0 mW       54.54 mW     54.69 mW            ``trial150_at133_power``
virus energy, 20,000 cycles                   8,181 nJ     8,199 nJ            ``trial150``
clock power                                   7.87 mW      9.24 mW             ``trial150``, at 150 MHz
hold buffers                    under 10%     1.34%        1.23%               ``make check-hold-share``
IR drop at virus, VDD / VSS     1.6%          0.293% /     0.329% /            ``trial150_ir``
                                              0.292%       0.317%
IR drop at 1.25 x virus, VDD    2%            0.366%       0.411%              ``make check-ir-margin``
pclk skew, slow / typ / fast    0.6 ns        0.526 /      0.620 / 0.397 /     ``make check-clock-skew``
                                              0.349 /      0.263
                                              0.227
==============================  ============  ===========  ==================  =============================

The virus window of the 150 MHz run holds the same 20,000 cycles (133,340 ns), so the energy is
nearly the same and the power rises with the clock. The placed cells over release 1.3, by origin
(``scripts/cell_breakdown.py`` on each final DEF against its own synthesis):

======================================  ===========  =========
origin                                  release 1.3  trial 150
======================================  ===========  =========
synthesis, as synthesized               28,485       28,463
setup repair, buffering                 1,308        1,399
setup repair, remapping                 158          203
load, slew and fanout repair            1,605        1,721
clock tree                              1,206        1,258
high-fanout trees                       1,851        1,882
hold                                    629          578
ties, port buffers, diodes, scan gates  847          848
synthesis buffers and cells removed     -1,224       -1,173
placed                                  34,865       35,179
======================================  ===========  =========

The clock-skew check was run with the trial's sign-off parasitics
(``CHECK_SPEF_DIR=build/signoff/trial150/parasitics``)::

   FAIL clock_skew slow_1p08V_125C: pclk skew 0.620 ns (limit 0.6) over 5454 sinks, 14 of them SRAM clock pins, in build/flow150/final.def
     earliest 1.815 ns at u_memory_side.u_phase1.u_macro.u_macro/A_CLK
     latest   2.435 ns at u_memory_side.u_sensor2.buffer_valid[0]$_DFFE_PP0P_/CLK

What failed and what was not run
--------------------------------

- The ``pclk`` skew at the slow corner, 0.620 ns against the specification's 0.6 ns (own check).
- The release goals, measured here and not by sign-off's ``goals`` check: 35,179 placed cells
  against 35,000, and 61.49 mW against 55.0 mW at 150 MHz. The cell area meets its goal.
- Not run at 150 MHz: the function checks (bench, coverage, mutants, gate simulation), the logic
  checks (equivalence, structure, crossings), routing, antennas, grid, DRC, LVS, the goals and
  the faults, the own checks other than the skew, the hold share and the IR margin, and the
  hand-off.
- The IR drop at 1.25 times the BIST power was not run at 150 MHz.
- The power and drop runs at 150 MHz took their activity from the testbench of release 1.3,
  whose ``pclk`` ran at 6.668 ns when asked for 6.667 ns (record Testbench at any pclk period).
  The virus window is 20,000 cycles either way, so the power reads about 0.015% low. They were
  not repeated with the corrected testbench.
