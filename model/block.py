# Transaction-level model of the block

import bisect
import copy
import random
from dataclasses import dataclass, field

import config as cfg
from coding import encode_dci, scramble
from descriptors import DescriptorQueue, unpack_payload
from dmrs import cdm_ports, dmrs_signs
from gold import gold_sequence
from resource import EREG_OF, SUBCARRIERS, SYMBOLS, candidate, is_dmrs, skipped_positions
from weights import unpack_weight_word, weight_groups

ANTENNAS = 8
AXI_WRITE = 0
AXI_WAIT_BEATS = 1
AXI_WAIT_CYCLES = 2
AXI_RELEASE = 3
AXI_CFG_RESET = 4
AXI_CORE_RESET = 5
AXI_HOLD = 6

# An AXI group that waits for beat N must finish before the drain holding beat N ends,
# so at least this many beats of that drain must follow beat N.
COMMIT_MARGIN_BEATS = 400


class TimingDependent(Exception):
    """The outcome of a case would depend on cycle timing that the block does not fix."""


@dataclass
class DciOutcome:
    index: int
    header: object
    reasons: list
    candidate_bits: set
    bit_count: int = 0
    slots: tuple = ()


@dataclass
class SubframeRecord:
    time: int
    half: int
    config: object
    aborted: bool
    beats: int = 0
    dcis: list = field(default_factory=list)
    used_slots: set = field(default_factory=set)


@dataclass
class Result:
    beats: list
    error: int
    count: int
    subframes: list
    saturations: int


def saturate(value):
    return max(-32768, min(32767, value))


def rotate(weight, sign_i, sign_q):
    wi, wq = weight
    return wi * sign_i - wq * sign_q, wi * sign_q + wq * sign_i


def split_axi(records):
    """Records run before the first descriptor release, the hold points, and the later groups.

    Each later group is led by a beat wait and may end with a release of the held descriptors.
    """
    kinds = [kind for kind, _, _ in records]
    if AXI_CORE_RESET in kinds:
        raise ValueError("a core reset inside a case is not modelled")
    if AXI_RELEASE not in kinds:
        before, after = records, []
    else:
        cut = kinds.index(AXI_RELEASE)
        before, after = records[:cut], records[cut + 1:]
    if any(kind == AXI_WAIT_BEATS for kind, _, _ in before):
        raise ValueError("a beat wait before the descriptor release never ends")
    holds = [data for kind, _, data in before if kind == AXI_HOLD]
    if holds != sorted(set(holds)) or (holds and holds[0] == 0):
        raise ValueError("hold points must be distinct, ascending and after beat 0")

    groups = []
    for kind, address, data in after:
        if kind == AXI_HOLD:
            raise ValueError("a hold after the first descriptor release")
        if kind == AXI_WAIT_BEATS:
            groups.append([data, []])
        elif not groups:
            raise TimingDependent("AXI record after the release without a beat wait")
        elif groups[-1][1] and groups[-1][1][-1][0] == AXI_RELEASE:
            raise TimingDependent("AXI record after a second release without a beat wait")
        elif kind in (AXI_WRITE, AXI_CFG_RESET, AXI_RELEASE):
            groups[-1][1].append((kind, address, data))

    releases = sum(1 for _, actions in groups for kind, _, _ in actions if kind == AXI_RELEASE)
    if releases != len(holds) or (holds and AXI_RELEASE not in kinds):
        raise ValueError("every hold point needs its own later release")
    return before, holds, groups


