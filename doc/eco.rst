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
   placed in free sites next to the pins they connect, with every cell of the
   start database locked, so only new cells can move. New flops get their scan
   twins. Each joins the nearest copy of its reset and scan enable that has
   fewer than 8 loads, and is stitched into a nearby ``pclk`` chain ahead of
   an existing flop, so no chain ends elsewhere. The new flops are shared out
   so that no ``pclk`` chain grows by more than its share, and the longest
   chain stays within 5% of the shortest. Their clock pins join the nearest
   ungated ``pclk`` leaf net with fewer than 8 loads, so no tree level is
   added.
4. Prove the patched netlist equal to the new synthesis before any routing,
   with the release's equivalence script: scan enable and test mode held at
   zero, registers paired by name and clock gates compared as enables. The
   scan stitching is proved by the scan-shift check on the final netlist, with
   the chain file that step 3 writes.
5. Route the touched nets incrementally, then run the release's ECO stage on
   the result: repair of load, slew and hold in ``func``, ``mbist`` and
   ``shift``, incremental route, antenna repair and the same checks, with no
   database written unless they pass. That stage may resize a start cell in
   place or add a buffer. Fill and GDS follow as in release 1.0.
6. Write every hand-off view of release 1.1 from the ECO database and run the
   hand-off checks of release 1.0 on them. The timing models change at the
   ``sensor_pixel`` inputs.

The ECO sign-off configuration names the patched design, the new synthesis
netlist and a ``[frozen]`` table whose start is the release database. It keeps
ports, pins, pin order, outline, placement and the clock tree, and lists each
exception with its reason. Its goals are the ECO's own targets below.

Targets
-------

The targets are estimated from the patch before the first ECO run on the
database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - bound
     - basis
   * - start cells moved
     - 0
     - every start cell is locked during legalization
   * - cells added
     - to be set from the patch
     - the patch's cells plus repair buffers
   * - nets rerouted
     - to be set from the patch
     - nets of added, swept and reconnected pins plus the router's neighbours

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
