Metal-only ECO trial
====================

We made a small functional change on the release 2.3 candidate layout (``build/flow``, 30 spare
groups) as a metal-only ECO (ECO method, Metal-only changes). Its final DEF has the SHA-256
``374eb8c5a7b36abee785e7c5cc5b61c9bec204ee9310a3ac1182f97a429dd28f``. The trial proves the stage and its sign-off on the layout that is to be released. It is
not released, and the release database is left as it was.

The change
----------

``STATUS`` bit 6 becomes ``underrun_seen``. It is set by the window underrun event, the one that
sets ``FLAGS.underrun``, and is cleared only by the pclk-domain reset, so a host that clears
``FLAGS`` still sees that an underrun happened since reset. The RTL change is
``eco/underrun_seen.patch``: one register and one more bit in the ``STATUS`` read value of
``stw_regs``.

``make metal-synth METAL_RTL=eco/underrun_seen.patch METAL=build/metal_rel`` synthesized the
patched copy with the release's ``synth`` target: 28,471 cells and 5,648 registers, against 28,546
and 5,647 for the release's own synthesis. The new register is ``u_regs.underrun_seen``. The
netlist is the same file, byte for byte, as the resynthesis of the earlier trial on t1, since the
release synthesis reads the RTL and constraints alone.

The spare patch
---------------

The patch for this layout is ``eco/underrun_seen_rel.metal``. The change needs the same four
existing nets as on t1, which we traced again in the release netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - net
     - t1
     - release 2.3
   * - underrun register output
     - ``u_line_path.u_sequencer.window_underrun``
     - the same
   * - buffered ``STATUS`` decode (``fanout*`` buffer of ``_01401_``)
     - ``net75997``
     - ``net76000``
   * - inverted read select, high for a write or a table capture
     - ``_01352_``
     - ``_01352_``
   * - old data input of ``u_regs.word_data[6]``
     - ``_02970_``
     - ``_02970_``
   * - output of ``spare_n06_flop``
     - ``net72050``
     - ``net72051``

The release layout uses the same synthesis netlist as t1, so the synthesis names (``_01352_``,
``_02970_``) hold the same gates. We checked that each net has the same driver and loads as on
t1. The two ``net*`` names come from the layout and changed.

We measured, on the final DEF, the Manhattan distance from each group's flop to the five cells
whose pins the patch joins: the underrun register, the decode buffer ``fanout76000``, the read
select inverter ``_24166_``, the old last gate ``_25784_`` and ``word_data[6]``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - group
     - sum (um)
     - note
   * - r01
     - 861
     - ring group, whose flop is on ``rclk`` with the ring's reset and scan, while the new register
       is in the pclk domain
   * - n06
     - 890
     - whole, flop on pclk. 65 um from the underrun register, 222 um from ``word_data[6]`` and
       229 um from ``_25784_``
   * - n04
     - 1,011
     - whole, flop on pclk

We took n06, the nearest group with a pclk flop. It is the group of the t1 trial, so the patch
keeps its rows and changes only the two layout-made net names.

.. list-table:: Spares of group n06 in ``eco/underrun_seen_rel.metal``
   :header-rows: 1
   :widths: 24 76

   * - spare
     - use
   * - ``spare_n06_flop``
     - ``underrun_seen``, D from the mux. Clock, reset (``fanout_tree_1_net_154``, a leaf of the
       reset tree that also resets the underrun register) and scan stay as placed
   * - ``spare_n06_mux2``
     - next state: S is ``underrun_seen``, A1 the group's tie-high, A0 the underrun
   * - ``spare_n06_nand2_0``
     - ``underrun_seen`` and the ``STATUS`` decode, inverted
   * - ``spare_n06_nor2_0``
     - that with the read select: the new read bit
   * - ``spare_n06_nor2_1``, ``spare_n06_inv_0``
     - the new read bit ORed with the old data input of ``word_data[6]``

The only functional pin that moves is ``u_regs.word_data[6]$_DFF_P_/D``, from ``_02970_`` to the
inverter's output. Every tie of the group keeps a load. ``nand2_1``, ``inv_1``, ``xnor2``,
``aoi22`` and ``buf`` stay spare.

The stage
---------

``make metal-gds BUILD=build/flow METAL=build/metal_rel METAL_PATCH=eco/underrun_seen_rel.metal``
ran the stage at four threads. The detailed route took 2.7 s::

   metal: patch of 17 pins and 5 new nets checked
   metal: 13 nets touched, each with one driver; ties left open: none
   metal: 13 nets routed again, 0 router markers, 0 antenna nets
   metal: 120271 instances of 61 masters, each in its start place
   metal: 17 pins on their new nets, every other pin on its start net
   metal_wires: 2 other nets with changed wires: u_line_path.gen_window\[3\].u_window.next_word\[7\] u_line_path.u_sequencer.position_delay\[0\]\[1\]
   metal_wires: layers with changed wires or vias: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The router wrote no marker and found no antenna fault (``reports/metal_drc.rpt`` and
``reports/metal_antennas.rpt`` are empty). The DEF comparison found the components, pins and
supply nets unchanged, 5 new nets, 8 nets of the start with changed pins and 2 neighbours that the
router moved. A second run of the stage into ``build/metal_rel/repeat`` wrote the same DEF and
netlist, byte for byte. ``make check-metal-fails BUILD=build/flow METAL=build/metal_rel`` passed.
Each of the four bad patches stopped the stage with nothing saved, and the cell comparison stopped
on the moved cell.

Sign-off
--------

