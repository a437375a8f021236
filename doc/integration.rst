Arjuno-STW integration notes
============================

Arjuno-STW stitches the rows of four staggered contact sensors into one corrected line of 3,904
pixels every 2,080 cycles of ``pclk``. It is one flat block in IHP SG13G2, 2,132.16 x 1,421.28 um
with 14 SRAM macros, and it is configured, and its memory BIST started, over an 8-bit register
ring on its own clock ``rclk``. The chip feeds it at ten TopMetal2 supply taps and reserves its
north-east corner for the chip's fuse bank.

The ports, the registers and every outcome at them are defined in the Arjuno-STW interface
note, and the sizes and budgets are derived in the Arjuno-STW specification.

Release 2.4 has the function at the ports that the interface note defines. Its RTL is release
2.0's apart from the row alignment, which mends three faults of release 2.3 that lost, delayed or
corrupted a line on legal sensor input (Arjuno-STW release note, Release 2.4, and specification,
Line store and row alignment). Release 2.0 has the function of release 1.3 with one change at the
sensor ports. Each sensor pixel is registered at its port, and the dark-level offset (``OFFSET``,
from release 1.1) is subtracted behind that register in the same cycle, which keeps the latency
at 2,064 cycles. Release 2.4 is laid out again with release 2.3's floorplan, grid and spare plan
(see Spare cells), built with the constraints of the 150 MHz grade and signed off at both speed
grades, and its views come from ``make handoff`` on that layout. Its abstract has the outline,
pins, pin layers, supply taps and blocked layers of release 2.3's, and only the pins' antenna
areas differ. Release 2.3 had added the spare cells to release 2.2's floorplan, and release 2.2
had moved 121 signal pins along their edges against release 2.1 (see Pins).

Speed grades
------------

The block comes in two speed grades, 150 MHz and 133 MHz. They differ only in the ``pclk``
period of ``func`` and ``mbist`` and in the bound on the crossings and reset ports, which is one
such period in every mode. Both grades are the same layout, with one GDS, netlist, abstract, set
of timing models and set of parasitics. The grade is the chip's choice of clock. The chip runs
``pclk`` at the period of its grade and times the block with that grade's constraints. Function,
latency and cycle counts do not depend on the grade.

The release run signs the layout off twice, once against the specification's limits of each grade.
The budgets below are left inside the block after the external delay and the 0.225 ns setup
uncertainty of ``pclk``. The cycle counts are those of the testbench's ``workload`` run.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 150 MHz
     - 133 MHz
   * - ``pclk`` period in ``func`` and ``mbist``
     - 6.667 ns
     - 7.5 ns
   * - ``pclk`` period in ``shift``
     - 40 ns
     - 40 ns
   * - bound on the crossings and reset ports, every mode
     - 6.667 ns
     - 7.5 ns
   * - sensor inputs, 3.0 ns input delay, left to the port register
     - 3.442 ns
     - 4.275 ns
   * - pixel outputs, 3.75 ns output delay, left from the port register
     - 2.692 ns
     - 3.525 ns
   * - line period, 2,080 cycles
     - 13,867.36 ns
     - 15,600 ns
   * - output of a line, 2,048 cycles
     - 13,654.02 ns
     - 15,360 ns
   * - latency, 2,064 cycles (limit 2,072)
     - 13,760.69 ns (limit 13,814.02 ns)
     - 15,480 ns (limit 15,540 ns)

Release figures
---------------

The figures of the release layout come from the release run, ``make signoff`` on a clean
checkout of commit 534bda5, which runs the whole sign-off and the project checks at each grade on
the one layout (run record Release 2.4). Sign-off gave SIGNOFF PASS at both grades, with every
check passed and every release goal met.
Timing slacks are the worst over the three modes and corners. The ``pclk`` skew, the IR drop at
1.25 times and the BIST figures come from the project checks, and the model comparison from
``make check-liberty`` in the hand-off. Pairs are VDD / VSS for the supply figures.

