Metal-only ECO trial
====================

We made a small functional change on trial layout t1, the first layout of release 2.3 with spare
cells, as a metal-only ECO (ECO method, Metal-only changes). The trial proves the stage and its
sign-off and is not released.

The change
----------

``STATUS`` bit 6 becomes ``underrun_seen``. It is set by the window underrun event, the one that
sets ``FLAGS.underrun``, and is cleared only by the pclk-domain reset, so a host that clears
``FLAGS`` still sees that an underrun happened since reset. The RTL change is
``eco/underrun_seen.patch``: one register and one more bit in the ``STATUS`` read value of
``stw_regs``.

``make metal-synth METAL_RTL=eco/underrun_seen.patch METAL=build/metal/trial`` synthesized the
patched copy with the release's ``synth`` target: 28,471 cells and 5,648 registers, against 28,546
and 5,647 for t1's own synthesis. The new register is ``u_regs.underrun_seen``.

The spare patch
---------------

In t1's netlist the change needs four existing nets: the underrun register's output
(``u_line_path.u_sequencer.window_underrun``), the buffered decode of the ``STATUS`` address
(``net75997``), the inverted read select, high for a write or a table capture (``_01352_``), and
the old data input of ``u_regs.word_data[6]`` (``_02970_``). We took the group nearest to the
cells around them: the two registers, the decode gate and its buffer, three inverters of the read
select and the old last gate of the read path. The sum of distances from each group's flop to
these eight cells was 1,442 um for n06 and 1,781 um for n04, the next. Group n06 lies 71 um from the underrun register
and 221 um from ``word_data[6]``, and holds every cell that the change needs.

.. list-table:: Spares of group n06 in ``eco/underrun_seen.metal``
   :header-rows: 1
   :widths: 24 76

   * - spare
     - use
   * - ``spare_n06_flop``
     - ``underrun_seen``, D from the mux; clock, reset and scan stay as placed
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
``aoi22`` and ``buf`` stay spare. The patch holds only for t1, because ``net72050`` (the spare
flop's output) and ``net75997`` were made by the layout.

The stage
---------

``make metal-gds BUILD=build/t1 METAL=build/metal/trial METAL_PATCH=eco/underrun_seen.metal`` ran
the stage at four threads. The detailed route took 2.2 s::

   metal: patch of 17 pins and 5 new nets checked
   metal: 13 nets touched, each with one driver; ties left open: none
   metal: 13 nets routed again, 0 router markers, 0 antenna nets
   metal: 120240 instances of 62 masters, each in its start place
   metal: 17 pins on their new nets, every other pin on its start net
   metal_wires: 2 other nets with changed wires: _21205_ u_regs.g_map\[4\].map_word\[40\]
   metal_wires: layers with changed wires or vias: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The DEF comparison found the components, pins and supply nets unchanged, 5 new nets, 8 nets of
the start with changed pins and 2 neighbours that the router moved. A second run of the committed
stage into another folder wrote the same DEF and netlist, byte for byte.

A scratch patch that moved all seven loads of group n05's first tie-low to its tie-high showed
the open tie: the stage reported ``ties left open: spare_n05_tie_1_net``, and the DEF keeps that
net with its driver alone and no wire.

The same stage ran on a copy of release 2.2's database, with two word register
flops named as spares in a trial settings file. Their reset pins changed tie-high nets, the two
nets were routed again with no marker, and no other net moved. ``make check-metal-fails`` passed on
both layouts. Each bad patch stopped the stage with nothing saved, on ``is not a spare cell``,
``no instance``, ``may move only to a new net`` and ``has 0 drivers``, and the cell comparison
stopped on an inverter moved by 0.48 um.

Sign-off
--------

Three runs of ``eco/stw_metal.toml`` with ``-D metal=build/metal/trial -D release=build/t1`` at
four threads:

- A, ``--only frozen,equiv,structure,goals``: equiv and structure passed. Frozen failed each layer
  from Metal1 to Metal5 and Via1 to Via4, which the configuration then listed as the layers that
  may change, on the new wires (``layer/Metal1: 14 changes``). The check holds the layers that are
  listed. Goals stopped with an error, because the locked limits' goals need figures of checks
  that were not run (``this run measured no figure bench_max_line_cycles``).
- B, ``make metal-signoff`` (``build/signoff/metal``): size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, drc, lvs and every timing check passed. Frozen stopped
  on a layer that the DEF does not have (``layer/GatPoly: the layers are Cont, Metal1, ...``).
- C, ``--only frozen`` with the committed configuration (``build/signoff/metal-frozen``): passed.

Run B read the configuration with the GatPoly entry and with bounds on the frozen figures as
``[[goal]]`` tables, which were taken out before the commit since no run of the list judges them.
Its other checks do not read either part.

.. list-table:: Frozen check, run C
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
     - 14

Layers that changed: Metal1 to Metal5 and Via1 to Via4 (stage's DEF comparison, and run A).

Timing at 150 MHz
-----------------

The base is t1 itself, ``signoff run signoff/stw150.toml -D layout=build/t1 --only
corners,parasitics,slack`` (``build/signoff/metal-base``). The trial figures are run B's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - worst slack (ns)
     - base t1
     - trial
     - change
   * - setup, func and mbist, slow corner
     - +0.465
     - +0.465
     - 0
   * - setup, shift, slow corner
     - +0.842
     - +0.738
     - -0.104
   * - setup, func, fast corner
     - +2.159
     - +2.159
     - 0
   * - hold, func and mbist, fast corner
     - +0.048
     - +0.048
     - 0
   * - hold, func, slow corner
     - +0.148
     - +0.148
     - 0

The shift loss is on the ring-to-pclk bound of one pclk period into ``word_data[6]``, whose data
now runs from the old gates to group n06 and back, 221 um each way. The old last gate ``_25784_``
(nand4_1) drives the wire to the group, 41 fF where it drove 4 fF, and its delay rose from 0.28
to 1.11 ns in the flow's own timing view at the slow corner. In that view ``word_data[6]`` lost
0.85 ns of setup in func (1.386 to 0.537 ns), its hold went from 0.407 to 0.347 ns at the fast
corner, and the spare flop's input holds by 0.301 ns.

What failed or was not checked
------------------------------

- The function checks (bench, coverage, mutants, gatesim) and the released testbench runs were not
  run on the change. The model and the interface note were not patched.
- Power and IR drop were not run, since no cell and no supply shape changed. The kit's extra DRC
  rules and the density rules were not run, as at a release.
- rtl rests on random cycles for 2 of 20,215 compare points (``u_blend.right_low[10]`` and
  ``[11]``), which the change does not touch.
- The change costs nine masks, Metal1 to Metal5 and Via1 to Via4. A run outside the flow with
  Metal3 as the top routing layer routed 9,424 nets again and ended with 47,512 markers after
  12 minutes, so the upper metals cannot be held that way.
- The spare plan has grown to 30 groups since t1. The patch must be written again from the
  release layout's netlist.
