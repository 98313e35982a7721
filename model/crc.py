PRESET = 0xFFFF
POLYNOMIAL_REFLECTED = 0x8408
GOOD_RESIDUE = 0xF0B8


def run_register(bits, register=PRESET):
    for bit in bits:
        feedback = (register ^ bit) & 1
        register >>= 1
        if feedback:
            register ^= POLYNOMIAL_REFLECTED
    return register


def frame_check_sequence(data_bits):
    complement = run_register(data_bits) ^ 0xFFFF
    return [(complement >> k) & 1 for k in range(16)]


def append_fcs(data_bits):
    return list(data_bits) + frame_check_sequence(data_bits)


def syndrome(bits):
    return run_register(bits) ^ GOOD_RESIDUE


def columns(length=184):
    table = []
    for index in range(length):
        unit = [0] * length
        unit[index] = 1
        table.append(run_register(unit, register=0))
    return table


COLUMNS = columns()
