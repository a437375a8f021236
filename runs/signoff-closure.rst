Closure: skew in the flow, the new ECO and the whole sign-off
=============================================================

Two open rows stood in ``signoff/pending`` after ``signoff-eco.rst``: ``clock_skew`` (0.771 ns at
the slow corner against 0.6) and ``bist_power``. This record follows the layouts that closed them.
Each was a full rebuild of the committed flow with ``make gds THREADS=8``, copied to a folder of
its own and signed off there with every mode and corner.

Runs
----

``closure-c`` took the skew change of ``clock-skew-1.rst`` into the flow (gate copies per region,
band and SRAM pin balance at global route), together with the fixed outline, the stacked trunk
drivers, the clock spread and the entry straps of ``ir-hotspots.rst``. The ECO stage was still the
old one. Sign-off (``build/signoff/c``, no ``--record``) passed every check but ``record``, whose
figures belonged to the old layout::

   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.59283, recorded as 0.10333 (within 0.15)
   SIGNOFF FAIL stw (not signed off): 29 passed; failed: record

``closure-d`` added the reworked ECO stage (``eco-correlation.rst``: via resistance from the kit's
LEF, every mode, 5% load and slew margins from the measured spread, hold margin 0, and a check of
its own reroute in each round) and the hooks file that holds the router's own commands. The ECO
needed one round: 8 cells added, 5 resized, 24 nets rerouted, no pin over its limit less the
margin, setup +0.520 ns and hold +0.022 ns in its own view. The whole sign-off ran with
``--record`` (flow at commit fb651b7)::

   PASS  electrical   28 of 28 items passed, 385 s
   PASS  slack        60 of 60 items passed, 409 s
   PASS  clocks       24 of 24 items passed, 624 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  lvs          11 of 11 items passed, 1355 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=55.606 period_ns=7.5 setup_slack_ns=0.65928 hold_slack_ns=0.038099 ...
   SIGNOFF PASS stw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make -k own-checks`` on the same layout and parasitics then passed every project check::

   PASS clock_skew slow_1p08V_125C: pclk skew 0.356 ns (limit 0.6) over 5427 sinks, 14 of them SRAM clock pins
   PASS clock_skew typ_1p20V_25C: pclk skew 0.226 ns (limit 0.6) over 5427 sinks, 14 of them SRAM clock pins
   PASS clock_skew fast_1p32V_m40C: pclk skew 0.176 ns (limit 0.6) over 5427 sinks, 14 of them SRAM clock pins
   PASS hold_share: 790 hold buffers (hold*), 10,015 of 659,972 um2 cell area = 1.52% (limit under 10%)
   PASS ir_margin: VDD 0.301% x 1.25 = 0.376%, VSS 0.29% x 1.25 = 0.363% (limit 2%)
   equiv: PASS build/layout_d/final.v
   PASS bist_power: static drop at 1.25 x BIST power, worst 3.93 mV (0.327%, limit 2% = 24.0 mV) on VDD in group2

The scan shift through all 8 chains, the four-state reset on the RTL and on ``final.v``, TM2.bR
and the supply taps passed as well.

Clean checkout
--------------

``make signoff THREADS=8`` from a clean clone of commit 0099398 (the closure commit, with the
recorded figures) rebuilt everything from synthesis, gave the same ``final.def`` as ``closure-d``
(same SHA-256), and ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

followed by every project check passing (scan shift, four-state reset, skew 0.356 / 0.226 /
0.176 ns, hold share 1.52%, IR margin 0.376% / 0.363%, TM2.bR, supply taps, equivalence of
``final.v``, BIST drop 3.93 mV and the BIST energy estimate). The clone lay outside the project's
folder, where the locked limits are not found, so ``lock`` was not applicable in that run; the
release run compares them (release record).

Figures
-------

============================================  ===============  ===============  ===============
figure                                        signoff-eco      closure-c        closure-d
============================================  ===============  ===============  ===============
setup, slow corner (ns)                       +0.103           +0.593           +0.659
hold, fast corner (ns)                        +0.022           +0.038           +0.038
pclk skew, slow / typ / fast (ns)             0.771 / 0.502 /  0.351 / 0.226 /  0.356 / 0.226 /
                                              0.384            0.176            0.176
IR at virus power, VDD / VSS (mV)             4.02 / 3.50      3.61 / 3.48      3.61 / 3.48
power (mW)                                    55.97            55.61            55.61
hold buffers, share of cell area              1.73%            1.52%            1.52%
placed cells, without fill and macros         37,509           37,396           37,398
sign-off verdict                              PASS             FAIL (record)    PASS
============================================  ===============  ===============  ===============

In ``closure-c`` the worst setup path was the SRAM DOUT capture of ``u_store2`` (+0.593 ns). In
``closure-d`` it is a clock-gate enable in sensor 3 (+0.659 ns), with the same DOUT capture next
at +0.677 ns. We did not trace why the ECO's changes moved the DOUT path by 84 ps.

Open points
-----------

- The flow reads the kit's cell Liberty and sign-off the platform's copy, an older release whose
  tables differ for 11 cells. The flow's setup is therefore 0.07 to 0.24 ns lower than sign-off's
  on the layouts measured, which is on the safe side.
- The repair on the detailed routes in the routing stage still extracts with the platform's via
  resistance, a tenth of the kit's. The ECO stage corrects for it, and the routing stage was left
  as it is.
- The kit's extra DRC rules are not part of this sign-off (see the release record).
