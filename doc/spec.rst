Arjuno-STW specification
========================

Arjuno-STW stitches the rows of four overlapping contact sensors into one
corrected line of 3,904 pixels for the line-scan camera. Each sensor has 1,024
pixels of 12 bits, and neighbouring sensors overlap by up to 64 pixels at three
seams. The block maps each output column to a position on its sensor with a
cubic per sensor, resamples the sensor row there with a polyphase FIR, and
feathers the two sensors together inside each seam. It is one flat block in IHP
SG13G2, clocked by ``pclk`` at 133 MHz, with 14 SRAM macros and about 35,000
placed standard cells (the plan said about 31,000, see Cell and area budget). A register ring on a separate 25 MHz clock
loads the configuration and starts memory BIST.

The ports, the registers, the arithmetic and the outcome of each request are
defined in the Arjuno-STW interface note, and the signals between units in the
Arjuno-STW unit interfaces. They are not repeated here.

Data flow
---------

Each sensor writes its row into a line store, four pixels to a 48-bit
word. When the aligned rows of all four sensors are complete, the line
sequencer starts one output line and two lanes walk it from column 0 to 3,903.
Outside a seam, lane 0 computes the even column and lane 1 the odd column, and
a beat of two pixels leaves in each cycle. Inside a seam, lane 0 resamples the
left sensor and lane 1 the right sensor for the same column, and the feather
merges the two into one pixel.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - unit
     - module
     - copies
     - function
   * - sensor input
     - ``stw_sensor_in``
     - 4
     - input registers, dark-level offset (release 1.1), 4-pixel packer,
       pixel count, row periods and stagger
   * - line store
     - ``stw_line_store``
     - 4
     - three ``stw_sram_256x48``, DOUT capture registers at the pins, read mux
   * - row alignment
     - ``stw_row_align``
     - 1
     - period windows, row validity, line start
   * - line sequencer
     - ``stw_sequencer``
     - 1
     - steps the pair and seam stretches of a line and the lane hand-overs
   * - column mapper
     - ``stw_mapper``
     - 2
     - cubic forward differences, one or two columns a cycle
   * - window bank
     - ``stw_window``
     - 4
     - 16 pixels of one sensor, refilled one word at a time
   * - tap select
     - ``stw_tap_select``
     - 2
     - bank select, then ``TAPS`` consecutive pixels out of 16
   * - resampler
     - ``stw_fir``
     - 2
     - ``TAPS`` products of pixel and coefficient, adder tree, round, clamp
   * - phase table
     - ``stw_phase_table``
     - 2
     - one ``stw_sram_64x64`` per lane
   * - blend and output
     - ``stw_blend``
     - 1
     - feather in seams, pairing, output register
   * - ring node
     - ``stw_ring``
     - 1
     - framing, pass-through, word gathering and responses in ``rclk``
   * - register file
     - ``stw_regs``
     - 1
     - configuration, status, table and BIST access in ``pclk``
   * - memory BIST
     - ``stw_mbist``
     - 1
     - March C- on the 14 macros through their BIST ports
   * - wrappers
     - ``stw_sram_256x48``, ``stw_sram_64x64``, ``stw_clock_gate``,
       ``stw_sync``, ``stw_reset_sync``
     -
     - the only modules that name kit cells or macros

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 17 28

   * - use
     - macro
     - count
     - size (um)
     - notes
   * - line store
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 12
     - 596.48 x 118.78
     - three per sensor, 256 words hold one row
   * - phase table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36
     - one per lane, word = phase, byte *k* = tap *k*, bytes 6 and 7 unused
       at 6 taps

The macros cover 951,177 um2. Their signal pins sit on one long edge on
Metal2, their supply pins run on Metal4, and they use no metal above Metal4.
Because clock to DOUT is 5.32 ns at the slow corner, DOUT goes straight into a
capture register placed at the pins, with no logic between. A_DLY is tied
high, as the datasheet asks. A_BM and A_BIST_BM are tied high because all
writes are full words. The datasheet also asks for one idle cycle (A_MEN and
A_BIST_MEN low) before and after each change of A_BIST_EN.

Normal operation
----------------

Line store and row alignment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each sensor has three macros used in turn. A start of line whose row is
stored moves the sensor's write role to the next macro. A row that is not
stored, because it is dropped for overrun or starts while BIST is busy, leaves
the write role where it is, so the next start of line tries the same macro.
The read role does not follow the write role. At line start the sequencer
latches, for each sensor, the macro that holds the sensor's row for this line
and keeps it until the line ends. The line starts about 31 cycles before the
sensors' next start of line, and a role change at the next start of line would
come too late.

Starts of line that fall in one 16-cycle skew window belong to one period,
and line *T* is built from each sensor's row of period *T*, or of period *T-1*
where the sensor's ``STAGGER`` bit is set (even sensors by default). The exact
window and validity rules are in the interface note, section Row periods and
alignment.

No period number is kept. Each sensor channel holds the macro of the row that
it stored last in the newest window and in the window before, and drops the
older one when its third later row takes that macro back. From the cycle
after a window closes until the next window opens, the line of the newest
window takes these rows as ``STAGGER`` selects them: the row of the newest
window, or of the window before where the sensor's stagger bit is set. With
every bit set, the line takes only rows of the newest window, since its line
is then the next one. The line is decided when the rows in its four macros
have ended, and is then started, dropped for overrun, or passed over while
``enable`` is clear.

A line whose rows still run when the next window opens is held with the rows
chosen then, and any number of windows may open while it waits. Two lines can
wait at once, and never three. A line that is all stored while an older one
waits is the line of the next window and takes the older line's running rows
as its previous rows, because the sensor of a running row stores no row before
that row ends. That happens only after a ``STAGGER`` write, and the newer line
then completes no earlier than the older one. Lines are decided oldest first.
Where two complete in the same cycle, the older one is started and the newer
one is dropped with ``FLAGS.line_overrun``, as if it had found the older one
reading. A start of line that takes a macro of a held line ends that line, as
a missing row would. A start of line in the cycle in which a line is decided
is checked against the macros of that line as well as those of a line already
reading. A window's rows are final only when it closes, so a line whose rows
all end inside their window still waits for the close. Two consequences matter
for the design:

- A staggered sensor that lags by up to 16 cycles still supplies its row of
  period *T-1*, whether or not its row *T* has finished when the line starts.
- A missing row costs only the line that needed it. Later lines pair rows of
  matching periods, so a sensor that leads by 10 cycles and missed one row
  does not mix periods afterwards.

With three macros, the macro that holds row *T-1* of a staggered sensor is
claimed again by its row *T+2*. The worst case is a staggered sensor 3, whose
reads run to the end of the line. Its last refill read is issued about 4,100
cycles after the start of period *T*, and its row *T+2* claims the macro at
4,160, which leaves 60 cycles. A line that starts 16 cycles late against a
sensor with no lag leaves 44.

Dark-level offset
^^^^^^^^^^^^^^^^^

From release 1.1 each sensor's dark level is removed as its pixels arrive, so
that both sides of a seam share one black. The ``OFFSET`` register holds a
12-bit level per sensor, and each pixel becomes ``max(p - offset_s, 0)``.
The interface note, section Dark-level offset, gives the exact rules.

The ``sensor_pixel`` pins go straight to the port register (``pixel_port``)
of ``stw_sensor_in``. The subtraction and clamp sit behind it, in the cycle in
which the packer takes the pixel, and feed the packer's word and write data
registers. This adds no pipeline stage, so latency and throughput stay as
they are. A pixel is corrected with the value that ``OFFSET`` holds in the
cycle after its sample edge. ``OFFSET`` may change while sensors are sampled,
so its path through the subtractor is timed as a normal single-cycle path,
with no exception.

Releases 1.1 to 1.3 placed the subtraction and clamp between the pins and the
port register. A 12-bit subtraction and clamp takes about 1.0 to 1.2 ns at
the slow corner, and release 1.0 left 3.1 ns of setup slack on these inputs,
so it fitted the 4.275 ns that the port budget leaves to the port register
(Timing budget). On the 150 MHz trial layout of release 1.3's RTL, however,
the sensor inputs kept the least margin of the input paths, +0.158 ns at
6.667 ns, with 18 cells of subtraction between the port and its register and
13 of them remapped by repair (run record Plan for the 150 MHz speed grade,
section The thinnest paths). Release 2.0 therefore moves the logic behind the
register, into the packer's cycle, whose paths kept +3.883 ns at 6.25 ns on
release 1.2's layout (run record Speed study of release 1.2). A write of
``OFFSET`` now applies from the pixel sampled at its own edge, one pixel
earlier than before, which the host rule of the interface note hides.