.. list-table:: Release figures
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - figure
     - limit or goal
     - 150 MHz
     - 133 MHz
     - from
   * - ``pclk`` setup, slow corner
     - 0.225 ns uncertainty
     - +0.315 ns
     - +1.148 ns
     - sign-off
   * - ``pclk`` hold, fast corner
     - 0.05 ns uncertainty
     - +0.047 ns
     - +0.047 ns
     - sign-off
   * - sensor inputs, setup / hold
     - 3.0 ns input delay
     - +1.482 / +0.068 ns
     - +2.315 / +0.068 ns
     - sign-off
   * - pixel outputs, setup / hold
     - 3.75 ns output delay
     - +1.294 / +0.201 ns
     - +2.127 / +0.201 ns
     - sign-off
   * - ring inputs and outputs, setup / hold
     - 16 ns each way
     - in +19.926 / +0.252 ns, out +20.895 / +0.452 ns
     - the same
     - sign-off
   * - reset ports, recovery, slow corner
     - one ``pclk`` period
     - +1.480 ns
     - +2.313 ns
     - sign-off
   * - ``pclk`` skew, slow / typical / fast
     - 0.6 ns at each corner
     - 0.308 / 0.225 / 0.165 ns
     - the same
     - clock skew check
   * - clock-pin slew, typical corner
     - 0.15 ns
     - 91.4 ps
     - the same
     - sign-off
   * - skew of the port registers in ``func``, slow corner, ``pclk`` / ``rclk``
     - 0.5 / 1.2 ns
     - 0.169 / 0.092 ns
     - the same
     - sign-off
   * - mean ``pclk`` arrival at the registers, slow / typical / fast
     -
     - 1.821 / 1.176 / 0.804 ns (release 2.3: 1.649 ns, release 2.2: 1.761 ns, at slow)
     - the same
     - sign-off
   * - mean ``rclk`` arrival at the registers, slow / typical / fast
     -
     - 1.221 / 0.781 / 0.532 ns
     - the same
     - sign-off
   * - power at the virus load
     - 61.9 mW at 150 MHz, 55.0 mW at 133 MHz
     - 61.203 mW
     - 54.424 mW
     - sign-off
   * - static drop at the virus power
     - 1.6%
     - 0.345% / 0.342%
     - 0.307% / 0.304%
     - sign-off
   * - static drop at 1.25 x the virus power
     - 2%
     - 0.431% / 0.428%
     - 0.383% / 0.381%
     - IR margin check
   * - place of the worst drop and rise
     -
     - (1347.8, 1012.5) um on VDD and (1245.6, 1009.3) um on VSS, among the lanes' clock buffers
     - not located
     - ``scripts/ir_spots.py`` on sign-off's drop map
   * - power of the BIST run
     -
     - 44.67 mW over the run, 46.38 mW in group 0
     - 39.73 mW over the run, 41.24 mW in group 0
     - BIST drop check
   * - static drop at 1.25 x the BIST power, worst group
     - 2%
     - 0.375%, on VDD in group 2
     - 0.333%, on VDD in group 2
     - BIST drop check
   * - static drop at 1.25 x the BIST power, whole run
     - 2%
     - 0.339% / 0.334%
     - 0.301% / 0.297%
     - BIST drop check
   * - model against the block, worst port arc, slow / typical / fast
     - 20 ps
     - -0.8 / -0.6 / +0.7 ps
     - not compared
     - ``make check-liberty``
   * - scan chain lengths, chains 0 to 6 and chain 7
     -
     - 781 (chains 0 to 4) and 780 (chains 5 and 6), 211, spare flops included
     - the same layout
     - scan stitch
   * - BIST busy time on ``stw.v`` between the test's polls
     -
     - 10,746 to 11,172 cycles
     - not run
     - ``make check-bist-netlist``

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. It reads the finished layout as it
stands, so the layout is built first with ``make gds``, and its IR step needs a whole sign-off of
the same layout (``make signoff``). It ends with ``make check-handoff``, which fails unless every
view is present and not empty, the abstract matches the final layout (pin sides and layers, five
TopMetal2 taps per rail, antenna areas, obstructions and a free keep-out), each timing model
names every port, the constraints of each grade hold that grade's ``pclk`` period and bound, and
the layout still matches the hashes taken when the views were written. The same target then
compares the models with the block (see Model against the block) and runs the BIST test on the
hand-off netlist (see Memory BIST). ``make check-handoff-fails`` shows the grade check failing on
a hand-off with the 133 MHz ``shift`` constraints missing, with the 150 MHz ``func`` constraints
in place of the 133 MHz ones, and with model constraints that name the wrong grade.

The timing models, and the timing of the flat block that they are compared with, read the
platform's cell Liberty, which sign-off reads, and the kit's SRAM Liberty. The two SRAM copies
have the same tables, but the platform's writes the output load limit in a form that the layout
tools read as zero. The views of releases 1.0 and 1.1 were written with the kit's newer cell
Liberty, which differs from the platform's in 11 cells by up to 4 ps of delay at the slow corner
(run record Cells and power of release 1.1, Liberty). From release 1.2 on, the models and the
sign-off of the block read the same cell views.

In the file names below ``GRADE`` is ``150`` or ``133``, ``MODE`` is ``func``, ``mbist`` or
``shift``, and ``CORNER`` is one of the corners in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file
     - contents
   * - layout
     - ``stw.gds``
     - final GDS, cells and SRAM macros filled in
   * - netlist
     - ``stw.v``
     - final netlist with scan chains, clock trees and repair buffers
   * - abstract
     - ``stw.lef``
     - outline, signal pins with antenna areas, five TopMetal2 pins per supply, obstructions
   * - timing model, per corner
     - ``lib/stw_CORNER.lib``
     - the block as a cell ``stw``, one library per corner, written at the 150 MHz grade and
       used at both
   * - model constraints, per grade
     - ``lib/stw_func_model_GRADE.sdc``
     - the grade's ``func`` constraints in the form that the models are written from
   * - parasitics, per corner
     - ``spef/stw_CORNER.spef``
     - extraction of the final layout
   * - constraints, per mode and grade
     - ``sdc/stw_MODE_GRADE.sdc``
     - ``func``, ``mbist`` and ``shift`` of each grade as signed off, with propagated clocks
   * - IR results
     - ``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``, ``ir/VSS.voltage.csv``,
       ``ir/VSS.current.csv``
     - the sign-off's static analysis of both rails at the virus power of the 150 MHz grade
   * - drop maps
     - ``ir/vdd_drop.png``, ``ir/vss_drop.png``
     - worst VDD drop and VSS rise in each 10 um square, typical corner, 150 MHz grade
   * - layout hashes
     - ``layout.sha256``
     - hashes of the final database, DEF, netlist and GDS

