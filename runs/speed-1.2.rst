Speed study of release 1.2
==========================

Release 1.2 runs ``pclk`` at 7.5 ns (133 MHz) and signs off with +0.180 ns of setup slack at the
slow corner and +0.017 ns of hold slack at the fast corner. We timed its routed layout
(``final.def`` with SHA-256 ``2fd47453…e24a``) at 6.667 ns (150 MHz) and 6.25 ns (160 MHz) to see
which paths a faster grade breaks and what mending them would cost in latency. Nothing in the
design, the constraints or the sign-off configuration changed for it.

Method
------

``make speed-study`` runs ``scripts/speed_study.tcl`` in OpenROAD, one session for each of
``func`` and ``mbist`` at the slow and the fast corner, and then ``scripts/speed_study.py`` on
what the sessions wrote. Each session reads the kit's LEF and the final DEF, the platform's cell
Liberty and the kit's SRAM Liberty (the same files as sign-off's copies, byte for byte), sign-off's
SPEF of the corner, the mode's SDC as committed, and the SPEF again. It then times three periods
in turn by defining ``pclk`` again on its own port after the SDC. Uncertainty (0.225 ns setup,
0.05 ns hold), the 5% derates, the port delays against the mean clock arrival and ``rclk`` stay as
the SDC sets them. At every period the script reads the external delay and the uncertainty back
from the path of each of the 56 sensor inputs and 27 pixel outputs, and the summary stops unless
each is 3.0 or 3.75 ns with 0.225 ns. Every one was.

The sessions write the worst path of every endpoint in each path group, and again from the sensor
inputs and from the macro clocks alone, so that a port or SRAM path cannot hide behind a worse path
into the same register. The summary classes each path and counts, per class, the endpoints with a
path of that class and those that fail. It also holds the 7.5 ns control to the figures of the
sign-off run within 5 ps, after checking that this run judged the same DEF.

The release layout was read in a clean clone of the project at the release 1.2 build inputs
(commit 0595ac8, ``$R12`` below), whose ``build/`` holds the release run, read-only::

   make speed-study THREADS=2 BUILD=$R12/build/flow SIGNOFF_RUN=$R12/build/signoff/stw SPEED=build/speed13

It took 6 min, about 1.5 min a session.

Path classes
------------

A path is classed by where it starts and ends, and otherwise by the unit of its endpoint, which
the instance names of the flat netlist give. The script counts the registers, clock gates and
macros of ``final.v`` by these names and stops if any is left over. None was.

=========================  =====  ==============================================================
unit                       count  names
=========================  =====  ==============================================================
SRAM macros                14     ``u_store*.u_macro*.u_macro``, ``u_phase*.u_macro.u_macro``
SRAM capture registers     717    ``u_store*.gen_capture[*]``, ``u_phase*.read_data``
line store read mux        192    ``u_store*.read_data``
mapper                     477    ``u_mapper0``, ``u_mapper1``
window bank                907    ``gen_window[*]``
tap select and FIR         805    ``gen_lane[*].u_tap_select``, ``gen_lane[*].u_fir``
blend                      157    ``u_blend``
memory BIST                66     ``u_mbist``
memory side logic          954    ``u_sensor*``, ``u_row_align``, the rest of ``u_store*`` and
                                  ``u_phase*``, ``table_select_delay``
control and ring side      1,442  ``u_sequencer``, ``u_regs``, ``u_ring``, the synchronizers,
                                  ``pclk_reset_level``
unclassified               0
=========================  =====  ==============================================================

The path classes follow from them. A path from a macro is an SRAM read, into a macro pin an SRAM
input, from a ``sensor_*`` port a sensor input, and into an ``out_*`` port a pixel output. Paths
between ``pclk`` and ``rclk`` and from the reset ports, which the SDC bounds with
``set_max_delay 7.5``, form the crossings class. Scan flops' ``SCD`` pins and reset pins, which
every mode times, have classes of their own. An endpoint with paths of two classes counts in both.

Control against sign-off
------------------------

