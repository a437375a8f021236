Project checks
==============

Sign-off judges timing in every mode, the power grid, IR drop at the virus's power, DRC and LVS.
A few targets of the Arjuno-STW specification lie outside what it measures, and the scripts
below cover them. Each prints one PASS or FAIL line with its figure and the file it read. A
script that cannot read its input, or whose tool stops early, fails.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 16 16

   * - script
     - measures
     - limit
     - source
     - status
   * - ``scan_shift.py``
     - a pseudo-random pattern shifted through each of the 8 chains of a stitched netlist
     - every bit at ``scan_out`` after the chain's length
     - specification, Design for test
     - PASS
   * - ``reset_state.py``
     - control outputs in a four-state run after both resets, on the RTL and on a netlist
     - none unknown
     - specification, Verification
     - PASS on the RTL and the final netlist
   * - ``clock_skew.tcl``
     - spread of ``pclk`` arrival over every register and SRAM clock pin, per corner
     - 0.6 ns at each corner
     - specification, Timing budget
     - PASS, 0.356 ns at slow
   * - ``clock_slew.tcl``
     - transition at every pin of the clock path (register, clock-gate and SRAM clock pins and
       the tree), per mode and corner
     - 0.24, 0.15 and 0.13 ns at slow, typical and fast
     - specification, Timing budget
     - not run on that layout, see Clock-path transition
   * - ``hold_share.py``
     - area of hold buffers as a share of the standard-cell area
     - under 10%
     - specification, Timing budget
     - PASS, 1.52%
   * - ``ir_margin.py``
     - sign-off's static drop per rail, scaled to 1.25 times the virus power
     - 2%
     - specification, Power grid and IR drop
     - PASS, 0.376%
   * - ``bist_power.py``
     - static drop per rail at 1.25 times the power of the BIST run and of each group
     - 2%
     - specification, Design for test
     - PASS, 0.327%
   * - ``bist_energy.py``
     - macro power of the BIST and virus windows from the macros' cycles by state, priced with the
       typical Liberty (an estimate)
     - none, a figure beside the drop
     - specification, Design for test
     - PASS, 28.2 against 17.7 mW
   * - ``tools/equiv.sh``
     - the final netlist against synthesis, and synthesis against the RTL
     - equivalent, decided within the budget
     - specification, Verification
     - PASS
   * - ``top_metal2_spacing.py``
     - TM2.bR on the merged TopMetal2 drawing
     - 5 um beside a line over 5 um wide for a run over 50 um
     - specification, Power grid and IR drop
     - PASS
   * - ``check_floorplan.py``
     - supply taps (its supply and keep-out pin lines)
     - five per rail on TopMetal2, none over the keep-out
     - specification, Power grid and IR drop, and Keep-out
     - PASS
   * - ``spare_reach.py``
     - the spare groups: every member of the 30 groups with the planned cell, none in a street or
       the keep-out, each group in its region, and the farthest functional register, functional
       cell and ring-node register from a spare flop, a full group and a ring group's flop
     - 400 um for each distance
     - specification, Spare cells
     - not run on that layout, see Spare cells

The status column is from ``make -k own-checks`` on the closed layout of release 1.0 (run
``closure-d``, the layout of the whole sign-off in Runs, Closure: skew in the flow, the new ECO and
the whole sign-off), with that run's extracted parasitics per corner. The hand-off checks (``make check-handoff``: abstract, timing models
against the block, BIST on the hand-off netlist) are described in the flow notes.

.. list-table:: Closed layout
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``pclk`` skew over 5,427 sinks, 14 of them SRAM clock pins (ns)
     - 0.356
     - 0.226
     - 0.176

The other checks on the same layout:

- scan shift: 8 chains (7 in ``pclk``, 1 in ``rclk``), 5,620 flops, 6,828 bits compared, PASS
- four-state reset: no control output unknown in 400 cycles after both resets, on the RTL and on
  ``final.v``, PASS
- hold-buffer share: 790 hold cells, 10,015 of 659,972 um2 (1.52%), PASS
- IR at 1.25 times virus power: 0.376% on VDD and 0.363% on VSS, PASS
- IR at 1.25 times BIST power: worst 3.93 mV (0.327%) on VDD in sensor 2's group, whole run
  3.55 mV on VDD and 3.52 mV on VSS, PASS
