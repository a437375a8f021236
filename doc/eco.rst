Functional ECO
==============

A functional change that arrives after hand-off is made as an ECO on the routed database of the
release. The change is resynthesized, compared with the routed netlist, and only the logic that
differs is added to the layout, with every cell of the release in its size and place. The routes of
the release stay as they are, and only the touched nets are routed again. Release 1.1 was made in
this way on the database of release 1.0 (Runs, Release 1.1 ECO), and its change has since been
folded into the RTL. The method below is the one that make runs on the release database of the
head. A change that removes registers is outside it (see Limits), so release 2.4, whose row
alignment drops its period registers, was synthesized and laid out again instead. Release 2.5's
mend adds nine registers beside the row alignment, which the spare cells, one flop per group,
cannot supply, and it was laid out again as well, so that the release is what ``make signoff``
builds from its RTL.

Inputs
------

The change is given to make by variables. There is no default patch, and the targets of a change
stop with a message while none is given.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - variable
     - meaning
   * - ``ECO_PATCH``
     - the change, a patch for ``patch -p1`` of ``rtl/``, ``model/``, ``tb/`` and ``design.json``,
       kept as ``eco/NAME.patch``
   * - ``ECO_NAME``
     - the change's name, by default the patch's file name without ``.patch``
   * - ``ECO_CONFIG``
     - its sign-off configuration, by default ``signoff/stw_NAME.toml``
   * - ``BUILD``
     - the release build folder whose final layout is the start (``build/flow``)
   * - ``ECO``
     - the ECO's own build folder (``build/eco``)
   * - ``ECO_SYNTH_SDC``
     - the constraints of the resynthesis, by default those of the release synthesis
   * - ``ECO_CASES``
     - the cases that ``eco-cases`` checks, by default all of them
   * - ``ECO_EXPECT``
     - the released runs that the change alters on purpose, by default ``eco/NAME.expect``
       if it exists, one ``TEST=VERDICT`` a line

New test cases of the change are committed under ``tests/cases/``, written by the patched model.
The patch is applied to a copy in the ECO folder, never to the checkout. The start database is read
as files, and no ECO target rebuilds it. The release is built first with ``make gds`` (or
``make signoff``), and ``eco-start`` stops if a file is missing or its finish or GDS stage is
running or failed.

A run from a checkout with the release database built looks like this::

   cp eco/stw_eco.toml signoff/stw_NAME.toml
   make eco-cases ECO_PATCH=eco/NAME.patch
   make eco-frozen ECO_PATCH=eco/NAME.patch
   make eco-signoff ECO_PATCH=eco/NAME.patch THREADS=4
   make eco-handoff ECO_PATCH=eco/NAME.patch

Stages
------

Each stage is a make target that redoes itself only when its inputs change, and writes its result
only after its own check has passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - target
     - what it does
   * - ``eco-design``
     - copies the RTL, model, testbench and ``design.json`` into the ECO folder and applies the
       patch there
   * - ``eco-cases``
     - checks the committed cases against the patched model
   * - ``eco-function``
     - the function checks of sign-off (bench, coverage, mutants) on the patched design
   * - ``eco-synth``
     - synthesizes the patched RTL with the release's synthesis script. Registers keep their names.
   * - ``eco-patch``
     - compares the routed netlist of the release with the new synthesis over their shared
       registers, ports and macro pins, and writes the patch: the changed endpoints, the fan-in
       cones of the changed and new registers back to shared signals, and the old gates that no
       longer drive anything, which are swept
   * - ``eco-frozen``
     - writes the swept gates and the added flops into the ``[frozen]`` exceptions of the
       configuration, for commit
   * - ``eco-apply``
     - applies the patch to the routed database, places the new cells and repairs them, then
       proves the patched netlist equal to the new synthesis before the database is kept
   * - ``eco-route``
     - routes the touched nets incrementally, then repairs setup on the extracted routes
   * - ``eco-repair``
     - runs the release's own ECO stage with the start cells held
   * - ``eco-finish``, ``eco-gds``
     - fill, final views and GDS, as in the release
   * - ``eco-signoff``
     - the whole sign-off of the ECO layout, every project check on it, and the released
       testbench on its netlist
   * - ``eco-handoff``
     - every hand-off view of the ECO layout, with the checks of the release hand-off
   * - ``eco-picture``
     - the cell counts against the start, and the layout with the added cells marked

