import random

from model import crc
from model.formats import DATA_BITS, SOFT_BITS, soft_code

SIXBIT = "@ABCDEFGHIJKLMNOPQRSTUVWXYZ[\\]^_ !\"#$%&'()*+,-./0123456789:;<=>?"


class BitWriter:
    def __init__(self):
        self.bits = []

    def unsigned(self, value, width):
        if not 0 <= value < (1 << width):
            raise ValueError(f"{value} does not fit {width} bits")
        self.bits.extend((value >> (width - 1 - k)) & 1 for k in range(width))

    def signed(self, value, width):
        self.unsigned(value & ((1 << width) - 1), width)

    def text(self, string, characters):
        padded = string.upper().ljust(characters, "@")[:characters]
        for character in padded:
            self.unsigned(SIXBIT.index(character), 6)


def position_report(mmsi, repeat=0, latitude=54.0, longitude=10.0, speed=12.3, course=45.0,
                    heading=45, second=10, status=0, radio=0):
    writer = BitWriter()
    writer.unsigned(1, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(status, 4)
    writer.signed(0, 8)
    writer.unsigned(round(speed * 10), 10)
    writer.unsigned(1, 1)
    writer.signed(round(longitude * 600000), 28)
    writer.signed(round(latitude * 600000), 27)
    writer.unsigned(round(course * 10), 12)
    writer.unsigned(heading, 9)
    writer.unsigned(second, 6)
    writer.unsigned(0, 2)
    writer.unsigned(0, 3)
    writer.unsigned(0, 1)
    writer.unsigned(radio, 19)
    return writer.bits


def class_b_position_report(mmsi, repeat=0, latitude=54.0, longitude=10.0, speed=6.1, course=90.0,
                            heading=511, second=20, radio=0):
    writer = BitWriter()
    writer.unsigned(18, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(0, 8)
    writer.unsigned(round(speed * 10), 10)
    writer.unsigned(0, 1)
    writer.signed(round(longitude * 600000), 28)
    writer.signed(round(latitude * 600000), 27)
    writer.unsigned(round(course * 10), 12)
    writer.unsigned(heading, 9)
    writer.unsigned(second, 6)
    writer.unsigned(0, 2)
    writer.unsigned(1, 1)
    writer.unsigned(0, 1)
    writer.unsigned(1, 1)
    writer.unsigned(1, 1)
    writer.unsigned(1, 1)
    writer.unsigned(0, 1)
    writer.unsigned(0, 1)
    writer.unsigned(radio, 20)
    return writer.bits


def static_report_name(mmsi, name, repeat=0):
    writer = BitWriter()
    writer.unsigned(24, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(0, 2)
    writer.text(name, 20)
    writer.unsigned(0, 8)
    return writer.bits


def static_report_dimensions(mmsi, callsign, ship_type=37, repeat=0, bow=8, stern=4, port=2, starboard=2):
    writer = BitWriter()
    writer.unsigned(24, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(1, 2)
    writer.unsigned(ship_type, 8)
    writer.text("GOS", 3)
    writer.unsigned(1, 4)
    writer.unsigned(4711, 20)
    writer.text(callsign, 7)
    writer.unsigned(bow, 9)
    writer.unsigned(stern, 9)
    writer.unsigned(port, 6)
    writer.unsigned(starboard, 6)
    writer.unsigned(0, 6)
    return writer.bits


def addressed_binary(mmsi, destination, retransmit=0, sequence=1, repeat=0):
    writer = BitWriter()
    writer.unsigned(6, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(sequence, 2)
    writer.unsigned(destination, 30)
    writer.unsigned(retransmit, 1)
    writer.unsigned(0, 1)
    writer.unsigned(235, 10)
    writer.unsigned(10, 6)
    writer.bits.extend([1, 0, 1, 1] * 20)
    return writer.bits


def addressed_safety(mmsi, destination, text, retransmit=0, sequence=1, repeat=0):
    writer = BitWriter()
    writer.unsigned(12, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(sequence, 2)
    writer.unsigned(destination, 30)
    writer.unsigned(retransmit, 1)
    writer.unsigned(0, 1)
    writer.text(text, 16)
    return writer.bits


def static_voyage_head(mmsi, callsign, name, imo=9000000, repeat=0):
    # the 424-bit message is cut to the 168 data bits that a burst carries
    writer = BitWriter()
    writer.unsigned(5, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.unsigned(0, 2)
    writer.unsigned(imo, 30)
    writer.text(callsign, 7)
    writer.text(name, 20)
    return writer.bits[:DATA_BITS]


def frame(data_bits):
    if len(data_bits) != DATA_BITS:
        raise ValueError("an AIS burst carries 168 data bits")
    return crc.append_fcs(data_bits)


def on_air(message_bits):
    """Message bits in transmission order: octets from the start of the message, each least significant bit first."""
    if len(message_bits) % 8:
        raise ValueError("a message is sent in whole octets")
    bits = []
    for start in range(0, len(message_bits), 8):
        bits.extend(reversed(message_bits[start:start + 8]))
    return bits


def on_air_frame(message_bits):
    """The 184 frame bits of a 168-bit message as a demodulator delivers them, with the FCS over that order."""
    return frame(on_air(message_bits))


RELIABILITY_WEIGHTS = (0, 20, 30, 50)


def soft_copy(bits, rng, weak=(), errors=(), strong=(), weak_count=0, avoid=()):
    """Soft values of one received copy of the 184 frame bits.

    Positions in weak get reliability 0, in strong reliability 3, in errors the
    wrong hard decision with reliability 0 unless also listed in strong. When
    weak_count is larger than the given weak set, further weak positions are
    drawn at random outside avoid. Every other position gets reliability 1 to 3.
    """
    weak = set(weak) | set(errors)
    strong = set(strong)
    excluded = weak | strong | set(avoid)
    candidates = [index for index in range(SOFT_BITS) if index not in excluded]
    extra = max(0, weak_count - len(weak))
    weak |= set(rng.sample(candidates, extra))
    codes = []
    for index, bit in enumerate(bits):
        hard = bit ^ (1 if index in errors else 0)
        if index in strong:
            reliability = 3
        elif index in weak:
            reliability = 0
        else:
            reliability = rng.choices((0, 1, 2, 3), RELIABILITY_WEIGHTS)[0]
        codes.append(soft_code(hard, reliability))
    return codes


def make_rng(seed):
    return random.Random(seed)
