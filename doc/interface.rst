======================
Plover-CDR interface
======================

This note gives what is seen at the ports and registers of Plover-CDR, at the top (``plover_top``) and at the lane
partition (``plover_lane``). The design itself is described in the Plover-CDR specification. Every rule here is meant to
be checked by the testbench.

Top ports
=========

Budgets are input or output delays in ``func`` against the clock at the block's registers, as the Plover-CDR
integration notes define it. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.406 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1 each
     - 
     - 
     - lane clocks, 1.406 GHz, asynchronous to each other and to ``core_clk``
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1 each
     - async
     - 
     - lane resets, active low
   * - ``lane_hs0`` to ``lane_hs3``
     - in
     - 16 each
     - lane k's clock
     - 320 ps input
     - HS samples, bit 0 the earliest
   * - ``lane_lp_dp0`` to ``lane_lp_dp3``, ``lane_lp_dn0`` to ``lane_lp_dn3``
     - in
     - 1 each
     - lane k's clock
     - 320 ps input
     - LP receiver bits of Dp and Dn
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last``
     - in
     - 1, 32, 1
     - ``core_clk``
     - 355 ps input
     - configuration words
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - 355 ps output
     - configuration handshake
   * - ``out_valid``, ``out_data``, ``out_sop``, ``out_eop``, ``out_bytes``, ``out_error``, ``out_trigger``,
       ``out_status``, ``out_tag``
     - out
     - 1, 64, 1, 1, 4, 1, 1, 1, 48
     - ``core_clk``
     - 285 ps output
     - output stream
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - 285 ps input
     - output handshake
   * - ``trig_valid``, ``trig_slot``, ``trig_tag``
     - out
     - 1, 8, 48
     - ``core_clk``
     - 285 ps output
     - trigger
   * - ``test_clk``
     - in
     - 1
     - 
     - 
     - scan clock, 200 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 
     - 0 and 0 in ``func``, 1 and 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80 each
     - ``test_clk``
     - set in ``shift``
     - chains 16k to 16k+15 belong to partition k, 64 to 79 to the top

Partition ports
===============

The top instantiates ``plover_lane`` four times with no parameter override. ``TRACKERS`` defaults to the chosen value
(Plover-CDR specification, Choice of TRACKERS).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``lane_clk``
     - in
     - 1
     - 
     - west
     - lane clock
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - west
     - lane reset, active low
   * - ``hs``
     - in
     - 16
     - ``lane_clk``
     - west
     - HS samples, ``hs[0]`` the earliest
   * - ``lp_dp``, ``lp_dn``
     - in
     - 1 each
     - ``lane_clk``
     - west
     - LP bits
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - 
     - east
     - raw core clock and core reset from the top ports
   * - ``tb_gray``
     - in
     - 20
     - ``core_clk``
     - east
     - low 20 timebase bits in Gray code
   * - ``set_data``, ``set_req``
     - in
     - 32, 1
     - ``core_clk``
     - east
     - tracker settings and their request toggle
   * - ``set_ack``
     - out
     - 1
     - ``core_clk``
     - east
     - acknowledge toggle
   * - ``word_valid``, ``word_data``
     - out
     - 1, 64
     - ``core_clk``
     - east
     - lane words, no back-pressure
   * - ``lane_ready``
     - out
     - 1
     - ``core_clk``
     - east
     - lane side out of reset
   * - ``burst_active``, ``burst_locked``
     - out
     - 1 each
     - ``core_clk``
     - east
     - a burst is open, its winner has locked
   * - ``burst_error``
     - out
     - 1
     - ``core_clk``
     - east
     - one cycle for each burst that ended without a sync
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - 
     - east
     - scan clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``test_clk``
     - east
     - scan chains, outputs tied low until stitching

The top accepts a word in every cycle in which ``word_valid`` is high. The lane status outputs are synchronized inside
the partition and leave ``core_clk`` registers.

