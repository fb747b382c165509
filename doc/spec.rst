=========================
Plover-CDR specification
=========================

Plover-CDR recovers bit timing on the four data lanes of a MIPI D-PHY link from the oscilloscope's oversampled
comparator streams, decodes the packets and triggers on them. The clock lane is not probed. Each lane delivers 16
samples a lane cycle at 22.5 GS/s (44.4 ps a sample), so a lane cycle is 711 ps, and every clock of the block runs at
1.406 GHz in functional mode.

The block is built in ASAP7 as two levels. A hardened lane partition, ``plover_lane``, is placed four times
(``u_lane0`` to ``u_lane3``) and recovers the bits of one lane. The top, ``plover_top``, holds the deskew memories and
the packet logic. Ports and registers are tabulated in the Plover-CDR interface note, and the hand-off to the chip in
the Plover-CDR integration notes.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Cells, planned
     - Cells, measured
     - Outline
     - Utilization target
   * - ``plover_lane``
     - ``u_lane0`` to ``u_lane3``
     - 56,000 each, as placed
     - 37,493 placed, 38,986 routed (official run 15)
     - 2:1, 138.24 by 70.20 um
     - 68%
   * - ``plover_top``
     - one
     - 36,000 of its own, and 8 SRAMs
     - 42,945 synthesized, 53,157 routed (official run 15)
     - die of 196.45 by 289.71 um less the four partitions
     - 62% of its own region

Supported line rates are 1.5 to 5.6 Gb/s a lane. A unit interval (UI) is then 15.0 down to 4.02 samples, and every
lane cycle carries between 1.07 and 3.98 bits, so one to four bits are taken a cycle.

Lane partition
==============

Everything up to the elastic buffer runs on the lane's own clock. Every stage is registered, and data flows from the
west edge, where the samples arrive, to the east edge, where the lane words leave on ``core_clk``.

Sample input
------------

The port registers take ``hs[15:0]``, ``lp_dp`` and ``lp_dn`` every lane cycle. Sample ``hs[0]`` is the earliest.
The word is copied, together with the last sample of the previous word, into one register per pair of trackers, so
that no net fans out to more than two trackers. Synthesis must keep these copies apart, since it would otherwise merge
equal registers and put about 50 loads on every bit.

LP decoder and bursts
---------------------

The LP bits are filtered, and a state counts only after it has been stable for 4 lane cycles. A burst opens on an LP
exit, which is exactly the sequence LP-11, LP-01, LP-00. The burst closes when the filtered state returns to LP-11.

- LP-10 after LP-11 is an escape or turnaround entry. It opens no burst, and the decoder follows the line until LP-11.
- Any other sequence opens no burst.
- The LP exit re-seeds every tracker and starts the HS-settle count (``TRACKER`` bits 31:24, in lane cycles).
- From the LP exit until the HS-settle count ends, every tracker holds its seed phase and UI, and the sync search is
  off. The comparators read noise in LP-00, which would otherwise move the loops before the sync arrives.

The HS-settle default is 160 lane cycles (113.8 ns). A D-PHY receiver must ignore the line from the start of LP-00
for between 85 ns + 6 UI and 145 ns + 10 UI (MIPI D-PHY specification, global operation timing parameters,
T\ :sub:`HS-SETTLE`). Over 1.5 to 5.6 Gb/s that window is 89 to 147 ns, or 125 to 206 lane cycles. We take 160,
near its centre. The LP filter and the port registers add 6 lane cycles (4.3 ns) on top, which still fits.

Phase trackers
--------------

Each lane has ``TRACKERS`` trackers (10, chosen within the accepted 3 to 10 as Choice of TRACKERS explains). A tracker
is a second-order digital loop with a phase accumulator and a UI register in samples, unsigned 4.8 fixed point.

- At re-seed, tracker ``k`` starts at the configured UI, with its first bit centre ``k/TRACKERS`` of a UI, less half
  a sample, after the first sample of its first word. While the HS-settle count runs, the tracker starts again from
  this seed in every word, and its first word is the sample word that the port takes HS-settle + 6 lane cycles after
  the first of the four LP-00 samples that open the burst. The fraction is rounded to the nearest 1/256 and the
  centre taken down to 1/256 sample, the resolution of every position. A tracker takes the sample nearest each bit
  centre, the later one when the centre lies halfway.
- Every lane cycle it classifies each transition in the word as early or late against its own bit grid and registers
  the two counts.
- The next cycle it updates phase and UI from the registered counts, with a proportional term of
  UI / 2\ :sup:`s + 3` (``s`` in ``TRACKER`` bits 15:12) and an integral term shifted by bits 19:16. This update
  closes in one lane cycle (Plover-CDR requirements, item 9).
- The bit grid for the next word is computed in a third cycle, so the loop is three lane cycles long.
- The tracker takes up to four bits a cycle at its bit centres and searches its own bit stream for the sync sequence
  00011101.

Winner and lock
---------------

A tracker reports the centre at which it took the last bit of the sync, in sixteenths of a sample rounded down.
Selection waits one lane cycle after the first report, because that bit can straddle two words, and the trackers that
sample it in the later word report a cycle later, with their centres counted 16 samples on. The group is every tracker
that reports in the first cycle or the next. From then on the winner's bits after the sync go to the packer. Every
tracker's bits pass a short delay line while the choice is made, 4 lane cycles from 8 trackers on and 5 below, so no
bit after the sync is lost.

