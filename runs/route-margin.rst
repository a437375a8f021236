Wider slew and load margin at global route
==========================================

Run ``make gds`` as ``route-fast-hold`` with the slew and load margin of repair at global route
raised from 10% to 25% (``route_repair_margin``), to clear the five load misses that extraction
showed.

Result
------

=================================  ================  ==========
                                   route-fast-hold   this run
=================================  ================  ==========
slew and load misses repaired      128, 166          175, 271
buffers inserted                   304               359
global route after repair (ns)     +0.29 / 0         -1.50 / -2.52
routed setup WNS / TNS (ns)        +0.69 / 0         -0.62 / -0.76
routed hold (ns)                   +0.11             +0.11
router violations                  0                 0
=================================  ================  ==========

The wider margin buffered 55 more nets, and timing repair on the global routes then stopped
1.5 ns short. The routed worst path runs from ``u_memory_side.u_sensor3.pixel_count[0]`` to the
word clock gate of sensor 3, with an o21ai_1 driving 0.174 pF at a slew of 2.59 ns::

     1    0.174    2.587    2.016    7.782 ^ _25569_/Y (sg13g2_o21ai_1)
     ...
                                    -0.621   slack (VIOLATED)

A margin wide enough for the worst detour costs timing everywhere else. We went back to 10% and
repair the few nets that still break a limit on the extracted routes instead, where their real
load is known, and route the changes (``route-final.rst``). No sign-off was run on this layout.
