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
from model.engine import decode  # noqa: E402
from model.formats import BURST_NIBBLES, burst_vector, pack_header  # noqa: E402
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
DRAIN_CYCLES = 1500
SPI_WRITE_CYCLES = 200
CORE_CYCLES_PER_FRAME_CYCLE = 10.0 / 8.47
TAG_BITS = range(38)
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
        outcome = self.model.burst(header, codes, self.core_time(), settled=settled)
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


def copies(bits, count, rng, shared=6, own=4, residual=1, strong_last=True):
    """Soft copies of one frame that decode only when all of them are combined.

    Copies 1 to count-1 share wrong weak values on the shared positions, which
    the last copy holds strongly, so every combination without the last copy
    keeps more errors than the Chase search can flip. Each copy also has its own
    wrong weak positions, which any other copy corrects, and all copies are
    wrong on the residual positions, which the Chase search flips after
    combining.
    """
    if count == 1:
        shared, own = 0, 0
    positions = rng.sample(list(BODY_POSITIONS), shared + own * count + residual)
    shared_positions = positions[:shared]
    residual_positions = positions[shared:shared + residual]
    own_positions = [positions[shared + residual + own * k:shared + residual + own * (k + 1)]
                     for k in range(count)]
    result = []
    for k in range(count):
        errors = set(own_positions[k]) | set(residual_positions)
        strong = set()
        for other in range(count):
            if other != k:
                strong |= set(own_positions[other])
        if k < count - 1:
            errors |= set(shared_positions)
        elif strong_last:
            strong |= set(shared_positions)
        result.append(ais.soft_copy(bits, rng, errors=errors, strong=strong - errors))
    return result


def single(bits, rng, errors=0, weak=0):
    positions = rng.sample(list(BODY_POSITIONS), max(errors, weak))
    return ais.soft_copy(bits, rng, errors=positions[:errors], weak=positions)


def expect_group(bits, group, max_flip_weight=4):
    for count in range(1, len(group)):
        if decode(group[:count][::-1][:4], max_flip_weight).decoded:
            raise ValueError("a partial group decodes")
    result = decode(group[::-1][:4], max_flip_weight)
    if not result.decoded or result.data != bits[:168]:
        raise ValueError("the full group does not decode")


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


SCENARIOS = [scenario_latency]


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
