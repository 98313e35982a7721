from dataclasses import dataclass, field, replace

from model import engine
from model.formats import build_tag, message_word
from model.match import Thresholds, compare

ENTRIES = 512
FREE = 0
PENDING = 1
DECODED = 2
PERIOD_CYCLES = 1024
SNAPSHOTS = 7

REGISTER_CONTROL = 0x01
REGISTER_HAMMING_MAX = 0x04
REGISTER_SLOT_WINDOW = 0x05
REGISTER_DRIFT_RATE = 0x06
REGISTER_DOPPLER_TOLERANCE = 0x07
REGISTER_MAX_FLIP_WEIGHT = 0x08
REGISTER_AGE_PERIOD = 0x09
REGISTER_POSITION_RULE = 0x0A
COUNTER_NAMES = ("bursts", "cut_bursts", "duplicates", "jobs", "decoded", "failed", "latency_max")
COUNTER_BASE = 0x10


class Ageing:
    def __init__(self, period=720000, start_time=0):
        self.restart(period, start_time)

    def restart(self, period, start_time):
        self.period = period
        self.start_time = start_time
        self.period_ends = 0
        self.snapshots = []
        self.expired_count = 0

    def advance(self, time):
        if self.period == 0:
            return
        length = self.period * PERIOD_CYCLES
        while self.start_time + (self.period_ends + 1) * length <= time:
            self.period_ends += 1
            if len(self.snapshots) == SNAPSHOTS and self.snapshots[0] < ENTRIES:
                self.expired_count = ENTRIES - self.snapshots[0]
            else:
                self.expired_count = 0
            if len(self.snapshots) == SNAPSHOTS:
                self.snapshots.pop(0)
            self.snapshots.append(0)

    def tag_written(self):
        self.snapshots = [min(ENTRIES, count + 1) for count in self.snapshots]
        self.expired_count = max(0, self.expired_count - 1)

    def expired(self, entry, write_pointer):
        return (entry - write_pointer) % ENTRIES < self.expired_count


@dataclass
class Outcome:
    entry: int
    kind: str
    rows: list = field(default_factory=list)
    result: object = None
    message: int = None