At 7.5 ns the sessions give sign-off's figures to the last digit that sign-off's report carries
(1 fs) in both modes:

=====  =====  ===========  =========  ==========
mode   check  corner       this run   sign-off
=====  =====  ===========  =========  ==========
func   setup  slow         +0.179581  +0.179581
func   hold   slow         +0.141146  +0.141146
func   hold   fast         +0.016753  +0.016753
mbist  all    both         as func    as func
=====  =====  ===========  =========  ==========

Results
-------

``mbist`` gives the same figures as ``func`` in every class. The only difference is one scan data
input fewer (5,638), on the BIST select register that ``mbist`` holds by case analysis. Setup at
the slow corner, worst slack in ns with the failing endpoints in brackets:

=========================  ======  ======  ==============  ==============
class                      timed   7.5 ns  6.667 ns        6.25 ns
=========================  ======  ======  ==============  ==============
SRAM read                  704     +0.232  -0.601 (4)      -1.018 (25)
SRAM inputs                1,708   +1.235  +0.402          -0.015 (1)
line store read mux        192     +0.180  -0.653 (14)     -1.070 (33)
mapper                     477     +0.564  -0.269 (14)     -0.686 (54)
window bank                907     +1.101  +0.268          -0.149 (5)
tap select and FIR         805     +0.671  -0.162 (14)     -0.579 (99)
blend                      157     +0.979  +0.146          -0.271 (4)
sensor input               56      +0.645  -0.188 (30)     -0.605 (48)
pixel output               27      +2.222  +1.389          +0.972
memory side logic          911     +0.214  -0.619 (3)      -1.036 (10)
memory BIST                66      +0.637  -0.196 (1)      -0.613 (1)
control and ring side      587     +0.760  -0.073 (1)      -0.490 (13)
reset recovery             1,848   +2.518  +1.685          +1.268
scan data inputs           5,639   +3.864  +3.031          +2.614
crossings and reset ports  1,096   +1.243  +1.243          +1.243
worst of all                       +0.180  -0.653          -1.070
total negative slack               0       -13.446         -90.908
=========================  ======  ======  ==============  ==============

Hold at the fast corner is the same at every period, +0.017 ns at worst (SRAM inputs), and no
class fails. Hold at the slow corner stays at +0.141 ns. The crossings have no hold check, which
the SDC drops. By class at the fast corner:

=========================  =========  =========================  =========
class                      hold (ns)  class                      hold (ns)
=========================  =========  =========================  =========
SRAM read                  +1.682     sensor input               +0.036
SRAM inputs                +0.017     pixel output               +0.168
line store read mux        +0.267     memory side logic          +0.124
mapper                     +0.152     memory BIST                +0.165
window bank                +0.135     control and ring side      +0.121
tap select and FIR         +0.161     reset recovery             +0.488
blend                      +0.164     scan data inputs           +0.086
=========================  =========  =========================  =========

The crossings keep the SDC's bound of 7.5 ns, which its comments set at one ``pclk`` period, so
their slack does not move. Against a bound of one period they would have +0.410 ns at 6.667 ns
and -0.007 ns at 6.25 ns (the worst, ``u_ring.request_address[0]`` into ``u_regs.word_data[21]``,
arrives 5.808 ns after its launch).

SRAM clock to output
--------------------

The script reads each macro's ``A_CLK`` to ``A_DOUT`` arc from its slow-corner Liberty at the clock
slew and output load of this layout, without derate, and keeps the worst pin of each macro type.
What is left of the period after the derated arc and the setup uncertainty must hold the capture
flop's setup, the wire and the skew:

===============================  ==========  ========  =========  ======  ======  ======
macro                            Liberty     derated   slew/load  7.5     6.667   6.25
===============================  ==========  ========  =========  ======  ======  ======
RM_IHPSG13_1P_256x48_c2_bm_bist  5.383 ns    5.653 ns  51 ps      +1.622  +0.789  +0.372
                                                       46.3 fF
RM_IHPSG13_1P_64x64_c2_bm_bist   5.282 ns    5.546 ns  49 ps      +1.729  +0.896  +0.479
                                                       48.4 fF