Release 1.1 is built as a functional ECO on the routed database of release
1.0 (Release 1.1 change plan).

Column mapper
^^^^^^^^^^^^^

.. list-table:: Number formats
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - format
   * - pixel
     - 12 bits unsigned
   * - mapper values ``x``, ``d1``, ``d2``, ``d3``
     - 48-bit two's complement, 36 fraction bits
   * - pixel index
     - ``x`` [47:36], signed
   * - phase
     - ``x`` [35:30], 64 phases of 1/64 pixel
   * - coefficient
     - 8 bits signed, 6 fraction bits
   * - product
     - 21 bits signed
   * - FIR sum (up to 8 taps)
     - 23 bits signed, then ``(sum + 32) >> 6`` clamped to 0 to 4,095
   * - feather weight ``a``
     - 9 bits, 0 to 256

Each lane keeps the position and its three forward differences. Per cycle it
steps one column (``x += d1``, ``d1 += d2``, ``d2 += d3``) or two (``x += 2*d1
+ d2``, ``d1 += 2*d2 + d3``, ``d2 += 2*d3``). The arithmetic is modulo 2^48 and
the reference model reproduces it bit for bit. The loop is one register stage
and cannot be pipelined, because the next column needs this column's state.

The 36 fraction bits follow from the drift against the exact cubic. The only
error is the rounding of the four start values to 2^-36, at most 2^-37 each.
After *n* steps the position error is bounded by

.. math::

   e \le 2^{-37}\left(1 + n + \frac{n(n-1)}{2} + \frac{n(n-1)(n-2)}{6}\right)

For *n* = 1,024 the bracket is 178,957,825 and *e* is 0.0013 pixel. Half a
phase is 1/128 = 0.0078 pixel, and the drift stays six times below it. With 33
fraction bits the bound would be 0.0104 pixel. 34 is the least that works,
and 36 makes the word 12 integer bits plus 36 fraction bits. The 12 integer
bits cover indexes from -2,048 to 2,047, and the taps clamp to 0 to 1,023.

Lane states always stand for the column that the lane computes:

- At line start lane 0 loads sensor 0 and lane 1 loads sensor 0 advanced by
  one column.
- At a seam start lane 0 takes its usual two-column step and lane 1 loads the
  next sensor's start state, so both lanes compute the first seam column.
- Inside a seam both lanes step one column.
- At a seam end lane 0 takes lane 1's state stepped by one column, and lane 1
  steps by two. Lane 1's mapper makes both results in the same cycle, and the
  two mappers are placed side by side.

Window and tap select
^^^^^^^^^^^^^^^^^^^^^

The taps read pixels through a 16-pixel window per sensor, four words of four
pixels. With ``h = floor((TAPS - 1) / 2)``, lane 0 at index *i0* and lane 1 at
*i1*, the taps of a pair cycle read pixels ``i0 - h`` to ``i1 - h + TAPS - 1``.
At a slope of at most 1.25, *i1* - *i0* is at most 2, so the taps span at most
``TAPS + 2`` pixels. For 8 taps that is 10 pixels, which can touch all four
words (offset 3 in the first word). With 6 or 7 taps the span fits in three
words and the window has one word spare.

The window rule follows. The window of a sensor holds words *w* to *w+3*, where
*w* is the word of the lowest tap. Word *w+4* is written into the slot of word
*w* in the cycle in which the lowest tap first reaches word *w+1*, and not
earlier, because with 8 taps word *w* can be in use until then. The lowest tap
moves at most 3 pixels a cycle (below). In that cycle it is at most at
``4w + 6`` and the highest tap at most at ``4w + 15``, and word *w+4* is first
needed one cycle later. Steady-state refill reads are therefore issued from
the position pipe, five cycles ahead of the tap select (address, SRAM,
capture, read mux, window), and not from the mapper head.

In pair cycles the position moves at most 2 x 1.25 = 2.5 pixels a cycle, and
its integer part at most 3. The lowest tap therefore crosses at most one word
boundary per cycle, and the refill needs at most 2.5 / 4 = 0.625 words a
cycle, budgeted as 0.65, against the one read a cycle that a macro gives.
Inside a seam each bank moves at most 1.25 pixels a cycle. Positions must
increase with a slope from 0.75 to 1.25 pixels per column. Outside that range
see Slopes outside the window range below.

No stall cycle is free at a seam, because the pair and seam cycles fill the
line budget (see Throughput). At line start each bank is therefore
prefilled with its first four words, taken from the integer part of its
sensor's start state. Banks 1 to 3 fill beside bank 0 from their macros,
so a bank is warm when its seam starts.

The tap select first picks the bank (4 to 1) and then ``TAPS`` consecutive
pixels out of 16, at offsets 0 to ``16 - TAPS``. At 6 taps each tap input
chooses among 4 banks x 11 offsets, a 44-to-1 multiplexer per bit. The offset
is formed from the bank's next refill word and waits in a short pipe until
that refill has landed, so the select itself is one register stage.

Resampler, feather and output
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane reads its phase table at the phase of its column, one word a
cycle, and multiplies tap *k* by byte *k*. The resampler has four stages:

- 12 x 4 partial products on the low and high nibble of each coefficient,
- products combined and added in pairs,
- the pair sums accumulated with the rounding constant,
- the clamp to 0 to 4,095.

The phase-table read (address from the mapper, SRAM, capture) runs beside the
window refill, and its address is delayed so that the coefficients arrive with
the taps.

Inside seam *k* the feather weight rises by the seam's step per column and
saturates at 256. Outside the seams both weights are 256, and each lane passes
through the same multipliers unchanged. The blend takes three stages (weighted
products, feather and pixel select, output register), and the pairing register
holds the even column of a seam until the odd one joins it. Outside the seams a
beat leaves each cycle, and inside a seam after each second column.

Throughput
^^^^^^^^^^

.. list-table:: Output line at the widest seams
   :header-rows: 1

   * - stretch
     - columns
     - cycles
     - beats
   * - pairs
     - 3,712
     - 1,856
     - 1,856
   * - seams (3 x 64)
     - 192
     - 192
     - 96
   * - line
     - 3,904
     - 2,048
     - 1,952
   * - between lines
     -
     - 32
     -
   * - row period
     -
     - 2,080
     -

A line takes ``(3904 + w0 + w1 + w2) / 2`` cycles, 2,048 at the widest seams,
and lines start 2,080 cycles apart when the sensors send rows 2,080 cycles
apart. The number of taps does not change the throughput. The ``workload``
run measured ``line_cycles`` 2,080 and ``output_cycles`` 2,048 against limits
of 2,080 and 2,048.

Note that the next line does not wait for the last beat of the line before
it. A line stops reading its rows and windows at most 8 cycles after its last
column cycle (``line_reading``), and the line-start and overrun rules use that
instead of ``line_active``. The last beats of one line can therefore still be
in the pipeline when the next line starts (see Lag changes).

Latency
^^^^^^^

On the nominal pace the last pixel of a row arrives 2,046 cycles after its
first. The first beat must leave within 2,072 cycles of the first pixel of the
latest sensor's row, which leaves 26 cycles for the pipeline after the last
pixel. As built it takes 19.

With ``line_start`` in cycle *t*, the beat of column cycle *n* is on the
ports in cycle *t + n + 16*. The memory side raises ``line_start`` 3 cycles
after the last pixel of the row that completes the line.

.. list-table::
   :header-rows: 1
   :widths: 60 12 14

   * - stage
     - cycles
     - total
   * - last pixel registered, word written, row end, line start
     - 3
     - 3
   * - column state, mapper state
     - 2
     - 5
   * - lowest tap index
     - 1
     - 6
   * - tap offset, held until the window refill lands
     - 5
     - 11
   * - tap select
     - 1
     - 12
   * - partial products, pair sums, accumulate and round, clamp
     - 4
     - 16
   * - weighted products, feather and pixel select, output register
     - 3
     - 19
   * - margin
     - 7
     - 26

The prefill runs beside the mapper and the position pipe. Its four reads are
presented in the four cycles after ``line_start``, each word is valid 3
cycles after its read (SRAM, capture, read mux) and enters the window one
cycle later. The fourth word is in its bank 8 cycles after ``line_start``,
which is the cycle in which the first column's taps are selected, so the
prefill adds no cycle to the latency.

The ``workload`` run measured ``latency_cycles`` 2,064 against the limit of
2,072. This and the throughput figures come from sign-off's bench check on the
RTL of commit 495f64c.

Special cases
-------------

