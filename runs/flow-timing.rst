Flow timing against sign-off
============================

Before any area or power recovery, the flow was made to time the layout as sign-off times it, and
its last timing was compared with sign-off's on one routed layout.

What changed
------------

Three differences between the flow and sign-off were found in the flow's own files.

- **Cell Liberty.** The flow read the kit's cell Liberty (release 0.1.4), sign-off the platform's
  copy (0.1.3). Eleven cells differ, by up to 4 ps of delay and 15 ps of transition at the slow
  corner (run record Cells and power of release 1.1). Synthesis, every layout stage and every
  project script now read the platform's copy.
- **SRAM Liberty.** The platform's SRAM views write the output load limit as ``"6.4e-14"``, which
  the router reads as zero, where sign-off and the kit's copy read 64 fF. Read from the platform,
  placement repair saw 709 capacitance violations on SRAM outputs and buffered them. The flow
  therefore keeps the kit's SRAM views, whose tables are otherwise the platform's line for line.
- **Via resistance.** The platform's wire values give Via1 to Via4 2 ohm and the top vias a tenth
  of their LEF value, where sign-off sets the kit LEF's 20, 4 and 2.2 ohm before it extracts. Only
  the ECO stage restored them. ``set_wire_values`` now sets the LEF values in the estimates and in
  the database, so placement, clock tree, global and detailed route all see them.

Uncertainty and OCV come from the same SDC in the flow and at sign-off (0.225 and 0.05 ns on
``pclk``, 5% early and late derates), so they needed no change. ``make flow-timing`` now times the
final layout in each mode and corner, one session each, with sign-off's extraction rules and its
corner scaling (1.12 and 0.88 on capacitance), and ``make timing-correlation`` compares that with
sign-off's own tables (``scripts/timing_correlation.py``).

Runs
----

- ``base``: the flow as it was, on the RTL with the offset (commit a56ed67), ``make gds THREADS=8``,
  then sign-off ``--only slack,electrical,clocks``.
- ``r12a``: the corrected flow (commit 10e00b5, before any recovery), ``make gds THREADS=6``, then
  sign-off ``--only slack,electrical,clocks`` (all passed), ``make flow-timing`` and
  ``make timing-correlation``.

On ``base`` the flow's last view (the ECO stage) read 0.653 ns of setup in ``func`` at the slow
corner and 0.006 ns of hold at the fast corner, where sign-off read 0.886 and 0.030 ns. The flow
was 233 ps pessimistic on setup.

On ``r12a``:

=====  ======  =====  ========  ============  ========
mode   corner  side   flow WNS  sign-off WNS  diff
=====  ======  =====  ========  ============  ========
func   slow    setup  0.2648    0.2679        -0.0031
func   slow    hold   0.1201    0.1070        +0.0131
func   typ     setup  1.9771    2.0298        -0.0527
func   typ     hold   0.0710    0.0639        +0.0071
func   fast    setup  2.7742    2.7984        -0.0242
func   fast    hold   0.0306    0.0271        +0.0035
mbist  all     both   as func   as func       as func
shift  slow    setup  1.3564    1.4113        -0.0549
shift  slow    hold   0.1201    0.1070        +0.0131
shift  typ     setup  3.8090    3.8371        -0.0281
shift  typ     hold   0.0710    0.0638        +0.0072
shift  fast    setup  5.2048    5.2220        -0.0172
shift  fast    hold   0.0306    0.0272        +0.0034
=====  ======  =====  ========  ============  ========

TNS is 0 in both everywhere. The 20 worst setup endpoints of ``func`` at the slow corner:

