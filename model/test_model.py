import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ais, crc, engine, formats  # noqa: E402
from model.match import (POSITION_TYPES, REPEATING_TYPES, Thresholds, compare, message_type,  # noqa: E402
                         part_bit, part_number, repeat_indicator, slot_distance)
from model.system import (DECODED, ENTRIES, PENDING, REGISTER_AGE_PERIOD, REGISTER_POSITION_RULE,  # noqa: E402
                          Ageing, ChipModel)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def byte_bits(data):
    return [(byte >> k) & 1 for byte in data for k in range(8)]


def random_frame(rng):
    return ais.frame([rng.getrandbits(1) for _ in range(168)])


def clean_copy(bits, reliability=3):
    return [formats.soft_code(bit, reliability) for bit in bits]


def make_tag(identity=0, slot=0, doppler=0, beam=0, channel=0):
    tag = identity & ((1 << 38) - 1)
    tag |= slot << 38
    tag |= (doppler & 0xFF) << 50
    tag |= beam << 58
    tag |= channel << 63
    return tag


# crc

def test_crc_check_value():
    assert crc.run_register(byte_bits(b"123456789")) ^ 0xFFFF == 0x906E


def test_crc_good_residue():
    rng = random.Random(1)
    for _ in range(20):
        assert crc.run_register(random_frame(rng)) == crc.GOOD_RESIDUE
    bits = ais.frame(ais.position_report(211000111))
    assert crc.syndrome(bits) == 0
    bits[170] ^= 1
    assert crc.syndrome(bits) == crc.COLUMNS[170]


def test_crc_residue_of_empty_message_fcs():
    bits = [0] * 168
    fcs = crc.frame_check_sequence(bits)
    assert crc.run_register(bits + fcs) == 0xF0B8
    assert crc.run_register(bits + [bit ^ 1 for bit in fcs]) != 0xF0B8


def test_syndrome_columns_linear():
    rng = random.Random(2)
    for _ in range(10):
        bits = [rng.getrandbits(1) for _ in range(184)]
        base = crc.syndrome(bits)
        for index in range(184):
            flipped = list(bits)
            flipped[index] ^= 1
            assert crc.syndrome(flipped) ^ base == crc.COLUMNS[index]
        other = [rng.getrandbits(1) for _ in range(184)]
        mixed = [a ^ b for a, b in zip(bits, other)]
        assert crc.syndrome(mixed) == base ^ crc.syndrome(other) ^ crc.syndrome([0] * 184)


def test_syndrome_columns_distinct():
    assert len(set(crc.COLUMNS)) == 184
    assert 0 not in crc.COLUMNS
    assert crc.COLUMNS[183] == 0x8408


# soft values, packing, tag, message

def test_soft_values():
    assert [formats.soft_value(code) for code in range(8)] == [-1, -3, -5, -7, 1, 3, 5, 7]


def test_burst_packing():
    codes = [(index * 5) % 8 for index in range(184)]
    header = formats.pack_header(slot=2249, doppler=-3, beam=17, channel=1)
    nibbles = formats.burst_nibbles(header, codes)
    assert len(nibbles) == 154
    assert nibbles[:3] == [0x9, 0xC, 0x8]
    assert nibbles[3] == 0xD and nibbles[4] == 0xF
    field = formats.pack_soft_field(codes)
    assert field & 7 == codes[0] and (field >> 3) & 7 == codes[1]
    assert nibbles[16] == field & 0xF
    assert nibbles[153] == (field >> 548) & 0xF
    assert formats.unpack_soft_field(field) == codes
    data = formats.burst_bytes(header, codes)
    assert data[0] == nibbles[0] | nibbles[1] << 4
    assert data[8] == field & 0xFF


def test_frame_row_strips():
    codes = [7] * 184
    strips = formats.frame_strips(codes)
    assert strips[:8] == [(1 << 64) - 1] * 8
    assert strips[8] == (1 << 40) - 1


def test_tag_bits():
    bits = ais.frame(ais.position_report(0x2AAAAAAA, repeat=2))
    codes = clean_copy(bits)
    header = formats.pack_header(slot=1234, doppler=-100, beam=31, channel=1)
    tag = formats.build_tag(header, codes)
    for j in range(38):
        assert (tag >> (37 - j)) & 1 == bits[j]
    assert (tag >> 32) & 0x3F == 1
    assert (tag >> 30) & 3 == 2
    assert tag & ((1 << 30) - 1) == 0x2AAAAAAA
    fields = formats.tag_fields(tag)
    assert (fields["slot"], fields["doppler"], fields["beam"], fields["channel"]) == (1234, -100, 31, 1)


def test_message_format():
    tag = make_tag(slot=7, doppler=-1, beam=5, channel=1)
    data = [1 if index in (0, 167) else 0 for index in range(168)]
    word = formats.message_word(tag, copies=3, weight=8, entry=511, data_bits=data)
    assert word & 0xFFF == 7
    assert (word >> 12) & 0xFF == 0xFF
    assert (word >> 20) & 0x1F == 5
    assert (word >> 25) & 1 == 1
    assert (word >> 26) & 7 == 3
    assert (word >> 29) & 0xF == 8
    assert (word >> 33) & 0x1FF == 511
    assert (word >> 42) & ((1 << 22) - 1) == 0
    assert (word >> 64) & 1 == 1 and (word >> 231) & 1 == 1
    nibbles = formats.message_nibbles(word)
    assert len(nibbles) == 58 and nibbles[16] == 1 and nibbles[57] == 8


def test_ais_message_lengths():
    builders = [
        ais.position_report(211000111),
        ais.class_b_position_report(211000111),
        ais.static_report_name(211000111, "NAME"),
        ais.static_report_dimensions(211000111, "CALL"),
        ais.static_voyage_head(211000111, "CALL", "NAME"),
    ]
    for bits, kind in zip(builders, (1, 18, 24, 24, 5)):
        assert len(bits) == 168
        assert int("".join(map(str, bits[:6])), 2) == kind


# combining and the least-reliable search

def test_saturation_in_job_order():
    plus, minus = formats.soft_code(1, 3), formats.soft_code(0, 3)
    rows = [[plus] * 184, [plus] * 184, [plus] * 184, [minus] * 184]
    assert engine.combine(rows)[0] == 8
    assert engine.combine(rows[::-1])[0] == 14
    assert engine.combine(rows[:3])[0] == 15
    assert engine.combine([[minus] * 184] * 4)[0] == -15


def test_zero_sum_is_hard_zero():
    rows = [[formats.soft_code(1, 0)] * 184, [formats.soft_code(0, 0)] * 184]
    result = engine.decode(rows, 8)
    assert result.sums[0] == 0
    assert result.data[0] == 0


def test_least_reliable_tie_break():
    sums = [9] * 184
    for index in (150, 3, 77, 20, 100, 5, 60, 40, 41):
        sums[index] = 1
    sums[183] = -1
    sums[90] = 0
    assert engine.least_reliable(sums) == [90, 3, 5, 20, 40, 41, 60, 77]


# pattern test