Three runs of ``eco/stw_metal.toml`` with ``-D metal=build/metal_rel -D release=build/flow`` at
four threads, the first two with the committed configuration:

- A, ``make metal-signoff`` (``build/signoff/metal_rel``): all 21 checks of ``METAL_CHECKS``
  passed, frozen included, with 0 router and 0 deck violations and no antenna fault. The verdict
  is PARTIAL because the function checks, power, IR drop, goals and record were not run.
- B, ``--only frozen`` (``build/signoff/metal_rel_frozen``): passed.
- C, ``--only frozen`` with a scratch copy of the configuration that also lists Metal1 to Metal5
  and Via1 to Via4 under ``layers`` (``build/signoff/metal_rel_layers``, not committed). It failed
  on each of those nine layers, as it must, and names the nets that changed there.

.. list-table:: Frozen check, run B
   :header-rows: 1
   :widths: 40 60

   * - item or figure
     - result
   * - base_layers, pins, outline, ports
     - 0 changes each
   * - layers Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, 0, 0, 0
   * - nets_rerouted
     - 15

The 15 nets are the 13 that the patch touched and the 2 neighbours. Run C gave the changes by
layer, of which the first line reads::

   fail layer/Metal1: 15 changes: _01352_ (Via1_XY new at 665.28 962.22), _02970_ (Via1_XY new at 708.96 1070.58), ...

.. list-table:: Changes by layer, run C
   :header-rows: 1
   :widths: 50 50

   * - layer
     - changes
   * - Metal1
     - 15
   * - Via1, Metal2
     - 13 each
   * - Via2, Metal3
     - 12 each
   * - Via3, Metal4, Via4, Metal5
     - 5 each
   * - Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 each

The change therefore costs nine masks, Metal1 to Metal5 and Via1 to Via4, as on t1.

Timing at 150 MHz
-----------------

The base is sign-off's own 150 MHz run of the release layout (``build/signoff/stw150``), and the
trial figures are run A's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - worst slack (ns)
     - base
     - trial
     - change
   * - setup, func and mbist, slow corner
     - +0.382
     - +0.382
     - 0
   * - setup, shift, slow corner
     - +0.620
     - +0.621
     - +0.001
   * - setup, func, fast corner
     - +2.168
     - +2.168
     - 0
   * - hold, func and mbist, fast corner
     - +0.043
     - +0.043
     - 0
   * - hold, func, slow corner
     - +0.142
     - +0.142
     - 0

The worst paths are the same in both runs. In shift the worst is ``word_data[13]``, on the
ring-to-pclk bound of one pclk period, and it does not pass through the change. The base run
failed its record check alone (``excepted_endpoints: 10376, recorded as 10316``), which is not a
timing check, and its slack check passed all 60 items.

The change still costs ``word_data[6]`` most of its margin. We timed the endpoint in OpenROAD,
outside the flow, on each run's own database and extracted parasitics with
``constraints/shift.sdc``. At the slow corner its setup went from 1.976 to 0.866 ns in shift and
in func. At the fast corner its hold went from 0.349 to 0.308 ns, and the spare flop's input holds
by 0.300 ns. The old last gate ``_25784_`` (nand4_1) now drives the wire to group n06, 47 fF where
it drove 4 fF, and its delay on the worst path to the endpoint rose from 0.24 to 1.08 ns. On this
layout the endpoint stays 0.25 ns above the worst shift path, so the worst figure does not move.

What failed or was not checked
------------------------------

- The function checks (bench, coverage, mutants, gatesim) and the released testbench runs were not
  run on the change. The model and the interface note were not patched.
- Power and IR drop were not run, since no cell and no supply shape changed. The goals were not
  run, because the locked limits' goals need the bench's figures. The kit's extra DRC rules and
  the density rules were not run, as at a release.
- rtl rests on random cycles for 4 of 20,215 compare points (``u_blend.left_low[9]``,
  ``left_low[10]``, ``right_low[10]`` and one more), which the change does not touch.
- The endpoint timing of ``word_data[6]`` comes from our own OpenROAD run, not from sign-off.
- The trial is not released, and no sign-off of it is marked for release.

Earlier attempt on trial layout t1
----------------------------------

The stage and its configuration were first tried on trial layout t1 (26 spare groups) with
``eco/underrun_seen.metal``, which holds only for t1. The same six spares of group n06 and the
same move routed 13 nets with no marker and no antenna fault, and the stage moved two neighbours.
Sign-off (``build/signoff/metal``, ``metal-frozen`` and ``metal-base``) showed the following:

- ``[frozen]`` layers names the layers that are held. Listed, Metal1 to Metal5 and Via1 to Via4
  each failed on the new wires, and a layer that the DEF lacks (GatPoly) stopped the check. The
  committed configuration holds Cont and the supply grid's layers from TopVia1 up.
- Goals stopped with an error in a run without the bench (``this run measured no figure
  bench_max_line_cycles``), so they are not part of ``metal-signoff``.
- Frozen read 0 cells added, removed, moved or resized and 14 nets rerouted.
- Setup and hold at 150 MHz were unchanged except in shift, where ``word_data[6]`` became the
  worst path and setup fell from +0.842 to +0.738 ns.
- A run outside the flow with Metal3 as the top routing layer routed 9,424 nets again and ended
  with 47,512 markers after 12 minutes, so the upper metals cannot be held that way.
- A scratch patch that left a tie-low with no load showed the open tie in the log
  (``ties left open: spare_n05_tie_1_net``), and ``make check-metal-fails`` passed on t1 and on a
  copy of release 2.2's database.
