Equivalence of the placed netlist
=================================

``make ci-equiv`` proves ``build/flow/place.v`` (scan flops swapped and stitched, placement
repair and shared ties in) equal to the RTL. Both sides lose ``scan_out``, ``scan_en`` and
``test_mode`` are held at 0, and both start from a reset of ``prst_n`` and ``rrst_n`` held for 4
cycles. The macros are compared at their pins. The tool's settings are in ``tools/equiv.sh``.

Without the reset the check did not decide a netlist with one changed gate within 8 minutes and
ended with no answer, which fails but says little. With the reset the same kind of fault is found
in about a minute.

===================================================  ===========================  ======
netlist                                              verdict                      time
===================================================  ===========================  ======
``place.v``                                          equivalent                   15 s
``place.v``, first tie sharing (resets tied low)     not equivalent               75 s
``bad_gate.v`` (``make check-equiv-fails``)          not equivalent, ``out_eol``  80 s
===================================================  ===========================  ======

``make check-equiv-fails`` turns the buffer that drives one output port into an inverter of the
same size and expects the check to fail::

   bad_gate: rebuffer2319 drives out_eol and is now an inverter
   equiv: FAIL build/flow/bad_gate.v (exit 1), see /var/cache/stw/build/equiv_bad/run.log

The verdict lines of each run are kept in ``tools/logs/equiv.txt``.

Not covered: glitches on clocks and resets (the check runs with two clocks and no control rule),
the ``shift`` and ``mbist`` modes, and the netlists after the clock tree and routing.
