Arjuno-STW integration notes
============================

Arjuno-STW stitches the rows of four staggered contact sensors into one corrected line of 3,904
pixels every 2,080 cycles of ``pclk`` (7.5 ns). It is one flat block in IHP SG13G2, 2,132.16 x
1,421.28 um with 14 SRAM macros, and it is configured, and its memory BIST started, over an 8-bit
register ring on its own clock ``rclk``. The chip feeds it at ten TopMetal2 supply taps and
reserves its north-east corner for the chip's fuse bank.

The ports, the registers and every outcome at them are defined in the Arjuno-STW interface
note, and the sizes and budgets are derived in the Arjuno-STW specification.

Release 1.1 adds a dark-level offset per sensor (``OFFSET``), made as an ECO on the routed
database of release 1.0, and is signed off in the same way (Runs, Release 1.1 ECO). Its views come
from ``make eco-handoff``. Release 1.2 has the function of release 1.1, built full-layer from the
RTL with the offset, and its views come from ``make handoff`` on the release layout. Where a
release differs from release 1.0 below, the text says so. Figures without a release are those of
release 1.0, and the sign-off figures of release 1.2 are in the Arjuno-STW release note.

The block is signed off. The whole sign-off of the closed layout (run ``closure-d``) gives
SIGNOFF PASS in every mode and corner, every project check passes on that layout, and nothing is
pending (Runs, Closure: skew in the flow, the new ECO and the whole sign-off). The release commit
is named in the Arjuno-STW release note. Unless a figure below names another run, it comes from
that sign-off or from the project checks on the same layout and its parasitics.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. It reads the finished layout as it
stands, so the layout is built first with ``make gds``, and its IR step needs a whole sign-off of
the same layout (``make signoff``). It ends with ``make check-handoff``, which fails unless every
view is present and not empty, the abstract matches the final layout (pin sides and layers, five
TopMetal2 taps per rail, antenna areas, obstructions and a free keep-out), each timing model
names every port, and the layout still matches the hashes taken when the views were written.
The same target then compares the models with the block (see Model against the block) and runs
the BIST test on the hand-off netlist (see Memory BIST).

The timing models, and the timing of the flat block that they are compared with, read the
platform's cell Liberty, which sign-off reads, and the kit's SRAM Liberty. The two SRAM copies
have the same tables, but the platform's writes the output load limit in a form that the layout
tools read as zero. The views of releases 1.0 and 1.1 were written with the kit's newer cell
Liberty, which differs from the platform's in 11 cells by up to 4 ps of delay at the slow corner
(run record Cells and power of release 1.1, Liberty). From release 1.2 on, the models and the
sign-off of the block read the same cell views.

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
     - the block as a cell ``stw``, one library per corner
   * - model constraints
     - ``lib/stw_func_model.sdc``
     - the ``func`` constraints from which the models were written
   * - parasitics, per corner
     - ``spef/stw_CORNER.spef``
     - extraction of the final layout
   * - constraints, per mode
     - ``sdc/stw_MODE.sdc``
     - ``func``, ``mbist`` and ``shift`` as signed off, with propagated clocks
   * - IR results
     - ``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``, ``ir/VSS.voltage.csv``,
       ``ir/VSS.current.csv``
     - the sign-off's static analysis of both rails at the virus power
   * - drop maps
     - ``ir/vdd_drop.png``, ``ir/vss_drop.png``
     - worst VDD drop and VSS rise in each 10 um square, typical corner
   * - layout hashes
     - ``layout.sha256``
     - hashes of the final database, DEF, netlist and GDS

The parasitics are the sign-off's own SPEF when the sign-off judged the same final DEF. Otherwise
they are extracted with the nominal rules, and the capacitance of the slow and fast copies is
scaled by 1.12 and 0.88 as the sign-off scales its own.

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

The whole sign-off of the closed layout timed every mode at all three corners.

Timing at the top
-----------------

We time the block at the top with its models, one corner per timing view. Each model is written
in a session that loads only its own corner's libraries, because with several corners loaded
every model takes the slow clock-to-output. Each timing view of the top must therefore load
only the model of its own corner. The model is written on the final database with propagated
clocks and the parasitics of its corner, from ``lib/stw_func_model.sdc``, which is the ``func``
constraint set with its sourced files merged and without ``set_driving_cell``. It has no arcs for
the scan ports, ``scan_en`` and ``test_mode``, which are constants in ``func``, and it does not
cover the macros' BIST pins, which only ``mbist`` times inside the block. Timing in ``shift`` and
``mbist`` rests on the block's own sign-off.

