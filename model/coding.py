# DCI channel coding

CRC16_POLY = 0x1021
CONV_TAPS = (
    (0, 2, 3, 5, 6),  # 133 octal
    (0, 1, 2, 3, 6),  # 171 octal
    (0, 1, 2, 4, 6),  # 165 octal
)
COLUMN_PERMUTATION = (
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
)
COLUMNS = 32


def crc16_parity(bits):
    """Return p(0) to p(15) for the message a(0), a(1), ..."""
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC16_POLY
    return [(register >> (15 - k)) & 1 for k in range(16)]


def attach_crc(payload_bits, rnti):
    parity = crc16_parity(payload_bits)
    mask = [(rnti >> (15 - k)) & 1 for k in range(16)]
    return list(payload_bits) + [p ^ m for p, m in zip(parity, mask)]


def conv_encode(bits):
    """Tail-biting rate-1/3 code: three streams d0, d1, d2 of length K."""
    length = len(bits)
    streams = []
    for taps in CONV_TAPS:
        stream = []
        for k in range(length):
            value = 0
            for delay in taps:
                value ^= bits[(k - delay) % length]
            stream.append(value)
        streams.append(stream)
    return streams


def subblock_interleave(stream):
    """Return the interleaved stream of 32 R positions, None at dummy positions."""
    rows = -(-len(stream) // COLUMNS)
    dummies = rows * COLUMNS - len(stream)
    matrix = [None] * dummies + list(stream)
    output = []
    for column in COLUMN_PERMUTATION:
        for row in range(rows):
            output.append(matrix[row * COLUMNS + column])
    return output


def circular_buffer(bits):
    """Coded bits of one DCI in circular buffer order, dummy positions removed (3 K bits)."""
    buffer = []
    for stream in conv_encode(bits):
        buffer.extend(bit for bit in subblock_interleave(stream) if bit is not None)
    return buffer


def rate_match(buffer, count):
    return [buffer[j % len(buffer)] for j in range(count)]


def encode_dci(payload_bits, rnti, count):
    """Rate-matched bits e(0) to e(count - 1) of one DCI."""
    return rate_match(circular_buffer(attach_crc(payload_bits, rnti)), count)


def scramble(bits, sequence):
    return [bit ^ sequence[i] for i, bit in enumerate(bits)]
