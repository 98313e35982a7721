"""Stimulus and expected results of the release 1.1 chip, on which POSITION_RULE[0] also enables the type 24 parts rule.

Run from the repository root as ``python3 model/generate_parts_cases.py``. It writes the files of each scenario
into ``tests/cases/eco_parts/`` in the formats of ``model/generate_cases.py``, from the reference model with its
ECO and parts switches on. Every scenario starts from ``rst_n`` with ``POSITION_RULE`` at its reset value of 1,
and its frames are in on-air order, as those of ``model/generate_eco_cases.py``.

The scenarios of release 1.0's ECO chip are played again on the release 1.1 chip. Those whose expected
results change are written here under their own names; the others keep their files in ``tests/cases/eco/``.
"""

import sys
from collections import namedtuple
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ais  # noqa: E402
from model import generate_cases as frozen  # noqa: E402
from model import generate_eco_cases as release  # noqa: E402
from model.engine import decode  # noqa: E402
from model.formats import BURST_NIBBLES, pack_header, unpack_soft_field  # noqa: E402
from model.generate_cases import Scenario, checked_copies, expect, single  # noqa: E402
from model.generate_eco_cases import (STATIC_TYPE, EcoScenario, OnAirFleet, pair, position_report,  # noqa: E402
                                      type_errors, typed_frame, with_errors)
from model.system import REGISTER_AGE_PERIOD, REGISTER_POSITION_RULE, ChipModel  # noqa: E402

COMMAND = "python3 model/generate_parts_cases.py"
OUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco_parts"

# soft values of the type 24 part number: message bit 40 (its lsb) is sent first in its octet
PART_LSB_POSITION = 32
PART_MSB_POSITION = 33
STATIC_VOYAGE_TYPE = 5

NAMES = ("WESER EXPRESS", "NORDIC STAR", "ELBE PILOT", "KIEL TRADER", "HANSA BAY", "BALTIC WIND", "FEHMARN")
SHIP_TYPES = (30, 37, 52, 60, 70, 80)


class PartsScenario(EcoScenario):
    def __init__(self, name, title):
        super().__init__(name, title)
        self.model = ChipModel(eco=True, parts=True)

    def files(self):
        return {name: text.replace(frozen.COMMAND, COMMAND, 1) for name, text in Scenario.files(self).items()}


def header(slot, beam, channel=0):
    return pack_header(slot=slot, doppler=0, beam=beam, channel=channel)


def static_parts(ship, rng):
    """Part A and part B of one ship's static data report, each a 168-bit frame sent on air."""
    name = rng.choice(NAMES)
    callsign = f"DK{rng.randrange(1000, 10000)}"
    part_a = ais.on_air_frame(ais.static_report_name(ship, name))
    part_b = ais.on_air_frame(ais.static_report_dimensions(ship, callsign, ship_type=rng.choice(SHIP_TYPES)))
    return part_a, part_b


def decodes(rows, scenario):
    return decode(rows, scenario.model.max_flip_weight).decoded


def two_copies(bits, rng, scenario, wrong=(), wrong_first=False):
    """Two copies that decode only together; wrong are wrong weak tag positions of the second, or of the first."""
    while True:
        first, second = checked_copies(bits, 2, rng, tag_errors=wrong)
        if not decodes([first], scenario) and not decodes([second], scenario):
            return (second, first) if wrong_first else (first, second)


def failing_copy(bits, rng, scenario, wrong=()):
    while True:
        codes = with_errors(bits, rng, wrong, errors=6)
        if not decodes([codes], scenario):
            return codes


def joined(outcome, kind, *earlier):
    """The outcome's job holds the new entry and exactly the earlier bursts' entries, newest first."""
    rows = [outcome.entry] + [burst.entry for burst in earlier]
    if outcome.kind != kind or outcome.rows != rows:
        raise ValueError(f"entry {outcome.entry}: {outcome.kind} rows {outcome.rows}, planned {kind} rows {rows}")
    return outcome


