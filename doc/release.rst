Arjuno-STW release note
=======================

Release 1.0 of Arjuno-STW, the sensor stitching and distortion-correction block, is commit
2fab92a on main. A clean checkout of that commit rebuilds the signed-off layout with ``make
signoff`` and the views for the chip with ``make handoff``. The runs that released it are in the
Runs record "Release 1.0 runs".

Contents
--------

- RTL at freeze (commit 495f64c), ``TAPS`` = 6, with the reference model, the bench cases and the
  self-checking testbench
- constraints for the ``func``, ``mbist`` and ``shift`` modes, the sign-off configuration and the
  locked limits
- the flow from synthesis to GDS, with the fixed outline, the clock skew fix, the clock spread
  against virus-load hot spots and the ECO stage that checks its own reroute
- the project's own checks (scan shift, four-state reset, ``pclk`` skew, hold share, IR margin,
  BIST drop and energy, equivalence of the final netlist, TM2.bR, supply taps)
- the hand-off: GDS, LEF with antenna areas and an open keep-out below TopMetal1, Liberty per
  corner, final netlist, SPEF per corner, SDC per mode and the drop maps of both rails, each with
  its check
- the specification, interface note, unit note, review table, integration notes and run records

Results
-------

================================  ==========================================================
figure                            release run (``make signoff`` on a clean checkout)
================================  ==========================================================
sign-off verdict                  SIGNOFF PASS, 30 checks, locked limits compared
setup, slow corner                +0.659 ns
hold, fast corner                 +0.038 ns
pclk skew, slow / typ / fast      0.356 / 0.226 / 0.176 ns (0.6 allowed)
IR at 1.25 x virus, VDD / VSS     0.376% / 0.363% (2% allowed)
IR at 1.25 x BIST, worst group    0.327% VDD, 0.320% VSS (2% allowed)
power, virus window               55.61 mW
placed cells                      37,398 (ceiling 62,000)
DRC, LVS                          no marker, clean; extra rules no marker
line period, output, latency      2,080, 2,048 and 2,064 cycles
================================  ==========================================================

The release sign-off (``signoff run signoff/stw.toml --release``) on the same clean checkout gave
SIGNOFF PASS with 30 checks and nothing pending. It leaves the kit's extra DRC rules out for a
block of this size, so they were run once on the release layout with the variant configuration of
``make drc-extra``, and found no marker.

Open
----

Nothing stands in ``signoff/pending``. Not checked, or only estimated:

- the kit's density rules, which the configuration leaves off
- glitch power, electromigration, dynamic drop and IR at corners other than typical
- the macro power of BIST, which is an estimate from the Liberty's scalar energies, and the cell
  power of the BIST run, which comes from RTL activity
- two surviving mutants in the control draw, which change nothing at the ports that the interface
  note fixes
