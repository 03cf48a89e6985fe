# Weight words and buffers

WEIGHT_BITS = 14
WEIGHT_MIN = -(1 << (WEIGHT_BITS - 1))
WEIGHT_MAX = (1 << (WEIGHT_BITS - 1)) - 1


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weight_address(buffer, slot, port_code, pair):
    return (buffer & 1) << 8 | (slot & 0xF) << 4 | (port_code & 3) << 2 | (pair & 3)


def pack_weight_word(even, odd, filler=0):
    """Word of two complex weights (I, Q): antenna 2j in bits 27:0, antenna 2j + 1 in 55:28."""
    return (
        to_field(even[0], 14)
        | to_field(even[1], 14) << 14
        | to_field(odd[0], 14) << 28
        | to_field(odd[1], 14) << 42
        | (filler & 0xFF) << 56
    )


def unpack_weight_word(word):
    return (
        (from_field(word, 14), from_field(word >> 14, 14)),
        (from_field(word >> 28, 14), from_field(word >> 42, 14)),
    )


def weight_groups(records):
    """Split weight records (last, address, data) into groups per buffer, in order."""
    groups = ([], [])
    current = ([], [])
    for last, address, data in records:
        buffer = address >> 8
        current[buffer].append((address & 0xFF, data))
        if last:
            groups[buffer].append(current[buffer])
            current = tuple([] if b == buffer else current[b] for b in range(2))
    if current[0] or current[1]:
        raise ValueError("weight writes after the last wt_last of their buffer")
    return groups
