"""Vectors for the frame engine's unit testbench.

Run from the repository root as ``python3 tests/cases/frame_engine/generate.py``.
It writes ``tests/cases/frame_engine/vectors.hex``, one 640-bit record a line,
read by ``tb/unit/frame_engine_tb.sv`` with $readmemh. Expected results come
from the reference model in ``model/``.

Record layout, operation in bits [639:632]:

======  ======================================================================
code    operation and fields
======  ======================================================================
0x01    ROW: queue the nine strip words of row [631:623], soft field [551:0]
0x02    SYNC: wait until every queued strip word has been sent, then 12 cycles
0x03    JOB: send once idle. count [631:629], rows [628:620] [619:611]
        [610:602] [601:593], max_flip_weight [592:589]; expected decoded
        [588], weight [587:584], copies [583:581], least reliable positions
        [580:517] (rank j in [524+8j:517+8j]), syndrome [516:501], data [167:0]
0x04    WAIT: wait for the outstanding result
0x05    RESET: hold core_rst_n low for [631:616] cycles; an outstanding job is
        dropped and must not answer
0x06    IDLE: wait [631:616] cycles
0x00    END
======  ======================================================================
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import crc, engine  # noqa: E402
from model.formats import DATA_BITS, SOFT_BITS, pack_soft_field, soft_code  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vectors.hex")
RECORD_BITS = 640


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.records = []
        self.rows = {}
        self.jobs = 0
        self.summary = []

    def record(self, code, fields):
        self.records.append((code << 632) | fields)

    def write_row(self, row, codes):
        self.rows[row] = list(codes)
        self.record(0x01, (row << 623) | pack_soft_field(codes))

    def sync(self):
        self.record(0x02, 0)

    def job(self, rows, max_flip_weight, note, spare_rows=None):
        result = engine.decode([self.rows[row] for row in rows], max_flip_weight)
        padded = list(rows) + list(spare_rows or [])
        while len(padded) < 4:
            padded.append(self.random.randrange(512))
        fields = len(rows) << 629
        for index, row in enumerate(padded[:4]):
            fields |= row << (620 - 9 * index)
        fields |= (max_flip_weight & 0xF) << 589
        fields |= int(result.decoded) << 588
        fields |= result.weight << 584
        fields |= result.copies << 581
        for rank, position in enumerate(result.least_reliable):
            fields |= position << (517 + 8 * rank)
        fields |= result.syndrome << 501
        for index, bit in enumerate(result.data):
            fields |= bit << index
        self.record(0x03, fields)
        self.jobs += 1
        self.summary.append(f"{note}: decoded={int(result.decoded)} weight={result.weight} copies={result.copies}")
        return result

    def wait(self):
        self.record(0x04, 0)

    def reset(self, cycles):
        self.record(0x05, cycles << 616)

    def idle(self, cycles):
        self.record(0x06, cycles << 616)

    def end(self):
        self.record(0x00, 0)


def codeword(generator):
    data = [generator.randrange(2) for _ in range(DATA_BITS)]
    return crc.append_fcs(data)


def clean_row(bits, reliability=3):
    return [soft_code(bit, reliability) for bit in bits]


def noisy_row(generator, bits, error_rate):
    codes = []
    for bit in bits:
        if generator.random() < error_rate:
            codes.append(soft_code(bit ^ 1, generator.choice([0, 0, 1])))
        else:
            codes.append(soft_code(bit, generator.choice([0, 1, 2, 3, 3, 3])))
    return codes


def with_errors(bits, errors, reliability=0):
    codes = clean_row(bits)
    for position in errors:
        codes[position] = soft_code(bits[position] ^ 1, reliability)
    return codes


def equal_weight_quadruple():
    """Four positions whose columns add to zero, with room for two positions
    between the second and third and two after the fourth."""
    pairs = {}
    for low in range(SOFT_BITS):
        for high in range(low + 1, SOFT_BITS):
            pairs.setdefault(crc.COLUMNS[low] ^ crc.COLUMNS[high], []).append((low, high))
    for candidates in pairs.values():
        for first, second in candidates:
            for third, fourth in candidates:
                if second + 2 < third - 2 and fourth + 3 < SOFT_BITS and fourth > third + 1:
                    return first, second, third, fourth
    raise ValueError("no four positions found")


def build():
    scenario = Scenario(20261223)
    generator = scenario.random
    row_pool = list(range(512))
    generator.shuffle(row_pool)

    def take(count):
        rows = [row_pool.pop() for _ in range(count)]
        row_pool[:0] = rows
        return rows

    # single row, clean frame, weight 0 even with no flips allowed
    bits = codeword(generator)
    (row,) = take(1)
    scenario.write_row(row, clean_row(bits))
    scenario.sync()
    scenario.job([row], 0, "single clean row, max weight 0")
    scenario.wait()

    # single row needing flips
    for errors in ([5], [0, 183], [17, 90, 171], [3, 50, 99, 140, 170]):
        bits = codeword(generator)
        (row,) = take(1)
        scenario.write_row(row, with_errors(bits, errors))
        scenario.sync()
        scenario.job([row], 8, f"single row, errors {errors}")
        scenario.wait()

    # flip weight limit: three errors with limits 2, 3, 9 and 15
    bits = codeword(generator)
    (row,) = take(1)
    scenario.write_row(row, with_errors(bits, [12, 77, 160]))
    scenario.sync()
    for limit in (2, 3, 9, 15):
        scenario.job([row], limit, f"three errors, max weight {limit}")
        scenario.wait()

    # ties: twelve positions of reliability 1, errors among the last four
    # lose to lower positions; errors among the first eight are found
    bits = codeword(generator)
    tied = sorted(generator.sample(range(SOFT_BITS), 12))
    for errors, note in ((tied[:2], "ties, errors in the first eight"),
                         (tied[9:11], "ties, errors beyond the first eight")):
        codes = clean_row(bits)
        for position in tied:
            codes[position] = soft_code(bits[position], 0)
        for position in errors:
            codes[position] = soft_code(bits[position] ^ 1, 0)
        (row,) = take(1)
        scenario.write_row(row, codes)
        scenario.sync()
        scenario.job([row], 8, note)
        scenario.wait()

    # every reliability equal: the eight lowest positions are taken
    bits = codeword(generator)
    codes = [soft_code(bit, 1) for bit in bits]
    codes[2] = soft_code(bits[2] ^ 1, 1)
    (row,) = take(1)
    scenario.write_row(row, codes)
    scenario.sync()
    scenario.job([row], 8, "all reliabilities equal, error at 2")
    scenario.wait()

    # two, three and four rows with saturation in job order
    for count in (2, 3, 4):
        bits = codeword(generator)
        rows = take(count)
        for row in rows:
            scenario.write_row(row, clean_row(bits))
        scenario.sync()
        scenario.job(rows, 4, f"{count} clean rows, saturating")
        scenario.wait()
    # saturation after every addition decides which positions are least
    # reliable: A gives 7+7+7-7 = 8 in this order and 14 in the other, the
    # eight errors B always give 10
    bits = codeword(generator)
    chosen = generator.sample(range(SOFT_BITS), 16)
    group_a, group_b = chosen[:8], chosen[8:]
    rows = take(4)
    copies = [clean_row(bits) for _ in range(4)]
    for position in group_a:
        copies[3][position] = soft_code(bits[position] ^ 1, 3)
    for position in group_b:
        for copy in range(3):
            copies[copy][position] = soft_code(bits[position] ^ 1, 1)
        copies[3][position] = soft_code(bits[position] ^ 1, 0)
    for row, codes in zip(rows, copies):
        scenario.write_row(row, codes)
    scenario.sync()
    scenario.job(rows, 8, "saturation in job order, A least reliable")
    scenario.wait()
    scenario.job([rows[3], rows[0], rows[1], rows[2]], 8, "saturation in job order, B least reliable")
    scenario.wait()

    # sums of 21 clamp to exactly 15 and tie with sums of 15 from 7+5+3; the
    # tie goes to the lowest positions, where the two errors are
    bits = codeword(generator)
    rows = take(3)
    copies = [clean_row(bits) for _ in range(3)]
    for position in range(8):
        wrong = position in (2, 6)
        for copy, reliability in enumerate((3, 2, 1)):
            copies[copy][position] = soft_code(bits[position] ^ wrong, reliability)
    for row, codes in zip(rows, copies):
        scenario.write_row(row, codes)
    scenario.sync()
    scenario.job(rows, 8, "clamp to 15, tie with 7+5+3")
    scenario.wait()

    # two clearing patterns of weight 2 tested in different cycles: the
    # smaller pattern wins even though it flips the wrong positions
    first, second, third, fourth = equal_weight_quadruple()
    bits = codeword(generator)
    fillers = [third - 2, third - 1, fourth + 1, fourth + 2]
    codes = clean_row(bits)
    for position in [first, second] + fillers:
        codes[position] = soft_code(bits[position], 0)
    for position in (third, fourth):
        codes[position] = soft_code(bits[position] ^ 1, 0)
    (row,) = take(1)
    scenario.write_row(row, codes)
    scenario.sync()
    result = scenario.job([row], 8, "equal weight, smaller pattern in an earlier cycle")
    assert result.pattern == 0x03, result.pattern
    scenario.wait()

    # failures
    for _ in range(3):
        rows = take(generator.randrange(1, 5))
        for row in rows:
            scenario.write_row(row, [generator.randrange(8) for _ in range(SOFT_BITS)])
        scenario.sync()
        scenario.job(rows, 8, "random soft values")
        scenario.wait()

    # random soft values, so reliabilities tie often
    for _ in range(60):
        rows = take(generator.randrange(1, 5))
        for row in rows:
            scenario.write_row(row, [generator.randrange(8) for _ in range(SOFT_BITS)])
        scenario.sync()
        scenario.job(rows, 8, f"random soft values, {len(rows)} rows")
        scenario.wait()

    # noisy copies of one frame
    for _ in range(40):
        bits = codeword(generator)
        count = generator.randrange(1, 5)
        rows = take(count)
        for row in rows:
            scenario.write_row(row, noisy_row(generator, bits, 0.02 + 0.04 * generator.random()))
        scenario.sync()
        scenario.job(rows, generator.randrange(16), f"noisy copies, {count} rows")
        scenario.wait()

    # a job arrives while strip words stream at full rate, so the queue fills
    # while the job holds the port; the streamed rows are read back later
    bits = codeword(generator)
    rows = take(4)
    for row in rows:
        scenario.write_row(row, noisy_row(generator, bits, 0.03))
    scenario.sync()
    streamed = take(4)
    streamed_bits = codeword(generator)
    for start in range(4):
        for row in streamed:
            scenario.write_row(row, noisy_row(generator, streamed_bits, 0.03))
        scenario.idle(start * 3)
        scenario.job(rows[:start + 1], 8, f"job into streaming writes, offset {start}")
        scenario.wait()
    scenario.sync()
    scenario.job(streamed, 8, "rows written while jobs held the port")
    scenario.wait()

    # writes of other rows during a job, at full rate, and back-to-back jobs
    bits = codeword(generator)
    rows = take(4)
    for row in rows:
        scenario.write_row(row, noisy_row(generator, bits, 0.03))
    scenario.sync()
    for repeat in range(6):
        scenario.job(rows, 8, f"job beside full-rate writes, pass {repeat}")
        others = take(3)
        for row in others:
            scenario.write_row(row, noisy_row(generator, codeword(generator), 0.03))
        scenario.wait()
    scenario.sync()
    for repeat in range(4):
        scenario.job(rows[:repeat + 1], 8, f"back to back, {repeat + 1} rows")
        scenario.wait()

    # reset in mid-job, then a job at once
    scenario.job(rows, 8, "dropped by reset")
    scenario.idle(20)
    scenario.reset(3)
    scenario.job(rows, 8, "first job after reset")
    scenario.wait()
    scenario.job(rows, 8, "dropped by reset right after the job")
    scenario.reset(1)
    scenario.job(rows[:2], 3, "job after a one-cycle reset")
    scenario.wait()
    for offset in (2, 4, 6, 8, 10, 13, 16, 25, 35, 41, 43, 44, 45, 46, 47):
        scenario.job(rows[:3], 8, f"dropped by reset {offset} cycles in")
        scenario.idle(offset)
        scenario.reset(2)
        scenario.job(rows[1:], 5, "job after a reset in mid-job")
        scenario.wait()

    scenario.end()
    return scenario


def main():
    scenario = build()
    with open(OUTPUT, "w") as handle:
        handle.write("// generated by python3 tests/cases/frame_engine/generate.py\n")
        for value in scenario.records:
            handle.write(f"{value:0{RECORD_BITS // 4}x}\n")
    for line in scenario.summary:
        print(line)
    print(f"{len(scenario.records)} records, {scenario.jobs} jobs")


if __name__ == "__main__":
    main()
