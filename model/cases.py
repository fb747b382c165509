#!/usr/bin/env python3

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block  # noqa: E402
import protocol  # noqa: E402
import winner  # noqa: E402
from stimulus import (ALIGN_START, ALIGN_SYNC, BAD_SYNC, CFG, CFG_GAPS, CFG_NO_LAST, CFG_RAW, Case, JITTER, LP00, LP01,  # noqa: E402
                      LP10, LP11, NOISE_END, NOISE_LP00, READY_HIGH, READY_LOW, READY_RANDOM, SAME_EDGES, UI_FS,
                      sync_start_hfs, ui_samples)

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

CSI_SHORT = (0x00, 0x01, 0x02, 0x03, 0x08, 0x0C)
CSI_LONG = (0x2A, 0x2B, 0x1E, 0x12, 0x24)
DSI_SHORT = (0x05, 0x15, 0x01, 0x11, 0x21, 0x31, 0x37, 0x08)
DSI_LONG = (0x39, 0x29, 0x3E, 0x09, 0x19)


def uniform(header):
    return header in ([0] * 4, [0xFF] * 4)


def short(rng, select, value=None, channel=None):
    types = CSI_SHORT if select == protocol.CSI2 else DSI_SHORT
    while True:
        data_id = rng.choice(types) | ((rng.randrange(4) if channel is None else channel) << 6)
        packet = protocol.short_packet(data_id, rng.randrange(1, 0x10000) if value is None else value)
        if not uniform(packet):
            return packet


def long(rng, select, length, crc_error=False):
    types = CSI_LONG if select == protocol.CSI2 else DSI_LONG
    data_id = rng.choice(types) | (rng.randrange(4) << 6)
    return protocol.long_packet(data_id, [rng.randrange(256) for _ in range(length)], crc_error)


def setup(case, lanes=4, select=protocol.CSI2, rate=4.5, slots=None, enable=0xFF):
    case.reset(0x1F)
    case.ready(READY_HIGH)
    case.read(block.ID, 4)
    case.control(lanes, select)
    case.tracker(rate)
    case.read(block.CONTROL, 3)
    if slots:
        case.slots(enable, slots)
    case.wait(100)


# Slot sets used by several runs: compared header word is DI | WC << 8 | ECC << 24.
DATA_TYPE_ONLY = 0x0000003F
FRAME_SLOTS = [(0x00, DATA_TYPE_ONLY), (0x01, DATA_TYPE_ONLY), (0x2B, 0xFF), (0x12, DATA_TYPE_ONLY),
               (0x0000_0C08, 0x00FF_FF3F), (0x24, DATA_TYPE_ONLY), (0x0000_0002, 0x0000_FFFF), (0, 0)]
DSI_SLOTS = [(0x05, DATA_TYPE_ONLY), (0x15, DATA_TYPE_ONLY), (0x39, DATA_TYPE_ONLY), (0x08, 0xFF),
             (0x21, 0xC0), (0x3E, DATA_TYPE_ONLY), (0x37, DATA_TYPE_ONLY), (0, 0)]


def frame(rng, lines, length, select=protocol.CSI2):
    data = short(rng, select, channel=0)
    for _ in range(lines):
        data = data + long(rng, select, length)
    return data + short(rng, select)


# RUNS

def workload():
    rng = random.Random(11)
    case = Case("workload", "sustained traffic, four lanes at 4.5 Gb/s, back-to-back bursts")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.ready(READY_RANDOM, 244)
    for _ in range(6):
        data = frame(rng, 3, 640)
        case.burst(data, 4, skew_fs=(0, 300000, 600000, 150000))
        case.wait_lanes()
    case.drain()
    case.read_counters()
    return case


def drift():
    rng = random.Random(12)
    case = Case("drift", "lanes at +300, -300, +150 and -150 ppm from core_clk, 2 ns inter-lane skew")
    for lane, ppm in enumerate((300, -300, 150, -150)):
        case.lane_clock(lane, ppm, rng.randrange(711000))
    setup(case, slots=FRAME_SLOTS, enable=0x7F)
    case.ready(READY_RANDOM, 230)
    # 36 bursts take the timebase past 2^15 core cycles, so the upper tag bits change within the run.
    for index in range(36):
        data = short(rng, protocol.CSI2, channel=0)
        for _ in range(3):
            data += long(rng, protocol.CSI2, rng.randrange(60, 400)) + short(rng, protocol.CSI2)
        case.burst(data, 4, skew_fs=(0, 2000000, 700000, 1400000), jitter=4, flags=(JITTER,) * 4)
        case.wait_lanes()
    case.drain()
    case.read_counters()
    return case


# A DSI short packet whose four bytes are equal, so four lanes carry the same bits.
ALIKE = protocol.short_packet(0x25, 0x2525)


