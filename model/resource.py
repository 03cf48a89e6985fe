# EREG and ECCE mapping

SYMBOLS = 14
SUBCARRIERS = 12
DMRS_SYMBOLS = (5, 6, 12, 13)
DMRS_SUBCARRIERS = (0, 1, 5, 6, 10, 11)

# Four-port CSI-RS configurations by bitmap bit: (configuration, k', first symbol)
CSI_RS_CONFIGS = (
    (0, 9, 5), (1, 11, 9), (2, 9, 9), (3, 7, 9),
    (4, 9, 12), (5, 8, 5), (6, 10, 9), (7, 8, 9),
    (8, 6, 9), (9, 8, 12), (20, 11, 8), (21, 9, 8),
    (22, 7, 8), (23, 10, 8), (24, 8, 8), (25, 6, 8),
)


def is_dmrs(symbol, subcarrier):
    return symbol in DMRS_SYMBOLS and subcarrier in DMRS_SUBCARRIERS


def _number_eregs():
    ereg_of = {}
    members = [[] for _ in range(16)]
    index = 0
    for symbol in range(SYMBOLS):
        for subcarrier in range(SUBCARRIERS):
            if is_dmrs(symbol, subcarrier):
                continue
            ereg_of[(symbol, subcarrier)] = (index % 16, index // 16)
            members[index % 16].append((symbol, subcarrier))
            index += 1
    return ereg_of, members


# (symbol, subcarrier) -> (EREG, element number within the EREG)
EREG_OF, EREG_MEMBERS = _number_eregs()


def ecce_eregs(ecce, set_config):
    """The four (entry, EREG) pairs of one ECCE of a set."""
    pairs = set_config.pairs
    if set_config.distributed:
        step = max(1, pairs // 4)
        return [((ecce + j * step) % pairs, ecce // pairs + 4 * j) for j in range(4)]
    return [(ecce // 4, ecce % 4 + 4 * j) for j in range(4)]


def crs_positions(config):
    shift = config.cell_id % 6
    positions = set()
    for symbol in (0, 4, 7, 11, 1, 8):
        for subcarrier in range(SUBCARRIERS):
            if config.crs_ports == 1:
                if symbol in (0, 7):
                    hit = subcarrier % 6 == shift
                elif symbol in (4, 11):
                    hit = subcarrier % 6 == (shift + 3) % 6
                else:
                    hit = False
            elif config.crs_ports == 2:
                hit = symbol in (0, 4, 7, 11) and subcarrier % 3 == shift % 3
            else:
                hit = subcarrier % 3 == shift % 3
            if hit:
                positions.add((symbol, subcarrier))
    return positions


def csi_rs_positions(config, subframe):
    positions = set()
    if not (config.csi_subframes >> subframe) & 1:
        return positions
    for bit, (_, k_prime, symbol) in enumerate(CSI_RS_CONFIGS):
        if (config.csi_bitmap >> bit) & 1:
            for l in (symbol, symbol + 1):
                positions.add((l, k_prime))
                positions.add((l, k_prime - 6))
    return positions


def skipped_positions(config, subframe):
    """Elements that never carry EPDCCH in this subframe: control region, CRS and CSI-RS."""
    positions = {(l, k) for l in range(config.start_symbol) for k in range(SUBCARRIERS)}
    return positions | crs_positions(config) | csi_rs_positions(config, subframe)


def localized_port(first_ecce, level, rnti):
    return first_ecce % 4 + rnti % min(level, 4)


def candidate(config, subframe, set_index, level, first_ecce, rnti):
    """EREGs of a candidate and its elements in transmission order.

    Returns (eregs, elements): eregs is a set of (entry, EREG), elements a list of
    (entry, symbol, subcarrier, port code) with port code = port less 107.
    """
    set_config = config.sets[set_index]
    eregs = set()
    for ecce in range(first_ecce, first_ecce + level):
        eregs.update(ecce_eregs(ecce, set_config))

    skipped = skipped_positions(config, subframe)
    port = localized_port(first_ecce, level, rnti)
    entries = sorted({entry for entry, _ in eregs})
    elements = []
    for symbol in range(SYMBOLS):
        for entry in entries:
            for subcarrier in range(SUBCARRIERS):
                if is_dmrs(symbol, subcarrier) or (symbol, subcarrier) in skipped:
                    continue
                ereg, number = EREG_OF[(symbol, subcarrier)]
                if (entry, ereg) not in eregs:
                    continue
                if set_config.distributed:
                    port = 0 if number % 2 == 0 else 2
                elements.append((entry, symbol, subcarrier, port))
    return eregs, elements