def own_part_first(scenario, rng, fleet, slot, parity, note, own_part="A", wrong_new=(), wrong_old=(), wrong_other=()):
    """A copy of one part, a copy of the other part 20 slots later, and the first part's second copy 40 slots later.

    The two copies of the first part decode only together, and any sum that holds the other part's copy fails.
    """
    part_a, part_b = static_parts(fleet.mmsi(), rng)
    own, other = (part_a, part_b) if own_part == "A" else (part_b, part_a)
    while True:
        if wrong_old:
            old, new = two_copies(own, rng, scenario, wrong=wrong_old, wrong_first=True)
        else:
            old, new = two_copies(own, rng, scenario, wrong=wrong_new)
        other_copy = failing_copy(other, rng, scenario, wrong_other)
        if not decodes([other_copy, old], scenario) and not decodes([new, other_copy, old], scenario):
            break
    scenario.align(parity, fleet, rng)
    first = expect(scenario.burst(header(slot, 1), old, note=f"{note[0]}, beam 1, lane {parity}"), "failed", 1)
    expect(scenario.burst(header(slot + 20, 1), other_copy, note=f"{note[1]}, 20 slots later, kept apart"), "failed", 1)
    joined(scenario.burst(header(slot + 40, 2), new, note=f"{note[2]}, 40 slots later, beam 2, combined with the "
                                                          "first copy only"), "decoded", first)


def mixed_sums_fail(first, second, scenario):
    """No sum of the given copies of two parts decodes when it holds a copy of each part."""
    for count in range(2, len(first) + len(second) + 1):
        for rows in combinations(first + second, count):
            if any(row in first for row in rows) and any(row in second for row in rows) and decodes(rows, scenario):
                return False
    return True


def across_slots(scenario, rng, fleet, slot, first_part):
    """Both parts of one ship in four slots 30 apart: first part, second part, then each again from beam 2.

    The first part's second copy is on the other channel, so each part is combined with its own copy across
    slots and channels, and kept apart from the other part on both channels.
    """
    part_a, part_b = static_parts(fleet.mmsi(), rng)
    first, second = (part_a, part_b) if first_part == "A" else (part_b, part_a)
    second_part = "B" if first_part == "A" else "A"
    while True:
        first_old, first_new = two_copies(first, rng, scenario)
        second_old, second_new = two_copies(second, rng, scenario)
        if mixed_sums_fail([first_old, first_new], [second_old, second_new], scenario):
            break
    lane = scenario.model.write_pointer % 2
    old = expect(scenario.burst(header(slot, 1), first_old, note=f"part {first_part}, beam 1, lane {lane}"),
                 "failed", 1)
    other = expect(scenario.burst(header(slot + 30, 1), second_old,
                                  note=f"part {second_part} 30 slots later, kept apart, lane {1 - lane}"), "failed", 1)
    joined(scenario.burst(header(slot + 60, 2, 1), first_new,
                          note=f"part {first_part} 60 slots later, beam 2, other channel, combined with part "
                               f"{first_part} only"), "decoded", old)
    joined(scenario.burst(header(slot + 90, 2), second_new,
                          note=f"part {second_part} 90 slots later, beam 2, combined with part {second_part} only, "
                               f"kept apart from part {first_part} on both channels"), "decoded", other)


Instance = namedtuple("Instance", "old_header old old_kind old_note new_header new new_kind new_note combined")


def both_lanes(scenario, rng, fleet, build):
    """Two instances of a one-slot case, both old bursts first, so that their old copies lie in lanes 0 and 1."""
    scenario.align(0, fleet, rng)
    instances = [build(lane) for lane in (0, 1)]
    olds = [expect(scenario.burst(instance.old_header, instance.old, note=f"{instance.old_note}, lane {lane}"),
                   instance.old_kind, 1) for lane, instance in enumerate(instances)]
    for instance, old in zip(instances, olds):
        outcome = scenario.burst(instance.new_header, instance.new, note=instance.new_note)
        joined(outcome, instance.new_kind, *([old] if instance.combined else []))


def part_a_then_part_b(scenario, rng, ship, other_ship, old_decodes=False):
    """A copy of part A of one ship, and a copy of part B of another or the same ship that decodes alone.

    The sum of the two fails. The part A copy fails alone, or decodes alone when old_decodes is set.
    """
    part_a, _ = static_parts(ship, rng)
    _, part_b = static_parts(other_ship, rng)
    while True:
        a_copy = with_errors(part_a, rng, errors=1) if old_decodes else failing_copy(part_a, rng, scenario)
        b_copy = with_errors(part_b, rng, errors=1)
        if decodes([b_copy], scenario) and decodes([a_copy], scenario) == old_decodes \
                and not decodes([b_copy, a_copy], scenario):
            return a_copy, b_copy