def test_pattern_least_weight_wins():
    positions = list(range(8))
    syndrome = crc.COLUMNS[0] ^ crc.COLUMNS[1] ^ crc.COLUMNS[2]
    assert engine.accepted_pattern(syndrome, positions, 8) == (3, 0b111)
    assert engine.accepted_pattern(syndrome, positions, 2) is None
    assert engine.accepted_pattern(0, positions, 0) == (0, 0)


def four_way_dependence():
    seen = {}
    for first in range(184):
        for second in range(first + 1, 184):
            value = crc.COLUMNS[first] ^ crc.COLUMNS[second]
            if value in seen and not {first, second} & set(seen[value]):
                return seen[value] + (first, second)
            seen.setdefault(value, (first, second))
    raise AssertionError("no four columns add to zero")


def test_pattern_tie_break_smallest_pattern():
    a, b, c, d = four_way_dependence()
    assert crc.COLUMNS[a] ^ crc.COLUMNS[b] ^ crc.COLUMNS[c] ^ crc.COLUMNS[d] == 0
    others = [index for index in range(184) if index not in (a, b, c, d)][:4]
    positions = [c, d] + others[:2] + [a, b] + others[2:]
    syndrome = crc.COLUMNS[a] ^ crc.COLUMNS[b]
    assert engine.accepted_pattern(syndrome, positions, 2) == (2, 0b11)
    positions = [a, others[0], b, others[1], c, others[2], d, others[3]]
    assert engine.accepted_pattern(syndrome, positions, 2) == (2, 0b101)


def test_lighter_pattern_beats_heavier():
    a, b, c, d = four_way_dependence()
    others = [index for index in range(184) if index not in (a, b, c, d)][:4]
    positions = [a, b, c] + others + [d]
    syndrome = crc.COLUMNS[a] ^ crc.COLUMNS[b] ^ crc.COLUMNS[c]
    assert engine.accepted_pattern(syndrome, positions, 4) == (1, 0x80)
    assert engine.accepted_pattern(syndrome, positions, 0) is None


def test_max_flip_weight_above_eight():
    rng = random.Random(3)
    bits = random_frame(rng)
    errors = rng.sample(range(184), 8)
    codes = [formats.soft_code(bit ^ (index in errors), 0 if index in errors else 3)
             for index, bit in enumerate(bits)]
    assert not engine.decode([codes], 7).decoded
    for limit in (8, 9, 15):
        result = engine.decode([codes], limit)
        assert result.decoded and result.weight == 8 and result.pattern == 0xFF
        assert result.data == bits[:168]


def test_undecoded_data_is_combined_hard_decision():
    rng = random.Random(4)
    bits = random_frame(rng)
    codes = clean_copy(bits)
    codes[10] = formats.soft_code(bits[10] ^ 1, 3)
    result = engine.decode([codes], 4)
    assert not result.decoded and result.weight == 0
    assert result.data[10] == bits[10] ^ 1


# match rules

def test_slot_wrap():
    assert slot_distance(2249, 0) == 1
    assert slot_distance(0, 2249) == 1
    assert slot_distance(0, 1125) == 1125
    assert slot_distance(0, 1126) == 1124
    assert slot_distance(2200, 325) == 375
    assert slot_distance(600, 600) == 0


def test_hamming_boundary():
    thresholds = Thresholds()
    assert compare(make_tag(0b111), make_tag(0), thresholds)[0]
    assert not compare(make_tag(0b1111), make_tag(0), thresholds)[0]
    assert compare(make_tag(1 << 37 | 1 << 36 | 1 << 35, slot=5), make_tag(0, slot=5), thresholds)[0]
    assert compare(make_tag(0), make_tag(0, beam=3), Thresholds(hamming_max=0))[0]
    assert not compare(make_tag(1 << 20), make_tag(0), Thresholds(hamming_max=0))[0]


def test_slot_window_boundary():
    thresholds = Thresholds(doppler_tolerance=0)
    assert compare(make_tag(slot=375), make_tag(slot=0), thresholds)[0]
    assert not compare(make_tag(slot=376), make_tag(slot=0), thresholds)[0]
    assert compare(make_tag(slot=325), make_tag(slot=2200), thresholds)[0]
    assert not compare(make_tag(slot=326), make_tag(slot=2200), thresholds)[0]
    wide = Thresholds(slot_window=1124)
    assert compare(make_tag(slot=1126), make_tag(slot=0), wide)[0]
    assert not compare(make_tag(slot=1125), make_tag(slot=0), wide)[0]


def test_doppler_boundary():
    thresholds = Thresholds()
    assert compare(make_tag(slot=64, doppler=8), make_tag(slot=0), thresholds)[0]
    assert not compare(make_tag(slot=64, doppler=9), make_tag(slot=0), thresholds)[0]
    assert compare(make_tag(doppler=-4), make_tag(doppler=0), thresholds)[0]
    assert not compare(make_tag(doppler=-5), make_tag(doppler=0), thresholds)[0]
    assert compare(make_tag(slot=100, doppler=-118), make_tag(slot=0, doppler=-128), thresholds)[0]
    assert not compare(make_tag(slot=100, doppler=-117), make_tag(slot=0, doppler=-128), thresholds)[0]
    widest = Thresholds(drift_rate=0, doppler_tolerance=255)
    assert compare(make_tag(doppler=127), make_tag(doppler=-128), widest)[0]
    assert not compare(make_tag(doppler=127), make_tag(doppler=-128), Thresholds(drift_rate=0,
                                                                                doppler_tolerance=254))[0]


def test_same_transmission():
    thresholds = Thresholds()
    assert compare(make_tag(slot=9, beam=1), make_tag(slot=9, beam=2), thresholds) == (True, True)
    assert compare(make_tag(slot=9, channel=1), make_tag(slot=9), thresholds) == (True, False)
    assert compare(make_tag(slot=10), make_tag(slot=9), thresholds) == (True, False)


# system model

def burst_of(bits, slot, beam=0, channel=0, doppler=0, errors=(), reliability=3):
    codes = [formats.soft_code(bit ^ (index in errors), 0 if index in errors else reliability)
             for index, bit in enumerate(bits)]
    return formats.pack_header(slot, doppler, beam, channel), codes


def test_duplicate_combine_ignore():
    bits = ais.frame(ais.static_report_name(235000333, "GOSLAR"))
    model = ChipModel()
    assert model.burst(*burst_of(bits, 100, beam=1)).kind == "decoded"
    assert model.burst(*burst_of(bits, 100, beam=2)).kind == "duplicate"
    outcome = model.burst(*burst_of(bits, 101, beam=2))
    assert outcome.kind == "decoded" and outcome.rows == [2]
    outcome = model.burst(*burst_of(bits, 100, beam=3, channel=1))
    assert outcome.kind == "decoded" and outcome.rows == [3]
    assert model.counters["duplicates"] == 1 and model.counters["jobs"] == 3

    other = ais.frame(ais.static_report_name(366000444, "PENDING"))
    wrong = list(range(40, 50))
    first = model.burst(*burst_of(other, 200, beam=1, errors=wrong, reliability=1))
    assert first.kind == "failed"
    second = model.burst(*burst_of(other, 200, beam=2, reliability=3))
    assert second.kind == "decoded" and second.rows == [5, 4]
    assert model.states[4] == DECODED and model.states[5] == DECODED