def rates():
    rng = random.Random(13)
    case = Case("rates", "1, 2 and 4 lanes at 1.5, 3.0, 4.5 and 5.6 Gb/s, lock time from LANE_STATUS reads, "
                         "and four lanes alike")
    # One clock for every lane, so that lanes given the same samples must behave alike.
    for lane in range(4):
        case.lane_clock(lane, 60, 231000)
    setup(case, slots=FRAME_SLOTS, enable=0x3F)

    # 3.0 Gb/s is 7.5 samples a UI, the one rate whose setting has a half sample.
    for rate in (1.5, 5.6, 4.5, 3.0):
        case.tracker(rate)
        for lanes in (1, 2, 4):
            case.control(lanes)
            case.wait(60)
            data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 48 * lanes) + short(rng, protocol.CSI2)
            case.burst(data, lanes, rate=rate)
            case.poll(600 if rate == 1.5 else 450, 3)
            case.wait_lanes()
            case.drain()
    case.read_counters()

    # Four lanes with the same bits and edges: every LANE_STATUS read must show them alike, and a deskew window
    # of 0 samples releases the burst only when the four SOT tags are equal.
    assert ALIKE == [0x25] * 4
    case.control(4, protocol.DSI)
    case.write(block.DESKEW, [32 << 16])
    for rate, jitter, bursts in ((1.5, 0, 6), (3.0, 0, 3), (4.0, 0, 3), (4.5, 0, 10), (5.0, 0, 3), (5.6, 0, 8),
                                 (1.5, 8, 2), (4.5, 8, 12), (5.6, 8, 12)):
        case.tracker(rate)
        case.wait(60)
        step = UI_FS[rate] // (bursts * 1000)
        for index in range(bursts):
            case.burst(ALIKE * 12, 4, rate=rate, jitter=jitter, prepare_ps=60000, zero_ps=120000 + index * step,
                       flags=(ALIGN_START | SAME_EDGES | (JITTER if jitter else 0),) * 4)
            case.wait(250)
            case.poll(400 if rate == 1.5 else 300, 1, alike=True)
            case.wait_lanes()
            case.drain()
    case.write(block.DESKEW, [block.DESKEW_RESET])
    case.control(4)
    case.read_counters()

    # Loop gains away from the defaults, with the lane clocks 300 ppm off, so that each loop term decides whether
    # the bits stay right. Each sweep steps the sync through one UI, so that every tracker wins on some lane.
    # - 5.6 Gb/s, proportional shift 5 and the UI held: the phase steps alone follow the drift, with a strong step
    #   of UI / 128 every three lane cycles against 0.014 samples of drift.
    # - 4.5 Gb/s, shifts 6 and 7: the UI term follows the drift, and the phase term is too weak to make up for a
    #   UI that walks off.
    # - 1.5 Gb/s, shifts 5 and 3: one bit a word, where a word's balance is 1 and the UI term takes its weak step.
    #   The loop is stable at these shifts and loses bits at an integral shift one lower.
    for lane, ppm in enumerate((300, -300, 280, -260)):
        case.lane_clock(lane, ppm, 0)
    for rate, proportional, integral, length in ((5.6, 5, 15, 600), (4.5, 6, 7, 480), (1.5, 5, 3, 600)):
        case.tracker(rate, proportional=proportional, integral=integral)
        case.wait(60)
        step = UI_FS[rate] // 10000
        for index in range(10):
            data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, length) + short(rng, protocol.CSI2)
            case.burst(data, 4, rate=rate, prepare_ps=60000, zero_ps=120000 + index * step, flags=(ALIGN_START,) * 4)
            case.wait_lanes()
        case.drain()
    case.tracker(4.5)
    case.read_counters()
    return case


def latency():
    rng = random.Random(14)
    case = Case("latency", "trigger latency with out_ready low across headers and across a full deskew FIFO")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.ready(READY_LOW)
    for rate, lanes in ((4.5, 4), (1.5, 1), (5.6, 2)):
        case.tracker(rate)
        case.control(lanes)
        case.wait(60)
        data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 24) + short(rng, protocol.CSI2)
        case.burst(data, lanes, rate=rate)
        case.wait_lanes()
    case.ready(READY_HIGH)
    case.drain()

    # A burst that fits, one that overflows the 256-word store, then one after the stall.
    case.tracker(4.5)
    case.control(4)
    case.wait(60)
    case.ready(READY_LOW)
    case.burst(frame(rng, 2, 120), 4)
    case.wait_lanes()
    big = short(rng, protocol.CSI2, channel=0)
    while len(big) < 4 * 1200:
        big += long(rng, protocol.CSI2, 500) + short(rng, protocol.CSI2)
    case.burst(big, 4, overflow=True)
    case.wait_lanes()
    case.ready(READY_HIGH)
    case.burst(frame(rng, 1, 80), 4)
    case.wait_lanes()
    case.drain()
    case.read_counters(skip=(block.CORRECTED_COUNT, block.UNCORRECTABLE_COUNT, block.CRC_ERROR_COUNT,
                             block.PACKET_COUNT))
    return case


def errors(rng, select):
    """One burst with every error kind. The two packets after the uncorrectable header are dropped with it."""
    data = short(rng, select, channel=0)
    data += protocol.flip_header_bits(short(rng, select), [rng.randrange(24)])
    data += protocol.flip_header_bits(long(rng, select, 40), [rng.randrange(24, 30)])
    data += long(rng, select, 33, crc_error=True)
    data += protocol.flip_header_bits(long(rng, select, 20), [rng.randrange(24)])
    data += protocol.flip_header_bits(short(rng, select), sorted(rng.sample(range(30), 2)))
    data += short(rng, select) + long(rng, select, 16)
    return data