Placement and repair
--------------------

New cells start at the mean of the pins that they connect to and are moved in rounds along chains
of new cells. A place over a macro moves to the row edge beside it. Only new cells may move during
legalization, because every start cell is set LOCKED around it and set back afterwards.

Each new flop joins an ungated leaf net of its clock with fewer than 8 loads, whose registers arrive
within 50 ps of the median arrival, and at most two new flops join one leaf. The flop is placed
among that leaf's sinks, so its clock wire is short, the skew keeps its ends and no tree level is
added. Its reset comes from the nearest leaf of its unit's reset tree with spare fanout, and not
from the synchronizer output that the patch names, which equals it only outside test mode. It
takes the nearest scan enable and joins a nearby chain of its clock ahead of an existing flop, so
no chain ends elsewhere. New flops are shared out between the chains, which must stay within the
flow's length tolerance of 5%. The scan-shift check on the final netlist proves the stitching with
the chain file that ``eco-apply`` writes.

The new logic is repaired for load, slew and setup on a global route of the whole layout, with the
kit's via resistance, before it is routed. After the incremental route, setup is read on sign-off's
extraction rules and repaired on the routes in up to 3 rounds with a margin of 0.05 ns, and each
round routes again what it changed. Start cells stay dont_touch and LOCKED through every repair,
because dont_touch alone did not keep the repair from moving them while it legalized its own
buffers.

Sign-off configuration
----------------------

The configuration of an ECO is a copy of ``eco/stw_eco.toml``, which is the release configuration
with the design, netlist and layout taken from the ECO folder and a ``[frozen]`` table whose start
is the release database. make passes both folders to it as ``eco`` and ``release``. The table keeps
ports, pins, pin order, outline, placement and the clock tree, and lists as exceptions the gates
that the patch sweeps and the flops that it adds. ``make eco-frozen`` writes that list from the
patch, and ``eco-signoff`` stops before sign-off while the list differs from the patch. The copy
also gets the change's goals on ``cells_moved``, ``cells_added``, ``cells_removed`` and
``nets_rerouted``, estimated from the patch before the first attempt and written down with their
basis.

The template repeats the modes, macros, supply taps and crossings of the release configuration.
``eco-signoff`` compares the supply taps with the ECO layout, but nothing compares the rest with
the release configuration, so a copy is checked against it by hand when it is made.

Checks
------

``make eco-signoff`` runs the sign-off command on the ECO layout, the project's own checks with
the patched design and the ECO sign-off's parasitics, and ``check-released-runs`` on the new
netlist. The last one runs every run of the released testbench and must see each one pass, except
those that ``ECO_EXPECT`` lists with their exact verdict. A listed difference that does not appear
fails as well. All three always run, and the target fails if any of them fails.

The ECO scripts are checked on bad inputs made from the release database, with no patch given, by
``make check-eco-patch-fails``:

- The release's own synthesis gives no changed endpoint against its routed netlist.
- A difference that only 32 registers at 1 expose is found, by the solver.
- An unknown cell, an undriven input, a loop and an undecided proof stop the comparison.
- A patch that removes a register is refused.
- An exception list with one name missing is refused. The list is written into a copy of the
  template from a small patch case, which must pass first and be read by ``signoff validate``.
- A patch whose new inverter drives nothing stops ``eco-apply`` with no database written.

``make check-released-runs`` runs the released testbench on the release's own final netlist, where
every run must pass with nothing listed, and ``make check-released-runs-fails`` shows it failing
on a netlist with one output port inverted and on a listed difference that is not there.

Metal-only changes
------------------

From release 2.3 the layout holds groups of spare cells (specification, Spare cells). A small
change that these cells can build is made in the wiring alone. The spare cells are joined to the
logic, and every cell of the release, fill cells included, keeps its master and its place, so only
the masks from Metal1 to Metal5 and their vias change. The change is written by hand as a spare
patch, since the method above places new cells wherever the resynthesis needs them.

