import protocol

ID_VALUE = 0x504C0001

# REGISTER ADDRESSES
ID = 0x00
CONTROL = 0x01
TRACKER = 0x02
DESKEW = 0x03
SLOT_ENABLE = 0x08
SLOT_BASE = 0x10
OVERFLOW_COUNT = 0x20
DESKEW_ERROR_COUNT = 0x21
CORRECTED_COUNT = 0x22
UNCORRECTABLE_COUNT = 0x23
CRC_ERROR_COUNT = 0x24
PACKET_COUNT = 0x25
TRIGGER_COUNT = 0x26
LANE_STATUS = 0x27
NO_SYNC_BASE = 0x28

COUNTERS = (OVERFLOW_COUNT, DESKEW_ERROR_COUNT, CORRECTED_COUNT, UNCORRECTABLE_COUNT, CRC_ERROR_COUNT,
            PACKET_COUNT, TRIGGER_COUNT, NO_SYNC_BASE, NO_SYNC_BASE + 1, NO_SYNC_BASE + 2, NO_SYNC_BASE + 3)

CONTROL_RESET = 0x00000002
TRACKER_RESET = 0xA0362500
DESKEW_RESET = 0x002000B4

OPCODE_WRITE = 1
OPCODE_READ = 2


def tracker_word(ui_samples, proportional=2, integral=6, threshold=3, settle=160):
    ui = int(round(ui_samples * 256))
    return (settle << 24) | (threshold << 20) | (integral << 16) | (proportional << 12) | ui


def active_lanes(control):
    return (1, 2, 4, 4)[control & 3]


class Packet:
    """One packet as the stream path sends it, with the trigger result of the trigger path."""

    def __init__(self, data, error, slots, burst, first_byte, header_index, lanes, open_end=False):
        self.open_end = open_end
        self.data = data
        self.lanes = lanes
        self.error = error
        self.slots = slots
        self.burst = burst
        self.first_byte = first_byte
        self.header_index = header_index


class Header:
    """One header as the trigger path sees it. A held header carries the lane and bit that released it."""

    def __init__(self, word, slots, burst, first_byte, lanes, release=None):
        self.release = release
        self.word = word
        self.slots = slots
        self.burst = burst
        self.first_byte = first_byte
        self.lanes = lanes