Rows that are short, long or missing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A short row is still used and its missing pixels read as zero. Pixels beyond
the end of a row are dropped. Either case sets the sensor's bit in
``FLAGS.short`` or ``FLAGS.long``, and the line leaves on schedule. A missing
row costs the line that uses it, and a sensor that stops sending rows stops
the output, with ``FLAGS.missing`` showing which sensor. A start of line
that would claim a macro still being read drops that row and sets
``FLAGS.row_overrun``. The rules are in the interface note, section Sensor
input.

Lag changes
^^^^^^^^^^^

Sensor lags may change from one period to the next. If the latest sensor's lag
shrinks by *d* cycles, the rows of line *T+1* are complete ``2080 - d`` cycles
after those of line *T*, and line *T+1* must not find line *T* still reading.
A period whose latest sensor is up to 16 cycles earlier than in the period
before must get its line. A larger step that finds the previous line still
reading drops the line and sets ``FLAGS.line_overrun``, as the interface note
states in section Row periods and alignment.

The line path raises ``line_reading`` from the cycle after ``line_start``
until the last column has left its window. With ``line_start`` in cycle *t*
and *N* column cycles it is high from *t + 1* to *t + N + 7*. The row
alignment decides a line in the cycle before its ``line_start`` and starts it
only while neither ``line_start`` nor ``line_reading`` is high, so the next
``line_start`` can come in cycle *t + N + 9* at the earliest. The rows of line
*T+1* lead to a ``line_start`` in cycle ``t + 2080 - d``, and the step is
absorbed while

.. math::

   d \le 2071 - N

At the widest seams (*N* = 2,048) that is 23 cycles, against the 16 that the
sensor skew allows. The last beat of line *T* leaves in cycle *t + N + 15*,
after line *T+1* may have started. The first beat of line *T+1* still follows
it, because both lines take the same 16 cycles from ``line_start`` to the
ports.

Seam placement
^^^^^^^^^^^^^^

Seam starts and widths are even, and widths run from 2 to 64. The hand-over
rules above need a pair cycle before each seam start and after each seam end.
The interface note (section Column mapping and resampling) therefore requires
the seams in order with at least one pair cycle before, between and after
them:

- ``S0 >= 2``,
- ``Sk + wk + 2 <= Sk+1``,
- ``S2 + w2 <= 3902``.

The sequencer does not support a seam at column 0, because at line start lane
1 always loads sensor 0 advanced by one column. It does not support touching
seams (``S1 = S0 + w0``) either, because a seam end and the next seam start
would fall in one cycle. The ``SEAMn`` registers check only evenness and the
width range, and a line whose seams break the rule has no defined output.

Slopes outside the window range
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A mapping whose slope leaves 0.75 to 1.25 pixels per column can make the taps
reach past the window. ``FLAGS.underrun`` is then set, the affected beats carry
undefined values, and the line still runs to its end of line with normal
timing. A slope of 3.0 moves the taps 1.5 words a cycle in pair cycles, more
than one read a cycle can refill.

Enable, disable and idle
^^^^^^^^^^^^^^^^^^^^^^^^

The engine is idle when ``CONTROL.enable`` is clear and no line is in
progress. An accepted enable makes it busy at once, even before the first line
starts, and a BIST start or a table access after it is refused. A disable
lets a line in progress run to its end of line and acts at once between
lines. Configuration writes, which the line path reads at any time during a
line, and phase-table accesses are accepted only while the engine is idle and
BIST is not busy. Each lane reads its single-port table in each cycle of a line.

Memory BIST in operation
^^^^^^^^^^^^^^^^^^^^^^^^

A BIST start is accepted only while the engine is idle. While BIST is busy it
refuses enable, configuration writes and table accesses, and the sensors' rows
are not stored. The controller masks the functional memory enables, sensor
writes included, from the cycle before A_BIST_EN rises to the cycle after it
falls. Because BIST leaves the macros erased, it clears both
``tableN_loaded`` bits, which enable requires, and invalidates all stored
rows. The first line after
BIST is built only from rows that started after it.

Register ring
-------------

The ring is an 8-bit daisy chain on ``rclk``. The packet formats, the status
codes and the host rules are in the interface note, section Register ring.
The points below shape the design:

- ``ring_in_valid`` is high through a packet and low between packets. After a
  ring reset the node ignores its input until it has seen ``ring_in_valid``
  low, and it cannot take payload bytes for a header.
- A packet for another node passes through two ``rclk`` cycles later, byte for
  byte. The ring has no ready signal, so a response could otherwise collide
  with pass-through traffic. The host sends nothing else after a request that
  returns a response until that response is back, and the node starts a
  response only while nothing is passing.
- The node gathers a whole 64-bit word with its address and command before the
  word crosses to ``pclk``. A burst at one byte per ``rclk`` then offers a word
  every 8 ``rclk`` cycles.

One four-phase handshake carries each word. The loop below assumes that the
ring node raises the request in the cycle in which it loads the word, and acts
on a synchronized acknowledge in the cycle after it leaves the synchronizer.

.. list-table:: Handshake loop
   :header-rows: 1
   :widths: 60 40

   * - event
     - rclk edge
   * - word loaded, request raised
     - E
   * - request seen and word carried out in pclk, acknowledge raised
     - before E+1 (at most 4 pclk, 30 ns)
   * - acknowledge seen, request lowered
     - E+3
   * - acknowledge lowered in pclk
     - before E+4
   * - acknowledge seen low, next word may be loaded
     - E+6

A late resolution in the acknowledge synchronizer adds one ``rclk`` cycle at
each of the two acknowledge edges. A word therefore takes 6 to 8 cycles
against the 8 cycles between the words of a full-rate burst, and the worst
case leaves no margin. One more register anywhere in this loop loses words of
a burst unless the node has a second word buffer.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 22 26 42

   * - clock
     - period
     - source
     - contents
   * - ``pclk``
     - 7.5 ns (133.3 MHz)
     - west edge, sensor interface
     - datapath, line store, register file, BIST
   * - ``rclk``
     - 40 ns (25 MHz)
     - south edge
     - ring node and its side of the handshake

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 10 10 10 10 50

   * - mode
     - pclk
     - rclk
     - ``scan_en``
     - ``test_mode``
     - case analysis and purpose
   * - ``func``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - functional paths and scan capture
   * - ``mbist``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - BIST select register output held at 1, which times the macros through
       their BIST pins, used only by a BIST run
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - scan shift, scan ports timed here only

In ``func`` the BIST select is left free, and both sets of macro pins are
timed there.

Speed grades
^^^^^^^^^^^^

The block has a second speed grade, with ``pclk`` at 6.667 ns (150 MHz) in
``func`` and ``mbist``. Every other bar is that of the 133 MHz grade, and the
crossing and reset bounds below are one period of the grade, 6.667 ns in
every mode. The constraints read the period of each grade from one file
(``constraints/grades.sdc``) by the grade's name, and each grade has its own
sign-off configuration. The function, latency and cycle counts do not depend
on the grade. From release 2.0 one layout, built with the 150 MHz constraints,
serves both grades, and the grade is the chip's choice of clock. The power
goal of the 150 MHz grade is 61.9 mW, the 133 MHz goal of 55.0 mW at the same
energy per cycle; every other goal is equal.

Crossings
^^^^^^^^^

``pclk`` and ``rclk`` are asynchronous, and the ring handshake is the only
crossing. The request and acknowledge levels each pass a two-flop ``stw_sync``.
The request and response words have no reset and change only while the
handshake is idle, and the receiving side reads them at least two of its clock
edges after the level that guards them. The timing exceptions, with their
reasons:

- Synchronizer inputs are bounded to one ``pclk`` period (7.5 ns) with clock
  latency ignored, and have no hold check, because hold has no meaning
  between asynchronous clocks.
- The request word into ``pclk`` and the response word into ``rclk`` get the
  same bound. A word that arrives within 7.5 ns is stable before the
  receiving side reads it, two of its clock edges after the guarding level.
- The reset ports are bounded to 7.5 ns and have no hold check, because their
  assertion has no launching clock.

Resets
^^^^^^

Each reset is asserted asynchronously and released through ``stw_reset_sync``
two edges of the domain's clock later. The interface note, section Resets,
states what each reset alone clears, and that no port accepts a transfer while
the logic behind it is in reset.

Either reset must be held low for at least 160 ns (4 ``rclk`` periods):

- ``prst_n`` alone must be seen by the ring node, so that a word in flight is
  answered with status ``0x02`` and not left waiting for an acknowledge that
  the reset cleared. The "pclk in reset" level passes a two-flop synchronizer
  in ``rclk``. At 160 ns it is sampled high at three ``rclk`` edges or more.
