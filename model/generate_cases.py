"""Stimulus and expected results for the top-level testbench.

Run from the repository root as ``python3 model/generate_cases.py``. For every
scenario it writes ``tests/cases/<scenario>.stim.hex``, ``<scenario>.expect.hex``
and a readable ``<scenario>.summary.txt``. The hex files are read with $readmemh
into arrays of 32-bit words. Each starts with ``//`` comment lines (the first
says that the file is generated and by which command), then holds one word of
eight hex digits per line.

Stimulus file::

    word 0        number of records R (the last one is END)
    word 1        words per record, 24
    word 2+24r+w  word w of record r

Record word 0 holds the operation in bits [31:24]:

==========  ==================================================================
operation   meaning of the record's words
==========  ==================================================================
0x01 BURST  w0[15:0] nibbles to send (154, or fewer and even for a burst cut
            short by the next start), w0[23:16] burst number modulo 256.
            w1 idle frame_clk cycles (frame_valid=0) before nibble 0, at least.
            w2 nibble index before which a pause is inserted (0 for none),
            w3 pause length in frame_clk cycles. w4..w23 the 616-bit burst
            vector {soft field, header}, 32 bits a word, so nibble n is bits
            [4(n%8)+3:4(n%8)] of word 4+n/8. frame_start=1 with nibble 0.
0x02 WRITE  SPI register write. w0[23:16] mode, w2 address, w3 data.
            Mode 0: wait w1 idle frame_clk cycles after the previous record
            has left the link, then write, and go on once the write is done.
            Mode 1: a write during the previous burst's search. The bench runs
            it beside the link so that its 40th rising SCLK edge falls w1
            frame_clk cycles after nibble 0 of the previous BURST record, and
            finishes it before the next record starts.
0x03 CHECK  Wait w1 idle frame_clk cycles and until the messages of counter
            block w2 have all arrived, then read the counters over SPI and
            compare them with block w2 of the expected file.
0x00 END    No more records.
==========  ==================================================================

Idle cycles are minimums: the sender also keeps the frame link rule and holds
frame_valid low while frame_ready is low. A BURST with gap 0 follows the
previous one back to back. msg_ready is held high.

Expected file::

    word 0        number of counter blocks K
    word 1        number of messages M
    word 2+8k+i   block k, word i: BURSTS, CUT_BURSTS, DUPLICATES, JOBS,
                  DECODED, FAILED, upper limit of LATENCY_MAX, number of
                  messages received by the time of the check
    word 2+8K+8m+j  message m, bits [32j+31:32j] of the 232-bit message
                  (zero above bit 231), nibble k of the message is bits
                  [4k+3:4k], header in [63:0], data bit i in bit 64+i

Messages are compared in arrival order with every nibble. The counters are
compared exactly and LATENCY_MAX must not exceed the limit.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ais  # noqa: E402
from model.crc import COLUMNS  # noqa: E402
from model.engine import decode, least_reliable  # noqa: E402
from model.formats import BURST_NIBBLES, burst_vector, pack_header, soft_code, soft_value  # noqa: E402
from model.system import (COUNTER_NAMES, REGISTER_AGE_PERIOD, REGISTER_DOPPLER_TOLERANCE,  # noqa: E402
                          REGISTER_DRIFT_RATE, REGISTER_HAMMING_MAX, REGISTER_MAX_FLIP_WEIGHT,
                          REGISTER_SLOT_WINDOW, ChipModel)

COMMAND = "python3 model/generate_cases.py"
RECORD_WORDS = 24
OPERATION_END = 0x00
OPERATION_BURST = 0x01
OPERATION_WRITE = 0x02
OPERATION_CHECK = 0x03
LATENCY_LIMIT = 320

# frame_clk cycles after which every earlier burst has its verdict
SETTLE_GAP = 600
IDLE_BEFORE_WRITE = 600
DRAIN_CYCLES = 1000
SPI_WRITE_CYCLES = 200
CORE_CYCLES_PER_FRAME_CYCLE = 10.0 / 8.47
AGEING_MARGIN = 0.5
BODY_POSITIONS = range(38, 184)


class Scenario:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.model = ChipModel()
        self.records = []
        self.blocks = []
        self.lines = []
        self.link_time = 0
        self.burst_count = 0
        self.tag_times = {}

    def core_time(self):
        return int(self.link_time * CORE_CYCLES_PER_FRAME_CYCLE)

    def write(self, address, value, idle=IDLE_BEFORE_WRITE, during_search=None):
        if during_search is None:
            self.link_time += idle + SPI_WRITE_CYCLES
            mode, delay = 0, idle
        else:
            mode, delay = 1, during_search
        self.model.write_register(address, value, self.core_time())
        self.records.append([OPERATION_WRITE << 24 | mode << 16, delay, address, value])
        self.lines.append(f"write  register 0x{address:02x} = {value} (mode {mode}, {delay} cycles)")

    def burst(self, header, codes, gap=0, pause_at=0, pause_length=0, note=""):
        settled = gap >= SETTLE_GAP
        self.link_time += gap + pause_length + BURST_NIBBLES
        self.check_ageing_margin()
        outcome = self.model.burst(header, codes, self.core_time(), settled=settled)
        self.tag_times[outcome.entry] = self.core_time()
        vector = burst_vector(header, codes)
        words = [(vector >> (32 * index)) & 0xFFFFFFFF for index in range(20)]
        operation = OPERATION_BURST << 24 | (self.burst_count & 0xFF) << 16 | BURST_NIBBLES
        self.records.append([operation, gap, pause_at, pause_length] + words)
        self.burst_count += 1
        text = f"burst  {self.burst_count - 1:3d} entry {outcome.entry:3d} {outcome.kind:9s}"
        if outcome.result is not None:
            text += f" rows {outcome.rows} weight {outcome.result.weight}"
        self.lines.append(text + (f"  {note}" if note else ""))
        return outcome

    def check_ageing_margin(self):
        period = self.model.ageing.period * 1024
        if period == 0 or period > 1 << 20:
            return
        for entry, time in self.tag_times.items():
            age = (self.core_time() - time) / period
            if not self.model.states[entry]:
                continue
            if 7 - AGEING_MARGIN < age < 8 + AGEING_MARGIN:
                raise ValueError(f"entry {entry} is {age:.2f} periods old, too close to expiry")

    def cut_burst(self, header, codes, nibbles, gap=0, note=""):
        if nibbles % 2 or not 2 <= nibbles < BURST_NIBBLES:
            raise ValueError("a cut burst sends an even number of nibbles below 154")
        self.link_time += gap + nibbles
        self.model.cut_burst()
        vector = burst_vector(header, codes)
        words = [(vector >> (32 * index)) & 0xFFFFFFFF for index in range(20)]
        operation = OPERATION_BURST << 24 | (self.burst_count & 0xFF) << 16 | nibbles
        self.records.append([operation, gap, 0, 0] + words)
        self.burst_count += 1
        self.lines.append(f"burst  {self.burst_count - 1:3d} cut after {nibbles} nibbles  {note}")

    def check(self, wait=DRAIN_CYCLES):
        counters = [self.model.counters[name] for name in COUNTER_NAMES[:6]]
        block = counters + [LATENCY_LIMIT, len(self.model.messages)]
        self.records.append([OPERATION_CHECK << 24, wait, len(self.blocks), 0])
        self.blocks.append(block)
        self.link_time += wait
        names = ", ".join(f"{name} {value}" for name, value in zip(COUNTER_NAMES[:6], counters))
        self.lines.append(f"check  {names}, messages {len(self.model.messages)}")

    def files(self):
        header = [f"// generated by {COMMAND}, do not edit", f"// scenario {self.name}: {self.title}"]
        records = self.records + [[OPERATION_END << 24]]
        stimulus = [len(records), RECORD_WORDS]
        for record in records:
            stimulus.extend(record + [0] * (RECORD_WORDS - len(record)))
        expected = [len(self.blocks), len(self.model.messages)]
        for block in self.blocks:
            expected.extend(block)
        for message in self.model.messages:
            expected.extend((message >> (32 * index)) & 0xFFFFFFFF for index in range(8))
        summary = [f"generated by {COMMAND}, do not edit", f"scenario {self.name}: {self.title}", ""]
        summary += self.lines
        return {
            f"{self.name}.stim.hex": "\n".join(header + [f"{word:08x}" for word in stimulus]) + "\n",
            f"{self.name}.expect.hex": "\n".join(header + [f"{word:08x}" for word in expected]) + "\n",
            f"{self.name}.summary.txt": "\n".join(summary) + "\n",
        }


def copies(bits, count, rng, shared=6, own=4, residual=1, tag_errors=()):
    """Soft copies of one frame that decode only when all of them are combined.

    Copies 1 to count-1 share wrong weak values on the shared positions, which
    the last copy holds strongly, so every combination without the last copy
    keeps more errors than the Chase search can flip. Each copy also has its own
    wrong weak positions, which the other copies hold strongly, and all copies
    are wrong on the residual positions, which the Chase search flips after
    combining. tag_errors are further wrong weak positions of the last copy.
    """
    if count == 1:
        shared, own = 0, 0
    body = [index for index in BODY_POSITIONS if index not in tag_errors]
    positions = rng.sample(body, shared + own * count + residual)
    shared_positions = positions[:shared]
    residual_positions = positions[shared:shared + residual]
    own_positions = [positions[shared + residual + own * k:shared + residual + own * (k + 1)]
                     for k in range(count)]
    own_positions[-1] = own_positions[-1] + list(tag_errors)
    result = []
    for k in range(count):
        errors = set(own_positions[k]) | set(residual_positions)
        strong = set()
        for other in range(count):
            if other != k:
                strong |= set(own_positions[other])
        if k < count - 1:
            errors |= set(shared_positions)
        else:
            strong |= set(shared_positions)
        result.append(ais.soft_copy(bits, rng, errors=errors, strong=strong - errors))
    return result


def single(bits, rng, errors=0, weak=0, strong_errors=0):
    positions = rng.sample(list(BODY_POSITIONS), max(errors, weak) + strong_errors)
    wrong = positions[:errors]
    weak_positions = positions[:max(errors, weak)]
    hard = positions[max(errors, weak):]
    codes = ais.soft_copy(bits, rng, errors=wrong, weak=weak_positions)
    for index in hard:
        codes[index] = soft_code(bits[index] ^ 1, 3)
    return codes


def explicit(bits, rng, weak, errors):
    return ais.soft_copy(bits, rng, errors=errors, weak=weak)


def shaped(bits, levels, errors=()):
    """Soft values with reliability levels[i] (0 to 3, default 3) at each position, wrong at errors."""
    errors = set(errors)
    return [soft_code(bit ^ (1 if index in errors else 0), levels.get(index, 3)) for index, bit in enumerate(bits)]


def landscape(bits, rng):
    """Weak values spread over the sort's lanes and batches, wrong at all eight least reliable positions.

    Many ties and several weak values in one batch make every merge and rank of the
    least-reliable search matter. Only the pattern that flips all eight clears.
    """
    while True:
        levels = {}
        batches = rng.sample(range(12), 3)
        for batch in batches:
            lanes = [16 * batch + lane for lane in range(16) if 16 * batch + lane < 184]
            for index in rng.sample(lanes, rng.randrange(2, 7)):
                levels[index] = rng.choice((0, 0, 1, 1, 2))
        for index in rng.sample(range(184), 4):
            levels[index] = rng.choice((0, 1))
        chosen = least_reliable([soft_value(code) for code in shaped(bits, levels)])
        codes = shaped(bits, levels, errors=chosen)
        result = decode([codes], 8)
        if result.decoded and result.weight == 8:
            return codes


def poison(bits, rng, group):
    codes = ais.soft_copy(bits, rng)
    for index in BODY_POSITIONS:
        if all((group[k][index] >> 2) != bits[index] for k in range(len(group) - 1)):
            codes[index] = soft_code(bits[index] ^ 1, 3)
    return codes


def expect_group(bits, group, max_flip_weight=4):
    for count in range(1, len(group)):
        if decode(group[:count][::-1][:4], max_flip_weight).decoded:
            raise ValueError("a partial group decodes")
    result = decode(group[::-1][:4], max_flip_weight)
    if not result.decoded or result.data != bits[:168]:
        raise ValueError("the full group does not decode")


def checked_copies(bits, count, rng, **options):
    """Copies that decode only all together, drawn again when a partial set happens to decode."""
    while True:
        members = copies(bits, count, rng, **options)
        try:
            expect_group(bits, members)
        except ValueError:
            continue
        return members


def expect(outcome, kind, copies_count=None, weight=None):
    if outcome.kind != kind:
        raise ValueError(f"entry {outcome.entry}: {outcome.kind}, planned {kind}")
    if copies_count is not None and len(outcome.rows) != copies_count:
        raise ValueError(f"entry {outcome.entry}: {len(outcome.rows)} rows, planned {copies_count}")
    if weight is not None and outcome.result.weight != weight:
        raise ValueError(f"entry {outcome.entry}: weight {outcome.result.weight}, planned {weight}")
    return outcome


class Fleet:
    """Distinct ship identities whose tags lie far apart."""

    def __init__(self, rng):
        self.rng = rng
        self.identities = []

    def mmsi(self, country=None):
        while True:
            country = country or self.rng.choice((211, 219, 230, 235, 244, 257, 265, 273, 366, 412, 636))
            value = country * 1000000 + self.rng.randrange(1000000)
            if all(bin(value ^ other).count("1") >= 8 for other in self.identities):
                self.identities.append(value)
                return value


def dependent_quads(limit=4):
    quads = []
    seen = {}
    used = set()
    for first in range(40, 184):
        for second in range(first + 1, 184):
            value = COLUMNS[first] ^ COLUMNS[second]
            pair = seen.get(value)
            if pair and not {first, second} & set(pair) and not {first, second, *pair} & used:
                quad = tuple(sorted(pair + (first, second)))
                quads.append(quad)
                used |= set(quad)
                if len(quads) == limit:
                    return quads
            seen.setdefault(value, (first, second))
    return quads


def scenario_latency():
    scenario = Scenario("latency", "isolated bursts with zero to three earlier copies, one job each")
    rng = ais.make_rng(11)
    ships = [
        ais.position_report(211000111, latitude=54.31, longitude=10.12, second=3),
        ais.class_b_position_report(244000222, latitude=53.55, longitude=8.58, second=7),
        ais.static_report_name(235000333, "GOSLAR TRADER"),
        ais.static_voyage_head(636000444, "D5AB7", "NORTHERN LIGHT"),
    ]
    for number, data in enumerate(ships):
        bits = ais.frame(data)
        count = number + 1
        group = copies(bits, count, rng, residual=2)
        expect_group(bits, group)
        for index, codes in enumerate(group):
            header = pack_header(slot=100 + 37 * number + 3 * index, doppler=-20 + 9 * number,
                                 beam=3 * number + index, channel=number & 1)
            scenario.burst(header, codes, gap=SETTLE_GAP, note=f"ship {number} copy {index + 1} of {count}")
    scenario.check()
    return scenario


def pair_test(scenario, bits, rng, old_header, new_header, matched, tag_errors=(), note=""):
    first, second = copies(bits, 2, rng, tag_errors=tag_errors)
    expect_group(bits, [first, second])
    if decode([second], scenario.model.max_flip_weight).decoded:
        raise ValueError("the second copy decodes alone")
    expect(scenario.burst(old_header, first, note=f"{note}, old copy"), "failed")
    outcome = scenario.burst(new_header, second, note=f"{note}, new copy")
    if matched:
        return expect(outcome, "decoded", 2)
    return expect(outcome, "failed", 1)


def scenario_rules():
    scenario = Scenario("rules", "match rules at and beyond each boundary, duplicates, collection, "
                                 "flip weight limits and tie-breaks")
    rng = ais.make_rng(23)
    fleet = Fleet(rng)

    def name_report(name):
        return ais.frame(ais.static_report_name(fleet.mmsi(), name))

    def header(slot, doppler=0, beam=0, channel=0):
        return pack_header(slot=slot, doppler=doppler, beam=beam, channel=channel)

    # tag hamming distance
    tag_bits = rng.sample(range(8, 38), 5)
    pair_test(scenario, name_report("HAMMING THREE"), rng, header(40), header(40, beam=1), True,
              tag_errors=tag_bits[:3], note="hamming 3 of 3")
    pair_test(scenario, name_report("HAMMING FOUR"), rng, header(60), header(60, beam=1), False,
              tag_errors=tag_bits[:4], note="hamming 4 of 3")
    scenario.write(REGISTER_HAMMING_MAX, 5)
    pair_test(scenario, name_report("HAMMING FIVE"), rng, header(80), header(80, beam=1), True,
              tag_errors=tag_bits, note="hamming 5 of 5")
    scenario.write(REGISTER_HAMMING_MAX, 0)
    pair_test(scenario, name_report("HAMMING ZERO"), rng, header(90), header(90, beam=1), True,
              note="hamming 0 of 0")
    pair_test(scenario, name_report("HAMMING ONE"), rng, header(95), header(95, beam=1), False,
              tag_errors=tag_bits[:1], note="hamming 1 of 0")
    scenario.write(REGISTER_HAMMING_MAX, 3)

    # tag bit 4 in each match lane: the old copy on an even entry, then on an odd one
    for parity in (0, 1):
        if scenario.model.write_pointer % 2 != parity:
            expect(scenario.burst(header(30 + parity), single(name_report("ALIGN"), rng, errors=1),
                                  note="moves the next copy to the other lane"), "decoded", 1)
        pair_test(scenario, name_report(f"TAG BIT FOUR {parity}"), rng, header(98 + parity), header(98 + parity, beam=1),
                  False, tag_errors=[33] + [j for j in tag_bits if j != 33][:3],
                  note=f"hamming 4 of 3 with tag bit 4, old copy in lane {parity}")

    # slot window and its wrap at 2250
    pair_test(scenario, name_report("SLOT 375"), rng, header(1000), header(1375), True, note="slot 375 of 375")
    pair_test(scenario, name_report("SLOT 376"), rng, header(1000), header(1376), False, note="slot 376 of 375")
    pair_test(scenario, name_report("WRAP 375"), rng, header(2200), header(325), True,
              note="slots 2200 and 325, distance 375")
    pair_test(scenario, name_report("WRAP 376"), rng, header(2200), header(326), False,
              note="slots 2200 and 326, distance 376")
    pair_test(scenario, name_report("WRAP ONE"), rng, header(2249), header(0), True,
              note="slots 2249 and 0, distance 1")
    scenario.write(REGISTER_SLOT_WINDOW, 1124)
    pair_test(scenario, name_report("HALF 1126"), rng, header(0), header(1126), True,
              note="difference 1126, distance 1124 of 1124")
    pair_test(scenario, name_report("HALF 1125"), rng, header(10), header(1135), False,
              note="difference 1125, distance 1125 of 1124")
    scenario.write(REGISTER_SLOT_WINDOW, 375)
    scenario.check()

    # doppler drift and tolerance
    pair_test(scenario, name_report("DRIFT EIGHT"), rng, header(500, 20), header(564, 28), True,
              note="64 slots, doppler 8, limit 8")
    pair_test(scenario, name_report("DRIFT NINE"), rng, header(600, 20), header(664, 11), False,
              note="64 slots, doppler 9, limit 8")
    pair_test(scenario, name_report("SAME FOUR"), rng, header(700, -3, beam=2), header(700, -7, beam=3), True,
              note="same slot, doppler 4, tolerance 4")
    pair_test(scenario, name_report("SAME FIVE"), rng, header(710, -3, beam=2), header(710, 2, beam=3), False,
              note="same slot, doppler 5, tolerance 4")
    pair_test(scenario, name_report("NEGATIVE"), rng, header(800, -128), header(900, -118), True,
              note="100 slots, doppler -128 to -118, limit 10")
    scenario.write(REGISTER_DRIFT_RATE, 0)
    scenario.write(REGISTER_DOPPLER_TOLERANCE, 255)
    pair_test(scenario, name_report("FULL SPAN"), rng, header(1000, -128), header(1001, 127), True,
              note="doppler -128 to 127, tolerance 255")
    scenario.write(REGISTER_DOPPLER_TOLERANCE, 254)
    pair_test(scenario, name_report("SHORT SPAN"), rng, header(1100, -128), header(1101, 127), False,
              note="doppler -128 to 127, tolerance 254")
    scenario.write(REGISTER_DRIFT_RATE, 16)
    scenario.write(REGISTER_DOPPLER_TOLERANCE, 4)

    # duplicate, new transmission, other channel
    bits = name_report("REPEATED")
    expect(scenario.burst(header(1200, 5, beam=1), single(bits, rng, errors=1), note="decodes alone"),
           "decoded", 1, 1)
    expect(scenario.burst(header(1200, 5, beam=2), single(bits, rng, errors=6), note="same slot and channel"),
           "duplicate")
    expect(scenario.burst(header(1201, 5, beam=2), single(bits, rng, errors=2), note="next slot, new transmission"),
           "decoded", 1, 2)
    expect(scenario.burst(header(1200, 5, beam=3, channel=1), single(bits, rng), note="same slot, other channel"),
           "decoded", 1, 0)
    expect(scenario.burst(header(1200, 4, beam=4, channel=1), single(bits, rng, errors=7),
                          note="same slot and channel as the last"), "duplicate")

    # more than three candidates: the oldest copy would spoil the job
    bits = name_report("NEWEST THREE")
    group = copies(bits, 4, rng)
    first = poison(bits, rng, group)
    expect_group(bits, group)
    if decode([group[3], group[1], group[0], first], 4).decoded:
        raise ValueError("the oldest copy does not spoil the job")
    expect(scenario.burst(header(1300, beam=0), first, note="spoiled copy"), "failed", 1)
    for index, codes in enumerate(group):
        outcome = scenario.burst(header(1300, beam=index + 1), codes, note=f"copy {index + 2} of 5")
    expect(outcome, "decoded", 4)
    scenario.check()

    # flip weight limits
    expect(scenario.burst(header(1400), single(name_report("WEIGHT FIVE"), rng, errors=5), note="5 errors, limit 4"),
           "failed")
    scenario.write(REGISTER_MAX_FLIP_WEIGHT, 5)
    expect(scenario.burst(header(1410), single(name_report("WEIGHT FIVE OK"), rng, errors=5),
                          note="5 errors, limit 5"), "decoded", 1, 5)
    scenario.write(REGISTER_MAX_FLIP_WEIGHT, 0)
    expect(scenario.burst(header(1420), single(name_report("CLEAN"), rng, weak=3), note="no error, limit 0"),
           "decoded", 1, 0)
    expect(scenario.burst(header(1430), single(name_report("ONE ERROR"), rng, errors=1), note="1 error, limit 0"),
           "failed")
    scenario.write(REGISTER_MAX_FLIP_WEIGHT, 15)
    expect(scenario.burst(header(1440), single(name_report("EIGHT ERRORS"), rng, errors=8),
                          note="8 errors, limit 15 acting as 8"), "decoded", 1, 8)

    # least-reliable search: weak values spread over lanes and batches, all eight flipped
    for index in range(24):
        expect(scenario.burst(header(1442 + 2 * index, beam=index % 32), landscape(name_report(f"SPREAD {index}"), rng),
                              note="eight weak values spread over the sort, all wrong"), "decoded", 1, 8)
    for slot, name, levels, note in (
            (1490, "LOW SLOT FIVE", {96: 0, 97: 0, 98: 0, 99: 0, 100: 0, 101: 0, 50: 1, 53: 1, 57: 1},
             "six weakest in the low lanes of a batch, three ties of the next level in an earlier batch"),
            (1492, "HIGH SLOT SIX", {120: 0, 121: 0, 122: 0, 123: 0, 124: 0, 125: 0, 126: 0, 50: 1},
             "seven weakest in the high lanes of a batch"),
            (1494, "LANE TWELVE", {94: 0, 92: 1, 45: 0, 60: 0, 120: 0, 130: 0, 150: 0, 170: 1},
             "lane 12 of a batch behind a weaker lane 14"),
            (1496, "LANE TWELVE SIXTH", {104: 0, 105: 0, 106: 0, 107: 0, 109: 0, 108: 1, 140: 1, 170: 1},
             "lane 12 of a batch sorted sixth in its half"),
            (1498, "LANE TWO SIXTH", {144: 0, 145: 0, 146: 1, 147: 0, 148: 0, 149: 0, 165: 1, 175: 1},
             "lane 2 of a batch sorted sixth in its half")):
        bits = name_report(name)
        chosen = least_reliable([soft_value(code) for code in shaped(bits, levels)])
        expect(scenario.burst(header(slot), shaped(bits, levels, errors=chosen), note=note), "decoded", 1, 8)
    scenario.write(REGISTER_MAX_FLIP_WEIGHT, 4)

    # least-reliable tie-break: nine equal positions, the lowest eight are searched
    weak = sorted(rng.sample(list(BODY_POSITIONS), 9))
    expect(scenario.burst(header(1500), explicit(name_report("EIGHTH"), rng, weak, [weak[2], weak[7]]),
                          note="errors at ranks 2 and 7 of 9 tied"), "decoded", 1, 2)
    expect(scenario.burst(header(1510), explicit(name_report("NINTH"), rng, weak, [weak[2], weak[8]]),
                          note="error at rank 8 of 9 tied"), "failed")

    # flips at chosen ranks and positions: rank 3 on position 99, rank 5 on 137, rank 4 among the tag bits
    for slot, name, weak, errors in ((1520, "RANK THREE", [40, 52, 70, 99, 120, 140, 150, 160], [99, 150]),
                                     (1525, "RANK FIVE", [42, 60, 75, 90, 110, 137, 150, 165], [42, 137]),
                                     (1530, "RANK FOUR", [3, 9, 12, 14, 20, 33, 50, 60], [9, 20])):
        expect(scenario.burst(header(slot), explicit(name_report(name), rng, weak, errors),
                              note=f"errors at positions {errors[0]} and {errors[1]} of 8 weak"), "decoded", 1, 2)

    # pattern tie-breaks on four positions whose columns add to zero
    quads = dependent_quads(3)
    low, _, _, high = quads[0]
    first, second, third, fourth = quads[0]
    fillers = [index for index in BODY_POSITIONS if index > high and index not in sum(quads, ())][:4]
    weak = list(quads[0]) + fillers
    bits = name_report("TIE LOW")
    outcome = scenario.burst(header(1600), explicit(bits, rng, weak, [third, fourth]),
                             note="equal weight, the lower pattern flips the wrong pair")
    if expect(outcome, "decoded", 1, 2).result.data == bits[:168]:
        raise ValueError("the tie-break case decodes the sent message")
    bits = name_report("TIE HIGH")
    outcome = scenario.burst(header(1610), explicit(bits, rng, weak, [first, second]),
                             note="equal weight, the lower pattern is right")
    if expect(outcome, "decoded", 1, 2).result.data != bits[:168]:
        raise ValueError("the tie-break case does not decode the sent message")
    first, second, third, fourth = quads[1]
    weak = list(quads[1]) + [index for index in BODY_POSITIONS if index > fourth
                             and index not in sum(quads, ())][:4]
    bits = name_report("LIGHTER")
    outcome = scenario.burst(header(1620), explicit(bits, rng, weak, [first, second, third]),
                             note="three errors, one flip clears first")
    if expect(outcome, "decoded", 1, 1).result.data == bits[:168]:
        raise ValueError("the lighter pattern case decodes the sent message")

    # a burst cut short, then one with a long pause inside
    bits = name_report("AFTER CUT")
    codes = single(bits, rng, errors=1)
    scenario.cut_burst(header(1700), codes, 60, note="cut after 30 bytes")
    expect(scenario.burst(header(1700), codes, note="full burst after the cut"), "decoded", 1, 1)
    expect(scenario.burst(header(1710), single(name_report("PAUSED"), rng, errors=2), pause_at=48,
                          pause_length=200, note="200-cycle pause before nibble 48"), "decoded", 1, 2)
    scenario.check()
    return scenario


def scenario_review():
    scenario = Scenario("review", "next position report after a decode, three beams, two channels in one "
                                  "slot, threshold written during a search")
    rng = ais.make_rng(37)
    fleet = Fleet(rng)

    # next position report of a decoded ship
    ship = fleet.mmsi(211)
    report = ais.frame(ais.position_report(ship, latitude=54.40, longitude=10.30, second=14))
    expect(scenario.burst(pack_header(500, 12, 7, 0), single(report, rng, errors=2), note="position report"),
           "decoded", 1, 2)
    later = ais.frame(ais.position_report(ship, latitude=54.41, longitude=10.31, second=22))
    expect(scenario.burst(pack_header(800, 14, 7, 0), single(later, rng, errors=1),
                          note="next report 300 slots later, one error"), "decoded", 1, 1)

    # three beams, the first decodes alone
    bits = ais.frame(ais.class_b_position_report(fleet.mmsi(244)))
    expect(scenario.burst(pack_header(900, -30, 4, 1), single(bits, rng, errors=1), note="beam 4 decodes"),
           "decoded", 1, 1)
    expect(scenario.burst(pack_header(900, -31, 5, 1), single(bits, rng, errors=6), note="beam 5"), "duplicate")
    expect(scenario.burst(pack_header(900, -29, 6, 1), single(bits, rng, errors=6), note="beam 6"), "duplicate")

    # two transmissions in one slot, one beam, channels A and B, identities one bit apart
    ship = fleet.mmsi(230)
    first = ais.frame(ais.position_report(ship, latitude=60.1, longitude=24.9))
    second = ais.frame(ais.position_report(ship ^ 1, latitude=60.2, longitude=25.0))
    expect(scenario.burst(pack_header(1000, 40, 9, 0), single(first, rng, errors=1), note="channel A"),
           "decoded", 1, 1)
    expect(scenario.burst(pack_header(1000, 40, 9, 1), single(second, rng, errors=1), note="channel B"),
           "decoded", 1, 1)
    ship = fleet.mmsi(265)
    first = ais.frame(ais.position_report(ship, latitude=58.1, longitude=11.9))
    second = ais.frame(ais.position_report(ship ^ 4, latitude=58.3, longitude=12.0))
    expect(scenario.burst(pack_header(1050, 40, 9, 0), single(first, rng, errors=6), note="channel A fails"),
           "failed")
    scenario.burst(pack_header(1050, 40, 9, 1), single(second, rng, errors=1),
                   note="channel B combined with the other ship's copy")

    # slot window written during a search
    bits = ais.frame(ais.static_report_dimensions(fleet.mmsi(257), "LA4711"))
    other = ais.frame(ais.static_report_name(fleet.mmsi(273), "KAMA RIVER"))
    first, second = copies(bits, 2, rng)
    other_first, other_second = copies(other, 2, rng)
    expect(scenario.burst(pack_header(1200, 0, 1, 0), first, note="copy 1"), "failed")
    expect(scenario.burst(pack_header(1500, 0, 2, 0), other_first, note="other ship copy 1"), "failed")
    outcome = scenario.burst(pack_header(1500, 5, 3, 0), second, gap=SETTLE_GAP, note="copy 2, 300 slots later")
    expect(outcome, "decoded", 2)
    scenario.write(REGISTER_SLOT_WINDOW, 100, during_search=BURST_NIBBLES + 125)
    expect(scenario.burst(pack_header(1700, 3, 4, 0), other_second, gap=SETTLE_GAP,
                          note="other ship copy 2, 200 slots later, window 100"), "failed", 1)
    scenario.check()
    return scenario


def scenario_ageing():
    scenario = Scenario("ageing", "AGE_PERIOD 1: copies older than eight periods expire, younger ones match")
    rng = ais.make_rng(41)
    fleet = Fleet(rng)
    scenario.write(REGISTER_AGE_PERIOD, 1, idle=0)
    expired = ais.frame(ais.static_report_name(fleet.mmsi(), "EXPIRED"))
    kept = ais.frame(ais.static_report_name(fleet.mmsi(), "KEPT"))
    sent_again = ais.frame(ais.static_report_name(fleet.mmsi(), "SENT AGAIN"))
    retired = ais.frame(ais.static_report_name(fleet.mmsi(), "RETIRED"))
    expired_copies = copies(expired, 2, rng)
    kept_copies = copies(kept, 2, rng)

    expect(scenario.burst(pack_header(100, 0, 1, 0), expired_copies[0], gap=SETTLE_GAP), "failed")
    expect(scenario.burst(pack_header(110, 0, 1, 0), single(sent_again, rng, errors=1)), "decoded")
    expect(scenario.burst(pack_header(200, 0, 2, 0), kept_copies[0], gap=3500), "failed")
    expect(scenario.burst(pack_header(210, 0, 2, 0), single(retired, rng, errors=1)), "decoded")
    expect(scenario.burst(pack_header(120, 0, 3, 0), expired_copies[1], gap=4400, note="first copy expired"),
           "failed", 1)
    expect(scenario.burst(pack_header(110, 0, 3, 0), single(sent_again, rng, errors=2),
                          note="decoded copy expired, sent again"), "decoded", 1, 2)
    expect(scenario.burst(pack_header(220, 0, 4, 0), kept_copies[1], note="first copy kept"), "decoded", 2)
    expect(scenario.burst(pack_header(210, 0, 4, 0), single(retired, rng, errors=2),
                          note="decoded copy kept"), "duplicate")
    scenario.check()
    return scenario


def scenario_workload():
    scenario = Scenario("workload", "40 mixed bursts back to back at the full link rate")
    rng = ais.make_rng(5)
    fleet = Fleet(rng)
    state = {"slot": 2150}

    def next_slot():
        state["slot"] = (state["slot"] + rng.randrange(3, 13)) % 2250
        return state["slot"]

    def later(slot, distance):
        return (slot + distance) % 2250

    def doppler_after(doppler, distance):
        return max(-128, min(127, doppler + distance // 40 * rng.choice((-1, 1)) + rng.choice((-1, 0, 1))))

    def send(slot, doppler, beam, codes, kind, count=None, note="", channel=0):
        header = pack_header(slot, doppler, beam, channel)
        return expect(scenario.burst(header, codes, note=note), kind, count)

    def position(ship, second):
        return ais.frame(ais.position_report(ship, latitude=50 + rng.random() * 10, longitude=rng.random() * 20,
                                             speed=rng.random() * 20, course=rng.random() * 359,
                                             heading=rng.randrange(360), second=second))

    def unique(kind, errors, strong_errors=0, note="unique"):
        bits = position(fleet.mmsi(), rng.randrange(60))
        codes = single(bits, rng, errors=errors, weak=max(errors, 4), strong_errors=strong_errors)
        send(next_slot(), rng.randrange(-90, 90), rng.randrange(32), codes, kind, note=note)

    def group(count, note):
        bits = ais.frame(ais.class_b_position_report(fleet.mmsi(), second=rng.randrange(60)))
        members = copies(bits, count, rng)
        expect_group(bits, members)
        slot, doppler = next_slot(), rng.randrange(-90, 90)
        beams = rng.sample(range(32), count)
        for index, codes in enumerate(members):
            kind = "decoded" if index == count - 1 else "failed"
            send(slot, doppler + rng.choice((-1, 0, 1)), beams[index], codes, kind, index + 1,
                 note=f"{note}, copy {index + 1} of {count}")

    def duplicates(count, note):
        bits = position(fleet.mmsi(), rng.randrange(60))
        slot, doppler = next_slot(), rng.randrange(-90, 90)
        beams = rng.sample(range(32), count)
        send(slot, doppler, beams[0], single(bits, rng, errors=1, weak=3), "decoded", 1, note=f"{note}, first beam")
        for beam in beams[1:]:
            send(slot, doppler + rng.choice((-1, 1)), beam, single(bits, rng, errors=5), "duplicate",
                 note=f"{note}, later beam")

    def static_first(bits, note):
        members = copies(bits, 2, rng)
        expect_group(bits, members)
        slot, doppler = next_slot(), rng.randrange(-90, 90)
        send(slot, doppler, rng.randrange(32), members[0], "failed", 1, note=f"{note}, first slot")
        return slot, doppler, members[1]

    def static_second(pending, distance, note):
        slot, doppler, codes = pending
        send(later(slot, distance), doppler_after(doppler, distance), rng.randrange(32), codes, "decoded", 2,
             note=f"{note}, {distance} slots later")

    unique("decoded", 2)
    group(3, "three beams")
    name = static_first(ais.frame(ais.static_report_name(fleet.mmsi(), "WESER EXPRESS")), "type 24 name")
    unique("failed", 6)
    duplicates(3, "decoded then retired")
    unique("decoded", 0)
    group(2, "two beams")
    static_second(name, 40, "type 24 name")
    voyage = static_first(ais.frame(ais.static_voyage_head(fleet.mmsi(), "DGOS", "ELBE STAR")), "type 5")
    ship = fleet.mmsi()
    report = position(ship, 10)
    slot, doppler = next_slot(), rng.randrange(-90, 90)
    send(slot, doppler, 12, single(report, rng, errors=3), "decoded", 1, note="position report")
    group(4, "four beams")
    unique("decoded", 4)
    static_second(voyage, 60, "type 5")
    send(later(slot, 150), doppler_after(doppler, 150), 12, single(position(ship, 16), rng, errors=1),
         "decoded", 1, note="next position report")
    unique("failed", 1, strong_errors=2, note="unique, strong errors")
    dimensions = static_first(ais.frame(ais.static_report_dimensions(fleet.mmsi(), "PC6543")), "type 24 dimensions")
    moving = fleet.mmsi()
    slot, doppler = next_slot(), rng.randrange(-90, 90)
    send(slot, doppler, 20, single(position(moving, 30), rng, errors=6), "failed", 1, note="position report fails")
    static_second(dimensions, 30, "type 24 dimensions")
    send(later(slot, 100), doppler_after(doppler, 100), 20, single(position(moving, 37), rng, errors=1),
         "failed", 2, note="next report combined with the changed one")
    for index in range(3):
        unique("decoded", rng.randrange(5))
    duplicates(2, "decoded then retired")
    bits = ais.frame(ais.class_b_position_report(fleet.mmsi()))
    slot, doppler = next_slot(), rng.randrange(-90, 90)
    for index in range(2):
        send(slot, doppler, 3 + index, single(bits, rng, errors=4, strong_errors=3), "failed", index + 1,
             note="two beams that fail together")
    group(3, "three beams")
    duplicates(3, "decoded then retired")
    scenario.check()
    return scenario


def scenario_entries():
    scenario = Scenario("entries", "every entry written, its pending and decoded states read back, verdicts "
                                   "landing in the next search")
    rng = ais.make_rng(43)
    fleet = Fleet(rng)
    state = {"slot": 0}

    def next_slot():
        state["slot"] = (state["slot"] + 7) % 2250
        return state["slot"]

    def header(slot, beam=0):
        return pack_header(slot=slot, doppler=0, beam=beam, channel=0)

    def ship():
        return ais.frame(ais.class_b_position_report(fleet.mmsi(), second=rng.randrange(60)))

    def filler(note):
        expect(scenario.burst(header(next_slot()), single(ship(), rng, errors=2), note=note), "decoded", 1, 2)

    # first copies on entries 0 to 2, combined after every other entry has been written
    long_lived = []
    for index in range(3):
        bits = ship()
        first, second = checked_copies(bits, 2, rng)
        slot = next_slot()
        expect(scenario.burst(header(slot), first, note="first copy, combined at the end"), "failed", 1)
        long_lived.append((slot, second))

    # a decoded job whose last row is even: the odd entry after that row is combined by the next search
    if scenario.model.write_pointer % 2:
        filler("puts the next copy on an even entry")
    bits = ship()
    group = checked_copies(bits, 4, rng)
    other = ship()
    other_group = checked_copies(other, 2, rng)
    slot, other_slot = next_slot(), next_slot()
    expect(scenario.burst(header(slot, beam=1), group[0], note="copy 1 of 4, the job's last row"), "failed", 1)
    expect(scenario.burst(header(other_slot, beam=1), other_group[0], note="other ship, the entry after it"),
           "failed", 1)
    for index in (1, 2):
        expect(scenario.burst(header(slot, beam=index + 1), group[index], note=f"copy {index + 1} of 4"),
               "failed", index + 1)
    expect(scenario.burst(header(slot, beam=4), group[3], note="copy 4 of 4"), "decoded", 4)
    expect(scenario.burst(header(other_slot, beam=2), other_group[1],
                          note="other ship, searched while the last job decodes"), "decoded", 2)

    # groups of three: a copy that fails alone, a second copy that is combined with it, and a third that
    # matches only the first and is retired as a duplicate, so that the first entry is read as pending
    # and as decoded. Fillers put the first copy on entries 62, 327 and 363.
    targets = [62, 327, 363]
    while scenario.model.write_pointer < 372:
        entry = scenario.model.write_pointer
        upcoming = [target for target in targets if target >= entry]
        if upcoming and (upcoming[0] - entry) % 3:
            filler("moves the next group")
            continue
        bits = ship()
        tag_bits = rng.sample(range(8, 38), 4)
        first, second = checked_copies(bits, 2, rng, tag_errors=tag_bits[:3])
        slot = next_slot()
        expect(scenario.burst(header(slot, beam=1), first, note="fails alone"), "failed", 1)
        expect(scenario.burst(header(slot, beam=2), second, note="tag 3 bits from the first"), "decoded", 2)
        third = ais.soft_copy(bits, rng, errors=tag_bits[3:])
        expect(scenario.burst(header(slot, beam=3), third, note="tag 1 bit from the first, 4 from the second"),
               "duplicate")

    for slot, second in long_lived:
        expect(scenario.burst(header(slot, beam=5), second, note="second copy of an entry written first"),
               "decoded", 2)
    scenario.check()
    return scenario


def scenario_excluded():
    scenario = Scenario("excluded", "after the ring wraps, the entry at the write pointer holds an older copy "
                                    "of the burst searched, and the next start byte comes late or at once")
    rng = ais.make_rng(47)
    fleet = Fleet(rng)
    fillers = [fleet.mmsi() for _ in range(12)]

    def header(slot, beam=0):
        return pack_header(slot=slot, doppler=0, beam=beam, channel=0)

    # three copies: the oldest fails alone and with the middle one, the middle and newest decode together
    def group(name):
        bits = ais.frame(ais.static_report_name(fleet.mmsi(), name))
        middle, newest = checked_copies(bits, 2, rng)
        wrong = [index for index in BODY_POSITIONS if (middle[index] >> 2) != bits[index]]
        oldest = ais.soft_copy(bits, rng, errors=wrong)
        if decode([middle, oldest], 4).decoded:
            raise ValueError("the oldest copy decodes with the middle one")
        return oldest, middle, newest

    def filler(note="filler", gap=0):
        bits = ais.frame(ais.class_b_position_report(fillers[scenario.burst_count % len(fillers)],
                                                     second=rng.randrange(60)))
        slot = (1500 + 7 * scenario.burst_count) % 2250
        expect(scenario.burst(header(slot), single(bits, rng, errors=2), gap=gap, note=note), "decoded", 1, 2)

    first = group("EXCLUDED LATE")
    second = group("EXCLUDED AT ONCE")
    expect(scenario.burst(header(1000, 1), first[0], note="oldest copy, at the write pointer when the newest "
                                                           "is searched"), "failed", 1)
    expect(scenario.burst(header(1100, 1), second[0], note="oldest copy of the second ship"), "failed", 1)
    expect(scenario.burst(header(1000, 2), first[1], note="middle copy, fails with the oldest"), "failed", 2)
    expect(scenario.burst(header(1100, 2), second[1], note="middle copy of the second ship"), "failed", 2)
    while scenario.model.write_pointer != 511:
        filler()

    # the newest copy on entry 511 after an idle link, so that its search starts at once, and the next
    # start byte 100 cycles after its last nibble, long after entry 0 is compared
    outcome = scenario.burst(header(1000, 3), first[2], gap=SETTLE_GAP,
                             note="newest copy, entry 0 at the write pointer is excluded, next start late")
    expect(outcome, "decoded", 2)
    if outcome.rows != [511, 2]:
        raise ValueError(f"the newest copy combines rows {outcome.rows}")
    outcome = scenario.burst(header(1100, 3), second[2], gap=100,
                             note="newest copy of the second ship on entry 0, entry 1 excluded, next start at once")
    expect(outcome, "decoded", 2)
    if outcome.rows != [0, 3]:
        raise ValueError(f"the second ship's newest copy combines rows {outcome.rows}")
    filler("follows at once")
    scenario.check()
    return scenario


SCENARIOS = [scenario_workload, scenario_latency, scenario_rules, scenario_review, scenario_ageing,
             scenario_entries, scenario_excluded]


def main():
    out = Path(__file__).resolve().parent.parent / "tests" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    for build in SCENARIOS:
        scenario = build()
        for name, text in scenario.files().items():
            (out / name).write_text(text)
        counters = scenario.blocks[-1]
        print(f"{scenario.name}: {scenario.burst_count} bursts, {len(scenario.model.messages)} messages, "
              + ", ".join(f"{name} {value}" for name, value in zip(COUNTER_NAMES[:6], counters)))


if __name__ == "__main__":
    main()