- equivalence: RTL against synthesis in 10 s, synthesis against ``final.v`` in 2 s, PASS
- TM2.bR: 48 TopMetal2 shapes, none wider than 5 um, PASS
- supply taps: five per rail, none over the keep-out, PASS

On the layout of the run record Whole sign-off after the ECO, before the skew fix, the skew check failed at the slow
corner with 0.771 ns (0.502 typical, 0.384 fast). Its earliest arrival was the clock pin of phase
table 0 and its latest a window register of the north band (run record Clock skew, attempt 1).

Release 1.1
^^^^^^^^^^^

``make eco-own-checks`` ran the same checks on the ECO layout of release 1.1, with the patched
design's RTL and testbench and the ECO sign-off's parasitics (Runs, Release 1.1 ECO). Every check
passed: ``pclk`` skew 0.352, 0.222 and 0.174 ns over 5,475 sinks, scan shift through 8 chains of
5,668 flops, four-state reset on the patched RTL and on ``final.v``, hold share 1.39%, IR at 1.25
times virus power 0.376% and 0.365%, IR at 1.25 times BIST power 0.331% (worst group), equivalence
of ``final.v`` against the patched RTL, TM2.bR and the supply taps. The change of release 1.1 is
now in the RTL, so its patch and the checks that served only it have left the head.

Other checks
^^^^^^^^^^^^

These checks run beside the ones above, on a final netlist or on the project's own reports.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - check
     - measures
     - bad input
   * - ``released_runs.py`` (``make check-released-runs``)
     - every run of the released testbench on a final netlist. Each must pass, unless a functional
       ECO lists the run with its exact verdict, and a listed difference that does not appear
       fails as well.
     - a netlist with one output port inverted, and a listed difference that the netlist does not
       show (``make check-released-runs-fails``)
   * - ``cell_breakdown.py``
     - placed cells by the reason and stage that added them, and sign-off's power by group and
       unit. Spare gates and flops and spare tie cells have lines of their own. It fails on a cell
       whose origin it cannot tell, and with ``--max-functional`` on more functional cells
       (placed cells less spares) than the number given, 35,000 in ``make check-spares``.
     - a cell of unknown origin, a garbled component line and a missing DEF
       (``make check-breakdown-fails``), and 3 functional cells against a goal of 2 (``make
       check-spares-fails``, in CI)
   * - ``unit_cells.py``
     - cells and area of a flat netlist by unit and by the cone of each unit's registers, and the
       difference between two netlists unit by unit. It fails on a netlist it cannot read whole.
     - a garbled instance, an unknown cell, a net with two drivers, a loop, a cut netlist and a
       missing file (``make check-unit-cells-fails``, in CI)
   * - ``bench_periods.py`` (``make bench-periods``)
     - sign-off's design and bench checks at 7.5, 6.667, 7.273, 6.25, 6.5 and 7.0 ns, from design
       files that differ from ``design.json`` only in the ``pclk`` period. Every run must pass and
       be reported at every period.
     - release 1.3's testbench, and the testbench with an aim clearance that no request can keep
       (``make check-bench-periods-fails``)
   * - ``compare_grades.py`` (``make check-grades``)
     - the 150 MHz sign-off configuration against the 133 MHz one. Only the limits file, the
       design file, each mode's grade and the power goal may differ. The power goal must be the
       133 MHz goal scaled by the two periods and rounded to 0.1 mW (55.0 mW at 7.5 ns gives
       61.9 mW at 6.667 ns), and the grade's design file must be ``design.json`` with the grade's
       period.
     - a design without ``pclk``, the first goal raised by 1,000 from the value that the file
       holds, a mode at the other grade, a power goal not scaled or scaled wrongly, an unknown
       grade and constraints read without a grade, alone and in synthesis (``make
       check-grades-fails``, in CI)
   * - ``check_floorplan.py`` (``make check-floorplan``, in CI)
     - the floorplan targets on the placed DEF, and since release 2.2 the streets: every pair of
       neighbouring line-store macros in a row at least ``street_width`` less 0.5 um apart, with
       the columns in line through every row
     - a macro turned, a pin on the wrong edge, a cell in the keep-out, a widened supply pin, a
       die off the frozen outline and a macro of row 1 moved 60 um into its street (``make
       check-flow-fails``, in CI)
   * - ``route_regions.tcl`` and ``route_regions.py``
     - a global route's over-full gcell edges by region and layer, the nets across them by
       class, the detour of the nets between the channels and the north band, and what each layer
       loses to the macros, the grid and pin access. A missing congestion report passes only
       where the router's final table is all zero.
     - a missing database, a database without a global route, an empty macro table, a cut
       congestion report, a router log cut before its tables and a missing report with overflow
       in the log (run records Routing cause on release 2.1 and Floorplan of release 2.2)
   * - ``usage_map.py``
     - a picture of the global route's demand over adjusted capacity per gcell, from the dumps of
       ``route_regions.tcl``
     - a dump folder without its tables
   * - ``check_sram_reads`` (flow checks, placement and finish stages)
     - each SRAM ``A_DOUT`` pin drives one scan flop and no other cell, within 40 um of the
       flop's middle
     - a capture register moved 100 um off its pin and a buffer put on a read (``make
       check-flow-fails``)

