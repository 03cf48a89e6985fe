# Reference model checks

import sys

import config as cfg
from block import TimingDependent, rotate, saturate
from coding import (attach_crc, circular_buffer, conv_encode, crc16_parity, rate_match,
                    subblock_interleave)
from config import Config, SetConfig
from descriptors import DescriptorQueue, Header
from dmrs import dmrs_c_init, dmrs_signs
from gold import gold_sequence
from resource import EREG_OF, candidate, crs_positions, csi_rs_positions, ecce_eregs, localized_port
from stimulus import Stimulus


def bits_to_word(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    return word


def bits_of_string(text):
    return [int(bit) for bit in text]


def one_set_config(distributed, pairs, crs_ports=2, start_symbol=2, cell_id=0):
    prbs = tuple(10 + 3 * e for e in range(pairs))
    sets = (SetConfig(True, distributed, pairs, 0, prbs), SetConfig())
    slots = tuple((prb, 0, entry) for entry, prb in enumerate(prbs))
    return Config(cell_id=cell_id, crs_ports=crs_ports, start_symbol=start_symbol, sets=sets, slots=slots)


def test_crc_by_hand():
    # Remainders of D^16, D^17 and D^20 modulo D^16 + D^12 + D^5 + 1, reduced by hand:
    # D^16 = D^12 + D^5 + 1, D^17 = D^13 + D^6 + D, D^20 = D^12 + D^9 + D^5 + D^4 + 1
    assert bits_to_word(crc16_parity([1])) == 0x1021
    assert bits_to_word(crc16_parity([1, 0])) == 0x2042
    assert bits_to_word(crc16_parity([1, 0, 0, 0, 0])) == 0x1231
    # The zero message leaves the cleared register unchanged
    assert bits_to_word(crc16_parity([0] * 40)) == 0


def test_crc_check_value():
    # Same generator, register cleared, MSB first and no final inversion: the published
    # check value of this CRC (CRC-16/XMODEM) over the ASCII string "123456789" is 0x31C3
    message = [int(bit) for byte in b"123456789" for bit in format(byte, "08b")]
    assert bits_to_word(crc16_parity(message)) == 0x31C3


def test_rnti_mask():
    # Parity of a(0) = 1 is 0x1021 (above); XOR with RNTI 0xFFFF gives 0xEFDE, MSB first
    coded = attach_crc([1], 0xFFFF)
    assert coded[0] == 1 and len(coded) == 17
    assert bits_to_word(coded[1:]) == 0xEFDE
    assert bits_to_word(attach_crc([1], 0x1021)[1:]) == 0


def test_gold_first_bits():
    # c(0) to c(31), computed with the recursion of TS 36.211 section 7.2 written out bit by
    # bit on Python lists (x1 and x2 appended one element at a time, output from n = 1600)
    expected = {
        0: "00000010000110100001001001111010",
        1: "00000010100000110000001101110100",
        65538: "00001010010010001000110011110100",
    }
    for c_init, text in expected.items():
        assert list(gold_sequence(c_init, 32)) == bits_of_string(text), c_init


def test_convolutional_impulse():
    # An impulse at k = 0 leaves each stream at the taps of its generator: 133 -> delays
    # 0, 2, 3, 5, 6; 171 -> 0, 1, 2, 3, 6; 165 -> 0, 1, 2, 4, 6. At k = K - 1 the
    # tail-biting wrap moves the delayed taps to k = 1, 2, 4, 5 (133, K = 40)
    impulse = [1] + [0] * 39
    streams = conv_encode(impulse)
    assert [k for k, bit in enumerate(streams[0]) if bit] == [0, 2, 3, 5, 6]
    assert [k for k, bit in enumerate(streams[1]) if bit] == [0, 1, 2, 3, 6]
    assert [k for k, bit in enumerate(streams[2]) if bit] == [0, 1, 2, 4, 6]
    late = [0] * 39 + [1]
    assert [k for k, bit in enumerate(conv_encode(late)[0]) if bit] == [1, 2, 4, 5, 39]


def test_interleaver_k40():
    # K = 40: R = 2 rows, 24 dummies in row 0, columns 0 to 23. Output position 2i is row 0
    # of permuted column P(i), so it is a dummy unless P(i) >= 24, that is i = 3, 7, 11,
    # 15, 19, 23, 27, 31. The first data positions are 1 (y33 = d9), 3 (y49 = d25),
    # 5 (y41 = d17), 6 (y25 = d1) and 7 (y57 = d33)
    output = subblock_interleave(list(range(40)))
    dummies = [i for i, value in enumerate(output) if value is None]
    assert dummies == [0, 2, 4, 8, 10, 12, 16, 18, 20, 24, 26, 28, 32, 34, 36, 40, 42, 44,
                       48, 50, 52, 56, 58, 60]
    assert [value for value in output if value is not None][:5] == [9, 25, 17, 1, 33]
    assert len(circular_buffer([0] * 40)) == 120
    # With c(9) alone set, each stream's first kept bit d(9) is 1 (the impulse's zero delay)
    # and each stream holds five ones, so the buffer starts 1 at 0, 40 and 80 and wraps at 120
    buffer = circular_buffer([0] * 9 + [1] + [0] * 30)
    assert buffer[0] == buffer[40] == buffer[80] == 1 and sum(buffer) == 15
    assert rate_match(buffer, 121)[120] == 1


def test_ereg_numbering():
    # Non-DMRS elements counted subcarrier first: symbols 0 to 4 hold 0 to 59, symbol 5 holds
    # 60 to 65 at k = 2, 3, 4, 7, 8, 9, symbol 13 ends at 143
    assert EREG_OF[(0, 0)] == (0, 0)
    assert EREG_OF[(1, 4)] == (0, 1)
    assert EREG_OF[(5, 2)] == (12, 3)
    assert EREG_OF[(6, 9)] == (7, 4)
    assert EREG_OF[(13, 9)] == (15, 8)
    assert (5, 1) not in EREG_OF and (12, 10) not in EREG_OF
    assert len(EREG_OF) == 144


def test_ecce_to_ereg():
    localized = SetConfig(True, False, 4, 0, (1, 2, 3, 4))
    assert ecce_eregs(6, localized) == [(1, 2), (1, 6), (1, 10), (1, 14)]
    # Distributed, 8 pairs: EREG 5 / 8 + 4j in entries (5 + 2j) mod 8
    spread8 = SetConfig(True, True, 8, 0, tuple(range(8)))
    assert ecce_eregs(5, spread8) == [(5, 0), (7, 4), (1, 8), (3, 12)]
    # Distributed, 2 pairs: EREG 3 / 2 + 4j in entries (3 + j) mod 2
    spread2 = SetConfig(True, True, 2, 0, (0, 1))
    assert ecce_eregs(3, spread2) == [(1, 1), (0, 5), (1, 9), (0, 13)]


def test_localized_port():
    # n' = n0 mod 4 + rnti mod min(L, 4)
    assert localized_port(2, 2, 5) == 3
    assert localized_port(1, 1, 7) == 1
    assert localized_port(8, 8, 6) == 2


def test_candidate_bit_count():
    # Localized AL = 1 at ECCE 0 is EREGs 0, 4, 8, 12 of the first pair. Cell ID 0, two CRS
    # ports (k = 0, 3, 6, 9 in symbols 0, 4, 7, 11), start symbol 2. EREG 0 holds (l, k) =
    # (0,0) (1,4) (2,8) (4,0) (5,8) (7,8) (9,0) (10,4) (11,8): control takes two, CRS one,
    # 6 survive. EREG 4: 7, EREG 8: 6, EREG 12: 8. That is 27 elements, E = 54
    config = one_set_config(False, 2)
    eregs, elements = candidate(config, 0, 0, 1, 0, 0)
    survivors = {ereg: 0 for _, ereg in eregs}
    for _, symbol, subcarrier, _ in elements:
        survivors[EREG_OF[(symbol, subcarrier)][0]] += 1
    assert survivors == {0: 6, 4: 7, 8: 6, 12: 8}
    assert 2 * len(elements) == 54
    # First elements go symbol by symbol: EREG 8 at (2, 0), then EREG 12 at (2, 4), EREG 0 at (2, 8)
    assert [(l, k) for _, l, k, _ in elements[:3]] == [(2, 0), (2, 4), (2, 8)]


def test_reference_signal_positions():
    one_port = Config(cell_id=7, crs_ports=1)
    crs = crs_positions(one_port)
    assert (0, 1) in crs and (0, 7) in crs and (4, 4) in crs and (11, 10) in crs
    assert (1, 1) not in crs and len(crs) == 8
    assert len(crs_positions(Config(cell_id=7, crs_ports=4))) == 24
    # CSI-RS configuration 0: k' = 9 and 3 in symbols 5 and 6, only in masked subframes
    csi = Config(csi_bitmap=1, csi_subframes=1 << 3)
    assert csi_rs_positions(csi, 3) == {(5, 9), (5, 3), (6, 9), (6, 3)}
    assert csi_rs_positions(csi, 4) == set()


def test_dmrs_sign():
    # Subframe 0, n_ID 0: c_init = 1 * 1 * 2^16 + 2 = 65538, c(6) = 1, c(7) = 0, c(8) = 0, c(9) = 1
    # (Gold bits above). Port 108, PRB 1, symbol 5 (l' = 0):
    # k = 1 (m' = 0): r = 3, raw (-1, +1); m' + n_PRB odd, cover read at 3 - l', -1: (+1, -1)
    # k = 6 (m' = 1): r = 4, raw (+1, -1); m' + n_PRB even, cover +1: (+1, -1)
    assert dmrs_c_init(0, 0) == 65538
    assert dmrs_signs(0, 0, 1, 1, 5, 1) == (1, -1)
    assert dmrs_signs(0, 0, 1, 1, 5, 6) == (1, -1)
    assert dmrs_signs(0, 0, 1, 0, 5, 1) == (-1, 1)


def test_precoder_arithmetic():
    # (100 - 50j)(1 - j) = 100 - 100j - 50j - 50 = 50 - 150j
    assert rotate((100, -50), 1, -1) == (50, -150)
    # Two ports at -8192 - 8192j with (sI, sQ) = (-1, +1) each give I = 16384 + 16384
    single = rotate((-8192, -8192), -1, 1)
    assert single == (16384, 0)
    assert saturate(single[0] * 2) == 32767
    assert saturate(-32768) == -32768


def test_commit_time_rule():
    side = cfg.CfgSide()
    side.write(cfg.REG_SET[0], 1)
    side.write(cfg.REG_SET_PRB_A[0], 0x0201)
    side.write(cfg.REG_COMMIT, 1023 | 9 << 16)
    assert side.pending is not None
    assert side.snapshot(10238) == cfg.DEFAULT_CONFIG
    # Time 0 follows 10239 across the SFN wrap
    assert side.snapshot(0).sets[0].prbs == (1, 2)
    assert side.pending is None
    side.write(cfg.REG_CELL, 5 << 12)
    side.write(cfg.REG_COMMIT, 0)
    assert side.rejected and side.pending is None


def test_descriptor_framing():
    def header(time, last=False):
        return Header(1, 0, 0, 0, 8, time % 10, time // 10, last).pack()

    queue = DescriptorQueue()
    for _ in range(17):
        queue.beat(1, header(40))
        queue.beat(0, 0)
    queue.beat(1, header(40, last=True))
    queue.beat(0, 0)
    assert len(queue.subframes[0].descriptors) == 16 and queue.subframes[0].closed
    assert queue.errors == 1 << cfg.ERROR_OVERFLOW
    queue.beat(0, 0)
    queue.beat(1, Header(1, 0, 0, 0, 8, 12, 4, False).pack())
    assert queue.errors & 1 << cfg.ERROR_FRAMING and len(queue.subframes) == 1
    queue.beat(1, header(41))
    queue.beat(0, 0)
    queue.beat(1, header(42, last=True))
    queue.beat(0, 0)
    assert queue.subframes[1].aborted and queue.subframes[2].closed
    assert queue.errors & 1 << cfg.ERROR_ABORT


def small_reuse_case(seed):
    stimulus = Stimulus(seed)
    sets = [(False, (20, 30), 11), (True, (40, 60), 12)]
    stimulus.setup(100, 1, 2, 2, sets)
    for time in (100, 101, 102):
        stimulus.add_weights(time, 4)
    stimulus.dci(100, 0, 4, 0, last=False)
    stimulus.dci(100, 1, 2, 2, last=True)
    stimulus.dci(101, 0, 1, 5, last=True)
    stimulus.dci(102, 0, 1, 6, last=True)
    return stimulus


def test_zero_rule_with_stale_grid():
    # Two different random grid contents must give the same stream
    first = small_reuse_case(3).run(grid_seed=1)
    second = small_reuse_case(3).run(grid_seed=2)
    assert first.beats == second.beats
    # Subframe 102 reuses half 0 of subframe 100; slot 0 (PRB 20) is unused there
    tail = first.beats[-4 * 168:]
    slot0 = [beat for beat in tail if beat[1] == 20]
    assert len(slot0) == 168 and all(beat[4] == 0 for beat in slot0)
    assert any(beat[4] for beat in first.beats[:168])
    assert first.count == 3 | 4 << 16 and first.error == 0


def test_cfg_reset_between_held_subframes():
    # The second subframe is held until after the cfg reset, so it runs on the defaults
    stimulus = Stimulus(5)
    sets = [(False, (20, 30, 40, 60), 11), None]
    stimulus.configure(1, 2, 2, sets)
    stimulus.commit(200)
    stimulus.hold(2)
    stimulus.release()
    stimulus.wait_beats(1)
    stimulus.cfg_reset()
    stimulus.configure(1, 2, 2, sets)
    stimulus.commit(202)
    stimulus.release()
    for time in (200, 201, 202):
        stimulus.add_weights(time, 4)
    for time in (200, 201, 202):
        stimulus.dci(time, 0, 1, 0, last=True)
    result = stimulus.run()
    assert [record.beats for record in result.subframes] == [672, 0, 672]
    assert result.error == 1 << cfg.ERROR_SKIP_SET | 1 << cfg.ERROR_EMPTY

    # A write after the second release races with the held subframe's snapshot
    stimulus.axi.append((0, cfg.REG_CSI, 0))
    try:
        stimulus.run()
    except TimingDependent:
        pass
    else:
        raise AssertionError("write after the second release accepted")


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