The block was closed and signed off against the port budgets below, and the models hold the
arcs of that closed block. Every delay counts from the mean arrival of the port's clock at the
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
     - 4.275 ns to the port register, through the offset subtractor from release 1.1 on. The
       worst ``sensor_pixel`` path of release 1.1 keeps +0.312 ns
   * - ``out_*``
     - ``pclk``
     - 3.75 ns output, 0 ns minimum
     - 3.525 ns from the port register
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
     - 7.5 ns maximum delay, no hold check
     -

The model contains the block's own clock trees from the ``pclk`` and ``rclk`` pins as clock-tree
path arcs, so the top adds no latency for the block's registers. The mean arrivals below were
read from the whole sign-off of the closed layout. A sensor input may thus reach its pin up to
3.0 ns after the ``pclk`` edge reaches the block's registers, which at the slow corner is
1.848 ns after the edge reaches the ``pclk`` pin. In the same sign-off the skew of the port
registers is 0.104 ns on ``pclk`` (limit 0.5 ns) and 0.037 ns on ``rclk`` at the slow corner.

.. list-table:: Mean clock arrival at the registers (ns)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``pclk``
     - 1.848
     - 1.211
     - 0.840
   * - ``rclk``
     - 1.220
     - 0.808
     - 0.567

The inputs of the model carry no driving cell, because the model constraints leave out
``set_driving_cell``. The top puts its own driver in front of each input, and that driver sets
the input slew. The input pin capacitance is in the model. The mode constraints in ``sdc/`` still
hold the sg13g2_buf_4 drivers and the 30 fF loads with which the block was signed off.

The models carry no clock uncertainty, so the top applies its own. The setup and hold arcs of
the inputs already include the block's 5% early and late derates. The clock-to-output arcs are
written without derate, and the top's cell-delay derate (0.95 early, 1.05 late) must apply to
them. No check derate may be set on the block's instance, because it would count the block's
derate twice.

``prst_n`` and ``rrst_n`` are bounded inside the block by a 7.5 ns maximum delay with no hold
check, which a Liberty arc cannot carry. The top must keep its own 7.5 ns bound on both resets.
Exceptions given with ``-through`` or ``-to``, such as the bounds on the ring crossings, do not
reach the model, so its arcs can be tighter than the block.