def scenario_parts():
    scenario = PartsScenario("parts", "type 24 part A and part B kept apart unless they are copies of one "
                                      "transmission, copies whose type or part number reads wrong, and the "
                                      "alias of slot numbers across minutes")
    rng = ais.make_rng(211)
    fleet = OnAirFleet(rng)

    # across slots: part A's old copy in lane 0 and part B's in lane 1, then the other way round
    across_slots(scenario, rng, fleet, 100, "A")
    across_slots(scenario, rng, fleet, 500, "B")

    # one slot, other beam, same channel: copies of one transmission, combined as on release 1.0
    def exempt(lane):
        ship = fleet.mmsi()
        a_copy, b_copy = part_a_then_part_b(scenario, rng, ship, ship)
        slot = 1000 + 10 * lane
        return Instance(header(slot, 3), a_copy, "failed", "part A, beam 3", header(slot, 4), b_copy, "failed",
                        "part B of the same ship in the same slot and channel from beam 4, decodes alone: "
                        "combined as on release 1.0, the sum fails", True)
    both_lanes(scenario, rng, fleet, exempt)

    # one slot, other beam, other channel: another station's transmission
    def other_channel(lane):
        ship = fleet.mmsi()
        a_copy, b_copy = part_a_then_part_b(scenario, rng, ship, ship ^ 1)
        slot = 1100 + 10 * lane
        return Instance(header(slot, 3), a_copy, "failed", "part A, beam 3, channel A", header(slot, 4, 1), b_copy,
                        "decoded", "part B of a ship one identity bit away, same slot, beam 4, channel B: kept apart, "
                                   "decoded alone", False)
    both_lanes(scenario, rng, fleet, other_channel)

    # one slot, same beam and channel: another station's transmission, not retired by a decoded part A
    def same_beam(lane):
        ship = fleet.mmsi()
        decoded = lane == 1
        a_copy, b_copy = part_a_then_part_b(scenario, rng, ship, ship ^ 1, old_decodes=decoded)
        slot = 1200 + 10 * lane
        result = "decodes alone" if decoded else "fails alone"
        after = "not retired as a duplicate of the decoded part A" if decoded else "kept apart"
        return Instance(header(slot, 5), a_copy, "decoded" if decoded else "failed", f"part A, beam 5, {result}",
                        header(slot, 5), b_copy, "decoded",
                        f"part B of a ship one identity bit away, same slot, beam and channel: {after}, decoded "
                        "alone", False)
    both_lanes(scenario, rng, fleet, same_beam)

    # one slot, other beam, same channel: a part A copy whose part number reads 1 is combined with its own part
    def part_bit_wrong(lane):
        corrupt_old = lane == 1
        part_a, _ = static_parts(fleet.mmsi(), rng)
        while True:
            first, second = checked_copies(part_a, 2, rng, tag_errors=[PART_LSB_POSITION])
            if not decodes([first], scenario) and not decodes([second], scenario):
                break
        old, new = (second, first) if corrupt_old else (first, second)
        which = "old" if corrupt_old else "new"
        slot = 1300 + 10 * lane
        return Instance(header(slot, 5), old, "failed", f"part A, beam 5, {which} copy's part number reads 1",
                        header(slot, 6), new, "decoded", "part A, same slot and channel from beam 6, combined", True)
    both_lanes(scenario, rng, fleet, part_bit_wrong)
    part_a, _ = static_parts(fleet.mmsi(), rng)
    pair(scenario, part_a, rng, header(1450, 1), header(1490, 2), False, tag_errors=[PART_LSB_POSITION],
         note="part A, new copy's part number reads 1, 40 slots later: kept apart from its own part")
    scenario.check()

    # a copy whose type reads 25 is kept apart from the other part and combined with its own, and a copy whose
    # part number reads 2 or 3 stays with its own part. The old copy that reads 24 against a new one that reads
    # 25 lies in lane 1 in the first group and in lane 0 in the third
    own_part_first(scenario, rng, fleet, 1600, 0, ("part B", "part A", "part B reading type 25"), own_part="B",
                   wrong_new=type_errors(STATIC_TYPE, 25))
    own_part_first(scenario, rng, fleet, 1700, 1, ("part A", "part B", "part A reading part number 2"),
                   wrong_new=[PART_MSB_POSITION])
    own_part_first(scenario, rng, fleet, 1800, 0, ("part A", "part B reading type 25", "part A"),
                   wrong_other=type_errors(STATIC_TYPE, 25))
    own_part_first(scenario, rng, fleet, 1900, 1, ("part B reading part number 3", "part A", "part B"), own_part="B",
                   wrong_old=[PART_MSB_POSITION])

    # a copy whose type reads 26, a position report: combined only from another beam in its own slot
    part_a, _ = static_parts(fleet.mmsi(), rng)
    pair(scenario, part_a, rng, header(2050, 1), header(2050, 2), True, tag_errors=type_errors(STATIC_TYPE, 26),
         note="part A, new copy reads type 26, same slot from another beam")
    part_a, _ = static_parts(fleet.mmsi(), rng)
    pair(scenario, part_a, rng, header(2100, 1), header(2130, 2), False, tag_errors=type_errors(STATIC_TYPE, 26),
         corrupt_old=True, note="part A, old copy reads type 26, 30 slots later")

    # with ageing off, part B a minute after part A in the same slot number passes as a copy of one
    # transmission. Nothing expires, so the two bursts are sent back to back
    scenario.write(REGISTER_AGE_PERIOD, 0)
    ship = fleet.mmsi()
    a_copy, b_copy = part_a_then_part_b(scenario, rng, ship, ship)
    old = expect(scenario.burst(header(2200, 1), a_copy, note="AGE_PERIOD 0, part A, beam 1"), "failed", 1)
    joined(scenario.burst(header(2200, 2), b_copy, note="part B of the same ship a minute later in the same slot "
                                                        "and channel from beam 2, decodes alone: combined, the sum "
                                                        "fails"), "failed", old)
    scenario.check()
    return scenario


