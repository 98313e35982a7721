from dataclasses import dataclass, field

from model import crc
from model.formats import DATA_BITS, SOFT_BITS, soft_value

SATURATION = 15
CHASE_POSITIONS = 8


@dataclass
class Result:
    decoded: bool
    weight: int
    copies: int
    data: list
    pattern: int = 0
    syndrome: int = 0
    least_reliable: list = field(default_factory=list)
    sums: list = field(default_factory=list)


def saturate(value):
    return max(-SATURATION, min(SATURATION, value))


def combine(rows):
    sums = [soft_value(code) for code in rows[0]]
    for row in rows[1:]:
        sums = [saturate(total + soft_value(code)) for total, code in zip(sums, row)]
    return sums


def least_reliable(sums):
    order = sorted(range(SOFT_BITS), key=lambda index: (abs(sums[index]), index))
    return order[:CHASE_POSITIONS]


def accepted_pattern(syndrome, positions, max_flip_weight):
    limit = min(max_flip_weight, CHASE_POSITIONS)
    best = None
    for pattern in range(1 << CHASE_POSITIONS):
        weight = bin(pattern).count("1")
        if weight > limit:
            continue
        change = 0
        for rank in range(CHASE_POSITIONS):
            if pattern >> rank & 1:
                change ^= crc.COLUMNS[positions[rank]]
        if change != syndrome:
            continue
        if best is None or (weight, pattern) < best:
            best = (weight, pattern)
    return best


def decode(rows, max_flip_weight):
    if not 1 <= len(rows) <= 4:
        raise ValueError("a job holds one to four rows")
    sums = combine(rows)
    bits = [1 if total > 0 else 0 for total in sums]
    positions = least_reliable(sums)
    syndrome = crc.syndrome(bits)
    best = accepted_pattern(syndrome, positions, max_flip_weight)
    if best is None:
        return Result(False, 0, len(rows), bits[:DATA_BITS], 0, syndrome, positions, sums)
    weight, pattern = best
    corrected = list(bits)
    for rank in range(CHASE_POSITIONS):
        if pattern >> rank & 1:
            corrected[positions[rank]] ^= 1
    return Result(True, weight, len(rows), corrected[:DATA_BITS], pattern, syndrome, positions, sums)
