# DMRS of ports 107 to 110

from gold import gold_sequence

N_RB_MAX = 110
SEQUENCE_LENGTH = 2 * (3 * 3 * N_RB_MAX + 3 * N_RB_MAX)
COVER_CODES = (
    (1, 1, 1, 1),    # 107
    (1, -1, 1, -1),  # 108
    (1, 1, 1, 1),    # 109
    (1, -1, 1, -1),  # 110
)
DMRS_SYMBOL_INDEX = {5: 0, 6: 1, 12: 2, 13: 3}


def dmrs_c_init(subframe, n_id):
    return (subframe + 1) * (2 * n_id + 1) * (1 << 16) + 2


def cdm_ports(subcarrier):
    """Port codes (port less 107) that share the DMRS position at this subcarrier."""
    return (0, 1) if subcarrier in (1, 6, 11) else (2, 3)


def dmrs_signs(subframe, n_id, prb, port_code, symbol, subcarrier):
    """(sign of I, sign of Q) of one DMRS element of one port."""
    sequence = gold_sequence(dmrs_c_init(subframe, n_id), SEQUENCE_LENGTH)
    l_prime = DMRS_SYMBOL_INDEX[symbol]
    m_prime = subcarrier // 5
    r = 3 * N_RB_MAX * l_prime + 3 * prb + m_prime
    cover = COVER_CODES[port_code]
    weight = cover[l_prime] if (m_prime + prb) % 2 == 0 else cover[3 - l_prime]
    return weight * (1 - 2 * sequence[2 * r]), weight * (1 - 2 * sequence[2 * r + 1])