def move_lane(scenario, parity, fleet, rng):
    """A type 5 burst that decodes alone when the next burst must land on an entry of the other parity.

    Its type is not 24, so a lane that took is24(O) from the entry beside its own would read it differently.
    """
    if scenario.model.write_pointer % 2 != parity:
        bits = typed_frame(STATIC_VOYAGE_TYPE, fleet.mmsi(), rng)
        expect(scenario.burst(header(2000, 0), single(bits, rng, errors=1),
                              note="type 5, moves the next burst to the other lane"), "decoded", 1)


def misread_copy(bits, rng, scenario, wrong, alone):
    """One copy, wrong and weak at the tag positions in wrong, that decodes alone (alone set) or fails alone."""
    while True:
        codes = with_errors(bits, rng, wrong, errors=1 if alone else 6)
        if decodes([codes], scenario) == alone:
            return codes


def other_part_misread(scenario, rng, fleet, lane, slot, old_part, reads):
    """A copy of one part that fails in the given lane, then copies of the other part whose types read as in
    reads, 20 slots apart. Each is kept apart from the first part and decodes alone; with the first part it would
    fail.
    """
    part_a, part_b = static_parts(fleet.mmsi(), rng)
    old_bits, new_bits = (part_a, part_b) if old_part == "A" else (part_b, part_a)
    new_part = "B" if old_part == "A" else "A"
    while True:
        old = failing_copy(old_bits, rng, scenario)
        news = [misread_copy(new_bits, rng, scenario, type_errors(STATIC_TYPE, kind), True) for kind in reads]
        if not any(decodes(news[:count][::-1] + [old], scenario) for count in range(1, len(news) + 1)):
            break
    move_lane(scenario, lane, fleet, rng)
    expect(scenario.burst(header(slot, 1), old, note=f"part {old_part}, lane {lane}"), "failed", 1)
    for index, (kind, codes) in enumerate(zip(reads, news)):
        joined(scenario.burst(header(slot + 20 * (index + 1), 1 + index % 2), codes,
                              note=f"part {new_part} reading type {kind}, {20 * (index + 1)} slots later: kept "
                                   f"apart from part {old_part} in lane {lane}, decoded alone"), "decoded")


def reads_24_after_misread(scenario, rng, fleet, lane, slot, old_part, old_reads):
    """A copy of one part whose type reads old_reads, failing in the given lane, then a copy of the other part that
    reads 24, 20 slots later. The new tag's type keeps them apart, and the new copy decodes alone.
    """
    part_a, part_b = static_parts(fleet.mmsi(), rng)
    old_bits, new_bits = (part_a, part_b) if old_part == "A" else (part_b, part_a)
    new_part = "B" if old_part == "A" else "A"
    while True:
        old = misread_copy(old_bits, rng, scenario, type_errors(STATIC_TYPE, old_reads), False)
        new = misread_copy(new_bits, rng, scenario, (), True)
        if not decodes([new, old], scenario):
            break
    move_lane(scenario, lane, fleet, rng)
    expect(scenario.burst(header(slot, 1), old, note=f"part {old_part} reading type {old_reads}, lane {lane}"),
           "failed", 1)
    joined(scenario.burst(header(slot + 20, 2), new, note=f"part {new_part}, 20 slots later: kept apart by its own "
                                                          "type, decoded alone"), "decoded")