class Block:
    def __init__(self, grid_seed=0):
        rng = random.Random(grid_seed)
        self.grid = [[rng.getrandbits(32) for _ in range(256)] for _ in range(4)]
        self.weight_ram = [[None] * 256 for _ in range(2)]
        self.occupied_eregs = [set(), set()]
        self.occupied_ports = [set(), set()]
        self.cfg = cfg.CfgSide()
        self.errors = 0
        self.completed = 0
        self.mapped = 0
        self.saturations = 0
        self.released = 0

    # Configuration side

    def _snapshot(self, time, groups, done_beats, previous_beats, drain_ends):
        """Take the snapshot of subframe time, with the AXI groups that may run around it."""
        while groups and groups[0][0] <= done_beats:
            self._run_group(groups.pop(0), drain_ends)
        if groups and groups[0][0] <= previous_beats:
            if len(groups) > 1 and groups[1][0] <= previous_beats:
                raise TimingDependent("two AXI groups may run around one snapshot")
            group = groups.pop(0)
            early = copy.deepcopy(self.cfg)
            self._run_group(group, drain_ends, side=early)
            early_config = early.snapshot(time)
            config = self.cfg.snapshot(time)
            self._run_group(group, drain_ends)
            if early_config != config or early.state() != self.cfg.state():
                raise TimingDependent(f"snapshot of time {time} depends on when a commit lands")
            return config
        return self.cfg.snapshot(time)

    def _run_group(self, group, drain_ends, side=None):
        threshold, actions = group
        end = next((end for end in drain_ends if end >= threshold), None)
        if end is not None and end - threshold < COMMIT_MARGIN_BEATS:
            raise TimingDependent(f"AXI group after beat {threshold} may land after its drain ends")
        target = side or self.cfg
        for kind, address, data in actions:
            if kind == AXI_WRITE:
                target.write(address, data)
            elif kind == AXI_CFG_RESET:
                target.reset()
            elif kind == AXI_RELEASE and side is None:
                self.released += 1

    def _release_segment(self, segment, groups, drain_ends, holds, subframes, per_subframe):
        """Run the AXI groups up to the release of descriptor segment, which comes before its snapshots."""
        while self.released < segment:
            if not groups:
                raise ValueError(f"descriptor segment {self.released + 1} is never released")
            group = groups.pop(0)
            start = holds[self.released]
            available = sum(beats for record, beats in zip(subframes, per_subframe) if record.end_beat < start)
            if group[0] > available:
                raise ValueError(f"AXI wait for beat {group[0]} needs descriptors held before beat {start}")
            self._run_group(group, drain_ends)

    # Encoding and mapping

    def _check(self, header, config, accepted, defined):
        """Failing checks in the order of the error bits, and every bit that one of them could set."""
        set_config = config.sets[header.set_index]
        if not set_config.enabled:
            return [cfg.ERROR_SKIP_SET], {cfg.ERROR_SKIP_SET}
        reasons = []
        level = header.level
        if level is None or level > set_config.ecces:
            reasons.append(cfg.ERROR_SKIP_LEVEL)
        ecces = set()
        if level is not None:
            ecces = set(range(header.ecce, header.ecce + level))
            if header.ecce % level or header.ecce + level > set_config.ecces:
                reasons.append(cfg.ERROR_SKIP_ECCE)
            if ecces & accepted[header.set_index]:
                reasons.append(cfg.ERROR_SKIP_OVERLAP)
        if not 1 <= header.length <= 64:
            reasons.append(cfg.ERROR_SKIP_LENGTH)

        candidate_bits = set(reasons)
        if ecces & defined[header.set_index] and not reasons:
            raise TimingDependent("a DCI overlaps only the ECCEs of a skipped DCI")
        if ecces & defined[header.set_index]:
            candidate_bits.add(cfg.ERROR_SKIP_OVERLAP)
        return reasons, candidate_bits

    def _map(self, record, header, payload, config, half):
        set_config = config.sets[header.set_index]
        eregs, elements = candidate(
            config, record.time % 10, header.set_index, header.level, header.ecce, header.rnti
        )
        count = 2 * len(elements)
        bits = encode_dci(unpack_payload(payload, header.length), header.rnti, count)
        sequence = gold_sequence(512 * (record.time % 10) + set_config.n_id, count)
        bits = scramble(bits, sequence)

        for entry, ereg in eregs:
            self.occupied_eregs[half].add((config.slot_of(header.set_index, entry), ereg))

        slots = set()
        for i, (entry, symbol, subcarrier, port) in enumerate(elements):
            slot = config.slot_of(header.set_index, entry)
            code = bits[2 * i] | bits[2 * i + 1] << 1 | port << 2
            self._write_grid(half, slot, 12 * symbol + subcarrier, code)
            self.occupied_ports[half].add((slot, port))
            slots.add(slot)
        return count, tuple(sorted(slots))

    def _grid_place(self, half, slot, element):
        return slot % 4, 128 * half + 21 * (slot // 4) + element // 8, 4 * (element % 8)

    def _write_grid(self, half, slot, element, code):
        bank, word, shift = self._grid_place(half, slot, element)
        self.grid[bank][word] = (self.grid[bank][word] & ~(0xF << shift)) | code << shift

    def _read_grid(self, half, slot, element):
        bank, word, shift = self._grid_place(half, slot, element)
        return (self.grid[bank][word] >> shift) & 0xF

    # Precoding and drain

    def _weight(self, buffer, slot, port, antenna):
        word = self.weight_ram[buffer][16 * slot + 4 * port + antenna // 2]
        if word is None:
            raise ValueError(f"weight of slot {slot} port {port} in buffer {buffer} never written")
        return unpack_weight_word(word)[antenna % 2]

    def _drain(self, record, config, half, buffer):
        subframe = record.time % 10
        skipped = skipped_positions(config, subframe)
        beats = []
        for slot, (prb, set_index, _) in enumerate(config.slots):
            n_id = config.sets[set_index].n_id
            for symbol in range(SYMBOLS):
                for subcarrier in range(SUBCARRIERS):
                    sums = [[0, 0] for _ in range(ANTENNAS)]
                    if is_dmrs(symbol, subcarrier):
                        for port in cdm_ports(subcarrier):
                            if (slot, port) not in self.occupied_ports[half]:
                                continue
                            signs = dmrs_signs(subframe, n_id, prb, port, symbol, subcarrier)
                            for antenna in range(ANTENNAS):
                                i, q = rotate(self._weight(buffer, slot, port, antenna), *signs)
                                sums[antenna][0] += i
                                sums[antenna][1] += q
                        for pair in sums:
                            for part in range(2):
                                if saturate(pair[part]) != pair[part]:
                                    self.saturations += 1
                                    pair[part] = saturate(pair[part])
                    else:
                        ereg = EREG_OF[(symbol, subcarrier)][0]
                        if (slot, ereg) in self.occupied_eregs[half] and (symbol, subcarrier) not in skipped:
                            code = self._read_grid(half, slot, 12 * symbol + subcarrier)
                            signs = (1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1))
                            for antenna in range(ANTENNAS):
                                sums[antenna] = list(rotate(self._weight(buffer, slot, code >> 2, antenna), *signs))
                    data = 0
                    for antenna, (i, q) in enumerate(sums):
                        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * antenna)
                    beats.append([0, prb, symbol, subcarrier, data])
        beats[-1][0] = 1
        return [tuple(beat) for beat in beats]

    # Whole case

    def run(self, axi_records, weight_records, descriptor_beats):
        before, holds, groups = split_axi(axi_records)
        for kind, address, data in before:
            if kind == AXI_WRITE:
                self.cfg.write(address, data)
            elif kind == AXI_CFG_RESET:
                self.cfg.reset()

        queue = DescriptorQueue()
        for first, word in descriptor_beats:
            queue.beat(first, word)
        if queue.collecting is not None or queue.header is not None:
            raise ValueError("the descriptor stream ends inside a subframe or a descriptor")
        self.errors |= queue.errors

        weight_queue = weight_groups(weight_records)
        aborted_parities = set()
        records = []
        beats = []
        drain_ends = []
        per_subframe = []

        for index, subframe in enumerate(queue.subframes):
            half = index % 2
            buffer = subframe.subframe % 2
            done_beats = sum(per_subframe[:max(0, index - 1)])
            previous_beats = sum(per_subframe)
            segment = bisect.bisect_right(holds, subframe.first_beat)
            self._release_segment(segment, groups, drain_ends, holds, queue.subframes, per_subframe)
            pending = self.cfg.pending
            if subframe.aborted and pending and (subframe.time - pending[1]) % cfg.TIME_WRAP < cfg.TIME_HALF:
                raise TimingDependent("an aborted subframe may or may not take the pending configuration")
            config = self._snapshot(subframe.time, groups, done_beats, previous_beats, drain_ends)
            record = SubframeRecord(subframe.time, half, config, subframe.aborted)
            records.append(record)

            # Check and map each DCI
            accepted = [set(), set()]
            defined = [set(), set()]
            for number, (header, payload) in enumerate(subframe.descriptors):
                reasons, candidate_bits = self._check(header, config, accepted, defined)
                outcome = DciOutcome(number, header, reasons, candidate_bits)
                record.dcis.append(outcome)
                level = header.level
                if reasons:
                    self.errors |= 1 << reasons[0]
                    set_config = config.sets[header.set_index]
                    if level is not None and set_config.enabled and header.ecce + level <= set_config.ecces:
                        defined[header.set_index] |= set(range(header.ecce, header.ecce + level))
                    continue
                accepted[header.set_index] |= set(range(header.ecce, header.ecce + level))
                outcome.bit_count, outcome.slots = self._map(record, header, payload, config, half)
                record.used_slots |= set(outcome.slots)
                self.mapped += 1

            # Take the weight buffer
            if buffer in aborted_parities:
                raise TimingDependent("a subframe follows an aborted one on the same weight buffer")
            if weight_queue[buffer]:
                for address, data in weight_queue[buffer].pop(0):
                    self.weight_ram[buffer][address] = data
            elif not subframe.aborted:
                raise ValueError(f"no weights for time {subframe.time}")
            if subframe.aborted:
                aborted_parities.add(buffer)

            # Drain or complete empty
            if subframe.aborted:
                subframe_beats = []
            elif not config.slots:
                self.errors |= 1 << cfg.ERROR_EMPTY
                subframe_beats = []
            else:
                subframe_beats = self._drain(record, config, half, buffer)
            record.beats = len(subframe_beats)
            beats.extend(subframe_beats)
            per_subframe.append(len(subframe_beats))
            if subframe_beats:
                drain_ends.append(len(beats))

            self.occupied_eregs[half].clear()
            self.occupied_ports[half].clear()
            self.completed += 1

        for group in groups:
            if group[0] > len(beats):
                raise ValueError(f"AXI wait for beat {group[0]} of {len(beats)}")
            self._run_group(group, drain_ends)
        if weight_queue[0] or weight_queue[1]:
            raise ValueError("weight groups left over")
        if self.cfg.rejected:
            self.errors |= 1 << cfg.ERROR_COMMIT

        for record in records:
            for outcome in record.dcis:
                if outcome.reasons and not outcome.candidate_bits <= self._bits(self.errors):
                    raise TimingDependent(f"DCI {outcome.index} of time {record.time} may set another bit")

        count = (self.completed & 0xFFFF) | (self.mapped & 0xFFFF) << 16
        return Result(beats, self.errors, count, records, self.saturations)

    @staticmethod
    def _bits(value):
        return {bit for bit in range(32) if (value >> bit) & 1}
