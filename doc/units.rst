Arjuno-STW unit interfaces
==========================

This note fixes the signals between the units of ``stw`` and their timing,
so that units can be built and tested apart. Behaviour at the ports is in
the Arjuno-STW interface note.

Every pclk unit takes ``pclk`` and the synchronized reset ``prst_sync_n``.
The ring node takes ``rclk`` and ``rrst_sync_n``. Both synchronized resets
come from ``stw_reset_sync`` instances in the top. ``scan_en`` reaches every
clock gate as its test enable. "Cycle *t*" below is a pclk cycle, and a
signal "in cycle *t*" is a register output during that cycle unless it is
called combinational.

Units
-----

.. list-table::
   :header-rows: 1

   * - group
     - modules
   * - line path
     - ``stw_sequencer``, ``stw_mapper``, ``stw_window``, ``stw_tap_select``,
       ``stw_fir``, ``stw_blend``
   * - memory side
     - ``stw_sensor_in``, ``stw_row_align``, ``stw_line_store``,
       ``stw_phase_table``, ``stw_mbist``, ``stw_sram_256x48``,
       ``stw_sram_64x64``, ``stw_clock_gate``, ``stw_sync``,
       ``stw_reset_sync``
   * - control
     - ``stw_ring``, ``stw_regs``, ``stw``

Wrappers
--------

The wrappers are the only modules that name kit cells or macros.

.. code-block:: systemverilog

   module stw_clock_gate (
     input  logic clock,
     input  logic enable,        // latched while clock is low
     input  logic test_enable,   // scan_en
     output logic gated_clock
   );                            // sg13g2_slgcp_1

   module stw_sync #(parameter int WIDTH = 1) (
     input  logic             clock,
     input  logic             reset_n,
     input  logic [WIDTH-1:0] data_in,   // from the other domain
     output logic [WIDTH-1:0] data_out   // two flops later
   );

   module stw_reset_sync (
     input  logic clock,
     input  logic reset_n_in,    // port, asserted asynchronously
     input  logic test_mode,     // bypass: reset_n_out = reset_n_in
     output logic reset_n_out    // released two clock edges after reset_n_in rises
   );

The two SRAM wrappers carry the functional port (``enable``, ``write``,
``address``, ``write_data``, ``read_data``) and the BIST port
(``bist_select``, ``bist_enable``, ``bist_write``, ``bist_address``,
``bist_write_data``). They tie ``A_DLY``, ``A_BM`` and ``A_BIST_BM`` high and
clock ``A_BIST_CLK`` from ``pclk``. ``read_data`` is the macro's ``A_DOUT``.

Line path to memory side
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``line_start``
     - memory
     - one-cycle pulse: a line starts. The memory side has latched the read
       buffer of each sensor for this line.
   * - ``line_active``
     - line path
     - high from the cycle after ``line_start`` to the cycle of the line's
       last beat on the ports, inclusive
   * - ``line_reading``
     - line path
     - high from the cycle after ``line_start`` until the line path no
       longer reads this line's buffers or uses its windows, at most 8
       cycles after the line's last column cycle. The memory side uses it,
       not ``line_active``, for the line-start and overrun rules, so a
       line can start while the previous line's last beats drain.
   * - ``line_done``
     - line path
     - one-cycle pulse with the last beat of a line
   * - ``store_read_enable[3:0]``
     - line path
     - one per sensor, registered
   * - ``store_read_address[31:0]``
     - line path
     - word address (0 to 255) of sensor *s* in [8s+7:8s], registered
   * - ``store_read_data[191:0]``
     - memory
     - word of sensor *s* in [48s+47:48s], pixel *n* of the word (pixel
       ``4w + n`` of the row) in bits [12n+11:12n]. Valid in cycle *t+3*
       for a read presented in cycle *t*. Pixels that a short row did not
       deliver read as zero. Held when no read is presented.
   * - ``phase_read_enable[1:0]``
     - line path
     - one per lane, registered
   * - ``phase_address[11:0]``
     - line path
     - phase of lane *l* in [6l+5:6l], registered
   * - ``phase_coefficients[127:0]``
     - memory
     - table word of lane *l* in [64l+63:64l], valid in cycle *t+2* for a
       read presented in cycle *t*
   * - ``window_underrun``
     - line path
     - one-cycle pulse for each cycle in which taps reach past a window

