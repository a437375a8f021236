Load ECO on the routed wires
============================

One run of ``make gds`` at ``TAPS`` = 6 with the new ECO stage between routing and finish
(``flow/eco.tcl``), and ``signoff run signoff/stw.toml --only slack,electrical,clocks,routing,antenna``
on its ``final.def`` (``build/signoff/eco_timing``). The stages up to routing are unchanged and
rebuilt the layout of the third ``route-final`` run, with the same routed design area
(1,612,103 um2), setup (+0.46 ns) and hold (+0.10 ns) in the flow and the same loads before the
ECO.

Cause
-----

The whole sign-off of the third ``route-final`` layout (``build/signoff/stw``) failed only
``electrical``, with 25 of 28 items passed, on two pins at the slow corner in every mode::

   max_cap10702/X                        300.000000  308.380585   -8.380557 (VIOLATED)
   u_memory_side.u_store2.gen_capture[2].captured[24]$_DFF_P_/Q  300.000000  307.052673   -7.052654 (VIOLATED)

Both nets carry a scan hop between channel A (y 138 to 261 um) and channel B (y 504 to 627 um).
The rows between the channels block Metal1 to Metal4, so each hop is routed round through an end
gap:

==========================  ==============================  ==============================
                            ``net10625``                    ``...captured[24]``
==========================  ==============================  ==============================
driver                      ``max_cap10702`` (buf_1)        scan flop Q (sdfrbpq_1)
loads                       1 (SCD of ``u_store2``          4 (three gates in channel B,
                            ``captured[39]``)               SCD of ``u_store1``
                                                            ``captured[36]``)
pins                        (984, 246) to (895, 518) um     (1,685, 518) to (1,684, 246) um
routed wire                 2,048 um                        1,303 um
load, flow's rules          275 fF                          269 fF
==========================  ==============================  ==============================

``net10625`` runs west on Metal5 along channel A to the west end gap at x = 115 um, north on
Metal4 across rows 1 and 2, and back east along channel B on Metal1 and Metal2. The flow's
extraction rules and the kit's ``IHP_rcx_patterns.rules`` give the same load for both nets.
Sign-off adds 12% for maximum RC, which takes 275 fF to 308 fF.

Repair on the routes in ``route.tcl`` aims under 255 fF (15% margin), so both nets were inside
its margin. Its first round ended with ``pins at or over limits 2`` and its second round's
repair found nothing to do, so the rounds stopped (``RCX-0970``, ``tools/logs/route.txt``). We
did not find out why the second round left these two nets. The margin itself was large enough,
so ``route.tcl`` is unchanged.

Fix
---

``flow/eco.tcl`` runs after routing and ``finish.tcl`` now reads its database. It extracts with
the kit's rules, scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one as
sign-off does, repairs load with a 5% margin and hold at both corners, legalises only the new and
resized cells, and reroutes the nets on them incrementally. It fails if a pin is over a limit on
the new wires, if the router leaves a marker or if an antenna fault is left. The run gave
(``tools/logs/eco.txt``)::

   eco: before the ECO, 3 pins over a limit, see build/flow/reports/eco_before.rpt
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: 8 cells added, 6 resized, 30 nets rerouted
   eco: router report lines 0, antenna nets 0
   check_limits: no pin over a limit

The third pin before the ECO is a slew of 2.511 ns on ``u_mbist.compare_valid[0]`` against the
library's 2.507 ns default, which sign-off reads under that limit. ``make check-eco-fails`` showed
the load check passing on the ECO's database and failing on it once a buffer output had 0.5 pF more
load (8 pins over a limit).

Two trials on the same routed database came first:

- A 10% margin without hold repair added 25 buffers and resized 12 cells (76 nets rerouted).
  Sign-off then passed ``electrical`` but failed ``slack`` on hold: -0.062 ns at the fast corner
  and -0.013 ns at the typical one, from ``u_window.pixels[156]`` Q to the SCD of
  ``gen_window[1].u_window.pixels[144]``. The ECO had buffered the heavy part of that Q net away,
  so the scan hop sat on a fast output. Setup at the slow corner also fell from 0.102 ns to
  0.049 ns on ``u_store3.read_data[45]``, where the rerouted wire of ``_44980_/Y`` gained 9 fF.
- Hold repair in the ECO session with a margin of 0.05 ns added 557 buffers, and with 0.02 ns
  added 237, although no end failed hold. The repair pads ends that meet hold narrowly at any
  margin of zero or more, so ``eco_hold_margin`` is -0.001 ns.

Results
-------

Sign-off figures before the ECO are from the whole sign-off of the third ``route-final`` layout
(``build/signoff/stw``), and after it from ``build/signoff/eco_timing``. The loads of the two
nets are the ECO stage's own reading with 12% added.

===============================  ==========================  ==========================
                                 before                      after
===============================  ==========================  ==========================
electrical                       25 of 28                    28 of 28
worst load, slow corner          ``max_cap10702/X``          ``u_store0.u_macro0``
                                 308.4 fF (at most 300)      ``A_DOUT[2]`` 60.4 fF
                                                             (at most 64)
``net10625``                     307.9 fF, buf_1, 2,048 um   121.0 fF, buf_2, 627 um
``captured[24]`` Q               300.2 fF, 1,303 um          114.2 fF, 488 um, SCD hop
                                                             behind a new buf_1
setup slack (ns)                 0.102                       0.103
hold slack (ns)                  0.026                       0.022
clock skew (ns)                  0.560                       0.560
slack, clocks, routing, antenna  pass                        pass
placed cells                     37,501                      37,509
design area (um2)                1,612,103                   1,612,183
wire length (um)                 3,455,507                   3,447,329
===============================  ==========================  ==========================

The router found a path of 627 um for ``net10625``, and the whole wiring came out about 8 mm
shorter. The worst hold end after the ECO is a scan hop at the fast corner in ``shift``
(``gen_window[1].u_window.pixels[191]``), with 22 ps to spare.

Not checked on the ECO layout: the rest of the whole sign-off (DRC, LVS, equivalence, gate-level
simulation, IR drop and the others), which another whole run has to give.