==========  ========  =======  ===================================================
sign-off    flow      diff     endpoint
==========  ========  =======  ===================================================
0.2679      0.2648    -0.0031  ``u_store3.gen_capture[0].captured[46]``
0.6463      0.5842    -0.0621  ``u_mapper0.x[47]``
0.6584      0.5619    -0.0965  ``u_mapper1.x[47]``
0.6620      0.5833    -0.0787  ``u_mapper0.d2[47]``
0.6628      0.6101    -0.0527  ``u_sensor1.pixel[1]``
0.6630      0.5666    -0.0964  ``u_sensor0.pixel[10]``
0.6692      0.6125    -0.0567  ``u_sensor1.pixel[8]``
0.6746      0.5480    -0.1266  ``u_sensor0.pixel[5]``
0.6746      0.5518    -0.1228  ``u_sensor0.pixel[9]``
0.6827      0.6080    -0.0747  ``gen_lane[0].u_fir.gen_tap[1].high_product[15]``
0.6828      0.6081    -0.0747  ``gen_lane[0].u_fir.gen_tap[1].high_product[16]``
0.6870      0.6166    -0.0704  ``u_sensor0.pixel[3]``
0.6928      0.6166    -0.0762  ``u_sensor1.pixel[7]``
0.6970      0.6255    -0.0715  ``u_sensor1.pixel[9]``
0.7011      0.6550    -0.0461  ``u_sensor0.pixel[1]``
0.7017      0.6068    -0.0949  ``u_sensor0.pixel[2]``
0.7030      0.6615    -0.0415  ``u_sensor0.pixel[0]``
0.7064      0.6578    -0.0486  ``u_sensor0.pixel[4]``
0.7163      0.6732    -0.0431  ``u_sensor0.pixel[7]``
0.7170      0.6765    -0.0405  ``u_sensor0.pixel[8]``
==========  ========  =======  ===================================================

Causes of the differences over 20 ps
------------------------------------

Each was traced by timing the same layout in the router's timer with sign-off's own SPEF, and in
OpenSTA (the timer of sign-off) with the same files.

- **Extraction.** The flow extracts with the router, sign-off with OpenROAD, both from
  ``IHP_rcx_patterns.rules`` with the same cut resistance and scaling. Per net the router's
  capacitance is higher: median 3.7%, tenth percentile 0.3%, ninetieth 9.8%, 2.0% over all nets
  above 2 fF. With sign-off's SPEF, the router's timer gives ``u_mapper1.x[47]`` 0.6576 ns
  (sign-off 0.6584) and ``u_regs.flag_engine[0]`` in ``shift`` 1.4109 ns (sign-off 1.4113). This
  explains the mapper, FIR, ``shift`` and typical-corner differences, and the flow's 13 ps of hold
  optimism at the slow corner, where more load slows the early paths.
- **Delay calculation on the sensor ports.** On the paths from ``sensor_pixel`` through the
  dark-level subtractor, the router's timer still reads less slack with sign-off's SPEF
  (``u_sensor0.pixel[5]``: 0.599 ns against OpenSTA's 0.675 ns). It takes a rising path whose
  ``nand2_1``, ``a21oi_2`` and ``a221oi_1`` arcs it times 26 to 44 ps slower than OpenSTA does
  with the same slews and loads.

No fix was made. Both differences make the flow pessimistic on setup, by at most 0.127 ns, on
endpoints with more than 0.5 ns of slack, which setup repair does not touch. The worst endpoint of
``func`` and ``mbist`` agrees within 5 ps at the slow corner, where setup binds, and ``shift``,
with 1.4 ns of slack, is 55 ps pessimistic. Hold at the fast corner, where
it binds, agrees within 4 ps, and the flow repairs hold with a margin of 0.05 ns there. Replacing
the router's extraction or timer would move a step out of the flow's tools for a difference on the
safe side, so the differences stay, and this record states them.

Release layout
--------------

The same comparison on the release layout of release 1.2 (``make flow-timing`` on a clean clone
of b68d29c, whose ``final.def`` equals the release run's, against the release run's sign-off
tables) found the flow's worst setup 97 ps pessimistic at the slow corner (0.0827 against
0.1796 ns in ``func`` and ``mbist``), on ``u_store3.read_data[28]``, a long route from the SRAM
capture registers. With sign-off's SPEF read into the router's timer, that endpoint reads 0.1754
ns, so the difference is the router's extraction again. ``shift`` agrees within 15 ps at the slow
corner, hold within 18 ps at the slow corner and 5 ps at the fast corner, where the flow is the
optimistic one (0.0217 against 0.0168 ns). No fix was made, for the reason above: the flow errs on
the safe side for setup, and its hold repair keeps 0.05 ns in hand at the fast corner.

