First synthesis count and the choice of TAPS
============================================

We synthesized the complete RTL (commit 3096426) three times with ``tools/synth.tcl`` and
``constraints/func.sdc``, changing only the ``TAPS`` default of ``stw``. Cells are counted before
the scan swap and before any placement buffering, from each run's ``synth_results.rpt``.

=====  ==========  =========  ===============  ===================================
TAPS   cells       registers  area (um2)       worst slack at synthesis (ideal)
=====  ==========  =========  ===============  ===================================
6      29,641      5,620      1,451,982        -0.73 ns (FIR stage 1)
7      31,002      5,754      1,470,345        -0.96 ns (FIR stage 1)
8      32,372      5,844      1,487,005        -0.85 ns (FIR stage 1)
=====  ==========  =========  ===============  ===================================

The areas include the 951,177 um2 of the 14 macros.

Placement adds about 5,000 to 6,500 cells on top of synthesis (repair buffers, tie cells and
the scan swap's tie cells for flops without reset). The first placed runs, on a draft of the RTL from
before its last fixes, gave 38,670 placed cells at ``TAPS`` = 8 and 35,796 at ``TAPS`` = 6, with 1,423 tie cells
in both, which tie sharing has since cut (see the record of shared tie cells). Every setting
therefore places above the planned 31,000 cells, and ``TAPS`` = 6 is the nearest, so the RTL is
set to 6. The phase-table words keep 8 bytes, and the top two bytes of each word are unused.

The worst synthesis paths start at the phase-table capture registers and end in the first
multiplier stage. Placement repair closes them (setup WNS 0.00 ns at placement, slow corner,
ideal clocks), so no RTL change was made for them.