The scripts of a functional ECO (netlist comparison, patch, ``[frozen]`` exceptions) and their
checks on bad inputs are given in the functional ECO note, section Checks.

Comparisons
^^^^^^^^^^^

``make timing-correlation`` compares the flow's own timing of the final layout (``make
flow-timing``, each mode and corner in a session of its own) with sign-off's timing tables of the
same layout. It prints the worst and total slack of each mode, corner and side on both sides, and
sign-off's 20 worst setup endpoints with the flow's slack beside them, and it lists every figure
that differs by more than 20 ps. It judges no limit, so it is a comparison and not a check, and it
fails only when a report is missing or cannot be read. Its result on the corrected
flow and the causes of the differences are in the run record Flow timing against sign-off.

Running
-------

``make signoff`` runs every check on the final layout once for each grade, into
``build/checks/150`` and ``build/checks/133``, each with its grade's sign-off parasitics,
figures and period. ``make -k own-checks`` runs them at the grade that ``GRADE`` names. For an earlier layout we set
``CHECK_DEF``, ``CHECK_NETLIST``, ``CHECK_LAYOUT`` (GDS, or a DEF) and ``CHECK_CHAINS``, and
clear ``CHECK_SPEF_DIR`` to time the clock on estimated wires, as for the status above. After
the clock tree, for example:

.. code-block:: sh

   make -k own-checks CHECK_DEF=build/flow/cts.def CHECK_NETLIST=build/flow/place.v \
       CHECK_LAYOUT=build/flow/cts.def CHECK_SPEF_DIR=

``make own-checks-fail`` takes the same variables and shows each check failing on a bad input.
The faults are planted in copies of the layout under ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - bad input
   * - scan shift
     - the scan input of the middle flop of chain 2 tied low
   * - four-state reset
     - the flop behind ``out_valid`` with no clock and no reset
   * - clock skew
     - the placed DEF, whose ``pclk`` has no tree, and a missing DEF
   * - hold-buffer share
     - 5,000 delay cells added under hold-repair names, about 11% of the area
   * - IR margin
     - a report with 1.7% on VDD, and a report in which the IR check did not run
   * - TM2.bR
     - the southern TopMetal2 strap widened to 6 um along 100 um, 4 um from its neighbour
   * - supply taps
     - the third northern VDD tap moved to 0.85 of the width, over the keep-out
   * - clock-path transition
     - a limit of 0.05 ns (``func``, typical), constraints whose clocks have no limit (``func``,
       slow) and a missing SPEF (``shift``, fast)
   * - BIST drop and energy (``make check-bist-power-fails``)
     - a copy of the layout with straps narrowed to 0.08 um, a report without IR results, a
       missing report, a pin-state log that does not add up, and a missing log
   * - equivalence (``make check-equiv-fails``)
     - the ``out_eol`` output buffer changed to an inverter, once against synthesis and once in
       place of synthesis against the RTL
   * - spare cells (``make check-spares-fails``, in CI)
     - a sample of release 2.2's final layout with the 30 groups added, and copies of it with a
       member missing, a buffer in a street, a tie cell in the keep-out, a name and a cell outside
       the plan and a garbled line. The whole sample must pass, and fail with a bound of 100 um.
       The sample without spares and a missing DEF fail as well.