def test_newest_three_kept():
    bits = ais.frame(ais.static_report_name(235000333, "MANY"))
    model = ChipModel()
    for copy in range(5):
        outcome = model.burst(*burst_of(bits, 50, beam=copy, errors=range(40, 52)))
        assert outcome.kind == "failed"
    assert outcome.rows == [4, 3, 2, 1]


def test_excluded_entries():
    bits = ais.frame(ais.static_report_name(235000333, "EXCLUDED"))
    model = ChipModel()
    header, codes = burst_of(bits, 50, errors=range(40, 52))
    assert model.burst(header, codes).kind == "failed"
    model.states[2] = PENDING
    model.tags[2] = formats.build_tag(header, codes)
    model.rows[2] = codes
    outcome = model.burst(header, codes)
    assert outcome.entry == 1 and outcome.rows == [1, 0]


def test_cut_burst_leaves_entry_free():
    bits = ais.frame(ais.static_report_name(235000333, "CUT"))
    model = ChipModel()
    model.cut_burst()
    assert model.burst(*burst_of(bits, 50)).entry == 0
    assert model.counters["cut_bursts"] == 1 and model.counters["bursts"] == 1


def test_ageing_periods():
    ageing = Ageing(period=1, start_time=0)
    ageing.tag_written()
    for time, expired in ((8191, False), (8192, True)):
        probe = Ageing(period=1, start_time=0)
        probe.tag_written()
        probe.advance(time)
        assert probe.expired(0, 1) == expired
    probe = Ageing(period=1, start_time=0)
    probe.advance(1500)
    probe.tag_written()
    probe.advance(9215)
    assert not probe.expired(0, 1)
    probe.advance(9216)
    assert probe.expired(0, 1)
    probe.tag_written()
    assert probe.expired(0, 2) and not probe.expired(1, 2)
    off = Ageing(period=0)
    off.tag_written()
    off.advance(1 << 40)
    assert not off.expired(0, 1)


def test_ageing_in_system():
    fresh = ais.frame(ais.static_report_name(235000333, "FRESH"))
    old = ais.frame(ais.static_report_name(366000444, "OLD"))
    model = ChipModel()
    model.write_register(REGISTER_AGE_PERIOD, 1, time=0)
    model.burst(*burst_of(fresh, 10), time=100)
    model.burst(*burst_of(old, 20), time=200, settled=True)
    assert model.burst(*burst_of(fresh, 10, beam=1), time=100 + 6 * 1024, settled=True).kind == "duplicate"
    assert model.burst(*burst_of(old, 20, beam=1), time=200 + 9 * 1024, settled=True).kind == "decoded"


def test_entry_count():
    assert ENTRIES == 512
    model = ChipModel()
    assert len(list(model.scan_order(0))) == 512
    order = list(model.scan_order(6))
    assert order[:2] == [6, 7] and order[-2:] == [4, 5]
    order = list(model.scan_order(7))
    assert order[:2] == [8, 9] and order[-2:] == [6, 7]


def test_register_reads_at_the_ports():
    from model.system import COUNTER_BASE, REGISTER_CONTROL
    bits = ais.frame(ais.static_report_name(235000333, "CLEARED"))
    model = ChipModel()
    model.write_register(REGISTER_CONTROL, 3)
    assert model.read_register(REGISTER_CONTROL) == 0
    model.write_register(COUNTER_BASE, 0)
    model.burst(*burst_of(bits, 100))
    assert model.read_register(COUNTER_BASE) == 1
    model.write_register(COUNTER_BASE, 0)
    assert model.read_register(COUNTER_BASE) == 0
    try:
        model.read_register(COUNTER_BASE + 6)
    except ValueError:
        pass
    else:
        raise AssertionError("LATENCY_MAX is read from the model")


# generated vectors

def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def replay(stimulus):
    model = ChipModel()
    count, width = stimulus[0], stimulus[1]
    blocks = []
    link_time = 0
    for index in range(count):
        record = stimulus[2 + width * index:2 + width * (index + 1)]
        operation = record[0] >> 24
        if operation == 0x01:
            nibbles = record[0] & 0xFFFF
            vector = sum(word << (32 * k) for k, word in enumerate(record[4:24]))
            header = vector & ((1 << 64) - 1)
            codes = formats.unpack_soft_field(vector >> 64)
            link_time += record[1] + record[3] + nibbles
            if nibbles == 154:
                model.burst(header, codes, time=int(link_time * 10 / 8.47), settled=True)
            else:
                model.cut_burst()
        elif operation == 0x02:
            if (record[0] >> 16) & 0xFF == 0:
                link_time += record[1] + 200
            model.write_register(record[2], record[3], time=int(link_time * 10 / 8.47))
        elif operation == 0x03:
            link_time += record[1]
            counters = [model.counters[name] for name in
                        ("bursts", "cut_bursts", "duplicates", "jobs", "decoded", "failed")]
            blocks.append(counters + [320, len(model.messages)])
        else:
            break
    return blocks, model.messages


def test_generated_vectors_replay():
    files = sorted(CASES.glob("*.stim.hex"))
    assert files, "no generated vectors"
    for path in files:
        assert path.read_text().startswith("// generated by python3 model/generate_cases.py")
        stimulus = read_hex(path)
        expected = read_hex(path.with_name(path.name.replace(".stim.", ".expect.")))
        blocks, messages = replay(stimulus)
        block_count, message_count = expected[0], expected[1]
        assert block_count == len(blocks) and message_count == len(messages), path.name
        for index, block in enumerate(blocks):
            assert expected[2 + 8 * index:10 + 8 * index] == block, path.name
        base = 2 + 8 * block_count
        for index, message in enumerate(messages):
            words = expected[base + 8 * index:base + 8 * (index + 1)]
            assert sum(word << (32 * k) for k, word in enumerate(words)) == message, path.name


def test_generated_vectors_current():
    from model import generate_cases
    for build in generate_cases.SCENARIOS:
        scenario = build()
        for name, text in scenario.files().items():
            assert (CASES / name).read_text() == text, f"{name} is stale, run {generate_cases.COMMAND}"


# position-report rule of the ECO chip

def test_position_types():
    assert POSITION_TYPES | REPEATING_TYPES == set(range(64)) and not POSITION_TYPES & REPEATING_TYPES
    assert {1, 2, 3, 4, 6, 9, 11, 12, 17, 18, 19, 21, 26, 27} < POSITION_TYPES
    assert {0} | set(range(28, 64)) < POSITION_TYPES
    assert REPEATING_TYPES == {5, 7, 8, 10, 13, 14, 15, 16, 20, 22, 23, 24, 25}


def typed_tag(kind, repeat=0, **fields):
    """A tag whose on-air type field reads kind: msb in tag bit 30, lsb in bit 35, repeat indicator in 36 and 37."""
    identity = 211000111
    identity |= sum(((kind >> (5 - k)) & 1) << (30 + k) for k in range(6))
    identity |= ((repeat >> 1) & 1) << 36 | (repeat & 1) << 37
    return make_tag(identity=identity, **fields)


def on_air_tag(message_bits, slot=0, beam=0, channel=0):
    codes = clean_copy(ais.on_air_frame(message_bits))
    return formats.build_tag(formats.pack_header(slot, 0, beam, channel), codes)