The line path clamps word addresses to 0 to 255 itself, and replicates the
edge pixel for taps beyond the row. It reads a sensor's buffer only between
``line_start`` and the end of ``line_active``, and a phase table only while
``line_active`` is high.

The memory side raises ``line_start`` in cycle *x + 3* when the last row of
the line ends with the sensor port in cycle *x* (its 1,024th pixel, its time
limit or the next start of line), and it does not use ``line_done``.

Line path timing
----------------

With ``line_start`` high in cycle *t*, the beat of column cycle *n* of the
line (counted from 0) is on ``out_*`` in cycle *t + n + 16*, so the first
beat leaves 16 cycles after ``line_start``.

Control to the pclk units
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``enable``
     - regs
     - ``CONTROL.enable``
   * - ``stagger[3:0]``
     - regs
     - ``STAGGER``
   * - ``seam_start[35:0]``
     - regs
     - start column of seam *k* in [12k+11:12k]
   * - ``seam_width[20:0]``
     - regs
     - width of seam *k* in [7k+6:7k]
   * - ``seam_step[26:0]``
     - regs
     - feather step of seam *k* in [9k+8:9k]
   * - ``map_state[767:0]``
     - regs
     - value *k* of sensor *s* in [48(4s+k)+47:48(4s+k)]
   * - ``offset[47:0]``
     - regs
     - ``OFFSET`` field of sensor *s* in [12s+11:12s] (release 1.1), to
       ``stw_sensor_in`` *s*, which subtracts it from the pixel held in its
       port register (``pixel_port``)
   * - ``bist_start``
     - regs
     - one-cycle pulse, only when the start is accepted
   * - ``bist_busy``, ``bist_done``, ``bist_fail[13:0]``
     - memory
     - ``BIST_STATUS`` fields
   * - ``flag_short[3:0]``, ``flag_long[3:0]``, ``flag_missing[3:0]``,
       ``flag_row_overrun[3:0]``, ``flag_line_overrun``
     - memory
     - one-cycle pulses that set the ``FLAGS`` bits
   * - ``table_request``, ``table_select``, ``table_write``,
       ``table_address[5:0]``, ``table_write_data[63:0]``
     - regs
     - one table access per pulse of ``table_request``, registered; only
       while the engine is idle and BIST is not busy
   * - ``table_read_data[63:0]``
     - memory
     - valid in cycle *t+2* for a request in cycle *t*

Configuration only changes while the engine is idle, so the line path may
read it at any time during a line.

Ring node to registers
----------------------

The ring node gathers a whole word with its command and address in rclk, and
one four-phase handshake carries it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``request``
     - ring
     - level, reset low; raised only while ``acknowledge`` is seen low
   * - ``request_write``, ``request_address[15:0]``, ``request_data[63:0]``
     - ring
     - no reset; change only while ``request`` and ``acknowledge`` are both
       seen low
   * - ``acknowledge``
     - regs
     - level, reset low; raised when the word has been carried out, lowered
       after ``request`` is seen low
   * - ``response_status[2:0]``, ``response_data[63:0]``
     - regs
     - no reset; stable while ``acknowledge`` is high
   * - ``pclk_in_reset``
     - top
     - high while the pclk domain is in reset, synchronized into rclk

``request`` is synchronized into pclk and ``acknowledge`` and
``pclk_in_reset`` into rclk by ``stw_sync``. After a pclk reset, the register
side waits until it has seen ``request`` low before it takes a request, so
that a request raised before the reset is never carried out twice. If the ring
node sees ``pclk_in_reset`` while it waits for ``acknowledge``, it lowers
``request`` without it and answers the word with ``0x02``.
