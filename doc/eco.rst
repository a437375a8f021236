Functional ECO
==============

A functional change that arrives after hand-off is made as an ECO on the routed database of the
release. The change is resynthesized, compared with the routed netlist, and only the logic that
differs is added to the layout, with every cell of the release in its size and place. The routes of
the release stay as they are, and only the touched nets are routed again. Release 1.1 was made in
this way on the database of release 1.0 (Runs, Release 1.1 ECO), and its change has since been
folded into the RTL. The method below is the one that make runs on the release database of the
head.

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
- Every change gets new cells. Spare cells and metal-only changes are not part of the method.
- New flops are placed only on ungated leaves, so a change whose registers need a clock gate of
  their own needs a new leaf, which the method does not build.
- From release 1.2 on, synthesis may drop or join registers that are constant, equal or
  complementary from reset on. The resynthesis of a change uses the same options, so a register
  that the change makes equal to another may be joined with it and read as a removed register,
  which the patch then refuses. The fail checks (``make check-eco-patch-fails``) pass on the
  release 1.2 database, but no change has yet been made as an ECO on it.