===============================  ==========  ========  =========  ======  ======  ======

The worst reads into their capture registers have +0.232, -0.601 and -1.018 ns for the line store
macros and +0.734, -0.099 and -0.516 ns for the phase tables. The Liberty arc is 63 ps above the
5.32 ns that the specification's budget took. The worst line store read at 6.25 ns, from the
report that the ``func`` session at the slow corner wrote (``paths_func_slow_1p08V_125C.rpt``)::

         Cap      Slew     Delay      Time   Description
                          1.9773    1.9773   clock network delay (propagated)
                0.0522    0.0000    1.9773 ^ u_memory_side.u_store3.u_macro0.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.0037    0.0649    5.5545    7.5318 ^ u_memory_side.u_store3.u_macro0.u_macro/A_DOUT[40] (RM_IHPSG13_1P_256x48_c2_bm_bist)
      0.2501    0.7962    0.6349    8.1667 ^ rebuffer32495/X (sg13g2_buf_2)
                0.8142    0.1002    8.2669 ^ u_memory_side.u_store3.gen_capture[0].captured[40]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          6.2500    6.2500   clock pclk (rise edge)
                          1.7419    7.9919   clock network delay (propagated)
                         -0.2250    7.7669   clock uncertainty
                          0.0156    7.7826   clock reconvergence pessimism
                         -0.5340    7.2486   library setup time
                                   -1.0183   slack (VIOLATED)

The capture register is clocked 0.235 ns before its macro and reads ``A_DOUT[40]`` through a buffer
that drives 250 fF, whose slow edge also raises the setup time to 0.534 ns.

Fixes and their latency
-----------------------

The worst paths of the failing classes were read in one more OpenROAD session with the same reads
(``func``, slow corner), with ``report_checks`` into each class. Each fix below keeps the pipeline
as it is, so none costs a cycle of latency. None was tried.

- **SRAM read.** At 150 MHz the capture registers must sit at the pins with no buffer between, and
  their clocks must arrive no earlier than the macro's. At 160 MHz the derated arc leaves 0.372 ns,
  about one setup time, so the capture clocks must also arrive 0.3 to 0.5 ns after the macro's.
  That useful skew is taken from the read mux data path, which has +1.580 ns at 6.25 ns, and from
  the capture hold, which has +1.682 ns.
- **Line store read mux.** The failing leg is the select (``buffer_delay`` into ``read_data``,
  6.5 ns of decode and fan-out across three macros), not the data, so the select should be decoded
  one cycle earlier out of its own delay pipe into one-hot registers beside each macro's capture
  registers.
- **Mapper.** The step select from the sequencer into ``x`` misses, and so does the ``d2`` loop by
  itself (-0.662 ns at 6.25 ns), a 48-bit two-input add that synthesis built for 7.5 ns.
  Synthesis at the new period with faster adders comes first. If that falls short, the step
  increment can be kept as a register of its own, so that ``x`` takes a two-input add.
- **Tap select and FIR.** The worst path runs from the phase table's capture register across the
  die into the first multiplier stage. A register on the coefficients beside the FIR, with the
  phase address taken one stage earlier from the delay pipe that aligns it with the taps, keeps
  the timing of the coefficients. The tap select (-0.460 ns at 6.25 ns) can take its offset
  decoded one-hot from the pipe in which the offset already waits.
- **Sensor input.** At 6.25 ns only 3.025 ns remain inside the port budget, with the dark-level
  subtraction in it. The subtraction and clamp can move behind the port register into the packer
  stage, whose paths have +3.883 ns at 6.25 ns. Useful skew on the port registers is no way out,
  because their hold is +0.036 ns.
- **Memory side logic and control.** Both fail at clock gate enables: the word gate of each sensor
  input, and the map register gates that ``line_start`` enables. These gates sit near the root of
  the tree (clock at 1.08 and 1.19 ns, against 2.00 and 2.28 ns at the launching registers), so
  their check loses about a nanosecond. Gates at the leaves, or enables taken a cycle earlier from
  registered state, give it back.
