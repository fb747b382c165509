Unknown out_sop after reset
===========================

The four-state reset simulation (``make reset-x``) runs the top with the partitions as RTL, every register starting
unknown, and every reset released at its minimum length (Plover-CDR specification, Resets). From the 8th core edge of
the reset on, it checks for 1,500 core cycles that no control output is unknown and that the data outputs are known
whenever their valid is high. Its first run, on the RTL of commit 83802d3, failed:

::

   MISS out_sop is X at 15.642 ns, after the core reset     (core reset released at 12.798 ns)
   signal out_sop unknown in 412 cycles    FIGURE reset_x_misses 412    CHECK reset_x FAIL

In ``top_output`` the output register is free after the reset, so ``out_sop`` loads the start flag ``collect_sop``,
which had no reset value and stayed unknown until the first packet moved it, 412 cycles later. ``out_valid`` was low
throughout, so no consumer would have taken the beat, but ``out_sop`` is a control output and must be known. The run
with every data and handshake input unknown during reset (``make reset-x-inputs``) showed the same 412 cycles and
nothing else.

Commit 2c405f2 resets ``collect_sop`` to 0. A probe with that change passed both runs before it was committed, and
``make reset-x`` passed again on the RTL of commit 08db220.

.. list-table::
   :header-rows: 1

   * - Run
     - 83802d3
     - 2c405f2 and later
   * - ``make reset-x``, cycles with an unknown control output
     - 412 (``out_sop``)
     - 0
   * - ``make reset-x-inputs``
     - 412 (``out_sop``)
     - 0, on the probe before the commit

The bad case (``make reset-x-bad``, a copy of ``lane_status`` with its error toggle's reset removed) fails as it must,
with ``burst_error`` unknown on every lane. The packet mark ``packet_mark`` has no reset either, but reaches
``out_trigger`` only with ``out_valid``, so it is not a miss. Not covered: the simulator is optimistic about an unknown
condition in RTL (it takes the else branch), so a gate-level run could show more. Only the power-up reset of all domains
together is run, from an unknown start, with one burst in the 1,500 cycles.