class ChipModel:
    """Transaction-level model of the chip from tag write to verdict.

    Bursts are processed strictly in order, so each burst's search sees every
    verdict of the bursts before it. The chip gives the same outcome when the
    verdict of the last job lands while the next search runs: the search keeps
    seven combine candidates and drops those of that job at dispatch, and a row
    of that job that it matched with the same slot and channel makes the burst
    a duplicate. A duplicate needs no verdict, and a later verdict only adds
    decoded entries, so it stays a duplicate. No burst therefore has to wait for
    the chip to go idle; settled is accepted and changes nothing.
    """

    def __init__(self, eco=False, parts=False):
        # eco models the ECO chip, whose POSITION_RULE register resets to 1; parts the release 1.1 chip, on
        # which that register's bit 0 also enables the type 24 parts rule
        if parts and not eco:
            raise ValueError("the type 24 parts rule is a change of the ECO chip")
        self.eco = eco
        self.parts = parts
        self.reset()

    def reset(self):
        self.thresholds = Thresholds(position_rule=self.eco, parts_rule=self.parts)
        self.max_flip_weight = 4
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.messages = []
        self.core_reset(0)

    def core_reset(self, time):
        self.states = [FREE] * ENTRIES
        self.tags = [0] * ENTRIES
        self.rows = [None] * ENTRIES
        self.write_pointer = 0
        period = getattr(self, "ageing", None)
        self.ageing = Ageing(period.period if period else 720000, time)

    def write_register(self, address, value, time=0):
        if address == REGISTER_CONTROL and value & 2:
            self.core_reset(time)
        elif address == REGISTER_HAMMING_MAX:
            self.thresholds = replace(self.thresholds, hamming_max=value & 0x3F)
        elif address == REGISTER_SLOT_WINDOW:
            self.thresholds = replace(self.thresholds, slot_window=value & 0xFFF)
        elif address == REGISTER_DRIFT_RATE:
            self.thresholds = replace(self.thresholds, drift_rate=value & 0xFF)
        elif address == REGISTER_DOPPLER_TOLERANCE:
            self.thresholds = replace(self.thresholds, doppler_tolerance=value & 0xFF)
        elif address == REGISTER_MAX_FLIP_WEIGHT:
            self.max_flip_weight = value & 0xF
        elif address == REGISTER_AGE_PERIOD:
            self.ageing.restart(value & 0xFFFFFF, time)
        elif address == REGISTER_POSITION_RULE and self.eco:
            self.thresholds = replace(self.thresholds, position_rule=bool(value & 1))
        elif COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            self.counters[COUNTER_NAMES[address - COUNTER_BASE]] = 0

    def read_register(self, address):
        """Value that an SPI read of CONTROL or of an event counter returns at the ports.

        CONTROL reads 0: a read is served only after edge 7 of a later transfer, when the pulse of the
        write before it has ended. Clears and events act in the order of the calls. In the chip a clear
        in the cycle of an event acts first, as a clear called before the event does here, while the
        ports only show one change from the event's value to 0 as the clear moves later.
        """
        if address == REGISTER_CONTROL:
            return 0
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES) - 1:
            return self.counters[COUNTER_NAMES[address - COUNTER_BASE]]
        raise ValueError(f"register 0x{address:02x} is not read from the model")

    def cut_burst(self):
        self.states[self.write_pointer] = FREE
        self.counters["cut_bursts"] += 1

    def burst(self, header, codes, time=0, settled=False):
        entry = self.write_pointer
        self.states[entry] = FREE
        self.ageing.advance(time)

        tag = build_tag(header, codes)
        self.tags[entry] = tag
        self.rows[entry] = list(codes)
        self.states[entry] = PENDING
        self.write_pointer = (entry + 1) % ENTRIES
        self.ageing.tag_written()
        self.counters["bursts"] += 1

        kept, duplicate = self.search(entry, tag)
        return self.dispatch(entry, tag, kept, duplicate)

    def scan_order(self, entry):
        start = ((entry + 1) % ENTRIES) >> 1
        for step in range(ENTRIES // 2):
            address = (start + step) % (ENTRIES // 2)
            yield 2 * address
            yield 2 * address + 1

    def search(self, entry, tag):
        thresholds = self.thresholds
        kept = []
        duplicate = False
        for candidate in self.scan_order(entry):
            if candidate == entry or candidate == self.write_pointer:
                continue
            state = self.states[candidate]
            if state == FREE:
                continue
            if self.ageing.expired(candidate, self.write_pointer):
                continue
            matched, same_transmission = compare(tag, self.tags[candidate], thresholds)
            if not matched:
                continue
            if state == DECODED:
                if same_transmission:
                    duplicate = True
                continue
            kept.append((candidate, same_transmission))
            kept = kept[-3:]
        return kept, duplicate

    def dispatch(self, entry, tag, kept, duplicate):
        rows = [entry]
        if not duplicate:
            for candidate, same_transmission in reversed(kept):
                if self.states[candidate] == PENDING:
                    rows.append(candidate)
                elif self.states[candidate] == DECODED and same_transmission:
                    duplicate = True
        if duplicate:
            self.states[entry] = DECODED
            self.counters["duplicates"] += 1
            return Outcome(entry, "duplicate")

        self.counters["jobs"] += 1
        result = engine.decode([self.rows[row] for row in rows], self.max_flip_weight)
        if not result.decoded:
            self.counters["failed"] += 1
            return Outcome(entry, "failed", rows, result)

        for row in rows:
            self.states[row] = DECODED
        self.counters["decoded"] += 1
        word = message_word(tag, len(rows), result.weight, entry, result.data)
        self.messages.append(word)
        return Outcome(entry, "decoded", rows, result, word)
