from dataclasses import dataclass

from model.formats import SLOTS

HALF_FRAME = SLOTS // 2


@dataclass(frozen=True)
class Thresholds:
    hamming_max: int = 3
    slot_window: int = 375
    drift_rate: int = 16
    doppler_tolerance: int = 4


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


def compare(new_tag, old_tag, thresholds):
    new_slot, new_doppler, new_channel = fields(new_tag)
    old_slot, old_doppler, old_channel = fields(old_tag)
    slots = slot_distance(new_slot, old_slot)
    ok_hamming = hamming(new_tag, old_tag) <= thresholds.hamming_max
    ok_slot = slots <= thresholds.slot_window
    ok_doppler = doppler_ok(doppler_difference(new_doppler, old_doppler), slots, thresholds)
    same_transmission = new_slot == old_slot and new_channel == old_channel
    return ok_hamming and ok_slot and ok_doppler, same_transmission