- **Memory BIST.** ``bist_write`` reaches ``compare_valid`` through five slew buffers. Placement
  and repair at the new period come first. A registered compare would lengthen a BIST run by one
  cycle and leave the line latency alone.
- **SRAM inputs, window bank and blend** miss only at 6.25 ns, by 0.015, 0.149 and 0.271 ns. The
  SRAM input is ``A_MEN`` from one window ``read_enable`` register whose output takes 1.445 ns on
  its buffered net, which one register per macro would mend. The other two need repair or
  synthesis at the new period.

Where such a fix falls short, a register stage mends the path at a cost of one cycle. From the
specification's pipeline, a second cycle in the line store read costs one cycle, because the window
refill and the prefill move one cycle earlier with the tap offset pipe one longer. A second cycle in
the phase table read costs none, since its address delay absorbs it. A stage in the mapper output,
the tap select, the FIR or the sensor input costs one each. All five together would take the latency
from 2,064 to 2,069 cycles against the limit of 2,072. The longer reading time of a two-cycle store
read also takes one cycle off the lag step that a line absorbs (22 cycles at the widest seams
against the 16 that sensor skew needs) and off the 60 and 44 cycles of the three-macro rotation.
These costs are counted from the specification and were not simulated.

What limits a faster grade
--------------------------

The SRAM read sets the floor. The line store macro's derated clock to output of 5.653 ns, with
0.225 ns of uncertainty and a capture setup of about 0.36 ns with a sharp data edge, comes to 6.24 ns
before any wire or skew, so 160 MHz is the last grade at which a one-cycle read closes, and then
only with useful skew taken from the read mux stage. Above it every macro read needs two cycles or a
faster macro. Next come the port budgets, which are absolute and leave the sensor inputs 3.025 ns
inside at 6.25 ns, and the mapper loop, which cannot be pipelined. The other classes fail by amounts
that the synthesis and repair for 7.5 ns explain, and which synthesis, placement and repair at the
new period should recover.

Bad inputs
----------

With a SPEF folder that does not exist the target stops before any session::

   $ make speed-study THREADS=2 BUILD=$R12/build/flow SIGNOFF_RUN=$R12/build/signoff/stw SPEED=build/speed13/bad SPEED_SPEF_DIR=build/speed13/no_spef
   FAIL speed-study: build/speed13/no_spef/slow_1p08V_125C.spef is missing
   make: *** [Makefile:851: speed-study] Error 1

With the typical SPEF linked in place of the slow one in another folder (``SPEED_MODES=func
SPEED_SPEF_DIR=build/speed13/swapped``), the sessions ran and the control stopped the summary::

   FAIL speed_study: func setup at slow_1p08V_125C is +146.5 ps from sign-off, over 5.0 ps

The summary also stopped on a copy of this run's files with one endpoint row cut short (tabs
shown as spaces), and on one with the last line of a session file removed::

   FAIL speed_study: build/speed13/garbled/endpoints_func_slow_1p08V_125C.tsv:2000: cannot read '7.5 max 2.582745 u_ring.request_address[0]$_DFF_P_/Q u_regs.g_seam[0].u_gate.u_cell/GATE rclk'
   FAIL speed_study: build/speed13/garbled/session_mbist_fast_1p32V_m40C.tsv does not end, the session stopped

Not run
-------

- No synthesis, layout or sign-off at the faster periods, and none of the fixes above was tried.
- ``shift`` was not timed. Its ``pclk`` stays at 40 ns (25 MHz), so its figures do not change.
- The typical corner was not timed, and hold at the slow corner was read only as its worst slack.
- The crossing and reset bounds stayed at the SDC's 7.5 ns. Their slack against one faster period
  is worked out above, not timed.
- Pulse width was not checked. The SRAM Liberty asks for 0.4 ns on ``A_CLK`` and gives no minimum
  period.
- The testbench was not run at a faster period, so latency and throughput there are not measured.
- Power and IR drop were not estimated. Scaled with frequency, the 54.54 mW of the virus window
  would come to about 61 and 65 mW, over the goal of 55.0 mW.