def mixed(rng, select, count):
    data = []
    for _ in range(count):
        if rng.random() < 0.5:
            data += short(rng, select)
        else:
            data += long(rng, select, rng.randrange(0, 70))
    return data


def protocols():
    rng = random.Random(15)
    case = Case("protocol", "ECC corrected and uncorrectable, CRC errors, short and mixed packets, CSI-2 and DSI")
    setup(case, slots=FRAME_SLOTS, enable=0x7F)
    for lanes in (4, 1, 2):
        case.control(lanes)
        case.wait(40)
        case.burst(mixed(rng, protocol.CSI2, 12), lanes)
        case.wait_lanes()
        case.burst(errors(rng, protocol.CSI2), lanes)
        case.wait_lanes()

    # A single header error at every bit position, in both paths.
    case.control(4)
    case.wait(40)
    sweep = []
    for bit in range(30):
        sweep += protocol.flip_header_bits(short(rng, protocol.CSI2), [bit])
    case.burst(sweep, 4)
    case.wait_lanes()

    # An all-zero Frame Start inside a burst is a real packet.
    frame_start = protocol.short_packet(0x00, 0x0000)
    case.control(4)
    case.burst(short(rng, protocol.CSI2) + frame_start + long(rng, protocol.CSI2, 30), 4)
    case.wait_lanes()
    case.drain()
    case.read_counters()
    case.write(block.CONTROL, [0x102])
    case.read_counters()

    case.control(4, protocol.DSI)
    case.slots(0x7F, DSI_SLOTS)
    for lanes in (4, 2):
        case.control(lanes, protocol.DSI)
        case.wait(40)
        case.burst(mixed(rng, protocol.DSI, 12), lanes)
        case.wait_lanes()
        case.burst(errors(rng, protocol.DSI), lanes)
        case.wait_lanes()
    sweep = []
    for bit in range(30):
        sweep += protocol.flip_header_bits(short(rng, protocol.DSI), [bit])
    case.burst(sweep, 2)
    case.wait_lanes()
    case.drain()
    case.read_counters()

    # A long packet cut by the end of its burst leaves with out_error and the trailer bytes that followed it.
    for lanes in (4, 2):
        case.control(lanes)
        case.wait(40)
        cut = protocol.long_packet(0x2B, [rng.randrange(256) for _ in range(1000)])[:4 + 20 * lanes]
        case.burst(short(rng, protocol.CSI2) + cut, lanes)
        case.wait_lanes()

    # Cut bursts with no trailer at all, at 5.6 Gb/s, so that the EOT word holds the last data bits and closes about
    # 6 lane cycles after the word before it, before that word's read reaches the lane side. Each burst writes an
    # odd number of words a lane (3 and 5), so every elastic buffer slot takes an EOT word within 16 bursts.
    case.control(4)
    case.tracker(5.6)
    case.wait(60)
    for length in (25, 58):
        for _ in range(20):
            cut = protocol.long_packet(0x2B, [rng.randrange(256) for _ in range(100)])[:4 + length]
            case.burst(short(rng, protocol.CSI2) + cut, 4, rate=5.6, trail_ps=0)
            case.wait_lanes()
    case.drain()
    case.tracker(4.5)
    return case


def last_bit_burst(rng, lanes, last_bit, select=protocol.CSI2):
    """A burst whose last bit on every lane is last_bit, so the trailer is its inverse."""
    while True:
        data = short(rng, select) + long(rng, select, rng.randrange(8, 40))
        if len(data) % lanes:
            continue
        tails = [stream[-1] >> 7 for stream in protocol.distribute(data, lanes)]
        if all(tail == last_bit for tail in tails):
            return data