The parasitics are the sign-off's own SPEF when the sign-off judged the same final DEF. Otherwise
they are extracted with the nominal rules, and the capacitance of the slow and fast copies is
scaled by 1.12 and 0.88 as the sign-off scales its own. The IR results and maps are those of the
150 MHz sign-off. The virus takes the same energy per cycle at both grades, so its power is the
higher at 150 MHz (61.49 against 54.69 mW on the trial layout of the run record Plan for the
150 MHz speed grade). The drop at 133 MHz is in the release figures.

.. list-table:: Corners
   :header-rows: 1
   :widths: 26 14 20 40

   * - corner
     - supply
     - temperature
     - notes
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
     - setup and hold, maximum RC
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
     - power, IR drop and clock slew
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C
     - hold, minimum RC. The SRAM views are the kit's -55 C ones, the only fast SRAM view it
       ships.

The sign-off of each grade times every mode at all three corners.

Clock-path transition in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints limit the transition on every pin of the clock path, from the ``pclk`` and
``rclk`` pins through the block's trees to the clock pins of its registers, clock gates and SRAMs.
They set it with ``set_max_transition -clock_path`` on both clocks in every mode, and the limit
depends on the corner. The limits are derived in the Arjuno-STW specification, Timing budget.

.. list-table:: Clock-path transition limits
   :header-rows: 1
   :widths: 40 60

   * - corner
     - limit
   * - ``slow_1p08V_125C``
     - 0.24 ns
   * - ``typ_1p20V_25C``
     - 0.15 ns
   * - ``fast_1p32V_m40C``
     - 0.13 ns

Release 2.0's constraints set no such limit, so its hand-off constraints carry none. A hand-off
written from the present constraints carries the limit in every mode and grade. The timer that
writes ``sdc/stw_MODE_GRADE.sdc`` would put down only the value of its own session's corner, so
the hand-off step removes that line and appends the constraints' own clock-path section in its
place. The model constraints (``lib/stw_func_model_GRADE.sdc``) merge the sourced files and hold
the same section.
We wrote the 150 MHz ``func`` constraints this way on release 2.0's final database and read them
with ``make check-clock-slew`` at typical, which took 0.150 ns on both clocks.

The section picks the limit when the file is read, from the first of these that is set:

- ``SIGNOFF_CORNER`` as a global Tcl variable,
- ``SIGNOFF_CORNER`` in the environment,
- ``FLOW_CORNER`` in the environment.

The value is ``slow``, ``typ`` or ``fast``, or a corner name that begins with one of them (such
as ``typ_1p20V_25C``). Any other value stops the read with an error. With none of them set the
slow limit applies, which is the loosest, so each timing view of the chip must set the corner
before it reads the block's constraints. The section uses Tcl (``set``, ``if``, ``dict``), so the
timer must read the files as Tcl, as OpenSTA does.

The limit covers the block's ``pclk`` and ``rclk`` pins too, so the chip's clocks must reach
them within the limit of each corner. Release 2.0's timing models give both clock pins a
``max_transition`` of about 2.5 ns at every corner, and we have not checked whether models
written with the limit carry it.

One set of models for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models do not depend on the ``pclk`` period, so they are written once, at the 150 MHz
grade, and serve both. Each arc is a setup, hold or clock-to-output time counted from the edge at
the clock pin, and the period does not enter it. The model constraints do depend on the grade,
because they hold the ``pclk`` period and the bound on the crossings and reset ports, so they are
written for each grade.

We checked this on the trial layout of the 150 MHz grade (build ``r20``), with ``make
handoff-timing`` from extraction once at each grade on the same layout. The SPEF of every corner
and the models of the slow and typical corners came out the same, byte for byte. At the fast
corner one value differs, an entry of the falling ``min_pulse_width`` table of ``pclk``, 0.259 ns
at 150 MHz against 0.25899 ns at 133 MHz. A second run at each grade gave the same files again,
so the 0.01 ps is a rounding that follows the period and not noise. The two model constraint files
differ only in the grade that they set, and each mode's constraints differ between the grades
only in the ``pclk`` period (``func`` and ``mbist``) and in the four bounds.

Timing at the top
-----------------

We time the block at the top with its models, one corner per timing view, at either grade. Each
model is written in a session that loads only its own corner's libraries, because with several
corners loaded every model takes the slow clock-to-output. Each timing view of the top must
therefore load only the model of its own corner. The model is written on the final database
with propagated clocks and the parasitics of its corner, from ``lib/stw_func_model_150.sdc``,
which is the ``func`` constraint set of the 150 MHz grade with its sourced files merged and
without ``set_driving_cell``. It has no arcs for the scan ports, ``scan_en`` and ``test_mode``,
which are constants in ``func``, and it does not cover the macros' BIST pins, which only
``mbist`` times inside the block. Timing in ``shift`` and ``mbist`` rests on the block's own
sign-off.

