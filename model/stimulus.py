import copy
import os
import random

import block
import protocol

# BENCH COMMANDS
END = 0x00
CFG = 0x01
BURST = 0x02
WAIT_LANES = 0x03
WAIT = 0x04
DRAIN = 0x05
READY = 0x06
RESET = 0x07
LANE_CLOCK = 0x08
LP_SEQUENCE = 0x09
POLL = 0x0A
QUIET = 0x0C
TEST_CLOCK = 0x0D
WINNER = 0x0E

# BURST FLAGS
NOISE_LP00 = 1 << 0
NOISE_END = 1 << 1
JITTER = 1 << 2
BAD_SYNC = 1 << 3
ALIGN_SYNC = 1 << 4
SAME_EDGES = 1 << 5
ALIGN_START = 1 << 6
CUT_LAST = 1 << 7

# READY MODES
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# LP STATES
LP00 = 0
LP01 = 1
LP10 = 2
LP11 = 3

CFG_NO_LAST = 1 << 0
CFG_GAPS = 1 << 1
CFG_RAW = 1 << 2
CFG_COMMIT = 1 << 3

UI_FS = {1.5: 666667, 2.25: 444375, 2.8125: 355500, 3.0: 333333, 4.0: 250000, 4.5: 222222, 5.0: 200000, 5.6: 178571}
SAMPLE_FS = 711000 / 16