def line():
    rng = random.Random(16)
    case = Case("line", "escape entry, LP-00 noise, trailer noise after bursts ending in 1 and 0, sync jitter")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.slots(0xFF, FRAME_SLOTS[:7] + [(0x00000000, 0xFFFFFFFF)])

    # Escape and turnaround entry with noise in LP-00 open no burst.
    escape = [(LP10, 60000, False), (LP00, 60000, True), (LP01, 60000, False), (LP00, 80000, True),
              (LP10, 30000, False), (LP00, 30000, True), (LP01, 30000, False), (LP00, 30000, True),
              (LP10, 60000, False), (LP11, 100000, False)]
    turnaround = [(LP10, 60000, False), (LP00, 70000, True), (LP10, 60000, False), (LP00, 300000, True),
                  (LP11, 100000, False)]
    glitch = [(LP00, 60000, True), (LP11, 100000, False)]
    aborted = [(LP01, 60000, False), (LP11, 100000, False)]
    reversed_request = [(LP01, 60000, False), (LP10, 40000, False), (LP00, 60000, True), (LP11, 100000, False)]
    for steps in (escape, turnaround, glitch, aborted, reversed_request):
        case.lp_sequence(0xF, steps)
    case.quiet(2600)
    case.wait_lanes()

    # Noise in the longest LP-00 before the sync.
    for lanes, rate in ((4, 4.5), (1, 1.5), (4, 5.6)):
        case.tracker(rate)
        case.control(lanes)
        case.wait(60)
        case.burst(short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 20 * lanes), lanes, rate=rate,
                   prepare_ps=85000, flags=(NOISE_LP00,) * 4)
        case.poll(600 if rate == 1.5 else 450, 3)
        case.wait_lanes()
        case.drain()

    # Last bit 1 and 0 with noise at the end of the trailer.
    case.tracker(4.5)
    for lanes in (4, 1):
        case.control(lanes)
        case.wait(60)
        for last_bit in (1, 0, 1, 0):
            case.burst(last_bit_burst(rng, lanes, last_bit), lanes, flags=(NOISE_END | NOISE_LP00,) * 4)
            case.wait_lanes()

    # Last sync bit across a word boundary, with a sample of jitter, at 4.5 and 5.6 Gb/s.
    case.control(4)
    for rate in (4.5, 5.6):
        case.tracker(rate)
        case.wait(60)
        for index in range(4):
            case.burst(short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 24 + 40 * index), 4, rate=rate,
                       flags=(ALIGN_SYNC | JITTER,) * 4, jitter=8)
            case.wait_lanes()
    case.drain()
    case.read_counters()

    # Every tracker in turn as the winner: the sync steps through one UI against the lane clock, a twelfth of
    # it a burst. On one lane at 1.5 Gb/s the packet after the sync starts with nine ones, so the first window of
    # four transitions closes 8 UI after the sync and no lock may show before it.
    case.control(1)
    case.tracker(1.5)
    case.wait(60)
    for index in range(12):
        data = protocol.long_packet(0xFF, []) + short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 12)
        case.burst(data, 1, rate=1.5, prepare_ps=60000, zero_ps=120000 + index * (UI_FS[1.5] // 12000),
                   flags=(ALIGN_START,) * 4)
        case.wait(250)
        case.poll(400, 1)
        case.wait_lanes()
        case.drain()
    case.control(4)

    # The same on four lanes, where lane 0 carries 33 ones from the sync's last bit on, so the first window
    # closes 32 UI after the sync. No tracker has then met a balanced window at the choice, so the middle
    # tracker wins, and no lock may show before that window.
    for rate in (1.5, 3.0, 4.5, 5.6):
        case.tracker(rate)
        case.wait(60)
        step = UI_FS[rate] // 12000
        for index in range(12):
            payload = [rng.randrange(256) for _ in range(16)]
            payload[0] = payload[4] = payload[8] = 0xFF
            data = protocol.long_packet(0xFF, payload) + short(rng, protocol.CSI2)
            case.burst(data, 4, rate=rate, prepare_ps=60000, zero_ps=120000 + index * step, flags=(ALIGN_START,) * 4)
            case.wait(250)
            case.poll(400 if rate == 1.5 else 300, 1)
            case.wait_lanes()
            case.drain()
    case.read_counters()

    # Trackers held at their seeds: at the largest shifts no loop step reaches the 1/256-sample position
    # resolution, so each burst's winner follows from the seeds and the winner rule, and lane 0's tags must be
    # exactly its samples. The lane clocks run without offset, so that 10 and 8 samples a UI are exact, and lane 0
    # again carries 33 ones from the sync's last bit on, so that no tracker is locked at the choice. At 8 samples a
    # UI a shift of 15 once wrapped to a quarter-UI step, which lost bits on this clean line.
    for lane in range(4):
        case.lane_clock(lane, 0, 0)
    for rate, phases in ((2.25, 16), (2.8125, 6)):
        case.tracker(rate, proportional=15, integral=15)
        case.wait(60)
        for index in range(phases):
            payload = [rng.randrange(256) for _ in range(16)]
            payload[0] = payload[4] = payload[8] = 0xFF
            data = protocol.long_packet(0xFF, payload) + short(rng, protocol.CSI2)
            zero_ps = 120000 + index * UI_FS[rate] // (phases * 1000)
            sync = sync_start_hfs(rate, 60000, 60000, zero_ps)
            case.winner(winner.sot_candidates(int(ui_samples(rate) * 256), sync), new_sweep=index == 0)
            case.burst(data, 4, rate=rate, prepare_ps=60000, zero_ps=zero_ps, flags=(ALIGN_START,) * 4)
            case.wait_lanes()
            case.drain()

    # Held trackers again, now with lock flags at the choice. A 32-UI preamble ends in the sync's first edge and, at
    # a lock threshold of 0, locks exactly the trackers whose grid puts its edges on time. The last sync bit ends
    # early, so that the trackers that sample it late miss the sync and the group is lopsided, down to a single
    # tracker. Lane 0's first data bit is 0, which gives that bit its end. The pairs (HS-zero, cut in sixteenths of
    # a sample) were picked with the model so that at 2.25 Gb/s, for each of the five run starts, the locked first
    # choice, the other middle tracker and the later neighbour each win some burst, with the later neighbour at
    # several places in the order, and so that at 2.8125 Gb/s a group of two trackers leaves out a locked tracker 0.
    # No pair with the preamble ending at the sync lets the earlier neighbour win.
    for rate, choices in ((2.25, LOCKED_CHOICES), (2.8125, SMALL_GROUPS)):
        case.tracker(rate, proportional=15, integral=15, threshold=0)
        case.wait(60)
        for index, (zero_ps, cut) in enumerate(choices):
            payload = [rng.randrange(256) for _ in range(16)]
            data = protocol.long_packet(0x2A, payload) + short(rng, protocol.CSI2)
            sync = sync_start_hfs(rate, 60000, 60000, zero_ps)
            case.winner(winner.sot_candidates(int(ui_samples(rate) * 256), sync, preamble=32, cut=cut),
                        new_sweep=index == 0)
            case.burst(data, 4, rate=rate, prepare_ps=60000, zero_ps=zero_ps, flags=(ALIGN_START,) * 4, preamble_ui=32,
                       cut=cut)
            case.wait_lanes()
            case.drain()
    case.tracker(4.5)
    case.read_counters()
    return case


LOCKED_CHOICES = ((120390, 34), (120200, 24), (120050, 34), (120280, 24), (120100, 26), (120350, 8), (120050, 0),
                  (120230, 2), (120410, 4))
SMALL_GROUPS = ((120120, 110), (120140, 120))


def clean_lane(rng, lanes, lane, select=protocol.CSI2):
    """A burst in which the given lane's bits never hold the sync pattern."""
    while True:
        data = short(rng, select) + long(rng, select, rng.randrange(20, 60))
        stream = protocol.distribute(data, lanes)[lane]
        bits = [0] * 8 + protocol.bits_lsb_first([0x98] + stream)
        if not protocol.contains_sync(bits + [1 - bits[-1]] * 8):
            return data


SYNC_AFTER_FIRST_BIT = [0, 0, 1, 1, 1, 0, 1]


def clean_after_cut(rng, lanes):
    """A burst whose lanes never hold the sync pattern once the sync's first bit is lost."""
    while True:
        data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, rng.randrange(20, 40))
        streams = protocol.distribute(data, lanes)
        if not any(protocol.contains_sync(SYNC_AFTER_FIRST_BIT + protocol.bits_lsb_first(stream) +
                                          [1 - (stream[-1] >> 7)] * 8) for stream in streams):
            return data