Method
------

Scan shift
~~~~~~~~~~

The testbench drives ``pclk`` and ``rclk`` from one 25 MHz clock, with ``scan_en`` and
``test_mode`` high and both resets high. Every chain receives its own xorshift sequence, so a
crossed pair of chains shows. Chain lengths come from the chain order file. We shift twice the
longest chain plus 8 cycles, and bit *k* must appear at ``scan_out`` exactly the chain's length
later. The kit's cell models run without timing, so the netlist starts from unknown values,
and the SRAM models run with ``FUNCTIONAL``.

Four-state reset
~~~~~~~~~~~~~~~~

Both resets start unknown, go low 1 ns in, stay low for 160 ns (the specification's shortest
reset) and are released together. All other inputs are low, which is functional mode. We then
sample ``out_valid``, ``out_sol``, ``out_eol``, ``ring_out_valid`` and ``scan_out`` at every
falling ``pclk`` edge for 400 cycles (3 us). The run is repeated on the RTL and on a netlist.

Clock skew
~~~~~~~~~~

The timer reads the DEF, the corner's Liberty for cells and SRAMs, and the functional constraints
with ``clock_tree_built`` set, so clocks are propagated and the 5% derates apply. Sinks are the
clock pins of every edge-triggered register on ``pclk`` and every SRAM pin that ``pclk`` clocks.
The skew is the latest minus the earliest late rise arrival. Parasitics are sign-off's extracted
SPEF of the corner, or the placement estimate when ``CHECK_SPEF_DIR`` is empty.

``scripts/clock_spread.tcl`` reads the same inputs and prints the arrivals by band and by sink
kind (SRAM pin, gated register, plain register), with the earliest and latest clock paths. It
judges nothing and fails only on a missing input.

Note that the fast corner pairs the cells' -40 C view with the SRAMs' -55 C view, the only fast
SRAM view that the PDK ships.

Hold-buffer share
~~~~~~~~~~~~~~~~~

The clock-tree stage adds hold delay in two places. The SRAM hold fix puts delay cells named
``hold_sram`` at the roots of the macro input nets, and the timer's hold repair names its buffers
``hold1``, ``hold2`` and so on. The check counts every instance whose name begins with ``hold``
(``HOLD_PREFIX``). The area is taken from the LEF sizes, over all standard cells without fill,
decap cells and macros, which matches sign-off's ``cell_area_um2``.

IR margin
~~~~~~~~~

Sign-off reports the drop of each rail at the virus power (``drop/VDD``, ``drop/VSS``) and the
worst of them as ``ir_drop_pct``. A static drop scales with current, so the check multiplies each
by 1.25 and holds it to 2%. It fails when either rail or the figure is missing.

TM2.bR
~~~~~~

The check merges TopMetal2 (134/0) and keeps the parts of lines wider than 5 um by shrinking and
growing them by 2.5 um. It then finds facing edges less than 5 um apart whose common run exceeds
50 um, and fails where either edge lies on a wide line. A DEF can stand in for the GDS, read
through the PDK's layer map, so the straps and rings are checked before the GDS exists.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

The constraints limit the transition on every pin of the clock path, per corner (Arjuno-STW
specification, Timing budget). For each mode and corner the timer reads the final DEF, the
corner's Liberty for cells and SRAMs, sign-off's SPEF of the corner and the mode's constraints
with ``clock_tree_built`` set. The check sets ``FLOW_CORNER`` to the corner and clears
``SIGNOFF_CORNER``, so the constraints pick the limit of that corner, and it takes each clock's
limit as the constraints set it. The pins fall into four classes:

- register clock pins,
- ``CLK`` of the clock gates,
- ``A_CLK`` and ``A_BIST_CLK`` of the SRAMs,
- every other pin that a clock reaches (ports, tree buffers and inverters, gate outputs).

