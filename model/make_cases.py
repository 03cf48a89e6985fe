#!/usr/bin/env python3
# Test case generator

import os
import sys

from block import AXI_CFG_RESET, AXI_HOLD, AXI_RELEASE, AXI_WAIT_BEATS
from stimulus import COMMIT_SETTLE_CYCLES, Stimulus

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CENTRE = range(47, 53)
WEIGHT_MASK = (1 << 56) - 1
ALLOWED_PRBS = [prb for prb in range(100) if prb not in CENTRE]


def pick_prbs(stimulus, *counts):
    """Disjoint ascending PRB lists outside the six centre PRBs."""
    chosen = stimulus.rng.sample(ALLOWED_PRBS, sum(counts))
    lists = []
    for count in counts:
        lists.append(tuple(sorted(chosen[:count])))
        chosen = chosen[count:]
    return lists


def slot_of(prb, *prb_lists):
    return sorted(prb for prbs in prb_lists for prb in prbs).index(prb)


def buddy_blocks(stimulus, ecces, count):
    """Split a set's ECCEs into count aligned candidates of mixed levels."""
    blocks = [(0, ecces)]
    while len(blocks) < count:
        splittable = [block for block in blocks if block[1] > 1]
        start, size = stimulus.rng.choice(splittable)
        blocks.remove((start, size))
        blocks += [(start, size // 2), (start + size // 2, size // 2)]
    return [(size, start) for start, size in blocks]


def send_subframe(stimulus, time, dcis, shuffle=True):
    """Send (set, level, first ECCE) triples as one subframe, the last one flagged."""
    dcis = list(dcis)
    if shuffle:
        stimulus.rng.shuffle(dcis)
    for number, (set_index, level, ecce) in enumerate(dcis):
        stimulus.dci(time, set_index, level, ecce, last=number == len(dcis) - 1)


def full_subframe(stimulus, time):
    dcis = [(0, level, ecce) for level, ecce in buddy_blocks(stimulus, 32, 8)]
    dcis += [(1, level, ecce) for level, ecce in buddy_blocks(stimulus, 32, 8)]
    send_subframe(stimulus, time, dcis)


def case_workload():
    stimulus = Stimulus(101)
    set0, set1 = pick_prbs(stimulus, 8, 8)
    time = 10 * 17 + 3
    stimulus.setup(time, 211, 2, 2, [(False, set0, 35), (True, set1, 402)])

    # Four AL = 1 DCIs put ports 107 to 110 into one pair, whose extreme weights saturate DMRS
    crowded = slot_of(set0[7], set0, set1)
    stimulus.add_weights(time, 16, extreme={(crowded, port) for port in range(4)})
    dcis = [(0, 8, 0), (0, 4, 8), (0, 4, 12), (0, 4, 16), (0, 4, 20), (0, 2, 24), (0, 2, 26),
            (0, 1, 28), (0, 1, 29), (0, 1, 30), (0, 1, 31),
            (1, 16, 0), (1, 8, 16), (1, 4, 24), (1, 2, 28), (1, 2, 30)]
    send_subframe(stimulus, time, dcis)
    return stimulus


def case_al_sweep():
    stimulus = Stimulus(202)
    times = [10 * 200 + 4 + i for i in range(6)]
    prbs = pick_prbs(stimulus, 4, 4, 8, 2, 8, 2)
    configs = [
        [(False, prbs[0], 7), (True, prbs[1], 300)],
        [(True, prbs[2], 503), (False, prbs[3], 0)],
        [(False, prbs[4], 64), (True, prbs[5], 129)],
    ]
    slots = [8, 8, 10, 10, 10, 10]

    # Each configuration serves two subframes; the next commit lands during the first one's drain
    stimulus.setup(times[0], 1, 1, 3, configs[0], filler=True)
    stimulus.wait_beats(1)
    stimulus.configure(300, 4, 2, configs[1], filler=True)
    stimulus.commit(times[2])
    stimulus.wait_beats(168 * sum(slots[:2]) + 1)
    stimulus.configure(17, 2, 4, configs[2], filler=True)
    stimulus.commit(times[4])

    for time, count in zip(times, slots):
        stimulus.add_weights(time, count)

    plans = [
        [(0, 16, 0), (1, 8, 0), (1, 4, 8), (1, 2, 12), (1, 1, 14)],
        [(0, 8, 0), (0, 4, 8), (0, 2, 12), (0, 1, 14), (0, 1, 15), (1, 16, 0)],
        [(0, 32, 0), (1, 4, 0), (1, 2, 4), (1, 1, 6), (1, 1, 7)],
        [(0, 16, 0), (0, 8, 16), (0, 4, 24), (0, 2, 28), (0, 1, 30), (0, 1, 31), (1, 8, 0)],
        [(0, 32, 0), (1, 4, 0), (1, 2, 4), (1, 1, 6)],
        [(0, 16, 0), (0, 8, 16), (0, 4, 24), (0, 2, 28), (0, 1, 30), (1, 8, 0)],
    ]
    for time, plan in zip(times, plans):
        send_subframe(stimulus, time, plan)
    return stimulus


def case_two_full():
    stimulus = Stimulus(303)
    set0, set1 = pick_prbs(stimulus, 8, 8)
    time = 10 * 511 + 8
    stimulus.setup(time, 97, 2, 2, [(False, set0, 1), (True, set1, 2)])
    for subframe_time in (time, time + 1):
        stimulus.add_weights(subframe_time, 16)
    for subframe_time in (time, time + 1):
        full_subframe(stimulus, subframe_time)
    return stimulus


def case_slot_reuse():
    stimulus = Stimulus(404)
    set0, set1 = pick_prbs(stimulus, 2, 2)
    time = 10 * 33 + 0
    stimulus.setup(time, 5, 2, 2, [(False, set0, 44), (True, set1, 45)])
    for subframe_time in (time, time + 1, time + 2):
        stimulus.add_weights(subframe_time, 4)

    # Set 0 entry 0 is full in the first subframe and unused two subframes later
    send_subframe(stimulus, time, [(0, 4, 0), (0, 1, 4), (0, 1, 5), (1, 2, 0), (1, 4, 4)])
    send_subframe(stimulus, time + 1, [(0, 2, 2), (1, 4, 4)])
    send_subframe(stimulus, time + 2, [(0, 1, 6), (1, 1, 3)])
    return stimulus


def case_csi_rs():
    stimulus = Stimulus(505)
    set0, set1 = pick_prbs(stimulus, 2, 2)
    sets = [(False, set0, 200), (True, set1, 201)]
    times = [10 * 300 + 1, 10 * 300 + 2, 10 * 300 + 3]
    masked = 1 << 1 | 1 << 3

    # Configurations 0, 4 and 21, then 1, 5 and 24; CSI-RS is off in subframe 2
    stimulus.setup(times[0], 13, 4, 1, sets, csi_bitmap=1 << 0 | 1 << 4 | 1 << 11, csi_subframes=masked)
    stimulus.wait_beats(1)
    stimulus.configure(13, 4, 3, sets, csi_bitmap=1 << 1 | 1 << 5 | 1 << 14, csi_subframes=masked)
    stimulus.commit(times[2])

    for time in times:
        stimulus.add_weights(time, 4)
    for time in times:
        dcis = [(0, level, ecce) for level, ecce in buddy_blocks(stimulus, 8, 4)]
        dcis += [(1, level, ecce) for level, ecce in buddy_blocks(stimulus, 8, 3)]
        send_subframe(stimulus, time, dcis)
    return stimulus


def case_weights_ahead():
    stimulus = Stimulus(606)
    set0, set1 = pick_prbs(stimulus, 4, 2)
    time = 10 * 64 + 6
    stimulus.setup(time, 400, 1, 2, [(False, set0, 10), (True, set1, 11)])
    for subframe_time in (time, time + 1, time + 2):
        stimulus.add_weights(subframe_time, 6)
    for subframe_time in (time, time + 1, time + 2):
        dcis = [(0, level, ecce) for level, ecce in buddy_blocks(stimulus, 16, 5)]
        dcis += [(1, level, ecce) for level, ecce in buddy_blocks(stimulus, 8, 3)]
        send_subframe(stimulus, subframe_time, dcis)
    return stimulus


def case_commit_drain():
    stimulus = Stimulus(707)
    set0, set1, moved = pick_prbs(stimulus, 4, 2, 2)
    time = 10 * 900 + 2
    stimulus.setup(time, 150, 2, 3, [(False, set0, 20), (True, set1, 21)])

    # Set 1 moves to other PRBs from time + 2, committed while time drains
    stimulus.wait_beats(100)
    stimulus.configure(150, 2, 3, [(False, set0, 20), (True, moved, 21)])
    stimulus.commit(time + 2)

    for subframe_time in (time, time + 1, time + 2):
        stimulus.add_weights(subframe_time, 6)
    for subframe_time in (time, time + 1, time + 2):
        dcis = [(0, level, ecce) for level, ecce in buddy_blocks(stimulus, 16, 4)]
        dcis += [(1, level, ecce) for level, ecce in buddy_blocks(stimulus, 8, 4)]
        send_subframe(stimulus, subframe_time, dcis)
    return stimulus


def case_commit_skip():
    stimulus = Stimulus(808)
    old0, old1, new0, new1 = pick_prbs(stimulus, 2, 2, 4, 2)
    sfn = 77
    times = [10 * sfn + 3, 10 * sfn + 4, 10 * sfn + 6]
    stimulus.setup(times[0], 88, 1, 4, [(False, old0, 3), (True, old1, 4)])

    # The new sets start at subframe 5, which carries no DCI
    stimulus.wait_beats(1)
    stimulus.configure(88, 1, 4, [(True, new0, 5), (False, new1, 6)])
    stimulus.commit(10 * sfn + 5)

    for time, count in zip(times, (4, 4, 6)):
        stimulus.add_weights(time, count)
    send_subframe(stimulus, times[0], [(0, 4, 4), (1, 8, 0), (0, 2, 0)])
    send_subframe(stimulus, times[1], [(0, 8, 0), (1, 2, 6)])
    send_subframe(stimulus, times[2], [(0, 16, 0), (1, 4, 4), (1, 1, 1)])
    return stimulus


def case_errors():
    stimulus = Stimulus(909)
    (set0,) = pick_prbs(stimulus, 4)
    time = 10 * 123 + 7

    # A valid configuration, then a rejected one (start symbol 0) that must change nothing
    stimulus.configure(9, 2, 2, [(False, set0, 77), None])
    stimulus.commit(time)
    stimulus.wait_cycles(500)
    stimulus.configure(9, 2, 0, [(False, set0, 78), None])
    stimulus.commit(time)
    stimulus.wait_cycles(500)
    stimulus.release()

    for subframe_time in (time, time + 1, time + 2):
        stimulus.add_weights(subframe_time, 4)

    # Seventeen descriptors: valid ones, one of each skip reason, the seventeenth dropped
    stimulus.dci(time, 0, 4, 0)
    stimulus.dci(time, 0, 2, 4)
    stimulus.dci(time, 0, 1, 6)
    stimulus.dci(time, 0, 1, 5)                 # overlaps ECCE 5
    stimulus.dci(time, 0, 1, 20)                # past the set
    stimulus.dci(time, 0, 2, 7)                 # not a multiple of L
    stimulus.dci(time, 0, 32, 0)                # above what the set holds
    stimulus.dci(time, 0, 1, 0, al_code=7)      # no such level
    stimulus.dci(time, 1, 1, 0)                 # set 1 not enabled
    stimulus.dci(time, 0, 1, 7, length=0)
    stimulus.dci(time, 0, 1, 8, length=65)
    stimulus.dci(time, 0, 4, 12)
    stimulus.dci(time, 0, 1, 9)
    stimulus.dci(time, 0, 2, 12)                # overlaps ECCEs 12 and 13
    stimulus.dci(time, 0, 1, 10)
    stimulus.dci(time, 0, 1, 13)                # overlaps ECCE 13
    stimulus.dci(time, 0, 1, 11, last=True)     # seventeenth: dropped, still closes

    # Framing: a payload without a header, then a header for subframe 12 and its payload
    stimulus.raw(0, stimulus.rng.getrandbits(64))
    stimulus.raw(1, stimulus.header(time, 0, 1, 10, 0x1234, 20, False) & ~(0xF << 32) | 12 << 32)
    stimulus.raw(0, stimulus.rng.getrandbits(64))

    # A lost last flag: the next time's header aborts the subframe
    stimulus.dci(time + 1, 0, 2, 0)
    stimulus.dci(time + 1, 0, 4, 4)
    stimulus.dci(time + 2, 0, 8, 8)
    stimulus.dci(time + 2, 0, 1, 2)
    stimulus.dci(time + 2, 0, 2, 4, last=True)
    return stimulus


def case_empty():
    stimulus = Stimulus(1010)
    (set0,) = pick_prbs(stimulus, 2)
    time = 10 * 4 + 8

    # The commit names time + 1, so time runs under the reset configuration with no set
    stimulus.configure(60, 1, 2, [(False, set0, 99), None])
    stimulus.commit(time + 1)
    stimulus.wait_cycles(500)
    stimulus.release()

    stimulus.add_weights(time, 0)
    stimulus.add_weights(time + 1, 2)
    stimulus.add_weights(time + 2, 2)
    stimulus.dci(time, 0, 1, 0, last=True)
    send_subframe(stimulus, time + 1, [(0, 4, 0), (0, 2, 4), (0, 1, 7)])
    send_subframe(stimulus, time + 2, [(0, 8, 0)])
    return stimulus


def case_weights_hold():
    stimulus = Stimulus(1111)
    set0, set1 = pick_prbs(stimulus, 4, 2)
    sfn = 345
    times = [10 * sfn + 0, 10 * sfn + 1, 10 * sfn + 3]
    stimulus.setup(times[0], 321, 2, 2, [(False, set0, 30), (True, set1, 31)])

    # Subframe 3's writes to buffer 1 queue behind subframe 1, which must drain with its own weights
    for time in times:
        stimulus.add_weights(time, 6)
    first, second = [word for word in stimulus.weights if word[1] >> 8 == 1][:96], stimulus.weights[-96:]
    if any(old[2] & WEIGHT_MASK == new[2] & WEIGHT_MASK for old, new in zip(first, second)):
        sys.exit("weights_hold: a buffer 1 word repeats in the second group")

    for time in times:
        dcis = [(0, level, ecce) for level, ecce in buddy_blocks(stimulus, 16, 3)]
        dcis += [(1, level, ecce) for level, ecce in buddy_blocks(stimulus, 8, 2)]
        send_subframe(stimulus, time, dcis)
    return stimulus


def case_frame_wrap():
    stimulus = Stimulus(1212)
    set0, set1 = pick_prbs(stimulus, 8, 8)

    # Subframe 5 of SFN 1023, then subframe 5 of SFN 0 on the same weight buffer
    first = 10 * 1023 + 5
    second = 5
    stimulus.setup(first, 250, 4, 1, [(True, set0, 60), (False, set1, 61)])
    for time in (first, second):
        stimulus.add_weights(time, 16)
    full_subframe(stimulus, first)
    send_subframe(stimulus, second, [(0, 8, 8), (1, 2, 4), (1, 1, 30)])
    return stimulus


def case_after_core_reset():
    stimulus = Stimulus(1313)
    set0, set1 = pick_prbs(stimulus, 2, 2)
    time = 10 * 600 + 2
    stimulus.setup(time, 42, 1, 2, [(True, set0, 70), (False, set1, 71)])
    stimulus.add_weights(time, 4)

    # Payload of a header that the core reset dropped
    stimulus.raw(0, stimulus.rng.getrandbits(64))
    send_subframe(stimulus, time, [(0, 4, 0), (1, 2, 2), (1, 1, 5)])
    return stimulus


CFG_RESET_BEAT = 100


def case_cfg_reset_empty():
    stimulus = Stimulus(1414)
    set0, set1 = pick_prbs(stimulus, 2, 2)
    sets = [(False, set0, 90), (True, set1, 91)]
    times = [10 * 211 + 4 + i for i in range(4)]
    plans = [
        [(0, 4, 0), (1, 2, 0), (1, 1, 4)],
        [(0, 2, 2), (1, 1, 6)],
        [(0, 8, 0), (1, 4, 4)],
        [(0, 1, 3), (1, 2, 2), (0, 4, 4)],
    ]
    for time in times:
        stimulus.add_weights(time, 4)
    for time, plan in zip(times, plans):
        send_subframe(stimulus, time, plan)

    # The driver stops before the second subframe, which arrives only after the cfg reset
    held = 2 * len(plans[0])
    stimulus.configure(77, 2, 3, sets)
    stimulus.commit(times[0])
    stimulus.wait_cycles(COMMIT_SETTLE_CYCLES)
    stimulus.hold(held)
    stimulus.release()

    # The commit names the third subframe, so the second keeps the defaults whenever it starts
    stimulus.wait_beats(CFG_RESET_BEAT)
    stimulus.cfg_reset()
    stimulus.configure(77, 2, 3, sets)
    stimulus.commit(times[2])
    stimulus.wait_cycles(COMMIT_SETTLE_CYCLES)
    stimulus.release()
    return stimulus


def cfg_reset_notes(stimulus, result):
    """Testbench notes for the cfg reset case, with the numbers of the generated files."""
    first, second, third, fourth = result.subframes
    held = next(data for kind, _, data in stimulus.axi if kind == AXI_HOLD)
    kinds = (AXI_WAIT_BEATS, AXI_RELEASE, AXI_CFG_RESET, AXI_HOLD)
    records = [f"{index}" for index, (kind, _, _) in enumerate(stimulus.axi) if kind in kinds]
    sfn = first.time // 10
    return f"""cfg_reset_empty testbench notes
===============================

This case resets the configuration domain alone while subframe {first.time % 10} of SFN {sfn} drains, and
sends subframe {second.time % 10} only after the reset. Subframe {second.time % 10} therefore takes the default
configuration, which enables no set. It completes with no output beats and releases weight buffer
{second.time % 2}, and subframe {fourth.time % 10} then loads that buffer with its own weights and drains normally.

Sequence
--------

The AXI records (axi.memh records {", ".join(records[:-1])} and {records[-1]}, counted from 0) place the reset for
you. You only need to carry out the record kinds as the case format defines them.

1. The configuration is written and committed for subframe {first.time % 10}. A kind-6 record holds the
   descriptor driver before descriptor beat {held}, the header of subframe {second.time % 10}, and a kind-3
   record releases the driver. It sends the {held // 2} descriptors of subframe {first.time % 10} and stops.
2. A kind-1 record waits for output beat {CFG_RESET_BEAT} of the {first.beats} beats of subframe {first.time % 10}.
   The kind-4 record then pulses cfg_rst_n while that drain runs. The drain must go on from its
   snapshot and the case's expected beats do not change.
3. The configuration is written again, starting in the first cycle after the cfg domain leaves
   reset, and committed for subframe {third.time % 10}. After a wait of {COMMIT_SETTLE_CYCLES} core cycles a kind-3
   record releases the descriptor driver, which sends subframes {second.time % 10}, {third.time % 10} and {fourth.time % 10}.

The reset can fall anywhere between output beat {CFG_RESET_BEAT} of subframe {first.time % 10} and the release of
descriptor beat {held}. Within that window the outcome does not depend on timing, because subframe
{second.time % 10} takes its snapshot only after the release, and its time is before the committed time.

Results
-------

==========  ============  ==============================================
Subframe    Output beats  Configuration
==========  ============  ==============================================
{first.time % 10:<10d}  {first.beats:<12d}  first commit
{second.time % 10:<10d}  {second.beats:<12d}  defaults after the cfg reset, every DCI skipped
{third.time % 10:<10d}  {third.beats:<12d}  second commit
{fourth.time % 10:<10d}  {fourth.beats:<12d}  second commit, weight buffer {fourth.time % 2} after the release
==========  ============  ==============================================

The ERROR register ends at {result.error:#05x}, with the skipped-set and empty-subframe bits from subframe
{second.time % 10}, and COUNT ends at {result.count:#010x}.
"""


CASE_BUILDERS = [
    ("workload", case_workload),
    ("al_sweep", case_al_sweep),
    ("two_full", case_two_full),
    ("slot_reuse", case_slot_reuse),
    ("csi_rs", case_csi_rs),
    ("weights_ahead", case_weights_ahead),
    ("commit_drain", case_commit_drain),
    ("commit_skip", case_commit_skip),
    ("errors", case_errors),
    ("empty", case_empty),
    ("weights_hold", case_weights_hold),
    ("frame_wrap", case_frame_wrap),
    ("after_core_reset", case_after_core_reset),
    ("cfg_reset_empty", case_cfg_reset_empty),
]

EXPECTED_ERRORS = {"errors": 0x2FF, "empty": 0x108, "after_core_reset": 0x002, "cfg_reset_empty": 0x108}
NOTES = {"cfg_reset_empty": cfg_reset_notes}


def main():
    total = 0
    for name, builder in CASE_BUILDERS:
        stimulus = builder()
        result = stimulus.run(grid_seed=1)

        # Stale grid contents must never reach the stream
        if stimulus.run(grid_seed=2).beats != result.beats:
            sys.exit(f"{name}: output depends on old grid contents")
        if result.error != EXPECTED_ERRORS.get(name, 0):
            sys.exit(f"{name}: ERROR {result.error:#x}")
        if name == "workload" and not result.saturations:
            sys.exit("workload: no DMRS sum saturates")

        stimulus.write(os.path.join(CASES, name), result)
        if name in NOTES:
            with open(os.path.join(CASES, name, "bench_notes.rst"), "w") as handle:
                handle.write(NOTES[name](stimulus, result))
        total += len(result.beats)
        times = " ".join(f"{record.time}:{record.beats}" for record in result.subframes)
        print(f"{name:16s} {len(result.beats):6d} beats  error {result.error:#05x}  "
              f"count {result.count:#010x}  subframes {times}")
    print(f"{total} beats in {len(CASE_BUILDERS)} cases ({total / 2688:.1f} full subframes)")


if __name__ == "__main__":
    main()
