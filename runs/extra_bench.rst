Output stall past the tag's wrap, and resets at the edge of a transfer
======================================================================

Two review rows and the reset cases of the requirements needed runs that the bench cannot hold in its 40 s: an output
stall past 745.8 us, where the 24-bit lane tag wraps, and resets placed cycle by cycle against a transfer. We run them
in an extra bench of ``plover_top`` (``make long-stall`` and ``make extra-resets``), with the partitions as RTL and the
testbench's four line transmitters. The bench makes its own CSI-2 packets at 4.5 Gb/s with the drift run's clock
offsets and skew, and enables slot 0 with an empty mask, so every header triggers. For each packet it checks the bytes,
the 48-bit ``out_tag`` against the time of the DI byte on its own time scale (at most 320 samples earlier, never later),
and ``out_tag`` against the ``trig_tag`` that the trigger path gave in real time. At the end it reads the counters.

The long stall holds ``out_ready`` low for 1,100,000 core cycles (782.1 us), 51,424 more than the tag's wrap. The two
bursts sent at its start stay in the store for up to 1,099,664 cycles, and one burst has its first packets before the
wrap and its last after it. Every one of the 92 packets leaves with the right tag. A copy of the stream path whose
parser takes the upper time bits from the timebase when it starts a burst, as the plan had it, fails on the second burst
of the stall, whose parsing starts only after the stall:

::

   ERROR burst 2 packet 14: out_tag 000001008758, expected within 320 samples before 34738.9
   ERROR burst 2 packet 14: out_trigger 1 and out_tag 000001008758, its trigger gave trig_tag 000000008758

Two reset runs showed behaviour that the documents did not state. After a lane reset the LP decoder waits for LP-11,
which counts once it has been seen in 4 lane cycles. A burst whose LP-01 starts within 5 lane cycles of the reset port
rising is therefore lost on every lane, as one deskew error, and every burst from 6 cycles on leaves whole. The
specification's own filter and reset timing give 8 cycles as the bound, which the run holds. A core reset whose end
comes 12 or more cycles before lane 0's SOT word reaches the elastic buffer keeps the burst. Where the burst's first
bits came before the reset ended, up to 128 samples before it, those words carry the cleared count, tags of 0 to 15.
Such words were thought to be dropped by the core reset rules. Both are listed as weaknesses in the Plover-CDR design
review, and neither calls for an RTL change.

.. list-table::
   :header-rows: 1

   * - Run
     - What it places
     - Result on the RTL of 3e80f78
   * - ``make long-stall``
     - a 782.1 us stall, 7 bursts, one across the wrap
     - pass, 92 packets, tags 0x2204 to 0x10d2018
   * - ``make long-stall-bad``
     - the same on the plan's tag extension
     - fails as it must, 16 errors in burst 2
   * - ``make extra-lane_access``
     - LP-01 0 to 12 lane cycles after each lane reset, 52 bursts
     - pass, 24 lost (0 to 5 cycles), ``DESKEW_ERRORS`` 24
   * - ``make extra-reset_overlap``
     - a lane reset from 24 cycles before to 24 after a core reset, mid-burst, 52 pairs
     - pass, every following burst whole with its triggers
   * - ``make extra-core_sot``
     - a core reset ending 30 cycles before to 10 after an SOT word, 3 phases, 123 bursts
     - pass, 57 kept and 66 lost, none with a wrong tag

Each run was also seen to fail. With the access bound at 5 cycles the lane run fails, and without the allowance for the
cleared count the core run fails on tags 0x8, 0xf and 0x6 of bursts whose DI byte came 0.1 to 10.0 samples before the
restart. The same four runs pass in Verilator, and the three reset runs also from three random start states there.

Not covered: one line rate, four lanes and the default settings. The runs use RTL only, and the netlists are held to
it by equivalence. The tag window is 20 core cycles wide, so a smaller tag error shows only where it also differs from
``trig_tag``. ``DESKEW_ERRORS`` is not judged in the overlap and core runs, where a reset may or may not count one.