The worse of the rise and fall transitions (late) is held to the smallest limit of the clocks
at the pin, to the picosecond. Each mode and corner prints one PASS or FAIL line with the worst
pin of each class and the number of pins over. The check fails on a missing or empty DEF, SPEF
or constraint file, on a SPEF that leaves drivers unannotated, on a clock without a limit, on a
clock pin of no known class, on a class with no pins and on a pin with no clock or slew. It needs
extracted parasitics, so it fails when ``CHECK_SPEF_DIR`` is empty. ``CHECK_MODES`` and
``CHECK_CORNERS`` narrow the runs, and ``CHECK_SDC`` reads another constraint file in every
mode.

Release 2.0's constraints set no clock-path limit, so this check is not part of its results.
``make check-clock-slew`` read release 2.0's layout (the ``final.def`` of its release run, with
the parasitics of its 150 MHz sign-off) against the limits now in the constraints. The worst
transition of each class, in ns:

.. list-table:: Release 2.0's layout against the clock-path limits
   :header-rows: 1

   * - corner
     - limit
     - registers (5,647)
     - clock-gate ``CLK`` (69)
     - SRAM clock pins (28)
     - tree pins (2,517)
   * - slow
     - 0.24
     - 0.129
     - 0.171
     - 0.076
     - 0.301, 4 over
   * - typical
     - 0.15
     - 0.082
     - 0.131
     - 0.047
     - 0.250, 5 over
   * - fast
     - 0.13
     - 0.053
     - 0.106
     - 0.030
     - 0.213, 5 over

``func``, ``mbist`` and ``shift`` read the same, so the check failed at every corner in every
mode. Every register, clock-gate and SRAM clock pin is within the limit. The closest are the
clock gates (``u_memory_side.u_sensor2.u_word_gate.u_cell/CLK``, 87% of the typical limit). The
typical register figure, 0.082 ns at ``u_memory_side.u_sensor2.assembly[9]``, matches sign-off's
``clock_slew_ps`` of 81.284 ps on the same layout.

The typical run of ``func`` printed these lines below its FAIL line:

.. code-block:: text

     registers 0.082 ns (limit 0.150) at u_memory_side.u_sensor2.assembly[9]$_DFFE_PP_/CLK (pclk), 0 of 5647 pins over
     gates     0.131 ns (limit 0.150) at u_memory_side.u_sensor2.u_word_gate.u_cell/CLK (pclk), 0 of 69 pins over
     memories  0.047 ns (limit 0.150) at u_memory_side.u_store1.u_macro0.u_macro/A_BIST_CLK (pclk), 0 of 28 pins over
     tree      0.250 ns (limit 0.150) at pclk_region_buffer_3/A (pclk), 5 of 2517 pins over

The pins over the limit are the inputs of the region buffers, where the long trunk wires end. At
typical these are ``pclk_region_buffer_3/A`` (0.250 ns), ``pclk_region_buffer_4/A`` (0.225),
``pclk_region_buffer_1/A`` (0.205), ``rclk_region_buffer_1/A`` (0.203) and
``rclk_region_buffer_4/A`` (0.168). No clock sink needs these pins faster, but the constraint
holds the whole clock path, and the place-and-route timer counts them. The flow now puts a buf_16
repeater halfway along each trunk, and its balance step takes a tree buffer one size up when its
net is over 0.85 of the limit on the trial route (``clock_slew_share``). Release 2.0's tree has
neither. On the release 2.1 layout, built with both, the check passed at every corner in every
mode, with the worst tree pin at 0.206 / 0.131 / 0.094 ns at slow / typical / fast (run record
Release 2.1).

Sign-off holds the clock pins to its own bar of 150 ps at typical. With the limit in the
constraints, its electrical check passed on release 2.0's layout (``signoff run --only
sdc,constrained,electrical,clocks`` at 150 MHz), while this check found five tree pins over
0.15 ns there. We therefore rely on this check for the limit on the tree.