def missed_sync():
    rng = random.Random(17)
    case = Case("missed_sync", "a missed sync on one lane loses exactly that burst, at 1.5 and 5.6 Gb/s")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    for rate in (1.5, 5.6):
        case.tracker(rate)
        case.wait(60)
        for lane in (1, 3):
            case.burst(frame(rng, 1, 40), 4, rate=rate)
            case.wait_lanes()
            flags = [0, 0, 0, 0]
            flags[lane] = BAD_SYNC
            case.burst(clean_lane(rng, 4, lane), 4, rate=rate, flags=flags, missed=(lane,))
            case.wait_lanes()
            for _ in range(2):
                case.burst(frame(rng, 1, 40), 4, rate=rate, skew_fs=(0, 1500000, 500000, 1000000))
                case.wait_lanes()

        # One lane 15 ns late, outside the 8 ns window: that burst alone is lost.
        case.burst(frame(rng, 1, 40), 4, rate=rate, skew_fs=(0, 0, 15000000, 0), window_miss=True)
        case.wait_lanes()
        case.burst(frame(rng, 1, 40), 4, rate=rate)
        case.wait_lanes()
    case.drain()
    case.read_counters()

    # A burst that ends inside a long packet, so no trailer closes it, then a missed sync with no burst after it.
    # The wait for the missing lane must time out on its own and count the error.
    case.tracker(4.5)
    case.wait(60)
    for lane in range(4):
        cut = protocol.long_packet(0x2B, [rng.randrange(256) for _ in range(1000)])[:4 + 20 * 4]
        case.burst(short(rng, protocol.CSI2) + cut, 4)
        case.wait_lanes()
        flags = [0, 0, 0, 0]
        flags[lane] = BAD_SYNC
        case.burst(clean_lane(rng, 4, lane), 4, flags=flags, missed=(lane,))
        case.wait_lanes()
        case.wait(200)
        case.drain()
        case.read(block.DESKEW_ERROR_COUNT)
    case.read_counters()

    # An HS-settle time that ends inside the sync, about 2 UI after its first bit at 1.5 Gb/s (settle 100 lane
    # cycles, LP-00 50 ns, HS-zero 17.1 ns): every lane misses the sync and the burst is lost. The burst before
    # ends in a 1, so its trailer leaves zeros in the sync search's history, which the LP exit must clear.
    case.tracker(1.5, settle=100)
    case.wait(60)
    for _ in range(3):
        case.burst(last_bit_burst(rng, 4, 1), 4, rate=1.5)
        case.wait_lanes()
        case.burst(clean_after_cut(rng, 4), 4, rate=1.5, prepare_ps=50000, zero_ps=17100, missed=(0, 1, 2, 3))
        case.wait_lanes()

    # The same cut one bit into the sync, placed against the lane clock, so that every tracker's first bit is the
    # sync's second and the last tracker takes it 0.9 UI into the first word. A lone zero left in the history
    # would then complete the sync. Zero times from 18.02 to 18.10 ns do this here, and from 18.11 ns on a tracker
    # takes the sync's first bit.
    for zero in (18040, 18070):
        case.burst(last_bit_burst(rng, 4, 1), 4, rate=1.5)
        case.wait_lanes()
        case.burst(clean_after_cut(rng, 4), 4, rate=1.5, prepare_ps=50000, zero_ps=zero, flags=(ALIGN_START,) * 4,
                   missed=(0, 1, 2, 3))
        case.wait_lanes()
    case.tracker(1.5)
    case.wait(60)
    case.burst(frame(rng, 1, 40), 4, rate=1.5)
    case.wait_lanes()
    case.drain()
    case.read_counters()
    return case


