Hold at the fast corner of release 1.2
======================================

The flow sets ``fast_hold_margin`` to 0.05 ns, yet on release 1.2's layout its own timing read
+0.022 ns of hold at the fast corner and sign-off +0.017 ns. We followed the worst ends through
the saved databases of the release build to find where the margin went, changed the ECO stage,
and built the change to GDS in ``build/hold13``.

How the stages were read
------------------------

Every figure below is at the fast corner (``fast_1p32V_m40C``), with sign-off's Liberty and the
5% OCV of the constraints. ``func``, ``mbist`` and ``shift`` read the same worst ends to 0.1 ps,
so one column serves all three. Each database was timed in a scripted session of its own:

- ``cts.odb`` on placement estimates, as the fast passes of ``mode_hold.tcl`` see it.
- The global routes after their repair, from the routing stage run again on the release
  ``cts.odb`` up to ``detailed_route`` with its guides written out. Its ``groute_hold.rpt`` came out
  byte for byte the release's.
- ``route.odb``, ``eco.odb`` and ``final.odb`` extracted with sign-off's rules and via resistance,
  with the capacitance times 0.88, as ``flow/timing_report.tcl`` does.

The sign-off column is the release's own run (``build/signoff/stw`` of release 1.2), whose report
lists one path per macro.

The ends
--------

Six ends were under 0.05 ns on the routed layout, all in ``u_memory_side``:

==================================  ==============================  =====  ======  ======  =====  =====  ==========
end                                 start                           tree   global  routed  ECO    final  sign-off
==================================  ==============================  =====  ======  ======  =====  =====  ==========
``u_phase0`` ``A_DIN[48]``          ``u_regs.word_data[48]``        0.108  0.082   0.022   0.022  0.022  0.017
``u_store0.u_macro1`` ``A_DIN[9]``  ``u_sensor0.write_data[9]``     0.089  0.111   0.042   0.042  0.042  0.038
``u_store0.u_macro0`` ``A_DIN[9]``  ``u_sensor0.write_data[9]``     0.090  0.123   0.044   0.044  0.044  0.039
``u_phase0`` ``A_ADDR[0]``          ``u_mapper0.phase_address[0]``  0.095  0.114   0.047   0.047  0.047  not listed
``u_store1.u_macro0`` ``A_DIN[3]``  ``u_sensor1.write_data[3]``     0.105  0.143   0.048   0.048  0.048  0.042
``u_sensor2.pixel[0]`` D            ``sensor_pixel[24]`` (port)     0.195  0.157   0.051   0.051  0.051  0.036
==================================  ==============================  =====  ======  ======  =====  =====  ==========

The cells on the five SRAM paths are the same from the tree to the final layout, and the port path
gained one buffer in the repair at global route and kept it. No later step took cells out or
resized them. The margin went when the wires became real. On ``A_DIN[48]`` the global-route
estimate put 58 fF on the last net and 0.114 ns of slew at the macro pin, and the extracted wire
with the fast corner's scaling put 42 fF and 0.086 ns. The macro asks for more hold as its data
slew falls (0.324 to 0.346 ns), and the path from the register to the pin got 52 ps quicker, while
the clock gave 15 ps back. So 60 ps of slack went between the global and the detailed routes.
Unscaled extraction reads 0.046 ns there, so 36 ps of it is the estimate against extraction and
24 ps the 0.88 capacitance scaling of the fast corner.

Where hold was repaired
-----------------------

Hold repair never ran on these ends at the fast corner, and nothing refused them:

- After the tree, the fast passes worked on placement estimates. In ``shift`` the repair found 14
  ends under 0.05 ns and left 0.053 ns (22 buffers, 36 resized), and in ``func`` it found none. Our
  six ends read 0.089 ns or more there.
- The routing stage loads the slow corner only and times ``func``. Its repair at global route
  found 17 ends under 0.1 ns and left 0.201 ns. Its repair on the extracted wires is handed
  ``fast_hold_margin``, but applies it at the slow corner, where the routed worst was 0.125 ns::

     [INFO RCX-0910] Routed: setup slack -0.055, total -0.093, hold slack 0.125, pins at or over limits 16.
     [INFO RSZ-0033] No hold violations found.

- The ECO stage is the only one that times the fast corner on extracted wires, and it repaired
  hold only below ``eco_hold_margin``, which was 0. It read 0.02166 ns and did not call the repair::

     eco: before the ECO, 25 pins over a limit less the margin, hold 0.02166 ns, setup -0.55360 ns

The cause is therefore the flow's. The 0.05 ns is kept only on placement estimates, and no stage
holds it on the routed wires at the fast corner. The flow notes kept the ECO margin at 0 because
the stage's fast view read hold below sign-off's, which is not so on this layout. The stage read
4 to 6 ps above sign-off at the SRAM pins and 15 ps above it at the sensor port.

The fix
-------

The ECO stage now repairs hold at the fast corner to 0.05 ns (``eco_hold_margin``), and its check
after each reroute holds it to that. A plain repair at that margin pads every end that meets it
narrowly too. On a copy of the release ``route.odb`` the two ways gave:

