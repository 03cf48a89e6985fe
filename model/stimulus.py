# Stimulus builder for test cases

import random

import config as cfg
from block import (AXI_CFG_RESET, AXI_HOLD, AXI_RELEASE, AXI_WAIT_BEATS, AXI_WAIT_CYCLES, AXI_WRITE,
                   Block)
from descriptors import LEVELS, Header, pack_payload
from memh import write_case
from weights import WEIGHT_MAX, WEIGHT_MIN, pack_weight_word, weight_address

CRS_CODES = {1: 0, 2: 1, 4: 2}
PAIR_CODES = {2: 0, 4: 1, 8: 2}
# Wait after a commit before descriptors may start, in core cycles; long enough for validation
COMMIT_SETTLE_CYCLES = 500


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.axi = []
        self.weights = []
        self.descriptors = []

    # AXI records

    def write_register(self, address, data):
        self.axi.append((AXI_WRITE, address, data))

    def configure(self, cell_id, crs_ports, start_symbol, sets, csi_bitmap=0, csi_subframes=0, filler=False):
        """Write every cell and set register; sets holds (distributed, prbs, n_id) or None per set."""
        def noise(mask):
            return self.rng.getrandbits(32) & mask if filler else 0

        self.write_register(cfg.REG_CELL,
                            cell_id | CRS_CODES[crs_ports] << 9 | start_symbol << 12 | noise(0xFFFF8800))
        self.write_register(cfg.REG_CSI, csi_bitmap | csi_subframes << 16 | noise(0xFC000000))
        for index, set_fields in enumerate(sets):
            if set_fields is None:
                self.write_register(cfg.REG_SET[index], noise(0xFE00FFF0))
                continue
            distributed, prbs, n_id = set_fields
            word = 1 | int(distributed) << 1 | PAIR_CODES[len(prbs)] << 2 | n_id << 16
            self.write_register(cfg.REG_SET[index], word | noise(0xFE00FFF0))
            entries = list(prbs) + [0] * (8 - len(prbs))
            for half, address in enumerate((cfg.REG_SET_PRB_A[index], cfg.REG_SET_PRB_B[index])):
                packed = 0
                for position in range(4):
                    packed |= entries[4 * half + position] << (8 * position)
                self.write_register(address, packed | noise(0x80808080))

    def commit(self, time):
        self.write_register(cfg.REG_COMMIT, time // 10 | (time % 10) << 16)

    def wait_cycles(self, cycles):
        self.axi.append((AXI_WAIT_CYCLES, 0, cycles))

    def release(self):
        self.axi.append((AXI_RELEASE, 0, 0))

    def wait_beats(self, beats):
        self.axi.append((AXI_WAIT_BEATS, 0, beats))

    def hold(self, beat):
        """Stop the descriptor driver before descriptor beat, until the next release."""
        self.axi.append((AXI_HOLD, 0, beat))

    def cfg_reset(self):
        self.axi.append((AXI_CFG_RESET, 0, 0))

    def setup(self, time, *args, **kwargs):
        """Initial configuration, committed for time, then the descriptor release."""
        self.configure(*args, **kwargs)
        self.commit(time)
        self.wait_cycles(COMMIT_SETTLE_CYCLES)
        self.release()

    # Weights

    def random_weight(self):
        return self.rng.randint(WEIGHT_MIN, WEIGHT_MAX), self.rng.randint(WEIGHT_MIN, WEIGHT_MAX)

    def add_weights(self, time, slots, extreme=()):
        """All 16 words of slots 0 to slots - 1 for the subframe at time, wt_last on the final one.

        extreme lists (slot, port code) whose eight weights are all -8192 - 8192j, which drives
        the DMRS sum of two such ports into saturation.
        """
        buffer = (time % 10) % 2
        words = []
        for slot in range(slots):
            for port in range(4):
                for pair in range(4):
                    if (slot, port) in extreme:
                        even = odd = (WEIGHT_MIN, WEIGHT_MIN)
                    else:
                        even, odd = self.random_weight(), self.random_weight()
                    data = pack_weight_word(even, odd, self.rng.getrandbits(8))
                    words.append([0, weight_address(buffer, slot, port, pair), data])
        if not words:
            words.append([0, weight_address(buffer, 0, 0, 0), pack_weight_word((0, 0), (0, 0))])
        words[-1][0] = 1
        self.weights.extend(tuple(word) for word in words)

    # Descriptors

    def header(self, time, set_index, level, ecce, rnti, length, last, al_code=None, reserved=0):
        code = LEVELS.index(level) if al_code is None else al_code
        return Header(rnti, set_index, code, ecce, length, time % 10, time // 10, last, reserved).pack()

    def dci(self, time, set_index, level, ecce, rnti=None, length=None, last=False, al_code=None,
            filler=True):
        """Append one descriptor with random RNTI, payload and don't-care bits unless given."""
        rnti = self.rng.getrandbits(16) if rnti is None else rnti
        length = self.rng.randint(1, 64) if length is None else length
        reserved = self.rng.getrandbits(17) if filler else 0
        payload_bits = [self.rng.getrandbits(1) for _ in range(min(length, 64))]
        noise = self.rng.getrandbits(64) if filler else 0
        self.descriptors.append((1, self.header(time, set_index, level, ecce, rnti, length, last,
                                                al_code, reserved)))
        self.descriptors.append((0, pack_payload(payload_bits, noise)))

    def raw(self, first, word):
        self.descriptors.append((first, word))

    # Results

    def run(self, grid_seed=0):
        return Block(grid_seed).run(self.axi, self.weights, self.descriptors)

    def write(self, folder, result, sticky=True):
        producing = sum(1 for record in result.subframes if record.beats)
        write_case(folder, self.axi, self.weights, self.descriptors, result.beats, producing,
                   (result.error, result.count) if sticky else None)
