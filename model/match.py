from dataclasses import dataclass

from model.formats import SLOTS

HALF_FRAME = SLOTS // 2

# message types whose content repeats between transmissions; every other code of the 6-bit field
# takes the position-report rule of the ECO chip
REPEATING_TYPES = frozenset((5, 7, 8, 10, 13, 14, 15, 16, 20, 22, 23, 24, 25))
POSITION_TYPES = frozenset(range(64)) - REPEATING_TYPES
STATIC_DATA_TYPE = 24


@dataclass(frozen=True)
class Thresholds:
    hamming_max: int = 3
    slot_window: int = 375
    drift_rate: int = 16
    doppler_tolerance: int = 4
    position_rule: bool = False
    parts_rule: bool = False


def hamming(new_tag, old_tag):
    return bin((new_tag ^ old_tag) & ((1 << 38) - 1)).count("1")


def slot_distance(new_slot, old_slot):
    difference = abs(new_slot - old_slot)
    return difference if difference <= HALF_FRAME else abs(SLOTS - difference)


def doppler_difference(new_doppler, old_doppler):
    return abs(new_doppler - old_doppler)


def doppler_ok(doppler_diff, slots, thresholds):
    return doppler_diff * 256 <= thresholds.drift_rate * slots + thresholds.doppler_tolerance * 256


def fields(tag):
    slot = (tag >> 38) & 0xFFF
    doppler = (tag >> 50) & 0xFF
    if doppler & 0x80:
        doppler -= 256
    channel = (tag >> 63) & 1
    return slot, doppler, channel


def message_type(tag):
    # on-air order sends each octet lsb first, so the type's msb is d_7 (tag[30]) and its lsb d_2 (tag[35])
    return sum(((tag >> (30 + k)) & 1) << (5 - k) for k in range(6))


def repeat_indicator(tag):
    return ((tag >> 36) & 1) << 1 | ((tag >> 37) & 1)


def part_bit(tag):
    # the part number of type 24 is message bits 39 (msb) and 40, which arrive as d_33 and d_32, tag bits 4 and 5
    return (tag >> 5) & 1


def part_number(tag):
    return ((tag >> 4) & 1) << 1 | part_bit(tag)


def beam(tag):
    return (tag >> 58) & 0x1F


def position_pair(new_tag, old_tag):
    return message_type(new_tag) in POSITION_TYPES or message_type(old_tag) in POSITION_TYPES


def parts_differ(new_tag, old_tag):
    static = message_type(new_tag) == STATIC_DATA_TYPE or message_type(old_tag) == STATIC_DATA_TYPE
    return static and part_bit(new_tag) != part_bit(old_tag)


def compare(new_tag, old_tag, thresholds):
    new_slot, new_doppler, new_channel = fields(new_tag)
    old_slot, old_doppler, old_channel = fields(old_tag)
    slots = slot_distance(new_slot, old_slot)
    ok_hamming = hamming(new_tag, old_tag) <= thresholds.hamming_max
    ok_slot = slots <= thresholds.slot_window
    ok_doppler = doppler_ok(doppler_difference(new_doppler, old_doppler), slots, thresholds)
    same_transmission = new_slot == old_slot and new_channel == old_channel
    one_transmission = same_transmission and beam(new_tag) != beam(old_tag)
    matched = ok_hamming and ok_slot and ok_doppler
    if thresholds.position_rule and position_pair(new_tag, old_tag):
        matched = matched and one_transmission
    if thresholds.position_rule and new_slot != old_slot:
        matched = matched and repeat_indicator(new_tag) == repeat_indicator(old_tag)
    if thresholds.position_rule and thresholds.parts_rule and not one_transmission:
        matched = matched and not parts_differ(new_tag, old_tag)
    return matched, same_transmission