def test_on_air_type_and_repeat_indicator():
    data = ais.on_air(ais.position_report(244123456))
    assert crc.syndrome(crc.append_fcs(data)) == 0
    assert crc.syndrome(ais.on_air(crc.append_fcs(data))) != 0
    for kind in range(64):
        for repeat in range(4):
            writer = ais.BitWriter()
            writer.unsigned(kind, 6)
            writer.unsigned(repeat, 2)
            writer.unsigned(244123456, 30)
            writer.bits.extend([0, 1] * 65)
            tag = on_air_tag(writer.bits)
            assert message_type(tag) == kind and repeat_indicator(tag) == repeat
    assert message_type(typed_tag(33, repeat=2)) == 33 and repeat_indicator(typed_tag(33, repeat=2)) == 2


def test_position_rule_slot_beam_channel():
    rule = Thresholds(position_rule=True)
    assert compare(typed_tag(1, slot=9, beam=1), typed_tag(1, slot=9, beam=2), rule) == (True, True)
    assert compare(typed_tag(18, slot=9, beam=31), typed_tag(18, slot=9, beam=0), rule) == (True, True)
    assert compare(typed_tag(1, slot=9, beam=2), typed_tag(1, slot=9, beam=2), rule) == (False, True)
    assert compare(typed_tag(1, slot=9, beam=1, channel=1), typed_tag(1, slot=9, beam=2), rule) == (False, False)
    assert compare(typed_tag(1, slot=10, beam=1), typed_tag(1, slot=9, beam=2), rule) == (False, False)
    assert compare(typed_tag(24, slot=10, beam=1), typed_tag(24, slot=9, beam=1), rule) == (True, False)
    assert compare(typed_tag(5, slot=9, beam=1, channel=1), typed_tag(5, slot=9), rule) == (True, False)
    frozen = Thresholds()
    assert compare(typed_tag(1, slot=9, beam=2), typed_tag(1, slot=9, beam=2), frozen) == (True, True)
    assert compare(typed_tag(1, slot=300, beam=2), typed_tag(1, slot=9, beam=2), frozen) == (True, False)


def test_position_rule_either_type():
    rule = Thresholds(position_rule=True)
    for new_kind, old_kind, matched in ((1, 5, False), (5, 1, False), (1, 3, False), (5, 24, True),
                                        (24, 0, False), (33, 24, False), (25, 8, True), (6, 24, False),
                                        (24, 12, False)):
        assert compare(typed_tag(new_kind, slot=20, beam=1), typed_tag(old_kind, slot=9, beam=2),
                       Thresholds(hamming_max=6, position_rule=True))[0] == matched
    assert compare(typed_tag(5, slot=9, beam=1), typed_tag(1, slot=9, beam=2), rule) == (True, True)


def test_position_rule_keeps_limits():
    rule = Thresholds(position_rule=True)
    assert compare(typed_tag(1, slot=9, beam=1, doppler=4), typed_tag(1, slot=9, beam=2), rule)[0]
    assert not compare(typed_tag(1, slot=9, beam=1, doppler=5), typed_tag(1, slot=9, beam=2), rule)[0]
    assert compare(typed_tag(1, slot=9, beam=1) ^ 0b111, typed_tag(1, slot=9, beam=2), rule)[0]
    assert not compare(typed_tag(1, slot=9, beam=1) ^ 0b1111, typed_tag(1, slot=9, beam=2), rule)[0]
    assert compare(typed_tag(1, slot=9, beam=1), typed_tag(1, slot=9, beam=2), Thresholds(slot_window=0,
                                                                                          position_rule=True))[0]


def test_position_rule_register():
    assert not ChipModel().thresholds.position_rule
    model = ChipModel()
    model.write_register(REGISTER_POSITION_RULE, 1)
    assert not model.thresholds.position_rule
    model = ChipModel(eco=True)
    assert model.thresholds.position_rule
    for value, enabled in ((0, False), (1, True), (2, False), (0xFFFFFFFF, True)):
        model.write_register(REGISTER_POSITION_RULE, value)
        assert model.thresholds.position_rule == enabled
    model.write_register(REGISTER_POSITION_RULE, 0)
    model.write_register(0x01, 3)
    assert not model.thresholds.position_rule
    model.reset()
    assert model.thresholds.position_rule


def test_position_rule_on_air_reports():
    rule = Thresholds(position_rule=True)
    report = ais.position_report(244123456, second=10)
    later = ais.position_report(244123456, latitude=54.01, second=40)
    assert not compare(on_air_tag(later, slot=400, beam=1), on_air_tag(report, slot=100, beam=1), rule)[0]
    assert compare(on_air_tag(report, slot=100, beam=2), on_air_tag(report, slot=100, beam=1), rule)[0]
    static = ais.static_report_name(244123456, "GOSLAR")
    assert compare(on_air_tag(static, slot=160, beam=2), on_air_tag(static, slot=100, beam=1), rule)[0]
    assert compare(on_air_tag(ais.class_b_position_report(244123456), slot=100, beam=2),
                   on_air_tag(ais.class_b_position_report(244123456, second=28), slot=100, beam=1), rule)[0]
    assert not compare(on_air_tag(ais.class_b_position_report(244123456), slot=200, beam=2),
                       on_air_tag(ais.class_b_position_report(244123456, second=28), slot=100, beam=1), rule)[0]


def test_position_rule_retries():
    rule = Thresholds(position_rule=True)
    for build in (lambda flag: ais.addressed_binary(244123456, 211000111, retransmit=flag),
                  lambda flag: ais.addressed_safety(244123456, 211000111, "KEEP CLEAR", retransmit=flag)):
        original, retry = build(0), build(1)
        assert not compare(on_air_tag(retry, slot=250, beam=1), on_air_tag(original, slot=100, beam=1), rule)[0]
        assert compare(on_air_tag(retry, slot=250, beam=2), on_air_tag(retry, slot=250, beam=1), rule)[0]


def test_position_rule_repeat_indicator():
    rule = Thresholds(position_rule=True)
    original = ais.static_report_name(244123456, "SKAGEN")
    repeated = ais.static_report_name(244123456, "SKAGEN", repeat=1)
    assert not compare(on_air_tag(repeated, slot=190, beam=1), on_air_tag(original, slot=100, beam=1), rule)[0]
    assert compare(on_air_tag(repeated, slot=190, beam=1), on_air_tag(original, slot=100, beam=1), Thresholds())[0]
    assert compare(on_air_tag(repeated, slot=100, beam=2), on_air_tag(original, slot=100, beam=1), rule)[0]
    assert compare(on_air_tag(repeated, slot=100, beam=2, channel=1), on_air_tag(original, slot=100, beam=1),
                   rule)[0]
    assert compare(on_air_tag(repeated, slot=190, beam=2), on_air_tag(repeated, slot=100, beam=1), rule)[0]
    assert compare(typed_tag(5, repeat=3, slot=300), typed_tag(5, repeat=3, slot=9), rule)[0]
    assert not compare(typed_tag(5, repeat=2, slot=300), typed_tag(5, repeat=1, slot=9),
                       Thresholds(hamming_max=6, position_rule=True))[0]


