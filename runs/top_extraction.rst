Top repairs timed on sign-off's parasitics
==========================================

The top's whole sign-off run on official run 11 (out folder build/signoff/plover_top, commit e4fcef2) failed on one
path that the flow read with 11.5 ps to spare after the ECO stage:

::

   fail setup/func/SS: -0.004236 ns (at least 0), u_stream.u_fifo2.used[0]$_SDFF_PP0_/QN to u_stream.u_fifo2.next_word[20]$_DFFE_PP_/D; 1 of 20975 endpoints miss, by 0.004236 ns in all

Cause
-----

We timed the final layout of run 11 in one session with sign-off's libraries and the ``func`` constraints, once on
the flow's final SPEF and once on the SPEF that sign-off had extracted. Nothing else changed between the two.

.. list-table:: ``used[0]`` to ``next_word[20]``, ``func`` SS
   :header-rows: 1

   * - Parasitics
     - Slack
   * - The flow's final SPEF
     - +23.9 ps
   * - Sign-off's SPEF
     - -4.3 ps (sign-off: -4.2 ps)
   * - ``flow/extract_top.tcl`` on the final DEF, with the kit's cut resistances
     - -4.3 ps

The whole difference therefore lies in the parasitics, and most of it on two long nets of the path. Their total
resistance agrees within 1%. Sign-off's extraction gives them 6 to 17% more capacitance, most of it coupling, and
keeps each long segment as one resistor, where the flow's cuts the wire into pieces of about 50 ohm.

.. list-table::
   :header-rows: 1

   * - Net
     - Flow, capacitance and wire delay
     - Sign-off, capacitance and wire delay
   * - ``net15659``
     - 47.4 fF, 52.3 ps
     - 50.2 fF, 63.4 ps
   * - ``net8840``
     - 27.3 fF, 29.6 ps
     - 31.9 fF, 44.1 ps

Derates, uncertainty, reconvergence credit and library setup agreed within 0.5 ps. This also explains run 9, where a
setup aim 10 ps higher in the ECO made the same path 22 ps worse at sign-off: the repair rebuffered it without seeing
what the long wires cost.

Fix
---

The ECO stage now ends with up to three rounds timed on an extraction of its own DEF that reproduces sign-off's SPEF
(``flow/extract_top.tcl``, read with one ``read_spef -corner`` for each loaded corner). Each round repairs hold, then
setup without removing buffers, legalizes only new and resized cells and routes again only the nets whose pins
changed. The final stage hands that SPEF on, so the flat checks and the port timing read the parasitics that
sign-off reads. Repair before the ECO still aims on the flow's own extraction. The layout tool's extraction, run with
the same rules and cut resistances, read one of the long nets of run 11 at 46.9 fF where sign-off read 49.6 fF, and
the top's path 28 ps faster, so these rounds run the open extraction that sign-off runs (tools/README.rst).

The same change set gives the stream, trigger and ``cfg_ready`` outputs the neighbours' lead at FF (44 ps) as a
negative minimum output delay, so hold repair pads them against the neighbours' clock, and keeps the core's M5 straps
one row from the SRAMs' edges, after a shorter partition outline had put one SRAM off the row grid and four M5
spacing markers at its south edge.

Results
-------

The scratch top (run 3: commit bf4b4d9 with the flow in the work tree, on a partition built from the work tree of
that hour) was timed by sign-off's slack group alone (``--only slack``, scratch out folder).
Official run 12 (commit 4c0eb6b) had the whole sign-off run (out build/signoff/run12a_plover_top, commit 5e703e5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Scratch run 3
     - Run 12
     - Limit
   * - ECO setup and hold, flow
     - +11.5 and +2.8 ps, the flow's extraction
     - +10.0 and +5.1 ps, sign-off's extraction
     - +12.2 and +2.4 ps, sign-off's extraction
     - 0
   * - Sign-off setup and hold, worst
     - -4.2 and +7.3 ps
     - +12.6 and +3.4 ps
     - +12.3 and +6.1 ps
     - 0
   * - Router violations, DRC judged by sign-off
     - 0 and 0
     - 0, not run
     - 0 and 0
     - 0
   * - Flat ``func`` SS setup and hold
     - +1.3 and +6.9 ps
     - +2.6 and +4.2 ps
     - +9.7 and +3.7 ps
     - 0
   * - Output hold against the neighbours' clock, worst, FF
     - -6.5 ps
     - passes
     - passes
     - 0
   * - ``cfg_*`` setup against the neighbours' clock, SS
     - -30.5 ps
     - -29.8 ps
     - -24.9 ps
     - 0

On run 12 the first extraction already met the ECO's aims, so no repair round ran (``signoff parasitics round 0:
wns 12.2 ps, whs 2.4 ps``). On the scratch run the rounds went:

::

   signoff parasitics round 0: wns 2.6 ps, whs -1.2 ps
   signoff parasitics round 1: 1215 nets routed again
   signoff parasitics round 1: wns 8.8 ps, whs 4.8 ps
   signoff parasitics round 2: 19 nets routed again
   signoff parasitics round 2: wns 10.0 ps, whs 5.1 ps

The sign-off run on run 12 then asked for the pending row of the old path to be removed:

::

   fail pending/setup/func/SS: nothing fails under the pending row plover_top:slack:setup/func/SS: remove the row

Not checked and still open
--------------------------

- The ``cfg_*`` and ``out_ready`` inputs still miss setup against the neighbours' clock at SS (-24.9 ps on run 12).
  Their hold buffers, which the own-mean hold check at FF asks for, are what that setup lacks.
- The flat ``core_clk`` skew reads 121.8 ps on run 12 with sign-off's parasitics and 112.0 ps on the layout tool's
  own extraction of the same layout, so the tree was balanced on the faster reading. It stays open.
- Repair before the ECO still reads long wires up to 15 ps fast. On the scratch run the first round added 461 buffers
  and routed 1,215 nets again on a routed design.
