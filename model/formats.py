BURST_NIBBLES = 154
HEADER_NIBBLES = 16
SOFT_BITS = 184
DATA_BITS = 168
SOFT_FIELD_WIDTH = 3 * SOFT_BITS
BURST_BYTES = BURST_NIBBLES // 2
STRIPS = 9
MESSAGE_NIBBLES = 58
SLOTS = 2250


def soft_value(code):
    hard = (code >> 2) & 1
    magnitude = 2 * (code & 3) + 1
    return magnitude if hard else -magnitude


def soft_code(hard, reliability):
    if not 0 <= reliability <= 3:
        raise ValueError("reliability out of range")
    return ((hard & 1) << 2) | reliability


def hard_decision(code):
    return (code >> 2) & 1


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_header(slot, doppler, beam, channel, reserved=0):
    if not 0 <= slot < 4096:
        raise ValueError("slot out of range")
    if not 0 <= beam < 32:
        raise ValueError("beam out of range")
    header = slot
    header |= (doppler & 0xFF) << 12
    header |= beam << 20
    header |= (channel & 1) << 25
    header |= (reserved & ((1 << 38) - 1)) << 26
    return header


def unpack_header(header):
    return {
        "slot": header & 0xFFF,
        "doppler": to_signed8(header >> 12),
        "beam": (header >> 20) & 0x1F,
        "channel": (header >> 25) & 1,
    }


def pack_soft_field(codes):
    if len(codes) != SOFT_BITS:
        raise ValueError("a burst holds 184 soft values")
    field = 0
    for index, code in enumerate(codes):
        field |= (code & 7) << (3 * index)
    return field


def unpack_soft_field(field):
    return [(field >> (3 * index)) & 7 for index in range(SOFT_BITS)]


def burst_vector(header, codes):
    return header | (pack_soft_field(codes) << 64)


def burst_nibbles(header, codes):
    vector = burst_vector(header, codes)
    return [(vector >> (4 * n)) & 0xF for n in range(BURST_NIBBLES)]


def burst_bytes(header, codes):
    vector = burst_vector(header, codes)
    return [(vector >> (8 * k)) & 0xFF for k in range(BURST_BYTES)]


def frame_row(codes):
    return pack_soft_field(codes)


def frame_strips(codes):
    row = frame_row(codes)
    return [(row >> (64 * k)) & ((1 << 64) - 1) for k in range(STRIPS)]


def build_tag(header, codes):
    fields = unpack_header(header)
    tag = 0
    for j in range(38):
        tag |= hard_decision(codes[j]) << (37 - j)
    tag |= fields["slot"] << 38
    tag |= (fields["doppler"] & 0xFF) << 50
    tag |= fields["beam"] << 58
    tag |= fields["channel"] << 63
    return tag


def tag_fields(tag):
    return {
        "identity": tag & ((1 << 38) - 1),
        "slot": (tag >> 38) & 0xFFF,
        "doppler": to_signed8(tag >> 50),
        "beam": (tag >> 58) & 0x1F,
        "channel": (tag >> 63) & 1,
    }


def message_word(tag, copies, weight, entry, data_bits):
    fields = tag_fields(tag)
    header = fields["slot"]
    header |= (fields["doppler"] & 0xFF) << 12
    header |= fields["beam"] << 20
    header |= fields["channel"] << 25
    header |= (copies & 7) << 26
    header |= (weight & 0xF) << 29
    header |= (entry & 0x1FF) << 33
    word = header
    for index, bit in enumerate(data_bits):
        word |= (bit & 1) << (64 + index)
    return word


def message_nibbles(word):
    return [(word >> (4 * k)) & 0xF for k in range(MESSAGE_NIBBLES)]
