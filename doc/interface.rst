Arjuno-STW interface
====================

This note defines what is seen at the ports and in the registers of ``stw``.
It is the reference for the testbench and the reference model, so every
outcome that verification needs is stated here once. The architecture and
its derivations are in the Arjuno-STW specification.

Ports
-----

All pclk-domain inputs are sampled on the rising edge of ``pclk``, and all
outputs change only after it. Ring ports belong to ``rclk`` in the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``
     - in
     - 1
     - pixel clock, 7.5 ns (6.667 ns in the 150 MHz grade)
   * - ``prst_n``
     - in
     - 1
     - pclk-domain reset, active low, asserted asynchronously
   * - ``rclk``
     - in
     - 1
     - ring clock, 40 ns, asynchronous to ``pclk``
   * - ``rrst_n``
     - in
     - 1
     - ring-domain reset, active low, asserted asynchronously
   * - ``sensor_pixel``
     - in
     - 48
     - pixel of sensor *s* in bits [12s+11:12s], unsigned
   * - ``sensor_valid``
     - in
     - 4
     - bit *s* marks a pixel of sensor *s* in this cycle
   * - ``sensor_sol``
     - in
     - 4
     - bit *s* marks the first pixel of a row (only with ``sensor_valid``)
   * - ``out_pixel``
     - out
     - 24
     - even column in [11:0], the next odd column in [23:12]
   * - ``out_valid``
     - out
     - 1
     - an output beat of two pixels
   * - ``out_sol``
     - out
     - 1
     - first beat of a line (columns 0 and 1)
   * - ``out_eol``
     - out
     - 1
     - last beat of a line (columns 3902 and 3903)
   * - ``ring_in``
     - in
     - 8
     - ring byte from the upstream node
   * - ``ring_in_valid``
     - in
     - 1
     - high for every byte of a packet
   * - ``ring_out``
     - out
     - 8
     - ring byte to the downstream node
   * - ``ring_out_valid``
     - out
     - 1
     - high for every byte of a packet
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, used only in shift mode
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low whenever ``scan_en`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, low in functional use

In every cycle without a beat, ``out_valid``, ``out_sol``, ``out_eol`` and
``out_pixel`` are all zero. Between packets ``ring_out_valid`` and
``ring_out`` are zero.

Sensor input
------------

Each sensor sends rows of 1,024 pixels of 12 bits, at most one pixel per
cycle. The nominal pace is one pixel every two cycles, with rows 2,080 cycles
apart, so the last pixel of a row arrives 2,046 cycles after its first. The
first pixel of a row carries ``sensor_sol``.

- A row ends at its 1,024th pixel, or 2,046 cycles after its start of line,
  whichever comes first. A new start of line also ends the current row.
- A row that ends with fewer than 1,024 pixels is short. It is still used,
  and its missing pixels read as zero. The sensor's bit in ``FLAGS.short``
  is set.
- Pixels after the row has ended, and ``sensor_valid`` without a row in
  progress, are dropped and set the sensor's bit in ``FLAGS.long``.
- While ``prst_n`` is low, and until the pclk domain has left reset, the
  sensor inputs are ignored.

Dark-level offset
^^^^^^^^^^^^^^^^^

Release 1.1 removes each sensor's dark level as its pixels arrive. Every pixel
*p* of sensor *s* that the block uses is ``max(p - offset_s, 0)``, where
``offset_s`` is the field of sensor *s* in ``OFFSET``. The subtraction is
made in the cycle after the pixel is sampled, as the word packer takes it, so
it adds no cycle to the latency and leaves the throughput as it is.

- A pixel that is sampled at a ``pclk`` edge is corrected with the value that
  ``OFFSET`` holds just after that edge. A write is carried out at one edge,
  so the pixels sampled from that edge on take the new value.
- A row in progress at the write holds pixels corrected with both values. A
  line built from such a row keeps its framing, and its pixel values are not
  defined.
- Line *T* may use a staggered sensor's row of period *T-1*, which began one
  row period before the rows of period *T*, and the first line after
  ``enable`` is set may use rows that began before it. A host therefore lets
  at least two row periods as the sensors run (4,160 ``pclk`` cycles at the
  nominal pace) pass between the response to its ``OFFSET`` write and the
  first byte of its ``enable`` write.
  Every row of every line is then corrected with one value.
- The missing pixels of a short row still read as zero.
- ``OFFSET`` is reset to zero by ``prst_n``. After a reset of either domain,
  or a response with status ``0x02``, the host writes ``OFFSET`` again and
  waits as above before it sets ``enable``.
- With ``OFFSET`` at zero the pixel path behaves exactly as in release 1.0.
  The register map differs at ``0x000B``, which release 1.0 answers with
  status ``0x03``.
- Releases 1.1 to 1.3 corrected a pixel with the value held just before its
  edge, and a write took effect one pixel later. The host rule above keeps
  every row of a line clear of the write, and the host sees no difference.

Row periods and alignment
-------------------------

Sensors may start their rows up to 16 cycles apart (sensor skew). The block
gives all starts of line that fall within one skew window the same period
number. A window opens at a start of line that finds no window open, and
takes every start of line up to 16 cycles after it, inclusive. A sensor that
has no start of line in a window sets its bit in ``FLAGS.missing`` when the
window closes. A sensor's row of period *T* is the last of its rows of window
*T* that was stored. A row that a later stored row of the same window replaces
completes no line.

``STAGGER`` bit *s* set means that sensor *s* sees a scan line one row
period before the unstaggered sensors (even sensors by default). The line of
period *T* is built from, for each sensor, its row of period *T* if its
stagger bit is clear, or of period *T-1* if it is set. Line *T* starts in
the cycle after the last of these rows ends, provided that:

- ``CONTROL.enable`` is set,
- no line is still reading its rows, and
- every one of these rows is valid.

A window's rows are final only once it has closed, so a line starts no
earlier than the cycle after the last cycle of the window of its newest rows.
This matters only where those rows all end inside their window. A line whose
rows still run when the next window opens keeps the rows that ``STAGGER``
selected then, whatever ``STAGGER`` is written while it waits. Lines are
decided in period order. Where the rows of two lines end in the same cycle,
which a ``STAGGER`` write can bring about, the older line is decided first and
the newer one finds it reading.

A line that starts in cycle *S* (*R* + 1 for rows that end in cycle *R*) and
has *N* = ``(3904 + w0 + w1 + w2) / 2`` column cycles reads its rows from
cycle *S* to cycle *S* + *N* + 8, so a start of line in that time that claims
one of its buffers is dropped, and the next line must start in cycle
*S* + *N* + 9 or later. Its last beats may still be on their way to the ports
when the next line starts, so a period whose latest sensor is up to 16 cycles
earlier than in the period before still gets its line.

If the rows are all present but a line is still reading its rows, line *T*
is dropped, and ``FLAGS.line_overrun`` is set if ``CONTROL.enable`` is set. A
row dropped for overrun counts as missing here, not as present. If a row is
missing, line *T* is never made and the output waits for the next complete
period. A row of an older period that has no partner is never used.

A row is valid when it started after the pclk domain left reset and after the
last memory BIST ended, and was not dropped for overrun. Each sensor has
three row buffers used in turn. A start of line takes the next buffer. If
that buffer holds a row that a line is still reading, the new row is
dropped and ``FLAGS.row_overrun`` bit *s* is set. A dropped row takes no
buffer, so the next start of line tries the same one. A row dropped for
overrun is still framed, and sets ``FLAGS.short`` or ``FLAGS.long`` like any
other row.

A start of line that takes a buffer holding a row that no line reads yet
overwrites that row, and the line that needed it is not made. No flag is set.

Latency and throughput
----------------------

With rows 2,080 cycles apart, lines start 2,080 cycles apart. A line is
exactly 1,952 beats long. Its beats follow the column schedule below without
gaps other than those of the seams, so from start of line to end of line it
takes ``(3904 + w0 + w1 + w2) / 2`` cycles, 2,048 at the widest seams. The
first beat of a line leaves at most 2,072 cycles after the first pixel of
the latest sensor's row of that line (26 cycles after its last pixel on the
nominal pace).

Column mapping and resampling
-----------------------------

Seams must lie in order with at least one pair cycle before, between and
after them: ``S0 >= 2``, ``Sk + wk + 2 <= Sk+1`` and ``S2 + w2 <= 3902``.
The register checks only evenness and the width range, and the output of a
line with seams outside these rules is not defined.

Output columns are numbered 0 to 3903. Sensor 0 covers columns 0 to
``S0 + w0 - 1``, sensor 1 covers ``S0`` to ``S1 + w1 - 1``, sensor 2 covers
``S1`` to ``S2 + w2 - 1`` and sensor 3 covers ``S2`` to 3903, where
``Sk`` and ``wk`` are the start column and width of seam *k*. The first
column of sensor *s* is ``c_s`` (0, ``S0``, ``S1``, ``S2``).

Position. Sensor *s* has a start state of four 48-bit two's-complement
values ``x``, ``d1``, ``d2`` and ``d3`` (36 fraction bits), which holds at
column ``c_s``. One column step is, in this order and modulo 2^48::

    x  = x + d1
    d1 = d1 + d2
    d2 = d2 + d3

The state at column ``c`` is the start state after ``c - c_s`` steps. The
block may take two columns in one step; the result is the same. The pixel
index ``i`` is bits [47:36] of ``x`` read as a signed number, and the phase
``p`` is bits [35:30]. The index never wraps: a start state whose position
leaves the range -2,048 to 2,047 within its sensor's columns is outside the
supported mappings below.

Taps. With ``TAPS`` taps and ``h = floor((TAPS - 1) / 2)``, tap *k*
(0 to ``TAPS - 1``) reads pixel ``i - h + k`` of the sensor's row. An index
below 0 reads pixel 0 and one above 1023 reads pixel 1023. A pixel that a
short row did not deliver reads 0.

Filter. Lane *l* takes its coefficients from its own phase table, word ``p``,
byte *k* (bits [8k+7:8k]) as a signed 8-bit number with 6 fraction bits::

    acc   = sum over k of coefficient[k] * pixel[k]
    value = clamp((acc + 32) >> 6, 0, 4095)        (arithmetic shift)

Lanes. Outside the seams, lane 0 makes the even column and lane 1 the odd
column of each pair. Inside seam *k*, lane 0 makes the column from sensor
*k* and lane 1 from sensor *k+1*.

Feather. At column ``c`` inside seam *k*, with ``j = c - Sk``,
``a = min((j + 1) * step_k, 256)`` and ``L``, ``R`` the lane 0 and lane 1
values::

    pixel = (L * (256 - a) + R * a + 128) >> 8

Column schedule. A line runs these stretches in order: pairs up to column
``S0 - 1`` (two columns a cycle), seam 0 (one column a cycle), pairs up to
``S1 - 1``, seam 1, pairs up to ``S2 - 1``, seam 2, and pairs to column 3903.
Every pair cycle gives one beat. In a seam, a beat leaves after each second
column (``j`` odd). All beats of a line leave at one fixed delay after their
column cycle, so the pattern of ``out_valid`` within a line follows the
schedule exactly.

Window. The pixels that the taps read come through a 16-pixel window per
sensor. For every mapping whose column-to-column position difference
(``d1`` along the sensor's columns) stays between 0.75 and 1.25 pixels, the
values above hold exactly. A mapping outside that range
may make the taps reach past the window, and then ``FLAGS.underrun`` is set
in that cycle, the values of the affected beats are not defined, and the line
still runs to its end with its normal timing. The affected beats are those
made from that sensor's window, including seam beats that blend it. Every
other beat keeps its exact value. A slope of 3.0 pixels per column over more
than 16 paired columns always sets it.

Register ring
-------------

The ring carries packets of bytes on ``ring_in`` with ``ring_in_valid``
high for every byte. The host keeps ``ring_in_valid`` high for the whole
packet and low for at least one cycle between packets. After a request that
returns a response, the host sends no other packet until the whole response
has come back. A packet sent against these rules can be lost or corrupted.

.. list-table:: Request packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - destination node address; this node is ``0x53``
   * - 1
     - command: ``0x01`` write, ``0x02`` read
   * - 2, 3
     - 16-bit register address, most significant byte first
   * - 4 onwards
     - write only: one or more 64-bit words, most significant byte first

A write carries a burst of words to consecutive addresses. A burst's address
wraps from ``0xFFFF`` to ``0x0000``. A read carries no data and returns one
word. Every packet for this node gets exactly one response, which is sent once
the last word has been handled.

.. list-table:: Response packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``0x00`` (the host)
   * - 1
     - ``0x53`` (this node)
   * - 2
     - status
   * - 3 to 10
     - read only: the 64-bit word, most significant byte first

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - ``0x00``
     - done
   * - ``0x01``
     - refused: the engine is not idle, BIST is busy, or enable was written
       without both tables loaded; ``FLAGS.refused`` is set
   * - ``0x02``
     - the pclk domain was in reset; the word may or may not have been
       carried out, and every register holds its reset value afterwards
   * - ``0x03``
     - no register at this address, or a write to a read-only register
   * - ``0x04``
     - bad packet: unknown command, a write with no whole word, a partial
       last word (the whole words before it are carried out) or a read
       with data bytes
   * - ``0x05``
     - bad value: a seam with an odd start, or a width that is odd, below 2
       or above 64; ``FLAGS.refused`` is set. It leaves the register
       unchanged.

The status is the first non-zero code met in the packet. Every word of a
burst is tried on its own. A read with data bytes is answered ``0x04`` and is
not carried out, whatever its address. A refused write is not checked for its
value. Every read response carries bytes 3 to 10. They are zero unless the
status is ``0x00``.

A packet whose first byte is another address passes through to ``ring_out``
two ``rclk`` cycles later, byte for byte, and is not decoded further. The
node drops the packet that it consumes. It starts a response only while no
packet is passing and ``ring_in_valid`` has been low for a cycle.

Requests are carried to pclk one word at a time, with the address and
command, so a burst at one byte per ``rclk`` cycle never waits. Registers
change in the pclk cycle in which the word is carried out, and the status of
the word is decided in that same cycle.

Registers
---------

Registers are 64 bits wide at 16-bit word addresses. Bits not listed read as
zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 44 24

   * - address
     - name
     - access
     - fields
     - reset
   * - ``0x0000``
     - ``CONTROL``
     - RW
     - [0] ``enable``
     - 0
   * - ``0x0001``
     - ``STATUS``
     - RO
     - [0] ``idle``, [1] ``line_active``, [2] ``table0_loaded``,
       [3] ``table1_loaded``, [4] ``bist_busy``, [5] ``bist_done``
     - ``0x01``
   * - ``0x0002``
     - ``FLAGS``
     - RW1C
     - [0] ``refused``, [1] ``underrun``, [2] ``line_overrun``,
       [7:4] ``row_overrun``, [11:8] ``short``, [15:12] ``long``,
       [19:16] ``missing``
     - 0
   * - ``0x0003``
     - ``STAGGER``
     - RW, idle
     - [3:0] one bit per sensor
     - ``0x5``
   * - ``0x0004`` to ``0x0006``
     - ``SEAM0`` to ``SEAM2``
     - RW, idle
     - [11:0] start column, [22:16] width, [40:32] feather step
     - seam 0: 960, 64, 4; seam 1: 1920, 64, 4; seam 2: 2880, 64, 4
   * - ``0x0008``
     - ``BIST_CONTROL``
     - W
     - [0] write 1 to start; reads as 0
     - 0
   * - ``0x0009``
     - ``BIST_STATUS``
     - RO
     - [0] ``busy``, [1] ``done``, [29:16] ``fail``, one bit per macro
     - 0
   * - ``0x000A``
     - ``LINE_COUNT``
     - RO
     - [15:0] lines completed since reset, modulo 2^16. A line is counted
       with its end-of-line beat.
     - 0
   * - ``0x000B``
     - ``OFFSET``
     - RW, idle
     - dark level of sensor *s* in [16s+11:16s]: [11:0], [27:16], [43:32],
       [59:48]; every value from 0 to 4,095 is accepted (release 1.1)
     - 0
   * - ``0x0010 + 4s + k``
     - ``MAP``
     - RW, idle
     - [47:0] start state of sensor *s*: *k* = 0 ``x``, 1 ``d1``,
       2 ``d2``, 3 ``d3``
     - ``x`` = 0, ``d1`` = 2^36 (1.0), ``d2`` = ``d3`` = 0
   * - ``0x0100 + p``
     - ``PHASE0``
     - RW, idle
     - lane 0 phase table word *p* (0 to 63): byte *k* is tap *k*. At 6
       taps bytes 6 and 7 are stored and read back, and no tap uses them.
     - not reset
   * - ``0x0200 + p``
     - ``PHASE1``
     - RW, idle
     - lane 1 phase table word *p*
     - not reset

"RW, idle" registers accept a write only while the engine is idle and BIST
is not busy. Phase-table reads need the same. Otherwise the access is
refused. Other reads are always carried out.

Enable, disable and idle
^^^^^^^^^^^^^^^^^^^^^^^^

- The engine is idle when ``CONTROL.enable`` is clear and no line is in
  progress. ``STATUS.idle`` shows it. A line is in progress until its
  end-of-line beat has left the ports (``STATUS.line_active``).
- Writing ``enable`` = 1 is refused unless both tables are loaded and BIST is
  not busy. Once accepted, the engine is no longer idle, so a later
  configuration write, table access or BIST start is refused. The first line
  starts at the next period whose rows are complete.
- Writing ``enable`` = 0 is always accepted. A line in progress runs to its
  end of line, and no further line starts. Between lines it takes effect at
  once.
- ``tableN_loaded`` is set by a write to word 63 of that table and cleared
  by reset and by a BIST start. A table is loaded as one 64-word burst.

Memory BIST
^^^^^^^^^^^

- Writing ``BIST_CONTROL`` = 1 starts BIST if the engine is idle and BIST is
  not busy, else it is refused. A start clears ``done``, ``fail``, both
  ``tableN_loaded`` bits and the validity of every stored row. A write of 0
  has no effect and is answered ``0x00``, BIST busy or not.
- BIST runs March C- at pclk on the 14 macros in five groups: the three
  macros of sensor 0, 1, 2, 3, then both phase tables, in
  ``4 * 10 * 256 + 10 * 64`` = 10,880 test cycles. With the start carried
  out in cycle *C*, ``busy`` is set from cycle *C* + 2 to *C* + 10,886 and
  ``done`` from cycle *C* + 10,887.
- While BIST is busy, rows are framed and flagged as usual but not stored,
  and enable, configuration writes and table accesses are refused.
- At the end ``busy`` falls and ``done`` rises. ``fail`` bit
  ``3s + m`` is macro *m* of sensor *s*, bit 12 is table 0 and bit 13 is
  table 1. Every macro then holds zeros, so both tables must be written
  again before enable is accepted.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Either must be held low for at least 160 ns (4 ``rclk``
periods), which clears every synchronizer into the other domain.

- ``prst_n`` returns every pclk register to its reset value, stops a line in
  progress at once (its end of line is never sent), invalidates every stored
  row and clears both ``tableN_loaded`` bits. A word of a ring request that
  meets the pclk domain in reset is answered with status ``0x02``. A pclk
  reset that falls between two words' crossings leaves the status at
  ``0x00``, and the words carried out before it are reset.
- ``rrst_n`` returns the ring node to idle and sends nothing. A word already
  handed to pclk when ``rclk`` resets may still be carried out, with the data
  it was given. Its response is not sent. After the reset, the node ignores
  ``ring_in`` (and passes nothing through) until it has seen
  ``ring_in_valid`` low for one cycle.
- The outputs take their reset values from the falling edge of their reset
  port, without a clock edge, and keep them while the port is low:
  ``out_valid``, ``out_sol``, ``out_eol`` and ``out_pixel`` are zero from the
  fall of ``prst_n``, and ``ring_out_valid`` and ``ring_out`` from the fall of
  ``rrst_n``. A beat or ring byte in progress is cut within 1 ns.
- With both resets together, the block returns to its reset state.
- No port accepts a transfer while the logic behind it is in reset: the
  sensor inputs during a pclk reset, and ``ring_in`` during a ring reset.
- The pclk domain leaves reset two ``pclk`` cycles after ``prst_n`` rises.
  The sensor inputs are first sampled at the third rising edge of ``pclk``
  after the release.
- The ring node leaves reset two ``rclk`` cycles after ``rrst_n`` rises.
  A packet whose first byte comes before the node has then seen
  ``ring_in_valid`` low is ignored whole and gets no response. The next
  packet is handled normally.
- The pclk-domain reset is seen by the ring node through a synchronizer. A
  word that is ready to cross while the node still sees the pclk reset is
  answered with ``0x02``. One that crosses later is carried out normally, so a
  request sent in the first cycle after ``prst_n`` rises gets either outcome.

Test mode
^^^^^^^^^

With ``test_mode`` high, each reset port drives the registers of its domain
directly and its synchronizer is bypassed. Assertion and everything that a
reset clears are as above, and the pclk-domain reset still reaches the ring
node through its synchronizer. Only the release differs, because a domain
leaves reset as its port rises, two cycles earlier than in functional use:

- The sensor inputs are first sampled at the first rising edge of ``pclk``
  after ``prst_n`` rises.
- The ring node samples ``ring_in_valid`` from the first rising edge of
  ``rclk`` after ``rrst_n`` rises. A packet whose first byte comes on that
  edge is ignored whole, and one whose first byte comes on the second edge is
  handled normally.

In test mode the release is bounded only by the maximum delay of one
``pclk`` period on the reset ports (7.5 ns, or 6.667 ns in the 150 MHz
grade), so the port must rise between two edges of its clock and meet the
recovery and removal times of the domain's registers.

Scan and test
-------------

``scan_en`` and ``test_mode`` are low in functional use. In shift mode both
are high, and each of the eight chains shifts from ``scan_in[n]`` to
``scan_out[n]``. With ``test_mode`` high and ``scan_en`` low the block works
as in functional use, apart from the reset release (Resets, Test mode). The
chains are stitched during layout, so their order and length are given in the
layout records, not here.