class Block:

    def __init__(self):
        self.lanes_ready = 0xF
        self.core_reset()

    # RESET

    def core_reset(self):
        self.registers = {CONTROL: CONTROL_RESET, TRACKER: TRACKER_RESET, DESKEW: DESKEW_RESET}
        self.slot_enable = 0
        self.slot_value = [0] * 8
        self.slot_mask = [0] * 8
        self.shadow_enable = 0
        self.shadow_value = [0] * 8
        self.shadow_mask = [0] * 8
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.drop_to_last = True

    def count(self, address, amount=1):
        self.counters[address] = min(0xFFFF, self.counters[address] + amount)

    # CONFIGURATION PACKETS

    def config_packet(self, words, complete=True):
        """Apply one packet of configuration words. Returns the status beats as (address, value) pairs."""
        if self.drop_to_last:
            if complete:
                self.drop_to_last = False
            return []
        opcode = words[0] >> 28
        count = (words[0] >> 16) & 0xFF
        address = words[0] & 0xFF
        beats = []
        if opcode == OPCODE_WRITE:
            for offset, value in enumerate(words[1:1 + count]):
                self.write((address + offset) & 0xFF, value)
        elif opcode == OPCODE_READ:
            for offset in range(count):
                beats.append(((address + offset) & 0xFF, self.read((address + offset) & 0xFF)))
        self.slot_enable = self.shadow_enable
        self.slot_value = list(self.shadow_value)
        self.slot_mask = list(self.shadow_mask)
        return beats

    def write(self, address, value):
        if address == CONTROL:
            self.registers[CONTROL] = value & 0x13
            if value & 0x100:
                self.counters = dict.fromkeys(COUNTERS, 0)
        elif address == TRACKER:
            self.registers[TRACKER] = value & 0xFFFFFFFF
        elif address == DESKEW:
            self.registers[DESKEW] = value & 0x00FF0FFF
        elif address == SLOT_ENABLE:
            self.shadow_enable = value & 0xFF
        elif SLOT_BASE <= address < SLOT_BASE + 16:
            slot = (address - SLOT_BASE) // 2
            if address & 1:
                self.shadow_mask[slot] = value
            else:
                self.shadow_value[slot] = value

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == SLOT_ENABLE:
            return self.slot_enable
        if SLOT_BASE <= address < SLOT_BASE + 16:
            slot = (address - SLOT_BASE) // 2
            return self.slot_mask[slot] if address & 1 else self.slot_value[slot]
        if address in self.registers:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        if address == LANE_STATUS:
            return self.lanes_ready  # between bursts: none active or locked
        return 0

    # TRIGGER SLOTS

    def match(self, word):
        slots = 0
        for slot in range(8):
            if (self.slot_enable >> slot) & 1 and ((word ^ self.slot_value[slot]) & self.slot_mask[slot]) == 0:
                slots |= 1 << slot
        return slots

    # BURSTS

    def burst(self, lane_bytes, burst_index, missed=(), overflow=False, headers=None):
        """One burst on the lanes. lane_bytes[k] is lane k's data after the sync.

        Returns (headers, packets): what the trigger path sees and what the stream path sends. An overflow
        cuts the burst where the store filled, which the bench allows anywhere after the first packet.
        """
        lanes = active_lanes(self.registers[CONTROL])
        for lane in missed:
            self.count(NO_SYNC_BASE + lane)
        present = [lane for lane in range(lanes) if lane not in missed and lane_bytes[lane] is not None]
        if not present:
            return [], []
        if len(present) < lanes:
            self.count(DESKEW_ERROR_COUNT)
            return [], []

        # The trailer reaches the top: the inverse of each lane's last bit, at least 60 ns long.
        streams = []
        for lane in range(lanes):
            stream = list(lane_bytes[lane])
            trailer = 0x00 if stream and stream[-1] >> 7 else 0xFF
            streams.append(stream + [trailer] * 8)
        data = protocol.merge(streams)
        found, packets = self.parse(data, burst_index, lanes, sum(len(lane_bytes[lane]) for lane in range(lanes)))
        if overflow:
            self.count(OVERFLOW_COUNT)
        for header in found:
            if header.slots:
                self.count(TRIGGER_COUNT)
        for packet in packets:
            self.count(PACKET_COUNT)
        return found, packets

    def parse(self, data, burst_index, lanes, data_end=None):
        protocol_select = (self.registers[CONTROL] >> 4) & 1
        found = []
        packets = []
        position = 0
        while position + 4 <= len(data):
            raw = data[position:position + 4]

            release = None
            if held(raw, lanes):
                release = released(data, position, lanes)
                if release is None:
                    break

            status, data_id, word_count = protocol.check_header(raw)
            if status == protocol.ECC_UNCORRECTABLE:
                self.count(UNCORRECTABLE_COUNT)
                packets.append(Packet(list(raw), True, 0, burst_index, position, None, lanes))
                break
            if status == protocol.ECC_CORRECTED:
                self.count(CORRECTED_COUNT)

            header = [data_id, word_count & 0xFF, word_count >> 8, raw[3]]
            word = data_id | (word_count << 8) | (raw[3] << 24)
            slots = self.match(word)
            found.append(Header(word, slots, burst_index, position, lanes, release))

            if protocol.is_short(data_id, protocol_select):
                packet_bytes = header
                error = False
            else:
                end = position + 4 + word_count + 2
                if data_end is not None and end > data_end:
                    # Closed early by the end of the burst: trailer bytes follow the payload, their number unknown.
                    packets.append(Packet(header + data[position + 4:data_end], True, slots, burst_index, position,
                                          len(found) - 1, lanes, open_end=True))
                    break
                payload = data[position + 4:position + 4 + word_count]
                checksum = data[end - 2] | (data[end - 1] << 8)
                error = checksum != protocol.crc16(payload)
                if error:
                    self.count(CRC_ERROR_COUNT)
                packet_bytes = header + payload + data[end - 2:end]
            packets.append(Packet(packet_bytes, error, slots, burst_index, position, len(found) - 1, lanes))
            position += len(packet_bytes)
        return found, packets


def held(header, lanes):
    """Every lane's share of the four header bytes is one repeated bit."""
    for lane in range(lanes):
        share = header[lane::lanes]
        if share[0] not in (0x00, 0xFF) or any(byte != share[0] for byte in share):
            return False
    return True


def released(data, position, lanes):
    """Lane and bit of the first byte among the next four that differs from the byte four places before it.

    None when all four repeat or the burst ends first, so the rest of the burst is trailer.
    """
    for index in range(position + 4, position + 8):
        if index >= len(data):
            return None
        if data[index] != data[index - 4]:
            for bit in range(8):
                if ((data[index] ^ data[index - 4]) >> bit) & 1:
                    return index % lanes, (index // lanes) * 8 + bit
    return None