def configuration():
    rng = random.Random(18)
    case = Case("config", "trigger slots rewritten during traffic, tracker settings written during a burst")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)

    # Packet forms: early end, read with trailing words, unknown opcode, N = 0, read-only and unmapped addresses.
    write = block.OPCODE_WRITE << 28
    read = block.OPCODE_READ << 28
    case.config([write | (3 << 16) | block.DESKEW, 0xFFFF0FFF], flags=CFG_GAPS)
    case.read(block.DESKEW)
    case.config([read | (2 << 16) | block.SLOT_BASE, 0x12345678, 0x9ABCDEF0])
    case.config([0x3 << 28 | (1 << 16) | block.CONTROL, 0x00000000])
    case.config([0x0 << 28 | (1 << 16) | block.CONTROL])
    case.config([write | block.CONTROL, 0x00000000])
    case.config([read | block.ID])
    case.write(block.ID, [0xFFFFFFFF])
    case.write(block.PACKET_COUNT, [0x1234])
    case.write(block.CONTROL, [0x000000E6])
    case.read(0xFF, 2)
    case.read(block.SLOT_ENABLE, 1)
    case.read(0x04, 4)
    case.write(block.DESKEW, [block.DESKEW_RESET])
    case.read(block.CONTROL, 3)

    # Slots rewritten while packets pass.
    new_sets = [DSI_SLOTS[:4] + [(0x2A, DATA_TYPE_ONLY), (0x1E, DATA_TYPE_ONLY), (0x03, DATA_TYPE_ONLY), (0, 0)],
                FRAME_SLOTS]
    for new in new_sets:
        words = [(block.OPCODE_WRITE << 28) | (16 << 16) | block.SLOT_BASE]
        for value, mask in new:
            words += [value, mask]
        words += [(block.OPCODE_WRITE << 28) | (1 << 16) | block.SLOT_ENABLE, 0xFF]
        data = []
        for _ in range(60):
            data += short(rng, protocol.CSI2) if rng.random() < 0.6 else long(rng, protocol.CSI2, 8)
        case.burst(data, 4, new_config=words[:-2], config_delay=420)
        case.wait_lanes()
        case.write(block.SLOT_ENABLE, [0xFF])
        case.burst(mixed(rng, protocol.CSI2, 6), 4)
        case.wait_lanes()

    # Tracker settings written twice during a burst, the last one wins.
    for first, last in ((4.5, 1.5), (1.5, 4.5), (4.5, 5.6)):
        case.burst(frame(rng, 2, 200), 4, rate=first, expect=True)
        case.wait(150)
        case.tracker(last)
        case.wait(3)
        case.tracker(first)
        case.wait(2)
        case.tracker(last)
        case.wait_lanes()
        case.wait(60)
        case.burst(frame(rng, 1, 60), 4, rate=last)
        case.wait_lanes()

    # Slow frequency loop: integral shift 8.
    for rate in (4.5, 5.6):
        case.tracker(rate, integral=8)
        case.wait(60)
        case.burst(frame(rng, 2, 200), 4, rate=rate, jitter=8, flags=(JITTER,) * 4)
        case.wait_lanes()

    # A settings write as a burst starts: the lane loads it within 11 core cycles of the write word's acceptance, so
    # a burst that opens later runs at the new rate. LP-01 starts a cycle before the write's first word and lasts
    # 4.3 ns, and the burst opens after LP-00 has been seen for 4 lane cycles, 11.7 to 12.5 core cycles after the
    # last word. The rate alternates, so a lane still on the old setting loses its burst, and the 16 bursts meet the
    # top's sends in every phase.
    case.control(2)
    for index in range(16):
        rate = (1.5, 4.5)[index % 2]
        case.wait(40 + index)
        case.burst(short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 12), 2, rate=rate, lpx_ps=4300,
                   prepare_ps=40000, flags=(ALIGN_START,) * 4)
        case.wait(1)
        case.tracker(rate)
        case.wait_lanes()
    case.control(4)

    # Settings written while one lane is held in reset, and across its release.
    for lane, rate in ((2, 1.5), (0, 4.5)):
        case.reset(2 << lane, access=False, background=True)
        case.wait(6)
        case.tracker(rate)
        case.wait(60)
        case.burst(frame(rng, 1, 60), 4, rate=rate)
        case.wait_lanes()

    # One long write packet covers SLOT_ENABLE, every slot and the read-only and unmapped words after them, while
    # headers pass. Masks, values and enables each change in turn, and none may act before the packet ends.
    types = CSI_SHORT + (0x2A, 0x2B)
    exact = [(data_type, 0xFFFFFFFF) for data_type in types]
    by_type = [(data_type, DATA_TYPE_ONLY) for data_type in types]
    rotated = by_type[1:] + by_type[:1]
    for old_enable, old_pairs, new_enable, new_pairs in ((0xFF, exact, 0xFF, by_type), (0xFF, by_type, 0xFF, rotated),
                                                         (0x55, by_type, 0xAA, by_type)):
        case.slots(old_enable, old_pairs)
        words = [(block.OPCODE_WRITE << 28) | (200 << 16) | block.SLOT_ENABLE, new_enable] + [0] * 7
        for value, mask in new_pairs:
            words += [value, mask]
        words += [0] * (201 - len(words))
        data = []
        for _ in range(240):
            data += short(rng, protocol.CSI2) if rng.random() < 0.6 else long(rng, protocol.CSI2, 8)
        case.burst(data, 4, new_config=words, config_delay=300)
        case.wait_lanes()
    case.drain()
    case.read_counters(skip=(block.TRIGGER_COUNT,))
    return case


