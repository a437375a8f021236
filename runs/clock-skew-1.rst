Clock skew, attempt 1: gate copies and balance at global route
===============================================================

The first whole sign-off read 0.771 ns of ``pclk`` skew at the slow corner (0.500 typical, 0.346
fast) over 5,427 sinks, against the 0.6 ns limit. We reran the flow from ``place.odb`` with a
changed clock-tree stage, ``make -o place gds THREADS=6``, and measured with ``make
check-clock-skew`` on ``final.def``. Parasitics came from the ECO stage's extraction (kit rules,
capacitance x1.12 slow, x1 typical, x0.88 fast) for both layouts, and for the new one also from
``signoff run signoff/stw.toml --only slack,electrical,clocks``. Our extraction reads less skew
than sign-off's (0.684 against 0.771 ns on the old layout).

Cause
-----

``scripts/clock_spread.tcl`` splits the arrivals by band (the trunk a sink hangs on) and by sink
kind. On the old ``final.def`` at the slow corner:

======  =========  =====  ========  ======  ======
band    kind       sinks  earliest  latest  spread
======  =========  =====  ========  ======  ======
1       gated        764  1.887     2.101   0.214
1       register     241  1.848     1.977   0.129
1       SRAM           6  1.694     1.836   0.142
3       gated        972  1.913     2.253   0.339
3       register     258  1.935     2.102   0.168
3       SRAM           6  1.709     1.933   0.224
4       gated       2688  1.746     1.897   0.151
4       register     490  1.729     1.872   0.143
4       SRAM           2  1.568     1.648   0.080
======  =========  =====  ========  ======  ======

The earliest sink is a phase-table SRAM in the north band (9 levels) and the latest a window
register of channel B behind its slot gate (10 levels). Arrival (ns), cell, instance and place
(um) of some stages::

   0.612 sg13g2_buf_16  pclk_region_buffer_4           1515.8   763.6
   1.568 sg13g2_buf_4   clkbuf_leaf_24_pclk_region_4    404.2  1323.0  u_phase0 A_CLK

   0.835 sg13g2_buf_16  pclk_region_buffer_3           1421.8   559.4
   1.394 sg13g2_slgcp_1 gen_window[1].u_slot_gate      1431.4   835.4
   1.621 sg13g2_buf_16  clkbuf_0__00766_               1427.5   831.6
   1.908 sg13g2_buf_8   clkbuf_3_2__f__00766_          1377.6   763.6
   2.253 sg13g2_buf_2   clkbuf_leaf_9__00766_          1362.7   593.5  pixels[159]

Three effects add up:

- The tree builder balances on placement estimates, where it reaches 0.30 ns. Routed, the long
  north-band wires run on Metal4 and Metal5 and get faster, while channel branches detour round
  the rows. At global route the north band ends about 0.25 ns ahead of the channels.
- Clock gates are sorted into a band by their own place. The window gates have registers in two
  bands, and the builder moves a gate towards its registers, so the branch above or below the
  gate crosses a macro row. One such branch took 0.9 ns at global route in a trial.
- The SRAM clock pins sit on short branches and arrive 0.1 to 0.3 ns before the registers of
  their band.

Fix
---

- ``clock_regions.tcl`` moves every clock gate to the middle of its registers before the sinks are
  sorted, and copies a gate, with the same inputs, into each further region that holds its
  registers. That made 6 copies: four of the window slot gates, the BIST gate and the word gate
  of ``u_sensor3``.
- The new ``clock_balance.tcl`` runs in ``cts.tcl`` right after the tree. It times the tree on a
  trial global route and adds a ``sg13g2_buf_16`` ahead of the loads of each band buffer whose
  register mean is more than 0.08 ns below the latest band. Once the bands agree, it puts a
  ``sg13g2_buf_2`` in front of each SRAM clock pin that is more than 0.08 ns before the earliest
  register. Here that made 2 band buffers (north band, channel A) and 9 SRAM pin buffers.

No skew is planned. The SRAM pins are raised only to the early edge of the registers. A first
run to GDS raised them to the band mean, which made them the latest sinks. It read 0.320 ns of
skew at the slow corner (ECO extraction), but the ECO view then failed setup on
``u_store3.read_data`` (SRAM DOUT to capture) by 0.01 ns.

Each idea was judged on the spread over all 5,427 sinks at the slow corner, timed in the
clock-tree session right after the tree and again on a global route of the same database:

