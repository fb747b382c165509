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

Port registers at the SLVT flavour
----------------------------------

Official run 20 (commit dd3ff83) still missed this hold in two of the three checks. The project's flat timing read
-4.4 ps in ``func`` at SS at ``u_config.buffer_ready`` and the flow's ECO read -6.2 ps, while sign-off's slack group
read +11.7 ps there and +1.55 ps at its worst path. The paths of that layout were read again in sessions of the layout
tool and of sign-off's timer, on the final netlist and SPEF (scratch probes, not committed).

The flops are not late. At SS the clock of ``u_config.buffer_ready`` arrives at 502.3 ps early and 589.3 ps late, that
of the input reference at 503.2 and 585.8 ps, and the mean of the top's 10,103 flops lies at 501.6 and 587.5 ps. The
89 ps above is the spread between the early and the late arrival of one tree of about 545 ps. A budget counted from a
reference pin gets no credit for the clock path that the reference shares with the capture flop (clock reconvergence
pessimism 0.0 in every report), so the hold against our own mean asks every configuration input for about 106 ps of
data path at SS: the spread, 10 ps of uncertainty and about 9 ps of hold time. The cascaded leaf adds nothing to this,
and no other leaf would take it away.

The flat check and the flow read the path 16 ps worse than sign-off:

- 12.8 ps at ``_64636_``, an OA331 whose A1 and B1 share one net. The layout tool, which runs the flow and the flat
  check, times inputs that carry one signal as switching together and reads B1 falling in 17.6 ps. Sign-off's timer
  takes the cell's arc without a condition, 30.3 ps, and the layout tool reads 30.3 ps too when such inputs are timed
  one by one. When the net falls both pull-up stacks of the gate open at once, so the shorter figure is the physical
  one, and the project's checks keep it.
- 3.4 ps at the reference. The flow picks one register for both corners, and the flat design's mean takes in the
  partitions' core flops. Both take a reference at 499.8 ps early (``u_stream.u_parser.window_tag[1][5]`` in the flat
  design), where sign-off picks ``u_stream.g_lane[3].u_bytes.word_count[1]`` at 503.2 ps.

On the flow's constraints the path had 4.8 ps to share on run 20's ECO database. Its hold needs 105.8 ps from the port
and the neighbours' setup allows 160.0 ps, while the path through ``_60986_`` (AO32), ``_64634_`` (NAND2) and the
OA331 takes 100.7 ps for a rising port and 150.1 ps for a falling one. The flop's setup time of 33.7 ps lies in that
budget. Repair had left 73 of the 81 port registers, the first scan flops behind ``cfg_valid``, ``cfg_data``,
``cfg_last`` and ``out_ready``, off the SLVT flavour by the end of the routing stage (``u_config.buffer_ready`` was
LVT when placed, SLVT after the tree and RVT when routed). The kit's SLVT scan flop sets up a rising D 12 to 14 ps
sooner at SS than the RVT one, at about the same hold time. With all 81 made SLVT on run 20's ECO database, the flow
read their windows (hold and setup slack together) 10.4 ps wider on average and 14.1 ps wider at
``u_config.buffer_ready`` (hold -6.2 to -5.8 ps, setup +0.9 to +14.6 ps). At these endpoints the routing stage's hold
repair had taken its buffers back, because setup repair could not win the slack back, and the ECO's hold repair, which
moves no cell, found no free sites beside them. Only the side branch step padded them.

Change tried
~~~~~~~~~~~~

The trials make every port register an SLVT scan flop in the top's ECO stage, before its repair on extracted wires,
again after it, and after the repairs of each round on sign-off's parasitics, so that the side branch step judges their
setup room with the faster flop. The stage report gives the count and the port registers' worst hold and setup. The
change touches the ECO stage alone, so the partition's stages keep their content stamps. It is kept as
runs/config_input_hold_slvt.patch (``git apply`` on a7c0d8a or later) and is not in the flow, since run 21's top meets
hold at these inputs in every check without it (README).