def scenario_parts_lanes():
    scenario = PartsScenario("parts_lanes", "type and part number read wrong, with the old copy in each match lane")
    rng = ais.make_rng(227)
    fleet = OnAirFleet(rng)
    for lane in (0, 1):
        base = 100 + 1000 * lane

        # the old copy reads 24 and the new one another repeating type: only the lane's decode of the old tag
        # keeps the parts apart
        other_part_misread(scenario, rng, fleet, lane, base, "A", (25, 16))
        other_part_misread(scenario, rng, fleet, lane, base + 100, "B", (25, 8))

        # the old copy reads 25 or 8 and the new one 24: the new tag's decode keeps them apart
        reads_24_after_misread(scenario, rng, fleet, lane, base + 200, "B", 25)
        reads_24_after_misread(scenario, rng, fleet, lane, base + 300, "A", 8)

        # type 25 copies of one message, one with tag bit 5 read wrong: neither reads 24, so they are combined
        for corrupt_old in (True, False):
            move_lane(scenario, lane, fleet, rng)
            which = "old" if corrupt_old else "new"
            slot = base + 400 if corrupt_old else base + 500
            pair(scenario, typed_frame(25, fleet.mmsi(), rng), rng, header(slot, 1), header(slot + 40, 2), True,
                 tag_errors=[PART_LSB_POSITION], corrupt_old=corrupt_old,
                 note=f"type 25, {which} copy's tag bit 5 reads wrong, lane {lane}")

        # part number 2 and 3: the lsb alone is compared, so each copy is combined with its own part
        for part, corrupt_old in (("A", False), ("B", True)):
            move_lane(scenario, lane, fleet, rng)
            part_a, part_b = static_parts(fleet.mmsi(), rng)
            which = "new copy reads part number 2" if part == "A" else "old copy reads part number 3"
            slot = base + 700 if part == "B" else base + 600
            pair(scenario, part_a if part == "A" else part_b, rng, header(slot, 1), header(slot + 40, 2), True,
                 tag_errors=[PART_MSB_POSITION], corrupt_old=corrupt_old, note=f"part {part}, {which}, lane {lane}")
        scenario.check()
    return scenario


def scenario_parts_enable():
    scenario = PartsScenario("parts_enable", "position reports and other types as on release 1.0 with "
                                             "POSITION_RULE 1, type 24 parts combined as on the frozen chip with 0")
    rng = ais.make_rng(223)
    fleet = OnAirFleet(rng)

    # rule 1: the position-report rule as on release 1.0, and other types ignore tag bit 5
    pair(scenario, position_report(fleet.mmsi(), rng), rng, header(100, 1), header(100, 2), True,
         note="type 1, other beam, same slot")
    pair(scenario, position_report(fleet.mmsi(), rng), rng, header(200, 1), header(240, 2), False,
         note="type 1, 40 slots later")
    for parity, kind in ((0, 5), (1, 25)):
        scenario.align(parity, fleet, rng)
        pair(scenario, typed_frame(kind, fleet.mmsi(), rng), rng, header(300 + 100 * parity, 1),
             header(340 + 100 * parity, 2), True, tag_errors=[PART_LSB_POSITION], corrupt_old=bool(parity),
             note=f"type {kind}, {'old' if parity else 'new'} copy's tag bit 5 reads wrong, 40 slots later, "
                  f"lane {parity}")
    scenario.check()

    # rule 0: the frozen chip's matching, so part A and part B of one ship are combined across slots
    scenario.write(REGISTER_POSITION_RULE, 0)
    part_a, part_b = static_parts(fleet.mmsi(), rng)
    while True:
        a_old, a_new = two_copies(part_a, rng, scenario)
        b_old, b_new = two_copies(part_b, rng, scenario)
        if not any(decodes(rows, scenario) for rows in ([b_old, a_old], [a_new, b_old, a_old],
                                                         [b_new, a_new, b_old, a_old])):
            break
    first_a = expect(scenario.burst(header(600, 1), a_old, note="rule 0, part A, beam 1"), "failed", 1)
    first_b = joined(scenario.burst(header(630, 1), b_old, note="part B 30 slots later, combined with part A"),
                     "failed", first_a)
    second_a = joined(scenario.burst(header(660, 2), a_new, note="part A 60 slots later, beam 2, combined with "
                                                                 "both"), "failed", first_b, first_a)
    joined(scenario.burst(header(690, 2), b_new, note="part B 90 slots later, beam 2, combined with the newest "
                                                      "three"), "failed", second_a, first_b, first_a)
    pair(scenario, position_report(fleet.mmsi(), rng), rng, header(800, 1), header(840, 1), True,
         note="rule 0, type 1, 40 slots later in the same beam")
    scenario.check()
    return scenario