def stall():
    rng = random.Random(19)
    case = Case("stall", "a 1.5 us out_ready stall during back-to-back matching short DSI packets")
    setup(case, lanes=4, select=protocol.DSI, slots=DSI_SLOTS, enable=0x7F)
    case.ready(READY_LOW)
    data = []
    while len(data) < 4 * 700:
        data += short(rng, protocol.DSI, value=rng.randrange(1, 0x10000))
    case.burst(data, 4)
    case.wait(2110)
    case.ready(READY_HIGH)
    case.wait_lanes()
    case.burst(mixed(rng, protocol.DSI, 20), 4)
    case.wait_lanes()

    # Overflow with matching packets queued: the discarded burst leaves no marks behind.
    case.ready(READY_LOW)
    data = []
    while len(data) < 4 * 1100:
        data += short(rng, protocol.DSI)
    case.burst(data, 4, overflow=True)
    case.wait_lanes()
    case.ready(READY_HIGH)
    case.burst(mixed(rng, protocol.DSI, 20), 4)
    case.wait_lanes()
    case.drain()
    case.read_counters(skip=(block.CORRECTED_COUNT, block.CRC_ERROR_COUNT, block.PACKET_COUNT))
    return case


def traffic(rng):
    return short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 400) + short(rng, protocol.CSI2)


def reset_alone():
    rng = random.Random(20)
    case = Case("reset_alone", "each reset alone in mid-traffic, at minimum length, with an access right after")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    for lane in range(4):
        case.burst(traffic(rng), 4, optional=True)
        case.wait(380 + 50 * lane)
        case.reset(2 << lane)
        case.burst(traffic(rng), 4, optional=True)
        case.wait_lanes()
        case.burst(traffic(rng), 4)
        case.wait_lanes()
    case.drain()

    # Core reset alone: configuration returns to its reset values and the next packet is dropped.
    case.ready(READY_RANDOM, 200)
    case.burst(traffic(rng), 4, optional=True)
    case.wait(450)
    case.reset(0x01)
    case.read(block.ID, 4)
    case.tracker(4.5)
    case.slots(0x3F, FRAME_SLOTS)
    case.wait_lanes()
    case.wait(100)
    case.burst(traffic(rng), 4)
    case.wait_lanes()
    case.drain()
    case.read_counters(skip=(block.DESKEW_ERROR_COUNT, block.PACKET_COUNT, block.TRIGGER_COUNT) +
                       tuple(block.NO_SYNC_BASE + lane for lane in range(4)))
    return case


def reconfigure(case):
    case.control(4)
    case.tracker(4.5)
    case.slots(0x3F, FRAME_SLOTS)
    case.wait(100)


def reset_together():
    rng = random.Random(21)
    case = Case("reset_together", "resets together from a random state, and in each cycle of a crossing")

    # Random start: the first reset comes during LP-00 noise and after stray configuration words.
    case.lp_sequence(0xF, [(LP01, 40000, False), (LP00, 200000, True), (LP10, 30000, False), (LP11, 20000, True)])
    case.command(CFG, ((CFG_RAW | CFG_NO_LAST) << 8) | 3, 0x1201FF03, 0xDEADBEEF, 0x20000001)
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.burst(traffic(rng), 4)
    case.wait_lanes()

    # All domains together in mid-burst.
    case.burst(traffic(rng), 4, optional=True)
    case.wait(420)
    case.reset(0x1F, phase_fs=rng.randrange(711000))
    reconfigure(case)
    case.burst(traffic(rng), 4)
    case.wait_lanes()
    case.drain()

    # Lane reset in each cycle of the settings handshake.
    for offset in range(12):
        rate = (1.5, 4.5)[offset % 2]
        lane = offset % 4
        case.tracker(rate)
        case.wait(offset)
        case.reset(2 << lane, access=False, phase_fs=rng.randrange(711000))
        case.wait(40)
        case.burst(short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 16), 4, rate=rate)
        case.wait_lanes()

    # Core reset in each cycle of a settings send: the lanes end on the reset value (4.5 Gb/s).
    for offset in range(6):
        case.tracker(1.5)
        case.wait(offset)
        case.reset(0x01, phase_fs=rng.randrange(711000))
        case.wait(40)
        case.burst(short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 16), 4, rate=4.5)
        case.wait_lanes()
    reconfigure(case)

    # Lane or core reset in each cycle of the word crossing during a burst.
    for offset in range(8):
        domains = 0x01 if offset % 3 == 2 else 2 << (offset % 4)
        case.burst(traffic(rng), 4, optional=True)
        case.wait(400 + offset)
        case.reset(domains, phase_fs=offset * 89000)
        if domains & 1:
            reconfigure(case)
        case.wait_lanes()
        case.drain()
    case.burst(traffic(rng), 4)
    case.wait_lanes()
    case.drain()
    case.read(block.OVERFLOW_COUNT)
    return case