The start is the release's final database, ``final.odb``, because it is the only one that holds
the fill cells. On the release 2.3 layout, ``route.def`` and ``eco.def`` hold 35,285 and 35,299
components against 120,271 in ``final.def``. Neither has the 84,972 fill cells, and the route
stage also lacks the 14 cells of the release's ECO stage. A start from either would have to place
fill again, which need not land where the release has it, while ``[frozen]`` base_layers holds the
fill cells too.

Inputs
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - variable
     - meaning
   * - ``BUILD``
     - the release build folder whose ``final.odb``, ``final.def`` and ``final.v`` are the start
       (``build/flow``)
   * - ``METAL``
     - the stage's own folder (``build/metal``)
   * - ``METAL_PATCH``
     - the spare patch, ``eco/NAME.metal``
   * - ``METAL_RTL``
     - the RTL change that the spare patch stands for, a patch for ``patch -p1`` as ``ECO_PATCH``
   * - ``METAL_CONFIG``
     - the sign-off configuration (``eco/stw_metal.toml``)
   * - ``METAL_SIGNOFF``
     - the sign-off folder (``build/signoff/metal``)
   * - ``METAL_CHECKS``
     - the checks that ``metal-signoff`` runs, by default those listed under Sign-off below

Spare patch
^^^^^^^^^^^

A spare patch is a table with one row a line. Words are separated by blanks, and ``#`` starts a
comment. Names are those of the layout's final netlist, and the leading backslash of an escaped
Verilog name is dropped, so names can be copied from ``final.v``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - row
     - meaning
   * - ``new NET``
     - creates the net
   * - ``spare INSTANCE PIN NET``
     - takes a pin of a spare cell off its tie, or off its net, and joins it to an existing or new
       net
   * - ``move INSTANCE PIN NET``
     - moves an input of a functional cell to a new net

A spare cell is an instance whose name matches ``metal_spares`` in ``flow/settings.tcl``
(``spare_*``). Net names that the layout makes differ from one layout to the next. The output
of ``spare_n06_flop``, for example, is ``net72050`` on trial layout t1 and ``net72051`` on the
release 2.3 layout. A patch therefore holds only for the layout whose netlist it was written from.

Stages
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - what it does
   * - ``metal-synth``
     - applies ``METAL_RTL`` to a copy with ``scripts/eco_design.py``, writes its design file for
       the grade, and runs the release's ``synth`` target on the copy
   * - ``metal-route``
     - the stage itself (``flow/metal.tcl``), described below
   * - ``metal-wires``
     - compares the DEF with the start's: components, pins and supply nets must be the same
       statements, and the report lists the nets whose pins changed, the other nets whose wires
       moved and the layers with changed wires or vias
   * - ``metal-gds``
     - the GDS by ``flow/gds.py``, as the release makes it
   * - ``metal-signoff``
     - sign-off of the result with its own configuration and folder
   * - ``check-metal-fails``
     - the stage on bad patches made from the start netlist

The stage runs these steps on the start database:

#. The patch is checked against the database before any edit. Every instance and pin must
   exist, a spare row must name a spare cell and a move row an input of a functional cell and a
   new net, new nets must not exist yet and must each join a pin, and no pin may be named twice.
#. An incremental global route is opened, the new nets are created and the pins are joined.
   Spare gates and tie nets are dont_touch, which the database enforces on every connection, so
   the flag is lifted for the edit and set back afterwards.
#. Every touched net must have exactly one driver and at least one load. Only a tie may be left
   with no load, and it stays in place, open.
#. Only the touched nets lose their wires. The incremental global route is closed and the
   detailed router runs on Metal1 to Metal5.
#. Router markers and antenna faults are written to ``reports/metal_drc.rpt`` and
   ``reports/metal_antennas.rpt`` and counted in the log. Nothing is repaired, because a diode
   would be a new cell.
#. Every instance's master, place, orientation and placement status, and the net of every signal
   pin, are compared with the start. Any difference beyond the patch's own pins stops the stage
   with nothing saved.
#. ``final.odb``, ``final.def`` and ``final.v`` are written.

The router keeps the other wires where it can, and may move a few neighbours. On the release 2.3
layout it moved two nets beside the 13 that the trial patch touched (Runs, Metal-only ECO trial).
The upper metals cannot be held by lowering the top routing layer on the routed database. With
Metal3 as the top layer, in a run outside the flow on trial layout t1, the router took 9,424 nets
with wire above it to route again and ended with 47,512 markers after 12 minutes (Runs, Metal-only
ECO trial).