def played_again(original):
    """A scenario of release 1.0's ECO chip played on the release 1.1 chip: the same records, 1.1's outcomes.

    The summary marks every burst whose outcome differs from release 1.0's.
    """
    scenario = PartsScenario(original.name, original.title + ", with the type 24 parts rule")
    reference = ChipModel(eco=True)
    notes = [release.BURST_LINE.match(line).group(1) or "" for line in original.lines if line.startswith("burst")]
    for record in original.records:
        operation = record[0] >> 24
        if operation == frozen.OPERATION_BURST:
            vector = sum(word << (32 * index) for index, word in enumerate(record[4:24]))
            header_word = vector & ((1 << 64) - 1)
            codes = unpack_soft_field(vector >> 64)
            nibbles = record[0] & 0xFFFF
            note = notes[scenario.burst_count]
            if nibbles == BURST_NIBBLES:
                outcome = scenario.burst(header_word, codes, gap=record[1], pause_at=record[2],
                                         pause_length=record[3], note=note)
                before = reference.burst(header_word, codes, scenario.core_time())
                if (outcome.kind, outcome.rows) != (before.kind, before.rows):
                    rows = f" rows {before.rows}" if before.rows else ""
                    scenario.lines[-1] += f"  (release 1.0: {before.kind}{rows})"
            else:
                scenario.cut_burst(header_word, codes, nibbles, gap=record[1], note=note)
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


def body(text):
    return text.split("\n", 2)[2]


def release_comparison():
    """Release 1.0's scenarios played on the release 1.1 chip, each with whether its expected results change."""
    for original in release.all_scenarios():
        scenario = played_again(original)
        name = f"{original.name}.expect.hex"
        changed = body(scenario.files()[name]) != body(original.files()[name])
        yield scenario, changed


SCENARIOS = [scenario_parts, scenario_parts_enable, scenario_parts_lanes]


def all_scenarios():
    for build in SCENARIOS:
        yield build()
    for scenario, changed in release_comparison():
        if changed:
            yield scenario


def estimated_length(scenario):
    """Simulated microseconds, from the link and search rates, with a margin of 20%."""
    search = 263 * 8.47e-3
    time = 0.0
    for record in scenario.records:
        operation = record[0] >> 24
        if operation == frozen.OPERATION_BURST:
            time += max((record[1] + record[3] + (record[0] & 0xFFFF)) * 0.01, search)
        elif operation == frozen.OPERATION_WRITE and (record[0] >> 16) & 0xFF == 0:
            time += (record[1] + frozen.SPI_WRITE_CYCLES) * 0.01
        elif operation == frozen.OPERATION_CHECK:
            time += record[1] * 0.01 + 6 * 2.5
    return 1.2 * time


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    written = set()

    def save(scenario):
        for name, text in scenario.files().items():
            (OUT / name).write_text(text)
            written.add(name)
        counters = scenario.blocks[-1]
        print(f"{scenario.name}: {scenario.burst_count} bursts, {len(scenario.model.messages)} messages, "
              f"{scenario.link_time} frame_clk cycles, about {estimated_length(scenario):.0f} us, "
              + ", ".join(f"{name} {value}" for name, value in zip(frozen.COUNTER_NAMES[:6], counters)))

    for build in SCENARIOS:
        save(build())
    for scenario, changed in release_comparison():
        marks = sum("(release 1.0:" in line for line in scenario.lines)
        if changed:
            save(scenario)
        else:
            print(f"{scenario.name}: expected results as release 1.0's, {marks} bursts with other job rows, "
                  "played from tests/cases/eco")
    for path in OUT.glob("*.hex"):
        if path.name not in written:
            path.unlink()
    for path in OUT.glob("*.summary.txt"):
        if path.name not in written:
            path.unlink()


if __name__ == "__main__":
    main()