With 8 trackers or more, the delivered 10 included, the group is ordered by reported centre, the lower tracker number
first on equal centres, and the middle tracker of the group samples nearest the eye centre and wins. For an even count
the two middle trackers lie on either side of the point halfway between the first and the last sample that the group
took (whole samples), and the one whose reported centre is nearer to that point wins, the later one on a tie. If that
tracker has not yet set its lock flag, a group member next to it in this order whose flag is set stands in: the other
middle tracker first, then the tracker one place after the middle (after the upper one of an even group's pair), then
the tracker one place before it (before the lower one of the pair). For a group of all trackers the other middle
tracker starts 1/T of a UI from the eye centre, a neighbour of an odd group's middle tracker 3/(2T) and a neighbour
outside an even group's pair 2/T, at most a quarter UI in each case, before the centre estimate's own error. A group
that lost a tracker moves the middle by half a place, 1/(2T) of a UI, and so does each report of a later bit that it
took in (design review, Winner stand-ins).

Below 8 trackers the tracker spacing is too coarse for that rule. Under jitter a tracker near one edge of the eye can
miss the sync while the one at the same distance on the other side takes it, and a tracker that misread the sync can
find the pattern on a later bit and report in the second cycle. The middle by rank then moves by up to half a UI.
Jitter that moves the sync's three edges to one side by half a sample and the data edges the other way also places
the data's eye up to a sample off the sync's, where the group forms. Below 8 trackers the choice therefore reads a
reference grid (``lane_edge_grid``):

- The grid is a bit grid at the configured UI without a loop, placed on the burst's first transition after HS-settle.
  The line holds HS-zero until the sync, so that is the sync's edge into its bit 3. The grid reads the port
  register's word, a cycle ahead of the trackers' copies.
- Under jitter of up to half a sample on every edge, with edges seen on whole-sample boundaries, every transition
  lies less than 2 samples from its own edge of the grid, which is less than half of the shortest UI. Each transition
  therefore belongs to the grid edge nearest to it, and the grid measures how late it lies, in sixteenths of a sample.
- The grid keeps the latest and the earliest transition against it, over the sync's three edges and the data edges
  seen so far. Every edge lies within half a sample of its ideal place, so the ideal grid lies as far from the latest
  as from the earliest, and the eye centre is off the grid's centre by the middle between them.
- Each reported centre is taken relative to the grid's centre of the sync's last bit, 4.5 UI after the first
  transition, in quarter samples. The group member whose centre lies nearest to the eye centre wins, where a member
  without its lock flag counts half a sample farther, and the lower tracker number on equal distances.

The choice is made in the second of two ``RANK`` cycles, from the grid as it stands then, so it takes one more lane
cycle than from 8 trackers on. Its inputs are registered after the group is known, and the lane's latency is one lane
cycle longer (Latency, Trigger).

From 8 trackers on the grid is not built. A form of this choice there, with the middle rule kept where the data edges
agree with the sync's, lost no data bit in the placed sweeps and locked late only where the middle rule does too, but
its netlist does not fit the partition's outline (run record Winner by a reference grid).

The reference model of the winner holds the rule of 8 trackers and more at every tracker count, so it matches the RTL
from 8 trackers on, the delivered 10 included, and not below.

From 8 trackers on, jitter that moves the sync's three edges to one side by up to half a sample, and the data edges the
other way or alternately, still gives wrong data bits or a late lock in some bursts. The sync's edges then place the
group around an eye up to a sample away from the data's. A group member whose bits are all right existed in every
such burst seen, so the loss is one of choice (run record Winner under placed jitter). The placed sweep of that
record, six patterns at UI 4.02, 4.133 and 4.5 and 18,000 bursts a count (13,200 at 9 trackers), lost these bursts:

.. list-table:: Bursts lost under placed jitter of half a sample, of 18,000, from 8 trackers on
   :header-rows: 1

   * - TRACKERS
     - 8
     - 9
     - 10
   * - Wrong data bits
     - 186
     - 58
     - 10
   * - Lock later than the bound only
     - 0
     - 9
     - 7

Below 8 trackers the placed sweep and the fast sweep of random jitter lost no burst in the runs of the run record
Winner by a reference grid.

Lock is a status. Each tracker judges its early/late balance over windows of 4 transitions, on-time ones included.
A window with an early and late count that differ by no more than the lock threshold (``TRACKER`` bits 23:20) sets the
tracker's lock flag, which holds until the burst ends. ``burst_locked`` is the winner's flag from the selection on. A
burst that ends without a sync gives one ``burst_error`` pulse.

The lock time runs from the sync's first edge (the 0 to 1 edge into its fourth bit) to the end of the sample word
whose transitions complete the winner's first balanced window. The requirements fix it at two points, 48 UI with 8
trackers and 128 UI with 3 (Plover-CDR requirements, item 4). For ``TRACKERS`` = T the middle tracker starts within
about 1/(2T) of a UI of the centre of the samples that the group took. Without jitter that centre lies within half a
sample of the eye centre. With jitter a tracker near one side of the eye can miss a sync bit while the one at the same
distance on the other side takes it, so the centre can be most of a sample off at 4 samples a UI. The middle tracker
then fails its first windows, and the window open at the choice can still hold transitions judged before its
corrections reached the grid. Its neighbours, 1/T of a UI to either side, see the same edges, and one of them has often
met a balanced window by then. From 8 trackers on the stand-in rule takes that one, which locks the lane at the choice.
Below 8 trackers the grid's choice counts a member without its lock flag half a sample farther, and otherwise the lane
waits for the winner's own balanced window. Under random jitter the bound below was measured to hold at every tracker
count from 3 to 10 (run records Winner below 8 trackers and Winner by a reference grid). From 8 trackers on placed
jitter can delay the lock past it (the table above).

A tracker outside its on-time zone sees every transition of a word on one side. The loop then takes its strong phase
step, a sixteenth of a UI, even when the word holds a single transition, and it corrects at most once every three words
because of its latency. At 3 bits a word the balance is mostly 1, so without the strong step a grid half a sample off
would move only a thirty-second of a UI every three words. The lock time therefore grows as the tracker spacing does.
We take the bound as a straight line between the two fixed points, 16 UI a tracker, which lies above the 1/T curve
through them. Above 8 trackers the bound stays at 48 UI, since the requirement asks no more than that of 8.

.. list-table:: Lock bound in UI from the sync's first edge
   :header-rows: 1

   * - TRACKERS
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Lock within (UI)
     - 128
     - 112
     - 96
     - 80
     - 64
     - 48
     - 48
     - 48

The bound holds for random data, a line rate within 300 ppm of the configured UI, jitter of up to half a sample on every
edge and the default gains. It applies at the lane. At the port, ``burst_locked`` may rise up to 9 cycles later: 4 lane
cycles to the lane's status register, once the winner is chosen, and 5 core cycles for the crossing and the output
register.

The lock threshold defaults to 3. The on-time zone of a tracker is one sample boundary wide: the boundary just before
the first sample at or after the grid's edge, halfway between two bit centres. A transition between a centre and that
zone is late, and one after it is early. Under jitter a centred winner therefore often fails a window at a threshold
of 2. At 3 a window fails only when all four transitions fall on one side, which an unlocked tracker always shows.

Packing and tags
----------------

The packer builds the 64-bit lane word, whose fields are listed in the Plover-CDR interface note, section Lane word.
A word closes when it holds 32 bits, or with the bits of its 11th lane cycle, counted from the cycle of its first bit,
whichever comes first. The first word after the sync carries SOT, and the last word of the burst carries EOT.

Bits are packed as they come, and the word that is open when LP-11 is seen is closed as the EOT word. The HS trailer
(the inverse of the last data bit, held for at least 60 ns) therefore reaches the top, which removes it by the
held-header rule below. The lane does not cut the trailer itself. It would have to hold back every bit after each
transition until LP-11 or another transition, at least 84 lane cycles, and a header followed by a long run of equal
bits would then reach the top with no bound on its latency.

The timebase synchronizer takes the top's 20-bit Gray count through three flops into ``lane_clk`` and converts it to
binary. A word's tag is that count times 16 plus the sample index of the word's first bit, modulo 2\ :sup:`24`, in
samples. The count is the one synchronized when the sample word was at the port register. A first bit that was taken
from the previous word's last sample gets the count less one and index 15. The tag lags the timebase by the
synchronizer's latency, which is the same for every lane within one core cycle (16 samples). Words that start at the
same instant on two lanes therefore carry tags that differ by at most 16 samples plus the skew between the lanes.

Elastic buffer
--------------

The elastic buffer is an 8-word asynchronous FIFO with Gray pointers. Its read side and the output register are on
``core_clk``, so every output of the partition leaves a ``core_clk`` register. The core side reads a word in every
cycle in which one is present, and the top accepts every word.

Tracker settings
----------------

The top sends ``TRACKER`` to each lane over ``set_data`` with a request and acknowledge pair. The lane loads the
settings only while no burst is open, so a burst runs wholly on one set. A UI outside 4.0 to 15.0 samples is loaded as
the nearer limit. The rules, including the reset cases, are in the Plover-CDR interface note, section Settings bus.

Top
===

All top logic is on ``core_clk``. The lane words feed two paths. The trigger path never stalls, so its latency holds
whatever ``out_ready`` does. The stream path stores the words and can be held by the output.

Timebase
--------

The timebase is a 44-bit binary count of core cycles, cleared by the core reset. Four Gray registers of its low 20 bits
(``u_timebase.u_tb_gray0`` to ``u_tb_gray3``, kept apart in synthesis) sit next to their partition's pins and drive ``tb_gray``.
The upper time bits of each burst are taken when its SOT word enters the top and are kept with the burst, so a packet's
48-bit tag is right after a stall of any length.

Trigger path
------------

Each lane's words pass a register deskew of 16 bytes (four full words) that aligns the lanes on their SOT words, with
the window test of the deskew controller below. A byte assembler per lane, the de-interleaver, a header tracker that
follows WC from one header to the next, the ECC check and the eight-slot matcher follow. The header tracker applies the
same protocol and held-header rules as the stream parser, so both paths see the same sequence of headers in a burst. The
trigger path also gives up a burst when a lane's byte queue fills, when an active lane gives no byte for 63 cycles while
the burst runs, or when an active lane's ``lane_ready`` falls. A burst that it gives up before its first bytes leave
loses its SOT bytes with it, so every lane of the burst drops the rest of it through its EOT.

The trigger path takes the lane set and protocol of a burst in the cycle that the store writes lane 0's time word, and
holds them until lane 0's SOT byte leaves its queue, or until that queue refuses the SOT byte for want of room. Between
bursts it follows ``CONTROL`` a cycle late. A lane's SOT byte is tested against the window only while no later SOT word
has arrived on that lane, so the test always uses the tag of the SOT word at the queue's head. An older SOT byte that a
later one follows is dropped with the rest of its burst on that lane, and the wait for the other lanes starts again from
that drop.

Each slot compares the corrected header under its mask. A match of an enabled slot raises ``trig_valid`` for one cycle
with the matching slots and the packet's tag. The result of every header, matched or not, is queued for the stream path.
A held header that turns out to be trailer neither triggers nor is queued. An uncorrectable header never triggers,
and the trigger path drops the rest of its burst.

Deskew store
------------

Each lane has two ``fakeregfile_128x64`` two-port SRAMs, 256 words, with address bit 7 choosing the SRAM. Both SRAM
clocks are ``core_clk``, each behind its own clock gate, so that an idle SRAM is not clocked. If a
lane's FIFO fills, writing stops on every lane for the rest of that burst, and the overflow counter counts the burst.
What was stored before the stop leaves in order, and the burst ends there.

Deskew controller
-----------------

The controller releases the lanes of a burst together. The active lanes are lane 0, lanes 0 and 1, or lanes 0 to 3
(``CONTROL`` bits 1:0, taken at the start of each burst).

- Words at the head of an idle lane that are not SOT words are dropped.
- When the first SOT word reaches the head of an active lane, the controller waits for an SOT word on every active lane.
- The lanes are released together when every active lane shows an SOT word and every SOT time lies within the window of
  the earliest one. The window is ``DESKEW`` bits 11:0 in samples, and values above 224 act as 224 (see Sizes and
  margins).
- The wait times out after the window, in core cycles and rounded up, plus ``DESKEW`` bits 23:16. With the defaults
  (180 samples and 32 cycles) that is 12 + 32 = 44 core cycles. The wait counts only cycles in which no active lane is
  still discarding an older burst, so a kept SOT word is not timed out behind a backlog.
- SOT words within 2,048 samples (91 ns) of the earliest one belong to its burst. The next burst's SOT follows at least
  355 ns later, so a later SOT word belongs to a newer burst.
- On a time-out or a time outside the window, only the lanes whose head SOT word belongs to the failed burst are
  discarded, each up to its EOT word or its next SOT word, whichever comes first. A lane with no SOT word stays idle,
  and a lane whose SOT word is newer keeps it. One deskew error is counted.

The last two rules lose only the burst that failed. A lane that missed the sync of burst N writes nothing for it, so it
must not be made to discard burst N+1 in its place.

The stream path compares 48-bit SOT times modulo 2\ :sup:`48`, by the sign of their difference, and the trigger path
signed 24-bit differences. The two differ only for SOT words more than 2\ :sup:`23` samples (372.9 us) apart, which
never belong to one burst. A lane that is not part of a check is left out of the choice of the earliest time, not given
a largest time, since no time is largest modulo 2\ :sup:`48`.

The deskew hold is the time from the first SOT word at a head to the release, at most the time-out.

Stream path
-----------

A byte assembler per lane turns the variable-length words into bytes, and the de-interleaver takes one byte a lane in
lane order, four bytes a cycle. The parser applies the data-type rules of the configured protocol (CSI-2 or DSI)
given in the Plover-CDR interface note, so a short packet has no payload and no checksum. It checks the header ECC, with
single errors corrected, and the payload CRC-16. A burst can hold several packets.

Each lane's trailer is the inverse of that lane's last bit, and the lanes end their data up to a byte apart, so the
first "header" read from the trailer can mix 0x00 and 0xFF bytes. Every such mix but 00 00 00 00 fails the ECC. A header
is therefore held when every lane's share of its 4 bytes is one repeated bit. On one lane that is 4 equal bytes of 0x00
or 0xFF, on two lanes bytes 0 and 2 equal and bytes 1 and 3 equal, and on four lanes each byte 0x00 or 0xFF.

- If one of the next 4 bytes of the stream differs from the byte 4 places before it, which lies on the same lane, the
  held header goes on as a header.
- If all 4 repeat, the rest of the burst is trailer and is dropped.
- If the burst ends first, the held header is dropped with it. This happens only to a cut burst, since the trailer lasts
  at least 60 ns, at least 90 bits a lane.

The rule fires on the trailer's first 8 bytes, well before the comparators read noise on the rise to LP-11.

An uncorrectable header is sent alone (4 bytes, with ``out_error``) and the rest of its burst is dropped.

A burst can end early, at an overflow stop or where a lane reset cut it, and the cut is marked in the lane's store by a
cut word. The cut word ends that lane's share of the burst as an EOT word does, so the lane's bytes before it still pass
byte assembly. The de-interleaver ends the stream at the first lane, in lane order, that has no byte left for the next
round. The stream before the cut therefore holds every byte that the cut lane carried before its cut word, followed by
the bytes of the lower lanes in the next round. A lane that is not cut runs on to its own EOT word, and its bytes after
the cut are dropped. A time word at the head of a lane inside a released burst marks a missing EOT word. It ends that
lane's share in the same way and stays at the head for the next burst.

The words before the cut leave in order. Every packet that lies wholly in the stream before the cut leaves whole. The
packet that the cut falls in ends on its own last beat, with ``out_eop`` and ``out_error`` set, and nothing after the
cut is output. A header that the cut splits is not output. The output holds the newest beat of an open packet until the
next bytes of that packet come, so it can always mark that beat as the last.

Trigger marks
-------------

Every output packet carries in ``out_trigger`` the trigger path's result for that same packet. The trigger path
offers one result a header, named by its burst (the raw tag of lane 0's SOT word). The stream path reaches the same
header a fixed delay after the last lane word that the header needs, and that delay is kept 8 cycles above the trigger
path's longest, so the result is always there first.

- The queue keeps one bit a packet in groups of 4 entries. Each stored burst's results begin on a new group, whose
  start flag is set, and lane 0's time word records where.
- Only the results of the burst that the store is taking are queued. After an overflow stop, results of that burst are
  still queued for 16 cycles, which covers every header stored before the stop, and then dropped.
- When the next burst's SOT word is stored, the rest of the burst's last group is filled with zeros, and a burst that
  has a time word but no result takes one group of zeros. A result that comes in that cycle is dropped. At the
  specification's link timing every result of a burst comes hundreds of cycles before the next SOT word.
- The stream path takes a burst's results in header order from its first entry and stops at the next start flag.
  Where it keeps more headers of a burst than the trigger path reported (a cut by a lane reset, an overflow stop, or
  a burst that the trigger path gave up), the packets past the last result carry ``out_trigger`` = 0, and the next
  burst's results stay for the next burst.
- The results of a burst that the stream path discarded are dropped.

The queue holds more results than the store can hold packets (see Sizes and margins), so no result is lost in a stall.

Configuration decoder
---------------------

The decoder takes packets of 32-bit words ended by ``cfg_last``. The first word gives opcode, count and word address. A
write sets registers as its words arrive. The trigger slot registers are written to shadows, and all take effect
together two cycles after the port accepts the packet's last word, or later if that word waits behind a read (below),
so every header is matched wholly against the old set or the new one. A read returns the addressed registers as status
beats on the output stream, between packets. The packet format, the register map and the outcome of every collision are
in the Plover-CDR interface note.

The port's words go straight into a two-entry input buffer. ``cfg_ready`` comes from a register and is low only while
both entries hold a word, so the port takes a word every cycle while the decoder keeps up. While a read is answered the
decoder takes no word, so the port accepts up to two words after the read's last word and holds them in the buffer.
The decoder leaves a read once its last status beat has entered the output's two-beat register, after the value of
every beat has been formed. The cycles in which it takes each word, also behind a read and after a read with N = 0,
are given in the Plover-CDR interface note, section Configuration packets.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 711 ps
     - top port, east edge
     - top logic, 16 SRAM clock pins, each partition's elastic read side and core-side logic
   * - ``lane_clk0`` to ``lane_clk3``
     - 711 ps
     - top port, west edge, in lane k's band
     - partition k only
   * - ``test_clk``
     - 5 ns
     - top port, east edge
     - every domain in scan shift

The lane clocks come from the front-end deserializer with drifting phase. They are asynchronous to ``core_clk`` and to
each other, and may differ from it by 300 ppm. Each level selects its own domains between the functional clock and
``test_clk`` in ``plover_clock_mux``, driven by ``test_mode``. The partition muxes its ``lane_clk`` and its
``core_clk``, and the top muxes its own ``core_clk``. The top passes the raw ``core_clk`` and ``test_clk`` to the
partitions.

There are two modes. In ``func``, ``test_mode`` = 0 and ``scan_en`` = 0. In ``shift``, ``test_mode`` = 1 and
``scan_en`` = 1. Setup uncertainty is 20 ps and hold uncertainty 10 ps in both. Setup is timed at ASAP7's SS corner and
hold at SS, TT and FF, with 5% OCV. ``test_mode`` may change only while every reset is asserted.

Crossings
---------

Every signal between clocks passes a ``plover_sync`` or is held stable by a handshake whose control bit does.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``tb_gray[19:0]``
     - top ``core_clk``, lane
     - Gray count, three flops
   * - elastic write and read pointers
     - lane, core and back, inside the partition
     - Gray pointers, three flops each way
   * - elastic storage words
     - lane, core
     - read only after the write pointer that covers them has crossed
   * - ``set_req``, ``set_ack``
     - core, lane and back
     - toggles, three flops each way
   * - ``set_data[31:0]``
     - core, lane
     - changes in the cycle in which ``set_req`` flips and holds until ``set_ack`` returns
   * - lane status (ready, active, locked, burst error)
     - lane, core, inside the partition
     - levels and toggles, three flops
   * - reset state of the other side
     - each way, inside the partition
     - level, three flops

Each crossing has a ``set_max_delay -ignore_clock_latency`` of 500 ps at most and ``set_false_path -hold``. There are no
clock groups and no blanket false paths. The ``set_data`` bus needs no synchronizer. It changes in the cycle in which
``set_req`` flips and holds until ``set_ack`` returns. The lane reads it only after ``set_req`` has passed three flops,
so it has settled for at least 2.1 ns less its 500 ps bound.

Resets
======

Each domain has its own active-low reset, ``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3``, asynchronous at the
port. Every level synchronizes each reset that it uses with ``plover_reset_sync``, which asserts and releases it on the
domain's clock after 3 stages. Every other flop has a synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. No port output therefore changes except on its clock.

Reset takes effect 3 to 4 edges of the domain's clock after the port falls, and ends 3 to 4 edges after it rises.
Until it takes effect the domain runs normally. ``cfg_ready``, ``out_valid`` and ``trig_valid`` are low from the first
cycle of the synchronized reset until it ends, so no port accepts or offers a transfer while the logic behind it is in
reset.

Core reset alone
----------------

- Every register returns to its reset value, the counters clear and the timebase restarts at 0.
- The deskew store, the trigger path, the mark queue and the output pipeline are emptied. A beat that was offered and
  not taken is withdrawn.
- Configuration words are dropped up to and including the next ``cfg_last``. The first packet after a core reset is
  therefore always dropped.
- Each partition's core side flushes its elastic buffer by stepping the read pointer, one step a cycle, to the
  synchronized write pointer. The lane side, told through a synchronizer, writes no word until it sees the core side
  running and flushed. It then resumes, in the middle of a burst if one is open, and the top drops those words because
  they reach an idle lane without an SOT word. No partial burst is decoded. A word sampled before the restarted
  timebase reaches the lane carries count 0, so a burst whose first bits come in the last cycles of the reset keeps
  tags of 0 to 15 on its first words.
- The top's settings request and hold registers return to reset. While a lane sees the core side in reset, its
  acknowledge is held at 0 and nothing is loaded. Once the core is out of reset, the top sends ``TRACKER``, now at its
  reset value, to every lane.

Lane reset alone
----------------

- The lane's LP decoder and packer clear. The trackers are gated off after the reset's first edge and keep the state
  that it leaves until the next seed window. The lane runs on the reset value of ``TRACKER`` until the top sends it
  again.
- The lane's write pointer holds. The core side sees ``lane_ready`` fall, holds ``word_valid`` low and flushes the
  elastic buffer as above.
- A burst open on that lane while it is in the burst's lane set is cut there on every lane and counted as a deskew
  error. If ``lane_ready`` falls before the store has taken the lane's SOT word (no later than the cycle after that
  word reaches the top), the lane shows no SOT word, the wait times out, and the error is counted the same way. Once
  that word is stored, the stream path releases the burst as usual, also where the release comes after the reset,
  and ends it at the cut (see Stream path). The error is counted as the burst ends, once the parser has reached the
  cut. A burst that the parser has already ended at its trailer loses nothing, since every packet has left, and is
  not counted. The parser finds the trailer first when the lane's words before the cut hold the lane's data and its
  share of the trailer's first 8 bytes. A burst that the parser dropped at an uncorrectable header before the cut is
  not counted either. A lane outside the set stores no word, so its reset changes nothing at the top.
- The lane's acknowledge keeps its value, so a settings request that was open is served after the reset.
- When ``lane_ready`` rises again, the top sends ``TRACKER`` to that lane.

Elastic pointers return to zero only while both sides are in reset, so no Gray pointer jumps by more than one step in
a running domain.

Minimum length
--------------

Every reset must be held for at least 16 cycles of every clock of its domain's logic, counted at the slowest of them.
For a lane reset these are the lane clock and ``core_clk``, and for the core reset ``core_clk`` and every lane clock. In
``func`` that is 16 x 711.5 ps = 11.4 ns at the slow end of 300 ppm. The longest chain that a reset must clear is the
report of one side's reset to the other side:

- 3 edges for the reset synchronizer,
- 1 edge for the state register,
- 3 edges for the other side's synchronizer, and 1 edge of phase between the clocks,
- 1 edge for the action there (the flush, ``lane_ready`` falling, the acknowledge held at 0).

That is 9 cycles, so 16 leaves 7 cycles of margin. At power-up every reset is asserted together for at least 16 cycles,
with every clock running, so that the elastic pointers and the settings handshake clear from any start state.

Latency
=======

Trigger
-------

The requirement is at most 40 core cycles from the sample word that completes a packet header to the trigger, plus the
deskew hold (Plover-CDR requirements, item 9). A header that is one repeated bit is complete only when a later bit
differs from it, so its latency counts from the sample word that holds the first such bit.

.. list-table:: Trigger latency, core cycles
   :header-rows: 1

   * - Stage
     - Cycles
   * - word closing, after the cycle of the header's last bit, at most
     - 10
   * - lane pipeline, from the sample word to the elastic buffer write, with the 4-cycle delay line of the winner
       selection (5 cycles below 8 trackers)
     - 9 (10 below 8 trackers)
   * - write pointer synchronizer and partition output register
     - 4 to 5
   * - byte assembler
     - 2
   * - lane byte queue (register deskew)
     - 1
   * - de-interleave and header queue
     - 2
   * - header pop with the ECC syndrome
     - 1
   * - correction, only for a header with a non-zero syndrome
     - 1
   * - matcher and output register
     - 1
   * - total
     - 30 to 32

The first 19 cycles are lane cycles, and at 300 ppm they last at most 19.01 core cycles. The total leaves 8 cycles
against the requirement before the deskew hold is counted. Below 8 trackers the lane pipeline and every total are one
cycle longer. A header also waits behind earlier headers whose bytes arrived in the same words, since the header queue
takes one header a cycle and skips a long packet's payload 4 bytes a cycle. With that backlog the trigger path takes at
most 14 cycles from the partition output instead of 7 or 8, and the total stays within 38, or 39 below 8 trackers. At
the first header of a burst the SOT check adds 2 cycles after the last lane shows its SOT, which is part of the deskew
hold. Word closing takes the full 10 cycles only up to about 4.8 Gb/s, where the 31 bits after a first bit in sample 15
span 145 samples or more. At 5.6 Gb/s a word fills in 32 / 3.98 = 8.04 cycles.

Stream
------

The stream path reads a stored word 16 cycles after it was written, so that the trigger path's result for every header
is queued before the parser takes that header. The first beat of a packet therefore leaves at least 31 cycles after the
word that completes its header reaches the top, and the first packet of a burst 41 cycles after it, with ``out_ready`` high.

Settings and reads
------------------

A ``TRACKER`` write reaches an idle lane within 11 core cycles of the write word's acceptance at the port, unless the
word waits in the input buffer behind a read. A lane in a burst loads it when the burst closes. A read's status beats
go out at a packet boundary of the output stream, as the Plover-CDR interface note gives in section Status beats.

Sizes and margins
=================

Deskew store depth
------------------

A lane word holds at most 32 bits, and the bits of at most 11 lane cycles (7.82 ns) counted from the cycle of its first
bit. A word that closes by time spans from its first bit to the first bit after those 11 cycles, at least
176 - 15 = 161 samples (7.16 ns). At 1.5 Gb/s every word closes by time, and since each takes whole lane cycles, words
span 7.82 ns on average. At 4.5 Gb/s and above, 11 lane cycles counted from a first bit in sample 15 hold at least 33
bits, so every word fills and spans the time of 32 bits, 7.11 ns at 4.5 Gb/s. Between the two a word spans 32 bits or
at least 161 samples, so no rate up to 4.5 Gb/s holds less than 4.5 Gb/s does.

.. list-table:: Time held by 256 words a lane
   :header-rows: 1

   * - Line rate
     - Bits a word
     - Time a word
     - 256 words
   * - 1.5 Gb/s
     - 11.7
     - 7.82 ns
     - 2.00 us
   * - 4.5 Gb/s
     - 32
     - 7.11 ns
     - 1.82 us
   * - 5.0 Gb/s
     - 32
     - 6.40 ns
     - 1.64 us
   * - 5.6 Gb/s
     - 32
     - 5.71 ns
     - 1.46 us

The store absorbs an output stall of that length at the full line rate, less the words already stored. One slot of
each lane's 256 is kept for a cut word and one takes the time word written ahead of each SOT word, and two more words
wait in the read stage, so a burst keeps 256 words before it overflows, and the few words that byte assembly already
holds leave with them (5 or 6 on the leading lane in the directed case ``overflow_cut_packets``). The parser takes 4 bytes a cycle, 45.0 Gb/s,
twice the 4 x 5.6 = 22.4 Gb/s that four lanes deliver at most, and the output carries up to 8 bytes a beat.

Mark queue
----------

Full words on four lanes fill the store with at most 4 x 256 x 4 = 4,096 bytes. The shortest packet is a 4-byte short
packet, so the store holds at most 1,024 packets, and with the slots kept for time and cut words 1,016. A burst's
results take whole groups of 4 entries, and a burst without results takes one group. Each short packet has a byte on
lane 0, so a group of 4 results needs at least one word of lane 0, and every stored burst holds one or more words
besides its time word. The bursts in the store therefore take at most 4 x 254 = 1,016 entries with their fill. The
queue must also hold the results for packets that have left the store but not yet reached the parser, fewer than 40
headers, and the fill of their burst, at most 3 entries. The queue has 1,152 entries, more than the 1,059 that can be
waiting at once.

Register deskew
---------------

The trigger path's earliest lane must keep its SOT word and every word that arrives while it waits for the latest
lane's SOT word. The wait is at most the window plus one lane cycle of word-closing phase and one core cycle of crossing
phase, 8.0 + 0.71 + 0.71 = 9.4 ns with the default window. At 5.6 Gb/s a word arrives every 5.71 ns, so 2 words arrive
during the wait, and the lane holds 3. One more entry lets a write and the release fall in the same cycle, which gives
4 words. With 2 ns of skew, the real wait is 2 + 1.42 = 3.4 ns, and 1 word arrives.

Four words allow a wait of 2 x 5.71 ns = 11.4 ns, so the largest window that both paths can honour is
11.4 - 1.42 = 10.0 ns, or 225 samples. Both paths therefore use a window of at most 224 samples (9.96 ns).

At 5.6 Gb/s the 16 bytes of a lane fill in 32 cycles, less than the default wait of 44 cycles. When a lane misses its
sync, the trigger path gives up the burst as its queues fill, and the stream path at the time-out, so both lose the
same burst. An extra wait above about 16 cycles therefore buys nothing in the trigger path at that rate.

SOT words in a trigger lane queue
---------------------------------

An SOT byte stays in a lane's 16-byte queue while the bytes ahead of it leave and then for the longest deskew wait. The
bytes ahead belong to a running burst, which gives up after 63 cycles without a byte on an active lane, and take 16 pops
at most. The wait is 224 samples (14 cycles) plus 255 cycles, so an SOT byte stays 63 + 16 + 269 = 348 cycles at most.
At the specification's shortest link timing (trailer 60 ns, LP-11 100 ns, LPX 50 ns, HS-PREPARE and HS-ZERO 145 ns) the
next SOT word follows at least 355 ns (499 cycles) later, and a queue never holds two SOT bytes. With a 6 ns trailer and
40 ns from LP-11 to the sync, outside the specification, a lone one-packet burst and the next burst's SOT word are 3,536
samples (221 cycles) apart, so a queue holds two, and a third cannot come within 348 cycles. Every burst takes at least
one entry, so shorter gaps can put more SOT bytes into one queue. The rule of the trigger path that tests only the
newest SOT byte of a lane holds for any number of them.

Elastic buffer depth
--------------------

Words arrive at most one a lane cycle, and only two can come in consecutive cycles (a full word, then the EOT word).
The write pointer reaches the read side after 3 synchronizer edges and up to 1 edge of phase, and the read side reads a
word a cycle. At most 3 words are therefore present at once, and 8 words leave a margin of 5.

Clock insertion and skew
------------------------

The front-end and acquisition-memory neighbours balance their clocks to 640 ps of insertion, and 640 ps is also the
limit on every sink of ours (Plover-CDR requirements, item 8). The block's port budgets count from the mean clock
arrival at its own registers, so they hold at the neighbours only when our trees come near theirs. Against a 640 ps
neighbour, a 450 ps tree takes 190 ps of setup from every input and 190 ps of hold margin from every output, and no
check on the block alone sees it. We therefore build every functional tree as late as the limit allows.

The limit binds the latest sink with the late derate of 5% OCV, measured from the top port at SS. At 600 ps a sink's
late and early arrivals differ by about 60 ps, so a sink at a nominal 610 ps already reads 640.5 ps late-derated, and a
tree built to a nominal mean of 600 to 620 ps cannot pass with any spread. With a nominal spread of about 60 ps between
a domain's sinks, the latest late-derated sink stays within 640 ps when the nominal mean sits near 580 ps, which is the
aim of every functional tree. The skew limit of 120 ps lies between the latest late-derated and the earliest
early-derated sink. A domain's sinks share little more than the port, so the derate takes about half of it, and the
nominal spread must stay near 60 ps.

``test_clk`` gets the same mean in every domain. It shares each tree after the clock mux, and a shorter ``test_clk``
branch into the partition's core side (about 330 ps) would leave some 280 partition-to-top paths needing about 280 ps
of hold buffers each in ``shift``.

.. list-table:: Insertion shares at SS, ps
   :header-rows: 1

   * - Clock and sinks
     - Top port to partition pin
     - Partition pin to latest sink, late-derated
     - Latest sink from the top port, late-derated
   * - ``lane_clk0`` to ``lane_clk3``, lane sinks
     - 30
     - 610
     - 640
   * - ``test_clk``, lane sinks
     - 150
     - 490
     - 640
   * - ``core_clk``, partition core sinks
     - 430
     - 210
     - 640
   * - ``test_clk``, partition core sinks
     - 150
     - 490
     - 640
   * - ``core_clk``, top sinks and the 16 SRAM clock pins
     - 
     - 
     - 640, balanced to the partitions' core sinks

The lane mux sits at the partition centre, so ``test_clk`` arrives there about 120 ps after ``lane_clk`` from the east
edge. Delay cells on the functional branch alone, ahead of the mux, bring both to the same mean. A partition alone is
held to the share after its pin, and the top to the whole 640 ps.

A tree at a nominal mean near 580 ps leaves every input about 60 ps less setup, and every output about 60 ps less hold,
against the neighbours than against the block's own mean. Each port is therefore timed twice at every corner, for setup
and hold: against the block's own mean arrival, and against an outside clock with 640 ps of insertion at SS, scaled at
TT and FF by the ratio of the block's own mean insertion there to that at SS. Those results are in Measured figures.

.. list-table:: Insertion and skew measured from the top ports, SS, late-derated latest sink
   :header-rows: 1

   * - Clock
     - Mean
     - Latest sink
     - Skew
   * - ``core_clk``, top sinks, SRAM pins and partition core sinks
     - 545.0 ps
     - 593.9 ps
     - 94.6 ps
   * - ``lane_clk0`` to ``lane_clk3``, worst lane
     - 561.5 ps
     - 607.6 ps
     - 40.1 ps
   * - ``test_clk`` in ``shift``, every domain
     - 546.3 ps
     - 594.4 ps
     - 95.9 ps

These come from ``make check-clocks`` on official run 15 of the routed top (commit b5cc85f), with the parasitics that
sign-off extracts. The earliest ``core_clk`` sink is a top flop (499.3 ps), and the earliest ``test_clk`` sink is the
first stage of a partition's timebase synchronizer (498.5 ps), whose leaf is held a few ps ahead of the mean so that
hold in ``shift`` is met at the crossings from the top. The top's ECO stage trims each SRAM and partition branch of
``core_clk`` to within 2 ps of its flops' mean on those parasitics.

Partition port budgets
----------------------

The partition's budgets count from the mean clock arrival at its registers, as the top's do. Cell delays below are SS
and RVT.

- Lane inputs: 400 ps input delay at the partition pin. That is the 320 ps at the top port, 50 ps for the port's
  driver and the few microns to the buffer in the top's west column, and 30 ps for the neighbours' 640 ps against our
  mean of about 610 ps. The partition keeps 711 - 400 - 20 = 291 ps from pin to port register, which sits at the west
  edge.
- Core-side outputs (``word_*``, ``set_ack``, ``lane_ready``, ``burst_*``): 300 ps output delay. The top needs about
  150 ps to cross the SRAM column to its first register, and the other 150 ps cover skew between the top's core sinks
  and the partition's. The partition keeps 711 - 300 - 20 = 391 ps from its output registers to the pin.
- Crossings into the partition (``tb_gray``, ``set_req``, ``set_data``): no port delay, but the 500 ps bound, split as
  350 ps in the top and 150 ps in the partition.
- Resets: ``lane_rst_nk`` 150 ps in the top and 350 ps in the partition, to the lane reset synchronizer near the
  partition centre. ``core_rst_n`` 350 ps in the top and 150 ps in the partition, to the core reset synchronizer at the
  east edge.
- Scan ports: 200 ps both ways in ``func``, where ``scan_en`` is 0, and 1,000 ps (a fifth of the period) in ``shift``.
  Every data port is also held to 1,000 ps in ``shift``.
- Minimum input and output delays are 0 at both levels, which only adds margin at the partition.

Gray buses
----------

Every Gray bus (``tb_gray`` and the elastic pointers) must arrive within 500 ps of its register's clock, with a
bit-to-bit spread of at most 100 ps (Plover-CDR requirements, item 8). A core cycle is 711 ps, so a spread under 100 ps
keeps at most one bit of a Gray word moving when the first stage samples it.

.. list-table:: Gray-bus budgets, ps
   :header-rows: 1

   * - Bus
     - Delay in the top
     - Delay in the partition
     - Spread in the top
     - Spread in the partition
   * - ``tb_gray[19:0]``
     - 350
     - 150
     - 70
     - 30
   * - elastic pointers
     - 
     - 500
     - 
     - 100

The top's Gray registers sit next to the partition pins, and each partition's first synchronizer stage sits next to
its east pins. Most of the 350 ps is therefore margin for the crossing over the SRAM column on M5 to M7.

Static IR drop
--------------

The drop at a partition's cells is the top's drop at the partition's supply pins plus the partition's own, and the sum
must stay within 3% per rail. A partition is fed over its M6 pins across its whole area, so its current flows a short way
down to M1. The top carries all current from its feed points at M9 through the mesh to every partition and SRAM. We
share the 3% as 0.5% inside a partition and 2.5% in the top. The top is fed at its M9 pins on a bump pitch of 50 um or
less, with M8 and M9 straps over the SRAM column. Each SRAM draws 3 mW, which sign-off adds to its Liberty power, so
the SRAM clocks are gated while idle to keep the total near that figure. In official run 15 the routed partition drops
0.15% on VDD and 0.16% on VSS inside itself, and the top, with each partition drawing the power of its own run, 1.35%
on VDD and 2.42% on VSS (sign-off's IR checks in the whole runs), the worst at the supply pins of lane 3. The worst sum
is therefore 2.58% on VSS, within 3% with 0.08% of the top's share left.

Partition outline and die
-------------------------

The plan's estimate took 0.11 um2 a synthesized cell and 56,000 placed cells a partition. Scan adds 0.073 um2 a flop
(SDFHx1 over DFFHQNx1), and cells grow by 8 to 24% from the scan netlist to routing on this kit. Placed first at 55%,
that gave an outline near 152 by 76 um, which the worst growth would take to 55% x 1.24 = 68%.

The partition as built has fewer cells than that (see Choice of TRACKERS), and its outline follows its measured area.
At commit b5cc85f its synthesis (``make synth-lane``) gives 35,911 cells and 8,544 flops, 5,884 um2 with every flop at
its scan twin. The growth measured from there to the routed layout is about 5% in area, so the first placement starts
near 64% to end near the 68% target.

- Outline area: 5,884 / 0.64 = 9,194 um2. The row count is rounded up to an even number, and a 2:1 core of 136.08 by
  68.04 um (2,520 sites by 252 rows) gives 9,259 um2. With core margins of 1.08 um the outline is 138.24 by 70.20 um,
  9,704 um2.
- Utilization measured on that outline: 63.9% at the floorplan, 65.1% after placement (37,493 cells), 66.5% after the
  clock tree (38,190 cells) and 67.1% routed (38,986 cells, 6,181 um2).

The die follows from the partitions and from the top's own area.

- Height: four partitions, three channels of 2.16 um (the two macro halos, with no rows between) and two core margins
  of 1.08 um give 4 x 70.20 + 3 x 2.16 + 2 x 1.08 = 289.44 um. The top has one spare row, so the die is 289.71 um high.
- Width, west to east: the input buffer column (3.02 um), a halo (2.16 um), the partition (138.24 um), two halos
  between the partition and the SRAMs (4.32 um), the east part and the two core margins, 196.45 um in all.
- The east part holds every top cell, at its scan area and 1.18 times that for growth, and the eight SRAMs (8.36 by
  33.6 um, 2,247 um2 together), sized so that the top's own region ends near 62%.

The die is therefore 196.45 by 289.71 um, 56,914 um2, with a core of 194.29 by 287.55 um (55,869 um2). The top's own
region, the core less the four partition outlines, is 17,051 um2. The outline stays within the locked die area of
56,946.0 um2.

Until release 1.0 the flow derived the width from the top's synthesized area, so the trigger path's change of commit
c9b7370 made the die 0.11 um narrower than that of official run 14 (196.56 um). Since release 1.0 the outline is a
fixed figure: the top's floorplan settings give the die width as 196.452 um, exactly the width that release 1.0's
floorplan derived, and the die is 196.452 by 289.710 um (DEF units of 1 nm: 196,452 by 289,710). A floorplan run
with the fixed width gave a DEF equal to release 1.0's, line for line. Functional ECOs keep this outline, which their
sign-off configuration holds as frozen.

The channels carry no rows, because with 5.4 um channels the placer filled their rows with top logic 100 um west of
the packet strip. The buffer column keeps rows only level with each partition's west pins.

The top's own logic came to 42,945 cells at its synthesis (``make synth-top``), 19% above the estimate of 36,000, and to
53,157 cells and 8,035 um2 routed, which fill 60.9% of its region (``make check-utilization``). These figures come from
official run 15, both levels built from a fresh clone of commit b5cc85f with an empty build folder (``make THREADS=8
gds-top handoff-lane views-top equiv-final-lane equiv-final-top``), on the RTL of commit c9b7370 (Measured figures).

Choice of TRACKERS
------------------

``TRACKERS`` is the sizing parameter. We count the partition's cells at its first synthesis, measure the growth to
placement, and set ``TRACKERS``, within 3 to 10, to come nearest 56,000 placed cells a partition. No logic is added to
reach a size, and the lock bound for the chosen value is the one in the table above.

A trial synthesis of the partition's RTL draft at every value (SS, RVT and LVT, registers kept, no scan) gave the
counts below. A tracker costs about 3,640 cells, of which 784 are registers, and the rest of the partition about 2,710.

.. list-table:: Partition cells at trial synthesis
   :header-rows: 1

   * - TRACKERS
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Cells
     - 13,637
     - 17,026
     - 20,952
     - 24,193
     - 28,038
     - 31,519
     - 35,134
     - 39,131
   * - Registers
     - 3,450
     - 4,215
     - 5,001
     - 5,774
     - 6,568
     - 7,349
     - 8,151
     - 8,940

Even at 10 the partition stays below 56,000 placed cells unless placement adds more than 43%, so ``TRACKERS`` is 10,
the nearest value in the accepted range, with a lock bound of 48 UI. Placement confirmed it: in official run 15
(commit b5cc85f) the partition placed at 10 trackers holds 37,493 cells, 4.4% more than its synthesis, and 38,986
routed.

Floorplan
=========

- The four partitions stack along the west edge in lane order, lane 0 at the north, with channels of 2.16 um between
  them (the limit is 12 um). Each faces the front-end die area with its lane pins on its west edge, around its
  ``lane_clk`` pin at mid-height.
- A column of top rows about 3 um wide between the west edge and the partitions holds a buffer for each lane input port.
  Its taps are placed by script, since rows this short get none. Lane clocks go straight to the partition pins.
- Each lane's two SRAMs stand one above the other in that lane's band, just east of the partition, mirrored (MY) so
  that their pins face east to the FIFO controller. They cover the south 67.4 um of the partition's east edge, so the
  timebase and settings pins sit in the north 8 um of that edge, where the top's rows reach them. Partition outputs
  cross over the SRAMs on M5 to M7.
- The shared packet logic sits in the middle of the east strip, next to the output ports. ``core_clk`` enters at the
  east edge centre, the top's core clock mux is fixed beside it in the middle of the strip, and the trunk runs north
  and south along the strip.
- The partition's lane clock mux is fixed at the partition centre.
- Partitions route signals on M1 to M5, with their supply pins on M6. The top routes signals on M1 to M7 and carries its
  supply mesh up to M9, where its supply pins are.
- SLVT cells are at most 28% of every level's cells.

Test
====

Scan flops replace every flop except those of the reset synchronizers. Chains stay within one clock domain and hold at
most 1,000 flops, so no lockup latches are needed. Each partition has 16 chains, 15 in its lane domain and one (chain
15) on its core side, and the top 16 of its own (``scan_in[79:0]``, ``scan_out[79:0]``). Scan ports are declared in the
RTL, with outputs tied low until stitching. Clock gates (``plover_icg``) take ``scan_en`` on their test enable. Capture
with ``test_mode`` = 1 and ``scan_en`` = 0 is not a signed-off mode, so paths between domains are not timed in capture.

Power
=====

Release 1.3 has release 1.2's function and draws much less on the sign-off workload. Power is sign-off's figure: the
bench's ``+test=workload`` run over its whole length, the SDC's periods, the typical corner and extracted
parasitics, with each partition counted in the top at its own run's figure. No setting of that check changes.

Where the power goes
--------------------

Official run 17 gave the partition 26.27 mW and the top 161.67 mW, of which 105.08 mW are the four partitions,
29.33 mW the eight SRAMs with the 3 mW a macro that the limits add, and 27.25 mW the top's own logic. The run record
Power of release 1.2 breaks both down by unit. In the partition the ten trackers' flops draw 13.99 mW and the leaves
of the tree that clock them about 4.4 mW, although after the choice only the winner's bits reach the packer and the
next LP exit seeds every tracker again. The workload keeps the winner chosen for 0.70 of the run, and the trackers hold
their seed for another 0.25 (LP 0.163, HS-settle 0.085). In the top, ``u_config``'s registers draw 2.75 mW. Of them
the trigger slots' values, masks and enables and their shadows (1,040 flops) draw 1.77 mW and change only at a
configuration write. The stream path's and trigger path's banks are clocked in every cycle whether or not a word
moves.

Targets and goals
-----------------

===================================================  ===========  ===========
Figure                                               Release 1.2  Release 1.3
===================================================  ===========  ===========
``plover_lane`` ``power_mw``                         26.27        <= 12.0
``plover_top`` ``power_mw``                          161.67       <= 100.0
Top's own logic, ``power_mw - macro_power_mw``       27.25        <= 21.0
===================================================  ===========  ===========

The goals stand in signoff/plover_lane.toml and signoff/plover_top.toml as they are in the table, and were fixed
before the revision's first layout. The top's figure follows from the other two, since 4 x 12.0 + 29.33 + 21.0 =
98.3 mW. Every other target of the requirements stays at its bar. Leakage is 0.09 mW of the partition's power, so
threshold swaps are no measure here.

Every clock gate is ``plover_icg`` with its test enable on ``scan_en``, so in ``shift`` every register shifts and
every chain reaches every register. A gate's enable comes from registers of the gate's own clock domain and is timed as
a clock-gating check in both modes at SS and FF. The trees are built through the gates, and insertion and skew are
measured on every sink of every gated branch.

Partition
---------

In release 1.2 the partition drew 26.27 mW on ``+test=workload`` at TT, and almost all of it clocked registers whose
values nobody read. We summed official run 17's per-instance power of the partition (sign-off's power check on
release 1.2's final layout) by unit, assigning every clock buffer to the registers below it by count and every
combinational cell to the registers whose inputs it drives. The workload lasts 11,346 lane cycles and holds 6 bursts.
The fractions of time below come from the workload's activity and from counting cycles in the RTL run of the same
workload on ``u_lane0``. The power check follows ``u_lane3``, which carries the same six bursts.

.. list-table:: Release 1.2 partition power by unit, official run 17
   :header-rows: 1

   * - Unit
     - Flops
     - Registers (mW)
     - Clock tree share (mW)
     - Logic (mW)
     - Total (mW)
   * - Ten trackers (``lane_tracker`` and ``lane_sync_search``)
     - 6,971
     - 13.99
     - 4.85
     - 2.82
     - 21.66
   * - Elastic buffer
     - 628
     - 1.00
     - 0.46
     - 0.04
     - 1.50
   * - Winner selection
     - 369
     - 0.70
     - 0.26
     - 0.21
     - 1.17
   * - Packer
     - 133
     - 0.24
     - 0.09
     - 0.09
     - 0.42
   * - Sample copies (five pairs)
     - 85
     - 0.32
     - 0.06
     - 0.04
     - 0.43
   * - Settings
     - 72
     - 0.14
     - 0.06
     - 0.00
     - 0.19
   * - Timebase, control pipeline, port registers and the rest
     - 286
     - 0.53
     - 0.22
     - 0.15
     - 0.90
   * - Partition
     - 8,544
     - 16.93
     - 6.00
     - 3.35
     - 26.27

The lane is in LP 16.3% of the workload, in HS-settle 8.5%, tracking before the choice 5.2% and after it 70.0%. A
tracker's state reaches an output only while it runs before the choice, and the winner's while it runs after it, so
about nine trackers out of ten are clocked for nothing. We gate each tracker, each sample copy and the idle banks of the
other units, each behind its own ``plover_icg`` with ``scan_en`` on its test enable. Every enable is a register of the
bank's own clock domain or a decode of such registers, and no port drives one, so each is timed as a clock-gating
check.

Below, a bank is clocked in a cycle when its gate passes the edge that ends that cycle, so its registers take their
next value only at the end of a clocked cycle. For one burst, ``b`` is the first cycle with ``burst_open`` high,
``r`` the first with ``track`` high, ``t0`` the cycle in which ``u_winner`` first sees a ``found`` flag, so that ``t3``
= ``t0`` + 3 is its first cycle in ``CHOSEN``, and ``s`` the first cycle with ``track`` low again, in which
``burst_stop`` is high. The stop reaches ``u_winner`` in ``s`` + 6 (``delay_stop[3]``), its last cycle in ``CHOSEN``.

Trackers
~~~~~~~~

Tracker ``k`` runs on ``g_tracker[k].tracker_clock`` from ``g_tracker[k].u_tracker_gate``, enabled by bit ``k`` of
the register ``tracker_clock_on``. A lane reset clears the register, and otherwise it takes, from cycle ``c`` for
cycle ``c`` + 1:

.. list-table:: Next value of ``tracker_clock_on``
   :header-rows: 1

   * - Condition in cycle ``c``
     - Trackers clocked in ``c`` + 1
     - Reason
   * - the LP decoder in REQUEST with LP-00 at the LP filter's input (``exit_ahead``), ``burst_open`` rising, or risen
       1 to 3 cycles before (``burst_age``)
     - all
     - the seed window: every tracker takes the seed of the settings of this burst
   * - ``track`` high, ``track`` high within 2 cycles (``track_soon``), or ``burst_stop``, ``copy_stop``,
       ``bits_stop`` or ``delay_stop[2:0]`` high, and ``u_winner`` not in ``CHOSEN``
     - all
     - the burst runs before the choice, or ends without one
   * - ``u_winner`` in ``CHOSEN``
     - ``winner`` only
     - only the winner's delay line and lock flag are read
   * - otherwise
     - none
     -

The filter passes a level after 4 equal samples and the decoder opens the burst one cycle later, so LP-00 reaches the
filter's input in REQUEST at least 4 cycles before ``b``, and 5 where LP-01 lasts longer than the filter's 4 cycles.
Per burst this gives these clocked cycles:

- Every tracker is clocked in the seed window, from ``b`` - 3 (``b`` - 4 after a longer LP-01, earlier where LP-00
  flickered at the input in REQUEST) to ``b`` + 4, and from ``r`` - 1 to ``t3``.
- The winner is clocked from ``r`` - 1 to ``s`` + 7 without a gap.
- In a burst without a choice, that is with no ``found`` flag before ``s`` + 3 (a missed sync), every tracker is
  clocked from ``r`` - 1 to ``s`` + 6. A found flag is set only after a cycle with ``bits_track`` high, so ``t0`` <=
  ``s`` + 2. A burst whose sync comes at its end (``t0`` from ``s`` - 1 to ``s`` + 2, such as comparator noise at the
  return to LP-11) is chosen at ``t3`` <= ``s`` + 5 and then follows the ``CHOSEN`` row, so its losers are clocked to
  ``t3`` and its winner to ``s`` + 7.
- No tracker is clocked in LP, in a lane reset, at a settings load or in HS-settle outside the seed window. Where
  HS-settle is 5 cycles or shorter, the seed window runs into ``r`` - 1 and the clock has no gap.
- A REQUEST in which LP-00 flickers at the filter's input before the line returns to LP-11 clocks every tracker in
  those cycles without a burst. ``track`` stays low, so the trackers only take their seed again.

A tracker's seed registers form a pipeline from the settings while ``track`` is low: ``ui`` reaches ``odd_product``
and ``ui_register`` in one cycle, ``phase_bits`` and ``step_1`` to ``step_7`` in two, and ``phase``, the grid offsets,
the limits, the advances and the phase steps in three. The grid registers follow ``phase`` one cycle later. So 4
clocked cycles after the settings last changed, every seed register holds the value that release 1.2 holds. The
settings load only while no burst is open, so they change for the last time at the end of ``b`` at the latest, and
the seed window clocks ``b`` + 1 to ``b`` + 4 after that. Where HS-settle is short and a load comes just before the LP
exit, the clock runs without a gap from the start of the seed window on, so the tracker takes the same mixture of old
and new settings at ``r`` that release 1.2 takes. A seed window that starts by ``b`` - 2 is enough: at an HS-settle of
0, ``r`` = ``b`` + 1, and the three clocked cycles ``b`` - 2 to ``b`` carry the settings to every seed register that
is read from ``r`` on.

A tracker that lost the choice is gated from ``t4`` until the next seed window and can hold ``found`` and its delay
line high. ``u_winner`` therefore sees each ``found`` flag through the register ``found_window``, which holds
``bits_track`` of the cycle before. A found flag can be set only at the end of a cycle with ``bits_track`` high, so
release 1.2's flag is low in every cycle with ``found_window`` low, and the mask changes nothing there. With
``found_window`` high (``r`` + 3 to ``s`` + 2) every tracker is clocked until ``t3``, and from ``t3`` on ``u_winner`` is
in ``CHOSEN``, where it reads no ``found`` flag. The seed window clears the losers' search and delay lines before the
next search, since ``bits_track`` is low in it.

Why every output stays as release 1.2 gives it, cycle for cycle:

- ``u_winner`` reads ``found`` in ``WAIT_SYNC`` and ``GATHER``, ``found_position`` of every tracker in ``t0`` and ``t0``
  + 1, ``tracker_locked`` of the group in ``RANK`` (``t2``), and the winner's delayed outputs and lock flag in
  ``CHOSEN``. Every tracker is clocked from ``r`` - 1 to ``t3`` and the winner to ``s`` + 7, and the masked ``found``
  equals release 1.2's in every cycle, so each of these is release 1.2's value when it is read.
- At ``r`` every tracker holds its seed, and its loop, lock and search registers hold the values that ``track``,
  ``copy_track`` and ``bits_track`` low give them, so its first running cycle starts from release 1.2's state. Only
  the registers that follow the sample word (``bits``, ``bit_index``, ``bit_position``, ``found_position`` and the
  delay line's data) can differ at ``r``. The search stays off until ``r`` + 2 and cannot match in its first cycle,
  since its history starts at all ones, so ``t0`` >= ``r`` + 4 and ``t3`` >= ``r`` + 7. By then every one of those
  registers has been written from running values.
- A lane reset leaves the trackers as they are. Every register that a tracker's reset clears is also cleared while
  ``track``, ``copy_track`` or ``bits_track`` is low, or is shifted out of the delay line, within the next seed window,
  and ``u_winner``, ``found_window`` and the control pipeline are reset as before, so no tracker state is read before
  that window.
- A loser's lock flag and delay line are never read after ``t3``. ``u_winner.burst_locked`` and the stream come from
  the winner alone.
- So ``word_valid``, ``word_data``, ``set_ack``, ``lane_ready``, ``burst_active``, ``burst_locked`` and ``burst_error``
  are release 1.2's in every cycle.

Sample copies
~~~~~~~~~~~~~

``g_pair[p].sample_copy`` runs behind ``g_pair[p].u_copy_gate``, enabled by the register ``pair_clock_on[p]``, which
takes the OR of the next values of ``tracker_clock_on[2p]`` and ``tracker_clock_on[2p+1]``. A copy is therefore clocked
exactly when one of its trackers is, and a pair whose two trackers are gated holds its word, so the sample word stops
toggling their classify and picking logic. A tracker reads the copy one cycle after it is written, so after a gap it
reads a held word once, in the first cycle of its window (``b`` - 4 or ``r`` - 1). ``copy_track`` is low there, so the
word reaches only the classify registers, which it holds at zero, and the picked bits, which enter the search while it
is off. The winner's copy is clocked as long as the winner, so its partner still sees the sample word after the choice.
That partner's classify logic is about half of one tracker's logic, near 0.1 mW over the workload (estimate), which
does not justify isolating the sample word further.

Winner selection
~~~~~~~~~~~~~~~~

The rank registers (``order_last``, ``earlier_bit``), ``position``, the rank counts (``middle_rank``, ``upper_rank``,
``below_rank``, ``above_rank``) and ``group_even`` run behind ``u_rank_gate``, enabled while ``u_winner`` is in
``WAIT_SYNC`` with any ``found`` flag high, or in ``GATHER``. That is ``t0`` and ``t0`` + 1, 2 cycles a burst.
``order_last`` takes the order of ``t0`` at the end of ``t0`` and is read at the end of ``t0`` + 1. ``position`` takes
the reported centres at the end of ``t0`` and, for trackers outside the group, of ``t0`` + 1, and is read in ``RANK``.
``earlier_bit`` and the rank counts are written at the end of ``GATHER`` and read in ``RANK``. Each write keeps release
1.2's condition, so each value read is release 1.2's. In every other cycle these registers reach only the choice
register ``winner``, which loads in ``RANK`` alone. The state, the group, ``winner`` and the stream registers stay on
the lane clock. Below 8 trackers ``RANK`` lasts two cycles, so ``t3`` and every later cycle named here come one cycle
later. The registers of that choice that hold the reported centres against the reference grid (``g_nearest``:
``centre_frame`` and ``relative``) are written with ``position`` and run behind ``u_rank_gate`` too. The reference grid
(``g_grid``) runs behind ``u_grid_gate``, whose enable is the one that all trackers share, from the seed window until
``CHOSEN``, and is read in the second ``RANK`` cycle.

Elastic buffer, packer and settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Banks gated by their enables
   :header-rows: 1

   * - Bank
     - Gate enable
     - Clocked in the workload
   * - ``u_elastic.storage[i]``, each word
     - the write of word ``i`` (``write`` with ``write_binary[2:0]`` = ``i``)
     - 798 writes in all, 0.9% of word-cycles
   * - ``u_elastic.word_data`` (``core_clk``)
     - ``read``
     - 7.0%
   * - ``u_packer.word``
     - a word closes (the next ``word_valid`` is high, outside reset and abort)
     - 7.0%
   * - ``u_packer`` open word (``open_bits``, ``open_tag``, ``open_count``, ``open_age``, the pending flags, ``last_bit``)
     - reset, abort, a pending end, a start, a stop, bits coming in or an open word
     - 70.1%
   * - ``u_settings.captured``
     - ``load``
     - 3 loads
   * - ``u_settings`` outputs (``ui`` to ``settle_cycles``)
     - lane reset or ``captured_new``
     - 3 loads and the reset

Each enable is the condition under which release 1.2 writes the bank, so the gate removes only clock edges at which
the register keeps its value. In the open word of the packer the enable is the complement of the idle case, in which
release 1.2 changes none of those registers. ``word_valid`` of the packer and of the elastic buffer stays on the free
clock, since it must fall after a word. The elastic buffer's pointers and synchronizers, the timebase synchronizer and
the control pipeline stay ungated.

Constant registers
~~~~~~~~~~~~~~~~~~

``phase_step`` is 9 bits wide, with ``step_up_1_bits[8:0]`` and ``step_up_2_bits[9:1]``. The shift is at least 3 and
``step_1`` at most 4,095, so bit 9 was always zero, and synthesis tied the two registers that held it (run record
Constant endpoints of the partition). This removes 20 flops from the partition and changes no value.

Saving
~~~~~~

Each saving is the unit's figure in official run 17 times the share of its clock edges that the gate removes, counted
in the workload. A unit's figure counts its registers, its logic and only the leaf buffers of the clock tree below its
gates (5.34 mW of the tree's 6.00 mW), because the buffers above the gates keep running, as at the top. A gated
register still draws some power where its data input toggles, and every gate adds its own cell, so the figures are
estimates, to be replaced by the sign-off power check of the first layout.

.. list-table:: Estimated saving by measure, from official run 17 and the workload
   :header-rows: 1

   * - Measure
     - Release 1.2 (mW)
     - Clocked share
     - Estimated saving (mW)
   * - Trackers: registers, their leaf buffers and logic
     - 21.17
     - 13.2% of tracker-cycles (14,930 of 113,460)
     - 18.4
   * - Sample copies, with their leaf buffers and logic
     - 0.41
     - 20.2% of pair-cycles
     - 0.33
   * - Winner's rank registers, positions and rank counts (297 flops)
     - 0.72
     - 12 of 11,346 cycles
     - 0.72
   * - Elastic storage (512 flops)
     - 1.14
     - 0.9% of word-cycles
     - 1.13
   * - Elastic output register (64 flops)
     - 0.15
     - 7.0%
     - 0.14
   * - Packer word register (64 flops)
     - 0.15
     - 7.0%
     - 0.14
   * - Packer open word (68 flops)
     - 0.18
     - 70.1%
     - 0.05
   * - Settings registers (64 flops)
     - 0.14
     - under 0.1%
     - 0.14
   * - Constant registers (20 flops, inside the gated trackers)
     - 0.05
     - 13.2%
     - 0.01
   * - Partition
     - 26.27
     -
     - 21.0

The estimate leaves the partition near 5.2 mW, plus about 0.1 mW for 29 gates and the winner's partner logic, against
the goal of 12.0 mW. Where the buffers above the tracker gates shrink with the gated load, the saving grows by up to
0.5 mW, so the estimate lies between 4.7 and 5.3 mW. The margin covers a tree that costs more than its share and flops whose data inputs still toggle.
The next largest units are the timebase synchronizer and the control pipeline (0.5 mW together), which stay on the
free clock, so no gate has to hold a Gray synchronizer or the tag's time pipeline.

Tests
~~~~~

- The locked testbench (all twelve runs) on the RTL, on the synthesized netlist and on the final netlist. A copy
  without the seed window fails it (run record Clock gating of the partition).
- The directed cases (``make cases``), the extra bench and the lock scan (``make lock-scan``) on the RTL. The directed
  cases hold lane resets, core resets, settings writes between and during bursts, missed syncs and short bursts.
- The gating check (``make gating-check``), in the workload and drift runs of the locked bench, reads
  ``tracker_clock_on`` and counts the edges of each ``g_tracker[k].tracker_clock``. It fails when a tracker other than
  the winner is clocked from ``t4`` until the next seed window, or when a tracker is not clocked in the seed window and
  from ``r`` - 1 to ``t3`` (to ``s`` + 6 without a choice), and prints the count of gated tracker-cycles. It is seen to fail on a copy with the gates held open
  (``make gating-check-bad``).
- The RTL holds no assertions of these rules. They were written as assertions first (review P5), and taken out
  because sign-off's gate simulation of the top runs the partitions' RTL from random and all-ones starts, where they
  fired before the first reset, and because sign-off's mutant runs simulate a netlist without assertions. A mutant
  that only holds a gate open can therefore survive sign-off's draw, and the gating check is the test that catches
  such a mutant (``make gating-mutant``, ``make mutant-survivors``).
- A lockstep run that simulated release 1.2's partition beside each of the four new ones on the same inputs and
  compared every output in every cycle, over the locked testbench's runs and the directed cases, was run once on the
  gated RTL outside make (run record Clock gating of the partition). The locked testbench checks the data and not the
  cycle, so it passes a copy whose losers keep a stale ``found`` flag into the next burst (the winner then comes from
  the wrong group), and a copy that clocks the trackers only from ``r``.
- The four-state reset run (``make reset-x``), in which no gate's latch may stay unknown after reset, and the scan shift
  through every chain on the final netlist (``make scan-shift``), in which every gated register shifts.
- Sign-off's coverage and mutants at the usual bars, and the equivalence check of the final netlist against the RTL.

Top
---

The top's own flops drew 17.29 mW in official run 17, and almost all of it is the clock pin's internal power: a flop
draws 1.6 to 1.7 uW whether its data moves or not. Most banks of the top load in a few cycles of a hundred, or only at
a configuration write, but are clocked in every core cycle. We gate the banks whose saving is worth a gate, and leave
the control flops, the pointers and counters of the pipelines and the timebase clocked as they are.

The figures below come from two sources. A bank's power is the sum of its flops in official run 17's per-instance
power (sign-off's ``power/instances.tsv`` of ``plover_top_eco2``), by instance path. The cycles in which it is clocked
are its enable's count in the workload run (``+test=workload``, 11,348 core cycles) simulated on release 1.2's RTL.
Where a register holds the enable, the count agrees with run 17's activity: the trigger assembler's ``word_valid`` is
high in 798 cycles (duty 0.0703 in both) and ``commit`` pulses 4 times. Lanes 2 and 3 carry the same bursts as lanes 0
and 1, whose counts are equal, so they take lane 1's. The bench holds the core in reset for 19 cycles, and a bank with
a reset is clocked then too.

Measures
~~~~~~~~

Every gate is ``plover_icg`` with ``test_enable`` on ``scan_en``. Its enable is the bank's load condition of release
1.2, and where the bank has a synchronous reset, ``!rst_n`` is part of it. Each enable is a function of the top's own
``core_clk`` registers. No input port of the top and no partition output reaches an enable, so ``cfg_valid``,
``out_ready`` and the partitions' ``word_valid`` stay off these paths.

=======  ===================================================  ==================================================  =====
Measure  Bank                                                 Clocked in                                          Gates
=======  ===================================================  ==================================================  =====
T1       ``u_config``: slot registers in use and              reset, ``commit``                                     1
         ``slot_enable``
T1       ``u_config``: slot shadows and ``shadow_enable``     reset, a write to that register                      17
T1       ``u_config``: error counters                         reset, clear, an event of a counter below            1
                                                              saturation
T1       ``u_config``: settings hold registers                the lane's load in reset, a transfer's start          4
T1       ``u_config``: ``CONTROL``, ``TRACKER``, ``DESKEW``   reset, a write to that register                       3
T1       ``u_config``: status beat and its tag                ``beat_load``, a packet's first word, reset           2
T1       ``u_config``: input entries                          the entry's ``entry_load``                            2
T2       ``u_marks`` rows                                     a result or a burst's fill written into that row     36
T3       trigger lane queues, every entry                     a push that reaches the entry                        64
T4       header tracker's tag ring, every entry               a push that reaches the entry                        15
T5       stream lane byte buffers (and lane 0's tags)         a byte written into that entry                       32
T6       stream path's byte assemblers: input register        an unstalled valid word                               4
T6       byte assemblers of both paths: leftover bits         an unstalled taken word                               8
T6       byte assemblers of both paths: output register       an unstalled group that will be valid                 8
T7       FIFO head word (``head_data``)                       ``move``                                              4
T7       FIFO second queued word (``next_word``)              a word accepted behind a queued one                   4
T8       output beats' data and tag                           a push into that beat                                 2
=======  ===================================================  ==================================================  =====

The slot registers take the shadows together, so one gate serves all 520 of them. The error counters share one gate and
one process, because a value forced into a counter and released must stay there until its next event, and each keeps its
own increment select. A row of the mark queue keeps its column select, because the gate opens a whole row of 32 results
and 8 start flags for the entries being written. Elsewhere the gate takes the place of the bank's hold multiplexer,
which gives cells back in the top region. The output beats' flags keep their reset and stay on the free clock, so that a
reset does not load the beats' data.

The trigger path's four assemblers keep their input register on the free clock. Its load condition is the partition's
``word_valid`` itself, with no top register in front of it. The partition's output budget (Partition port budgets)
assumes a flop of the top that captures at the mean clock arrival. A gate captures earlier, by its own delay and the
tree behind it, and with a longer setup, which the budget's skew allowance does not cover. The stream path's
assemblers take their words from the deskew controller's registers.

Outputs
~~~~~~~

For T1 to T5, T7 and T8 a gated register loads in exactly the cycles in which it loaded in release 1.2, and takes the
same value, because the enable is the same expression and the data input is what the multiplexer chose when the
enable was high. Every register therefore holds release 1.2's value in every cycle, and every output with it.

T6 is the one measure that changes held values. In release 1.2 the assembler's input register took the head word in
every unstalled cycle, and its output register took the joined bytes in every unstalled cycle, valid or not. Gated,
the stream path's input register keeps the last valid word while its ``word_valid`` is low, and every output register
keeps the last valid group while ``out_valid`` is low. These values are never read:

- The input register reaches only the leftover bits, loaded on ``take``, and the output register, loaded when the
  next ``out_valid`` is high. Both need ``word_valid``.
- The stream path's byte buffer reads a group only through ``accept``, and the trigger lane only through ``accept``,
  ``start_refused`` and its ``group_valid`` branch. All of them need ``out_valid``.
- While its queue is empty, a trigger lane loads its head flags ``head_start`` and ``head_end`` from the group's flags
  whether the group is valid or not. The aligner reads them only together with ``head_valid``, which is low then.

The valid flags and every other control flop stay ungated, and no port reads a changed value, so every port of the top
keeps release 1.2's value in every cycle.

Reset, scan and start-up
~~~~~~~~~~~~~~~~~~~~~~~~

A bank with a synchronous reset has ``!rst_n`` in its enable, so it takes its reset value in the same cycle as before.
In ``shift`` the test enable holds every gate open and every register shifts. Before the first reset an enable can be
unknown, and the gate's latch with it. A bank with a reset is forced open as soon as the synchronized reset is
asserted, and a bank without one was unknown until its first write in release 1.2 too.

Timing
~~~~~~

Each enable is the bank's old load condition without the final multiplexer. It is timed by the gate's clock-gating
check in ``func`` and ``shift`` at SS and FF, against the clock at the gate, which comes earlier than at the bank by
the tree behind the gate, and with the gate's setup in place of the flop's. The gates are therefore placed next to
their banks with short trees behind them. A gated sink gains the gate's delay, and the tree is built through the
gates.

The slack of every enable path is read from the layout's clock-gating checks at SS in both modes. A bank whose enable
has less than 5 ps of slack after routing goes back to the free clock with its hold multiplexer, as the trigger path's
assembler inputs did, and this section and the Saving table follow it.

Saving
~~~~~~

A bank's saving is its run 17 power times the share of cycles in which its gate is closed, less 0.78 uW for each gate
(``u_fifo``'s SRAM gates, ICGx1, drew 0.77 to 0.85 uW each in run 17). The clocked share is weighted by each gate's
flops. The leaf column is the share of the tree's leaves, about 6.8 mW for 10,103 flops, that sits behind the gated
flops. It is an estimate, because the gates themselves become sinks of the ungated tree, and no part of it is counted
towards the goal.

=======  ======  ===========  =====  =======  ===========  ===========
Measure   Flops  Run 17 (mW)  Gates  Clocked  Saving (mW)  Leaves (mW)
=======  ======  ===========  =====  =======  ===========  ===========
T1        1,553  2.64            30  2.34%    2.56         1.02
T2        1,152  1.96            36  0.01%    1.93         0.78
T3        1,024  1.64            64  1.75%    1.56         0.68
T4          360  0.58            15  7.43%    0.53         0.22
T5          448  0.72            32  3.25%    0.67         0.29
T6          676  1.11            20  6.69%    1.02         0.42
T7          512  0.87             8  3.53%    0.83         0.33
T8          224  0.37             2  6.56%    0.34         0.14
All       5,949  9.89           207           9.44         3.89
=======  ======  ===========  =====  =======  ===========  ===========

The top's own logic should therefore fall from 27.25 mW to about 17.8 mW, or to about 13.9 mW if the leaves behind the
gates go quiet too, against the goal of 21.0 mW. In T1 one input entry of ``u_config`` takes the port in every cycle
(99.6% of the run), so of the two entries only the other is saved, and the other banks of T1 are clocked in 0.2 to
0.5% of the run.

Not gated in this revision, 4.1 mW of flops together:

- The parser's byte window, which moves in 0.32 of the run. Its positions above the level are loaded in every cycle,
  and gating them needs a proof that none of them is read.
- The FIFOs' input register and first queued word, loaded from the port word in every idle cycle. Their held values
  would reach ``sot_tag`` and the write logic.
- The trigger path's assembler input registers, as above.
- The deskew registers and the trigger path's aligner and matcher.

Tests
~~~~~

- The locked bench's twelve runs, the extra bench, the directed cases (``make cases``, strictly), the long stall, the
  extra resets and the drift run, on the gated RTL and on the final netlist in gate simulation. They hold every
  output to the reference model, so a gate that stays closed in a cycle in which its bank should load fails them.
- The four-state reset run and the scan shift through every chain on the gated netlist.
- The equivalence check proves the final netlist equal to the gated RTL.
- Sign-off's power check on the new layout gives the figure against the goal.

Held open, some gates change no output, so a mutant that holds one of them open survives the bench. These are
weaknesses of the mutant check, listed here:

- every gate of T6 (the stream path's four input gates and the eight leftover and eight output gates of both paths),
  whose banks then load as in release 1.2;
- the error counters' gate, since each counter keeps its own increment select.

Two more can survive where the bench does not reach the cases that show them: the settings hold registers' gates
(the hold register then follows ``TRACKER`` and its reset value in every cycle) and the gates of the FIFOs' second
queued word (which the workload never fills). Every other gate held open loads new data into its bank.

Measured power
--------------

Sign-off's power check on the first layouts of the gated RTL (record runs of commit 66d1232's layout, the same
workload, corner and settings as official run 17) gave the partition 5.44 mW and the top 67.46 mW, of which
16.37 mW is the top's own logic. The partition's figure lies inside the estimate of 4.7 to 5.3 mW plus the gates, and
the top's own logic came 1.4 mW under the estimate of 17.8 mW, since the leaves behind the top's gates went quiet too.

============================  ===========================  ===========================
Figure (mW)                   ``plover_lane``, 1.2 / 1.3   ``plover_top``, 1.2 / 1.3
============================  ===========================  ===========================
``power_mw``                  26.27 / 5.44                 161.67 / 67.46
``clock_power_mw``            6.02 / 1.58                  7.95 / 6.97
``sequential_power_mw``       16.92 / 2.96                 17.29 / 7.73
``combinational_power_mw``    3.32 / 0.90                  2.01 / 1.66
``internal_power_mw``         19.58 / 3.83                 25.06 / 15.85
``switching_power_mw``        6.60 / 1.52                  6.39 / 4.68
``leakage_power_mw``          0.09 / 0.08                  1.14 / 1.17
Top's own logic               not a figure here            27.25 / 16.37
============================  ===========================  ===========================

The top's figures include the partitions at their own run's figure and the SRAMs, as sign-off counts them, and its
internal, switching and leakage figures include the SRAMs' Liberty power. The top's clock tree still draws 6.97 mW:
its trunk and the buffers above the gates run in every cycle.

Release 1.1 ECO
===============

Release 1.0 (RTL of c9b7370) fails three directed cases, which are listed misses for it. Release 1.1 fixes them as a
functional ECO of the routed top. The RTL of release 1.0 stays as it is, and the changes are patches that make applies
to a copy (eco/). The partition does not change.

Window test at the timebase's wrap
----------------------------------

Release 1.0's stream path found the earliest SOT time with unsigned 48-bit compares and tested every lane against that
time plus the window. Within the window before 2\ :sup:`48` the sum wraps, no lane lies at or below it, and the burst is
lost (``sot_time_extend``, 5 of 17 bursts with the default window of 180 samples).

Release 1.1 compares times modulo 2\ :sup:`48`. Time ``a`` is before time ``b`` when the 48-bit difference ``a - b`` is
negative, and a lane is inside the window when its time less the earliest time plus the window is zero or negative. The
test keeps its two 24-bit halves a cycle apart. The upper halves give the sign bit of their 24-bit difference, and the
lower halves give the borrow as before. With ``d`` the upper difference and ``b`` the borrow, the true sign is that of
``d - b``, and the test takes ``d[23] | (d == 0 & b)``. The two differ only for ``d`` = 2\ :sup:`23` with a borrow,
which needs times 2\ :sup:`47` - 2\ :sup:`24` samples (about 1.74 hours) apart or more.

Two SOT words meet in one check only while both wait at their lanes' heads. A word stays in the store only while the
stream path is held, by the output or by a lane stopped inside a burst, plus the drain of at most 256 words and the
deskew waits. The times in one check therefore differ by at most the longest such hold and some microseconds. Times
exactly 2\ :sup:`48` samples (3.47 hours) apart have the same 48-bit value, and no design with a 48-bit timebase can
order them. After a hold whose length modulo 3.47 hours lies between about 1.74 and 3.47 hours the order can be wrong
(Plover-CDR design review, Open weaknesses).

Settings hold when lane 0's queue refuses the SOT byte
------------------------------------------------------

Release 1.0 held the lane set and protocol until lane 0's SOT byte left its trigger queue. When that queue had no room
for the byte, the hold stayed set, and a ``CONTROL`` write reached the trigger path only with the next burst's time word
(``settings_hold``, outside the specification's link timing).

With lane 0's SOT word at the partition outputs in cycle W, the store holds it in its input register in W+1 and writes
the time word in W+2, since the queue ahead of its write port is empty then. The previous word on lane 0 is the last
burst's EOT word, a burst gap earlier. The trigger path's byte assembler holds the word in W+1 and W+2, and the lane
queue accepts or refuses its first byte in W+2. When the SOT word holds no whole byte, the byte comes with the next word
of the burst, which arrives before the next burst's SOT word. A refusal thus never comes before its own burst's time
word and always comes before the next burst's time word. Release 1.1 ends the hold on a refusal, which wins over a time
word in the same cycle, so a burst never sets the hold again after its own refusal and never loses the next burst's
hold.

Start tag of the queue's head
-----------------------------

Release 1.0 tested a lane against the window with the tag of the last SOT word taken. With two SOT bytes in one lane
queue, the older one at the head was tested with the newer one's tag, and the lane's old burst ran as part of the next
burst, whose packets then left unmarked (``two_sot_queue``, outside the specification's link timing).

Two fixes were weighed. A second start tag a lane, a two-deep queue of tags, would test two SOT bytes each with its own
tag, at about 100 more registers, and would fail again at a third. Release 1.1 takes the rule instead. Each lane keeps
the queue entry of its last accepted SOT byte and whether that byte is still valid (20 registers for the four lanes,
which the layout ECO must add as scan flops on the top's chains, as the rules of Test ask of every register). A refused
SOT byte clears it. An SOT byte at the head is tested only when it is that entry, and no later SOT word is waiting for
its first byte. Otherwise it is stale, and an idle lane drops it and its burst's bytes. The later SOT word's tag first
reaches the window result in the cycle after its byte is accepted or refused, which is the first cycle in which the
older byte is stale, so a stale head never meets the new tag. The wait for the other lanes starts again when a stale SOT
byte leaves, so a later burst that comes just before the older one would time out still gets the whole wait. The hold of
the settings ends only when lane 0's newest SOT byte leaves, not a stale one.

Layout of the ECO
-----------------

The ECO is a scripted stage on release 1.0's routed top, and no stage of release 1.0 runs again. It synthesizes the
patched copy with the release's settings, finds the changed registers by name and function, carries their fan-in
cones into the database, removes the release gates that then drive nothing, and places, repairs, routes and fills only
around them. Its sign-off configuration holds release 1.0's ports, pins, pin order, outline and placement and the
clock tree as frozen, with the removed cells, the cells that repair widened and the new registers listed, and bounds
the cells added, removed and moved and the nets routed again by goals derived from the cone. The stage also swaps the
two top inverters that set the widest ``tb_gray`` spread to SLVT cells of the same footprint (run record Flat tb_gray
spread into u_lane0). Official run 16 signs it off with setup +6.05 ps and hold +1.21 ps (run records Release 1.1 ECO
layout and Release 1.1).

Release 1.2 ECO
===============

Release 1.2 is a second functional ECO of the top, made on release 1.1's routed database. It fixes the directed case
``lane0_reset_sot``, a lane reset inside the specification that fails on the RTL of both earlier releases. Release
1.0's RTL and release 1.1's patches stay as they are, and the change is one more patch in eco/, which make applies
after them to a copy. The partition does not change.

Lane reset before the trigger path runs the burst
-------------------------------------------------

Let lane k's SOT word of a burst be at the partition outputs in cycle S, and let the top see that lane's ``lane_ready``
low from cycle F. The partition holds ``word_valid`` low from F, so both paths get exactly the lane's words before F.
The lane's trigger queue shows the SOT byte at its head from S+3, or later when the SOT word holds no whole byte. Once
every lane of the set has shown its SOT byte for two cycles within the window, the trigger path runs the burst, so its
first running cycle R comes 5 or more cycles after the latest lane's SOT word. In R it takes the first group of bytes,
which are the SOT bytes, unless it gives the burst up in that cycle.

The trigger path reads ``lane_ready`` through a register and sees lane k as not ready from F+1. When S < F < R, and lane
k is still not ready in R, it therefore gives the burst up in R. Release 1.1 then pops only end items, so the SOT bytes
stay at the heads, and the burst is aligned and given up again every few cycles. Each new alignment clears the wait
timer, so the wait never times out. The other lanes' queues fill and drop the rest of their bursts, which keeps the
burst broken after the reset too. Lane 0's SOT byte never leaves, so the hold of the lane set and protocol stays set,
and the next burst runs on the held set. With a ``CONTROL`` write from two lanes to four during the reset, the next
burst's SOT bytes on lanes 2 and 3 are dropped as lanes outside the held set, lane 1's full queue refuses its SOT byte,
and the trigger path times the burst out. The stream path keeps it, so its packets leave whole but unmarked and with no
trigger (``lane0_reset_sot``, 16 of 25 trials, those with F - S from 1 to 4, lane 0 being the latest lane). With F = R
the SOT bytes leave in the first group and the burst is given up a cycle later, which both releases already handle.

Two fixes were weighed:

- Align no burst while a lane of the set is not ready, and let the wait time out. The SOT bytes would then wait at the
  heads. A lane reset of the minimum length ends before the default time-out of 44 cycles, so the burst would still be
  aligned and run afterwards with lane k's bytes missing after its SOT word, until the idle count or another lane's
  full queue ended it up to 63 cycles later. The time-out also discards today only when a lane shows no SOT byte, so
  it would need a new term. The change reaches the alignment, the wait timer and every register of the burst state.
- Drop the burst's SOT bytes when the trigger path gives it up before its first group has left. In the first running
  cycle the heads of the set are exactly the SOT bytes, because nothing pops them between the alignment and that
  cycle, so they are popped together with the end items. Every lane's queue is then idle, and the idle rule, which
  drops every item but a lane's newest SOT byte, drops the rest of the burst through its EOT. Lane 0's SOT byte leaves,
  so the hold ends.

Release 1.2 takes the second. It acts in the cycle that the burst is given up and waits for nothing. It also clears a
burst given up in its first cycle for another reason, a full lane queue or an SOT item that also ends its lane's
burst, which release 1.1 leaves to the same loop or to the time-out. It changes only the pop of the lane queues. In
the cycle that the trigger path ends a running burst, it pops the head of each lane of the set that holds an end item,
as before, and every head of the set while the burst's first group is still due.

Registers, depth and resets
---------------------------

- The patch adds no register, so the ECO adds no scan flop and the top's chains stay as release 1.1 left them.
- The change is one term of each lane's pop. An OR of two registers (the head's end flag and ``first_group``) replaces
  the end flag ahead of the AND with the finish condition that release 1.1 already has. The longest paths into the
  pop, from the lane queues through the window check, the discard and the finish, gain no gate. ``first_group``
  already reaches the pop through the group-ready and take terms, which are longer.
- The pop reaches 12 registers of each lane queue (read pointer, free count and the head's valid, start and end flags)
  and the hold of the lane set, 49 endpoints in all. In official run 16's sign-off their worst setup slack at SS in
  ``func`` was +29.1 ps (lane 3's head start flag, from lane 1's ``start_waiting``) and the hold's +129.0 ps.
- In ``shift`` the new gates lie only on functional paths between existing scan flops of the ``core_clk`` domain.
- The fix has no state and no wait of its own. A core reset in any cycle of it clears the lane queues, the alignment
  and the hold, as in release 1.1, and the rules of Core reset alone apply.

The outcome of a reset of each lane in every cycle around a burst, with and without a ``CONTROL`` write, is tabulated
in the Plover-CDR interface note (Collisions and order, Lane reset around a burst).

Official run 17 signs release 1.2 off with setup +2.89 ps and hold +1.92 ps. Its setup lies 3.2 ps under release
1.1's, because new nets of the ECO run beside the trunk of the ``core_clk`` tree (run records Release 1.2 ECO layout
and Release 1.2).

Goals of the layout
-------------------

The goals of the ECO's layout are derived from the synthesized patch cone before the first layout, and are not changed
after it. The stage's cone finder compares the synthesized copy with patches 01 to 05 against release 1.1's synthesized
netlist, without layout (``make eco2-cone``):

.. list-table::
   :header-rows: 1

   * - Cone figure
     - Symbol
     - Value
   * - Changed endpoints
     - E
     - 47
   * - Cells of the patched netlist's cone
     - C
     - 840
   * - New registers
     - G
     - 0
   * - Nets of the cone
     - N
     - 853
   * - Cone inputs (registers, macros and ports)
     - I
     - 291
   * - Cells of release 1.1's cone of the same endpoints
     - R
     - 860

The factors are release 1.1's closing layout, taken per cone figure and rounded up (run record Release 1.1 ECO
layout). It added 1.51 cells for each carried cell, removed 0.77 of its release cone and rerouted 2.43 nets for each
net, input, endpoint and carried cell, as sign-off counts them.

- Added cells: the carried cone, and at most as many repair buffers again, with 20 more for the electrical repair that
  even a small cone needs, so 2 (C + G) + 20.
- Removed cells: release 1.1's cone of the same endpoints with the buffers that its two layouts put into it, so 1.3 R.
- Moved cells: none. Every start cell is held at its place. A start cell that repair resizes keeps the new size only
  where it fits at its own place, and otherwise takes its own size back at the threshold voltage that repair chose.
- Rerouted nets: three for each net, input and endpoint of the cone and for each carried cell, so 3 (N + I + E + C +
  G). A threshold swap in place keeps its wires.

.. list-table::
   :header-rows: 1

   * - Goal
     - Rule
     - Bound
   * - ``cells_added``
     - 2 (C + G) + 20
     - 1,700
   * - ``cells_removed``
     - 1.3 R, rounded up
     - 1,118
   * - ``cells_moved``
     - none
     - 0
   * - ``nets_rerouted``
     - 3 (N + I + E + C + G)
     - 6,093

The cone above was measured by a finder that judged a restructured cone unchanged when it agreed on 4,096 random
patterns. Patch 05's term acts only in a burst's first running cycle, which no pattern reached for lanes 2 and 3, so
the head valid flags of those two lane queues were left out, and the first layouts kept release 1.1's logic there.
The equivalence check of the ECO's netlist found it. The finder now proves such a cone equal with a solver before it
leaves it out, and then finds the plan's 49 endpoints, with 848 cells, 861 nets, 291 inputs and 869 cells of release
1.1's cone. By the same rules these would give 1,716, 1,130, 0 and 6,147. The goals stay as committed before the first
layout, which are the tighter ones.

Measured figures
================

Testbench figures come from sign-off's bench and gate simulation checks in the whole runs of official run 15, at
commit b5cc85f, which holds the RTL of c9b7370 with ``TRACKERS`` = 10 and the testbench of 8dd33f6 (out folders
build/signoff/plover_lane and plover_top). The lock time at the lane comes from the project's lock check (``make
lock-scan``), which runs three generated cases with a probe on ``u_winner.burst_locked`` in each lane, and from a
scratch lock sweep on the lane RTL of bf4b4d9, whose lock logic 3e80f78 keeps. Layout figures come from official run 15,
both levels built from a fresh clone of commit b5cc85f, with parasitics extracted by the kit's rules, and from the whole
sign-off runs on it. Figures that touch the SRAMs rest on their typical-only timing view and are estimates.

RTL freeze was declared at commit 3e80f78. The directed cases then showed the trigger path taking a burst's lane count
and protocol at its alignment while the stream path takes them with lane 0's time word, and commit c9b7370 made the
trigger path take them with that word too (run record Directed cases). The partition's RTL has not changed since
3e80f78. The partition's outline is fixed with the freeze, and the die outline is fixed since release 1.0 (Partition
outline and die).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - Trigger latency in the latency run, core cycles
     - 40 plus deskew hold
     - 29.1
     - ``+test=latency``, run 15
   * - Lock time at the lane, UI after the sync's first edge, 14 UI settings from 1.5 to 5.6 Gb/s, 640 lane bursts
       each, without jitter and with half a sample of jitter
     - 48 UI
     - 36.6 and 36.7 at worst, both at 5.6 Gb/s, none over
     - lock scan, lane RTL of bf4b4d9
   * - The same at 5.6 Gb/s with half a sample of jitter, 7,040 lane bursts
     - 48 UI
     - 36.7 at worst, none over
     - lock scan, lane RTL of bf4b4d9
   * - Lock time at the lane in the project's lock check, worst of ``lock_centre``, ``lock_jitter`` and ``lock_rates``
     - 48 UI
     - 30.2, 36.5 and 36.6, every case passes
     - ``make lock-scan``, CI on b5cc85f
   * - Lock time read at ``LANE_STATUS``
     - 48 UI plus 4 lane and 5 core cycles
     - 62.3
     - ``+test=rates``, run 15
   * - Line rate delivered (``FIGURE line_gbps``)
     - 18.0 Gb/s
     - 18.0
     - ``+test=workload``, run 15
   * - Drift run, +/-300 ppm and 2 ns skew, on the RTL and on the synthesized and final netlists of both levels
     - under 50,000 cycles, no overflow, every trigger correct
     - 37,688 cycles, pass
     - ``+test=drift``, sign-off bench and gate simulation, run 15
   * - Output stall past the lane tag's wrap, 1,100,000 core cycles
     - every ``out_tag`` right
     - 92 packets, every tag right
     - ``make long-stall``, CI on b5cc85f
   * - Line and branch coverage, top and partition
     - 90% each
     - 97.3% and 96.8% at the top, 95.7% and 95.4% in the partition
     - sign-off coverage, run 15
   * - Mutants caught, whole draw and control logic, top and partition
     - 26 of 30 and 14 of 20
     - 26 of 30 and 18 of 20 at the top, 27 of 30 and 16 of 20 in the partition
     - sign-off mutants, run 15
   * - Partition cells, placed and routed
     - nearest 56,000 within the range of ``TRACKERS``
     - 37,493 and 38,986
     - run 15
   * - Partition and top region utilization, routed
     - 68% and 62%
     - 67.1% and 60.9% of 17,051 um2
     - ``make check-utilization``, run 15
   * - Setup and hold slack, partition, every mode and corner
     - 0 or more
     - +1.1 ps and +1.2 ps (hold in ``shift`` at FF)
     - sign-off slack, run 15
   * - Setup and hold slack, top, every mode and corner
     - 0 or more
     - +18.4 ps and +4.2 ps
     - sign-off slack, run 15
   * - Flat setup and hold across both levels, ``func`` SS
     - 0 or more
     - +3.2 ps and +21.5 ps
     - ``make check-flat-timing``, run 15
   * - Flat setup and hold across both levels, ``shift`` SS, and hold at FF in both modes
     - 0 or more
     - +214.2 ps and +21.5 ps, +4.3 ps and +6.9 ps
     - ``make check-flat-timing``, run 15
   * - Insertion and skew from the top ports
     - 640 ps latest sink, 120 ps
     - see Clock insertion and skew
     - ``make check-clocks``, run 15
   * - ``tb_gray`` spread and delay, flat, worst lane
     - 100 ps and 500 ps
     - 96.4 ps (lane 0) and 301.7 ps
     - ``make check-gray``, run 15
   * - ``tb_gray`` spread and delay inside the partition
     - 30 ps and 150 ps (the partition's share)
     - 18.7 ps and 119.9 ps
     - ``make check-gray``, run 15
   * - Elastic pointer spread and delay, write and read
     - 100 ps and 500 ps
     - 63.9 and 176.3 ps, 44.8 and 262.9 ps
     - ``make check-gray``, run 15
   * - Port timing against the neighbours' clock, every corner
     - no negative slack
     - passes at SS, TT and FF at both levels. At SS the top's lane inputs have +42.6 ps and more (``lane_hs3``
       +45.0 ps), ``cfg_*`` and ``out_ready`` +1.2 ps and more, the partition's ``hs`` +7.5 ps
     - ``make port-timing``, run 15
   * - The top's Liberty views against flat timing, every port and clock tree path
     - 5 ps
     - 3.1 ps at SS and 1.4 ps at FF at worst
     - ``make view-timing``, run 15
   * - Static IR drop, VDD and VSS
     - 2.5% in the top, 0.5% in a partition
     - 1.35% and 2.42% in the top, with each partition at its own run's power, 0.15% and 0.16% in the partition
     - sign-off ir, run 15
   * - Power on ``+test=workload``, TT
     - 
     - 161.3 mW for the block, with each partition at the 26.3 mW of its own run
     - sign-off power, run 15
   * - SLVT share, all levels
     - 28%
     - 14.4%
     - ``make check-slvt``, run 15

Run 15 is described in run records Release 1.0, Lane inputs held to their column buffer at the top, and The flow's
timing against sign-off's.
