#!/usr/bin/env python3

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block  # noqa: E402
import protocol  # noqa: E402

# KNOWN VECTORS
# DSI DCS short writes as sent by common panel drivers, and the ECC example of the CSI-2 specification.
ECC_VECTORS = [((0x05, 0x11, 0x00), 0x36), ((0x05, 0x29, 0x00), 0x1C), ((0x05, 0x28, 0x00), 0x06),
               ((0x05, 0x10, 0x00), 0x2C), ((0x39, 0x03, 0x00), 0x09), ((0x37, 0xF0, 0x01), 0x3F)]

# The check value of CRC-16/MCRF4XX, and the payload example of the CSI-2 specification.
CRC_VECTORS = [(b"123456789", 0x6F91),
               (bytes([0xFF, 0x00, 0x00, 0x02, 0xB9, 0xDC, 0xF3, 0x72, 0xBB, 0xD4, 0xB8, 0x5A, 0xC8, 0x75, 0xC2, 0x7C,
                       0x81, 0xF8, 0x05, 0xDF, 0xFF, 0x00, 0x00, 0x01]), 0x00F0)]


def crc16_bit_serial(data):
    """Shift register in the polynomial's own order, bits fed LSB first, result read back reflected."""
    register = 0xFFFF
    for byte in data:
        for index in range(8):
            feedback = ((register >> 15) & 1) ^ ((byte >> index) & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= (1 << 12) | (1 << 5) | 1
    return int("{:016b}".format(register)[::-1], 2)


class Results:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, want):
        if got == want:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s: got %r, want %r" % (name, got, want))


def main():
    results = Results()
    ecc_vectors = list(ECC_VECTORS)
    if "--bad" in sys.argv:
        ecc_vectors[0] = ((0x05, 0x11, 0x00), 0x37)

    # ECC
    for data, want in ecc_vectors:
        results.check("ecc %02x %02x %02x" % data, protocol.ecc(data[0] | data[1] << 8 | data[2] << 16), want)

    header = protocol.short_packet(0x05, 0x0011)
    for bit in range(30):
        status, data_id, word_count = protocol.check_header(protocol.flip_header_bits(header, [bit]))
        results.check("single error at bit %d" % bit, (status, data_id, word_count),
                      (protocol.ECC_CORRECTED, 0x05, 0x0011))
    for first, second in itertools.combinations(range(30), 2):
        status, _, _ = protocol.check_header(protocol.flip_header_bits(header, [first, second]))
        results.check("double error at bits %d, %d" % (first, second), status, protocol.ECC_UNCORRECTABLE)

    # CRC-16
    for data, want in CRC_VECTORS:
        results.check("crc of %d bytes" % len(data), protocol.crc16(data), want)
        results.check("bit-serial crc of %d bytes" % len(data), crc16_bit_serial(data), want)
    rng = random.Random(1)
    for length in range(0, 40):
        data = bytes(rng.randrange(256) for _ in range(length))
        results.check("crc against bit-serial, %d bytes" % length, protocol.crc16(data), crc16_bit_serial(data))

    # DATA TYPES
    results.check("csi-2 short types", [protocol.is_short(dt, protocol.CSI2) for dt in (0x00, 0x0F, 0x10, 0x2B)],
                  [True, True, False, False])
    results.check("dsi short types", [protocol.is_short(dt, protocol.DSI) for dt in (0x05, 0x08, 0x37, 0x09, 0x39)],
                  [True, True, True, False, False])

    # PARSER
    model = block.Block()
    model.drop_to_last = False
    model.config_packet([0x10100010, 0x2B, 0x3F] + [0] * 14)
    model.config_packet([0x10010008, 0x01])
    data = protocol.short_packet(0x00, 7) + protocol.long_packet(0x2B, [1, 2, 3]) + \
        protocol.long_packet(0x2B, [4], crc_error=True) + protocol.short_packet(0x01, 7)
    headers, packets = model.burst(protocol.distribute(data, 4), 0)
    results.check("packet lengths", [len(packet.data) for packet in packets], [4, 9, 7, 4])
    results.check("packet errors", [packet.error for packet in packets], [False, False, True, False])
    results.check("trigger slots", [header.slots for header in headers], [0, 1, 1, 0])
    results.check("trailer is no packet", len(model.parse(data + [0] * 12, 1, 4)[1]), 4)
    results.check("mixed trailer on four lanes", len(model.parse(data + [0, 0xFF, 0xFF, 0] * 3, 1, 4)[1]), 4)
    results.check("all-zero header inside a burst", len(model.parse([0] * 4 + data, 1, 4)[1]), 5)
    results.check("release of a held header", model.parse([0] * 4 + data, 1, 4)[0][0].release, (1, 8))
    results.check("held header at the end of a burst", len(model.parse(data + [0] * 6, 1, 4)[1]), 4)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
