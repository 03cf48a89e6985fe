# Configuration registers and commit

from dataclasses import dataclass, field

ID_VALUE = 0x45504443
TIME_WRAP = 10240
TIME_HALF = 5120

REG_ID = 0x000
REG_CELL = 0x004
REG_CSI = 0x008
REG_SET = (0x010, 0x020)
REG_SET_PRB_A = (0x014, 0x024)
REG_SET_PRB_B = (0x018, 0x028)
REG_COMMIT = 0x030
REG_COMMIT_STAT = 0x034
REG_STATUS = 0x040
REG_ERROR = 0x044
REG_COUNT = 0x048

WRITE_MASKS = {
    REG_CELL: 0x000077FF,
    REG_CSI: 0x03FFFFFF,
    REG_SET[0]: 0x01FF000F,
    REG_SET_PRB_A[0]: 0x7F7F7F7F,
    REG_SET_PRB_B[0]: 0x7F7F7F7F,
    REG_SET[1]: 0x01FF000F,
    REG_SET_PRB_A[1]: 0x7F7F7F7F,
    REG_SET_PRB_B[1]: 0x7F7F7F7F,
    REG_COMMIT: 0x000F03FF,
}
DEFAULTS = {address: 0 for address in WRITE_MASKS}
DEFAULTS[REG_CELL] = 2 << 12

CRS_PORTS = {0: 1, 1: 2, 2: 4}
SET_PAIRS = {0: 2, 1: 4, 2: 8}

ERROR_OVERFLOW = 0
ERROR_FRAMING = 1
ERROR_ABORT = 2
ERROR_SKIP_SET = 3
ERROR_SKIP_LEVEL = 4
ERROR_SKIP_ECCE = 5
ERROR_SKIP_OVERLAP = 6
ERROR_SKIP_LENGTH = 7
ERROR_EMPTY = 8
ERROR_COMMIT = 9


@dataclass(frozen=True)
class SetConfig:
    enabled: bool = False
    distributed: bool = False
    pairs: int = 2
    n_id: int = 0
    prbs: tuple = ()

    @property
    def ecces(self):
        return 4 * self.pairs


@dataclass(frozen=True)
class Config:
    cell_id: int = 0
    crs_ports: int = 1
    start_symbol: int = 2
    csi_bitmap: int = 0
    csi_subframes: int = 0
    sets: tuple = (SetConfig(), SetConfig())
    slots: tuple = field(default=())

    def slot_of(self, set_index, entry):
        return self.slots.index((self.sets[set_index].prbs[entry], set_index, entry))


DEFAULT_CONFIG = Config()


def register_fields(registers):
    cell = registers[REG_CELL]
    csi = registers[REG_CSI]
    fields = {
        "cell_id": cell & 0x1FF,
        "crs_code": (cell >> 9) & 3,
        "start_symbol": (cell >> 12) & 7,
        "csi_bitmap": csi & 0xFFFF,
        "csi_subframes": (csi >> 16) & 0x3FF,
        "sets": [],
    }
    for index in range(2):
        word = registers[REG_SET[index]]
        prb_words = (registers[REG_SET_PRB_A[index]], registers[REG_SET_PRB_B[index]])
        entries = [(prb_words[e // 4] >> (8 * (e % 4))) & 0x7F for e in range(8)]
        fields["sets"].append({
            "enabled": bool(word & 1),
            "distributed": bool((word >> 1) & 1),
            "nprb_code": (word >> 2) & 3,
            "n_id": (word >> 16) & 0x1FF,
            "entries": entries,
        })
    return fields


def validate(registers):
    """Return the Config that the registers describe, or None when a commit must reject them."""
    fields = register_fields(registers)
    if fields["crs_code"] not in CRS_PORTS:
        return None
    if not 1 <= fields["start_symbol"] <= 4:
        return None

    sets = []
    used = set()
    for set_fields in fields["sets"]:
        if not set_fields["enabled"]:
            sets.append(SetConfig())
            continue
        if set_fields["nprb_code"] not in SET_PAIRS:
            return None
        pairs = SET_PAIRS[set_fields["nprb_code"]]
        prbs = tuple(set_fields["entries"][:pairs])
        if any(prb >= 100 for prb in prbs):
            return None
        if any(prbs[e + 1] <= prbs[e] for e in range(pairs - 1)):
            return None
        if used & set(prbs):
            return None
        used |= set(prbs)
        sets.append(SetConfig(True, set_fields["distributed"], pairs, set_fields["n_id"], prbs))

    slots = sorted(
        (prb, index, entry)
        for index, set_config in enumerate(sets)
        for entry, prb in enumerate(set_config.prbs)
    )
    return Config(
        cell_id=fields["cell_id"],
        crs_ports=CRS_PORTS[fields["crs_code"]],
        start_symbol=fields["start_symbol"],
        csi_bitmap=fields["csi_bitmap"],
        csi_subframes=fields["csi_subframes"],
        sets=tuple(sets),
        slots=tuple(slots),
    )


def commit_time(word):
    return 10 * (word & 0x3FF) + ((word >> 16) & 0xF)


class CfgSide:
    """Register file, pending and active configurations."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Defaults of a cfg reset, which also clears the commit-rejected bit."""
        self.registers = dict(DEFAULTS)
        self.pending = None
        self.active = DEFAULT_CONFIG
        self.rejected = False

    def write(self, address, data):
        if address not in WRITE_MASKS:
            return
        self.registers[address] = data & WRITE_MASKS[address]
        if address == REG_COMMIT:
            self.commit()

    def commit(self):
        config = validate(self.registers)
        if config is None:
            self.rejected = True
            return
        self.pending = (config, commit_time(self.registers[REG_COMMIT]))

    def snapshot(self, time):
        if self.pending is not None:
            config, start = self.pending
            if (time - start) % TIME_WRAP < TIME_HALF:
                self.active = config
                self.pending = None
        return self.active

    def state(self):
        return (tuple(sorted(self.registers.items())), self.pending, self.active, self.rejected)
