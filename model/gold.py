# Gold sequence

from functools import lru_cache

NC = 1600
MASK31 = (1 << 31) - 1


def _step(x1, x2):
    new1 = (x1 ^ (x1 >> 3)) & 1
    new2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
    return (x1 >> 1) | (new1 << 30), (x2 >> 1) | (new2 << 30)


@lru_cache(maxsize=256)
def gold_sequence(c_init, length):
    """Return c(0) to c(length - 1) of TS 36.211 section 7.2 as a tuple of bits."""
    x1 = 1
    x2 = c_init & MASK31

    # Skip the first NC outputs
    for _ in range(NC):
        x1, x2 = _step(x1, x2)

    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1, x2 = _step(x1, x2)
    return tuple(bits)
