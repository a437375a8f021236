Shared tie cells at placement
=============================

Run ``make place`` on the RTL of two moments, before and after ``flow/share_ties.tcl``: with
5,841 flops, and at ``TAPS`` = 6 with 5,620 flops.

Cause
-----

Synthesis leaves one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for the whole block. The kit has no
flop without a reset pin, so the 4,016 flops that have no reset in the RTL get ``RESET_B`` tied
high, and the macros add 1,422 tied pins (``A_BM`` and ``A_BIST_BM`` of every macro, and
``A_DLY``). Placement repair then splits the constants in two ways:

- every macro pin gets a tie cell of its own (1,422 ties),
- the tied resets hang on a buffer and inverter tree behind the remaining tie.

The repair messages are kept in ``tools/logs/place-ties.txt``. The specification shares tie cells up to a fanout of 8.

Fix
---

``share_ties.tcl`` runs after repair in ``place.tcl``. It follows each tie through its buffers and
inverters to the pins that it holds, removes the tie and the tree, and gives every group of up to
8 neighbouring pins one tie at the middle of the group. Groups come from halving the pins along
the longer side, so they stay compact, and a group is split further while its half perimeter is
over 200 um (``tie_span``). The pins of a macro share ties only among themselves, so those ties sit
at the macro's pin edge. A constant that reaches a port keeps its own driver.

Repair would give each macro pin its own tie again in later stages, so the shared nets are set
dont_touch. Repair then reports the 176 ties on macro pins and leaves them.

Results
-------

=================================  ===============  ===============  ===============  ===============
placed cells (``place.odb``)       5,841 flops,     5,841 flops,     ``TAPS`` = 6,    ``TAPS`` = 6,
                                   before           after            before           after
=================================  ===============  ===============  ===============  ===============
tie cells                          1,423            795              1,423            703
buffers and inverters on ties      856              0                799              0
all placed cells                   39,223           37,739           36,332           34,813
=================================  ===============  ===============  ===============  ===============

The counts before are the counts after less what the script reports, because nothing else
changes between the two::

   share_ties: 1423 ties and 856 buffers and inverters behind them replaced by 795 ties for 5457 pins
   share_ties: 1423 ties and 799 buffers and inverters behind them replaced by 703 ties for 5233 pins

The first version of the script inverted the value of every later load on a net once it had met
an inverter, and tied the reset synchronizers' first stages low. The equivalence check found it
(``NOT-EQUIVALENT``, reset synchronizer data named as suspect), and the value is now computed for
each branch. The placed netlist after the fix is proved equal to the RTL (see ``equiv.rst``).
