"""Vectors for the unit testbench of ingress and search (tb/unit/search_tb.sv).

Run from the repository root as ``python3 tests/cases/search/generate.py``. It writes one
``<case>.txt`` file a case into this folder. Expected outcomes come from the reference model's
match rules, scan order and ageing (model/match.py, model/system.py); the verdict of each job is
chosen here and played by the testbench's stand-in for the frame engine.

Each line is one record:

===============================  ==================================================================
record                           meaning
===============================  ==================================================================
config H S D T                   hamming_max, slot_window, drift_rate, doppler_tolerance
age P                            AGE_PERIOD := P with a write pulse, the age time base restarts
stall W J Q                      percent of cycles with wr_ready, job_ready, queue_free held low
wait                             hold the next burst until the search is idle and no job is out
sync M                           hold the next burst until 1024 M + 64 cycles after the last age
junk N BYTES                     N bytes without a start flag (BYTES as one hex number, byte 0 low)
delay N                          hold the next bytes for N cycles
burst N BYTES                    a burst of 77 bytes, of which the first N are sent (N < 77 cuts it)
job E D L C R0 R1 R2 R3 W DATA   expected job for entry E with C rows, the stand-in answers after
                                 L cycles with decoded D, weight W and the 168 data bits DATA
duplicate E                      expected duplicate retirement of entry E
end B X U J D F                  expected totals of bursts, cuts, duplicates, jobs, decoded, failed
===============================  ==================================================================

A verdict may change entry states while the next search runs. The search's outcome is then that
of a search that saw the verdict first, so the expected outcomes apply every verdict before the
next burst, whatever its timing. The cases on late verdicts choose the stand-in latency so that
the verdict lands after the scan has compared the job's rows, and they check that the collection
of three candidates that the search had before gives a different outcome.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model.formats import burst_bytes, build_tag, pack_header, soft_code  # noqa: E402
from model.match import Thresholds, compare  # noqa: E402
from model.system import DECODED, ENTRIES, FREE, PENDING, Ageing  # noqa: E402

PAIRS = ENTRIES // 2
LATENCY = 50
AGE_DELAY = 64


class Golden:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.states = [FREE] * ENTRIES
        self.tags = [0] * ENTRIES
        self.write_pointer = 0
        self.thresholds = Thresholds()
        self.ageing = Ageing(720000, 0)
        self.age_time = 0
        self.previous = None
        self.totals = dict(bursts=0, cuts=0, duplicates=0, jobs=0, decoded=0, failed=0)
        self.late_differences = 0

    def config(self, hamming_max, slot_window, drift_rate, doppler_tolerance):
        self.thresholds = Thresholds(hamming_max, slot_window, drift_rate, doppler_tolerance)
        self.lines.append(f"config {hamming_max} {slot_window} {drift_rate} {doppler_tolerance}")

    def age(self, period):
        self.ageing.restart(period, 0)
        self.lines.append(f"age {period}")

    def sync(self, period_ends):
        self.ageing.advance(period_ends * 1024 + AGE_DELAY)
        self.lines.append(f"sync {period_ends}")

    def stall(self, write, job, queue):
        self.lines.append(f"stall {write} {job} {queue}")

    def wait(self):
        self.lines.append("wait")
        self.previous = None

    def delay(self, cycles):
        self.lines.append(f"delay {cycles}")

    def junk(self, count):
        data = [self.rng.randrange(256) for _ in range(count)]
        value = sum(byte << (8 * index) for index, byte in enumerate(data))
        self.lines.append(f"junk {count} {value:x}")

    def codes(self, identity):
        codes = []
        for index in range(184):
            hard = (identity >> (37 - index)) & 1 if index < 38 else self.rng.randrange(2)
            codes.append(soft_code(hard, self.rng.randrange(4)))
        return codes

    def emit_burst(self, header, codes, sent):
        data = burst_bytes(header, codes)
        value = sum(byte << (8 * index) for index, byte in enumerate(data))
        self.lines.append(f"burst {sent} {value:0154x}")

    def cut(self, identity, slot, doppler, sent, beam=0, channel=0):
        self.emit_burst(pack_header(slot, doppler, beam, channel), self.codes(identity), sent)
        self.states[self.write_pointer] = FREE
        self.totals["cuts"] += 1

    def scan(self, entry, split_pair, before_states):
        """Matching candidates in scan order with the state seen; pairs below split_pair see before_states."""
        start = ((entry + 1) % ENTRIES) >> 1
        for step in range(PAIRS):
            address = (start + step) % PAIRS
            for candidate in (2 * address, 2 * address + 1):
                if candidate == entry or candidate == self.write_pointer:
                    continue
                state = before_states[candidate] if step < split_pair else self.states[candidate]
                if state == FREE or self.ageing.expired(candidate, self.write_pointer):
                    continue
                yield candidate, state

    def outcome(self, entry, tag):
        """Outcome of a search that saw every earlier verdict."""
        rows = [entry]
        for candidate, state in self.scan(entry, 0, self.states):
            matched, same = compare(tag, self.tags[candidate], self.thresholds)
            if matched and state == DECODED and same:
                return ("duplicate", [])
            if matched and state == PENDING:
                rows.insert(1, candidate)
        return ("job", rows[:4])

    def three_kept_outcome(self, entry, tag, split_pair, before_states):
        """Outcome with the newest three candidates re-checked at dispatch, the collection before the fix."""
        kept = []
        duplicate = False
        for candidate, state in self.scan(entry, split_pair, before_states):
            matched, same = compare(tag, self.tags[candidate], self.thresholds)
            if not matched:
                continue
            if state == DECODED:
                duplicate = duplicate or same
                continue
            kept = (kept + [(candidate, same)])[-3:]
        rows = [entry]
        for candidate, same in reversed(kept):
            if self.states[candidate] == PENDING:
                rows.append(candidate)
            elif self.states[candidate] == DECODED and same:
                duplicate = True
        return ("duplicate", []) if duplicate else ("job", rows)

    def burst(self, identity, slot, doppler, beam=0, channel=0, decoded=False, latency=LATENCY,
              expect=None, former=None):
        """Send a complete burst; returns (kind, rows).

        expect checks the designed outcome. former is the outcome that the collection of three gave
        when the last job's verdict lands late, which must differ from expect.
        """
        header = pack_header(slot, doppler, beam, channel)
        codes = self.codes(identity)
        tag = build_tag(header, codes)
        entry = self.write_pointer

        self.states[entry] = PENDING
        self.tags[entry] = tag
        self.write_pointer = (entry + 1) % ENTRIES
        self.ageing.tag_written()
        self.totals["bursts"] += 1

        result = self.outcome(entry, tag)
        if expect is not None and result != expect:
            raise AssertionError(f"entry {entry}: designed {expect}, model gives {result}")
        late = None
        if self.previous is not None:
            rows, previous_latency, before = self.previous
            split = previous_latency - 3
            start = self.write_pointer >> 1
            if any((row // 2 - start) % PAIRS < split for row in rows):
                late = self.three_kept_outcome(entry, tag, split, before)
                self.late_differences += late != result
        if former is not None and (late != former or late == result):
            raise AssertionError(f"entry {entry}: the collection of three gives {late}, designed {former}")
        self.emit_burst(header, codes, 77)

        kind, rows = result
        self.previous = None
        if kind == "duplicate":
            self.states[entry] = DECODED
            self.totals["duplicates"] += 1
            self.lines.append(f"duplicate {entry}")
            return result
        self.totals["jobs"] += 1
        weight = self.rng.randrange(9) if decoded else 0
        data = self.rng.getrandbits(168)
        padded = rows + [0] * (4 - len(rows))
        self.lines.append(f"job {entry} {int(decoded)} {latency} {len(rows)} "
                          f"{padded[0]} {padded[1]} {padded[2]} {padded[3]} {weight} {data:042x}")
        if decoded:
            self.totals["decoded"] += 1
            before_verdict = list(self.states)
            for row in rows:
                self.states[row] = DECODED
            self.previous = (rows, latency, before_verdict)
        else:
            self.totals["failed"] += 1
        return result

    def random_burst(self, decoded_share=0.3):
        return self.burst(self.rng.getrandbits(38), self.rng.randrange(2250), self.rng.randrange(-128, 128),
                          self.rng.randrange(32), self.rng.randrange(2),
                          decoded=self.rng.random() < decoded_share)

    def write(self, name):
        totals = self.totals
        self.lines.append(f"end {totals['bursts']} {totals['cuts']} {totals['duplicates']} {totals['jobs']} "
                          f"{totals['decoded']} {totals['failed']}")
        with open(os.path.join(HERE, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def flip(identity, count, rng):
    for position in rng.sample(range(38), count):
        identity ^= 1 << position
    return identity


def case_rules(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)

    def pair(old, new, match):
        golden.wait()
        entry = golden.write_pointer
        golden.burst(*old, expect=("job", [entry]))
        golden.burst(*new, expect=("job", [entry + 1, entry] if match else [entry + 1]))

    base = rng.getrandbits(38)
    pair((base, 100, 0), (flip(base, 3, rng), 100, 0), True)
    base = rng.getrandbits(38)
    pair((base, 100, 0), (flip(base, 4, rng), 100, 0), False)

    base = rng.getrandbits(38)
    pair((base, 1000, 0), (base, 1375, 0), True)
    base = rng.getrandbits(38)
    pair((base, 1000, 0), (base, 1376, 0), False)
    base = rng.getrandbits(38)
    pair((base, 2000, 0), (base, 125, 0), True)
    base = rng.getrandbits(38)
    pair((base, 2000, 0), (base, 126, 0), False)
    base = rng.getrandbits(38)
    pair((base, 4095, 0), (base, 0, 0), False)

    golden.config(0, 1125, 0, 255)
    base = rng.getrandbits(38)
    pair((base, 0, 0), (base, 1125, 0), True)
    base = rng.getrandbits(38)
    pair((base, 0, 0), (base, 1126, 0), True)
    golden.config(0, 1124, 0, 255)
    base = rng.getrandbits(38)
    pair((base, 0, 0), (base, 1125, 0), False)
    base = rng.getrandbits(38)
    pair((base, 0, 0), (base, 1126, 0), True)
    golden.config(0, 1844, 0, 255)
    base = rng.getrandbits(38)
    pair((base, 4095, 0), (base, 0, 0), False)
    golden.config(0, 1845, 0, 255)
    base = rng.getrandbits(38)
    pair((base, 4095, 0), (base, 0, 0), True)
    golden.config(0, 4095, 0, 255)
    base = rng.getrandbits(38)
    pair((base, 2249, 127), (base, 3000, -128), True)

    golden.config(3, 375, 16, 4)
    base = rng.getrandbits(38)
    pair((base, 500, 10), (base, 516, 15), True)
    base = rng.getrandbits(38)
    pair((base, 500, 10), (base, 516, 16), False)
    base = rng.getrandbits(38)
    pair((base, 500, -3), (base, 484, -8), True)
    golden.config(3, 375, 20, 4)
    base = rng.getrandbits(38)
    pair((base, 2240, 0), (base, 3, -5), True)
    base = rng.getrandbits(38)
    pair((base, 2240, 0), (base, 3, 6), False)
    golden.config(3, 2000, 255, 0)
    base = rng.getrandbits(38)
    pair((base, 0, -128), (base, 256, 127), True)
    base = rng.getrandbits(38)
    pair((base, 0, -128), (base, 255, 127), False)
    golden.config(3, 375, 0, 0)
    base = rng.getrandbits(38)
    pair((base, 10, 5), (base, 10, 5), True)
    base = rng.getrandbits(38)
    pair((base, 10, 5), (base, 10, 6), False)
    golden.write("rules")


def case_classes(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)

    base = rng.getrandbits(38)
    golden.burst(base, 700, 3, beam=1, decoded=True, expect=("job", [0]))
    golden.wait()
    golden.burst(flip(base, 2, rng), 700, 3, beam=2, expect=("duplicate", []))

    base = rng.getrandbits(38)
    golden.burst(base, 900, 3, channel=0, decoded=True, expect=("job", [2]))
    golden.wait()
    golden.burst(base, 900, 3, channel=1, expect=("job", [3]))
    golden.burst(base, 905, 3, channel=0, expect=("job", [4, 3]))

    base = rng.getrandbits(38)
    golden.burst(base, 1200, 0, expect=("job", [5]))
    golden.burst(base, 1201, 0, decoded=True, expect=("job", [6, 5]))
    golden.wait()
    golden.burst(base, 1200, 0, expect=("duplicate", []))
    golden.burst(base, 1202, 0, expect=("job", [8]))

    base = rng.getrandbits(38)
    for index in range(6):
        golden.burst(base, 1500 + index, 0)
    golden.burst(base, 1510, 0, expect=("job", [15, 14, 13, 12]))
    golden.wait()
    for index in range(4):
        golden.burst(rng.getrandbits(38), 200, 0)
    base = rng.getrandbits(38)
    golden.burst(base, 50, 0, decoded=True, expect=("job", [20]))
    golden.wait()
    golden.burst(base, 60, 0, expect=("job", [21]))
    golden.burst(base, 50, 0, channel=1, expect=("job", [22, 21]))
    golden.write("classes")


def case_order(rng):
    golden = Golden(rng)
    golden.config(0, 375, 16, 4)
    for parity in (0, 1):
        while golden.write_pointer % 2 != parity:
            golden.random_burst(0)
        golden.wait()
        base = rng.getrandbits(38)
        for index in range(5):
            golden.burst(base, 300, 0)
        entry = golden.write_pointer
        golden.burst(base, 300, 0, expect=("job", [entry, entry - 1, entry - 2, entry - 3]))
    golden.write("order")


def case_ring(rng, name, total, stall):
    """Full input rate over more than one trip round the ring, planted copies across the wrap."""
    golden = Golden(rng)
    golden.config(2, 375, 16, 4)
    if stall:
        golden.stall(*stall)
    base = rng.getrandbits(38)
    planted = {509, 510, 511, 0, 1, 2, 3}
    count = 0
    while count < total:
        if count >= 505 and golden.write_pointer in planted:
            golden.burst(base, 1700 + golden.write_pointer % 8, 0)
        else:
            golden.random_burst()
        count += 1
    golden.write(name)


def case_recheck(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    base_same = rng.getrandbits(38)
    base_other = rng.getrandbits(38)
    golden.burst(base_same, 800, 0, expect=("job", [0]))
    golden.burst(base_other, 820, 0, expect=("job", [1]))
    for index in range(40):
        golden.random_burst(0)
    golden.wait()
    golden.burst(base_same, 805, 0, beam=3, decoded=True, latency=245, expect=("job", [42, 0]))
    golden.burst(base_same, 800, 0, beam=4, expect=("duplicate", []))
    golden.wait()
    golden.burst(base_other, 821, 0, decoded=True, latency=245, expect=("job", [44, 1]))
    golden.burst(base_other, 830, 0, expect=("job", [45]))
    golden.write("recheck")


def case_expiry(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    golden.age(1)
    base = rng.getrandbits(38)
    golden.sync(0)
    golden.burst(base, 100, 0, expect=("job", [0]))
    for period in range(1, 7):
        golden.sync(period)
        golden.random_burst(0)
    golden.sync(7)
    golden.burst(base, 101, 0, expect=("job", [7, 0]))
    golden.sync(8)
    golden.burst(base, 102, 0, expect=("job", [8, 7]))
    golden.sync(8)
    golden.random_burst(0)
    golden.age(0)
    golden.sync(30)
    golden.burst(base, 103, 0, expect=("job", [10, 8, 7, 0]))
    golden.write("expiry")


def case_window(rng, name, latency):
    """A row of a decoded job is read one to three cycles after its verdict, before its state is written.

    The search sees it decoded at once. A row seen pending would be dropped at dispatch instead, so the
    outcome is the same either way.
    """
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    identity = rng.getrandbits(38)
    bits = rng.sample(range(38), 5)
    older = identity ^ (1 << bits[0]) ^ (1 << bits[1])
    row = identity ^ (1 << bits[2])
    golden.burst(older, 100, 0, expect=("job", [0]))
    golden.burst(row, 101, 0, expect=("job", [1, 0]))
    while golden.write_pointer < 57:
        golden.random_burst(0)
    golden.burst(identity ^ (1 << bits[0]), 102, 0)
    golden.burst(identity ^ (1 << bits[1]), 103, 0, expect=("job", [58, 57, 1, 0]))
    golden.burst(row ^ (1 << bits[3]) ^ (1 << bits[4]), 104, 0, decoded=True, latency=latency,
                  expect=("job", [59, 1]))
    golden.burst(identity, 110, 0, expect=("job", [60, 58, 57, 0]))
    golden.write(name)


def case_late_rows(rng):
    """More than three pending matches, and the last job's rows among them decoded by a late verdict.

    The job's three older rows are compared early in the scan. The first verdict lands in mid-scan,
    the second after the scan, while the search waits to dispatch, with eight matches of which the
    job's four rows are the newest. The job must still carry the three newest copies that stay
    pending.
    """
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)

    base = rng.getrandbits(38)
    for index in range(3):
        golden.burst(base, 900 + index, 0)
    for index in range(3):
        golden.burst(base, 1250 + index, 0)
    while golden.write_pointer < 39:
        golden.random_burst(0)
    golden.burst(base, 1500, 0, decoded=True, latency=248, expect=("job", [39, 5, 4, 3]))
    golden.burst(base, 1000, 0, expect=("job", [40, 2, 1, 0]), former=("job", [40]))

    golden.wait()
    base = rng.getrandbits(38)
    first = golden.write_pointer
    for index in range(4):
        golden.burst(base, 900 + index, 0)
    for index in range(3):
        golden.burst(base, 1250 + index, 0)
    golden.burst(base, 1125, 0, decoded=True, latency=300,
                 expect=("job", [first + 7, first + 6, first + 5, first + 4]))
    golden.burst(base, 1000, 0, expect=("job", [first + 8, first + 3, first + 2, first + 1]),
                 former=("job", [first + 8]))
    golden.write("late_rows")


def case_late_duplicate(rng):
    """A row of the last job with the new burst's slot and channel, pushed out of the newest three.

    Three newer pending matches follow it in the scan. The job's verdict decodes it after its compare,
    in mid-scan and then after the scan, and the new burst must retire as a duplicate.
    """
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    for latency, fill in ((248, 39), (300, 0)):
        golden.wait()
        base = rng.getrandbits(38)
        bits = rng.sample(range(38), 4)
        near = base ^ (1 << bits[0]) ^ (1 << bits[1])
        other = base ^ (1 << bits[2]) ^ (1 << bits[3])
        first = golden.write_pointer
        for index in range(3):
            golden.burst(base, 1000 + 10 * index, 0)
        for index in range(3):
            golden.burst(near, 900 + index, 0)
        while golden.write_pointer < fill:
            golden.random_burst(0)
        last = golden.write_pointer
        golden.burst(other, 1005, 0, decoded=True, latency=latency,
                     expect=("job", [last, first + 2, first + 1, first]))
        golden.burst(near, 1000, 0, expect=("duplicate", []),
                     former=("job", [last + 1, first + 5, first + 4, first + 3]))
    golden.write("late_duplicate")


def case_late_random(rng):
    """Runs of copies of many vessels, with decoded verdicts that land at random points of the next search.

    Each vessel's earlier copies lie far back in the ring, early in the scan, so a late verdict often
    changes rows that the next search has already compared.
    """
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    vessels = [(rng.getrandbits(38), rng.randrange(2250), rng.randrange(2)) for _ in range(24)]
    while golden.totals["bursts"] < 600:
        identity, slot, channel = rng.choice(vessels)
        for _ in range(rng.randrange(2, 5)):
            golden.burst(flip(identity, rng.randrange(3), rng), (slot + rng.randrange(30)) % 2250, 0,
                         rng.randrange(32), channel, decoded=rng.random() < 0.15, latency=rng.randrange(200, 330))
    if golden.late_differences < 10:
        raise AssertionError(f"only {golden.late_differences} searches depend on a late verdict")
    golden.write("late_random")


def case_collision(rng):
    """Sweep the start of the next burst over the cycle in which a duplicate retires."""
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    for delay in range(425, 465):
        identity = rng.getrandbits(38)
        bits = rng.sample(range(38), 4)
        copy = identity ^ (1 << bits[0]) ^ (1 << bits[1])
        golden.wait()
        golden.burst(identity, 500, 0, decoded=True)
        golden.wait()
        golden.burst(copy, 500, 0, expect=("duplicate", []))
        golden.delay(delay)
        golden.random_burst(0)
        golden.burst(copy ^ (1 << bits[2]) ^ (1 << bits[3]), 500, 0, expect=("duplicate", []))
    golden.write("collision")


def case_cut(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    golden.junk(13)
    base = rng.getrandbits(38)
    golden.cut(base, 10, 0, 40)
    golden.cut(base, 10, 0, 1)
    golden.burst(base, 10, 0, expect=("job", [0]))
    golden.junk(20)
    golden.cut(base, 11, 0, 76)
    golden.burst(base, 12, 0, expect=("job", [1, 0]))
    golden.cut(base, 11, 0, 9)
    golden.junk(3)
    golden.burst(rng.getrandbits(38), 12, 0, expect=("job", [2]))
    golden.write("cut")


def case_stall(rng):
    golden = Golden(rng)
    golden.config(3, 375, 16, 4)
    golden.stall(60, 40, 40)
    base = rng.getrandbits(38)
    for index in range(24):
        if index % 4 == 3:
            golden.burst(base, 900 + index, 0, decoded=index % 8 == 3)
        else:
            golden.random_burst()
    golden.write("stall")


def main():
    case_rules(random.Random(1))
    case_classes(random.Random(2))
    case_order(random.Random(3))
    case_recheck(random.Random(4))
    case_expiry(random.Random(5))
    case_cut(random.Random(6))
    case_stall(random.Random(7))
    case_window(random.Random(9), "window", 229)
    case_window(random.Random(9), "window_staged", 227)
    case_collision(random.Random(10))
    case_late_rows(random.Random(11))
    case_late_duplicate(random.Random(12))
    case_late_random(random.Random(13))
    case_ring(random.Random(8), "ring", 530, None)


if __name__ == "__main__":
    main()