The release sign-off checks the layout against the port budgets below at both grades, and the models
hold the arcs of that layout. Every delay counts from the mean arrival of the port's clock at the
block's registers, and the skew of the port registers counts against it.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 12 22 40

   * - ports
     - clock
     - external delay
     - left inside the block
   * - ``sensor_*``
     - ``pclk``
     - 3.0 ns input, 0 ns minimum
     - the period less 3.225 ns (see Speed grades) to the port register, with no logic before
       it
   * - ``out_*``
     - ``pclk``
     - 3.75 ns output, 0 ns minimum
     - the period less 3.975 ns (see Speed grades) from the port register
   * - ``ring_*``
     - ``rclk``
     - 16 ns each way, 0 ns minimum
     - 23 ns
   * - ``scan_*``
     - ``pclk`` at 40 ns
     - 16 ns each way, in ``shift`` only
     - 23.775 ns
   * - ``prst_n``, ``rrst_n``
     -
     - one ``pclk`` period of the grade as maximum delay, no hold check
     -

The model contains the block's own clock trees from the ``pclk`` and ``rclk`` pins as clock-tree
path arcs, so the top adds no latency for the block's registers. A sensor input may thus reach
its pin up to 3.0 ns after the ``pclk`` edge reaches the block's registers, which is the mean
``pclk`` arrival of the release figures after the edge reaches the ``pclk`` pin. In release 2.4
that arrival is 1.821 ns at the slow corner, where release 2.3's was 1.649 ns and release 2.2's
1.761 ns.

The inputs of the model carry no driving cell, because the model constraints leave out
``set_driving_cell``. The top puts its own driver in front of each input, and that driver sets
the input slew. The input pin capacitance is in the model. The mode constraints in ``sdc/`` still
hold the sg13g2_buf_4 drivers and the 30 fF loads with which the block was signed off.

The models carry no clock uncertainty, so the top applies its own. The setup and hold arcs of
the inputs already include the block's 5% early and late derates. The clock-to-output arcs are
written without derate, and the top's cell-delay derate (0.95 early, 1.05 late) must apply to
them. No check derate may be set on the block's instance, because it would count the block's
derate twice.

``prst_n`` and ``rrst_n`` are bounded inside the block by a maximum delay of one ``pclk`` period
of the grade (6.667 or 7.5 ns) with no hold check, which a Liberty arc cannot carry. The top must
keep its own bound of that period on both resets. Exceptions given with ``-through`` or ``-to``,
such as the bounds on the ring crossings, do not reach the model, so its arcs can be tighter
than the block.

