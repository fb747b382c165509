CSI2 = 0
DSI = 1

SYNC_BYTE = 0xB8  # 00011101 in line order, first bit in bit 0

# ECC PARITY GROUPS
# Bit k of the 24-bit header (DI in 7:0, WC in 23:8) takes part in parity bit p when k is in PARITY_BITS[p].
PARITY_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)

SYNDROME_OF_BIT = {}
for _bit in range(24):
    SYNDROME_OF_BIT[sum(1 << p for p in range(6) if _bit in PARITY_BITS[p])] = _bit

ECC_OK = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2


def ecc(header24):
    value = 0
    for parity, bits in enumerate(PARITY_BITS):
        bit = 0
        for k in bits:
            bit ^= (header24 >> k) & 1
        value |= bit << parity
    return value


def header_word(data_id, word_count):
    return data_id | (word_count << 8)


def check_header(header_bytes):
    """Return (status, corrected DI, corrected WC) for four received header bytes.

    Bits 7:6 of the ECC byte are not part of the code and are ignored.
    """
    received = header_bytes[0] | (header_bytes[1] << 8) | (header_bytes[2] << 16)
    syndrome = ecc(received) ^ (header_bytes[3] & 0x3F)
    if syndrome == 0:
        return ECC_OK, received & 0xFF, received >> 8
    if syndrome in SYNDROME_OF_BIT:
        corrected = received ^ (1 << SYNDROME_OF_BIT[syndrome])
        return ECC_CORRECTED, corrected & 0xFF, corrected >> 8
    if bin(syndrome).count("1") == 1:
        return ECC_CORRECTED, received & 0xFF, received >> 8
    return ECC_UNCORRECTABLE, received & 0xFF, received >> 8


# CRC-16
# x^16 + x^12 + x^5 + 1, initial 0xFFFF, bits taken LSB first, so the shift register runs reflected (0x8408).

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


# DATA TYPES

def is_short(data_type, protocol):
    data_type &= 0x3F
    if protocol == CSI2:
        return data_type <= 0x0F
    return 0x1 <= (data_type & 0xF) <= 0x8


def short_packet(data_id, value):
    word = header_word(data_id, value)
    return [data_id, value & 0xFF, value >> 8, ecc(word)]


def long_packet(data_id, payload, crc_error=False):
    word = header_word(data_id, len(payload))
    checksum = crc16(payload)
    if crc_error:
        checksum ^= 0x0100
    header = [data_id, len(payload) & 0xFF, len(payload) >> 8, ecc(word)]
    return header + list(payload) + [checksum & 0xFF, checksum >> 8]


def flip_header_bits(packet, bits):
    """Flip bits of the 32-bit header (DI in 7:0, ECC in 31:24) to inject ECC errors."""
    packet = list(packet)
    for bit in bits:
        packet[bit // 8] ^= 1 << (bit % 8)
    return packet


# LANE DISTRIBUTION

def distribute(data, lanes):
    """Byte k of the burst goes to lane k mod lanes."""
    return [list(data[lane::lanes]) for lane in range(lanes)]


def merge(lane_bytes):
    merged = []
    longest = max(len(stream) for stream in lane_bytes)
    for index in range(longest):
        for stream in lane_bytes:
            if index < len(stream):
                merged.append(stream[index])
    return merged


def bits_lsb_first(data):
    return [(byte >> bit) & 1 for byte in data for bit in range(8)]


def contains_sync(bits):
    pattern = [0, 0, 0, 1, 1, 1, 0, 1]
    return any(bits[index:index + 8] == pattern for index in range(len(bits) - 7))