- ``rrst_n`` alone holds the request low. The register side must see it low
  and drop its acknowledge (4 ``pclk``, 30 ns) before the node leaves reset,
  because the node's acknowledge synchronizer restarts at 0 and would
  otherwise take a stale acknowledge for the next word.

After a ``pclk`` reset the register side takes no request until it has seen
the request low. A request raised before the reset is then not carried out
twice.

Clock gating
^^^^^^^^^^^^

Each register group with a natural enable (window banks, idle lanes, packers,
the register file, BIST, the ring node) sits behind ``stw_clock_gate``, built
on sg13g2_slgcp_1 with its test enable on ``scan_en``.

Design for test
---------------

The design has full scan. Flops are swapped for their scan twins after the
floorplan and stitched by location after a first placement. There are 8 chains,
7 in ``pclk`` and 1 in ``rclk``. No chain mixes clocks, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer. At 5,620
flops (6 taps, 5,647 with the offset of release 1.2), of which about 200 are in the ring node, the ``pclk`` chains
hold about 770 flops each and are balanced to within 5%. One load then takes
about 31 us at 40 ns. The scan ports are declared in the RTL, and the scan outputs
are held low by ``scan_en`` outside ``shift``. In ``test_mode`` the reset
synchronizers are bypassed and the reset ports reach the flops directly.

Memory BIST runs March C- at ``pclk``, 10 operations per word. It tests the
macros in five groups, the three macros of each sensor and then both phase
tables, in ``4 x 10 x 256 + 10 x 64`` = 10,880 test cycles. With its entry
and exit, ``done`` rises 10,887 cycles after the cycle in which the start is
carried out, about 82 us.
From the typical Liberty (an estimate), all 14 macros at once would draw about
607 pJ a cycle against about 126 pJ a cycle that the virus draws in the
macros. A group draws roughly a fifth of the 607 pJ. Note that a group
concentrates that current in one macro row, unlike the virus. BIST compares at
the functional capture registers, and needs no extra DOUT registers. It
leaves ``busy``, ``done`` and a 14-bit fail vector.

Memory BIST draws more power in the macros than the power virus. Priced from the macro pin states
of the ``bist`` and ``workload`` runs with the typical Liberty (an estimate), the BIST run draws
28.2 mW in the macros and each line-store group 28.5 mW, against 17.7 mW in the virus window, or
1.59 and 1.61 times as much (Runs, BIST power beside the virus run). About 9.8 mW of it is input
power of the BIST data and address pins, which reach all 14 macros. The block's total stays lower
under BIST, 39 mW against 56 mW. The static drop limit of section Power grid and IR drop
therefore applies to both loads. The drop on each rail must stay within 2% at 1.25 times the
power of the whole BIST run and of each group alone, from the same five taps per rail, and the
project script "IR at 1.25 times BIST power" checks it.

Floorplan
---------

Outline
^^^^^^^

The outline is a rectangle of about 1.5:1, sized for a starting utilization
of 54%.

.. math::

   \frac{A_{cells} + A_{macros}}{A_{core} - A_{keepout}} = 0.54

*A_cells* is the standard-cell area of the synthesized netlist with scan flops
swapped in, before placement buffering. The keep-out is a fifth of the width
by a fifth of the height, 1/25 of the outline.

For planning we take 630,000 um2 of cells. With 951,177 um2 of macros the free
core must be 2,928,106 um2. The core is then 3,050,110 um2, or 2,139 x 1,426
um. That rounds to the planning outline of about 2,150 x 1,435 um. The
floorplan script solves the same equation with the core margins (10.08 um east
and west, 11.34 um north and south) and the keep-out's overlap with them, which
gives 2,164 x 1,443 um at this area. The figures below use that solution.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - planning
     - measured at RTL freeze
   * - cell area with scan flops (um2)
     - 630,000
     - 582,546
   * - die (um)
     - 2,164 x 1,443
     - 2,132.16 x 1,421.28 (3,030,396 um2)
   * - core (um)
     -
     - 2,112.00 x 1,398.60 (2,953,843 um2)
   * - utilization
     - 0.54
     - 0.540

RTL freeze is declared at commit 495f64c (``TAPS`` = 6). The measured figures
come from the floorplan stage on that RTL (``build/flow/floorplan.json``): the
synthesized netlist holds 29,627 cells and 500,970 um2, and the scan swap
raises the area to 582,546 um2. With 951,177 um2 of macros, the floorplan
script solves the utilization equation for the core less the keep-out and
rounds the die to the site and row grid, which gives 0.540. The die is
1.500 times as wide as it is tall. Table 1 still fits west of the keep-out,
because the width stays above 2,012 um.

Both phase tables must fit west of the keep-out with their gaps, which needs
``10.08 + 3 x 10.08 + 2 x 784.48`` = 1,609 um below 0.8 of the width, so a
width of at least 2,012 um. That holds down to about 412,000 um2 of cells.
Below it the script moves table 1 under the keep-out on the east side.

Macro rows, streets and channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

            N: supply taps at 0.15, 0.40, 0.65 of the width
       +----------------------------------------------------+-----------+
       | [ phase table 0 ]       [ phase table 1 ]          | keep-out  |
       |  mappers, register file, ring node                 |  (fuses)  |
       |  window banks, tap select and lanes around S2      +-----------+
       |                                               blend, output    |--> out_*
       |  [ row 3, pins down ] S1 [ row 3 ] S2 [ row 3 ]                |
   --> |  channel B: sensors 2 and 3, BIST controller, row alignment    |
       |  [ row 2, pins up   ] S1 [ row 2 ] S2 [ row 2 ]                |
       |  [ row 1, pins down ] S1 [ row 1 ] S2 [ row 1 ]                |
   --> |  channel A: sensors 0 and 1                                    |
       |  [ row 0, pins up   ] S1 [ row 0 ] S2 [ row 0 ]                |
       +---------------------------|-------------|----------------------+
                        S: scan_*, test_mode   ring_*, rclk, rrst_n

The words of every line store leave their channel for the north band, where
the window banks, the tap select and the lanes sit. The line-store macros
block Metal1 to Metal4, and above them only Metal5 is free, which runs east to
west. A wire from a channel to the north band can therefore cross a row only
where no macro stands. The macros stand in three columns, and between
neighbouring columns a street of 146.08 um runs from the south edge through
all four rows to the north band. Every row has the same columns, so each
street is straight. The west end gap is 30.24 um wide and holds the clock
trunks' drivers. The rows end flush with the east core edge.

Each sensor's three macros form one row. Rows 0 and 1 face channel A, and rows
2 and 3 face channel B. Rows 1 and 2 stand back to back, with their pinless
edges 5.96 um apart under a placement blockage.

.. list-table:: Columns and streets, from the west die edge
   :header-rows: 1

   * - item
     - from (um)
     - to (um)
     - width (um)
   * - west end gap
     - 10.08
     - 40.32
     - 30.24
   * - column 0 (``u_macro0`` of each store)
     - 40.32
     - 636.80
     - 596.48
   * - street 1
     - 636.80
     - 782.88
     - 146.08
   * - column 1 (``u_macro1``)
     - 782.88
     - 1,379.36
     - 596.48
   * - street 2
     - 1,379.36
     - 1,525.44
     - 146.08
   * - column 2 (``u_macro2``)
     - 1,525.44
     - 2,121.92
     - 596.48

.. list-table:: Vertical stack, from the south die edge
   :header-rows: 1

   * - item
     - from (um)
     - to (um)
     - height (um)
   * - south gap
     - 11.34
     - 18.90
     - 7.56
   * - row 0, sensor 0, pins up
     - 18.90
     - 137.68
     - 118.78
   * - channel A
     - 137.68
     - 291.06
     - 153.38
   * - row 1, sensor 1, pins down
     - 291.06
     - 409.84
     - 118.78
   * - gap
     - 409.84
     - 415.80
     - 5.96
   * - row 2, sensor 2, pins up
     - 415.80
     - 534.58
     - 118.78
   * - channel B
     - 534.58
     - 725.76
     - 191.18
   * - row 3, sensor 3, pins down
     - 725.76
     - 844.54
     - 118.78
   * - north band
     - 844.54
     - 1,334.34
     - 489.80
   * - phase tables, pins down
     - 1,334.34
     - 1,398.70
     - 64.36

Positions snap to the 0.48 um site and the 3.78 um cell row, so the channels
set at 150 and 187 um come out at 153.38 and 191.18 um.

