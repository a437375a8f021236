Repair on the extracted routes
==============================

Two runs of ``make gds`` at ``TAPS`` = 6, with the 10% margin at global route of
``route-fast-hold`` and one more repair after detailed routing (``repair_routed_timing`` in
``route.tcl``), which repairs on the extracted wires, routes the changes and keeps a round only if
it gains.

Cause and fix
-------------

With the repair at its default margins it found four load misses on the extracted routes and
buffered one net, and sign-off still found three::

   FAIL  electrical   25 of 28 items passed, 165 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst max_cap10700/X 321.7 fF (at most 300), rebuffer5439/X 317.4 fF (at most 300)
   PASS  slack        60 of 60 items passed, 165 s
   PASS  clocks       24 of 24 items passed, 325 s
   figures: period_ns=7.5 setup_slack_ns=0.58466 hold_slack_ns=0.025914

The misses are at the slow corner only. Sign-off extracts that corner with maximum RC, about 11%
above the nominal rules that the flow extracts with, so a net just under the limit in the flow is
over it in sign-off. The second run gives the repair a 15% slew and load margin
(``routed_repair_margin``). It then found seven nets within the margin and buffered two, and its
round reached setup slack 0.692 ns and hold slack 0.110 ns with two pins left inside the margin.

Results
-------

==============================  ================  ================
                                default margins   15% margin
==============================  ================  ================
placed cells                    37,612            37,613
routed setup WNS (ns)           +0.69             +0.69
routed hold (ns)                +0.11             +0.11
router violations, antennas     0, 0              0, 0
sign-off setup slack (ns)       0.585             see the sign-off
sign-off hold slack (ns)        0.026             run below
load misses, slow corner        3
==============================  ================  ================

Global route before repair read -5.17 ns (TNS -169.4 ns) and after repair +0.29 ns, with 12,530
tracks over the adjusted capacity and 3.1% of the die above 100% at its tightest. Detailed
routing ended with no violations and no antenna fault.

Placed cells by kind in ``final.odb`` (fill excluded): 5,620 scan flops, 5,678 buffers (clock
trees, repair and port buffers), 4,956 inverters, 703 tie cells, 474 delay cells, 5 antenna
diodes.

Whole sign-off
--------------

The first ``make signoff`` on the second run passed ``lock``, ``design`` and ``size`` and then
stopped four netlist checks, because each clock trunk buffer had the name of the net that it
drives, which the sign-off's netlist reader refuses::

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:126591: ERROR: Cannot add cell `\pclk_region_1' because a signal with the same name was already created at .../layout/final.v:32037.7

We stopped that run, renamed the trunk drivers and band buffers (``*_trunk_driver_*`` and
``*_region_buffer_*``) and built the layout again. The second ``make signoff`` ran on that
layout (``build/signoff/stw``) and reported, before we stopped it in DRC:

============================================  =========================================
check                                         result
============================================  =========================================
lock, design, size, structure, placement,     pass
macros, grid, antenna, routing, parasitics,
corners, electrical (28 of 28), slack (60 of
60), clocks, sdc, constrained, exceptions,
rtl, equiv, lvs
bench, coverage, mutants                      the ``bist`` run of the testbench fails
                                              (``$readmem`` address beyond bounds)
power, ir, gatesim                            the testbench does not build
                                              (syntax error in ``tb/stw_tb.sv``)
crossings                                     64 pclk to rclk crossings from
                                              ``u_regs.word_data`` unlisted, and the
                                              entry ``u_regs.response_data`` matches
                                              nothing
drc, main rules                               40 markers, ``topmetal2_pin_Offgrid``
drc, extra rules                              2 of 6 decks finished, no marker
============================================  =========================================

The DRC markers are the corners of the ten supply pins. The power grid stage placed each pin
at a fraction of the die width rounded to 1 nm, and x = 629.648 um is off the 5 nm grid. The pins
are now snapped to the manufacturing grid, and the layout was built once more for a last
sign-off (third run). Its placement came out slightly different, and so did the figures: global
route read -4.68 ns (TNS -150.2 ns) before repair and the routed layout +0.46 ns of setup and
+0.10 ns of hold in the flow, with 9,267 tracks over the adjusted capacity, no router violation,
no antenna fault and 37,501 placed cells (5,576 buffers, 4,907 inverters, 703 ties, 515 delay
cells, 3 diodes). The testbench and crossing faults lie outside the layout and are left to the RTL and
its configuration.

``make check-power-sources`` failed as it should on the first ``TAPS`` = 6 layout, whose outline
had shrunk, and passed once the sources were printed again from ``final.def``.

Last sign-off
-------------

``make signoff`` on the third run (``build/signoff/stw``), as far as it had run when this record
was written:

============================================  =========================================
check                                         result
============================================  =========================================
lock, design, size, structure, placement,     pass
grid, equiv, antenna, parasitics, slack (60
of 60), corners, lvs, coverage, routing,
bench, power, constrained, clocks, sdc,
exceptions, rtl, macros, gatesim, ir,
mutants
electrical                                    25 of 28: 2 pins over the load limit at
                                              the slow corner in every mode, worst
                                              ``max_cap10702/X`` 308.4 fF and
                                              ``u_store2.gen_capture[2].captured[24]/Q``
                                              307.1 fF (limit 300)
crossings                                     as in the second run
drc                                           main rules, wells and 5 of 6 extra decks:
                                              no marker, the last deck still running
============================================  =========================================

The static drop from the five TopMetal2 pins of each rail is 4.02 mV on VDD (0.34%) and 3.50 mV
on VSS (0.29%) at the workload's power, against 1.6%.

The two load misses are the two pins that repair on the routes reported as still inside its 15%
margin (log excerpt in ``tools/logs/route.txt``). One is a capture flop at a macro pin, which drives its word out
of the channel. Timing holds in every mode and corner, so the next step is to buffer these two
nets by hand after detailed routing, or to let repair on the routes run more rounds.
