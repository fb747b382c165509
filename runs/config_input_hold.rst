Hold at the configuration inputs
================================

Official run 19 (``make -k -j3 THREADS=8 RELEASE=1 signoff`` on a fresh clone of commit 85e67d5, the winner below 8
trackers and the stream path at a cut) built the partition as before: its synthesized netlist equals that of 9d15756,
and its layout and sign-off figures are official run 18's (setup +8.83 ps, hold +5.23 ps, ``SIGNOFF FAIL`` on the
mutant bar only). The top's netlist changed with the stream path, and its layout was built anew. The run was stopped
during the top's mutant group, once its slack group had failed; its other groups up to then passed.

What failed
-----------

The flow's timing ECO (``flow/eco.tcl``) ended with setup +2.5 ps and hold -36.3 ps. Each of its three rounds on
sign-off's extraction read hold -36.3 ps, and repair reported that it could not mend the two endpoints:

::

   signoff parasitics round 0: wns -5.5 ps, whs -36.3 ps
   [WARNING RSZ-0066] Unable to repair all hold violations.   (u_config.buffer_ready, -37.1 ps)
   signoff parasitics round 3: wns -5.5 ps, whs -36.3 ps

Sign-off's slack group failed hold in both modes at every corner, from ``cfg_valid``:

::

   fail hold/func/SS: -0.022741 ns (at least 0), cfg_valid to u_config.entry_valid[1]$_SDFF_PP0_/D; 2 of 21165 endpoints miss
   fail hold/func/FF: -0.008927 ns (at least 0), cfg_valid to u_config.entry_valid[1]$_SDFF_PP0_/D; 2 of 21165 endpoints miss

The second failing endpoint is ``u_config.buffer_ready`` (-20.3 ps at SS in sign-off's report).

Cause
-----

Sign-off's path (``timing/func/SS/hold.rpt``) launches at the input reference register's early arrival, 500.9 ps at
SS, and captures at ``u_config.entry_valid[1]``, whose clock comes through two leaf buffers in a row
(``clkbuf_leaf_53`` and ``clkbuf_leaf_265``) at 589.4 ps late-derated. The configuration flops therefore sit 89 ps
after the reference at SS, and hold binds there, not at FF. The path from the port is 82 ps through the input
buffer, a NAND2 and an AOI21, with no hold buffer. Repair would not buffer the port's net, whose other loads have
little setup room against the neighbours' launch, and the ECO's side-branch step placed one buffer of at most 12 ps
at FF, which could not cover 20 to 36 ps.

On the flow's constraints the window at ``u_config.buffer_ready`` is narrow: after the change below, the worst hold
path's pins read hold -6.2 ps and at most 9.8 ps of setup room (``_64634_/A``), 3.6 ps between the neighbours' setup
and the own-mean hold. The probe that read these figures loaded the ECO's database and its extraction in a session of
its own and is not committed.

Change
------

Commit 88eaeb4 lets the side-branch step chain up to six buffers at one pin where no single buffer covers the deficit,
each the slowest that the pin's setup room allows, judging the endpoint again after each, and walks back along the
input of the worst hold path that has the most setup room. On a copy of run 19's routed top with that stage alone
redone (``make THREADS=8 eco-top`` and ``gds-top``):

.. list-table::
   :header-rows: 1

   * - ECO round on sign-off's extraction
     - side buffers
     - flow wns
     - flow whs
   * - 0
     -
     - -5.5 ps
     - -36.3 ps
   * - 1
     - 5
     - -5.5 ps
     - -8.9 ps
   * - 2
     - 1
     - -5.5 ps
     - -6.1 ps
   * - 3
     - 0
     - -5.5 ps
     - -6.2 ps

The stage then reported setup +0.8 ps and hold -6.2 ps after its input swaps, and sign-off's slack and electrical
groups on that layout (``--only slack,electrical``) passed: setup +13.2 ps, hold +1.55 ps. The flow's constraints read
these configuration paths worse than sign-off's, by 16 ps at ``u_config.buffer_ready`` in run 19, so the flow's
figure stays open as row ``flow-plover_top-hold``. Official run 20 built both levels again from a fresh clone with the
change (README).

Not run
-------

- No change to the clock tree that would move the configuration flops off the cascaded leaf, which would widen the
  window. It would rebuild the top's tree and was not tried.
- The run on the copy judged slack and electrical only. The whole sign-off of the changed ECO is official run 20.