Where a street passes a row, it holds no cell row, so no rail, via stack or
cell pin takes its tracks. This covers the street from the south core edge to
the top of row 0, from the foot of row 1 to the top of row 2, and beside row
3. Inside a channel the street is channel.

Sizes from the signals across the rows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

By the RTL, each line store exchanges with the line path and the control
units its 48-bit read word, the read enable and address (9), the store's
share of the offset and stagger configuration (16), and the BIST select,
enable, write, address, data and expected bit with three mismatch bits back
(16). That is about 90 signals a sensor, with a few shared line controls.
Across row 3 that makes about 360 signals for four sensors, and across rows 1
and 2 about 180 for the two sensors of channel A.

The release 2.1 layout had more. On its routed database, 586 nets had pins on
both sides of row 3 and 270 on both sides of rows 1 and 2 (run record
Floorplan of release 2.2, Counts for the plan). Placement had pulled 170 of the window banks'
registers down into the channels, next to the read words, so that the bus
from the banks to the tap select, four times as wide, crossed the rows too.
Assigned to the nearest way, those 586 nets split about evenly between two
streets.

Vertical wires use Metal2 and Metal4, 2.08 tracks per um each at a pitch of
0.48 um. Beside the rows the streets hold no cells, so their only loss is the
router's own allowance (section Routing layers), and a street of 146.08 um
offers about 300 tracks on each of the two layers, 600 in all. The two
streets carry the 586 nets at about half of that, and the 360 of the RTL at
about a third. The west end gap carries only the clock trunks and is not counted.

Horizontal wires in a channel use Metal3 and Metal5 at 0.42 um, 2.38 tracks
per um each. At release 2.1 the busiest cuts across channel B carried a median
of 424 and at most 463 tracks, most of it the capture buses running along the
channel to the read mux, the write buses from the west mouth and the words on
their way to the end gaps. Channel B now also holds the BIST controller, the
row alignment and the mouths of both streets, where channel A's words cross
it, so it is the taller. At 191.18 um it offers 910 tracks at each cut on the
two layers, and channel A at 153.38 um offers 730. Metal5 over the rows adds
to that.

Cell area per region on release 2.1's routed database: channel A 85,315 um2
and channel B 97,444 um2 (33% and 37% of 123 um channels; about 26% and 24%
of the new ones), and the north band 459,912 um2. The north band loses 98 um
of height to the channels, which puts it at about 48% of its 951,000 um2
outside the keep-out.

Cells by unit
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - region
   * - sensor input and packer (``u_sensor0`` to ``u_sensor3``)
     - its sensor's channel, around the first street
   * - write drivers, capture registers, read mux and BIST compare
       (``u_store0`` to ``u_store3``)
     - along its row's pin edge in the channel, the read mux near the
       street that leads to the window banks
   * - row alignment and BIST controller (``u_row_align``, ``u_mbist``)
     - channel B, where their wires to both channels are shortest
   * - window banks (``gen_window``)
     - north band, beside the tap select
   * - tap select and FIRs of both lanes
     - north band, around street 2
   * - sequencer, mappers, register file, reset synchronizers and ring
       node (``u_regs``, ``u_ring``)
     - north band, west of the lanes
   * - blend and output
     - north band, east end below the keep-out

Placement keeps the window banks in the north band. Placement on its own
pulled a quarter of the banks' registers down to the read words in the
channels, so the global placement step moves every bank register that it
leaves below the north band straight up to 10 um above row 3, holds it there,
and places the other cells again around it. The other units are not fenced,
because the synthesized netlist names only registers by unit, and an
exclusive region would push every unnamed cell out of it. Each unit's place
is read from the placed database and given in the run record of the
floorplan.

Keep-out
^^^^^^^^

The keep-out at the north-east corner is reserved for the chip's fuse bank. It
carries a hard placement blockage and routing blockages on Metal1 to Metal5.
No cell, rail, strap or via below TopMetal1 enters it.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 22 22

   * - side
     - ports
     - pins
     - span at 4 um pitch
     - room
   * - west
     - ``sensor_*`` of sensors 0 and 1 in the mouth of channel A, of sensors
       2 and 3 in channel B
     - 4 x 14
     - 52 um per sensor
     - 74 um and 93 um, half a mouth
   * - west
     - ``pclk``, ``prst_n`` at mid-height
     - 2
     -
     - top of channel B's mouth, beside the west end gap
   * - east
     - ``out_*``
     - 27
     - 104 um
     - 289 um between row 3 and the keep-out
   * - south
     - ``ring_*``, ``rclk``, ``rrst_n``, at the foot of street 2
     - 20
     - 76 um
     - 126 um
   * - south
     - ``scan_*``, ``test_mode``, at the foot of street 1
     - 18
     - 68 um
     - 126 um

Signal routing uses Metal2 to Metal5, and pins sit on Metal3 (west and east)
and Metal2 (south). The ring and test pins moved along the south edge from
the end gaps, where the rows now stand, to the feet of the streets, which lead
their wires to the ring node and the scan chains. The integration notes list
the moved pins.

Clock
^^^^^

Each clock gets one trunk into every band that holds its registers (channel
A, channel B and the north band), at matched lengths on Metal4 and Metal5 with
a repeater halfway. A trunk rises in the vertical way nearest its port and
then runs along its band. ``pclk`` enters on the west edge at mid-height, so
its trunks' drivers stand in the west end gap and the trunks rise there.
``rclk`` enters at the foot of street 2, so its drivers stand in the street
beside row 0 and its trunks rise in street 2. The tree spreads its leaf
buffers, with no clusters at SRAM clock pins or in the multiplier array,
because bunched buffers there make the worst IR drop. No useful skew is
planned. The SRAM clock pins count in the 0.6 ns ``pclk`` skew like any
register.

Routing layers
^^^^^^^^^^^^^^

Signals route on Metal2 to Metal5. The global router already takes off every
track that an obstruction or a supply shape covers, so a layer adjustment
stands only for what the detailed router loses that the global router cannot
see. Measured on the release 2.1 layout (run record Routing cause on release
2.1, Layer losses and the adjustments), that is the access to the cells' pins
on Metal2, 6% of the tracks that the router keeps there, and nothing
measurable on Metal3 to Metal5. The adjustments are therefore 0.06 on Metal2
and 0 on Metal3, Metal4 and Metal5.

Releases up to 2.1 used 0.65, 0.5, 0.15 and 0.15. Those values came from flow
notes for this kit at size, where they halved the detailed router's run time,
and were not measured on this block. They left the router only a third of
Metal2 and half of Metal3, which is what made the channels read over
capacity. On this floorplan detailed routing ends with no marker after its second
pass with the measured adjustments (run record Floorplan of release 2.2).

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - cell rails, 0.44 um, reaching TopMetal1 through via stacks
   * - Metal5
     - horizontal
     - over the macros only, 2 um straps at a 20 um pitch, crossing their
       Metal4 pins with VDDARRAY! on VDD
   * - TopMetal1
     - vertical
     - VDD and VSS pairs, 4 um wide, 6 um apart, 60 um pitch
   * - TopMetal2
     - horizontal
     - VDD and VSS pairs, 4 um wide, 6 um apart, 60 um pitch

Metal5 runs parallel to the rails and does not cross them. The rails therefore
reach the grid through via stacks, and Metal5 stays free for signals over the
logic.

The chip feeds each rail at five TopMetal2 taps, at 0.15, 0.40 and 0.65 of the
width on the north edge and at 0.30 and 0.70 on the south edge, with VSS beside
VDD on the next strap. On the fixed outline the north taps sit at 319.8, 852.9
and 1,385.9 um, all west of the keep-out at 1,705.44 um, and the south taps at
639.6 and 1,492.5 um. These are the block's only supply pins.

TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for over 50 um. The straps are 4 um wide at a 6 um gap,
so the rule holds as built, and it still holds if a strap is widened to clear
a hot spot while the gap stays at 5 um or more. The same applies to any ring.

The static drop must stay within 2% of the supply on each rail at 1.25 times
the virus power, on the typical corner (1.20 V), which is 24 mV. A static drop
scales with current. At the virus power itself the limit is
2% / 1.25 = 1.6%, or 19.2 mV, and sign-off checks that figure. A project script
reports the drop at 1.25 times the virus power against 2%. The 2% is the
block's share, measured from its taps, and the chip grid's drop is added at
the top.

The workload is the testbench run ``+test=workload`` (see Verification),
windowed by its ``virus_start_ns`` and ``virus_end_ns`` figures. Hot spots
under this load are cleared locally with added straps and vias and by spreading
clustered clock buffers, with timing still closed in every mode.

Cell and area budget
--------------------