Results
~~~~~~~

Trial 1 is a copy of official run 20's build with the ECO stage alone redone on its routed top. Trial 2 builds the top
again from synthesis at commit a7c0d8a, with the mark queue's new RTL and the change, on run 20's partition views. The
control runs the ECO of a7c0d8a, without the change, on trial 2's routed top. All ran at ``THREADS=4``. The flat and
port checks are ``scripts/check_flat_timing.tcl`` and ``scripts/port_timing.tcl`` on each final layout, in the sessions
that make runs. Sign-off ran ``--only slack,clocks,electrical``.

.. list-table:: Top, ps
   :header-rows: 1

   * - Check
     - Official run 20
     - Trial 1
     - Control
     - Trial 2
   * - Flow ECO, hold after each round on sign-off's parasitics
     - -36.3, -8.9, -6.1, -6.2
     - -36.1, -0.1, +1.0, +1.0
     - -1.5, +1.9, +1.9, +1.9
     - -1.9, +5.7, +5.7, +5.8
   * - Flow ECO at the end, setup and hold
     - +0.8, -6.2
     - +1.8, +1.0
     - +2.7, +1.9
     - +10.2, +5.8
   * - Flow at ``u_config.buffer_ready``, hold and setup
     - -6.2, +0.9
     - +6.3, +1.9
     - +1.9, +2.9
     - +8.5, +13.5
   * - Flat timing, hold in ``func`` at SS and FF, ``shift`` at SS and FF
     - -4.4, +3.1, +4.6, +7.4
     - +8.9, +3.6, +16.3, +7.4
     - +6.5, +7.4, +10.4, +7.4
     - +12.7, +7.1, +17.5, +7.4
   * - Flat timing, setup in ``func`` at SS
     - +2.1
     - +2.1
     - +2.1
     - +2.1
   * - Port timing at SS, worst setup of ``cfg_*`` and ``out_ready``
     - +3.6
     - +5.0
     - +4.2
     - +11.3
   * - Sign-off, setup and hold
     - +13.2, +1.55
     - +13.1, +2.03
     -
     - +23.7, +7.24
   * - Sign-off, hold at ``u_config.buffer_ready`` at SS
     - +11.7
     - +10.8
     -
     - +12.9
   * - Port registers at SLVT, SLVT share of cells
     - 8 of 81, 8.3%
     - 81 of 81, 8.5%
     - 7 of 81, 7.5%
     - 81 of 81, 7.6%

Trial 1 meets hold in all three checks on the layout that missed it. On trial 2 the routing stage left the
configuration inputs 1.9 ps short of hold instead of 36 ps, and the control passes too, with less margin: the change
adds 3.9 ps of hold and 7.5 ps of setup at the end of the flow's ECO, 6.6 ps of hold and 10.6 ps of setup at
``u_config.buffer_ready``, and 6.2 ps of flat hold in ``func`` at SS. Port timing passed at SS, TT and FF in trials 1
and 2, and sign-off's slack, clocks and electrical groups passed on both. The worst sign-off hold of trial 1 moved to
``cfg_data[7]`` into ``u_config.g_entry[0].data[7]`` at FF (+2.0 ps in ``shift``, +2.2 ps in ``func``), an input entry
whose window lies between the neighbours' setup at SS and the own-mean hold at FF.

Not run
~~~~~~~

- The rest of sign-off, the record run, the clock, Gray and SLVT checks and the scan and gate simulations on the trial
  layouts. The SLVT share is the stage report's.
- No control on run 20's routed top beyond official run 20 itself, whose ECO is the control there.
- The flow and the flat check keep timing joint inputs as switching together, so they stay stricter than sign-off on
  such gates. The input entries' hold at FF stays within a few picoseconds in every check, because a buffer there adds
  about twice as much delay at SS, where their setup against the neighbours binds.