def test_position_rule_second_transmission_retired():
    ship = 244123456
    report = ais.on_air_frame(ais.position_report(ship))
    other = ais.on_air_frame(ais.position_report(ship ^ 1))
    model = ChipModel(eco=True)
    assert model.burst(*burst_of(report, 100, beam=3)).kind == "decoded"
    assert model.burst(*burst_of(report, 100, beam=7)).kind == "duplicate"
    assert model.burst(*burst_of(other, 100, beam=3)).kind == "duplicate"
    assert [model.counters[name] for name in ("bursts", "duplicates", "jobs")] == [3, 2, 1]
    model = ChipModel(eco=True)
    model.burst(*burst_of(report, 100, beam=3))
    outcome = model.burst(*burst_of(other, 100, beam=3))
    assert outcome.kind == "decoded" and outcome.rows == [1]


def test_position_rule_report_with_static_message():
    ship = 244123456
    static = ais.on_air_frame(ais.static_voyage_head(ship, "OH2345", "NORDIC"))
    report = ais.on_air_frame(ais.position_report(ship))
    weak = list(range(60, 70))
    model = ChipModel(eco=True)
    assert model.burst(*burst_of(static, 70, beam=1, errors=weak)).kind == "failed"
    assert model.burst(*burst_of(report, 100, beam=2, errors=weak)).rows == [1]
    outcome = model.burst(*burst_of(report, 100, beam=1, errors=weak + [4]))
    assert outcome.rows == [2, 1, 0]


