Equivalence of the placed and final netlists
============================================

We prove a layout netlist equal to the RTL in two steps, both run by ``tools/equiv.sh``:

======  ==================  ==============================  ===========================================
step    reference           implementation                  registers
======  ==================  ==============================  ===========================================
rtl     RTL                 synthesis netlist               free, after ``prst_n`` and ``rrst_n`` are
                                                            held low for 4 cycles
layout  synthesis netlist   placed or final netlist         paired by name from the first cycle, every
                                                            clock gate taken as the enable of its flops
======  ==================  ==============================  ===========================================

Both steps hold ``scan_en`` and ``test_mode`` at 0 and compare the SRAMs at their pins. Because
the layout step is register by register from any state, the two proofs together cover the layout
netlist against the RTL from the reset. In the RTL step an unreachable case default (x in the RTL)
may take any value in the netlist. In the layout step the fill cells are dropped and the antenna
diodes, which only load a net, are left out. ``scan_out`` is compared in both steps, since with
``scan_en`` at 0 the AND gates on the stitched chain ends give 0, as the RTL does. The earlier
one-step job removed the port from both sides.

Each step has a budget of 600 s (``EQUIV_WALL_S``) and is stopped 120 s after it. Only a proof
passes. A difference, a step without an answer or a time-out fails the check.

- ``make ci-equiv`` proves ``place.v`` through ``synth.v`` of the same build folder.
- ``make check-equiv-final CHECK_NETLIST=path/final.v`` proves any final netlist through the
  ``synth.v`` beside it (``CHECK_SYNTH``), with the synthesis stages of the build folder as hints
  (``CHECK_STAGES``). The hints only steer the search and are not trusted. Without them the RTL
  step on this ``synth.v`` took 9 s, against 10 s with them.
- ``make check-equiv-fails`` turns the buffer that drives one output port of ``place.v`` into an
  inverter of the same size. That netlist must fail the layout step against ``synth.v``, and must
  fail the RTL step when it is given in place of the synthesis netlist.

Without the reset the RTL step did not decide a netlist with one changed gate within 8 minutes,
while with it the fault is found in about a minute.

Cause
-----

The clock-tree stage of "Clock skew, attempt 1" (section Fix) copies a clock gate, with the same
inputs, into each further clock region that holds its registers. In ``build/layout_c/final.v`` that
made 6 copies (four window slot gates, the BIST gate and the word gate of ``u_sensor3``). The
one-step job proves ``place.v`` of the same flow run in 8 s, but on ``final.v`` it ran out of a
900 s budget after 800 s. Its diagnosis named exactly the 6 copies as registers without a partner
in the RTL and left 2,160 register inputs undecided. Each copy is a latch that the RTL does not
have, and the search for a relation between free registers found none once the copies held states
of their own.

To confirm the cause we folded the copies back by hand (each copy removed and its clock net joined
to the output of the original gate). The same job then proved the folded netlist in 31 s, with
the scan flops, clock buffers, balance buffers, hold delay cells and fill all present.

Fix
---

The free search is needed only where synthesis restructures logic. Synthesis keeps every RTL
register as its own flop, and the layout stages keep those names, so the layout step pairs
registers by name and reads each clock gate as the enable of its flops. A copy of a gate then
gives the same enable as the original. The RTL step runs the job of ``place.v``, now with
``scan_out`` compared, on ``synth.v``, which has no copies.

Trials on ``build/layout_c/final.v`` (``build/equiv_dev``, 4 threads):

===============================================  ===========================  =========================
job                                              ``final.v``                  one gate changed
===============================================  ===========================  =========================
one step, free registers (job of ``place.v``)    no answer after 800 s        not run
one step, clock gates as enables                 no answer, stopped at 344 s  not run
one step, gate copies folded by hand             equivalent, 31 s             not run
one step, registers paired                       refused, x needs free flops  not run
layout step, copies taken as alike latches       equivalent, 2 s              no answer, 27 s
layout step, clock gates as enables (kept)       equivalent, 3 s              not equivalent, 2 s
===============================================  ===========================  =========================

Taking the copies as alike latches passed the good netlist but gave no answer on both bad ones
(the changed buffer and a copy on the wrong enable), so we kept the gates as enables.

Results
-------

Runs in ``build/equiv_dev`` with ``THREADS=4``, while other jobs loaded the machine. ``place.v``
and ``synth.v`` are from the same flow run as ``build/layout_c/final.v``.

===============================================  ======================  ==================  ======
netlist                                          rtl step                layout step         result
===============================================  ======================  ==================  ======
``layout_c/final.v``, before (one step)          no answer, 800 s        (none)              FAIL
``layout_c/final.v`` (``check-equiv-final``)     equivalent, 10 s        equivalent, 3 s     PASS
``place.v`` (``ci-equiv``)                       equivalent, 11 s        equivalent, 1 s     PASS
``bad_gate.v`` against ``synth.v``               equivalent, 10 s        differs, 1 s        FAIL
``bad_gate.v`` as synthesis netlist              differs, 63 s           equivalent, 1 s     FAIL
``final.v``, ``out_eol`` buffer as inverter      equivalent, 11 s        differs, 3 s        FAIL
``final.v``, copy of window 0 gate on the        equivalent, 10 s        differs, 2 s        FAIL
enable of window 1
===============================================  ======================  ==================  ======

``make check-equiv-final CHECK_NETLIST=build/layout_c/final.v BUILD=build/equiv_dev THREADS=4``
took 13 s in all::

   equiv: rtl step passes after 10 s
   equiv: layout step passes after 3 s
   equiv: PASS build/layout_c/final.v

``make check-equiv-fails`` (with ``-o place``, on a copy of the flow's ``place.v``) took 76 s::

   bad_gate: output7031 drives out_eol and is now an inverter
   equiv: layout step differs after 1 s, see build/equiv_dev/equiv_bad/layout/run.log
   equiv: rtl step differs after 63 s, see build/equiv_dev/equiv_bad_rtl/rtl/run.log
   check-equiv-fails: both steps of the equivalence check reject a netlist with one gate changed

The script printed the resolved build folder in these two lines, and prints the folder as given
since release 1.3, so they are shown relative to the project. The changed buffer shows as
``out_eol`` alone, and the copy on the wrong enable as 20 window 0 pixel registers. With a budget of 5 s the RTL step ended without an answer and the check failed.
The verdict lines of these runs are kept in ``tools/logs/equiv.txt``.

Not covered
-----------

- Glitches on clocks and resets (both steps run with two clocks and no control rule), and the
  ``shift`` and ``mbist`` modes. The scan shift and reset simulations were not rerun on
  ``final.v``.
- The layout step reads a clock gate as an enable, so the gate's latch is not compared. The RTL
  instantiates the same kit cell.
- A layout stage that renames, merges or copies flops will fail the layout step (no partner), not
  pass it.
- The outer time-out was not seen to fire. Only the budget's own stop was.
- The faults in ``final.v`` were run by calling the script directly. ``check-equiv-fails`` works
  on ``place.v``, which has no gate copies.
