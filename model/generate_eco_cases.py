"""Stimulus and expected results of the ECO chip, whose position-report rule is on from reset.

Run from the repository root as ``python3 model/generate_eco_cases.py``. It writes the files of each
scenario into ``tests/cases/eco/`` in the formats of ``model/generate_cases.py`` (``.stim.hex``,
``.expect.hex`` and ``.summary.txt``), from the reference model with its ECO switch on. Every scenario
starts from ``rst_n`` with ``POSITION_RULE`` at its reset value of 1. The frames of these scenarios are
built as a demodulator delivers them: the message's octets each least significant bit first, and the
FCS over that order.

The scenarios of the frozen chip are also written there again: the same stimulus, whose expected
results are those of the ECO chip.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ais  # noqa: E402
from model import generate_cases as frozen  # noqa: E402
from model.engine import decode  # noqa: E402
from model.formats import BURST_NIBBLES, pack_header, unpack_soft_field  # noqa: E402
from model.generate_cases import (BODY_POSITIONS, SETTLE_GAP, Fleet, Scenario, checked_copies,  # noqa: E402
                                  copies, expect, expect_group, single)
from model.match import REPEATING_TYPES  # noqa: E402
from model.system import (REGISTER_AGE_PERIOD, REGISTER_HAMMING_MAX, REGISTER_POSITION_RULE,  # noqa: E402
                          ChipModel)

COMMAND = "python3 model/generate_eco_cases.py"
OUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco"

# soft values of the type field, msb first, and of the repeat indicator's lsb
TYPE_POSITIONS = (7, 6, 5, 4, 3, 2)
REPEAT_LSB_POSITION = 0
STATIC_TYPE = 24


# MMSI bits in the tag: on air, message bits 33 and 34 (MMSI bits 5 and 4) fall outside the first 38
TAG_MMSI_BITS = ((1 << 30) - 1) & ~0x30


class OnAirFleet(Fleet):
    """Distinct ship identities whose on-air tags lie at least 8 bits apart."""

    def mmsi(self, country=None):
        while True:
            prefix = country or self.rng.choice((211, 219, 230, 235, 244, 257, 265, 273, 366, 412, 636))
            value = prefix * 1000000 + self.rng.randrange(1000000)
            if all(bin((value ^ other) & TAG_MMSI_BITS).count("1") >= 8 for other in self.identities):
                self.identities.append(value)
                return value


class EcoScenario(Scenario):
    def __init__(self, name, title):
        super().__init__(name, title)
        self.model = ChipModel(eco=True)

    def files(self):
        return {name: text.replace(frozen.COMMAND, COMMAND, 1) for name, text in super().files().items()}

    def align(self, parity, fleet, rng):
        """A burst that decodes alone, so that the next burst lands on an entry of the given parity."""
        if self.model.write_pointer % 2 != parity:
            bits = typed_frame(STATIC_TYPE, fleet.mmsi(), rng)
            expect(self.burst(pack_header(2000, 0, 0, 0), single(bits, rng, errors=1),
                              note="moves the next burst to the other lane"), "decoded", 1)


def typed_frame(kind, mmsi, rng, repeat=0):
    """A 168-bit message with the given type field, repeat indicator, MMSI and a random body, sent on air."""
    writer = ais.BitWriter()
    writer.unsigned(kind, 6)
    writer.unsigned(repeat, 2)
    writer.unsigned(mmsi, 30)
    writer.bits.extend(rng.getrandbits(1) for _ in range(130))
    return ais.on_air_frame(writer.bits)


def type_errors(true_type, read_type):
    """Soft values whose hard decisions turn the true type into the type read."""
    difference = true_type ^ read_type
    return [j for rank, j in enumerate(TYPE_POSITIONS) if difference >> (5 - rank) & 1]


def with_errors(bits, rng, tag_errors=(), errors=0):
    """One copy that is wrong and weak at the given tag positions and at errors further body positions."""
    wrong = list(tag_errors) + rng.sample(list(BODY_POSITIONS), errors)
    return ais.soft_copy(bits, rng, errors=wrong)


def read_type(codes):
    return sum(((codes[j] >> 2) & 1) << (5 - rank) for rank, j in enumerate(TYPE_POSITIONS))


def fails_alone(codes, scenario):
    if decode([codes], scenario.model.max_flip_weight).decoded:
        raise ValueError("a copy that must fail alone decodes")
    return codes


def decodes_alone(codes, scenario):
    if not decode([codes], scenario.model.max_flip_weight).decoded:
        raise ValueError("a copy that must decode alone fails")
    return codes


def pair(scenario, bits, rng, old_header, new_header, matched, tag_errors=(), corrupt_old=False, note=""):
    """Two copies that decode only together: the new one is combined with the old one or fails alone.

    tag_errors are wrong weak tag positions of one copy, the old one when corrupt_old is set.
    """
    while True:
        first, second = checked_copies(bits, 2, rng, tag_errors=tag_errors)
        if not any(decode([codes], scenario.model.max_flip_weight).decoded for codes in (first, second)):
            break
    old, new = (second, first) if corrupt_old else (first, second)
    expect(scenario.burst(old_header, old, note=f"{note}, old copy"), "failed", 1)
    outcome = scenario.burst(new_header, new, note=f"{note}, new copy")
    return expect(outcome, "decoded", 2) if matched else expect(outcome, "failed", 1)


def position_report(ship, rng, second=None):
    return ais.on_air_frame(ais.position_report(ship, latitude=50 + rng.random() * 10, longitude=rng.random() * 20,
                                         speed=rng.random() * 20, course=rng.random() * 359,
                                         heading=rng.randrange(360),
                                         second=rng.randrange(60) if second is None else second))


def report_of(kind, ship, rng):
    if kind == 1:
        return position_report(ship, rng)
    if kind == 18:
        return ais.on_air_frame(ais.class_b_position_report(ship, second=rng.randrange(60)))
    return typed_frame(kind, ship, rng)


def scenario_position():
    scenario = EcoScenario("position", "position reports: copies from other beams in one slot combined, "
                                       "other slots, the same beam and the other channel kept apart")
    rng = ais.make_rng(101)
    fleet = OnAirFleet(rng)

    def header(slot, beam, channel=0, doppler=0):
        return pack_header(slot=slot, doppler=doppler, beam=beam, channel=channel)

    # three beams in one slot, then a fourth beam retired
    for parity in (0, 1):
        scenario.align(parity, fleet, rng)
        bits = position_report(fleet.mmsi(), rng)
        group = copies(bits, 3, rng)
        expect_group(bits, group)
        slot = 100 + 50 * parity
        for index, (beam, codes) in enumerate(zip((4, 9, 17), group)):
            expect(scenario.burst(header(slot, beam, doppler=20 + index), codes,
                                  note=f"type 1, beam {beam}, copy {index + 1} of 3"),
                   "decoded" if index == 2 else "failed", index + 1)
        expect(scenario.burst(header(slot, 22, doppler=21), single(bits, rng, errors=6),
                              note="type 1, fourth beam after the decode"), "duplicate")

    # each condition of the rule with the old copy in both lanes
    cases = (
        (18, 300, 1, 0, 300, 2, 0, True, "type 18, other beam, same slot and channel"),
        (1, 400, 1, 0, 400, 2, 1, False, "type 1, other beam and channel, same slot"),
        (1, 500, 6, 0, 500, 6, 0, False, "type 1, same beam, slot and channel"),
        (1, 600, 6, 1, 600, 6, 0, False, "type 1, same beam and slot, other channel"),
        (18, 700, 1, 0, 701, 2, 0, False, "type 18, other beam, next slot"),
        (3, 800, 1, 1, 1175, 2, 1, False, "type 3, other beam, 375 slots later"),
        (1, 2249, 1, 0, 2249, 30, 0, True, "type 1, beams 1 and 30, slot 2249"),
        (1, 0, 31, 1, 0, 0, 1, True, "type 1, beams 31 and 0, slot 0"),
    )
    for kind, old_slot, old_beam, old_channel, new_slot, new_beam, new_channel, matched, note in cases:
        for parity in (0, 1):
            scenario.align(parity, fleet, rng)
            pair(scenario, report_of(kind, fleet.mmsi(), rng), rng, header(old_slot, old_beam, old_channel),
                 header(new_slot, new_beam, new_channel), matched, note=f"{note}, lane {parity}")
    scenario.check()

    # the limits that still apply within one slot
    for doppler, matched in ((4, True), (5, False), (-4, True), (-5, False)):
        pair(scenario, position_report(fleet.mmsi(), rng), rng, header(900, 3, doppler=10),
             header(900, 4, doppler=10 + doppler), matched, note=f"type 1, other beam, doppler {doppler} of 4")
    tag_bits = rng.sample(range(8, 38), 4)
    for count, matched in ((3, True), (4, False)):
        pair(scenario, position_report(fleet.mmsi(), rng), rng, header(950, 3), header(950, 4), matched,
             tag_errors=tag_bits[:count], note=f"type 1, other beam, hamming {count} of 3")

    # a ship's reports in two slots: not combined, each sent when it decodes
    ship = fleet.mmsi()
    report = position_report(ship, rng, second=10)
    later = position_report(ship, rng, second=18)
    first, copy = copies(report, 2, rng)
    expect_group(report, [first, copy])
    expect(scenario.burst(header(1000, 7), fails_alone(first, scenario), note="report, beam 7"), "failed", 1)
    expect(scenario.burst(header(1300, 7), decodes_alone(single(later, rng, errors=1), scenario),
                          note="next report 300 slots later, not combined"), "decoded", 1, 1)
    expect(scenario.burst(header(1000, 8), copy, note="first report from beam 8, combined with beam 7"),
           "decoded", 2)

    # two ships one identity bit apart in one slot and beam, channels A and B
    ship = fleet.mmsi(230)
    first = position_report(ship, rng)
    second = position_report(ship ^ 4, rng)
    expect(scenario.burst(header(1050, 9, 0, 40), single(first, rng, errors=6), note="channel A fails"), "failed", 1)
    expect(scenario.burst(header(1050, 9, 1, 40), single(second, rng, errors=1), note="channel B, not combined"),
           "decoded", 1, 1)

    # a second transmission in the slot and beam of a decoded report is sent, not retired
    ship = fleet.mmsi(257)
    first = position_report(ship, rng)
    second = position_report(ship ^ 1, rng)
    expect(scenario.burst(header(1100, 12), single(first, rng, errors=1), note="decodes alone"), "decoded", 1)
    expect(scenario.burst(header(1100, 12), single(second, rng, errors=2),
                          note="identity one bit apart, same slot, beam and channel"), "decoded", 1, 2)
    expect(scenario.burst(header(1100, 13), single(first, rng, errors=6), note="first from beam 13"), "duplicate")

    # the same, once the decoded report's copy from another beam is decoded too: the second transmission
    # matches that copy with same_tx and is retired
    ship = fleet.mmsi(244)
    first = position_report(ship, rng)
    second = position_report(ship ^ 1, rng)
    expect(scenario.burst(header(1150, 3), single(first, rng, errors=1), note="decodes alone, beam 3"), "decoded", 1)
    expect(scenario.burst(header(1150, 7), single(first, rng, errors=6), note="same transmission from beam 7"),
           "duplicate")
    expect(scenario.burst(header(1150, 3), decodes_alone(single(second, rng, errors=1), scenario),
                          note="identity one bit apart in beam 3, matches the decoded beam 7 copy: retired"),
           "duplicate")

    # a ship's report and its next report 300 slots later in one beam, as sent on air
    ship = fleet.mmsi(244)
    expect(scenario.burst(header(1500, 1), fails_alone(single(position_report(ship, rng, second=10), rng, errors=6),
                                                         scenario), note="type 1 report fails alone"), "failed", 1)
    expect(scenario.burst(header(1800, 1), decodes_alone(single(position_report(ship, rng, second=40), rng, errors=1),
                                                           scenario),
                          note="next report 300 slots later, not combined"), "decoded", 1, 1)
    scenario.check()
    return scenario


def scenario_repeating():
    scenario = EcoScenario("repeating", "types whose content repeats combined across slots, beams and "
                                        "channels as on the frozen chip")
    rng = ais.make_rng(103)
    fleet = OnAirFleet(rng)

    def header(slot, beam, channel=0, doppler=0):
        return pack_header(slot=slot, doppler=doppler, beam=beam, channel=channel)

    def static_messages():
        return (
            (ais.on_air_frame(ais.static_voyage_head(fleet.mmsi(), "DGOS", "ELBE STAR")), "type 5, 168-bit stand-in"),
            (ais.on_air_frame(ais.static_report_name(fleet.mmsi(), "WESER EXPRESS")), "type 24 part A"),
            (ais.on_air_frame(ais.static_report_dimensions(fleet.mmsi(), "PC6543")), "type 24 part B"),
        )

    for parity in (0, 1):
        for bits, note in static_messages():
            scenario.align(parity, fleet, rng)
            pair(scenario, bits, rng, header(200 + 10 * parity, 1), header(260 + 10 * parity, 2, doppler=1), True,
                 note=f"{note}, 60 slots later, lane {parity}")
    for kind in (8, 14, 25):
        pair(scenario, typed_frame(kind, fleet.mmsi(), rng), rng, header(400, 5), header(775, 6), True,
             note=f"type {kind}, 375 slots later")

    # one slot: other channel, same beam, and the window edge
    pair(scenario, typed_frame(5, fleet.mmsi(), rng), rng, header(900, 3, 0), header(900, 4, 1), True,
         note="type 5, same slot, other channel")
    pair(scenario, typed_frame(24, fleet.mmsi(), rng), rng, header(950, 3), header(950, 3), True,
         note="type 24, same slot, beam and channel")
    pair(scenario, typed_frame(24, fleet.mmsi(), rng), rng, header(1000, 3), header(1376, 4), False,
         note="type 24, 376 slots later")

    # a decoded static message: a copy in its slot and channel is retired, one in another slot is sent
    bits = typed_frame(5, fleet.mmsi(), rng)
    expect(scenario.burst(header(1200, 2), single(bits, rng, errors=1), note="type 5 decodes alone"), "decoded", 1)
    expect(scenario.burst(header(1200, 9), single(bits, rng, errors=6), note="other beam, same slot"), "duplicate")
    expect(scenario.burst(header(1200, 2), single(bits, rng, errors=6), note="same beam, same slot"), "duplicate")
    expect(scenario.burst(header(1250, 9), single(bits, rng, errors=2), note="next transmission, 50 slots later"),
           "decoded", 1, 2)
    scenario.check()

    # retries of types 6 and 12 set the retransmit flag, so a retry is not combined with the original
    messages = ((6, lambda ship, destination, flag: ais.addressed_binary(ship, destination, retransmit=flag)),
                (12, lambda ship, destination, flag: ais.addressed_safety(ship, destination, "KEEP CLEAR",
                                                                          retransmit=flag)))
    for index, (kind, build) in enumerate(messages):
        ship = fleet.mmsi()
        destination = fleet.mmsi()
        original = ais.on_air_frame(build(ship, destination, 0))
        retry = checked_copies(ais.on_air_frame(build(ship, destination, 1)), 2, rng)
        slot = 1300 + 400 * index
        expect(scenario.burst(header(slot, 1), fails_alone(single(original, rng, errors=6), scenario),
                              note=f"type {kind}, retransmit flag 0"), "failed", 1)
        expect(scenario.burst(header(slot + 150, 1), retry[0], note="retry 150 slots later, flag 1, not combined"),
               "failed", 1)
        expect(scenario.burst(header(slot + 150, 2), retry[1], note="retry from beam 2, combined with the retry only"),
               "decoded", 2)

    # a repeater's copy carries the repeat indicator raised by one and is kept apart from other slots; a
    # repeat indicator bit read wrong keeps a copy apart from other slots, not from its own slot
    for parity in (0, 1):
        scenario.align(parity, fleet, rng)
        ship = fleet.mmsi()
        original = ais.on_air_frame(ais.static_report_name(ship, "SKAGEN", repeat=0))
        repeated = checked_copies(ais.on_air_frame(ais.static_report_name(ship, "SKAGEN", repeat=1)), 2, rng)
        slot = 1900 + 10 * parity
        expect(scenario.burst(header(slot, 1), fails_alone(single(original, rng, errors=6), scenario),
                              note=f"type 24, repeat indicator 0, lane {parity}"), "failed", 1)
        expect(scenario.burst(header(slot + 90, 4), repeated[0],
                              note="repeater's copy 90 slots later, repeat indicator 1, not combined"), "failed", 1)
        expect(scenario.burst(header(slot + 90, 5), repeated[1],
                              note="repeater's copy from beam 5, combined with it only"), "decoded", 2)
        scenario.align(parity, fleet, rng)
        pair(scenario, ais.on_air_frame(ais.static_report_dimensions(fleet.mmsi(), "SV2000", repeat=1)), rng,
             header(2050 + 10 * parity, 1), header(2110 + 10 * parity, 2), True,
             note=f"type 24 part B, repeat indicator 1 on both, 60 slots later, lane {parity}")
        for corrupt_old in (False, True):
            which = "old" if corrupt_old else "new"
            scenario.align(parity, fleet, rng)
            pair(scenario, typed_frame(STATIC_TYPE, fleet.mmsi(), rng), rng, header(2150 + 10 * parity, 1),
                 header(2150 + 10 * parity, 2), True, tag_errors=[REPEAT_LSB_POSITION], corrupt_old=corrupt_old,
                 note=f"type 24, {which} copy's repeat indicator reads 1, other beam, same slot, lane {parity}")
            scenario.align(parity, fleet, rng)
            pair(scenario, typed_frame(STATIC_TYPE, fleet.mmsi(), rng), rng, header(2180 + 10 * parity, 1),
                 header(2240 + parity, 2), False, tag_errors=[REPEAT_LSB_POSITION], corrupt_old=corrupt_old,
                 note=f"type 24, {which} copy's repeat indicator reads 1, 60 slots later, lane {parity}")
    scenario.check()
    return scenario


def scenario_corrupted():
    scenario = EcoScenario("corrupted", "copies whose type bits read as another type: the position rule "
                                        "applies when either tag's type is a position report")
    rng = ais.make_rng(107)
    fleet = OnAirFleet(rng)

    def header(slot, beam, channel=0, doppler=0):
        return pack_header(slot=slot, doppler=doppler, beam=beam, channel=channel)

    # a type 1 copy that reads as type 5, in one slot and in two slots, in both lanes and both orders
    for parity in (0, 1):
        for corrupt_old in (False, True):
            which = "old" if corrupt_old else "new"
            scenario.align(parity, fleet, rng)
            pair(scenario, position_report(fleet.mmsi(), rng), rng, header(100, 1), header(100, 2), True,
                 tag_errors=type_errors(1, 5), corrupt_old=corrupt_old,
                 note=f"type 1, {which} copy reads 5, other beam, same slot, lane {parity}")
            scenario.align(parity, fleet, rng)
            pair(scenario, position_report(fleet.mmsi(), rng), rng, header(200, 1), header(240, 2), False,
                 tag_errors=type_errors(1, 5), corrupt_old=corrupt_old,
                 note=f"type 1, {which} copy reads 5, 40 slots later, lane {parity}")

    # a type 5 copy that reads as type 1 is kept apart from its copies in other slots
    for parity in (0, 1):
        scenario.align(parity, fleet, rng)
        bits = ais.on_air_frame(ais.static_voyage_head(fleet.mmsi(), "LA4711", "KAMA RIVER"))
        first, third = copies(bits, 2, rng)
        expect_group(bits, [first, third])
        corrupted = fails_alone(with_errors(bits, rng, type_errors(5, 1), errors=5), scenario)
        if read_type(corrupted) != 1:
            raise ValueError("the corrupted copy does not read as type 1")
        expect(scenario.burst(header(300, 1), fails_alone(first, scenario), note=f"type 5, lane {parity}"),
               "failed", 1)
        expect(scenario.burst(header(330, 2), corrupted, note="type 5 reading 1, 30 slots later, not combined"),
               "failed", 1)
        expect(scenario.burst(header(360, 3), third, note="type 5, 60 slots later, combined with the first only"),
               "decoded", 2)

    # the next report of a ship reads as type 5 and decodes alone
    ship = fleet.mmsi()
    report = position_report(ship, rng, second=12)
    later = position_report(ship, rng, second=20)
    expect(scenario.burst(header(500, 4), fails_alone(single(report, rng, errors=6), scenario),
                          note="type 1 report fails alone"), "failed", 1)
    expect(scenario.burst(header(560, 4), decodes_alone(with_errors(later, rng, type_errors(1, 5), errors=1),
                                                          scenario),
                          note="next report reads 5 and decodes alone, not combined"), "decoded", 1, 2)

    # the residual case: both reports read as type 5, so they are combined across slots as a static message
    ship = fleet.mmsi()
    report = position_report(ship, rng, second=40)
    later = position_report(ship, rng, second=48)
    expect(scenario.burst(header(700, 5), fails_alone(with_errors(report, rng, type_errors(1, 5), errors=6),
                                                        scenario),
                          note="type 1 report reads 5, fails alone"), "failed", 1)
    expect(scenario.burst(header(760, 5), with_errors(later, rng, type_errors(1, 5), errors=1),
                          note="next report also reads 5: combined with the changed report"), "failed", 2)

    # one wrong type bit in one copy of a report: it reads 5 and matches its ship's type 5 message in
    # another slot, which is summed into the report's job
    ship = fleet.mmsi()
    static = ais.on_air_frame(ais.static_voyage_head(ship, "OH2345", "NORDIC"))
    report = position_report(ship, rng, second=30)
    while True:
        static_copy = fails_alone(single(static, rng, errors=6), scenario)
        first, corrupted = checked_copies(report, 2, rng, tag_errors=type_errors(1, 5))
        if not decode([corrupted, first, static_copy], scenario.model.max_flip_weight).decoded:
            break
    if read_type(corrupted) != 5 or read_type(first) != 1:
        raise ValueError("the report's copies do not read as types 1 and 5")
    expect(scenario.burst(header(900, 1), static_copy, note="type 5 fails alone"), "failed", 1)
    expect(scenario.burst(header(930, 2), first, note="ship's type 1 report 30 slots later fails alone"), "failed", 1)
    expect(scenario.burst(header(930, 1), corrupted,
                          note="same report from beam 1 reads 5: combined with both, fails"), "failed", 3)
    scenario.check()
    return scenario


def scenario_types(first_type, seed):
    last_type = first_type + 31
    scenario = EcoScenario(f"types_{first_type}_{last_type}",
                           f"type field values {first_type} to {last_type}, in both lanes, on the old and on the "
                           "new copy, against a type 24 copy 20 slots away")
    rng = ais.make_rng(seed)
    fleet = OnAirFleet(rng)
    scenario.write(REGISTER_HAMMING_MAX, 6, idle=0)
    for kind in range(first_type, last_type + 1):
        for parity in (0, 1):
            for corrupt_old in (True, False):
                scenario.align(parity, fleet, rng)
                reads = "old" if corrupt_old else "new"
                slot = (7 * kind + 100 * parity) % 2000
                pair(scenario, typed_frame(STATIC_TYPE, fleet.mmsi(), rng), rng,
                     pack_header(slot, 0, 1, kind & 1), pack_header(slot + 20, 1, 2, kind & 1),
                     kind in REPEATING_TYPES, tag_errors=type_errors(STATIC_TYPE, kind), corrupt_old=corrupt_old,
                     note=f"type {kind} on the {reads} copy, lane {parity}")
        if kind % 16 == 15:
            scenario.check()
    return scenario


def scenario_types_low():
    return scenario_types(0, 109)


def scenario_types_high():
    return scenario_types(32, 131)


def scenario_hazards():
    scenario = EcoScenario("hazards", "POSITION_RULE written during a search, pending entries under the "
                                      "rule, duplicates and the verdict that lands during the next search")
    rng = ais.make_rng(113)
    fleet = OnAirFleet(rng)

    def header(slot, beam, channel=0, doppler=0):
        return pack_header(slot=slot, doppler=doppler, beam=beam, channel=channel)

    # the rule written 0 during a search: the running search keeps 1, the next one uses 0
    bits = position_report(fleet.mmsi(), rng)
    first, second = copies(bits, 2, rng)
    expect_group(bits, [first, second])
    third = single(bits, rng, errors=6)
    if not decode([third, second, first], 4).decoded:
        raise ValueError("the three copies do not decode")
    expect(scenario.burst(header(100, 1), fails_alone(first, scenario), gap=SETTLE_GAP, note="report, slot 100"),
           "failed", 1)
    expect(scenario.burst(header(150, 1), fails_alone(second, scenario), gap=SETTLE_GAP,
                          note="same report, slot 150, searched while the rule is written 0"), "failed", 1)
    scenario.write(REGISTER_POSITION_RULE, 0, during_search=BURST_NIBBLES + 125)
    expect(scenario.burst(header(200, 1), third, gap=SETTLE_GAP, note="slot 200, rule 0: combined with both"),
           "decoded", 3)

    # an entry pending from the rule's 0 setting stays pending, and copies from its own slot still join it
    ship = fleet.mmsi()
    report = position_report(ship, rng, second=30)
    first, copy = copies(report, 2, rng)
    expect_group(report, [first, copy])
    expect(scenario.burst(header(300, 2), fails_alone(first, scenario), note="report pending under rule 0"),
           "failed", 1)
    scenario.write(REGISTER_POSITION_RULE, 1)
    expect(scenario.burst(header(350, 2), decodes_alone(single(position_report(ship, rng, second=37), rng,
                                                               errors=2), scenario),
                          note="next report, rule 1: not combined"), "decoded", 1, 2)
    expect(scenario.burst(header(300, 5), copy, note="first report from beam 5: combined with the pending entry"),
           "decoded", 2)

    # duplicates: a decoded report retires copies from other beams of its slot and channel only
    ship = fleet.mmsi(244)
    report = position_report(ship, rng)
    other = position_report(ship ^ 2, rng)
    expect(scenario.burst(header(400, 3), single(report, rng, errors=1), note="decodes alone"), "decoded", 1, 1)
    expect(scenario.burst(header(400, 3), single(other, rng, errors=1),
                          note="second transmission in the same slot, beam and channel"), "decoded", 1, 1)
    expect(scenario.burst(header(400, 4), single(report, rng, errors=6), note="beam 4"), "duplicate")
    expect(scenario.burst(header(400, 5, 1), single(report, rng, errors=2), note="beam 5, other channel"),
           "decoded", 1, 2)
    scenario.write(REGISTER_POSITION_RULE, 0)
    ship = fleet.mmsi(244)
    report = position_report(ship, rng)
    other = position_report(ship ^ 2, rng)
    expect(scenario.burst(header(450, 3), single(report, rng, errors=1), note="rule 0, decodes alone"),
           "decoded", 1, 1)
    expect(scenario.burst(header(450, 3), single(other, rng, errors=1),
                          note="rule 0, second transmission in the same beam retired as on the frozen chip"),
           "duplicate")
    scenario.write(REGISTER_POSITION_RULE, 1)

    # back to back, so that each verdict lands while the next burst is searched
    for parity in (0, 1):
        scenario.align(parity, fleet, rng)
        ship = fleet.mmsi()
        bits = position_report(ship, rng)
        first, second = copies(bits, 2, rng)
        expect_group(bits, [first, second])
        slot = 500 + 100 * parity
        expect(scenario.burst(header(slot, 1), fails_alone(first, scenario), note=f"beam 1, lane {parity}"),
               "failed", 1)
        expect(scenario.burst(header(slot, 2), second, note="beam 2, combined"), "decoded", 2)
        expect(scenario.burst(header(slot, 3), single(bits, rng, errors=6),
                              note="beam 3, searched while the verdict lands"), "duplicate")
        scenario.align(parity, fleet, rng)
        ship = fleet.mmsi()
        report = position_report(ship, rng)
        other = position_report(ship ^ 1, rng)
        expect(scenario.burst(header(slot + 50, 2), single(report, rng, errors=1), note="beam 2, decodes alone"),
               "decoded", 1, 1)
        expect(scenario.burst(header(slot + 50, 2), decodes_alone(single(other, rng, errors=2), scenario),
                              note="second transmission in beam 2, searched while the verdict lands"),
               "decoded", 1, 2)
    scenario.check()
    return scenario


def scenario_ageing():
    scenario = EcoScenario("ageing", "AGE_PERIOD 1: copies from other beams of the same slot expire as before")
    rng = ais.make_rng(127)
    fleet = OnAirFleet(rng)
    scenario.write(REGISTER_AGE_PERIOD, 1, idle=0)
    expired = position_report(fleet.mmsi(), rng)
    kept = position_report(fleet.mmsi(), rng)
    expired_copies = copies(expired, 2, rng)
    kept_copies = copies(kept, 2, rng)
    expect_group(expired, expired_copies)
    expect_group(kept, kept_copies)
    expect(scenario.burst(pack_header(100, 0, 1, 0), expired_copies[0], gap=SETTLE_GAP, note="report, beam 1"),
           "failed", 1)
    expect(scenario.burst(pack_header(200, 0, 1, 0), kept_copies[0], gap=3500, note="other report, beam 1"),
           "failed", 1)
    expect(scenario.burst(pack_header(100, 0, 2, 0), expired_copies[1], gap=4400,
                          note="same slot, beam 2, 9.5 periods later: expired"), "failed", 1)
    expect(scenario.burst(pack_header(200, 0, 2, 0), kept_copies[1],
                          note="same slot, beam 2, 5.4 periods later: combined"), "decoded", 2)

    # a ship's next report in its slot, 9.5 periods on: sent, or retired when AGE_PERIOD was written between
    for written in (False, True):
        ship = fleet.mmsi()
        slot = 300 + 100 * written
        expect(scenario.burst(pack_header(slot, 0, 1, 0), single(position_report(ship, rng, second=5), rng, errors=1),
                              gap=SETTLE_GAP, note="report decodes alone, beam 1"), "decoded", 1)
        gap = 8240
        if written:
            scenario.write(REGISTER_AGE_PERIOD, 1, idle=3300)
            gap -= 3300 + frozen.SPI_WRITE_CYCLES
        expected = "duplicate" if written else "decoded"
        outcome = scenario.burst(pack_header(slot, 0, 2, 0),
                                 decodes_alone(single(position_report(ship, rng, second=35), rng, errors=1), scenario),
                                 gap=gap, note="next report, same slot, beam 2, 9.5 periods later: "
                                 + ("AGE_PERIOD written 1 again after 3.8 periods, retired" if written else "expired, sent"))
        expect(outcome, expected)
    scenario.check()
    return scenario


BURST_LINE = re.compile(r"burst\s+\d+ (?:entry\s+\d+ \S+(?:\s+rows \[[\d, ]*\] weight \d+)?|cut after \d+ nibbles)"
                        r"(?:  (.*))?$")


def frozen_under_rule(build):
    """A scenario of the frozen chip played again on the ECO chip: the same records, the ECO's outcomes.

    The summary marks every burst whose outcome differs from the frozen chip's.
    """
    original = build()
    scenario = EcoScenario(f"frozen_{original.name}", original.title + ", with the position rule on")
    reference = ChipModel()
    notes = [BURST_LINE.match(line).group(1) or "" for line in original.lines if line.startswith("burst")]
    for record in original.records:
        operation = record[0] >> 24
        if operation == frozen.OPERATION_BURST:
            vector = sum(word << (32 * index) for index, word in enumerate(record[4:24]))
            header = vector & ((1 << 64) - 1)
            codes = unpack_soft_field(vector >> 64)
            nibbles = record[0] & 0xFFFF
            note = notes[scenario.burst_count]
            if nibbles == BURST_NIBBLES:
                outcome = scenario.burst(header, codes, gap=record[1], pause_at=record[2], pause_length=record[3],
                                         note=note)
                before = reference.burst(header, codes, scenario.core_time())
                if (outcome.kind, outcome.rows) != (before.kind, before.rows):
                    rows = f" rows {before.rows}" if before.rows else ""
                    scenario.lines[-1] += f"  (frozen chip: {before.kind}{rows})"
            else:
                scenario.cut_burst(header, codes, nibbles, gap=record[1], note=note)
                reference.cut_burst()
        elif operation == frozen.OPERATION_WRITE:
            if (record[0] >> 16) & 0xFF == 0:
                scenario.write(record[2], record[3], idle=record[1])
            else:
                scenario.write(record[2], record[3], during_search=record[1])
            reference.write_register(record[2], record[3], scenario.core_time())
        elif operation == frozen.OPERATION_CHECK:
            scenario.check(wait=record[1])
    if scenario.records != original.records:
        raise ValueError(f"{original.name}: the stimulus changed when played again")
    return scenario


SCENARIOS = [scenario_position, scenario_repeating, scenario_corrupted, scenario_types_low, scenario_types_high,
             scenario_hazards, scenario_ageing]
FROZEN_SCENARIOS = [frozen.scenario_workload, frozen.scenario_latency, frozen.scenario_rules, frozen.scenario_review,
                    frozen.scenario_ageing, frozen.scenario_entries]


def all_scenarios():
    for build in SCENARIOS:
        yield build()
    for build in FROZEN_SCENARIOS:
        yield frozen_under_rule(build)


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    for scenario in all_scenarios():
        for name, text in scenario.files().items():
            (OUT / name).write_text(text)
        counters = scenario.blocks[-1]
        print(f"{scenario.name}: {scenario.burst_count} bursts, {len(scenario.model.messages)} messages, "
              f"{scenario.link_time} frame_clk cycles, "
              + ", ".join(f"{name} {value}" for name, value in zip(frozen.COUNTER_NAMES[:6], counters)))


if __name__ == "__main__":
    main()