.. list-table:: Estimate at 8 taps
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - cells
     - area
   * - flops, all scan flops at 63.5 um2
     - 5,400
     - 343,000 um2
   * - logic
     - 22,000
     -
   * - buffers, clock, hold and tie cells
     - 3,500
     -
   * - placed
     - about 31,000
     - about 630,000 um2

The count is sign-off's ``placed_cells``, without fill, decap or tap cells.
Fanout-8 trees for scan enable, reset and clock, and the tie cells of flops
without reset, add about 2,000 cells before any repair. Tie cells for the tied
SRAM pins are shared up to a fanout of 8. The ceiling is 62,000 placed cells,
twice the plan.

A tap costs about 700 cells in each lane, so one step of ``TAPS`` moves the
count by about 1,400. The estimate put 8 taps at 33,000 to 35,000 cells, so 6
or 7 taps would come closest to 31,000. ``TAPS`` was set after the first
synthesis to the value, from 6 to 8, that gives the count nearest 31,000.

.. list-table:: First synthesis, before the scan swap and placement
   :header-rows: 1

   * - ``TAPS``
     - cells
     - flops
   * - 6
     - 29,641
     - 5,620
   * - 7
     - 31,002
     - 5,754
   * - 8
     - 32,372
     - 5,844

Placement adds about 5,000 to 6,500 cells, so every setting places above
31,000, and 6 taps comes nearest. ``TAPS`` is therefore 6.

The plan's estimate was low. It counted about 3,500 buffer, clock, hold and tie
cells, but setup repair alone adds over 5,000 buffers on the long crossbar and
macro paths, and the trees, hold buffers and shared ties add about 2,700 more.
No cells were added or removed to meet a count. The measured breakdown of the
release layout (``scripts/cell_budget.py`` on its final DEF against the
synthesis netlist, flow at ``TAPS`` = 6) is:

.. list-table:: Placed cells at 6 taps, without fill and macros
   :header-rows: 1
   :widths: 50 20 30

   * - origin
     - cells
     - share
   * - synthesis, kept through layout (of 29,627 synthesized)
     - 28,213
     - 75.4%
   * - setup repair (``rebuffer*``)
     - 5,132
     - 13.7%
   * - clock trees, trunks and balance buffers
     - 1,219
     - 3.3%
   * - load, slew and fanout repair
     - 1,207
     - 3.2%
   * - hold buffers, SRAM inputs included
     - 790
     - 2.1%
   * - shared scan tie cells
     - 702
     - 1.9%
   * - port buffers
     - 117
     - 0.3%
   * - scan output gates, clock gate copies, antenna diodes
     - 18
     - 0.0%
   * - placed
     - 37,398
     -

Of the 1,414 synthesized cells that did not reach the final layout, 1,406 are
buffers and inverters that repair took out or replaced, 6 are gates that repair
restructured and 2 are the synthesized tie cells, which the shared ties replace. The ceiling of
62,000 placed cells holds with a wide margin.

Release 1.1 places 38,398 cells. Its ECO adds 1,535 cells to the layout of release 1.0: the
patch's 1,100 (48 ``OFFSET`` flops, the four subtractors and the new read-back and status logic)
and the buffers and sizes of its repairs. It removes the 535 gates of the old logic cones.

Recovery in release 1.2
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 builds the RTL with the offset full-layer, and its sign-off configuration sets goals of
35,000 placed cells, 650,000 um2 of cell area and 55.0 mW in the virus window. Release 1.1 placed
38,398 cells of 672,337 um2 and drew 55.96 mW. Most of the surplus was setup buffering that timed
global placement kept from placement estimates, and at least 3,454 of those buffers sat on paths
with 1 ns or more of sign-off slack (run record Cells and power of release 1.1). The flow now
differs from release 1.1's in these settings:

- timed global placement keeps none of its own repair,
- the router's noise cures on nets into resets and blocks are off, because no sign-off limit
  asks for them,
- nets of over 64 loads (scan enable, the reset behind its test bypass, the BIST data bit) are
  built again after placement repair as trees of 8 loads a buffer, and later repair keeps them,
- synthesis maps balanced at high effort, and may drop or join registers (below),
- the ECO stage also repairs setup, on the extracted wires with sign-off's scaling,
- the clock tree's leaves aim at 0.11 ns of slew.

The trial layout ``t_c10`` has these settings. It placed 34,862 cells of 646,324 um2 and drew
54.54 mW in the virus window (run record Cell, area and power recovery of release 1.2). Its
breakdown (``scripts/cell_budget.py`` on its final DEF against its synthesis) is:

.. list-table:: Placed cells of ``t_c10``, without fill and macros
   :header-rows: 1
   :widths: 50 20 30

   * - origin
     - cells
     - share
   * - synthesis, kept through layout (of 28,485 synthesized)
     - 27,261
     - 78.2%
   * - high-fanout trees
     - 1,851
     - 5.3%
   * - load, slew and fanout repair
     - 1,606
     - 4.6%
   * - setup repair
     - 1,466
     - 4.2%
   * - clock trees, trunks and balance buffers
     - 1,199
     - 3.4%
   * - shared scan tie cells
     - 714
     - 2.0%
   * - hold buffers, SRAM inputs included
     - 625
     - 1.8%
   * - port buffers
     - 121
     - 0.3%
   * - scan output gates (8), clock gate copies (7), antenna diodes (4)
     - 19
     - 0.1%
   * - placed
     - 34,862
     -

Setup repair fell from 5,132 cells in release 1.0 to 1,466. The high-fanout trees are a line of
their own here, where release 1.0 counted the buffers of those nets under load and setup repair.
The power fell with the clock tree and not with the cell count. The clock group drew 7.87 mW in
``t_c10`` against 8.38 to 8.69 mW in the corrected flow before recovery and the trials measured before it, with the sequential (21.27 mW),
combinational (8.39 mW) and macro (17.02 mW) groups nearly unchanged. No cell was added or removed
by hand to meet a goal.

Releases 1.0 and 1.1 kept every register of the RTL as its own flop. From release 1.2 on,
synthesis may drop a register that is constant from reset on, and join registers that stay equal
or complementary from reset on, with the polarity of each kept flop unchanged. Every clock gate of
the RTL stays. The RTL with the offset then synthesizes to 5,647 flops, 21 fewer than release
1.1, and to 28,499 cells in synthesis's own count (macros included), against 29,347 when every
register is kept. On the layout of
such a netlist (trial ``t_c8``, whose synthesis is that of ``t_c10``), sign-off's ``rtl`` and
``equiv`` checks and the project's two-step equivalence of the final netlist passed.

Spare cells
-----------

From release 2.3 the layout carries a reserve of spare gates and flops, so that a small logic fix
after the base layers are made can be drawn in the metal and via layers alone. The spares carry no
function. Every spare instance, and every tie cell that serves only spares, is named
``spare_<group>_<member>``, and the spares are counted apart from the functional cells.

Group
^^^^^

A fix of this design mostly adds a register, a few terms of a select or a flag, and a compare, and
reads the result back through the register file. The group follows the cell mix that synthesis
gives the RTL (release 2.2's synthesis: 5,647 flops of 28,532 cells, then ``a22oi`` 15%,
``o21ai`` 11%, ``nand2`` 9%, inverters 9%, ``nor2`` 8%, ``xnor2`` and ``xor2`` 7%) and the release
1.1 offset change, which added 48 flops, a 12-bit subtractor with a clamp, and one read-back term
per bit of the register file's response word (Runs, Release 1.1 ECO).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - member
     - cell
     - use in a fix
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a status or control bit, the scan flop that every register of the design uses, with its
       reset on the reset tree
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - enables and decodes
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - sticky terms, flags
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - polarity
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - a choice between two existing signals in one cell, where an AOI would also need the
       inverted select
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - compares and adder bits
   * - ``aoi22``
     - ``sg13g2_a22oi_1``
     - a read-back term, the synthesized read muxes' own cell
   * - ``buf``
     - ``sg13g2_buf_4``
     - a wire of up to about 500 um from the group to a distant load
   * - ``tie_0``, ``tie_1``
     - ``sg13g2_tielo``
     - tie-offs
   * - ``tie_2``
     - ``sg13g2_tiehi``
     - tie-offs, and a constant 1 for a fix

A group holds 11 gates and flops and 3 tie cells, 183.27 um2.

Count and area
^^^^^^^^^^^^^^