def sync_start_hfs(rate, lpx_ps, prepare_ps, zero_ps):
    """Start of the sync in half femtoseconds after the edge that an aligned burst starts from, as the bench
    times it: LP-01 half a cycle of 711 ps after the edge, then LP-01, LP-00 and HS-zero in 10 ps steps."""
    zero = zero_ps + 10 * UI_FS[rate] // 1000
    return 2 * (355500 + 10000 * (lpx_ps // 10 + prepare_ps // 10 + zero // 10))


def ui_samples(rate):
    return round(UI_FS[rate] / SAMPLE_FS * 256) / 256


class Case:

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = block.Block()
        self.commands = []
        self.headers = []
        self.packets = []
        self.status = []
        self.bursts = 0
        self.generation = 0

        # Every run's lane clocks are off core_clk by a little, so their phases drift. The drift run sets its own.
        self.timing = random.Random(name)
        for lane, ppm in enumerate((60, -90, 120, -40)):
            self.lane_clock(lane, ppm, self.timing.randrange(711000))

    # COMMANDS

    def command(self, opcode, argument=0, *words):
        self.commands.append((opcode << 24) | (argument & 0xFFFFFF))
        self.commands.extend(word & 0xFFFFFFFF for word in words)

    def wait(self, cycles):
        self.command(WAIT, cycles)

    def wait_lanes(self):
        self.command(WAIT_LANES)

    def drain(self):
        """Wait until every packet and status beat expected so far has arrived."""
        self.command(DRAIN, len(self.packets), len(self.status))

    def ready(self, mode, high_per_256=0):
        self.command(READY, (high_per_256 << 8) | mode)

    def quiet(self, cycles):
        """No packet, status beat or trigger may appear for this many cycles."""
        self.command(QUIET, cycles)

    def lane_clock(self, lane, ppm, phase_fs):
        self.command(LANE_CLOCK, lane, int(round(ppm * 10)), phase_fs)

    # CONFIGURATION

    def config(self, words, flags=0, mask=0xFFFFFFFF):
        self.command(CFG, (flags << 8) | len(words), *words)
        for address, value in self.model.config_packet(words, not flags & CFG_NO_LAST):
            self.status.append((address, value, mask))

    def write(self, address, values, **options):
        self.config([(block.OPCODE_WRITE << 28) | (len(values) << 16) | address] + list(values), **options)

    def read(self, address, count=1, mask=0xFFFFFFFF):
        self.config([(block.OPCODE_READ << 28) | (count << 16) | address], mask=mask)

    def read_counters(self, mask=0xFFFF, skip=()):
        """Read every counter, and LANE_STATUS, which must show the lanes idle."""
        for address in block.COUNTERS:
            self.read(address, mask=0 if address in skip else mask)
        self.read(block.LANE_STATUS)

    def slots(self, enable, pairs):
        words = []
        for value, mask in pairs:
            words += [value, mask]
        while len(words) < 16:
            words.append(0)
        self.write(block.SLOT_BASE, words)
        self.write(block.SLOT_ENABLE, [enable])

    def tracker(self, rate, settle=160, **gains):
        """Write TRACKER for a line rate; gains as in block.tracker_word."""
        value = block.tracker_word(ui_samples(rate), settle=settle, **gains)
        self.write(block.TRACKER, [value])
        return value

    def control(self, lanes, protocol_select=protocol.CSI2, clear=False):
        code = {1: 0, 2: 1, 4: 2}[lanes]
        self.write(block.CONTROL, [code | (protocol_select << 4) | (0x100 if clear else 0)])

    # BURSTS

    def burst(self, data, lanes, rate=4.5, skew_fs=(0, 0, 0, 0), flags=(0, 0, 0, 0), jitter=0, prepare_ps=None,
              zero_ps=120000, trail_ps=70000, lpx_ps=60000, missed=(), overflow=False, optional=False,
              lane_mask=None, new_config=None, config_delay=0, expect=True, rates=None, window_miss=False,
              preamble_ui=0, cut=0):
        """Send data over the given number of lanes. The model decides what comes out. A preamble of alternating
        bits ends in a 1 right before the sync, and cut ends the last sync bit early, in sixteenths of a sample."""
        assert preamble_ui < 256 and cut < 256
        lane_bytes = protocol.distribute(data, lanes)
        if prepare_ps is None:
            prepare_ps = self.timing.randrange(40000, 85001, 1000)
        if lane_mask is None:
            lane_mask = (1 << lanes) - 1
        words = []
        for lane in range(4):
            if not (lane_mask >> lane) & 1:
                continue
            stream = lane_bytes[lane] if lane < lanes else []
            lane_rate = rates[lane] if rates else rate
            zero = zero_ps + 10 * UI_FS[lane_rate] // 1000
            extra = (CUT_LAST | (cut << 16)) if cut else (jitter << 16)
            words += [UI_FS[lane_rate], skew_fs[lane], flags[lane] | (preamble_ui << 8) | extra,
                      (trail_ps // 10 << 16) | (prepare_ps // 10), (lpx_ps // 10 << 16) | (zero // 10),
                      len(stream)]
            padded = stream + [0] * (-len(stream) % 4)
            for index in range(0, len(padded), 4):
                words.append(padded[index] | padded[index + 1] << 8 | padded[index + 2] << 16 | padded[index + 3] << 24)
        self.command(BURST, lane_mask, *words)

        if new_config is not None:
            self.wait(config_delay)
            old = copy.deepcopy(self.model)
            found_old, packets_old = old.burst(lane_bytes + [None] * (4 - lanes), self.bursts, missed, overflow)
            self.command(CFG, ((CFG_GAPS | CFG_COMMIT) << 8) | len(new_config), *new_config)
            self.model.config_packet(new_config)
            found, packets = self.model.burst(lane_bytes + [None] * (4 - lanes), self.bursts, missed, overflow)
            self.generation += 1
            self.add(found_old, packets_old, found, packets, self.generation - 1, optional)
        elif window_miss:
            self.model.count(block.DESKEW_ERROR_COUNT)
        elif expect:
            found, packets = self.model.burst(lane_bytes + [None] * (4 - lanes), self.bursts, missed, overflow)
            self.add(found, packets, found, packets, self.generation, optional, cut=overflow)
        self.bursts += 1
        return lane_bytes

    def add(self, found_old, packets_old, found, packets, old_generation, optional, cut=False):
        """Headers and packets of one burst. A burst that a reset may hit has optional headers and packets, one
        that overflows optional packets only, as its triggers stand."""
        base = len(self.headers)
        for old, new in zip(found_old, found):
            self.headers.append(dict(old=old.slots, new=new.slots, generation=old_generation, burst=new.burst,
                                     first_byte=new.first_byte, lanes=new.lanes, optional=optional,
                                     release=new.release))
        for old, new in zip(packets_old, packets):
            self.packets.append(dict(data=new.data, error=new.error, old=old.slots != 0, new=new.slots != 0,
                                     generation=old_generation, burst=new.burst, first_byte=new.first_byte,
                                     lanes=new.lanes, open_end=new.open_end,
                                     header=None if new.header_index is None else base + new.header_index,
                                     optional=optional or cut))

    def winner(self, centres, new_sweep=False):
        """Lane 0's winner for the next burst, its first data bit centre for each run start (model/winner.py)."""
        assert 0 < len(centres) <= 16
        self.command(WINNER, (int(new_sweep) << 8) | len(centres), *centres)

    def lp_sequence(self, lane_mask, steps):
        """LP states as (state, duration in ps, noise on the HS comparators)."""
        words = [(state << 30) | (int(noise) << 29) | (duration // 10) for state, duration, noise in steps]
        self.command(LP_SEQUENCE, (len(steps) << 8) | lane_mask, *words)

    def poll(self, cycles, interval, alike=False):
        """Read LANE_STATUS every interval cycles for the given time and report the lock time. With alike, the
        burst's lanes run on one clock with the same samples and must show the same status in every read."""
        self.command(POLL, (int(alike) << 23) | (interval << 16) | cycles)

    # RESETS

    def reset(self, domains, cycles=16, phase_fs=0, access=True, background=False):
        """Assert the resets in the domain mask (bit 0 core, bit 1 + k lane k) together for the given length.

        With access, a configuration read is presented in the first cycle after a core reset ends. In the
        background, the next command starts while the resets are still asserted.
        """
        self.command(RESET, (int(background) << 9) | (int(access) << 8) | domains, cycles, phase_fs)
        if domains & 1:
            self.model.core_reset()
            if access:
                self.model.config_packet([(block.OPCODE_READ << 28) | (1 << 16) | block.ID])

    def lane_ready(self, mask):
        """The lanes whose lane_ready LANE_STATUS shows from now on."""
        self.model.lanes_ready = mask

    def test_clock(self, period_ps):
        """Assert every reset, then set test_mode so that every domain runs on test_clk at this period."""
        self.command(TEST_CLOCK, period_ps)

    # OUTPUT

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        self.command(DRAIN, len(self.packets), len(self.status))
        self.command(END)
        first = "// Generated by model/cases.py, case %s: %s\n" % (self.name, self.description)

        with open(os.path.join(folder, "commands.hex"), "w") as output:
            output.write(first)
            output.writelines("%08x\n" % word for word in self.commands)

        with open(os.path.join(folder, "packets.hex"), "w") as output:
            output.write(first)
            for packet in self.packets:
                flags = (int(packet["optional"]) << 31) | (int(packet["error"]) << 30) | \
                        (int(packet["old"]) << 29) | (int(packet["new"]) << 28) | (int(packet["open_end"]) << 27) | \
                        ((packet["generation"] & 0xFF) << 16) | len(packet["data"])
                header = 0xFFFFFFFF if packet["header"] is None else packet["header"]
                output.write("%08x %08x %08x %08x\n" % (flags, header, (packet["burst"] << 16) | packet["first_byte"],
                                                         packet["lanes"]))
                data = packet["data"] + [0] * (-len(packet["data"]) % 4)
                for index in range(0, len(data), 4):
                    output.write("%08x\n" % (data[index] | data[index + 1] << 8 | data[index + 2] << 16 |
                                             data[index + 3] << 24))
            output.write("ffffffff\n")

        with open(os.path.join(folder, "headers.hex"), "w") as output:
            output.write(first)
            for header in self.headers:
                flags = (int(header["optional"]) << 31) | ((header["generation"] & 0xFF) << 16) | \
                        (header["old"] << 8) | header["new"]
                extra = header["lanes"]
                if header["release"] is not None:
                    lane, bit = header["release"]
                    extra |= (1 << 8) | (lane << 9) | (bit << 11)
                output.write("%08x %08x %08x\n" % (flags, (header["burst"] << 16) | header["first_byte"], extra))
            output.write("ffffffff\n")

        with open(os.path.join(folder, "status.hex"), "w") as output:
            output.write(first)
            for address, value, mask in self.status:
                output.write("%08x %08x %08x\n" % (address, value, mask))
            output.write("ffffffff\n")
