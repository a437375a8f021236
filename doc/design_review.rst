Arjuno-STW design review
========================

This table holds the faults found in the plan of Arjuno-STW before design work,
each with the case that fails, its severity, the fix now in the Arjuno-STW
specification or the Arjuno-STW interface note, and the testbench run or flow
check that covers it. The R rows come from the review of the plan, and the S
rows from a second pass over it, whose fixes became rules of the interface
note. The F rows were found while the sizes and margins of the specification
were derived, and their fixes are now rules of the interface note and the RTL.

A fatal fault breaks every line, a serious one breaks a legal use of the
block, and a minor one costs a budget or a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the sensors in phase the line starts at cycle 2,049 of the row,
       but the read role rotated only at the next start of line (2,080).
       Sensor 0 was read from the previous macro for 15 to 19 words, so
       columns 0 to about 60 of each line came from the scan row before.
       Waiting for the rotation gives 2,099 cycles of latency against 2,072.
     - fatal
     - Start of line moves only the write role. The sequencer latches each
       sensor's read macro at line start and keeps it for the line. A start of
       line that would claim a macro being read is flagged as an overrun.
     - ``test=normal`` (pixels carry their scan-row number), ``test=skew``
   * - R2
     - Both lanes hold column 1,023 on the last cycle of seam 0. Copying lane 1
       into lane 0 and stepping lane 1 by one gave 1,023 and then 1,024 again.
       Columns 1,024 to 3,903 came out as 1,023 to 3,902, seams 1 and 2
       blended columns one apart, and column 3,903 was never made.
     - serious
     - At a seam end lane 0 takes lane 1's state stepped by one column, and
       lane 1 steps by two. Lane 1's mapper makes both results.
     - ``test=normal``, ``test=seams`` (each beat against the model, seams at
       nominal and shifted positions)
   * - R3
     - At a seam start lane 1 moves to a cold bank. Its first taps need 2 or 3
       words, which one read a cycle delivers 1 to 2 cycles late, and the
       2,048 cycles have no stall cycle. At slope 1.25 the taps can also cover
       all four words, so a refill word that lands early overwrites a word
       still in use.
     - serious
     - Each bank is prefilled at line start from the integer part of its
       start state. Steady-state refill reads are issued from the position
       pipe, and a word lands in the cycle its predecessor retires.
     - ``test=seams`` (seam start at 5.2 pixels), ``test=slopes`` (0.75 and
       1.25 across whole lines)
   * - R4
     - A burst arrives at one byte per ``rclk`` with no back-pressure, and a
       toggle handshake per byte took 2 to 3 ``rclk``. About half the bytes of
       a phase-table burst were lost.
     - serious
     - The ring node gathers a 64-bit word with its address and command, and
       one crossing carries it, with 8 ``rclk`` per word (see F2).
     - ``test=ring`` (64-word burst at the full ring rate, read back)
   * - R5
     - With a toggle handshake, ``prst_n`` made the acknowledge equal to the
       request, and the ring reported success with data 0 for a write that
       never happened. ``rrst_n`` flipped the request toggle, which ``pclk``
       took as a write to ``0x0000`` with reset data.
     - serious
     - Four-phase level handshake whose levels reset to idle, word registers
       without reset that change only while the handshake is idle, and status
       ``0x02`` while the ring node sees ``pclk`` in reset.
     - ``test=preset``, ``test=rreset``, ``test=resets``
   * - R6
     - Software clears enable at line cycle 100 and then writes. If the line
       runs on, a sensor 3 start state written before cycle 1,504 enters the
       running line, a new seam width changes the pixel count mid-line, and a
       table access meets the lane's read in the same cycle. If the line stops
       at once, ``out_sol`` is never followed by ``out_eol``.
     - serious
     - Enable and disable act at line boundaries. Configuration writes and
       phase-table accesses are accepted only while the engine is idle, and
       are refused and flagged otherwise.
     - ``test=disable``
   * - R7
     - Tables loaded during BIST were silently lost. An enable during BIST
       streamed March data as lines. After BIST each table word was 0, so each
       pixel was 0, with no flag. A sensor write next to an A_BIST_EN edge
       broke the datasheet's idle rule.
     - serious
     - BIST starts only when idle and, while busy, refuses enable,
       configuration and table access. It masks the functional enables around
       A_BIST_EN edges, clears ``tableN_loaded`` and invalidates the stored
       rows.
     - ``test=bist``
   * - R8
     - March C- on all 14 macros draws about 607 pJ a cycle, against about
       126 pJ a cycle that the virus draws in the macros (typical Liberty, an
       estimate). The IR sign-off under the virus did not bound BIST.
     - serious
     - BIST runs in five groups (each sensor's three macros, then both
       tables), about 11,000 cycles.
     - ``test=bist`` for the grouping, and ``make check-bist-power``, the
       static drop of each rail at 1.25 times the power of the BIST run and
       of each group, within 2%. On the final layout the worst is 3.92 mV
       (0.33%) on VDD in sensor 2's group, under the virus run's 4.51 mV at
       the same scale. The macros draw 28.2 mW in the BIST run, 1.59 times
       the virus's 17.7 mW (pin states priced from the typical Liberty, an
       estimate, in the BIST power record).
   * - R9
     - A seam width of 0 was legal. The seam-start load and the seam-end copy
       then fell in one cycle, lane 0 copied the old sensor's state, and the
       pairing was one column off for the rest of the line.
     - serious
     - Widths are even, from 2 to 64. A write outside that range gets status
       ``0x05``.
     - ``test=seams`` (widths 2 and 64), ``test=ring`` (each status code)
   * - R10
     - The plan's storage alone came to about 4,200 flops before the ring,
       BIST, sequencer and configuration, all of them 63.5 um2 scan flops.
       Fanout trees, hold fixes and tie cells add 3,300 to 4,500 cells. With 8
       taps that is 33,000 to 35,000 cells against about 31,000.
     - minor
     - Budgets restated at about 630,000 um2. ``TAPS`` is 6, the setting
       nearest 31,000 cells from the first synthesis (29,641, 31,002 and
       32,372 cells at 6, 7 and 8 taps). Every setting places above 31,000,
       and route-final placed 37,610 cells, within the 62,000 ceiling.
     - first synthesis count, entered in the specification, and sign-off's
       ``placed_cells``
   * - R11
     - 0.6 ns of register skew plus a 0.3 ns SRAM clock advance gave about
       0.9 ns within ``pclk``. The advance was not needed, because DOUT to
       capture keeps about 0.5 ns with the full skew against it.
     - minor
     - No useful skew. The SRAM clock pins count in the 0.6 ns.
     - skew script, over each register and SRAM clock pin at each corner.
       The first whole sign-off's layout read 0.771 ns at the slow corner.
       With clock gates copied per region and bands and SRAM pins balanced
       at global route, the closed layout reads 0.356 ns slow, 0.226
       typical and 0.176 fast, PASS (the closure sign-off record).
   * - R12
     - The outline came from the area before the scan swap and buffering, so
       utilization after the swap was about 58%. A low area could also leave
       too little width west of the keep-out for both 784.48 um tables.
     - minor
     - Utilization counts the scan-swapped netlist before placement
       buffering. Below 2,012 um of width, table 1 moves under the keep-out.
     - floorplan check in CI (utilization, keep-out, macro orientation)
   * - R13
     - Metal5 straps run parallel to the Metal1 rails and do not cross them,
       and each macro has a separate VDDARRAY! pin.
     - minor
     - The rails reach TopMetal1 through via stacks. Metal5 straps cross the
       macros' Metal4 pins, with VDDARRAY! on VDD.
     - sign-off grid and ir, IR at 1.25 times virus power script. The
       closed layout reads 0.376% on VDD and 0.363% on VSS at 1.25 times
       the virus power, after the clock cells were spread over the rail
       spans (the hot-spot record).
   * - S1
     - A staggered sensor that lags by 16 cycles has not finished its row *T*
       when line *T* starts. "The row completed before the last one" is then
       its row *T-2*, not *T-1*.
     - serious
     - Rows carry period numbers. A staggered sensor supplies its row of
       period *T-1* whether or not its row *T* has finished.
     - ``test=skew``
   * - S2
     - One sensor leads by 10 cycles and misses row *N*. Pairing by arrival
       then joins its row *N+1* with the other sensors' row *N* in each later
       line.
     - serious
     - Period numbers are given in 16-cycle skew windows, and a line is built
       only from rows whose periods match after the stagger offset.
     - ``test=rows`` (a missing row with sensor skew)
   * - S3
     - The ring has no ready signal and a fixed pass-through latency. A read
       response can therefore collide on ``ring_out`` with a packet passing
       through.
     - serious
     - Host rule. After a request that returns a response, the host sends
       nothing else until the response is back.
     - ``test=ring`` (back-to-back requests at the host rule's limit)
   * - S4
     - Enable is accepted while no line has started yet. The engine still
       counts as idle, so a BIST start or a table load is accepted and the
       first line runs on erased or changing tables.
     - serious
     - Idle means enable clear and no line in progress, so an accepted enable
       makes the engine busy at once. A disable between lines acts at once.
     - ``test=disable``
   * - S5
     - A ring reset falls inside a packet. After it the node takes the next
       payload byte as the first byte of a header.
     - serious
     - Framing, with ``ring_in_valid`` high through a packet and low between
       packets. After a reset the node ignores its input until it has seen
       ``ring_in_valid`` low.
     - ``test=rreset``
   * - F1
     - The latest sensor is 16 cycles late in period *T* and on time in
       *T+1*. The rows of line *T+1* are complete 2,064 cycles after those of
       line *T*, but at the planned pipeline line *T* is in progress for 2,066
       cycles. Line *T+1* is dropped with ``FLAGS.line_overrun``, and the block
       falls below one line per 2,080 cycles.
     - serious
     - Fixed. The line-start and overrun rules use ``line_reading``, which
       falls at most 8 cycles after the line's last column cycle, so line
       *T+1* can start while the last beats of line *T* drain. A period whose
       latest sensor is up to 16 cycles earlier than in the period before
       gets its line, with 23 cycles of room at the widest seams
       (specification, section Lag changes).
     - ``test=skew`` (a latest sensor 16 cycles late in one period and on time
       in the next, no line dropped)
   * - F2
     - A word takes the four phases of the handshake, 6 ``rclk`` with two
       synchronizer edges per acknowledge edge, and 8 when both acknowledge
       edges resolve late. The plan counted 3 to 4 for one round trip. At 8
       ``rclk`` between the words of a full-rate burst the worst case has no
       margin, and one more register in the loop loses words of a
       phase-table burst.
     - serious
     - The ring node raises the request in the cycle in which it loads the
       word and acts on a synchronized acknowledge at once (specification,
       section Register ring). A longer loop needs a second word buffer.
     - ``test=ring`` (64-word burst at the full ring rate). Late resolution
       does not occur in RTL simulation and is not covered.
   * - F3
     - With seam 0 at (960, 64) and seam 1 at (1,024, 64), seam 0 ends at
       column 1,023 and seam 1 starts at 1,024. The seam-start rule makes lane
       0 take its two-column step on sensor 0 instead of moving to sensor 1,
       and all of seam 1 is computed from the wrong sensor. With seam 0 at
       column 0, the line-start rule loads lane 1 with sensor 0 instead of
       sensor 1. Overlapping or unordered seams are accepted with status
       ``0x00`` and have no defined output.
     - serious
     - Placement rule of the interface note: ``S0 >= 2``,
       ``Sk + wk + 2 <= Sk+1`` and ``S2 + w2 <= 3902``, so a pair cycle lies
       before, between and after the seams. The registers check only evenness
       and the width range, and other placements have no defined output
       (specification, section Seam placement).
     - ``test=seams``, within the rule. Touching, overlapping and unordered
       seams and a seam at column 0 are outside the rule and not tested.
   * - F4
     - The plan had every run that streams lines print the three figures.
       Sign-off's goals take the largest value over the runs, and
       ``test=rows`` drops a line for its missing row, so its mean distance
       between ``out_sol`` beats exceeds 2,080 cycles and the goal fails on a
       correct design.
     - minor
     - Only ``test=workload`` prints ``line_cycles``, ``output_cycles`` and
       ``latency_cycles`` (specification, section Verification).
     - sign-off bench goals

Release 1.1 review
------------------

The O rows come from a review of the release 1.1 change plan and of the interface note's offset
rules by an engineer who had no part in the change. Each fix is in the interface note, the
specification, the change plan or the ECO scripts, and the last column names the run that covers
it. ``test=seams_offset`` is the seams run of release 1.1, which continues with the offset case
after a reset of both domains.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - The host rule of one row period between the ``OFFSET`` write and
       ``enable`` is too short with ``STAGGER`` set, the default. Line *T*
       takes a staggered sensor's row of period *T-1*, so the first line after
       ``enable`` could use a row that straddles the write. A line is decided
       up to 2,049 cycles after its latest unstaggered row starts, which needs
       at least 4,145 cycles.
     - serious
     - The host waits 4,160 ``pclk`` cycles from the response to the
       ``OFFSET`` write to the first byte of the ``enable`` write (interface
       note, Dark-level offset).
     - ``test=seams_offset``, segments 10 and 11 (stagger 0x5, offsets
       changed between enable periods)
   * - O2
     - The cycle from which a write takes effect, and the output of a line
       built from a row that straddles the write, were not stated.
     - minor
     - Pixels sampled from the edge after the write take the new value (from
       the write's own edge in release 2.0, row G1). Such a line keeps its
       framing and its values are not defined.
     - not tested: the cases keep writes away from rows in progress
   * - O3
     - "At zero the block behaves exactly as release 1.0" is false for the
       register map. Release 1.0 answers ``0x000B`` with status ``0x03``, and
       its ``ring`` run lists ``0x000B`` as unmapped.
     - minor
     - The note now says that the pixel path behaves as release 1.0 and the
       register map differs at ``0x000B``. The release 1.1 ``ring`` run uses
       ``0x000C``.
     - released runs on the release 1.1 RTL and netlist: 11 pass, ``ring``
       fails only at ``0x000B`` (Runs, Release 1.1 ECO)
   * - O4
     - The plan left the reset and scan enable of the new flops open. Both
       trees are built at a fanout of 8, and the nearest net may be full.
     - minor
     - Each new flop joins the nearest copy of its reset and scan enable with
       fewer than 8 loads, and the release ECO stage repairs load and slew in
       every mode.
     - ECO stage checks, sign-off electrical
   * - O5
     - Flops placed between the register file and the sensor channels would
       use distant clock leaves and send every bit across the macro rows
       twice.
     - minor
     - A new flop is placed beside the logic that writes it, so one wire per
       bit runs to the sensors. Its clock comes from the nearest ungated
       ``pclk`` leaf with spare fanout.
     - pclk skew check, ECO run record
   * - O6
     - The claim that the subtraction fits the port budget had no figures, and
       sweeping the old input paths removes their hold buffers.
     - minor
     - The specification gives the figures. The ECO stage repairs hold in
       every mode, and the offset path has no timing exception.
     - sign-off port budgets at both corners
   * - O7
     - The plan rebuilt no hand-off views, although the ``sensor_pixel``
       setup arcs change.
     - serious
     - Step 6 of the change plan writes every view and runs the hand-off
       checks. The integration notes gain ``OFFSET`` and the host rule.
     - ``make eco-handoff``
   * - O8
     - The field layout of ``OFFSET`` and the treatment of bits 12 to 15 of
       each field were not spelled out.
     - minor
     - The register table lists the four fields, and every value is
       accepted.
     - ``test=seams_offset``, segment 7 (read-back of all ones and a mixed
       word)
   * - O9
     - After a reset the offset is zero with no sign to the host.
     - minor
     - The host writes ``OFFSET`` again after a reset of either domain or a
       status ``0x02``.
     - ``test=seams_offset`` (``OFFSET`` reads zero after ``prst_n``),
       ``test=resets``
   * - O10
     - The equivalence constants and the chain balance measure were not
       stated, and holding scan off leaves the stitching unproved.
     - minor
     - The plan states the release's constants and pairing. New flops are
       shared out so that no chain grows beyond its share, and the scan-shift
       check on the final netlist proves the stitching.
     - scan-shift check on the ECO netlist
   * - O11
     - "Every start cell locked" conflicted with repairs that resize cells.
     - minor
     - New cells are placed with every start cell locked. The release ECO
       stage may resize a start cell in place or add a buffer, and resized
       and moved cells are counted apart.
     - ``[frozen]`` placement and goals of the ECO sign-off
   * - O12
     - The targets had no numbers, so no goal could fail.
     - minor
     - The bounds are set from the patch before the first ECO run on the
       database (change plan, Targets).
     - ECO sign-off goals
   * - O13
     - The offset run's content was not defined, and with ``OFFSET`` at zero
       in every released run, mutants in the new logic would survive.
     - serious
     - The offset case covers offsets 0, 1 and 4,095, pixels around each
       offset, every seam with different offsets, a short row, refused writes
       while enabled, in a line and during BIST, read-back and the reset
       value.
     - ``test=seams_offset``, sign-off coverage and mutants on the release
       1.1 RTL
   * - O14
     - Clamped pixels switch less, so a workload with offsets may draw less
       than release 1.0 and the drop figures rest on it.
     - minor
     - The workload uses small offsets that differ per sensor. Its power is
       compared with release 1.0, and both drop checks run on the ECO layout.
     - ECO sign-off power and IR, IR at 1.25 times BIST power
   * - O15
     - Functional ECOs with the router were untried here.
     - minor
     - Every step writes its database only after its own check, and a
       failed attempt is kept with its cause in the run record.
     - Runs, Release 1.1 ECO

Release 1.2 mutant survivors
----------------------------

The M rows hold the survivors of the mutant draws on the release 1.2 RTL (seeds 1 to 4) and of
the release 1.1 draw that no port or register of the interface note can show, each with the
reason. Seed 4 at 133 MHz and seeds 1 to 3 at the 150 MHz grade, drawn on the testbench that runs
at any ``pclk`` period, left the same survivors and no others (Runs, Mutants at both speed
grades). Severity none means that no legal use of the block sees the change. Survivors that a
testbench change could catch are open items of the run record (Runs, Mutants of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The BIST mismatch flag of a macro stuck at 0 (phase table 1, and macro 1 of sensor 2's
       store). Only a macro that reads back another word than was written raises it.
     - none
     - The macro models hold no faults, and no port can disturb a macro during BIST, because
       rows are not stored and table accesses are refused while it is busy. ``fail`` reads 0
       with or without the mutant.
     - not testable in simulation. ``test=bist`` checks ``fail`` after a passing BIST.
   * - M2
     - A read enable stuck at 1 on a write: ``A_REN`` of phase table 0, and ``A_BIST_REN`` of a
       line-store macro, also in the release 1.1 draw. The macro model then writes through, so
       ``A_DOUT`` takes the written word.
     - none
     - A capture register loads ``A_DOUT`` only in the cycle after a read, and the next read
       replaces the written word before any capture sees it.
     - every run passes with it
   * - M3
     - ``~bist_write`` stuck at 1 in a line store's ``bist_read``, so its capture registers also
       load after each BIST write.
     - none
     - A write leaves ``A_DOUT`` at the last word read, which the capture register already
       holds.
     - every run passes with it
   * - M4
     - Extra line-store reads: ``read_enable`` stuck at 1 in a macro's read hit (stores of
       sensors 2 and 3), the read hit itself stuck at 1 (release 1.1), and ``lane_one`` stuck
       at 1 in sensor 0's window, which then follows lane 1 after lane 0 has left sensor 0.
     - none
     - The extra reads load capture registers that the read mux does not select at that time,
       or a window that no lane uses before the next line start. Its four prefill reads then
       replace the whole window, and its next word restarts from the start state.
     - every run passes with it. A trace found no lane on sensor 0 between such a read and the
       next line start (Runs, Mutants of release 1.2).
   * - M5
     - The BIST ``running`` flag stuck at 1 (release 1.1), or its ``phase == RUN`` term stuck
       at 1. In the first BIST after a reset the operation registers then advance in the start
       and ``ENTER`` cycles, and one write of 0 to sensor 0's macros falls in ``SETTLE``.
     - none
     - March element 0 writes 0 to every address next, and after the last group the enable
       stays 0, so no read or compare changes. The macro rule against an access in the cycle
       after ``bist_select`` changes is not in the simulation model.
     - every run passes with it
   * - M6
     - Lost resets: ``high_delay``, ``read_address`` and ``read_enable`` of a window, the second
       stage of the request and acknowledge synchronizers, and ``decided_current`` of the row
       aligner.
     - none
     - Each loads 0 at the first clock edge in reset, or is read only behind a qualifier that
       is reset (``landing``, ``read_enable``, the fill states of the register handshake), and
       every reset is held for at least 160 ns. ``decided_current`` is cleared when the first
       skew window opens, before any row can complete.
     - every run passes with it. A scratch case whose first line is decided after the second
       window opened also passed with ``decided_current`` unreset from six random starts.
   * - M7
     - Bit 2 of lane 0's window offset stuck at 0 in its tap select.
     - none
     - Lane 0 steers the refills of the window it reads, and its offset is formed from the
       window's updated next word, so it stays within 0 to 3 while one read a cycle keeps up,
       below a slope of 2. Where the interface note fixes ``FLAGS.underrun`` (a slope of 3.0
       over more than 16 paired columns), the offset also passes 16 and the flag is set
       either way.
     - every run passes with it. A trace found offsets from 4 to 7 on lane 0 only in the slope
       3.0 line and in unchecked lines (Runs, Mutants of release 1.2).
   * - M8
     - The slot 3 term of ``write_now`` stuck at 1 in sensor 0, so every pixel writes its partly
       filled word.
     - none
     - The last write of each word is the same as before, and a row that ends inside a word
       writes its partial word either way. The extra writes go to the buffer being filled,
       which no line reads.
     - every run passes with it
   * - M9
     - ``test_mode`` stuck at 1 in the pclk reset synchronizer, so ``prst_n`` reaches the pclk
       registers directly.
     - none
     - The pclk domain then leaves reset two cycles earlier. The interface note of release 1.2
       did not fix that cycle. Release 1.3's note does, and the survivor is now caught (row T3).
     - ``test=resets_bypass`` from release 1.3, every run of release 1.2 passes with it
   * - M10
     - ``!in_valid`` stuck at 1 in the ring node's ``channel_free``, so a response may start one
       cycle after ``ring_in_valid`` falls.
     - none
     - This differs only for a one-byte packet that arrives while a response waits, because a
       longer packet keeps ``ring_out_valid`` high in that cycle. The host rule forbids that
       packet, and the note says that it can be lost or corrupted.
     - ``test=ring`` (requests at the host rule's limit) passes with it
   * - M11
     - ``!acknowledge`` stuck at 1 in the ring node's ``words_done``, so a response starts up
       to two ``rclk`` cycles before the acknowledge falls.
     - none
     - The status is taken when the acknowledge rises. The note fixes no start cycle for a
       response, and the acknowledge falls before the host can send the four bytes that the
       next word needs at least.
     - ``test=ring`` (requests at the host rule's limit) passes with it

Release 1.3 testbench additions
-------------------------------

The T rows hold the faults that the release 1.2 testbench let through and that the checks added
for release 1.3 now catch, each with the rule of the interface note that the check follows. The
draws and bad designs that show them failing are in the run record (Runs, Testbench growth of
release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - ``reset_n_in`` stuck at 1 in the test-mode bypass of the pclk reset synchronizer (1/102)
       or of the ring reset synchronizer (2/15). With ``test_mode`` high the port then resets
       nothing in its domain.
     - serious
     - The note states that test mode changes only the release (Resets, Test mode). The
       ``bypass`` steps pulse each reset alone in test mode, in a beat, with requests, a passing
       packet or a response on the ring, and check the outputs, status ``0x02``, the reset
       state and the block's lines and ring traffic afterwards.
     - ``test=resets_bypass``
   * - T2
     - The bypass of both reset synchronizers inverted, so that functional use releases each
       domain straight from its port and test mode through the synchronizer.
     - serious
     - The note gives the release cycle of either domain in both modes. The release probe
       starts rows on the first four ``pclk`` edges after ``prst_n`` rises, and ring packets
       start on the edges around the ring node's release.
     - ``test=resets_bypass``, and ``test=rreset`` in functional use
   * - T3
     - ``test_mode`` stuck at 1 in the pclk reset synchronizer (1/11, row M9), so the pclk
       domain leaves reset straight from the port, two cycles early, in functional use.
     - serious
     - An unsynchronized release can miss the recovery time of the pclk registers. The note now
       fixes the pclk release cycle, and the release probe sees the starts of line of sensors
       0 and 1 taken.
     - ``test=resets_bypass``
   * - T4
     - ``out_valid`` without its reset (3/13), so it stays high until the next ``pclk`` edge
       after ``prst_n`` falls.
     - serious
     - The note puts every output at its reset value from the fall of its port. The monitor
       judges the outputs behind each port from 1 ns after every fall until the rise, in every
       run, and the ``bypass`` steps let ``prst_n`` fall in a beat in both modes.
     - every run that resets, ``test=resets_bypass`` in both of its parts
   * - T5
     - ``~bist_busy`` stuck at 1 in ``take`` of sensor 0, 2 or 3, the fault of 1/108 in sensor
       1. Rows that start while BIST runs are stored, and the first line after BIST uses one.
     - serious
     - The steps that follow ``bist`` in the ``bist_channels`` run do for each of these sensors
       what ``bist`` does for sensor 1: rows across a BIST start, then that sensor alone
       staggered, so a stored BIST-time row would start a line that must not come.
     - ``test=bist_channels``, with sensor 1 in its first part

Release 1.3 planted faults
--------------------------

The P rows hold the faults planted by the sign-off configuration in the offset logic, where four
mutant draws placed no mutant, and in the reset bypass. The RTL is correct in each case, so the
fix column gives the rule that the RTL follows. Each fault fails the bench in the ``faults`` check
of every sign-off (run record Planted faults in the offset logic).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The sensor port register takes the 13-bit difference's low 12 bits
       with no clamp. A pixel below its sensor's offset wraps to near 4,095,
       so dark pixels come out white (``0xfff``, ``0xffe`` where 0 is due).
     - serious
     - None needed, the RTL clamps. The port register takes zero when the
       borrow (difference bit 12) is set. From release 2.0 the packer takes
       zero, and the fault patch follows the clamp there.
     - ``test=workload``, ``test=seams_offset`` (pixels at offset - 2 and
       offset - 1 on each sensor), fault ``clamp_removed`` in the faults check
   * - P2
     - Sensor 3's channel is wired to sensor 2's ``OFFSET`` field. Sensor 3's
       columns are corrected with the wrong black level whenever the two
       fields differ, and the ``OFFSET`` read-back still shows the written
       value.
     - serious
     - None needed, each channel takes its own field, sensor *s* in
       [12s+11:12s].
     - ``test=workload``, ``test=seams_offset`` (segments with one sensor's
       offset alone non-zero), fault ``offset_crossed``
   * - P3
     - The subtraction is built as ``p + ~offset`` with no carry in, which is
       ``p - offset - 1``. Every pixel above its offset is one too low, with
       ``OFFSET`` at zero as well, so the release 1.0 pixel path is broken in
       every line.
     - fatal
     - None needed, the RTL subtracts ``{0, offset}`` from ``{0, p}``.
     - ``test=normal`` first, and ten of the twelve runs of release 1.2,
       fault ``subtract_off_by_one``
   * - P4
     - An ``OFFSET`` write loads the fields of sensors 1 and 2 into each
       other's place. Both sensors are corrected with the other's level, and
       the read-back returns the two fields crossed.
     - serious
     - None needed, the write and the read-back use the same field order.
     - ``test=workload``, ``test=seams_offset`` (pixels, and the ``OFFSET``
       read-back), fault ``offset_write_swapped``
   * - P5
     - The reset synchronizer's test bypass is inverted. In functional use
       each reset port drives its domain directly, so the release is
       asynchronous to the clock, and the ring node leaves reset at the first
       ``rclk`` edge and answers a packet that must be ignored whole. In test
       mode the resets pass through the two flops and scan loses direct
       control of them.
     - serious
     - None needed, the synchronizer output is ``reset_n_in`` in test mode
       and ``stages[1]`` otherwise.
     - ``test=rreset`` (first byte on the edge that leaves reset) and
       ``test=resets_bypass`` (release cycle of each domain in both modes),
       fault ``reset_bypass_inverted``
   * - P6
     - The reset synchronizer has lost its test bypass. In test mode each
       domain still leaves reset two cycles after its port rises, so scan
       cannot release the registers from the port.
     - serious
     - None needed, the synchronizer output is ``reset_n_in`` in test mode.
     - ``test=resets_bypass`` (``FLAGS`` after the release in test mode),
       fault ``reset_bypass_dropped``

Release 2.0 path changes
------------------------

The G rows hold what the 150 MHz trial layout of release 1.3's RTL left open, and what release
2.0 does about it, so that one layout built at 150 MHz signs off both speed grades. The trial's
figures are in the run records Trial layout at 150 MHz and Plan for the 150 MHz speed grade. The
release layout's figures come from the release run on commit b03a849 (run records Release 2.0
runs and Closure of release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The sensor inputs keep the least margin of the input paths on the trial layout, +0.158 ns
       at 6.667 ns, and fail at 6.25 ns (-0.259 ns, 29 endpoints). Between each ``sensor_pixel``
       port and its register sit 18 cells of offset subtraction and clamp, 13 of them remapped by
       repair, so a fix of the skew or of the cell count can take the margin.
     - minor
     - Each channel registers its pixel at the port (``pixel_port``), and the subtraction and
       clamp sit behind that register, in the packer's cycle. No cycle is added. A pixel is now
       corrected with the value that ``OFFSET`` holds just after its sample edge, so a write
       applies from the pixel sampled at its own edge, one pixel earlier than row O2 gives. Rows
       in progress at a write were already undefined and the host waits 4,160 cycles before
       ``enable``, so the host sees no change (interface note, Dark-level offset).
     - locked testbench at 7.5 and 6.667 ns, 16 of 16 (sign-off bench check, commit ea1bf79),
       latency 2,064 cycles at both. Sensor input class on the release layout at 6.667 ns:
       +1.641 ns setup (trial +0.158 ns), +0.047 ns hold. The planted faults of rows P1 and P3
       follow the subtraction and clamp to their new lines (commit 9b5e0a8), and sign-off's
       faults check caught all seven planted faults at both grades in the release run. No mutant draw of seeds 1 to
       4 fell in the moved logic (record Mutant draws of release 2.0).
   * - G2
     - The phase table reads keep the least margin of the trial, +0.134 ns: placement drew the
       capture registers up to 240 um from their ``A_DOUT`` pins, and load repair put a buffer
       between pin and register.
     - minor
     - Every SRAM capture register is placed at its read pin after global placement, and the
       flow stops if a read pin drives any other cell or lies over 40 um from its register.
     - release layout: phase table read +0.646 ns, SRAM reads +0.585 ns, with no cell between;
       ``make check-flow-fails`` (moved register, buffered read)
   * - G3
     - ``pclk`` skew 0.620 ns at the slow corner on the trial, over the specification's 0.6 ns.
       The balance step's trial route read the band behind the line store channel up to
       0.29 ns earlier than sign-off.
     - serious
     - The trial route is timed with estimates foretold from the kit's extraction rules, and the
       step stops if the spread over every ``pclk`` sink is over 0.35 ns there. Shortening the
       latest branches by upsizing widened the spread in two trials and is not in the flow.
     - skew check at three corners on the release layout: 0.274 / 0.190 / 0.143 ns
   * - G4
     - The trial placed 35,179 cells against the goal of 35,000.
     - minor
     - Open. The release layout places 35,704 cells of 652,690 um2, over both goals, mostly from
       synthesis of the 2.0 RTL (575 cells more than release 1.3's); three recoveries in the
       layout fell short or broke timing.
     - sign-off ``goals``, open in ``signoff/pending`` at both grades
   * - G5
     - The power goal of 55.0 mW was set for 133 MHz; the trial drew 61.49 mW at 150 MHz with
       the energy per cycle of release 1.3.
     - minor
     - The 150 MHz goal is 61.9 mW, the same energy per cycle, and ``make check-grades`` allows
       that difference alone. At 133 MHz the release draws 55.005 mW, over its goal, 0.42 mW of
       clock power above release 1.3's.
     - sign-off ``goals``: 61.857 mW met at 150 MHz; 55.005 mW open at 133 MHz

Release 2.1 layout changes
--------------------------

The L rows hold what the release 2.0 layout and its closure left open, and what release 2.1 does
about it on the same RTL. Release 2.1's figures come from its release run on commit 65bef43 (run
record Release 2.1), and each cause, trial and figure before it from the run record Closure of
release 2.1, in the section that each row names. Row G4 stays open for the placed cells, 35,456
against 35,000, while the cell area of 645,449 um2 now meets its goal. The power at 133 MHz of
row G5 now meets its goal with 54.374 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - Synthesis maps the flat design in one draw, so a change in one unit draws every unit anew.
       Between the RTLs of releases 1.3 and 2.0, ``u_blend`` grew by 111 cells and ``u_mapper1``
       by 155, though the change lay in the sensor channels, and the 2.0 RTL gave 29,052 cells.
     - minor
     - Partly fixed. The release is synthesized flat with the best of four draws, 28,546 cells at
       6.667 ns. ``SYNTH_UNITS=apart`` builds the units apart and keeps every untouched unit
       equal between the RTLs, but its netlist placed with 5.2% more wire and detailed routing
       did not close in any of the five layouts built from it, so the locality is not in the release.
     - ``scripts/unit_cells.py`` on the netlists of both RTLs, built flat and apart (Synthesis).
       ``make check-unit-cells-fails`` in CI, six bad inputs. ``make ci-equiv`` passed on the
       placed netlist built apart. Sign-off counts 28,532 synthesized cells on the release.
   * - L2
     - The scan enable and reset trees were built to the rules of the timed trees, 845 and 285
       cells of the 1,866 in the 30 high-fanout trees of release 2.0. Scan enable is timed only
       in ``shift`` at 40 ns, and the reset only by recovery against one ``pclk`` period.
     - minor
     - Both trees are built of ``buf_1``, ``buf_2`` and ``buf_4`` leaves over a 400 um span, so the
       cells' slew limit of 2.5 ns is their only budget. A ``buf_1`` with 8 such pins and 0.18 pF
       of wire gives 1.13 ns at the slow corner.
     - Release 2.0's placement: 1,866 to 1,834 tree cells, 18,501 to 15,584 um2. Release layout:
       1,851 cells, 15,764 um2 (Cells). Sign-off's slew and ``shift`` checks pass, and reset
       recovery keeps +0.635 ns at 150 MHz.
   * - L3
     - The constraints set no limit on the clock-path transition, and ``make check-clock-slew``
       printed SKIP. On release 2.0's layout the region buffers at the ends of the 1.7 mm trunks
       read 0.27 to 0.34 ns at the slow corner.
     - minor
     - Every mode limits the clock-path transition to 0.24 / 0.15 / 0.13 ns at the slow / typical
       / fast corner (specification, Timing budget). Each trunk has a ``buf_16`` repeater halfway,
       and the balance step takes a tree buffer one size up where its net is over 0.85 of the
       limit on the trial route. The leaf aim stays at 0.11 ns, because at 0.15 and 0.12 ns the
       ECO stage failed on clock-path pins (``r2``, ``b4``).
     - ``make check-clock-slew`` on the release layout passes at every corner in every mode: worst
       tree pin 0.206 / 0.131 / 0.094 ns, register clock pin 0.159 / 0.102 / 0.066 ns.
       ``make own-checks-fail`` sees it fail on a 0.05 ns limit, clocks without a limit and a
       missing SPEF (Clock power and the clock-path transition).
   * - L4
     - The clock drew 8.287 mW at 133 MHz in release 2.0, 0.42 mW over release 1.3, all of it in
       the tree buffers' internal power. On the first layout of the new synthesis (``b1``) the
       builder made 177 of 777 leaves ``buf_8``, and the clock drew 8.507 mW.
     - minor
     - The balance step takes a ``pclk`` leaf one size down where its registers keep within
       0.15 ns of slew on the trial route and arrive at least 0.1 ns before the latest sink, and
       raises every SRAM clock pin that lies below the earliest register. Ungated leaves alone
       (``b10``) gave 8.297 mW.
     - Release layout: 482 of 711 leaves went down, and the spread fell from 0.262 to 0.229 ns.
       Sign-off: clock 7.628 mW and total 54.374 mW at 133 MHz, clock-pin slew 102.3 ps against
       150 ps. Skew check 0.249 / 0.187 / 0.138 ns (Clock power and the clock-path transition).
   * - L5
     - Sensor 3's word gate enable kept +0.080 ns at 6.667 ns, the thinnest path of release 2.0.
       Its three nets were estimated at 0.08 pF in placement and routed 1,557 to 1,731 um round
       the third line store row, and their drivers were sized on the estimates.
     - minor
     - The route stage sizes again, on the global routes and with no new cell, the cells of every
       path within 0.2 ns. On the release layout load repair on the global routes also split the
       middle net, which added one cell to this path.
     - On release 2.0's clock tree stage the flow's worst slack after routing rose from 0.00 to
       +0.48 ns for 4 cells and 7 um2. Release layout: the path keeps +1.234 ns and no class is
       under +0.05 ns (``make speed-study speed-paths``, Margins).
   * - L6
     - The line store channel's tightest global-route area read 130% of what fits in release
       2.0, with an overflow of 15,353, and no cell recovery had been made.
     - minor
     - None aimed at the channel. On the release layout the tightest area stays in the channel
       below the third line store row, and it is lighter than in release 2.0.
     - Release layout: 118% at (748.8, 633.6) um, overflow 10,420, 6,045 over-full gcell edges,
       no router marker after routing (Congestion). Detailed routing stays sensitive, and some
       settings that routed on one placement diverged on another.

Release 2.2 floorplan
---------------------

The F rows hold the faults found in the plan of the release 2.2 floorplan (specification,
Floorplan) by a review against the requirements before the first layout. The review worked the
plan's figures from the scripts and release 2.1's layout. The plan was fixed as each row says,
and the runs that answer them are in the run record Floorplan of release 2.2 and in the release
run (run record Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The first plan had streets of 100.48 um and counted the end gaps' tracks. Assigned to the
       nearest way, release 2.1's 586 nets across row 3 put 281 and 279 into the two streets,
       against 251 tracks each, before the ring and test pins moved there and before the TopMetal1
       via stacks that halve a gcell's vertical capacity.
     - serious
     - Streets of 146.08 um, with the end gaps cut to 30.24 um west and none east. The streets
       hold no cell rows beside the macros, so no rail or via stack takes their tracks. The
       window banks are held in the north band, which takes their bus off the rows.
     - Release layout: no over-full gcell edge in either street at the first or the last global
       route. Trial ``f1``, with the old layer adjustments, had 8 there, 11 tracks over
       (``scripts/route_regions.py``, run record Floorplan of release 2.2).
   * - F2
     - The channel budget compared capacity with capacity. At release 2.1 the busiest cuts of
       channel B carried a median of 424 and at most 463 tracks, 86% and 94% of the planned
       channel, and the capture buses run along the channel to the read mux whatever the streets
       do.
     - minor
     - The demand per cut is stated in the specification, and channel B, which also takes the
       streets' mouths, is 191.18 um against channel A's 153.38 um. In ``f3`` the tightest area
       lay at street 2's mouth in channel B, and in ``f5`` it moved into the north band.
     - Trials ``f3`` and ``f5``. Release layout: no over-full edge in either channel.
   * - F3
     - The units' regions were not built by any script. Release 2.1's placement had pulled 170
       window-bank registers into the channels, and the street budget relied on the banks staying
       in the north band.
     - minor
     - Global placement moves every bank register that it leaves below the north band up to the
       band's south edge, holds it there and places the other cells again. A placement region for
       the banks was tried, and the placer kept every cell outside the group out of the band, so
       the other units stay unfenced, and their places are read back.
     - Release layout: 903 of 904 bank registers in the north band after placement, and each
       unit's place in the run record Floorplan of release 2.2.
   * - F4
     - The first plan put each lane under its phase table and the banks above the streets, which
       would add about 1 mm to the tap select's path, a class that kept +0.490 ns at release 2.1.
       It also contradicted the timing budget, which keeps the two mappers together.
     - minor
     - The plan now places the banks beside the tap select and both lanes around street 2, and
       keeps the mappers together west of the lanes. Placement put them so.
     - Sign-off at 150 MHz on the release layout, worst path in the tap select (run record
       Release 2.2).
   * - F5
     - The ring clock's port moved to the foot of street 2, so its trunks rise in that street,
       against the plan's text that the trunks rise in the west end gap.
     - minor
     - The specification's clock section now says that a trunk rises in the way nearest its port,
       and ``rclk``'s in street 2.
     - Routing stage of the release layout: ``rclk``'s trunk drivers and repeaters in street 2,
       no placement error, and sign-off's clock checks.
   * - F6
     - The SRAM read line of the timing budget was worked at 7.5 ns. At 6.667 ns only 0.856 ns
       is left for setup, wire and skew, so the read holds only while the skew between a macro and
       its capture registers is small, which no check bounds.
     - minor
     - The timing budget gives the figures at 6.667 ns and the ports' budgets at that period. No
       bound on the local skew was added; sign-off times the path.
     - Sign-off's setup at 150 MHz on the release layout (SRAM read class). Open: no project
       check bounds that skew.
   * - F7
     - Small errors: the phase tables' top edge, the supply taps given for the planning outline,
       a reference to a section that did not exist, and a comment on the extra TopMetal1 pair
       that no longer held.
     - minor
     - Corrected in the specification, the settings and the power grid script.
     - The floorplan's plan file and ``make check-floorplan`` on the release layout.

Release 2.3 spare cells
-----------------------

The S rows hold the faults found in the spare-cell plan (specification, Spare cells) by a review
against the requirements and the release 2.2 layout before the plan was built. The review worked
the plan's places from release 2.2's global placement with the flow's rule and measured them on
its final layout, and ran the equivalence tool on small netlists with one spare flop. Trial
``t1`` was the first layout of the plan as reviewed and trial ``t2`` the corrected one, which the
head's flow builds again to the same ``final.def`` (run record Release 2.3).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The layout step of the project's equivalence check pairs registers by name. A spare flop
       has no partner in synthesis, and the proof ends with no answer (unmatched registers), so
       CI's equivalence step and the final netlist's check fail as soon as the spares are in.
     - serious
     - The layout step compares a copy of the netlist without the unused spare flops, those whose
       data input is still on its tie, with each chain joined across them. They hold a constant
       outside shift and feed only the next scan input. Sign-off's ``equiv``, ``rtl`` and
       ``structure`` checks read the whole netlist.
     - Trial ``t1``: layout step without an answer (exit 2). Trial ``t2``: equal. The fail cases of
       ``check-equiv-fails``, and sign-off on the release layout.
   * - S2
     - With 26 groups the reach bound of 400 um fails: 405 um from a channel A capture register,
       410 um from a cell at the east end of channel A and 419 um from a ring-node register, on
       release 2.2 with the places that the flow would pick. Trial ``t1`` measured 406.8, 411.3
       and 416.5 um.
     - serious
     - 30 groups: ring node 4, channel A 5, channel B 6. Each group stands at the middle of its
       part on a free row, not at the cell nearest that middle, which had put two channel groups
       on the capture rows at the channel's edge.
     - ``make check-spares`` on trial ``t2``: 304.3, 337.9 and 354.5 um, and on the release
       layout at both grades.
   * - S3
     - The plan cites a metal-only method that did not exist, and the ECO method note said that
       spare cells and metal-only changes were not part of it.
     - serious
     - A metal-only ECO stage (``make metal-*``) and its section in the ECO method note: the patch
       names spare pins and their nets, the stage checks that no cell is added, moved or removed,
       and routes only the touched nets.
     - The metal-only trial and its sign-off with ``base_layers`` frozen (run record Metal-only
       trial).
   * - S4
     - The nearest flop of a spare's clock mostly has its reset tied high (3,795 of 5,647), so 17
       of 26 spare flops would have had no reset, and the reset synchronizers take the raw port.
     - moderate
     - A spare flop takes reset and scan enable from the nearest flop on the reset tree, never one
       with a tied reset or a synchronizer. The plan says so.
     - Release layout's netlist: all 30 spare flops have ``RESET_B`` on a reset tree buffer's net.
   * - S5
     - Two north groups lay in windows 93% and 95% full, one beside the router's tightest area,
       and two channel groups on the capture rows, whose registers must stay within 40 um of
       their read pins.
     - moderate
     - Groups at the middle of their part, off the pin-edge rows in the channels. The north
       groups stay among the logic they serve.
     - Trial ``t2`` and the release layout: no over-full gcell edge, tightest area 115%, no router
       marker, every read pin within 40 um of its register, SRAM read class at sign-off.
   * - S6
     - Release 2.2 left 49 functional cells under the goal, and the spare flops' loads on the
       clock, reset and scan-enable trees add functional buffers that the plan did not budget.
     - moderate
     - The plan states that these buffers are functional, and the cell breakdown checks the
       functional count at both grades.
     - Trial ``t1``: 34,977 functional cells. Trial ``t2`` and the release layout: 34,865.
   * - S7
     - The spare flops run on ungated clocks. At 6.72 uW each at 150 MHz they take about 0.2 mW,
       11% of the 1.85 mW under the power goal.
     - minor
     - Stated in the plan.
     - Sign-off's power on the release layout at both grades.
   * - S8
     - Reach is measured straight across the macro rows. 53 cells of release 2.2 have their
       nearest group across a row, up to about 1,450 um away by a route through a street,
       though every cell has some group within 400 um by route.
     - minor
     - Not changed. The plan says that the check takes the straight distance.
     - Open: no check measures the reach by route.
   * - S9
     - The reserve's 26 flops cover half of a change of release 1.1's size, ``o21ai`` (10.8% of
       synthesis) is not in the group, and the plan's shares by region come from the final layout,
       not global placement.
     - minor
     - The plan states which size of fix the reserve serves and that a larger one takes the
       functional ECO method. The AOI of the group is the read muxes' own cell, and an OAI
       is left out to keep the group's area.
     - Specification, Spare cells.

Release 2.4 row alignment review
--------------------------------

Release 2.4 replaces the row alignment's period numbers with the rows of the newest window and
the window before, which each sensor channel keeps (specification, Line store and row alignment).
The first version was reviewed against the interface note by a reviewer with no part in it, who
ran input sequences through the four sensor channels and the row alignment in a separate bench,
beside the same bench on release 2.3's RTL. The A rows hold the faults shown. The claim check in
the decision cycle and one cycle either side, ``STAGGER`` values 0x0, 0x7 and 0xF, a start of line
that takes a buffer in the cycle after a close, BIST start mid-window and the flags behaved as the
interface note says. Every sequence of the review was run again on the final RTL, with the
outcomes in the table and otherwise those of the first version.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - The first version fixed each line's rows by the stagger bits in the cycle after its
       window closed. ``STAGGER`` written while the engine is idle and a line waits gave the
       next line the wrong rows (``STAGGER`` 0 to 5 at cycle 4,460, enable at 4,560: the line
       at 6,308 took rows 2 2 2 2, not 1 2 1 2) or lost it (5 to 0 at cycle 150, enable at 250:
       no line at 2,148).
     - serious
     - The line of the newest window takes its rows from the sensor channels by the stagger
       bits of the current cycle until the next window opens. Only a line whose rows still run
       then is held with the rows chosen at that opening, which the interface note states.
     - The review bench on the final RTL: 1 2 1 2 at 6,308 and a line at 2,148, as with
       release 2.3's RTL. Open: no case of the project's bench writes ``STAGGER`` while a
       line waits, because the bench configures a segment with the sensors quiet.
   * - A2
     - A line whose rows all end inside their own window (a one-pixel row cut by a dropped
       start of line) starts in the cycle after the window's last cycle, not the cycle after
       its last row ends.
     - minor
     - Not changed. A window's rows are final only when it closes, since a later start of line
       in the window replaces the row. The interface note, section Row periods and alignment,
       states the earliest start.
     - A bench of the block's ports on the final RTL: window in cycles 3,078 to 3,094, line
       start in 3,095 and its first beat 18 cycles later.
   * - A3
     - Found while the read window of a line was measured at the ports, on the RTL after A1's
       fix. A start of line in the decision cycle that opens a window of its own held the line
       being decided, which was decided again in the next cycle and set ``FLAGS.line_overrun``
       with no line dropped.
     - moderate
     - A line decided in the cycle in which the next window opens is not held.
     - ``test=rows``, last segment, which fails on the RTL before the fix.
   * - A4
     - Release 2.4 held one waiting line. After a ``STAGGER`` write the line of the next window
       took the waiting line's running row as its previous-window row, and a further window's
       opening replaced the waiting line, which was neither made nor flagged.
     - serious
     - Two held lines, decided oldest first, and a line complete in the cycle of an older one
       dropped with ``FLAGS.line_overrun`` (release 2.5). The review of the mend, a bench of the
       sensor channels, the row alignment and the sequencer against its own reference, found
       no mismatch in 19 directed cases and 12,000 random sequences, and corrected the wording
       of the two-slot argument.
     - ``test=skew``, the two segments that run on, which fail on release 2.4's RTL. The
       same-cycle case is shown only by the review bench.