def test_clock():
    case = Case("test_clock", "every domain on test_clk with test_mode set, register access and a reset of each lane")
    case.test_clock(5000)
    case.reset(0x1F)
    case.ready(READY_HIGH)
    case.read(block.ID, 4)
    case.wait(60)
    case.read(block.LANE_STATUS)
    case.tracker(1.5)
    case.read(block.TRACKER)

    # Each lane's ready bit falls with its reset and rises after it, through the lane's core-side logic.
    for lane in range(4):
        case.reset(2 << lane, cycles=40, access=False, background=True)
        case.lane_ready(0xF & ~(1 << lane))
        case.wait(24)
        case.read(block.LANE_STATUS)
        case.lane_ready(0xF)
        case.wait(60)
        case.read(block.LANE_STATUS)
    case.read_counters()
    return case


RUNS = (workload, drift, rates, latency, protocols, line, missed_sync, configuration, stall, reset_alone,
        reset_together, test_clock)


# LOCK SCAN
# Not bench runs: make lock-scan runs the bench on these cases with a probe of each lane's winner.

def scan_burst(case, rng, rate, jitter, polled):
    if polled:
        data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 48 * 4) + short(rng, protocol.CSI2)
    else:
        data = short(rng, protocol.CSI2) + long(rng, protocol.CSI2, 96) + short(rng, protocol.CSI2)
    case.burst(data, 4, rate=rate, jitter=jitter, flags=(JITTER,) * 4 if jitter else (0, 0, 0, 0))
    if polled:
        case.poll(450, 3)
        case.wait_lanes()
        case.drain()
    else:
        case.wait_lanes()


def repeated_scan(name, description, seed, rate, jitter, bursts):
    """A scan that once found a late lock, with its lane clock phases, LP-00 times and polls as they were."""
    case = Case(name, description)
    phases = random.Random("lockscan")
    for lane, ppm in enumerate((60, -90, 120, -40)):
        case.lane_clock(lane, ppm, phases.randrange(711000))
    case.timing = random.Random(seed + 100)
    rng = random.Random(seed)
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.tracker(rate)
    case.control(4)
    case.wait(60)
    for _ in range(bursts):
        scan_burst(case, rng, rate, jitter, polled=True)
    case.read_counters()
    return case


def lock_centre():
    return repeated_scan("lock_centre", "4.5 Gb/s bursts whose lower middle tracker once locked at 56.0 and 85.8 UI",
                         3, 4.5, 0, 34)


def lock_jitter():
    return repeated_scan("lock_jitter", "5.6 Gb/s with half a sample of jitter, a burst locking at 60.3 UI",
                         11, 5.6, 8, 20)


def lock_rates():
    rng = random.Random(22)
    case = Case("lock_rates", "lock time at the lane over many bursts, every bench rate and neighbours of 4.5 Gb/s")
    setup(case, slots=FRAME_SLOTS, enable=0x3F)
    case.control(4)
    for rate, jitter, bursts in ((1.5, 0, 16), (3.0, 0, 16), (4.5, 0, 48), (5.6, 0, 16), (4.0, 0, 16), (5.0, 0, 16),
                                 (1.5, 8, 16), (3.0, 8, 16), (4.5, 8, 16), (5.6, 8, 16)):
        case.tracker(rate)
        case.wait(60)
        for _ in range(bursts):
            scan_burst(case, rng, rate, jitter, polled=False)
    case.drain()
    case.read_counters()
    return case


CHECKS = (lock_centre, lock_jitter, lock_rates)


def main():
    names = []
    for build in RUNS:
        case = build()
        case.write_files(ROOT)
        names.append(case.name)
        print("%-15s %5d words %4d packets %4d headers %3d status" % (
            case.name, len(case.commands), len(case.packets), len(case.headers), len(case.status)))
    print(" ".join("+test=%s" % name for name in names))
    for build in CHECKS:
        case = build()
        case.write_files(ROOT)
        print("%-15s %5d words %4d packets %4d headers %3d status (make %s)" % (
            case.name, len(case.commands), len(case.packets), len(case.headers), len(case.status),
            "lock-scan"))


if __name__ == "__main__":
    main()
