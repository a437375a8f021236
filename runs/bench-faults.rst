Faults found by the testbench
=============================

The testbench was run against each draft of the RTL as it landed. Two runs failed on a draft and
pass on the RTL as committed (commits 16b439b to 3096426). Both were faults of the RTL against
the Arjuno-STW interface note.

Line dropped after a lag step
-----------------------------

``test=skew``, cycle 24,550. The line of period 8, whose latest row (all sensors on time) starts
16 cycles earlier than the latest row of period 7 (sensor 1 was 16 cycles late), was dropped::

   FLAGS 0x00004 (line_overrun), expected 0x00000
   LINE_COUNT 7, expected 8

The row alignment took ``line_start`` or ``line_active`` as a line in progress, so the drain of
the previous line's last beats blocked the next start. The interface note, section Row periods
and alignment, lets a line start once the previous one has stopped reading its rows. The fix
added ``line_reading`` to the line path (high until 7 cycles after the last column cycle), and the
row alignment now uses it. The run passes with a 16-cycle step.

Second line inside a line
-------------------------

``test=rows`` with ``TAPS`` = 6 or 7, cycle 57,810. Rows of one period sent at one pixel a cycle
complete 1,100 cycles after the previous line started. The interface note drops that line and
sets ``FLAGS.line_overrun``, but a second ``out_sol`` came at beat 1,036 of the running line,
which never reached its 1,952 beats. The same run passed at ``TAPS`` = 8. The fault went with the
same change to the row alignment, and all seven line runs pass at ``TAPS`` = 6 and 7.

Not checked
-----------

Neither fault was reproduced on a netlist, and no run was kept that shows the first fault's
failing waveform.
