Release 1.1 change plan
=======================

Release 1.1 adds a programmable dark-level offset per sensor to release 1.0.
The four sensors have dark levels of their own, and without a correction every
seam blends two sensors whose black differs by a few codes. Each pixel of
sensor *s* becomes ``max(p - offset_s, 0)`` as it arrives. The register, the
access rules and the timing of a change are given in the interface note,
sections Dark-level offset and Registers, and the design in the specification,
section Dark-level offset.

The change arrives after hand-off, so it is made as a functional ECO on the
routed database of release 1.0. The released RTL, testbench and flow scripts
stay as they are, and ``make signoff`` still rebuilds release 1.0 exactly.

Logic change
------------

The subtraction and clamp sit between the ``sensor_pixel`` pins and the port
register of each sensor, with no added stage. The registers whose next state
changes are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - registers
     - change
   * - ``OFFSET`` (48 flops, new)
     - written by an accepted write to ``0x000B``, reset to zero, with an
       enable and no clock gate of its own
   * - sensor port registers ``pixel`` (4 x 12)
     - capture the corrected pixel
   * - register file response word
     - reads ``OFFSET`` at ``0x000B``
   * - register file status and ``FLAGS.refused``
     - ``0x000B`` is a known address, and a write to it needs the engine idle
       and BIST not busy

Everything else keeps its logic. The patch to the RTL, the reference model and
the testbench is kept in ``eco/`` and applied by make to a copy in the build
folder, never to ``rtl/``, ``model/`` or ``tb/``.

ECO steps
---------

Each step is a make target, and each writes its result to the ECO build
folder only after its own check has passed.

1. Synthesize the patched RTL with the release's synthesis script. Registers
   keep their names.
2. Compare the routed release netlist with the new netlist over their shared
   registers, ports and macro pins. Every register, clock gate, macro input and
   output whose function differs is found exactly, with a proof for each one
   that random patterns do not separate. The fan-in cone of each changed or new
   register is taken from the new netlist back to shared signals, and the gates
   of the old cones that no longer drive anything are swept.
3. Apply the patch to the routed database. Fill is removed. New cells are
   placed next to the pins they connect, with every cell of the start
   database locked, so only new cells can move. Each new flop joins an
   ungated ``pclk`` leaf net with fewer than 8 loads whose registers arrive
   within 50 ps of the median arrival, at most two new flops a leaf, and is
   placed among that leaf's sinks, so its clock wire is short, the skew keeps
   its ends and no tree level is added. It gets its scan twin, the nearest copy of its
   unit's reset tree with spare fanout and the nearest scan enable, and is
   stitched into a nearby ``pclk`` chain ahead of an existing flop, so no chain
   ends elsewhere. The new flops are shared out so that no chain grows by more
   than its share, and the longest chain stays within 5% of the shortest. The
   new logic is then repaired for load, slew and setup on a global route of the
   whole layout, with the start cells held in size and place.
4. Prove the patched netlist equal to the new synthesis before any routing,
   with the release's equivalence script: scan enable and test mode held at
   zero, registers paired by name and clock gates compared as enables. The
   scan stitching is proved by the scan-shift check on the final netlist, with
   the chain file that step 3 writes.
5. Route the touched nets incrementally. Setup is then read on sign-off's
   extraction rules and repaired on the routes, again with the start cells
   held, and each round routes what it changed. The release's ECO stage follows
   with the start cells held: repair of load, slew and hold in ``func``,
   ``mbist`` and ``shift``, incremental route, antenna repair and the same
   checks, with no database written unless they pass. Fill and GDS follow as in
   release 1.0.
6. Write every hand-off view of release 1.1 from the ECO database and run the
   hand-off checks of release 1.0 on them. The timing models change at the
   ``sensor_pixel`` inputs.

The ECO sign-off configuration names the patched design, the new synthesis
netlist and a ``[frozen]`` table whose start is the release database. It keeps
ports, pins, pin order, outline, placement and the clock tree, and lists each
exception with its reason. Its goals are the ECO's own targets below.

Targets
-------

The targets are estimated from the patch, which adds 1,100 cells, sweeps 535
and touches 1,907 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - bound
     - basis
   * - start cells moved
     - 0
     - every start cell is held during placement and repair
   * - cells added
     - 1,600
     - the patch's 1,100 cells, 400 buffers of the repairs before and after
       routing, and 100 of the ECO stage
   * - cells removed
     - 585
     - the 535 swept gates and 50 buffers that repair may remove
   * - nets rerouted
     - 3,800
     - the touched nets and as many again for the neighbours that the router
       moves

The first bound on added cells was 1,400, with 200 buffers for a repair on
placement estimates. That repair left setup misses on the routes, and its
replacement on global-route wires adds more buffers (Runs, Release 1.1 ECO).

Verification
------------

The reference model and the testbench gain the offset cases, and the workload
run sets small, odd offsets that differ per sensor, so that the new logic
toggles in the power-virus window without clamping most pixels. Its power is
compared with release 1.0, and the drop checks use the ECO layout's own
sign-off figures.

The released runs are run on the new RTL and netlist. With ``OFFSET`` at zero
the pixel path must behave as release 1.0. One difference is expected: the
``ring`` run of release 1.0 uses ``0x000B`` as an unmapped address, and the
release 1.1 testbench uses ``0x000C`` in its place. Every project check of
release 1.0 runs again on the ECO layout.
