Planted faults in the offset logic
==================================

The dark-level offset subtracts each sensor's ``OFFSET`` field from its pixels ahead of the
sensor port register and clamps the result at zero (specification, section Dark-level offset).
Four mutant draws on the release 1.2 RTL placed two mutants in the ``OFFSET`` decode and none in
the subtraction, the clamp or the wiring of the fields (run record Mutants of release 1.2). We
therefore planted five faults by hand, four in the offset path and one in the test-mode bypass
of the reset synchronizer, where the draws left survivors. Each is a patch under
``tests/faults`` against the RTL at commit 3d8348c, and each has a ``[[fault]]`` entry in the
sign-off configuration that expects the bench to fail.

Faults
------

===============================  ==================  ==============================================================
patch                            module              change
===============================  ==================  ==============================================================
``clamp_removed.patch``          sensor channel      port register takes the 12-bit difference, no clamp
``offset_crossed.patch``         memory side         sensor 3 is wired to sensor 2's field
``subtract_off_by_one.patch``    sensor channel      ``p + ~offset`` with no carry in, which gives ``p - offset - 1``
``offset_write_swapped.patch``   register file       an ``OFFSET`` write loads the fields of sensors 1 and 2 crossed
``reset_bypass_inverted.patch``  reset synchronizer  ``test_mode ? stages[1] : reset_n_in``
===============================  ==================  ==============================================================

The off-by-one fault also shifts every pixel above zero when ``OFFSET`` is zero. The inverted
bypass acts on both synchronizers, so in functional use both reset ports drive their domains
directly, and in test mode the resets go through the two flops.

Bench on each patched copy
--------------------------

Each patch was first applied with ``patch -p1`` to a clean copy of the project, and the bench
was run on the copy with ``signoff run signoff/stw.toml --only bench -j 4``. The clean copy
passed 16 of 16 items in 106 s.

===========================  =============  ===================================================  ======
fault                        items passed   failing runs                                         time
===========================  =============  ===================================================  ======
clamp removed                14 of 16       ``workload``, ``seams_offset``                       114 s
offset crossed               14 of 16       ``workload``, ``seams_offset``                       111 s
subtract off by one          6 of 16        every run but ``ring`` and ``rreset``                123 s
offset write swapped         14 of 16       ``workload``, ``seams_offset``                       129 s
reset bypass inverted        15 of 16       ``rreset``                                           124 s
===========================  =============  ===================================================  ======

The first failing line of ``seams_offset`` under each offset fault, the off-by-one fault aside::

   clamp removed:   line 1 beat 0 (columns 0, 1): 0xfffffe, expected 0x000000
   offset crossed:  line 3 beat 1442 (columns 2884, 2885): 0xc18000, expected 0xc76000
   write swapped:   line 2 beat 480 (columns 960, 961): 0x053029, expected 0x000000

Under the swapped write the ``OFFSET`` read-back fails as well
(``read of 0x000b: 0x02340abc06780ef0, expected 0x023406780abc0ef0``). The inverted bypass is
caught by the ring node alone. It leaves reset at the first ``rclk`` edge after ``rrst_n``
rises, not two cycles later as the interface note requires (section Resets), and so it answers
the read whose first byte comes on that edge and which must be ignored whole::

   ERROR 231401.3 ns ring host: unexpected packet on ring_out, first byte 0x00
   ERROR at 231841.3 ns, cycle 30912: after a packet ignored whole: read of 0x0003 gave
     0x0000000000000001, expected 0x0000000000000005

Faults check
------------

``signoff run signoff/stw.toml --only faults -j 4 --out build/signoff/faults13`` ran on the
project with these patches and entries, the RTL and testbench of commit 3d8348c::

   PASS  faults       5 of 5 items passed, 510 s
           note: the project is over 3 GB, so its copies lack 212 built files of over 1 MB;
           a fault's needs = [paths] adds some