Model against the block
~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` times each corner's model in a small wrapper and the flat block in a
separate session, both on sign-off's SPEF of the same final layout and with
``lib/stw_func_model.sdc``. The wrapper takes the block session's clocks, derates, loads and case
analysis, and both sides run without clock uncertainty. Every port arc is compared, which is the
setup and hold of each input and the late and early clock-to-output of each output. The check
fails at a corner where any arc differs by more than 20 ps, where a port has an arc on one side
only or a different clock, or where the comparison cannot run. The reset ports are not compared,
because their bound is a maximum delay. We compare with our own timing of the flat block and not
with sign-off's port slacks, because the two timers read the reference pin of a port budget
differently. ``make check-handoff-fails`` shows the check failing on a slow model whose hold arc
on ``sensor_valid[1]`` was moved by 50 ps.

On the closed layout every one of the 202 port arcs at each corner was within 1.5 ps of the
block (``make handoff`` on the ``closure-d`` layout and its sign-off):

=================  ========  ========  ===================  ===================
corner             setup     hold      clock-to-output max  clock-to-output min
=================  ========  ========  ===================  ===================
slow_1p08V_125C    +0.1 ps   -0.0 ps   +1.5 ps              -1.4 ps
typ_1p20V_25C      +0.2 ps   -0.0 ps   +1.2 ps              -0.6 ps
fast_1p32V_m40C    +0.1 ps   -0.0 ps   +0.9 ps              -0.3 ps
=================  ========  ========  ===================  ===================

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
     - 7.5 ns (133 MHz), 40 ns in ``shift``
     - 0.225 ns, 0.05 ns
     - west, Metal3, y 710.64 um
     - datapath, line stores, register file, BIST
   * - ``rclk``
     - 40 ns (25 MHz)
     - 1.0 ns, 0.05 ns
     - south, Metal2, x 2,077.92 um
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
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - ``scan_in[7:0]`` at 0
     - functional paths and scan capture
   * - ``mbist``
     - 7.5 ns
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
     - 160 ns, 22 ``pclk`` cycles at 7.5 ns, 4 ``rclk`` cycles
     - returns every ``pclk`` register to its reset value, stops the line in progress at once
       without its end of line, and invalidates every stored row and both ``tableN_loaded``
       bits. A ring request that meets it is answered with status ``0x02``.
   * - ``rrst_n``
     - ``rclk``
     - 160 ns, 4 ``rclk`` cycles, 22 ``pclk`` cycles at 7.5 ns
     - returns the ring node to idle and sends nothing. A word already handed to ``pclk`` may
       still be carried out, and its response is not sent.

Both together return the block to its reset state. The phase tables themselves are not reset,
but ``prst_n`` clears their loaded bits, so both tables must be written again before enable is
accepted. After
``rrst_n`` the node ignores ``ring_in`` and passes nothing through until it has seen
``ring_in_valid`` low for one cycle. A request sent in the first cycle after ``prst_n`` rises
can get either status ``0x02`` or a normal outcome. Every pixel and ring output is at its reset
value from the fall of its reset port, without a clock edge. The pclk domain samples the sensor
inputs from the third ``pclk`` edge after ``prst_n`` rises, and the ring node leaves reset two
``rclk`` cycles after ``rrst_n`` rises. In ``test_mode`` the synchronizers are bypassed and the
reset ports drive the flops directly, so each domain leaves reset at the first edge of its clock
after the port rises. Inside the block that release is bounded only by the 7.5 ns maximum delay on
the reset ports, so the top must raise each port clear of the edges of its clock, with the
registers' recovery and removal times met.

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

Release 1.1 adds ``OFFSET`` at ``0x000B``, the dark level of each sensor, which is written with the
configuration, and release 1.2 keeps it. A host lets at least 4,160 ``pclk`` cycles (31.2 us) pass between the response to
its ``OFFSET`` write and the first byte of its ``enable`` write, because the first line may use a
staggered sensor's row from one period earlier, and writes ``OFFSET`` again after any reset. In
release 1.0 the address answers status ``0x03``.

Memory BIST
-----------

BIST runs March C- on the 14 macros in five groups, the three line-store macros of each sensor
and then both phase tables. It takes 10,880 test cycles plus a few per group, about 82 us at
7.5 ns, and the BIST drop check on the closed layout measured 10,884 ``pclk`` cycles from the
first group to ``done`` (Runs, BIST power beside the virus run). The host runs it as follows:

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

BIST passes on the final netlist. Sign-off's gate-level runs of the ``bist`` test pass on the
netlist of the closed layout from four initial states (three seeds and all ones).
``make check-bist-netlist`` runs the same test on the hand-off netlist ``stw.v`` with the kit's
cell and SRAM models and fails unless the test passes. The test itself checks that
``BIST_STATUS`` reads ``done`` with no ``fail`` bit after the run. ``make check-handoff-fails``
shows the check failing on a netlist with one BIST write-data bit tied low. On the closed
layout's hand-off netlist it passed, and the test's polls bound the busy time between 10,779 and
11,162 cycles.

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
  south edge at y 23.64 um from x 47.08 to 2,091.08 um. On these lines the block has no other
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

.. list-table:: Supply figures, typical corner
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - figure
     - VDD
     - VSS
     - limit
     - run
   * - static drop at the virus power
     - 3.61 mV, 0.301%
     - 3.48 mV, 0.290%
     - 1.6%
     - whole sign-off, ``closure-d``
   * - static drop at 1.25 x the virus power
     - 0.376%
     - 0.363%
     - 2%
     - IR margin check on that sign-off
   * - share of the 2% budget used
     - 19%
     - 18%
     -
     - IR margin check on that sign-off
   * - static drop at 1.25 x the BIST power, worst group
     - 3.93 mV, 0.327%
     - 3.84 mV, 0.320%
     - 2%
     - BIST drop check on ``closure-d``
   * - static drop at 1.25 x the BIST power, whole run
     - 3.55 mV, 0.296%
     - 3.52 mV, 0.293%
     - 2%
     - BIST drop check on ``closure-d``
   * - power at the virus load
     - 55.61 mW
     -
     -
     - whole sign-off, ``closure-d``
   * - power of the BIST run
     - 39.14 mW
     -
     -
     - BIST drop check on ``closure-d``

The virus is the testbench run ``workload`` over its window of full activity. In the whole
sign-off of the closed layout the worst VDD drop lies near (1,594, 1,021) um and the worst VSS
rise near (1,200, 918) um. The worst BIST group on VDD is that of sensor 2.

BIST draws 1.59 times the virus's power in the macros (28.17 against 17.72 mW), but the block
under BIST draws less in all than under the virus, so its drop stays lower. The macro figures
are an estimate, priced from the macros' pin states with the typical Liberty, and the cell power
of the BIST run comes from RTL activity.

Keep-out
--------

The keep-out at the north-east corner is reserved for the chip's fuse bank. It is 426.72 x 287.28
um and runs from (1,705.44, 1,134.00) to the die corner at (2,132.16, 1,421.28) um. The block
puts nothing below TopMetal1 into it, with no cell, row, rail, pin, wire or via on Metal1 to
Metal5. The floorplan check on the final DEF of the closed layout found no cell, row, pin, rail,
strap or wire below TopMetal1 in it.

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
     - y 142.80 to 255.36, mouth of channel A, sensor 0 lower
   * - sensors 2 and 3
     - ``sensor_pixel[47:24]``, ``sensor_valid[3:2]``, ``sensor_sol[3:2]``
     - 28
     - west
     - Metal3
     - y 509.46 to 622.02, mouth of channel B, sensor 2 lower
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
     - y 888.30 to 992.04
   * - ring
     - ``ring_in[7:0]``, ``ring_in_valid``, ``ring_out[7:0]``, ``ring_out_valid``, ``rclk``,
       ``rrst_n``
     - 20
     - south
     - Metal2
     - x 2,005.92 to 2,081.76
   * - test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - 18
     - south
     - Metal2
     - x 54.24 to 122.40
   * - supply
     - ``VDD``, ``VSS``
     - 5 each
     - north, south
     - TopMetal2
     - see Supply taps

Scan
----

The block has full scan in 8 chains, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]``. No chain mixes clocks, so no lockup latch is needed. The lengths below are those
of the chain order of the closed layout, and on its final netlist the scan-shift check returned
every bit after exactly these lengths on all 8 chains (Project checks).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1
     - ``pclk``
     - 774 each
   * - 2 to 6
     - ``pclk``
     - 773 each
   * - 7
     - ``rclk``
     - 207
   * - all
     -
     - 5,620

The ECO of release 1.1 adds the 48 ``OFFSET`` flops to the ``pclk`` chains, each ahead of a nearby
flop, so no chain ends elsewhere. On its final netlist the scan-shift check returned every bit after
exactly these lengths.

.. list-table:: Release 1.1
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``pclk``
     - 781 each
   * - 6
     - ``pclk``
     - 775
   * - 7
     - ``rclk``
     - 207
   * - all
     -
     - 5,668

Release 1.2 synthesizes the RTL with the offset afresh, and synthesis may drop a register that is
constant from reset on, or join registers that stay equal or complementary, so the netlist has
5,647 flops, 21 fewer than release 1.1. The chains are stitched by location as in release 1.0.
The lengths below are those of the release layout, whose scan-shift check passed on its final
netlist (run record Release 1.2 runs).

.. list-table:: Release 1.2
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``pclk``
     - 778
   * - 1 to 6
     - ``pclk``
     - 777 each
   * - 7
     - ``rclk``
     - 207
   * - all
     -
     - 5,647

The rules for ``scan_en`` and ``test_mode`` are:

- Both are low in functional use and during BIST.
- Both are high for shift, with ``pclk`` and ``rclk`` at 40 ns. One load takes 774 shift cycles
  (781 in release 1.1, 778 in release 1.2), about 31 us.
- ``scan_out`` is low whenever ``scan_en`` is low.
- ``test_mode`` bypasses the reset synchronizers, so the reset ports reach the flops directly.
- Capture is timed in ``func``, with ``scan_en`` and ``test_mode`` low.

What was not checked
--------------------

These were not run or not checked on the closed layout:

- the kit's extra DRC rules in the sign-off itself, which leaves them out for a block of over
  10,000 cells. They ran once on the release layout, with no marker (Arjuno-STW release note),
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
- two mutants of the control draw that survive the testbench (an extra read of an idle line-store
  macro, an extra BIST write of zero), which change nothing at the ports that the interface note
  fixes.