Lane word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - data bits, the first received in bit 32
   * - 31:26
     - bit count, 1 to 32, counted from bit 32 up
   * - 25
     - SOT, the first word after the sync
   * - 24
     - EOT, the last word of the burst
   * - 23:0
     - tag in samples, (synchronized 20-bit timebase x 16 + sample index of the word's first bit) mod 2\ :sup:`24`.
       The timebase is the one synchronized when the sample word was at the port register. A first bit taken from the
       previous word's last sample counts as index 15 of the timebase less one.

A word closes when it holds 32 bits, or with the bits of its 11th lane cycle, counted from the cycle of its first bit.
The EOT word is the word that is open when LP-11 is seen after the LP filter. If no bit is open then, which happens
only when a word closed at 32 bits in that cycle, the EOT word carries one bit, the last bit received. The HS trailer
is sent like data, and the top removes it by the held-header rule (see Protocol rules). Data bits above the count
are 0.

Settings bus
------------

``set_data`` carries the ``TRACKER`` register. A lane starts, after its own reset, with the reset value of ``TRACKER``
and keeps it until its first load.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 11:0
     - UI in samples, unsigned 4.8 fixed point, 4.0 to 15.0
     - 0x500 (5.0, 4.5 Gb/s)
   * - 15:12
     - proportional shift, 0 to 15. Data and the lock bound are specified at the default shifts (2 and 6) only.
     - 2
   * - 19:16
     - integral shift, 0 to 15
     - 6
   * - 23:20
     - lock threshold
     - 3
   * - 31:24
     - HS-settle time in lane cycles
     - 160

The handshake runs as follows.

- The top changes ``set_data`` only while ``set_ack`` equals ``set_req``, and flips ``set_req`` in the same cycle.
  It then holds ``set_data`` until ``set_ack`` equals ``set_req`` again.
- The lane sees the request through a synchronizer. While its synchronized request differs from its acknowledge, no
  burst is open and the core side is out of reset, it loads ``set_data`` in one lane cycle and sets its acknowledge to
  the request. A burst opens at the LP exit, so a request pending then is served when the burst closes.
- A UI outside 4.0 to 15.0 samples is loaded as the nearer limit.
- The top sends ``TRACKER`` after every write to it, when ``lane_ready`` rises, and when the core leaves reset. A value
  that is overwritten before it is sent is never sent, so the lane always ends on the last value written.

Resets keep the handshake whole.

- A lane reset alone keeps the lane's acknowledge. A request that was open is served with the held ``set_data`` after
  the reset, and the top sends ``TRACKER`` again when ``lane_ready`` rises.
- A core reset clears ``set_req`` and loads the reset value of ``TRACKER`` into ``set_data``. While the lane sees the
  core side in reset, its acknowledge is held at 0, with the lane side running or not, and nothing is loaded. The top
  sends ``TRACKER`` once the core is out of reset.

A core reset changes ``set_data`` 3 to 4 lane cycles before the lane sees it. A load that the lane makes in those
cycles can take a mix of the old and the reset value. It is replaced by the send that follows the reset, and a burst
can run on it only if its LP exit falls between the two loads.

Configuration packets
=====================

A packet is a sequence of 32-bit words on ``cfg_data``, each taken in a cycle with ``cfg_valid`` and ``cfg_ready``
high, and the packet ends with the word that has ``cfg_last`` set.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode, 1 write, 2 read, any other value drops the packet
   * - 27:24
     - ignored
   * - 23:16
     - count N, 1 to 255
   * - 15:8
     - ignored
   * - 7:0
     - register word address A

- A write is followed by N data words, which go to addresses A to A+N-1 modulo 256. The last word has ``cfg_last``.
  Words beyond N are ignored up to ``cfg_last``. A packet that ends early writes what it had.
- The trigger slot registers (``SLOT_ENABLE``, ``SLOT_VALUE`` and ``SLOT_MASK``) are written to shadows. All shadows take
  effect together two cycles after the port accepts the packet's last word, including when the packet ended early,
  or later when that word waits behind a read.
- A read is word 0 alone, with ``cfg_last``. Once the packet ends, the block answers with N status beats on the output
  stream, for addresses A to A+N-1 modulo 256. If word 0 of a read lacks ``cfg_last``, the words up to ``cfg_last`` are
  ignored and the read is answered after them.
- A write with N = 0 writes nothing. A read with N = 0 gives no beat and holds the decoder for one cycle.
- The port has a two-word input buffer. ``cfg_ready`` is low while the core is in reset and while both entries hold a
  word, and high at all other times. The decoder takes each word one cycle after the port accepts it while it keeps
  up. After a read packet's last word the port takes up to two more words. The decoder takes the first of them once
  the read's last status beat has entered the two-beat output register, at the latest in the cycle in which that beat
  is accepted, and ``cfg_ready``, if it fell, rises in the next cycle. Every beat's value is formed before the decoder
  moves on, so a write behind a read never changes what the read returns.
- After a core reset, words are dropped up to and including the next ``cfg_last``.

Register map
============

Registers are 32-bit words at word addresses. Bits not listed read 0 and ignore writes. Unmapped addresses read 0, and
writes to them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x504C0001
     - 
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000002
     - 1:0 lanes (0 lane 0, 1 lanes 0 and 1, 2 and 3 lanes 0 to 3), 4 protocol (0 CSI-2, 1 DSI), 8 clear counters
       (write 1, reads 0)
   * - 0x02
     - ``TRACKER``
     - RW
     - 0xA0362500
     - the ``set_data`` fields above, sent to every lane
   * - 0x03
     - ``DESKEW``
     - RW
     - 0x002000B4
     - 11:0 window in samples (180 = 8 ns), 23:16 extra wait in core cycles beyond the window (32)
   * - 0x08
     - ``SLOT_ENABLE``
     - RW, shadowed
     - 0
     - 7:0 one enable a slot
   * - 0x10 + 2s
     - ``SLOT_VALUE`` s
     - RW, shadowed
     - 0
     - header word as compared, s = 0 to 7
   * - 0x11 + 2s
     - ``SLOT_MASK`` s
     - RW, shadowed
     - 0
     - 1 = bit compared, s = 0 to 7
   * - 0x20
     - ``OVERFLOWS``
     - RO
     - 0
     - bursts cut by a FIFO overflow
   * - 0x21
     - ``DESKEW_ERRORS``
     - RO
     - 0
     - deskew errors
   * - 0x22
     - ``ECC_CORRECTED``
     - RO
     - 0
     - headers whose syndrome shows a single-bit error in DI, WC or ECC bits 5:0
   * - 0x23
     - ``ECC_ERRORS``
     - RO
     - 0
     - headers with an uncorrectable ECC error
   * - 0x24
     - ``CRC_ERRORS``
     - RO
     - 0
     - CRC errors
   * - 0x25
     - ``PACKETS``
     - RO
     - 0
     - packets output
   * - 0x26
     - ``TRIGGERS``
     - RO
     - 0
     - triggers (``trig_valid`` cycles)
   * - 0x27
     - ``LANE_STATUS``
     - RO
     - 
     - 3:0 ``lane_ready``, 7:4 ``burst_active``, 11:8 ``burst_locked``, one bit a lane
   * - 0x28 + k
     - ``NO_SYNC`` k
     - RO
     - 0
     - bursts without sync on lane k, k = 0 to 3

The header word as compared holds DI in bits 7:0, WC in 23:8 (its low byte in 15:8) and the ECC byte as received in
31:24. A slot matches when the slot is enabled and the corrected header equals ``SLOT_VALUE`` in every bit where
``SLOT_MASK`` is 1. A read of a slot register returns its active value.

The counters 0x20 to 0x26 and 0x28 to 0x2B are 16 bits wide and saturate at 0xFFFF. The ECC and CRC counters count
headers and packets that the stream path parses, and ``PACKETS`` counts packets whose last beat was accepted at the
port. The core reset and a write of 1 to ``CONTROL`` bit 8 clear them. A clear in the same cycle as a counted event
wins, and the event is not counted.

The window in ``DESKEW`` reads back as written, and values above 224 act as 224 (Plover-CDR specification, Register
deskew). The lane count and the protocol are kept with each burst as its lane 0 SOT word enters the top, so a write
applies to the bursts that start after it, even when earlier bursts are still stored. ``DESKEW`` applies from the next
deskew check.

Output stream
=============

A beat moves in a cycle in which ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high, it and every
output of the stream hold until the beat moves, except that a core reset withdraws the beat.

Packets
-------

A packet is sent as its bytes as received, byte 0 of each beat in ``out_data[7:0]``.

- 4 header bytes (DI, WC low, WC high, ECC), with DI and WC as corrected and the ECC byte as received.
- For a long packet, WC payload bytes and the 2 checksum bytes.

Every packet starts a new beat. ``out_bytes`` gives the valid bytes of the beat (1 to 8, in the low bytes), and the
bytes above them are 0. A beat anywhere in a packet may hold fewer than 8 bytes. ``out_sop`` marks the first beat and
``out_eop`` the last.

.. list-table:: Beat fields
   :header-rows: 1

   * - Signal
     - Packet beat
     - Status beat
   * - ``out_data``
     - packet bytes
     - {24'b0, address[7:0], value[31:0]}
   * - ``out_bytes``
     - 1 to 8
     - 8
   * - ``out_sop``, ``out_eop``
     - first and last beat
     - 1 and 1
   * - ``out_tag``
     - the packet's tag, on every beat
     - timebase x 16 in the cycle in which the decoder takes the read's word 0
   * - ``out_trigger``
     - the packet's header matched an enabled slot in the trigger path, on every beat
     - 0
   * - ``out_error``
     - on the ``out_eop`` beat, see below, else 0
     - 0
   * - ``out_status``
     - 0
     - 1

The packet's tag is its time in samples (44.4 ps), 48 bits. The de-interleaver takes one byte from each active lane in
lane order. The tag is that of the lane 0 word that held the first bit of lane 0's byte in the group that holds DI,
extended to 48 bits.

``out_error`` is set on the last beat in three cases.

- A long packet whose CRC-16 does not match.
- A header with an uncorrectable ECC error, which is sent alone (4 bytes). The rest of its burst is dropped.
- A packet cut short, because its burst ended before its last byte or was cut by an overflow stop or a lane reset. The
  bytes before the cut leave in order, the packet ends on its own last beat (``out_bytes`` as received), and nothing
  after the cut is output.

Status beats and packets never mix. Once a packet's first beat is out, the output carries that packet up to its
``out_eop`` beat.

Discards
--------

.. list-table::
   :header-rows: 1

   * - Case
     - What is dropped
     - Counter
   * - Deskew time-out or window miss
     - the failed burst, on the lanes whose SOT word belongs to it
     - ``DESKEW_ERRORS``
   * - Overflow stop
     - the rest of the burst on every lane, after what was stored
     - ``OVERFLOWS``
   * - Lane reset during a burst
     - the rest of the burst on every lane
     - ``DESKEW_ERRORS``
   * - A new SOT word on a lane inside a released burst whose EOT word is missing
     - the rest of that burst on every lane
     - none
   * - Uncorrectable header
     - the rest of the burst, after the header's 4 bytes
     - ``ECC_ERRORS``
   * - Trailer (a held header and 4 more repeats)
     - the rest of the burst, which ends every normal burst
     - none
   * - Held header, burst ends within the next 4 bytes
     - the header
     - none
   * - One active lane's data ends before the others'
     - the later bytes of the other lanes (the stream ends at the first lane that ends)
     - none
   * - A word that is not an SOT word at an idle lane's head, or a word of a lane outside the active set
     - the word
     - none

Status beats
------------

A read gives N status beats, one an address in order, never inside a packet. They go out at the first packet boundary
after the beats already held in the two-beat output register, so while ``out_ready`` is low one packet that is not yet
on offer can go first. The value of a beat is taken when the beat is formed, so a counter read during traffic can have
moved by the time the beat is accepted.

Trigger
-------

``trig_valid`` is high for one core cycle for each packet header that matches an enabled slot. ``trig_slot`` holds the
matching enabled slots (bit s for slot s) and ``trig_tag`` the same 48-bit tag as ``out_tag`` for that packet. The
trigger is never held by ``out_ready``. Triggers come in header order, at most one a cycle. ``trig_slot`` and ``trig_tag`` keep
their last values between triggers. A header whose burst the
stream path later discards still triggers, and ``TRIGGERS`` counts it.

Latency is at most 40 core cycles from the sample word that completes the header, plus the deskew hold (Plover-CDR
specification, Latency).

Protocol rules
==============

Both paths apply the same rules, so they see the same headers.

.. list-table::
   :header-rows: 1

   * - Protocol
     - Short packets (no payload, no checksum)
     - Long packets
   * - CSI-2
     - DT 0x00 to 0x0F
     - every other DT
   * - DSI
     - DT[3:0] from 0x1 to 0x8
     - DT[3:0] of 0x0 or 0x9 to 0xF

DT is DI[5:0]. The ECC is the MIPI 6-bit Hamming code over the 24 bits of DI and WC, and single errors are corrected.
ECC bits 7:6 are not checked. The CRC-16 has the polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1, initial value
0xFFFF, runs over the payload bytes with bits LSB first, and is sent low byte first.

Each lane's HS trailer reaches the top and is removed by the held-header rule, in both paths.

- A header is held when every lane's share of its 4 bytes is one repeated bit. On one lane that is 4 equal bytes of
  0x00 or 0xFF, on two lanes bytes 0 and 2 equal and bytes 1 and 3 equal, each 0x00 or 0xFF, and on four lanes each
  byte 0x00 or 0xFF.
- If one of the next 4 bytes of the de-interleaved stream differs from the byte 4 places before it, the held header goes
  on as a header.
- If all 4 repeat, the rest of the burst is trailer and is dropped.
- If the burst ends first, the held header is dropped with the burst.

A held header that turns out to be trailer gives no packet and no trigger. A held header's trigger latency counts from
the sample word that holds the first bit that releases it.

Resets
======

Each reset is asynchronous at its port and takes effect 3 to 4 edges of the domain's clock after the port falls. It ends
3 to 4 edges after the port rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Seen at the ports
     - First access after it
   * - ``core_rst_n``
     - 16 cycles of ``core_clk`` and of every lane clock
     - ``cfg_ready``, ``out_valid`` and ``trig_valid`` low. Registers, counters and timebase cleared. Stored words,
       queued marks and the beat on offer are dropped. The top takes no word of a lane until that lane's next SOT
       word. ``TRACKER`` is sent again.
     - ``cfg_ready`` is high in the first cycle after the reset ends. The first packet is dropped up to its
       ``cfg_last``.
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - 16 cycles of the lane's clock and of ``core_clk``
     - ``lane_ready`` of lane k low (``LANE_STATUS`` bit k). The lane's words are dropped, and a burst open on it
       while it is in the burst's lane set ends there on every lane and is counted as a deskew error, unless the
       stream path has already found the burst's trailer.
     - The lane opens a burst at the first LP exit whose LP-11 it has seen for 4 lane cycles after the reset ends,
       so at an LP-01 from 8 lane cycles after the port rises. ``TRACKER`` is sent when ``lane_ready`` rises.

The length is counted at the slowest of the clocks named. At power-up every reset is asserted together for at least 16
cycles with every clock running.

Collisions and order
====================

Each case names the testbench run that covers it, a main bench run by its plusargs or a directed case by its name in
``make cases`` (Plover-CDR design review).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Covered by
   * - Two writes to ``TRACKER`` during one burst
     - The lane runs the burst on the settings it had. After the burst it loads the value that ``TRACKER`` holds when
       the handshake is free, so it ends on the second value. The first may be loaded first or skipped.
     - ``+test=config``
   * - A ``TRACKER`` write while no burst is open
     - The lane loads it within 11 core cycles of the write word's acceptance.
     - ``+test=config``, whose bursts open 11.7 to 12.5 cycles after the write at the new rate, and
       ``tracker_collide``, whose latest lane load came 5.8 cycles after the write word
   * - A ``TRACKER`` write in the cycle in which the top loads its hold register for a send
     - The old value goes now, and the new one follows once the acknowledge returns.
     - ``tracker_collide``
   * - ``lane_ready`` rising together with a ``TRACKER`` write
     - One send, with the new value.
     - ``tracker_collide``
   * - An LP exit while a load is pending
     - The burst runs on the old settings, and the load follows the burst.
     - ``lp_exit_pending``
   * - A lane reset during a settings send
     - The send completes after the reset with the held value, and ``TRACKER`` is sent again when ``lane_ready`` rises.
     - ``+test=reset_together``, a lane reset in each of 12 cycles of the handshake
   * - A core reset during a settings send
     - The send is dropped, and the top sends the reset value of ``TRACKER`` after the reset. A value that the lane
       loaded torn in the reset's first lane cycles is replaced by that send.
     - ``+test=reset_together``, ``f5_core_reset``
   * - A slot write while headers are matched
     - The new set takes effect two cycles after the port accepts the packet's last word. Each header is matched wholly
       against the old set or the new one. A header whose trigger would come more than 8 core cycles after the commit
       sees the new set, and one whose trigger comes in or before the commit cycle sees the old set. Between those the
       order is free.
     - ``+test=config``
   * - A write to ``CONTROL`` or ``DESKEW`` during a burst
     - ``CONTROL`` applies to the bursts that start after it, and ``DESKEW`` from the next deskew check.
     - ``control_mid_burst``
   * - A write to ``CONTROL`` between the SOT words of one burst's lanes
     - Both paths run the burst on the lane set and protocol of lane 0's time word, which the trigger path takes in
       the cycle the store writes that word. A lane whose SOT word arrives after a write that leaves it out of the
       set stores no SOT word, so the burst fails the deskew check, is lost and is counted once.
     - ``control_lanes``, ``control_protocol``
   * - A read and a packet on the output stream
     - The status beats go out at the first packet boundary after the beats already held in the output register
       (Status beats).
     - ``+test=rates``, ``counter_timing``
   * - A second configuration packet while a read is answered
     - Up to two of its words are accepted at once. ``cfg_ready`` then stays low up to the cycle in which the
       decoder takes the first of them, which Configuration packets gives. The read returns the values of its
       registers before the write.
     - ``+test=config``, the main bench runs whose common set-up writes behind a four-beat read, and
       ``config_behind_read``
   * - A counted event in the cycle of a counter clear
     - The clear wins.
     - ``counter_timing``
   * - A read of a counter during traffic
     - The value is the counter's when the beat is formed. A beat formed in the cycle of an event shows the value
       before it.
     - ``counter_timing``
   * - A counted event at 0xFFFF
     - The counter stays at 0xFFFF.
     - ``counters``
   * - A configuration packet cut by a core reset
     - Words that reached the decoder before the reset took effect were written, and a word accepted in the last two
       cycles before it can be dropped from the input buffer instead. The reset then clears every register, so the
       outcome is the same. The rest of the packet is dropped up to its ``cfg_last``.
     - ``config_reset``, and ``config_behind_read`` with the packet's first words waiting behind a read
   * - Two matching headers ready in one cycle
     - Two ``trig_valid`` cycles, in header order.
     - ``+test=stall``
   * - A burst cut after some of its headers triggered
     - The triggers stand. The packets stored before the cut leave with their marks, and the packet that the cut falls in
       ends with ``out_error``.
     - ``+test=stall``, ``+test=latency``
   * - A burst that the trigger path gave up but the stream path kept
     - Its headers from the point where the trigger path gave up give no trigger, and their packets carry
       ``out_trigger`` = 0.
     - ``trigger_gave_up``
   * - Two SOT words in one lane queue of the trigger path
     - Not possible at the link timing of the specification, even at the longest wait. With a shorter gap between
       bursts the older SOT byte is no longer tested once the later SOT byte is in the queue, waits there for its first
       byte, or is refused. The lane drops the older byte with the rest of its burst, and the wait for the other lanes
       starts again. The later burst is tested with its own tag, unless its SOT byte was refused, in which case neither
       burst gives a trigger. The older burst gives no trigger, and if the stream path keeps it, its packets carry
       ``out_trigger`` = 0. Release 1.0 tested the older byte with the newer tag, and the next burst could leave
       unmarked.
     - ``two_sot_queue``, on the patched RTL of release 1.1 (a listed miss of release 1.0)
   * - Lane 0's trigger queue refuses the SOT byte of a burst whose lane set and protocol the trigger path holds
     - Possible only outside the specification's link timing. The hold ends in the next cycle, the burst gives no
       trigger, and an older burst whose SOT byte is still in lane 0's queue gives none either. The trigger path takes
       the next burst's lane set and protocol from ``CONTROL`` or from that burst's own time word. Release 1.0 kept
       the hold until the next burst's time word.
     - ``settings_hold``, on the patched RTL of release 1.1 (a listed miss of release 1.0)
   * - A burst whose SOT times lie within the window before 2\ :sup:`48`, or on both sides of it
     - The window test compares times modulo 2\ :sup:`48`, so the burst is kept or dropped as at any other time, and
       its packets carry their 48-bit times. Release 1.0 lost a burst whose earliest SOT time lay within the window
       before 2\ :sup:`48`.
     - ``sot_time_extend``, on the patched RTL of release 1.1 (a listed miss of release 1.0)
   * - An SOT word stored before a hold of the stream path (an output stall or a lane stopped inside a burst) and an
       SOT word of another lane stored after it, in one deskew check, their times apart by an amount that modulo
       2\ :sup:`48` samples lies between 2\ :sup:`47` - 2\ :sup:`24` and 2\ :sup:`48` (about 1.74 to 3.47 hours)
     - The later word can be taken as the earlier. Each burst whose SOT words arrive while such old words are discarded
       after the hold, up to 85 a lane at one deskew time-out each, is lost and counted as a deskew error (open).
     - none
   * - A FIFO full on one lane
     - Writing stops on every lane for the rest of the burst, and ``OVERFLOWS`` counts it. What was stored leaves, and the
       burst ends at the stop.
     - ``+test=latency``, ``+test=stall``, and ``overflow_cut_packets`` for the packets before the stop
   * - A missed sync on one active lane
     - Only that burst is discarded, on the lanes that hold it, and ``DESKEW_ERRORS`` counts it. The lane also counts
       one ``NO_SYNC``.
     - ``+test=missed_sync``, ``counters``
   * - A lane clock that stops inside a burst
     - A lane clock that stops is outside the specification. The stream holds at that lane, and what the lane delivers
       from the stop to its EOT word is parsed as the rest of the burst, so packets from the stop on and the ECC and
       CRC counters are not specified. Meanwhile the other lanes' stores can overflow, and a burst that the stopped
       lane missed is lost.
     - ``lane_stop``
   * - A lane reset during a burst
     - That burst ends at the reset on every lane and ``DESKEW_ERRORS`` counts it. The outcome in each cycle from
       before the lane's SOT word to after its EOT word, with and without a ``CONTROL`` write, is in Lane reset around
       a burst below.
     - ``+test=reset_alone``, and the cases of that table
   * - A reset on one side of a crossing (``tb_gray``, the elastic buffer, the settings handshake, the lane status)
     - Each side follows the rules of Resets. A burst crossing at the reset is dropped or cut as that section says,
       elastic pointers return to zero only while both sides are in reset, the lane's acknowledge is held at 0 while
       the lane sees the core side in reset, and ``lane_ready`` follows the lane side's reset.
     - ``+test=reset_alone`` (each reset alone in mid-traffic), ``+test=reset_together`` (a lane or the core reset in
       each cycle of a word crossing and of a settings handshake), ``+test=test_clock`` (``LANE_STATUS`` during each
       lane's reset), and the extra bench's reset runs (``make extra-resets``, Plover-CDR design review, Reset runs)

Lane reset around a burst
-------------------------

The table gives the outcome of a reset of one lane k, any of lanes 0 to 3, by the cycle F from which the top sees
that lane's ``lane_ready`` low. S is the cycle in which lane k's SOT word of the burst is at the partition outputs, or
would be without the reset, E the cycle of its EOT word, and R the trigger path's first cycle of running the burst, 5
or more cycles after the latest lane's SOT word. The partition holds ``word_valid`` low from F, so both paths get
exactly the lane's words before F. The next burst is the first one whose LP-01 comes 8 lane cycles or more after the
lane's reset port rises. It leaves whole with its triggers and marks after every row.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset of lane k
     - The burst
   * - Ends 8 lane cycles or more before the burst's LP-01
     - Leaves whole with its triggers and marks.
   * - F no later than S
     - Lane k gives no SOT word of it, whether it missed the LP exit or the sync or was reset after them. Both paths
       wait for that word, time out and drop the burst on the other lanes, with no trigger. ``DESKEW_ERRORS`` counts
       it once.
   * - S < F, and another lane of the set gives no SOT word (so the trigger path never runs the burst)
     - Both paths time out and drop the burst, with no trigger. ``DESKEW_ERRORS`` counts it once, since the stream path
       counts a cut only in a released burst.
   * - S < F < R, lane k still not ready in R
     - The trigger path gives the burst up in R, drops its SOT bytes and the rest of it on every lane through the EOT,
       and gives no trigger for it. The stream path ends the burst at the cut on every lane, and ``DESKEW_ERRORS``
       counts it once. Every packet that lies wholly in the stream before the cut leaves whole, with
       ``out_trigger`` = 0, the packet that the cut falls in ends with ``out_error``, and nothing after it leaves.
       The stream before the cut holds lane k's bytes of its words before F and the bytes of the lower lanes in the
       next round (Plover-CDR specification, Stream path). Release 1.1 kept the SOT bytes at the queue heads and the
       lane set held, and after a ``CONTROL`` write from two lanes to four the next burst left whole but unmarked
       with no trigger (lane 0 in ``lane0_reset_sot``).
   * - S < F < R, lane k ready again in R
     - Needs a reset near its minimum length and lane k's SOT word well ahead of the latest lane's, and was not
       reached at the specification's timing: with the minimum reset, a window of 224 samples and lane k 208 samples
       ahead, ``lane_ready`` rose at the earliest 7 cycles after the latest lane's SOT word, after R in every trial.
       Were it reached, the first group would leave in R. The trigger path gives the burst up when it runs out of lane k's bytes (63 idle cycles) or another
       lane's queue fills. Otherwise as the next row.
   * - R no later than F, and F before lane k's word that completes its data and its share of the trailer's first 8
       bytes
     - The trigger path gives the burst up from F+1. Triggers of headers that it matched before stand, and later
       headers give none. The stream path ends the burst at the cut on every lane, also where it releases the burst's
       SOT words only after F, and ``DESKEW_ERRORS`` counts it once. Every packet that lies wholly in the stream
       before the cut leaves whole, the packet that the cut falls in ends with ``out_error``, nothing after it
       leaves, and a packet whose header gave no trigger carries ``out_trigger`` = 0.
   * - F after lane k's word that completes its data and its share of the trailer's first 8 bytes, or after E
     - Every packet leaves whole with its triggers and marks, since the stream path finds the trailer before the cut,
       and ``DESKEW_ERRORS`` does not count the burst. The trigger path can still give up the tail of the burst, which
       holds only trailer bytes, since the EOT word follows the last data bit by the trailer (60 ns or more).
   * - Lane k outside the burst's lane set, any F
     - No effect. The store takes no word of a lane outside the set, and the trigger path drops that lane's bytes. The
       burst leaves whole with its triggers and marks.

The rows hold for every lane. Lane 0 differs only in that its time word starts the trigger path's hold of the lane set
and protocol. Both paths take the lane set and protocol from ``CONTROL`` as it stands in the cycle that the store writes
lane 0's time word, two cycles after lane 0's SOT word is at the partition outputs. A data word that the port accepts in
cycle A is in ``CONTROL`` from A+2, or later when it waits behind a read, so a write accepted in the last cycles before
the time word can still miss that burst. A write that is in ``CONTROL`` in the cycle of the time word applies to that
burst. A later one, during the reset or after it, applies to the next burst in both paths, because the hold ends when
the burst is given up in R (lane k still not ready in R), when lane 0's SOT byte leaves in the first group (the other
rows in which the burst runs), or at the time-out (rows in which the burst never runs, or no hold at all when lane 0
gives no SOT word). When two lanes of the set are reset together, the earlier of their two rows gives the outcome,
leaving out the rows in which the burst leaves whole. When every lane of the set is cut before the store writes its
SOT word (``lane_ready`` falling no later than S+1 on each), no word of the burst is stored, no wait starts and
``DESKEW_ERRORS`` does not count it, as for a burst whose LP exit no lane found.

Covered by: ``lane0_reset_sot`` for lane 0 with a ``CONTROL`` write from two lanes to four, with ``lane_ready``
falling from before S to R (25 trials, of which the 16 with S < F < R fail on release 1.1 and pass on release 1.2), and
``lane_reset_sot`` in 50 sweeps (2,970 trials, 14,363 checks). Its 31 one-lane sweeps reset each lane from before its
SOT word to after its EOT word (lane sets of two and four, alone and with a ``CONTROL`` write), 8 sweeps have another
lane of the set send nothing (the burst that never runs), 4 put lane k early at the minimum reset, 6 reset two lanes
together, and one moves a ``CONTROL`` write's last word from 14 cycles before lane 0's SOT word to 10 after it. A lane
outside the set is reset during its own burst in 6 of the sweeps. On the release 1.2 RTL every check passes. Release
1.0's RTL fails 500 checks and release 1.1's 468, all in trials with S < F < R or with the write in ``CONTROL`` only
after the time word, and all listed. Its count of a cut is judged before the word that completes the lane's share of
the trailer's first 8 bytes and from 41 cycles after that word, and the trials in between are not judged. The first
row is also covered by ``make extra-lane_access`` and the row from R on by ``+test=reset_alone``. ``reset_cut_packets``
judges the packets of the rows from S < F on, every one that lies wholly in lane k's words before F, in 489 resets of
one lane of four from 20 to 40 lane cycles after that lane's first data bit. It failed on the RTL of 6f8bb26, which
flushed the stream path at the cut, and passes since the cut word ends its lane's share of the burst.
``cut_burst_marks`` judges the marks of the same rows with the output held through the next burst, in 101 resets of
one lane of four from 12 to 30 lane cycles after that lane's first data bit: every packet's ``out_trigger`` against
its own header's trigger, and the next burst whole with its own ten triggers. It failed on the RTL of 7e83d89, whose
mark queue let the kept packets after the burst's last result take the next burst's results, and passes since each
burst's results end at the next burst's first group.