The reserve is 30 groups, 420 spare cells (330 gates and flops, 90 tie cells), which is 1.2% of
the 35,000 functional cells that the goal allows, in 5,498 um2. Release 2.2 placed 641,550 um2
against the goal of 650,000 um2, so its headroom of 8,450 um2 takes the 30 groups and leaves
2,952 um2 for the repair that a new placement needs again. The placed-cell goal of sign-off is
35,000 plus the 420 spares, and the project's cell breakdown holds the functional cells to 35,000.

The first count of this plan was 26 groups. On its first layout (trial ``t1``) the channels and
the ring node were out of the reach below (407 um, 411 um and 417 um), so channel A got five
groups, channel B six and the ring node four. The spare flops also join the clock, reset and
scan-enable trees, whose buffers are functional cells. No budget was set for them beforehand,
and ``t1`` placed 34,977 functional cells against release 2.2's 34,951.

The reserve serves a fix of a few registers and a few dozen gates, such as a flag, a sticky bit,
a changed enable or decode, or a read-back term. A change of the size of release 1.1, 48 registers
and a subtractor in each sensor path, needs the functional ECO method, which adds cells.

The 30 spare flops sit on the ungated ``pclk`` and ``rclk`` trees. Sign-off's power run of release
2.2 gives an ungated flop with constant data 6.72 uW at 150 MHz, so the flops add about 0.2 mW
with their leaf buffers, against the 1.85 mW between release 2.2 and the power goal.

Places
^^^^^^

The groups follow the functional cells after global placement. Release 2.2 places 72% of them in
the north band, 12% in channel A and 16% in channel B. The channels are long and narrow, so their
share of groups is set by reach rather than by count.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - groups
     - region
     - serves
   * - ``n01`` to ``n15``
     - north band
     - mappers, register file, window banks, tap select and lanes, blend and output
   * - ``r01`` to ``r04``
     - over the ring node
     - the ring node, whose flops run on ``rclk``, and the register file's side of the handshake
   * - ``a01`` to ``a05``
     - channel A
     - sensors 0 and 1, their line stores and capture registers
   * - ``b01`` to ``b06``
     - channel B
     - sensors 2 and 3, row alignment and the BIST controller

The cells of a region are cut in two across its longer side, the groups are shared out between
the halves, and the cut lies where it splits the extent in the same ratio. This repeats until each
part has one group. The signal pins of the north band count among its cells, since their port
buffers are placed only later, beside them. The
group is placed at the middle of its part's extent, at least 40 um inside the core's sides, on a
row that no macro or placement blockage covers, and otherwise at the functional cell nearest that
middle. The ring node's cells are held in the north band during global placement, so its groups
follow them there. It therefore never stands in a
street, in the keep-out or over a macro. The ring and test pins
at the feet of the streets get no group of their own, since the streets carry no spares; the
scan outputs' gates and port buffers there lie within reach of the channel A groups.

Reach is measured on the final layout, from cell centres, in Manhattan distance. Every
functional register lies at most 400 um from a spare flop, every ring-node register at most
400 um from a ring group's flop, and every functional cell at most 400 um from a full group.
400 um of Metal3 or Metal4 is about 0.08 pF, a load for the group's ``buf_4``. The distance is
taken straight, so a cell whose nearest group lies across a macro row has a longer route to it,
through a street. The check does not add that detour. On the release 2.4 layout the farthest
register lies 308.1 um from a spare flop, the farthest cell 317.7 um from a full group and the
farthest ring-node register 154.6 um from a ring group's flop (run record Release 2.4).

Tie-offs, scan and clock
^^^^^^^^^^^^^^^^^^^^^^^^

Every gate input of a group is tied to one of its own three tie cells, seven inputs each: the flop's
``D``, the NORs and the XNOR on ``tie_0``, the mux and the AOI on ``tie_1``, and the NANDs, the
inverters and the buffer on ``tie_2``. Outputs are left open. 30 groups thus hold 90 tie cells
with a fanout of 7, within the kit's fanout limit of 8. Tie nets are dont_touch, so tie sharing
and repair leave them alone.

The spare flops sit in the scan chains and take their clock from the tree, ``pclk`` in every group
but ``r01`` to ``r04``, whose flops take ``rclk``. Their reset and scan enable come from the nets of
the nearest functional flop of the same clock whose reset comes from the reset tree, which leaves
out the flops with a tied reset and the reset synchronizers, fed by the ports. The reset and
scan-enable trees are then built with them. The spares are then tested by the scan patterns like every other flop, the tree is balanced
with their clock pins, and a fix that uses a spare flop connects only its ``D`` and ``Q``. A flop
with its clock tied would keep the tree and the chains as they are, but a fix would have to join
its clock, reset and scan enable to the nearest leaves, which are full at 8 loads, and to cut a
chain, all in metal. The 30 flops add 30 sinks to about 5,650, so the skew, clock power and
clock-path transition checks include them.

Flow
^^^^

The groups are placed by the global placement stage, after global placement and the window-bank
step and before the scan flops are listed, so the flops are stitched into the chains and the
clock tree builder takes their clock pins. The gates and tie cells are dont_touch from the start,
so no repair sizes, buffers or removes them. The flops are left free for the clock tree builder.
The placement stage legalizes the spares with every other cell and then sets the gates and tie
cells FIRM, so the legalization of the clock tree, the repairs and the ECO stage move only other
cells around them.

A fix is drawn on the routed database of the release by the metal-only ECO stage, which connects
spare pins and routes only the changed nets, and is signed off with the base layers frozen
(Functional ECO, Metal-only changes).

Timing budget
-------------

Timing is checked at the slow corner (1.08 V, 125 C) for setup and at the slow
and fast corners for hold, with 5% OCV, scan flops and clock gates in place.
Placed timing is brought within 5% of the period by RTL changes before the
first full pass.

.. list-table:: Binding paths
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - SRAM DOUT to capture
     - 7.5 - 0.225 (uncertainty) - 5.59 (5.32 ns with 5% OCV) = 1.69 ns for
       setup, wire and skew. With the full 0.6 ns skew against it about 0.5 ns
       is left (an estimate), so no logic may stand between.
   * - mapper step
     - a 3-input 48-bit add and a mux in one cycle, with no pipelining
       possible. The two mappers are placed together because lane 0 takes
       lane 1's result at a seam end.
   * - tap select
     - a 44-to-1 mux per bit in one cycle at 6 taps
   * - multiplier
     - 12 x 8 bits in two stages

The layout is built at the 150 MHz grade's 6.667 ns (section Speed grades),
where the SRAM read leaves 6.667 - 0.225 - 5.59 = 0.856 ns for setup, wire and
skew. A register's setup at the slow corner is 0.18 to 0.49 ns by the slew at
its input, so the full 0.6 ns of skew cannot stand against this path. It holds
only while the skew between a macro's clock pin and its capture registers
stays small, which no check of the project bounds on its own. Each capture
register is placed within 40 um of its pin, and sign-off's setup check at
6.667 ns times the path as the SRAM read class. The port budgets at 6.667 ns are
3.442 ns for ``sensor_*`` and 2.692 ns for ``out_*``.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 26 52

   * - ports
     - external
     - left inside
   * - ``sensor_*``
     - 3.0 ns input delay
     - 7.5 - 3.0 - 0.225 = 4.275 ns to the port register, with no logic
       between from release 2.0 (through the offset subtraction in releases
       1.1 to 1.3)
   * - ``out_*``
     - 3.75 ns output delay
     - 7.5 - 3.75 - 0.225 = 3.525 ns from the port register
   * - ``ring_*``
     - 16 ns each way
     - 40 - 16 - 1.0 = 23 ns
   * - ``scan_*`` (``shift``)
     - 16 ns each way
     - 40 - 16 - 0.225 = 23.775 ns
   * - ``prst_n``, ``rrst_n``
     - 7.5 ns maximum delay
     -

Port delays are taken against the mean ``pclk`` arrival at the registers.
Each sensor input and pixel output has one register at the port, and the skew
at those registers counts against the port budget. Inputs are driven by
sg13g2_buf_4 and outputs drive 30 fF.

The hold uncertainty is 50 ps on both clocks. The SRAM inputs need 0.85 to
1.08 ns of hold at the slow corner. The write bus of each sensor and the
shared BIST bus are hold-fixed once at the net root, not at each macro. Hold
buffers must stay under 10% of the cell area, about 63,000 um2 at the planned
area.

The ``pclk`` skew over every register and SRAM clock pin must stay within
0.6 ns at each corner.

Clock-path transition
^^^^^^^^^^^^^^^^^^^^^

Every pin of the clock path, from the ``pclk`` and ``rclk`` pins through the
tree to the clock pins of the registers, clock gates and SRAMs, must keep its
transition (20-80%) within the limit of its corner. The constraints set it
with ``set_max_transition -clock_path`` on both clocks in every mode.

