BIST power beside the virus run
===============================

Memory BIST runs March C- on the 14 macros in five groups (each sensor's three line stores, then
both phase tables), as review finding R8 asks. The IR sign-off covers only the virus window of the
workload run, so we measured the power and the static VDD drop of the BIST window on the same
final layout and parasitics, with ``make check-bist-power``.

Method
------

- The testbench runs ``+test=bist`` on the RTL in the simulator, with the kit's SRAM models under
  ``FUNCTIONAL``. The committed bench is unchanged. A second top, ``scripts/bist_window.sv``, dumps
  ``stw_tb.dut`` from the rising edge of ``bist_select`` (first group) to the rising edge of
  ``bist_done``.
- ``scripts/bist_power.py`` counts toggles and high time of every bit in that window and writes
  them as densities per ns with duties.
- ``scripts/bist_power.tcl`` reads ``build/flow/final.def`` (the same file as
  ``build/layout_b/final.def``), the typical Liberty of the cells and both SRAMs
  (``typ_1p20V_25C``), ``constraints/func.sdc`` and the typical SPEF of the sign-off run. Nets
  named after an RTL signal take its activity at their driver, and macro pins take the activity of
  the model port. All other nets are propagated by the timer.
- ``analyze_power_grid`` solves VDD with the five TopMetal2 VDD pins as sources (10 um, 1.2 V),
  taken from the DEF by ``scripts/supply_sources.py``.
- The check passes when total and macro power are each at most 1.25 times the virus figures in
  ``build/signoff/stw/report.json``.

Results
-------

The window ran from 113733.75 ns to 195363.75 ns, which is 10884 pclk cycles. The testbench
passed. The power report of the BIST window reads::

   Sequential             4.06e-03   1.31e-04   3.83e-06   4.20e-03  11.5%
   Combinational          4.81e-04   1.78e-03   3.79e-06   2.26e-03   6.2%
   Clock                  2.32e-03   2.46e-03   6.88e-07   4.78e-03  13.1%
   Macro                  2.53e-02   5.20e-07   1.88e-06   2.53e-02  69.2%
   Total                  3.22e-02   4.37e-03   1.02e-05   3.65e-02 100.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Virus window (sign-off run)
     - BIST window (this check)
     - Limit (virus x 1.25)
   * - Total power
     - 55.97 mW
     - 36.50 mW
     - 69.97 mW
   * - Macro power
     - 17.10 mW
     - 25.30 mW
     - 21.38 mW
   * - VDD static drop
     - 0.335 % (4.02 mV)
     - 0.283 % (3.40 mV)
     -

Each line store macro reports 1.85 mW and each phase table 1.55 mW. The check prints::

   FAIL bist_power: BIST window 113733.8 to 195363.8 ns (10884 pclk cycles): total 36.50 mW
   (limit 55.97 x 1.25 = 69.97), macros 25.30 mW (limit 17.10 x 1.25 = 21.38); VDD drop 3.4 mV
   (0.283%, virus run 0.335%); activity: 33890 signal bits, 5340 on nets, 3876 on macro pins

The total power and the VDD drop stay below the virus run. The macro power is 1.48 times the
virus figure, so the check fails on the macro limit.

Open points
-----------

- The macro figure is not yet understood. The clock-pin tables of the SRAM Liberty, weighted by
  the window's enable duties (0.235 for each line store, 0.059 for each table), give about
  9.6 pJ a cycle for a line store and 4.2 pJ for a table, which is about 16.5 mW for all 14. The
  report gives 25.3 mW, and the phase tables report almost as much as the line stores although
  they are enabled a quarter as long. Removing the activity of the data, address and mask pins
  of the macros left the macro power at 25.5 mW. With ``A_BIST_MEN`` held low on every macro and
  no macro pin toggling but the two clocks, the report still gives 11.6 mW for the macros, where
  the clock-pin tables give about 2.8 mW. The timer evaluates the ``when`` conditions from duties
  as if the pins were independent, while ``A_BIST_REN`` is the complement of ``A_BIST_WEN``, but
  that alone does not explain the difference. The FAIL verdict must not be taken as a finding on
  the design until the timer's handling of the conditional clock-pin power is understood.
- The activity comes from the RTL. Only 5340 of 38290 nets carry a dumped signal, and the rest are
  propagated, so the cell figures are less exact than the gate-level activity of the sign-off run.
  Glitch power is left out in both.
- The drop of VSS, the drop during the busiest group alone and electromigration were not
  computed. The IR figure is an average over the whole window.
- The check was seen to fail on ``tests/cases/bist_power_tiny.json`` (virus power 0.5 mW, macros
  0.1 mW) and on a missing report (``make check-bist-power-fails``). Because the real run also
  fails, no passing run has been seen yet.
