First route: detours around the macro rows
==========================================

Run ``make route`` on the first clock tree stage (leaf clusters of 8, ``-max_skew`` 0.3 ns, SRAM
hold fixed at the net roots), with no repair at global route.

What failed
-----------

After the clock tree the placement estimate met setup with 1.13 ns to spare. At global route the
worst path missed by 4.95 ns, and detailed routing closed with no violations but kept that
timing::

   Endpoint                                   Required  Actual   Slack
   u_memory_side.u_store3.read_data[44]/D        7.80   12.75   -4.95 (VIOLATED)
   u_memory_side.u_store3.read_data[45]/D        7.87   12.15   -4.28 (VIOLATED)

      6    0.371    1.910    1.338    6.905 v rebuffer10137/X (sg13g2_buf_1)
      1    0.402    5.996    5.145   12.050 ^ _49728_/Y (sg13g2_o21ai_1)

The net behind ``rebuffer10137`` joins pins less than 150 um apart, in channel B and in the north
band, but it was routed with 1,965 um of wire. The line-store rows block Metal1 to Metal4 and
Metal5 runs along them, so no wire crosses a row. A net between a channel and the north band must
go round through an end gap, which neither placement nor the clock tree builder sees.

The clock trees had the same fault. At global route the ``pclk`` latency over registers and
macro clock pins spread over 1.6 ns (0.31 ns at placement), and the ``rclk`` latency of the ring
input registers rose by 1.5 ns. Two branches show it:

===========================  ==========  ==============================
clock net driver             load (pF)   delay to next stage (ns)
===========================  ==========  ==============================
``clkbuf_3_2__f_pclk``       0.426       0.75
``clkbuf_5_1__f_rclk``       0.585       0.93 and 1.19 on the leaf
===========================  ==========  ==============================

Re-balancing the built trees on the global routes brought the ``pclk`` spread only from 1.54 to
1.43 ns, because the buffers stay on the wrong side of the rows.

Results
-------

=====================  ============  ===========  =============
                       after tree    global route  detailed route
=====================  ============  ===========  =============
setup WNS (ns)         1.13          -4.95        -4.95
setup TNS (ns)         0             -99.4        -98.4
hold worst (ns)        0.12          -0.84        -0.84
failing endpoints      0             91
router violations                                 0
=====================  ============  ===========  =============

Global route ended with 11,247 tracks over the adjusted capacity on 6,219 gcell edges, all
within the raw capacity, and 2.3% of the die above 100% at its tightest. The routed timing above
was still read from the global route estimate, because the extraction was not loaded for timing.
That was corrected in the next run.

What followed
-------------

- Clock trunks per region, so the tree builder never spans a row (``route-trunks.rst``).
- Setup and hold repair at global route, which alone took the data paths from -4.95 to +0.79 ns
  in a trial.