def test_position_rule_after_age_period_write():
    ship = 244123456
    report = ais.on_air_frame(ais.position_report(ship, second=5))
    later = ais.on_air_frame(ais.position_report(ship, latitude=54.02, second=5))
    minute = 60 * 118000000
    for written, kind in ((False, "decoded"), (True, "duplicate")):
        model = ChipModel(eco=True)
        assert model.burst(*burst_of(report, 100, beam=1), time=1000).kind == "decoded"
        if written:
            model.write_register(REGISTER_AGE_PERIOD, 720000, time=minute // 2)
        assert model.burst(*burst_of(later, 100, beam=2), time=1000 + minute).kind == kind


def test_position_rule_in_system():
    ship = 235000333
    report = ais.on_air_frame(ais.position_report(ship, second=10))
    later = ais.on_air_frame(ais.position_report(ship, latitude=54.01, second=18))
    weak = list(range(40, 50))
    model = ChipModel(eco=True)
    assert model.burst(*burst_of(report, 100, beam=1, errors=weak, reliability=1)).kind == "failed"
    outcome = model.burst(*burst_of(later, 150, beam=1))
    assert outcome.kind == "decoded" and outcome.rows == [1]
    assert model.states[0] == PENDING
    outcome = model.burst(*burst_of(report, 100, beam=2))
    assert outcome.kind == "decoded" and outcome.rows == [2, 0]
    assert model.burst(*burst_of(report, 100, beam=3)).kind == "duplicate"
    outcome = model.burst(*burst_of(ais.on_air_frame(ais.position_report(ship ^ 1)), 150, beam=1))
    assert outcome.kind == "decoded" and outcome.rows == [4]
    frozen = ChipModel()
    frozen.burst(*burst_of(report, 100, beam=1, errors=weak, reliability=1))
    assert frozen.burst(*burst_of(later, 150, beam=1)).rows == [1, 0]


ECO_CASES = CASES / "eco"


def eco_outcome(path, eco=True, parts=False):
    """Whether the model gives the expected file's messages and counters, stopping at the first difference."""
    stimulus = read_hex(path)
    expected = read_hex(path.with_name(path.name.replace(".stim.", ".expect.")))
    block_count, message_count = expected[0], expected[1]
    base = 2 + 8 * block_count
    messages = [sum(word << (32 * k) for k, word in enumerate(expected[base + 8 * index:base + 8 * (index + 1)]))
                for index in range(message_count)]
    model = ChipModel(eco=eco, parts=parts)
    blocks = 0
    link_time = 0
    count, width = stimulus[0], stimulus[1]
    for index in range(count):
        record = stimulus[2 + width * index:2 + width * (index + 1)]
        operation = record[0] >> 24
        if operation == 0x01:
            vector = sum(word << (32 * k) for k, word in enumerate(record[4:24]))
            link_time += record[1] + record[3] + (record[0] & 0xFFFF)
            if record[0] & 0xFFFF == 154:
                model.burst(vector & ((1 << 64) - 1), formats.unpack_soft_field(vector >> 64),
                            time=int(link_time * 10 / 8.47), settled=True)
            else:
                model.cut_burst()
            if model.messages != messages[:len(model.messages)]:
                return False
        elif operation == 0x02:
            if (record[0] >> 16) & 0xFF == 0:
                link_time += record[1] + 200
            model.write_register(record[2], record[3], time=int(link_time * 10 / 8.47))
        elif operation == 0x03:
            link_time += record[1]
            counters = [model.counters[name] for name in
                        ("bursts", "cut_bursts", "duplicates", "jobs", "decoded", "failed")]
            if blocks == block_count or expected[2 + 8 * blocks:10 + 8 * blocks] != counters + [320, len(model.messages)]:
                return False
            blocks += 1
        else:
            break
    return blocks == block_count and model.messages == messages


def test_eco_vectors_replay():
    files = sorted(ECO_CASES.glob("*.stim.hex"))
    assert len(files) == 13, "ECO vectors missing"
    for path in files:
        assert path.read_text().startswith("// generated by python3 model/generate_eco_cases.py"), path.name
        assert eco_outcome(path), path.name
        if path.name.startswith("frozen_"):
            assert path.read_text().split("\n", 2)[2] == (CASES / path.name[7:]).read_text().split("\n", 2)[2]


def test_eco_vectors_current():
    from model import generate_eco_cases
    for scenario in generate_eco_cases.all_scenarios():
        for name, text in scenario.files().items():
            assert (ECO_CASES / name).read_text() == text, f"{name} is stale, run {generate_eco_cases.COMMAND}"


def rule_variant(blocked):
    """A compare whose position rule is replaced by another blocking condition."""
    import model.match as match

    def variant(new_tag, old_tag, thresholds):
        matched, same = match.compare(new_tag, old_tag, Thresholds(thresholds.hamming_max, thresholds.slot_window,
                                                                   thresholds.drift_rate,
                                                                   thresholds.doppler_tolerance))
        if thresholds.position_rule and blocked(new_tag, old_tag, same):
            matched = False
        return matched, same
    return variant


def test_eco_vectors_catch_rule_variants():
    import model.system as system
    from model.match import beam

    def slot(tag):
        return (tag >> 38) & 0xFFF

    def frozen_type_field(tag):
        return (tag >> 32) & 0x3F

    def unreversed_type_field(tag):
        return (tag >> 30) & 0x3F

    def position(tag, types=POSITION_TYPES, decode=message_type):
        return decode(tag) in types

    def other_beam(new_tag, old_tag):
        return beam(new_tag) != beam(old_tag)

    def repeat_differs(new_tag, old_tag):
        return repeat_indicator(new_tag) != repeat_indicator(old_tag)

    def cross_slot_repeat(new_tag, old_tag):
        return slot(new_tag) != slot(old_tag) and repeat_differs(new_tag, old_tag)

    def rule(new, old, same, types=POSITION_TYPES, decode=message_type):
        either = position(new, types, decode) or position(old, types, decode)
        return either and not (same and other_beam(new, old)) or cross_slot_repeat(new, old)

    variants = {
        "off": lambda new, old, same: False,
        "no beam condition": lambda new, old, same: ((position(new) or position(old)) and not same
                                                     or cross_slot_repeat(new, old)),
        "no channel condition": lambda new, old, same: ((position(new) or position(old))
                                                        and not (slot(new) == slot(old) and other_beam(new, old))
                                                        or cross_slot_repeat(new, old)),
        "no slot condition": lambda new, old, same: ((position(new) or position(old)) and not other_beam(new, old)
                                                     or cross_slot_repeat(new, old)),
        "both types": lambda new, old, same: (position(new) and position(old) and not (same and other_beam(new, old))
                                              or cross_slot_repeat(new, old)),
        "new type only": lambda new, old, same: (position(new) and not (same and other_beam(new, old))
                                                 or cross_slot_repeat(new, old)),
        "old type only": lambda new, old, same: (position(old) and not (same and other_beam(new, old))
                                                 or cross_slot_repeat(new, old)),
        "type from tag[37:32]": lambda new, old, same: rule(new, old, same, decode=frozen_type_field),
        "type from tag[35:30] unreversed": lambda new, old, same: rule(new, old, same, decode=unreversed_type_field),
        "no repeat indicator condition": lambda new, old, same: ((position(new) or position(old))
                                                                 and not (same and other_beam(new, old))),
        "repeat indicator in one slot too": lambda new, old, same: (rule(new, old, same)
                                                                    or repeat_differs(new, old)),
        "types 6 and 12 repeating": lambda new, old, same: rule(new, old, same, types=POSITION_TYPES - {6, 12}),
    }
    for kind in range(64):
        types = POSITION_TYPES ^ {kind}
        variants[f"type {kind} swapped"] = lambda new, old, same, types=types: rule(new, old, same, types=types)

    rule_files = [ECO_CASES / f"{name}.stim.hex" for name in ("position", "repeating", "corrupted", "hazards")]
    type_files = [ECO_CASES / f"types_{first}_{first + 31}.stim.hex" for first in (0, 32)]
    decode = engine.decode
    cache = {}

    def remembered(rows, max_flip_weight):
        key = (tuple(tuple(row) for row in rows), max_flip_weight)
        if key not in cache:
            cache[key] = decode(rows, max_flip_weight)
        return cache[key]

    original = system.compare
    engine.decode = remembered
    try:
        system.compare = rule_variant(rule)
        assert all(eco_outcome(path) for path in rule_files + type_files), "the rule as written fails its vectors"
        for name, blocked in variants.items():
            system.compare = rule_variant(blocked)
            files = [type_files[int(name.split()[1]) // 32]] if name.startswith("type ") and "swapped" in name \
                else rule_files
            assert not all(eco_outcome(path) for path in files), f"the ECO vectors pass with the rule's {name}"
    finally:
        system.compare = original
        engine.decode = decode


# type 24 parts rule of release 1.1

def static_report(ship, part, repeat=0, kind=24):
    """A 168-bit type 24 message with any value in its part number field."""
    bits = ais.static_report_name(ship, "GOSLAR", repeat=repeat) if part % 2 == 0 else \
        ais.static_report_dimensions(ship, "DK2345", repeat=repeat)
    bits[0:6] = [(kind >> (5 - k)) & 1 for k in range(6)]
    bits[38:40] = [part >> 1, part & 1]
    return bits


def test_part_number_on_air():
    ship = 244123456
    for part in range(4):
        tag = on_air_tag(static_report(ship, part))
        assert message_type(tag) == 24 and part_number(tag) == part and part_bit(tag) == part & 1
    part_a = on_air_tag(ais.static_report_name(ship, "GOSLAR"))
    part_b = on_air_tag(ais.static_report_dimensions(ship, "DK2345"))
    assert (part_number(part_a), part_number(part_b)) == (0, 1)
    assert part_a ^ part_b == 1 << 5
    codes = clean_copy(ais.on_air_frame(ais.static_report_name(ship, "GOSLAR")))
    assert formats.hard_decision(codes[32]) == 0 and formats.hard_decision(codes[33]) == 0
    codes[32] ^= 4
    assert part_number(formats.build_tag(formats.pack_header(0, 0, 0, 0), codes)) == 1
    codes[33] ^= 4
    assert part_number(formats.build_tag(formats.pack_header(0, 0, 0, 0), codes)) == 3


def test_parts_rule_cases():
    ship = 244123456
    rule = Thresholds(position_rule=True, parts_rule=True)
    release = Thresholds(position_rule=True)

    def tag(part, slot, beam=0, channel=0, kind=24, repeat=0):
        return on_air_tag(static_report(ship, part, repeat=repeat, kind=kind), slot=slot, beam=beam, channel=channel)

    cases = (
        (tag(1, 130), tag(0, 100), False, True, "part B and part A across slots"),
        (tag(0, 130), tag(1, 100), False, True, "part A and part B across slots"),
        (tag(0, 130, 2), tag(0, 100, 1), True, True, "part A across slots"),
        (tag(1, 475, 2, 1), tag(1, 100, 1), True, True, "part B 375 slots later on the other channel"),
        (tag(1, 100, 2), tag(0, 100, 1), True, True, "one slot and channel, other beam"),
        (tag(1, 100, 1), tag(0, 100, 1), False, True, "one slot, same beam and channel"),
        (tag(1, 100, 2, 1), tag(0, 100, 1), False, True, "one slot, other beam and channel"),
        (tag(1, 100, 1, 1), tag(0, 100, 1), False, True, "one slot and beam, other channel"),
        (tag(0, 100, 2, 1), tag(0, 100, 1), True, True, "part A, one slot, other beam and channel"),
        (tag(1, 100, 2, kind=25), tag(0, 100, 1), True, True, "one slot and channel, other beam, new reads 25"),
        (tag(1, 100, 1), tag(0, 100, 1, kind=25), False, True, "one slot, same beam, old reads 25"),
        (tag(1, 100, 2, 1), tag(0, 100, 1, kind=25), False, True, "one slot, other channel, old reads 25"),
        (tag(1, 130, kind=25), tag(0, 100), False, True, "new type reads 25"),
        (tag(0, 130), tag(1, 100, kind=25), False, True, "old type reads 25"),
        (tag(1, 130, kind=25), tag(1, 100), True, True, "type reads 25, same part"),
        (tag(1, 130, kind=25), tag(0, 100, kind=25), True, True, "both read 25"),
        (tag(1, 130, kind=8), tag(0, 100, kind=8), True, True, "both read 8"),
        (tag(2, 130), tag(0, 100), True, True, "part number 2 with part A"),
        (tag(2, 130), tag(1, 100), False, True, "part number 2 with part B"),
        (tag(3, 130), tag(1, 100), True, True, "part number 3 with part B"),
        (tag(0, 130), tag(3, 100), False, True, "part A with part number 3"),
        (tag(3, 130), tag(2, 100), False, True, "part numbers 3 and 2"),
        (tag(0, 100, 2, kind=26), tag(0, 100, 1), True, True, "type reads 26, one slot, other beam"),
        (tag(1, 100, 2, kind=26), tag(0, 100, 1), True, True, "type 26 and part bit read wrong, one slot"),
        (tag(0, 130, 2, kind=26), tag(0, 100, 1), False, False, "type reads 26, across slots"),
        (tag(0, 130, repeat=1), tag(0, 100), False, False, "repeater's copy across slots"),
    )
    limits = Thresholds(hamming_max=6, position_rule=True, parts_rule=True)
    limits_release = Thresholds(hamming_max=6, position_rule=True)
    for new, old, matched, matched_release, name in cases:
        assert compare(new, old, limits)[0] == matched, name
        assert compare(new, old, limits_release)[0] == matched_release, name
    assert compare(tag(1, 130), tag(0, 100), rule) == (False, False)
    assert compare(tag(1, 130), tag(0, 100), release) == (True, False)
    assert compare(tag(1, 100, 2), tag(0, 100, 1), rule) == (True, True)
    assert compare(tag(1, 130), tag(0, 100), Thresholds(parts_rule=True)) == (True, False)
    exact = Thresholds(hamming_max=0, position_rule=True, parts_rule=True)
    assert not compare(tag(1, 130), tag(0, 100), exact)[0] and not compare(tag(1, 100), tag(0, 100), exact)[0]


def test_parts_rule_register():
    try:
        ChipModel(parts=True)
    except ValueError:
        pass
    else:
        raise AssertionError("a parts rule without the ECO")
    assert not ChipModel(eco=True).thresholds.parts_rule
    model = ChipModel(eco=True, parts=True)
    assert model.thresholds.position_rule and model.thresholds.parts_rule
    model.write_register(REGISTER_POSITION_RULE, 0)
    assert not model.thresholds.position_rule and model.thresholds.parts_rule
    model.write_register(REGISTER_POSITION_RULE, 3)
    assert model.thresholds.position_rule and model.thresholds.parts_rule
    model.write_register(REGISTER_POSITION_RULE, 0)
    model.reset()
    assert model.thresholds.position_rule


def test_parts_rule_in_system():
    ship = 235000333
    part_a = ais.on_air_frame(ais.static_report_name(ship, "GOSLAR"))
    part_b = ais.on_air_frame(ais.static_report_dimensions(ship, "DK2345"))
    weak = list(range(60, 70))
    bursts = ((part_a, 100, 1, weak, 1), (part_b, 130, 1, weak, 1), (part_a, 160, 2, (), 3), (part_b, 190, 2, (), 3))
    for enabled, planned in ((True, ([0], [1], [2, 0], [3, 1])), (False, ([0], [1, 0], [2, 1, 0], [3]))):
        model = ChipModel(eco=True, parts=True)
        if not enabled:
            model.write_register(REGISTER_POSITION_RULE, 0)
        outcomes = [model.burst(*burst_of(bits, slot, beam=beam, errors=errors, reliability=reliability))
                    for bits, slot, beam, errors, reliability in bursts]
        assert [outcome.rows for outcome in outcomes] == list(planned)
        assert [outcome.result.data for outcome in outcomes[2:]] == [part_a[:168], part_b[:168]]
    for beam, channel, rows in ((2, 0, [1, 0]), (1, 0, [1]), (2, 1, [1])):
        model = ChipModel(eco=True, parts=True)
        model.burst(*burst_of(part_a, 100, beam=1, errors=weak, reliability=1))
        assert model.burst(*burst_of(part_b, 100, beam=beam, channel=channel)).rows == rows

    # a decoded part A retires the other part from its slot, channel and beam on release 1.0 only
    other_b = ais.on_air_frame(ais.static_report_dimensions(ship ^ 1, "DK2345"))
    for parts, kind in ((True, "decoded"), (False, "duplicate")):
        model = ChipModel(eco=True, parts=parts)
        assert model.burst(*burst_of(part_a, 100, beam=1)).kind == "decoded"
        assert model.burst(*burst_of(other_b, 100, beam=1)).kind == kind


PARTS_CASES = CASES / "eco_parts"
PARTS_SCENARIOS = ("parts", "parts_enable", "parts_lanes")


def test_parts_vectors_replay():
    files = sorted(PARTS_CASES.glob("*.stim.hex"))
    assert [path.name for path in files] == [f"{name}.stim.hex" for name in sorted(PARTS_SCENARIOS)], \
        "release 1.1 vectors missing or unexpected"
    for path in files:
        assert path.read_text().startswith("// generated by python3 model/generate_parts_cases.py"), path.name
        assert eco_outcome(path, parts=True), path.name
        assert not eco_outcome(path, eco=False), f"{path.name} passes on the frozen chip"
    assert not eco_outcome(PARTS_CASES / "parts.stim.hex"), "parts passes on release 1.0"
    assert not eco_outcome(PARTS_CASES / "parts_lanes.stim.hex"), "parts_lanes passes on release 1.0"
    assert eco_outcome(PARTS_CASES / "parts_enable.stim.hex"), "parts_enable differs from release 1.0"


def test_release_vectors_on_parts_chip():
    files = sorted(ECO_CASES.glob("*.stim.hex"))
    assert len(files) == 13, "ECO vectors missing"
    for path in files:
        assert eco_outcome(path, parts=True), f"{path.name} changes on release 1.1"


def test_parts_vectors_current():
    from model import generate_parts_cases
    names = set()
    for scenario in generate_parts_cases.all_scenarios():
        for name, text in scenario.files().items():
            names.add(name)
            assert (PARTS_CASES / name).read_text() == text, f"{name} is stale, run {generate_parts_cases.COMMAND}"
    present = {path.name for path in PARTS_CASES.iterdir()} - {"README.rst"}
    assert present == names, f"unexpected files in eco_parts: {sorted(present - names)}"


def parts_variant(blocked):
    """A compare whose type 24 parts condition is replaced by another blocking condition."""
    import model.match as match

    def variant(new_tag, old_tag, thresholds):
        matched, same = match.compare(new_tag, old_tag, replace(thresholds, parts_rule=False))
        if thresholds.parts_rule and blocked(new_tag, old_tag, thresholds.position_rule):
            matched = False
        return matched, same
    return variant


def parts_rule_variants():
    from model.match import beam, fields

    def slot(tag):
        return fields(tag)[0]

    def channel(tag):
        return fields(tag)[2]

    def static(tag):
        return message_type(tag) == 24

    def same_slot(new, old):
        return slot(new) == slot(old)

    def other_beam(new, old):
        return beam(new) != beam(old)

    def one_transmission(new, old):
        return same_slot(new, old) and channel(new) == channel(old) and other_beam(new, old)

    def either(new, old):
        return static(new) or static(old)

    def bit_differs(new, old, bit=5):
        return (new >> bit & 1) != (old >> bit & 1)

    def unreversed(tag):
        return (tag >> 30) & 0x3F

    def rule(new, old, enabled):
        return enabled and not one_transmission(new, old) and either(new, old) and bit_differs(new, old)

    def outside(exempt, condition):
        return lambda new, old, enabled: enabled and not exempt(new, old) and condition(new, old)

    def kept_apart(new, old):
        return either(new, old) and bit_differs(new, old)

    return rule, {
        "no rule": lambda new, old, enabled: False,
        "exempt all same-slot pairs": outside(same_slot, kept_apart),
        "applied to the copies of one transmission too": lambda new, old, enabled: enabled and kept_apart(new, old),
        "exempt any beam of the slot and channel": outside(
            lambda new, old: same_slot(new, old) and channel(new) == channel(old), kept_apart),
        "exempt other beams of the slot on either channel": outside(
            lambda new, old: same_slot(new, old) and other_beam(new, old), kept_apart),
        "both types 24": outside(one_transmission, lambda new, old: static(new) and static(old)
                                 and bit_differs(new, old)),
        "new type only": outside(one_transmission, lambda new, old: static(new) and bit_differs(new, old)),
        "old type only": outside(one_transmission, lambda new, old: static(old) and bit_differs(new, old)),
        "both part number bits": outside(one_transmission, lambda new, old: either(new, old)
                                         and part_number(new) != part_number(old)),
        "tag bit 4": outside(one_transmission, lambda new, old: either(new, old) and bit_differs(new, old, 4)),
        "not following POSITION_RULE": lambda new, old, enabled: rule(new, old, True),
        "types 24 and 25": outside(one_transmission, lambda new, old: 12 in (message_type(new) >> 1,
                                                                           message_type(old) >> 1)
                                   and bit_differs(new, old)),
        "every type": outside(one_transmission, bit_differs),
        "type from tag[35:30] unreversed": outside(one_transmission, lambda new, old: 24 in (unreversed(new),
                                                                                           unreversed(old))
                                                   and bit_differs(new, old)),
    }


def parts_variant_outcomes():
    """For each wrong parts condition, the release 1.1 scenarios whose expected results it still gives."""
    import model.system as system
    rule, variants = parts_rule_variants()
    files = [PARTS_CASES / f"{name}.stim.hex" for name in PARTS_SCENARIOS]
    original = system.compare
    results = {}
    try:
        for name, blocked in [("as specified", rule)] + list(variants.items()):
            system.compare = parts_variant(blocked)
            results[name] = [path.stem.split(".")[0] for path in files if eco_outcome(path, parts=True)]
    finally:
        system.compare = original
    return results


def test_parts_vectors_catch_rule_variants():
    results = parts_variant_outcomes()
    assert results.pop("as specified") == list(PARTS_SCENARIOS), "the rule as written fails its vectors"
    for name, passing in results.items():
        assert len(passing) < len(PARTS_SCENARIOS), f"the release 1.1 vectors pass with the parts rule's {name}"


def burst_outcomes(path):
    """What each full burst of a release 1.1 scenario shows at the ports on the model: its outcome and message."""
    stimulus = read_hex(path)
    model = ChipModel(eco=True, parts=True)
    outcomes = []
    link_time = 0
    count, width = stimulus[0], stimulus[1]
    for index in range(count):
        record = stimulus[2 + width * index:2 + width * (index + 1)]
        operation = record[0] >> 24
        if operation == 0x01:
            vector = sum(word << (32 * k) for k, word in enumerate(record[4:24]))
            link_time += record[1] + record[3] + (record[0] & 0xFFFF)
            if record[0] & 0xFFFF == 154:
                outcome = model.burst(vector & ((1 << 64) - 1), formats.unpack_soft_field(vector >> 64),
                                      time=int(link_time * 10 / 8.47), settled=True)
                outcomes.append((outcome.kind, outcome.message))
            else:
                model.cut_burst()
        elif operation == 0x02:
            if (record[0] >> 16) & 0xFF == 0:
                link_time += record[1] + 200
            model.write_register(record[2], record[3], time=int(link_time * 10 / 8.47))
        elif operation == 0x03:
            link_time += record[1]
        else:
            break
    return outcomes


def lane_faults():
    """Wrong type 24 decodes and part compares of one match lane (even or odd old entry) or of the new tag.

    Each is side, decode, compare: the decode that replaces is24 on that side, or "beside" for a lane that takes
    is24(O) from the other lane's capture, the entry beside its own; the compare that replaces the part bits'
    difference in that lane.
    """
    def reads(kind):
        return lambda tag: message_type(tag) == kind

    def either(kind):
        return lambda tag: message_type(tag) in (24, kind)

    faults = {}
    for side in ("even", "odd", "new"):
        for kind in (25, 26, 28, 16, 8, 56):
            faults[f"{side}: reads {kind} in place of 24"] = (side, reads(kind), None)
        faults[f"{side}: reads 24 and 25"] = (side, either(25), None)
    for side in ("even", "odd"):
        faults[f"{side}: is24(O) of the entry beside"] = (side, "beside", None)
        faults[f"{side}: both part number bits"] = (side, None, lambda new, old: part_number(new) != part_number(old))
        faults[f"{side}: tag bit 4"] = (side, None, lambda new, old: (new >> 4 & 1) != (old >> 4 & 1))
    return faults


def lane_fault_counts(names=PARTS_SCENARIOS):
    """For each lane fault, the number of bursts of each release 1.1 scenario whose outcome it changes."""
    import model.match as match
    import model.system as system
    from model.match import beam
    files = {name: PARTS_CASES / f"{name}.stim.hex" for name in names}
    specified = {name: burst_outcomes(path) for name, path in files.items()}
    seen = {}
    original_scan = system.ChipModel.scan_order
    original_compare = system.compare

    def scan(model, entry):
        for candidate in original_scan(model, entry):
            seen["model"], seen["candidate"] = model, candidate
            yield candidate

    def faulty(side, decode, differs):
        def variant(new_tag, old_tag, thresholds):
            matched, same = match.compare(new_tag, old_tag, replace(thresholds, parts_rule=False))
            if not (thresholds.position_rule and thresholds.parts_rule):
                return matched, same
            lane = ("even", "odd")[seen["candidate"] % 2]
            new_static = message_type(new_tag) == 24
            old_static = message_type(old_tag) == 24
            differ = part_bit(new_tag) != part_bit(old_tag)
            if side == "new" and decode:
                new_static = decode(new_tag)
            if side == lane and decode == "beside":
                old_static = message_type(seen["model"].tags[seen["candidate"] ^ 1]) == 24
            elif side == lane and decode:
                old_static = decode(old_tag)
            if side == lane and differs:
                differ = differs(new_tag, old_tag)
            if not (same and beam(new_tag) != beam(old_tag)) and (new_static or old_static) and differ:
                matched = False
            return matched, same
        return variant

    counts = {}
    system.ChipModel.scan_order = scan
    try:
        system.compare = faulty("new", None, None)
        assert {name: burst_outcomes(path) for name, path in files.items()} == specified, "the rule as a lane fails"
        for fault, (side, decode, differs) in lane_faults().items():
            system.compare = faulty(side, decode, differs)
            counts[fault] = {name: sum(planned != found for planned, found in zip(specified[name],
                                                                                  burst_outcomes(path)))
                             for name, path in files.items()}
    finally:
        system.ChipModel.scan_order = original_scan
        system.compare = original_compare
    return counts


def test_parts_vectors_catch_lane_faults():
    for fault, counts in lane_fault_counts().items():
        assert counts["parts_lanes"] >= 2, f"parts_lanes changes {counts['parts_lanes']} bursts with {fault}"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
