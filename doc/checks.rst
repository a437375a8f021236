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
     - at the limit on estimated wires, see below
   * - ``hold_share.py``
     - area of hold buffers as a share of the standard-cell area
     - under 10%
     - specification, Timing budget
     - PASS, 1.79%
   * - ``ir_margin.py``
     - sign-off's static drop per rail, scaled to 1.25 times the virus power
     - 2%
     - specification, Power grid and IR drop
     - not run, no whole sign-off run yet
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
   * - none
     - clock-tree slew
     - no limit in the constraints
     -
     - skipped

The status column is from ``make -k own-checks`` on the first routed layout of the flow
(``final.def``, ``final.v`` and ``final.gds`` under ``build/flow``). No whole sign-off run exists
yet, so the IR check has nothing to read and the clock was timed on estimated wires.

.. list-table:: First routed layout
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``pclk`` skew over 5,651 sinks, estimated wires (ns)
     - 0.600
     - 0.521
     - 0.467
   * - ``pclk`` skew over 5,651 sinks, nominal extraction (ns)
     - 0.802
     - 0.626
     - 0.528

On estimated wires the slow corner sits exactly at the limit. We also extracted the routed layout
with the platform's pattern rules at one RC corner and read that SPEF at every corner. The skew
then misses at the slow and typical corners, with the earliest arrival at a phase-table clock pin
(1.563 ns) and the latest at a window register (2.365 ns). Sign-off's extracted SPEF per corner
will decide, but the tree will likely need rework.

The scan shift compared 7,116 bits over 5,844 flops. The hold cells number 958 (12,459 um2 of
694,728 um2). TopMetal2 in the GDS holds no line wider than 5 um.

Running
-------

``make -k own-checks`` runs every check on the final layout. For an earlier layout we set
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
   * - clock-tree slew
     - a constraint file with ``set_max_transition -clock_path``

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

Clock-tree slew
~~~~~~~~~~~~~~~

No mode sets ``set_max_transition -clock_path``, so there is no clock-path limit of ours to
measure, and sign-off checks the clock-pin slew itself. ``make own-checks`` reports the check as
skipped, and fails once a constraint file sets such a limit, so that a script is written with it.