.. list-table:: Clock-path transition limits
   :header-rows: 1
   :widths: 28 14 30 28

   * - corner
     - limit
     - SRAM clock pins characterised to, in 20-80% terms
     - widest minimum pulse at the limit
   * - ``slow_1p08V_125C``
     - 0.24 ns
     - 0.446 ns
     - 0.58 ns (clock gate)
   * - ``typ_1p20V_25C``
     - 0.15 ns
     - 0.357 ns
     - 0.39 ns (clock gate)
   * - ``fast_1p32V_m40C``
     - 0.13 ns
     - 0.285 ns
     - 0.31 ns (clock gate)

The typical limit is sign-off's clock-pin bar of 150 ps. The slow and fast
limits carry it over by the largest ratio of the tree's slews between corners,
so that a tree that meets the typical bar meets them too. Slow over typical is
1.54 in the buffers' transition tables and up to 1.62 on the SRAM clock pins of
release 2.0's layout, which gives 0.15 x 1.62 = 0.243 ns, taken as 0.24 ns.
Fast over typical is 0.65 in the tables but up to 0.85 where the wire sets the
slew (the tree pins of the same layout), which gives 0.128 ns, rounded up to
0.13 ns. The measured ratios come from the check on that layout (Project
checks, Clock-path transition).

The cells do not bind. Their clock-to-output, setup, hold, recovery and
pulse-width tables all reach 2.507 ns of clock transition. Note that their
setup and hold tables have only the points 0.0186 and 0.516 ns below 0.5 ns,
so every clock slew in use is interpolated between those two. The minimum
pulse width grows by about 1.4 ns per ns of clock slew, and the widest need at
the limits is 0.58 ns against a ``pclk`` half period of 3.33 ns at 150 MHz.

The SRAM views are characterised only up to their max_transition (0.595,
0.476 and 0.380 ns) and measure slew from 30% to 70% with a slew derate of
0.5, where the cells use 20% to 80% and no derate. Read as a linear ramp, a 20-80% slew S is 1.33 S in the SRAM tables'
terms, which gives the column above. We did not check whether the timer
converts between the two, and every limit lies well inside the range either
way. The SRAMs' minimum pulse width does not depend on slew.

A slower edge costs time elsewhere. At the slow limit the clock-to-output of
sg13g2_sdfrbpq_1 (rise, light load) is 0.492 ns against 0.392 ns at the
table's first point, and the SRAM hold time on ``A_ADDR`` grows by about
0.9 ns per ns of ``A_CLK`` transition (0.892 ns at 0.076 ns and 1.043 ns at
0.24 ns, at slow).

The flow builds the tree to the limit at the slow corner, because later repair
does not touch clock nets. A buf_16 repeater sits halfway along each clock
trunk, since one driver over 1.7 mm gave the region buffers 0.27 to 0.34 ns at
slow. The balance step takes a tree buffer one size up on its trial route when
its net is over 0.85 of the limit (``clock_slew_share``).

Verification
------------

The specification and a bit-true reference model come first. The model writes
the expected outputs for the testbench into ``tests/cases/``, together with its
generator. The self-checking testbench ``tb/stw_tb.sv`` is written from this
specification and the interface note, independently of the RTL. It selects one
run with ``+test=NAME``. Sign-off appends ``+period_ns=7.5`` as the last
plusarg, and ``pclk`` must run at that period, with ``rclk`` at 40 ns. The
twelve runs must take under 40 s together in sign-off's bench check.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - run
     - covers
   * - ``normal``
     - a few lines with identity mapping and nominal seams. Pixels carry their
       scan-row number, so a one-row slip fails. Each beat is compared with
       the model.
   * - ``workload``
     - the power virus. 20,000 cycles of full-swing pseudo-random pixels in
       every valid slot, all seams at width 64, a phase change every column,
       both lanes busy, all four sensors writing, rows 2,080 cycles apart.
       Prints the figures below.
   * - ``seams``
     - widths 2, 34 and 64 at nominal and shifted positions, all within the
       placement rule, a seam start at a fractional position (5.2 pixels),
       different tables in the two lanes
   * - ``slopes``
     - slopes 0.75 and 1.25 across whole lines with no underrun, and 3.0, which
       sets ``FLAGS.underrun`` while the line keeps its framing
   * - ``skew``
     - odd sensors up to 16 cycles late, staggered sensors up to 16 cycles
       late, starts of line aligned, and a latest sensor 16 cycles late in one
       period and on time in the next, with no line dropped and rows of the
       right period in every seam
   * - ``rows``
     - short, long and missing rows and their flags, a missing row with sensor
       skew and no mixed periods afterwards, and a sensor that stops
   * - ``bist``
     - BIST passing on all 14 macros, a start with sensors running, enable
       refused until both tables are rewritten, and the first line after BIST
       built only from rows that started after it
   * - ``ring``
     - reads, writes, refused writes, every status code, a 64-word phase-table
       burst at the full ring rate read back, pass-through with its two-cycle
       latency, and back-to-back requests at the host rule's limit
   * - ``disable``
     - disable at line cycles 1, 1,000 and 2,047, each followed at once by a
       phase-table write, a phase-table read and a BIST start, a BIST start or
       table load refused while an enable is pending, and a disable between
       lines
   * - ``preset``
     - ``prst_n`` alone for 160 ns in mid-traffic at every ``pclk`` offset
       across a ring write and a read, an access in the first cycle after it,
       outputs and flags afterwards
   * - ``rreset``
     - ``rrst_n`` alone for 160 ns at every ``rclk`` offset across a write and
       a read and inside a long burst, input ignored until ``ring_in_valid``
       is seen low, an access right after it
   * - ``resets``
     - both resets together for 160 ns from a random state reached by random
       traffic, then a normal access and a normal line

The ``workload`` run prints ``FIGURE name value`` lines, and no other run
prints the first three. Sign-off checks the largest value over the runs that
print a figure, and runs that drop lines or stop a sensor on purpose would
exceed the limits.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - figure
     - definition
     - limit
   * - ``line_cycles``
     - mean ``pclk`` cycles between consecutive ``out_sol`` beats while the
       sensors send rows 2,080 cycles apart
     - 2,080
   * - ``output_cycles``
     - largest count of cycles from a line's ``out_sol`` beat to its
       ``out_eol`` beat, inclusive
     - 2,048
   * - ``latency_cycles``
     - largest count of cycles from the first pixel of the latest sensor's
       aligned row to that line's first output beat
     - 2,072
   * - ``virus_start_ns``, ``virus_end_ns``
     - simulation times of the start and end of the 20,000-cycle window of
       full activity
     -

Sign-off covers the testbench on the RTL and the netlists (the ``bist`` run
on the final netlist), coverage, mutants, equivalence, clock-domain crossings,
timing in each mode at both corners, port budgets, electrical rules, the
power grid, static IR drop at the virus's power, DRC and LVS. CI runs the
lock, design and bench checks, the flow through global placement, the
equivalence of its last netlist with the RTL, and the early sign-off check.

The project's scripts cover only what sign-off does not. Each of them must be
seen to fail once on a bad input, and a script that cannot run (missing file,
report section or tool, crash, time-out) fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - script
     - fails when
   * - scan shift
     - a pattern shifted through any of the 8 chains in ``shift`` does not
       come out unchanged after the chain's length
   * - four-state reset
     - any control output (``out_valid``, ``out_sol``, ``out_eol``,
       ``ring_out_valid``, ``scan_out``) is unknown after both resets
   * - utilization
     - the floorplan's utilization by the formula above is not 0.54 within
       the rounding of the outline
   * - keep-out
     - a cell, rail, strap or via below TopMetal1 lies in the keep-out
   * - pin sides
     - a port is off the side given in the pin table
   * - macro orientation
     - a macro's pin edge does not face its channel, or a phase table's does
       not face south
   * - tap points
     - a supply pin is off its five positions, off TopMetal2, or over the
       keep-out
   * - TM2.bR spacing
     - two TopMetal2 lines closer than 5 um run side by side for over 50 um
       while one is wider than 5 um
   * - pclk skew
     - the skew over every register and SRAM clock pin exceeds 0.6 ns at any
       corner
   * - hold-buffer share
     - hold buffers take 10% of the cell area or more
   * - IR at 1.25 times virus power
     - the static drop on either rail exceeds 2% at 1.25 times the virus power
   * - IR at 1.25 times BIST power
     - the static drop on either rail exceeds 2% at 1.25 times the power of
       the BIST run or of any one of its five groups