The RTL change is synthesized by the release's own ``synth`` target, with the release's options
and four threads. ``eco-synth`` does not serve here, since it stops at the 150 MHz grade and passes
none of the release's synthesis options, so that synthesis would keep registers that the release
synthesis drops or joins.

Sign-off
^^^^^^^^

``eco/stw_metal.toml`` is the 150 MHz configuration with the design file, netlist and layout taken
from the stage's folder, and a ``[frozen]`` table whose start is the release's final DEF. make
passes both folders to it as ``metal`` and ``release``. The table keeps ``base_layers`` (the same
cells and fill cells in the same places), ``pins``, ``outline`` and ``ports``. Note that
``[frozen]`` layers names the layers that must stay unchanged: listed, Metal1 to Metal5 each fail
on the new wires. The configuration holds the contact layer under Metal1 and the supply grid's
layers from TopVia1 up. The check's figures must read no cell added, removed, moved or resized, and
``nets_rerouted`` gives the nets whose wires changed.

``metal-signoff`` runs the logic checks (size, equiv, rtl, structure, crossings, frozen), the
layout checks (placement, macros, grid, routing, antenna), the decks and every timing check.
Equiv compares the final netlist with the resynthesis and rtl with the patched RTL. Power and
IR drop are not run, because no cell and no supply shape changes. The goals are not run either,
because the locked limits' goals need the bench's figures. The function checks (bench, coverage,
mutants, gatesim) judge the RTL change itself and are not part of this run.

``make check-metal-fails`` runs the stage on four bad patches made from the start netlist: a
spare row on a functional cell, a missing instance, a move to an existing net, and a move to a new
net with no driver. Each must stop the stage with its fault named and no database written. A test
script moves one cell a site in the start database, and the cell comparison must stop on it.

What release 1.1 showed
-----------------------

The ECO of release 1.1 added 1,535 cells and removed 535, rerouted 3,484 nets and moved no start
cell. Setup at the slow corner went from +0.659 ns to +0.312 ns, and the whole sign-off passed
(Runs, Release 1.1 ECO). It took nine attempts, and the rules above come from the eight that
failed:

- A cell with no start pin that starts at the core's centre needs enough rounds to reach its
  neighbours. With 8 rounds, one subtractor lay 300 um from its sensor, and its nets crowded the
  gap between two macros until the router gave up.
- A new flop's reset must come from its unit's reset tree. The synchronizer output that the patch
  names had one buffered copy, which then drove 43 loads and skipped the test-mode bypass.
- Start cells must be LOCKED as well as dont_touch in every repair. Otherwise ``[frozen]``
  placement fails on cells that moved one site.
- A new flop joined to the nearest leaf before legalization ended up to 183 um away, and seven
  flops on one leaf broke the clock slew limit. Placing each flop among the sinks of a leaf with
  room, two at most, cured it.
- Repair on placement estimates read setup at +0.34 ns where the extracted routes then read
  -0.78 ns at the new flops' inputs. A global route with the platform's via resistance, a tenth of
  the kit's, still read +0.09 ns. Setup is therefore repaired on a global route with the kit's via
  resistance, and again on the extracted routes.

The ninth attempt, which passed, also chose leaves within 50 ps of the median arrival, so that the
new flops widen neither end of the skew. The goals of release 1.1 were written after the first
attempts, and for the next change they are set from the patch before the first run. From the
patched copy to the GDS, the stages took 2 min 17 s at 7 threads in the clean checkout of release
1.1.

Limits
------

- A patch that removes a register is refused. Such a change needs its own handling of the
  register's scan chain and clock leaf.
- Every change of this method gets new cells. A change that the spare cells can build is made
  as a metal-only change instead (Metal-only changes).
- New flops are placed only on ungated leaves, so a change whose registers need a clock gate of
  their own needs a new leaf, which the method does not build.
- From release 1.2 on, synthesis may drop or join registers that are constant, equal or
  complementary from reset on. The resynthesis of a change uses the same options, so a register
  that the change makes equal to another may be joined with it and read as a removed register,
  which the patch then refuses. The fail checks (``make check-eco-patch-fails``) pass on the
  release 1.2 database, but no change has yet been made as an ECO on it.