============================================================  ==========  ============
trial                                                         after tree  global route
============================================================  ==========  ============
tree as before                                                0.301       0.628
``-max_skew 0.15``                                            0.144       0.579
the router's own tree repair, after the tree                   0.298       0.682
the router's own tree repair, on the global routes (undone)    0.301       0.628
gate copies by the tree builder (none were made)               0.301       0.628
band and SRAM buffers alone                                   0.377       0.394
gate copies, gates left in place                              0.301       0.534
gate copies, gates at the middle of their registers           0.291       0.449
gate copies and buffers, SRAM pins to the band mean           0.226       0.244
gate copies and buffers, SRAM pins to the earliest register   0.305       0.285
============================================================  ==========  ============

The last row was kept. The "after tree" figures of the buffer trials are taken after the
balance, which already uses a global route.

Results
-------

``pclk`` skew over 5,427 sinks (``make check-clock-skew``), in ns:

=========================================  ======  ======  ======
layout and parasitics                      slow    typ     fast
=========================================  ======  ======  ======
before, ``final.def``, sign-off SPEF       0.771   0.500   0.346
after, ``final.def``, sign-off SPEF        0.321   0.200   0.127
before, ``final.def``, ECO extraction      0.684   0.415   0.278
after, ``final.def``, ECO extraction       0.328   0.204   0.119
before, ``cts.def``, estimate              0.644   0.592   0.552
after, ``cts.def``, estimate               0.453   0.408   0.376
=========================================  ======  ======  ======

The first row is from the first whole sign-off run of the old layout. With sign-off's SPEF the
slow corner now runs from 1.778 ns (``u_phase0`` A_CLK) to 2.099 ns
(``u_sensor0.buffer_count[20]``). The estimate on ``cts.def`` is read without the trunks'
routing layers, so it prices them on the default clock wire and overstates the spread.

Flow figures at the slow corner (the ECO row is read with sign-off's corner scaling):

==============================================  ==============  ==============
figure                                          before          after
==============================================  ==============  ==============
clock tree, setup / hold (ns)                   +0.78 / +0.10   +0.76 / +0.10
global route, repaired, setup / hold            -2.17 / +0.13   +0.51 / +0.15
routed, setup / hold                            +0.46 / +0.10   +0.68 / +0.06
ECO, setup / hold                               +0.05 / +0.03   +0.43 / +0.02
SRAM hold delay cells                           443             486
hold buffers at global route                    406             150
hold-buffer share (``make check-hold-share``)   1.73% (1,027)   1.49% (790)
router markers, antenna nets                    0, 0            0, 0
placed cells, without fill and SRAMs            37,509          37,173
design area after the ECO (um2)                 1,612,183       1,608,204
==============================================  ==============  ==============

Sign-off on the new ``final.def`` (``build/clock-skew-1/signoff``)::

   FAIL  electrical   22 of 28 items passed, 144 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _24781_/A2 2.626 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4662/Y 322.8 fF (at most 300)
   PASS  slack        60 of 60 items passed, 144 s
   PASS  clocks       24 of 24 items passed, 297 s
   figures: period_ns=7.5 setup_slack_ns=0.54881 hold_slack_ns=0.032752

The same slew and load misses repeat in ``mbist`` and ``shift``. Setup and hold pass in every mode
and corner, at +0.549 and +0.033 ns against +0.10 and +0.022 ns on the old layout.

Open points
-----------

- The change is kept as ``clock-skew-1.patch`` beside this record (``git apply`` from the
  repository root) and is not in the committed flow, because its layout fails the ECO stage's
  load check and has not had a whole sign-off. The committed flow still builds the layout of
  ``signoff-eco.rst``, whose skew misses.

- The ECO stage failed its own load check on this layout: ``rebuffer4662/Y`` (sg13g2_inv_1, a
  data net) reads 340 fF against 300 fF after the ECO rerouted its loads, although it was not
  over the limit before the ECO. We ran finish and GDS from the ECO database anyway
  (``make -o place -o eco gds``) to measure the skew, so ``final.gds`` holds that load miss.
- Sign-off also finds four pins over the slew limit on one data net, driven by
  ``load_slew10741`` (2.626 ns against 2.507), which the ECO view did not show.
- Only sign-off's slack, electrical and clock checks ran. IR drop, DRC, LVS, antennas and the
  other checks of a whole sign-off are unchecked on the new layout.
- The gate copies change the netlist. Equivalence of ``final.v`` against the RTL
  (``tools/equiv.sh``) was stopped after 15 minutes without a result. The scan shift and the
  reset check were not rerun on ``final.v``.