The items give each fault's first failing run, shortened here to the fault and its first line::

   offset_crossed         BENCH FAIL workload: 5625 mismatches (0 from the ring host), first:
                          line 0 beat 1440 (columns 2880, 2881): 0x037016, expected 0x04a01e
   clamp_removed          BENCH FAIL workload: 13396 mismatches (0 from the ring host), first:
                          line 0 beat 3 (columns 6, 7): 0x8cf824, expected 0xa338d6
   subtract_off_by_one    BENCH FAIL normal: 7812 mismatches (0 from the ring host), first:
                          line 0 beat 0 (columns 0, 1): 0x1000ff, expected 0x101100
   offset_write_swapped   BENCH FAIL workload: 10832 mismatches (0 from the ring host), first:
                          line 0 beat 480 (columns 960, 961): 0x2d62fc, expected 0x2e42fd
   reset_bypass_inverted  BENCH FAIL rreset: 3 mismatches (2 from the ring host), first: after a
                          packet ignored whole: read of 0x0003 gave 0x0000000000000001,
                          expected 0x0000000000000005

The check ran the bench six times, once clean and once for each fault, each on one thread and
taking 157 to 178 s. The bench reads only the sources, so the built files left out of the copies
do not matter to it. No whole sign-off was run, so the time that the check takes inside one was
not measured.

Weaknesses
----------

Two more patches were run on a copy with the same bench command and were not added as faults.
Both passed 16 of 16 items.

- The pclk synchronizer alone inverted (``u_prst_sync`` given ``~test_mode``), 139 s. In
  functional use the pclk domain then leaves reset at the first ``pclk`` edge after ``prst_n``
  rises instead of two cycles later, and no run sees it. The interface note gives the ring
  node's release time but none for the pclk domain, so the bench has no rule to check, such as
  the first sensor start of line that is taken after the release.
- The bypass removed (``assign reset_n_out = stages[1];``), 146 s. This is the open bench item
  for the reset bypass, because the testbench holds ``test_mode`` at 0.

The inverted bypass is therefore caught only through its functional-mode half and only in the
ring domain.

With the release 1.3 testbench
------------------------------

The testbench of release 1.3 (``runs/bench-1.3.rst``) gives the pclk domain a release cycle and
runs each reset in test mode, in the run ``resets_bypass``. Both weaknesses above are now caught:

- The bypass removed is the sixth fault, ``reset_bypass_dropped``.
- The pclk synchronizer alone inverted, on a copy of the project at commit 201254f, with
  ``--only bench -j 4`` (150 s), failed ``resets_bypass`` alone::

     BENCH FAIL resets_bypass: 2 mismatches (0 from the ring host), first: prst_n in functional
     mode: read of 0x0002 gave 0x0000000000000f00, expected 0x0000000000033c00

  It stays a hand-made case and not a planted fault, since ``reset_bypass_inverted`` covers the
  same line of the RTL.

``signoff run signoff/stw.toml --only faults -j 4 --out build/signoff/faults13b`` at commit
201254f, with the six faults and the release 1.3 testbench::

   PASS  faults       6 of 6 items passed, 562 s

======================  =================================================================
fault                   first run that fails
======================  =================================================================
clamp_removed           ``workload``, line 0 beat 3
offset_crossed          ``workload``, line 0 beat 1440
subtract_off_by_one     ``normal``, line 0 beat 0
offset_write_swapped    ``workload``, line 0 beat 480
reset_bypass_inverted   ``rreset``, a packet answered that must be ignored whole
reset_bypass_dropped    ``resets_bypass``, ``FLAGS`` after ``prst_n`` in test mode reads
                        ``0x33C00`` where ``0xF00`` is due
======================  =================================================================

Not run
-------

The faults were simulated in RTL alone, with no gate-level run, coverage or mutant draw. The
bench was run at ``TAPS`` = 6 alone. No fault was tried in test mode, because no run drives
``test_mode`` high.
