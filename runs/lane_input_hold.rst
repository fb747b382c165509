Lane inputs held to their column buffer at the top
===================================================

Official run 14 (commit 5fb47e9) missed setup against the neighbours' clock at SS on three of the top's lane input
groups (``make port-timing``, build/ports_run14):

::

   FAIL lane_hs0/lane_launch0/setup -11.9 ps, lane_hs0[6] to u_lane0/hs[6]
   FAIL lane_hs1/lane_launch1/setup -12.2 ps, lane_hs1[6] to u_lane1/hs[6]
   FAIL lane_hs3/lane_launch3/setup -18.7 ps, lane_hs3[3] to u_lane3/hs[3]

      1.8  961.8 v lane_hs3[3] (in)
     29.9  991.7 v input3911/Y (BUFx2_ASAP7_75t_R)
     28.1 1019.8 v hold16484/Y (BUFx2_ASAP7_75t_R)
     29.0 1048.8 v hold16618/Y (BUFx2_ASAP7_75t_R)
   1030.1   data required time (711.0 + 19.8 at the pin - 20.0 + 319.3 from the partition's view)

The path from the port to the partition pin has 70.1 ps, and the two hold buffers took 57.1 ps of it. In all, 59 hold
cells sat on 55 of the 72 lane inputs of the top, one on 51 of them and two on four.

Cause
-----

We timed the same paths in sign-off's constraints at FF on run 14's final layout, through the partition's views:

.. list-table:: Hold on lane_hs3[3] at FF, run 14, ps
   :header-rows: 1

   * - Mode
     - Launch
     - Capture: pin, view's hold arc, uncertainty
     - Delay the top must add
     - Slack with the hold cells
   * - ``func`` (lane launch clock at the ``core_clk`` mean)
     - 292.5
     - 10.1 + 242.4 + 10.0 = 262.5
     - none (-30.0)
     - +65.5
   * - ``shift`` (``test_clk`` reference register, early)
     - 266.7
     - 83.8 + 170.4 + 10.0 = 264.2
     - none (-2.5)
     - +38.2

Sign-off therefore asks for no delay at the top beyond the column buffer. The hold cells came from the repair on
extracted wires in the routing stage. The repairs on global routes put none on these nets (a session that replayed
them on run 14's tree stage gave the same repair counts and left each lane input with its column buffer alone). The
routed repair read these paths tighter than sign-off reads the final layout: its ``core_clk`` reference, picked before
any wires existed, arrived 15.6 ps earlier at FF than at global routing (267.6 against 283.2 ps), and ``test_clk`` was
not yet trimmed by the ECO. It padded the paths to its margin.

The hold need itself lies inside the partition, whose views carry it in their arcs. At ``hs[6]`` at FF the gap between
the reference register's early arrival (265.2 ps) and the port register's late arrival (310.3 ps) is 45.1 ps:

- 26.0 ps of OCV on the path that both share, from the pin through the twelve delay cells, the mux and the root
  buffer. The budget launches from a reference pin, and the timer gives such a launch no common-path credit (0.0 ps
  in every report).
- 13.4 ps of OCV on the unshared part of the two clock paths.
- 5.7 ps because ``hs_port[0]`` to ``hs_port[7]`` hang on a leaf later than the reference (``hs_port[8]`` to
  ``hs_port[15]`` sit 0.6 ps earlier).

With 10 ps of uncertainty and 6.5 ps of hold time the input needs 61.6 ps. The port buffer and four or five hold
buffers give 67.3 ps at FF and 127 to 153 ps at SS, and the partition still meets the neighbours' setup at its pin
(+7.1 ps), so it keeps that padding. The lane trees leave 32.8 ps under the 640 ps cap flat (latest sink 607.2 ps) but
only 6.2 ps under the partition's own 610 ps share, so the tree target was not moved.

Fix
---

The routing stage holds every lane input path of the top, from the port through its column buffer to the partition
pin, as soon as the repairs on global routes are done. The nets and the buffer are fixed, so the repair on extracted
wires and the ECO leave them alone, and the partition carries the whole hold padding of the line inputs. The inputs
are named by a setting of the top, and the stage fails if a held path meets anything but buffers or fans out.

A first form held the paths from the end of the tree stage, with every column buffer set to BUFx2 RVT. It closed the
lane inputs as well (+29.7 ps at SS), but it changed the repairs on global routes from their first step, and with them
the configuration inputs' paths, whose window is narrow. Holding the paths after those repairs leaves the layout as it
was up to that point.

Results
-------

Trial t5 is a scratch build on commit fbce3ba with this change and an earlier form of the ECO stage's configuration
steps (``make THREADS=4 gds-top handoff-lane``). It was judged by port timing (``make port-timing-top``), sign-off's
slack group (``signoff run signoff/plover_top.toml --only slack``) and the flat checks (``make check-flat-timing
check-clocks`` with the final layouts). Trial E6, the same layout with the committed ECO stage, gave the same lane
input figures. Official run 15 (commit b5cc85f) is the clean run of the committed flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - t5
     - Run 15
   * - ``lane_hs0`` to ``lane_hs3`` at SS against the neighbours
     - -11.9, -12.2, +1.0, -18.7 ps
     - +45.2, +44.5, +45.2, +45.0 ps
     - +45.2, +44.5, +45.2, +45.0 ps
   * - ``lane_lp_*`` at SS against the neighbours
     - +33.8 ps and more
     - +42.6 ps and more
     - +42.6 ps and more
   * - Hold cells on the top's lane inputs
     - 59 on 55 inputs
     - 0
     - 0 (72 paths held with their 72 column buffers)
   * - Sign-off hold on the lane inputs at FF, ``shift`` and ``func``
     - +17.7 and +44.8 ps (``lane_hs2[0]``, one of the 17 without a hold cell)
     - +8.8 and +35.6 ps
     - not read
   * - Sign-off slack at the top, setup and hold
     - +15.9 and +5.6 ps
     - +18.4 and +4.2 ps
     - +18.4 and +4.2 ps
   * - Flat hold at FF, ``func`` and ``shift``
     - +5.6 and +6.9 ps
     - +4.3 and +6.9 ps
     - +4.3 and +6.9 ps

TT and FF pass at both levels. The configuration inputs are a separate item (The flow's timing against sign-off's).
On t5 ``cfg_data`` read -5.7 ps at SS against the neighbours at ``cfg_data[15]``, and +1.2 ps on E6.

Not checked and still open
--------------------------

- The top can no longer add hold delay on a lane input. Its hold there rests on the partition's padding and on the
  column buffer, +8.8 ps in ``shift`` at FF on this build, where the column buffers stayed at the fast threshold that
  the repairs on global routes left them. A partition whose views ask for more hold at the pin would fail sign-off's
  hold at the top.
- The partition's padding pays for 26.0 ps of OCV on its shared tree that no common-path credit returns.
- On t5 the Gray and SLVT checks passed (``make check-gray check-slvt``), but the flat ``tb_gray`` spread came to
  96.4 ps into ``u_lane0`` and 91.6 ps into ``u_lane1`` against 100 ps, where run 14's worst was 73.6 ps. The lane
  input paths share nothing with ``tb_gray``, and the cause was not traced here (it was later, run record Flat tb_gray spread into u_lane0). The electrical checks, scan shift and the
  four-state reset check were not run on t5.