The three bad inputs of ``make own-checks-fail`` each made the check fail on the same layout.
With a limit of 0.05 ns in ``func`` at typical, 2,698 register pins, 37 gate pins and 957 tree
pins were over. Constraints whose clocks have no limit failed at slow on ``pclk``, and a missing
SPEF failed at fast in ``shift``.

Spare cells
~~~~~~~~~~~

``make check-spares`` reads ``CHECK_DEF``, placed or final, with the LEF sizes and the
layout's ``floorplan.json``. Every instance whose name begins with ``spare_`` must be a member of
a group of the specification's plan and have the planned cell, and each group that
``spare_groups`` in ``flow/settings.tcl`` gives (30 in release 2.3) must be whole. No spare may overlap a street or the keep-out. A street runs from the core's south edge up
to the top of the line-store rows, which the macros on either side of it give, and the channels
cross it. The ``n`` and ``r`` groups must lie in the north band above the rows, and the ``a`` and
``b`` groups in their channel.

Reach is the Manhattan distance between cell centres, each centre taken from the LEF size and the
orientation. The check gives three figures, each with its farthest cell and that cell's place:

- the farthest functional register (``sg13g2_sdf*`` or ``sg13g2_df*``) from the nearest spare flop,
- the farthest functional cell from the flop of the nearest full group,
- the farthest ``u_ring`` register from the flop of the nearest ring group (``r01`` to ``r04``).

Each is held to 400 um (``--bound``). Functional cells are the placed standard cells less the
spares, fill, decap, antenna and tap cells. Note that the first figure accepts a ring group's
flop, which runs on ``rclk``, as the nearest spare of a ``pclk`` register, as the specification's
reach does. The cell breakdown then holds the functional cells to 35,000. It counts antenna
diodes as sign-off's ``placed_cells`` does, so its count can exceed the reach check's by a few
cells. The check writes the spare cells for the chip team to ``spare_cells.tsv``: instance, cell,
lower-left corner in um, orientation, group and region.

We ran the check on the layouts below. Release 2.2's final layout (``final.def`` 989d9615...) has no
spares and fails with "no spare cells". A copy of it had the first plan's 26 groups added by
``tests/cases/spare_groups.py``, which places each group at the functional cell nearest the
middle of its part, by the same rule as the flow. The trial layout ``t1`` of release 2.3
(``final.def`` 8136cefc...) was built by the flow with those 26 groups, trial ``t2`` with the 30 of
the corrected plan, and the release 2.3 layout (``final.def`` 374eb8c5...) is ``t2``'s again. On
the layouts of release 2.4 (run table, Release 2.4) the check failed on a ring group out of its
region, a ring register 646.6 um from a ring group, a port buffer 435.0 um from a full group and
35,003 functional cells, before the release layout (``final.def`` 35dfca96...) passed. The
functional cells are the breakdown's count.

.. list-table:: Spare reach (um) and functional cells
   :header-rows: 1

   * - layout
     - register to spare flop
     - cell to full group
     - ring register to ring flop
     - functional cells
   * - release 2.2 with 26 groups added
     - 342.1
     - 343.6
     - 417.4, FAIL
     - 34,951
   * - trial ``t1``
     - 406.8, FAIL
     - 411.3, FAIL
     - 416.5, FAIL
     - 34,977
   * - trial ``t2`` and release 2.3
     - 304.3
     - 337.9
     - 354.5
     - 34,865
   * - release 2.4
     - 308.1
     - 317.7
     - 154.6
     - 34,834

On every layout with spares each group was whole and in its region, and no spare was in a street
or the keep-out. The spares came to 364 cells in 4,764.6 um2 by the LEF sizes (183.25 um2 a
group) with 26 groups, and to 420 cells in 5,497.6 um2 with 30. On
the release 2.2 copy the ring register out of reach is ``u_ring.ring_out[3]``, the one ring-node
register in channel B, at (1133.76, 680.40). On ``t1`` the farthest register is
``u_memory_side.u_store0.gen_capture[2].captured[47]`` at the east end of channel A
(2102.88, 147.42), 406.8 um from the flop of ``a04``. The farthest cell is ``shared_tie_615``
beside it, and the farthest ring register is ``u_ring.request_address[2]`` at (600.96, 979.02),
416.5 um from the flop of ``r01``.