==================================  ============  =======  =============  ====================
ECO hold repair at 0.05 ns          hold buffers  resized  nets rerouted  hold after (ns)
==================================  ============  =======  =============  ====================
plain                               182           104      572            0.069
ends that miss only                 4             3        73             0.052
==================================  ============  =======  =============  ====================

Both routed without a marker, but 572 rerouted nets is a risk on a layout this close to its
routing limit, so the stage repairs only the ends that miss (``repair_hold_misses`` in the tool
hooks). The routing stage was left as it is. Its repairs time the slow corner only, and a change
there would route the whole design differently.

The trial
---------

``make gds THREADS=4 BUILD=build/hold13`` rebuilt the design from synthesis with the change.
``synth.v``, ``cts.def`` and ``route.def`` came out identical to release 1.2's, so the ECO stage is
the only one that differs::

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |   0.022 |   0.000 | u_memory_side.u_phase0.u_macro.u_macro/A_DIN[48]
       final |       3 |       4 |            0 |    +0.0% |   0.052 |   0.000 | u_memory_side.u_store0.gen_capture\[0\].captured\[2\]$_DFF_P_/SCD
   eco: round 2, func hold 0.05355 ns (fast), setup 0.08229 ns (slow)
   eco: round 2, shift hold 0.05223 ns (fast), setup 1.22796 ns (slow)
   eco: 24 cells added, 13 resized, 73 nets rerouted

The router left no marker and no antenna fault after detailed routing or in either ECO round.
``make flow-timing`` ran on both final layouts (the release's copied to ``build/hold13_r12``), and
``signoff run signoff/stw.toml -D layout=build/hold13 --only timing -j 4 --out build/signoff/hold13``
passed every group it ran (parasitics, electrical, corners, slack, constrained, clocks, exceptions,
sdc). Slacks are in ns, ``mbist`` reads as ``func`` everywhere.

=================================  ================  ================
                                   release 1.2       ``hold13``
=================================  ================  ================
placed cells                       34,862            34,865
cell area (um2)                    646,324           646,351
hold buffers                       625               629
ECO: cells added, resized, nets    21, 11, 64        24, 13, 73
flow setup, slow, func / shift     +0.083 / +1.228   +0.082 / +1.228
flow setup, fast, func / shift     +2.793 / +5.235   +2.793 / +5.222
flow hold, slow, every mode        +0.159            +0.173
flow hold, fast, func / shift      +0.022 / +0.022   +0.054 / +0.054
sign-off setup, slow, func/shift   +0.180 / +1.243   +0.179 / +1.243
sign-off setup, fast, func/shift   +2.805 / +5.246   +2.805 / +5.235
sign-off hold, slow, every mode    +0.141            +0.153
sign-off hold, fast, every mode    +0.017            +0.042
router markers, antenna faults     0, 0              0, 0
=================================  ================  ================

The six ends of the table above now read 0.078 to 0.109 ns in the flow. Sign-off's worst hold is
the input port ``sensor_pixel[25]`` into ``u_sensor2.pixel[1]`` at +0.042 ns, which the flow reads
at +0.057 ns, and the next are SRAM data pins at +0.048 ns (``u_store0.u_macro0`` ``A_DIN[23]``,
0.055 ns in the flow). The trial's ``final.def``::

   8985121e421bfe2c3ad8833899db3e80ca234a6720d310af70411ddbad8620d1  build/hold13/final.def

``make check-eco-fails BUILD=build/hold13`` still stops the ECO stage unsaved on the overloaded
port, and its hold repair on that input padded six ends with 4 buffers.

Open points
-----------

- Only sign-off's timing groups ran on the trial. DRC, LVS, antennas, equivalence, power, IR, the
  goals and the project's own checks were not run on ``build/hold13``.
- The flow reads the sensor input ports about 15 ps above sign-off at the fast corner, against 1 to
  7 ps at the SRAM pins. We did not find why, so a port end at the margin reaches sign-off with
  about 0.035 ns.
- In ``shift`` the ECO stage reads 0.0522 ns where ``make flow-timing`` reads 0.0537 ns on the same
  layout. The 1.5 ps was not chased.
- The ECO check's hold branch is driven to fail by ``make check-eco-fails``, whose new case asks
  for 6 ns of hold at ``out_eol`` (``tests/cases/eco_hold_miss.sdc``). On ``build/hold13`` the stage
  stopped unsaved after three rounds with ``hold -4.04742 ns in func at the fast corner`` (and the
  same in ``mbist`` and ``shift``), and the whole target passed in 5 min 10 s at two threads.
- ``flow/eco_repair.tcl`` runs the same ECO stage on a functional ECO's routes, so it now keeps
  0.05 ns of hold too. No functional ECO was run with the change.
- The fast passes after the tree still work on placement estimates, which read the SRAM input
  nets heavier than extraction. The ECO stage now has to mend what routing takes from them.