Model against the block
~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` times each corner's model in a small wrapper and the flat block in a
separate session, both on sign-off's SPEF of the same final layout and with the model
constraints of the grade that the models were written at (``lib/stw_func_model_150.sdc``). The
wrapper takes the block session's clocks, derates, loads and case analysis, and both sides run
without clock uncertainty. Every port arc is compared, which is the setup and hold of each input
and the late and early clock-to-output of each output. The check fails at a corner where any arc
differs by more than 20 ps, where a port has an arc on one side only or a different clock, or
where the comparison cannot run. The reset ports are not compared, because their bound is a
maximum delay. We compare with our own timing of the flat block and not with sign-off's port
slacks, because the two timers read the reference pin of a port budget differently. ``make
check-handoff-fails`` shows the check failing on a slow model whose hold arc on
``sensor_valid[1]`` was moved by 50 ps. The worst difference at each corner is in the release
figures.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 22 20 20 28

   * - clock
     - period
     - uncertainty, setup and hold
     - pin
     - contents
   * - ``pclk``
     - 6.667 ns (150 MHz) or 7.5 ns (133 MHz) by grade, 40 ns in ``shift``
     - 0.225 ns, 0.05 ns
     - west, Metal3, y 710.64 um
     - datapath, line stores, register file, BIST
   * - ``rclk``
     - 40 ns (25 MHz)
     - 1.0 ns, 0.05 ns
     - south, Metal2, x 1,486.56 um
     - ring node

The chip must treat ``pclk`` and ``rclk`` as asynchronous. Inside the block the ring handshake is
the only crossing. Its request and acknowledge levels, and the ``pclk`` reset level seen by the
ring node, each pass a two-flop synchronizer, and the words that they guard are bounded to one
``pclk`` period. Timing uses 5% derates on cells and nets, early and late.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 8 8 10 12 24 28

   * - mode
     - pclk
     - rclk
     - ``scan_en``
     - ``test_mode``
     - other case values
     - use
   * - ``func``
     - 6.667 or 7.5 ns
     - 40 ns
     - 0
     - 0
     - ``scan_in[7:0]`` at 0
     - functional paths and scan capture
   * - ``mbist``
     - 6.667 or 7.5 ns
     - 40 ns
     - 0
     - 0
     - ``scan_in[7:0]`` at 0, the BIST select register's output at 1
     - the macros timed through their BIST pins
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     -
     - scan shift, the only mode that times the scan ports

At the pins ``func`` and ``mbist`` are the same setting. ``mbist`` is the timing view of a BIST
run that was started over the ring, so the chip has no pin to set for it.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. Either reset must be held low for at least 160 ns with both clocks running, so that
every synchronizer into the other domain is cleared.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 56

   * - reset
     - domain
     - least time low
     - effect
   * - ``prst_n``
     - ``pclk``
     - 160 ns, 4 ``rclk`` cycles, 24 ``pclk`` cycles at 6.667 ns, 22 at 7.5 ns
     - returns every ``pclk`` register to its reset value, stops the line in progress at once
       without its end of line, and invalidates every stored row and both ``tableN_loaded``
       bits. A ring request that meets it is answered with status ``0x02``.
   * - ``rrst_n``
     - ``rclk``
     - 160 ns, 4 ``rclk`` cycles, 24 ``pclk`` cycles at 6.667 ns, 22 at 7.5 ns
     - returns the ring node to idle and sends nothing. A word already handed to ``pclk`` may
       still be carried out, and its response is not sent.

Both together return the block to its reset state. The phase tables themselves are not reset,
but ``prst_n`` clears their loaded bits, so both tables must be written again before enable is
accepted. After ``rrst_n`` the node ignores ``ring_in`` and passes nothing through until it has
seen ``ring_in_valid`` low for one cycle. A request sent in the first cycle after ``prst_n``
rises can get either status ``0x02`` or a normal outcome. Every pixel and ring output is at its
reset value from the fall of its reset port, without a clock edge. The pclk domain samples the
sensor inputs from the third ``pclk`` edge after ``prst_n`` rises, and the ring node leaves reset
two ``rclk`` cycles after ``rrst_n`` rises. In ``test_mode`` the synchronizers are bypassed and
the reset ports drive the flops directly, so each domain leaves reset at the first edge of its
clock after the port rises. Inside the block that release is bounded only by the maximum delay
of one ``pclk`` period of the grade on the reset ports, so the top must raise each port clear of
the edges of its clock, with the registers' recovery and removal times met.

Register ring
-------------

The ring is an 8-bit daisy chain on ``rclk``, and this node answers to address ``0x53``. The
host must keep to these rules, and a packet that breaks them can be lost or corrupted:

- ``ring_in_valid`` is high for every byte of a packet and low for at least one cycle between
  packets.
- Every packet for this node gets exactly one response. After such a request the host sends no
  other packet until the whole response has come back.

A packet for another node leaves on ``ring_out`` two ``rclk`` cycles later, byte for byte. The
node starts a response only while nothing is passing and ``ring_in_valid`` has been low for a
cycle. Because the ring has no ready signal, the host rule is what keeps a response from
colliding with passing traffic.

.. list-table:: Request
   :header-rows: 1
   :widths: 14 86

   * - byte
     - content
   * - 0
     - destination node, ``0x53``
   * - 1
     - command, ``0x01`` write or ``0x02`` read
   * - 2, 3
     - 16-bit register address, most significant byte first
   * - 4 onwards
     - write only, one or more 64-bit words to consecutive addresses, most significant byte first

.. list-table:: Response
   :header-rows: 1
   :widths: 14 86

   * - byte
     - content
   * - 0
     - ``0x00``, the host
   * - 1
     - ``0x53``, this node
   * - 2
     - status, ``0x00`` when done (other codes in the interface note, section Register ring)
   * - 3 to 10
     - read only, the 64-bit word, most significant byte first

A burst at one byte per ``rclk`` cycle never waits, so a phase table goes as one write of 64
words. In normal operation the host releases both resets, writes the configuration
(``STAGGER``, ``SEAM0`` to ``SEAM2``, ``MAP``) while the engine is idle, loads both phase tables
and then sets ``CONTROL.enable``. The first line starts at the next period whose rows are
complete.

``OFFSET`` at ``0x000B``, from release 1.1 on, holds the dark level of each sensor and is
written with the configuration. A host lets at least two row periods as the sensors run (4,160
``pclk`` cycles at the nominal pace, 27.7 us at 6.667 ns and 31.2 us at 7.5 ns) pass between the
response to its ``OFFSET`` write and the first byte of its ``enable`` write, because the first
line may use a staggered sensor's row from one period earlier, and writes ``OFFSET`` again after
any reset. In release 1.0 the address answers status ``0x03``.

Memory BIST
-----------

BIST runs March C- on the 14 macros in five groups, the three line-store macros of each sensor
and then both phase tables, in 10,880 test cycles. ``done`` rises 10,887 ``pclk`` cycles after
the cycle in which the start is carried out, about 73 us at 6.667 ns and 82 us at 7.5 ns. The
BIST drop check on release 1.0's closed layout measured 10,884 ``pclk`` cycles from the first
group to ``done`` (Runs, BIST power beside the virus run). The host runs it as follows:

#. Make the engine idle. ``CONTROL.enable`` is written 0, and ``STATUS.idle`` reads 1 once a
   line in progress has ended.
#. Write ``BIST_CONTROL`` = 1. The response is ``0x00`` when BIST starts and ``0x01`` when the
   engine is not idle or BIST is already busy.
#. Read ``BIST_STATUS`` until ``busy`` is 0 and ``done`` is 1. While BIST is busy, sensor rows
   are not stored, and enable, configuration writes and table accesses are refused.
#. Read the ``fail`` field of ``BIST_STATUS``. Zero means that every macro passed.
#. Write both phase tables again. BIST leaves every macro holding zeros and clears both
   ``tableN_loaded`` bits, so enable is refused until both are loaded. The first line after
   BIST is built only from rows that started after it.

.. list-table:: Registers for start-up, offset and BIST
   :header-rows: 1
   :widths: 16 16 10 58

   * - address
     - name
     - access
     - fields
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - [0] ``enable``
   * - ``0x0001``
     - ``STATUS``
     - RO
     - [0] ``idle``, [1] ``line_active``, [2] ``table0_loaded``, [3] ``table1_loaded``,
       [4] ``bist_busy``, [5] ``bist_done``
   * - ``0x0008``
     - ``BIST_CONTROL``
     - W
     - [0] write 1 to start, reads as 0
   * - ``0x0009``
     - ``BIST_STATUS``
     - RO
     - [0] ``busy``, [1] ``done``, [29:16] ``fail``
   * - ``0x000B``
     - ``OFFSET``
     - RW, idle
     - from release 1.1: dark level of sensor *s* (0 to 4,095) in [16s+11:16s], reset 0
   * - ``0x0100`` + *p*
     - ``PHASE0``
     - RW, idle
     - lane 0 phase-table word *p* (0 to 63), a write to word 63 sets ``table0_loaded``
   * - ``0x0200`` + *p*
     - ``PHASE1``
     - RW, idle
     - lane 1 phase-table word *p*, a write to word 63 sets ``table1_loaded``

.. list-table:: Fail bits
   :header-rows: 1
   :widths: 30 30 40

   * - ``fail`` bit
     - register bit
     - macro
   * - 3 *s* + *m*
     - 16 + 3 *s* + *m*
     - line-store macro *m* (0 to 2) of sensor *s* (0 to 3)
   * - 12
     - 28
     - phase table 0
   * - 13
     - 29
     - phase table 1

Sign-off runs the ``bist`` test on the final netlist from four initial states (three seeds and
all ones) at each grade. ``make check-bist-netlist`` runs the same test on the hand-off netlist
``stw.v`` with the kit's cell and SRAM models, at the 150 MHz grade's period, and fails unless
the test passes. The test itself checks that ``BIST_STATUS`` reads ``done`` with no ``fail`` bit
after the run. ``make check-handoff-fails`` shows the check failing on a netlist with one BIST
write-data bit tied low. The busy time that the test's polls bound is in the release figures.

Supply taps
-----------

The block takes its supply only at ten TopMetal2 pins, five for VDD and five for VSS. Each pin
is 20 um along the edge and 4 um wide, the width of the strap that it sits on. At each edge the
pins lie on the outermost strap of their net, at 0.15, 0.40 and 0.65 of the width on the north
edge and at 0.30 and 0.70 on the south edge, with the other net on the next strap 10 um further
in.

.. list-table:: Tap centres (um)
   :header-rows: 1
   :widths: 16 16 14 18 18 18

   * - edge
     - share of width
     - VDD x
     - VDD y
     - VSS x
     - VSS y
   * - north
     - 0.15
     - 319.82
     - 1,403.64
     - 319.82
     - 1,393.64
   * - north
     - 0.40
     - 852.87
     - 1,403.64
     - 852.87
     - 1,393.64
   * - north
     - 0.65
     - 1,385.90
     - 1,403.64
     - 1,385.90
     - 1,393.64
   * - south
     - 0.30
     - 639.65
     - 23.64
     - 639.65
     - 13.64
   * - south
     - 0.70
     - 1,492.51
     - 23.64
     - 1,492.51
     - 13.64

These are the places at which the sign-off feeds each rail. In the layout the x centres lie on
the 5 nm grid (319.825, 852.865 and 1,385.905 um on the north edge).

The chip grid must make a TopMetal2 connection at every one of the ten taps. The block's grid
runs TopMetal1 vertically and TopMetal2 horizontally, in VDD and VSS pairs of 4 um straps 6 um
apart at a 60 um pitch, over the whole core. The abstract closes TopMetal1 and TopMetal2 over the
whole outline apart from the ten pins.

The outer tap of each edge (VDD on the north edge, VSS on the south edge) lies on the strap
nearest the edge, and a chip feed can reach it straight across the edge. The inner tap (VSS on
the north edge, VDD on the south edge) lies on the next strap, 10 um further in, and a feed
straight across the edge would cross the outer strap. The block offers two ways to reach the
inner taps, and the choice is left to the chip team:

- A TopMetal2 feed along the inner strap's own line from outside the outline. The VSS strap of
  the north edge runs at y 1,393.64 um from x 37.08 to 2,081.08 um, and the VDD strap of the
  south edge at y 23.64 um from x 19.32 to 2,091.08 um. On these lines the block has no other
  TopMetal2 shape between the strap ends and the die edges.
- Chip TopMetal2 straps aligned with the block's outer pair of each edge (y 1,403.64 and
  1,393.64 um on the north edge, 23.64 and 13.64 um on the south edge), each lying on the block
  strap of its own net and over the taps of that net.

Every chip feed crosses the abstract's TopMetal2 obstruction between the die edge and its tap.
The block has no TopMetal2 shape between its straps and the die edges, so a feed that keeps to
the width of an outer tap, or to the line of a strap of its own net, meets only its own net.
Where a chip TopMetal2 line wider than 5 um runs beside a block strap for more than 50 um, it
must keep 5 um from it (TM2.bR).

The static drop must stay within 2% of the supply on each rail at 1.25 times the virus power,
measured from the taps. That 2% is the block's share, and the drop of the chip grid up to the
taps is added at the top. The sign-off takes each tap as an ideal source and checks the drop at
the virus power itself against 1.6%. We hold the BIST run to the same 2% at 1.25 times its own
power, over the whole run and over each of its five groups (Runs, BIST power beside the virus
run).

The figures of each grade, for the virus and for the BIST run, are in the release figures. The
virus is the testbench run ``workload`` over its window of full activity. The macro power of the
BIST run is an estimate, priced from the macros' pin states with the typical Liberty, and its
cell power comes from RTL activity.

Keep-out
--------

The keep-out at the north-east corner is reserved for the chip's fuse bank. It is 426.72 x 287.28
um and runs from (1,705.44, 1,134.00) to the die corner at (2,132.16, 1,421.28) um. The block
puts nothing below TopMetal1 into it, with no cell, row, rail, pin, wire or via on Metal1 to
Metal5. ``make check-handoff`` fails if the final DEF has a cell, pin or wire below TopMetal1
inside it.

- Metal1 to Metal5 are free for the chip over the keep-out, for the fuse bank and its wiring. The
  abstract closes these layers over the rest of the outline, so the fuse bank is reached across
  the block's north and east edges only.
- TopMetal1 and TopMetal2 are not free. The block's supply straps cross the keep-out on both
  layers, and the abstract closes them over the whole outline.

Pins
----

Signal pins sit on the die edge at a pitch of about 4 um, on Metal3 on the west and east edges
and on Metal2 on the south edge. Each is 0.72 um deep and 0.2 um wide. The north edge has only
the supply taps.

Release 2.2 moved pins within their edges to follow its floorplan, whose macro columns stand a
street apart (specification, Floorplan). No pin changed edge, layer or size, and the supply taps
did not move. ``make compare-abstract`` against release 2.1's abstract lists exactly these pins:

.. list-table:: Pins moved in release 2.2
   :header-rows: 1

   * - pins
     - release 2.1 (um)
     - release 2.2 (um)
     - reason
   * - ``sensor_*`` of sensors 0 and 1
     - y 142.80 to 255.36
     - y 150.36 to 278.04
     - channel A is 153.38 um high, was 123.14 um
   * - ``sensor_*`` of sensors 2 and 3
     - y 509.46 to 622.02
     - y 556.92 to 703.50
     - channel B moved up and is 191.18 um high
   * - ``out_*``
     - y 888.30 to 992.04
     - y 937.44 to 1,041.18
     - row 3 ends 98 um higher
   * - ``ring_*``, ``rclk``, ``rrst_n``
     - x 2,005.92 to 2,081.76
     - x 1,414.56 to 1,490.40
     - the rows now reach the east core edge, and street 2 leads to the ring node
   * - ``scan_*``, ``test_mode``
     - x 54.24 to 122.40
     - x 675.84 to 744.00
     - the west end gap is 30 um wide, and street 1 leads north

Each signal pin of the abstract carries the antenna areas of the cells on its net, the gate area
on an input and the diffusion area on an output. The area is given on the highest layer that the
block's own wire to the pin reaches, so the chip's antenna repair must count its own wire to a
pin as unprotected up to that layer. The block protects its inputs with gate area only, apart
from one antenna diode that antenna repair may have placed on an input net.

.. list-table::
   :header-rows: 1
   :widths: 17 35 7 8 9 24

   * - group
     - ports
     - pins
     - side
     - layer
     - place (um)
   * - sensors 0 and 1
     - ``sensor_pixel[23:0]``, ``sensor_valid[1:0]``, ``sensor_sol[1:0]``
     - 28
     - west
     - Metal3
     - y 150.36 to 278.04, mouth of channel A, sensor 0 lower
   * - sensors 2 and 3
     - ``sensor_pixel[47:24]``, ``sensor_valid[3:2]``, ``sensor_sol[3:2]``
     - 28
     - west
     - Metal3
     - y 556.92 to 703.50, mouth of channel B, sensor 2 lower
   * - pixel clock
     - ``pclk``, ``prst_n``
     - 2
     - west
     - Metal3
     - y 710.64 and 714.84
   * - pixel output
     - ``out_pixel[23:0]``, ``out_valid``, ``out_sol``, ``out_eol``
     - 27
     - east
     - Metal3
     - y 937.44 to 1,041.18
   * - ring
     - ``ring_in[7:0]``, ``ring_in_valid``, ``ring_out[7:0]``, ``ring_out_valid``, ``rclk``,
       ``rrst_n``
     - 20
     - south
     - Metal2
     - x 1,414.56 to 1,490.40, foot of street 2
   * - test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - 18
     - south
     - Metal2
     - x 675.84 to 744.00, foot of street 1
   * - supply
     - ``VDD``, ``VSS``
     - 5 each
     - north, south
     - TopMetal2
     - see Supply taps

Scan
----

The block has full scan in 8 chains, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 hold the ``pclk`` flops and chain 7 the ``rclk`` flops, so no
chain mixes clocks and no lockup latch is needed. The chains are stitched by location during
layout, and their lengths on the release layout, which the scan-shift check confirms on its final
netlist, are in the release figures.

The rules for ``scan_en`` and ``test_mode`` are:

- Both are low in functional use and during BIST.
- Both are high for shift, with ``pclk`` and ``rclk`` at 40 ns at either grade. One load takes as
  many shift cycles as the longest chain holds flops.
- ``scan_out`` is low whenever ``scan_en`` is low.
- ``test_mode`` bypasses the reset synchronizers, so the reset ports reach the flops directly.
- Capture is timed in ``func``, with ``scan_en`` and ``test_mode`` low.

Spare cells
-----------

From release 2.3 the block holds 30 groups of spare cells, so that a small logic fix found after
the base layers are made can be drawn in Metal1 to Metal5 and their vias alone (specification,
Spare cells). A group holds a scan flop with reset (``sg13g2_sdfrbpq_1``), two ``nand2``, two
``nor2``, two inverters, a ``mux2``, an ``xnor2``, an ``a22oi`` and a ``buf_4``, and three tie cells
of its own. The groups stand among the logic that they serve: 15 in the north band, 4 over the
ring node, 5 in channel A and 6 in channel B, and none in a street or the keep-out.

``build/handoff/stw_spares.tsv`` lists every spare cell with its master, its place (lower-left
corner in um, as in the DEF), its orientation, its group and its region. Every spare instance is
named ``spare_<group>_<member>``, for example ``spare_a03_nand2_1``, and the tie nets
``spare_<group>_tie_<n>_net``.

The spares behave as follows at the top:

- The gates' inputs are tied, and their outputs are open. They never switch, and only their
  leakage counts.
- The spare flops are in the scan chains and on the clock tree, ``pclk`` in every group but the
  four ring groups, whose flops are on ``rclk``. Their reset and scan enable come from the trees
  of their neighbours. With ``D`` tied low they hold 0 in functional use, and they shift like any
  flop in test. The chains are 781 or 780 ``pclk`` flops and 211 ``rclk`` flops on the release
  layout, the spares included.
- The spares are in every view: the netlist, the timing models, the parasitics and the GDS. The
  abstract of release 2.4 has the outline, pins, pin layers, supply taps and blockages of release
  2.3, line for line. Only the antenna areas of the pins differ, since they follow the wires
  inside the block.

A metal-only fix is made by the block's owners as an ECO on the release database (Functional
ECO, Metal-only changes). The change is written in the RTL, resynthesized, and built by hand from
the nearest spare cells as a spare patch. The ECO stage joins the spare pins, routes only the
touched nets and writes the GDS, netlist and DEF, and it stops without saving if any cell was
added, moved or removed. The fix is signed off with its own configuration, whose ``[frozen]``
table keeps the base layers, pins, outline and ports of the release. Equivalence is proved
against the resynthesized RTL, and every timing check runs on the new wires. The chip then gets
new views, with the same abstract and new timing models.

What was not checked
--------------------

These are not run or not checked on the release layout:

- the kit's extra DRC rules in the sign-off itself, which leaves them out for a block of over
  10,000 cells. They run apart from it with ``make drc-extra``,
- metal density, and the inside of the SRAM macros in DRC and LVS, which are black boxes,
- glitch power, because the activity comes from a run without cell delays,
- electromigration and dynamic drop, on either load,
- IR drop at corners other than typical,
- the power of the BIST run other than as an estimate. Its cell power comes from RTL activity,
  and its macro power is priced from the Liberty's scalar energies,
- equivalence with ``scan_en`` high. Sign-off's own proof also leaves out the ``scan_out`` ports,
  which the project's proof compares with ``scan_en`` low,
- the crossings in ``shift``, which the sign-off does not search, and the reset ports in test
  mode, which drive the flops directly and are listed with that reason but not verified,
- the switching of ``scan_en`` and ``test_mode``, and a capture with ``test_mode`` high, which no
  mode times,
- a late resolution in the ring's acknowledge synchronizer, which does not occur in RTL
  simulation (Arjuno-STW design review, row F2),
- the mutants that survive the testbench, each of which changes nothing at the ports that the
  interface note fixes (Arjuno-STW design review, Release 1.2 mutant survivors),
- the models at 133 MHz against the block. ``make check-liberty`` compares them at the 150 MHz
  grade only, and their use at 133 MHz rests on the comparison of models written at both grades
  (One set of models for both grades),
- the IR maps at 133 MHz. The hand-off carries the maps of the 150 MHz sign-off, and the drop at
  133 MHz is given as figures only,
- the BIST test on the hand-off netlist at 7.5 ns, which ``make check-bist-netlist`` runs at
  6.667 ns only.
