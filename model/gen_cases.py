#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import json
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Traffic, pilot_memory_words, random_pilot_codes  # noqa: E402
from control import (ADDR_COMMIT, ADDR_CONFIG, ADDR_EPOCH, ADDR_ID, ADDR_PILOT,  # noqa: E402
                     ADDR_STATUS, ADDR_THETA, GUARD, Control)
from cpr_model import (OUTPUT_LATENCY, SUBCARRIERS, WINDOW_FROM_CODE, Config,  # noqa: E402
                       dump, simulate)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
BASE_SEED = 20260
DRAIN = 110


def config_word(mask=0xF, qam64=0, window=32, wo=16, enable=1):
    code = WINDOW_FROM_CODE.index(window)
    return Config(enable=enable, mask=mask, qam64=qam64, window_code=code, wo=wo).register()


@dataclass
class Case:
    name: str
    seed: int
    cycles: int
    traffic: Traffic
    channel: Channel
    control: Control
    codes: np.ndarray
    summary: str
    notes: dict = field(default_factory=dict)


def new_case(name, index, cycles, config, summary, **channel):
    seed = BASE_SEED + index
    rng = np.random.default_rng(seed)
    codes = random_pilot_codes(rng)
    control = Control()
    for word, value in enumerate(pilot_memory_words(codes)):
        control.init_write(ADDR_PILOT + 4 * word, value)
    control.init_write(ADDR_CONFIG, config)
    control.init_write(ADDR_COMMIT, 1)
    traffic = Traffic.idle(cycles)
    return Case(name, seed, cycles, traffic, Channel(seed=seed + 1000, **channel), control, codes,
                summary, {"config": f"{config:08x}"})


def bursty(traffic, first, last, rng, probability, max_gap):
    """Valid from `first`, with at most `max_gap` idle cycles in a pilot interval."""
    cycle = first
    while True:
        # idle cycles go before words 1 to 15 of the interval or before the next pilot (16)
        gaps = {}
        if rng.random() < probability:
            for _ in range(int(rng.integers(1, max_gap + 1))):
                point = int(rng.integers(1, 17))
                gaps[point] = gaps.get(point, 0) + 1
        for word in range(16):
            cycle += gaps.get(word, 0)
            if cycle >= last:
                return
            traffic.valid[cycle, :] = 1
            cycle += 1
        cycle += gaps.get(16, 0)


def idle_cycles_per_interval(traffic, subcarrier):
    _, position = traffic.framing(subcarrier)
    pilots = np.nonzero((position >= 0) & (position % 16 == 0))[0]
    spacing = np.diff(pilots)
    same_frame = np.diff(position[pilots]) == 16
    return int((spacing[same_frame] - 16).max(initial=0))


def marker_on_idle(traffic, cycle, subcarrier):
    """An idle cycle on every subcarrier, with a marker on one of them that sets its marker error bit."""
    traffic.valid[cycle, :] = 0
    traffic.extra_markers.add((cycle, subcarrier))


def word_cycle(traffic, subcarrier, start, words):
    """The cycle of the valid word that lies `words` valid words after the one at `start`."""
    valid = np.nonzero(traffic.valid[start:, subcarrier])[0]
    return start + int(valid[words])


# Cases

def case_workload():
    case = new_case("workload", 1, 16900, config_word(), "Sustained 16QAM on every subcarrier at "
                    "full rate for two frames and the start of a third.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)
    control = case.control
    control.read(3000, ADDR_STATUS)
    control.read(5000, ADDR_THETA)
    control.read(12000, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_qam16_noise():
    config = config_word(window=16, wo=32)
    case = new_case("qam16_noise", 2, 17600, config, "16QAM with laser phase noise, a frequency "
                    "offset, static offsets and up to 4 idle cycles per pilot interval.",
                    snr_db=20, linewidth_symbol=1e-4, frequency_offset=2e-4)
    bursty(case.traffic, 8, case.cycles - DRAIN, np.random.default_rng(case.seed + 7), 0.25, 4)
    case.traffic.start_frame(8)
    case.control.read(4000, ADDR_STATUS)
    case.control.read(9000, ADDR_THETA)
    case.control.read(15000, ADDR_STATUS)
    case.control.end(case.cycles - 1)
    return case


def case_qam64_noise():
    config = config_word(qam64=0xF)
    case = new_case("qam64_noise", 3, 17700, config, "64QAM with laser phase noise, a frequency "
                    "offset, static offsets and up to 6 idle cycles per pilot interval.",
                    snr_db=30, linewidth_symbol=5e-5, frequency_offset=-1.5e-4)
    for s in range(SUBCARRIERS):
        case.traffic.modulation[(s, None)] = "64qam"
    bursty(case.traffic, 8, case.cycles - DRAIN, np.random.default_rng(case.seed + 7), 0.2, 6)
    case.traffic.start_frame(8)
    case.control.read(4000, ADDR_STATUS)
    case.control.read(15000, ADDR_STATUS)
    case.control.end(case.cycles - 1)
    return case


def case_config_change():
    first = config_word(mask=0b1110)
    second = config_word(mask=0b1111, qam64=0b0100, window=8, wo=8)
    third = config_word(mask=0b1110, qam64=0b0100, window=16, wo=64)
    case = new_case("config_change", 4, 19100, first, "Commits under traffic: sc0 enabled and "
                    "disabled again (the reference moves), sc2 to 64QAM, W 32 to 8 to 16, W_o 16 to "
                    "8 to 64. Partitions switch at the next marker and the estimator at pilot 0.",
                    snr_db=26, linewidth_symbol=3e-5, frequency_offset=1e-4)
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)
    case.traffic.modulation[(2, 1)] = "64qam"
    case.traffic.modulation[(2, 2)] = "64qam"
    case.notes["commits"] = [f"{second:08x}", f"{third:08x}"]
    control = case.control
    control.read(100, ADDR_EPOCH)
    control.write(5000, ADDR_CONFIG, second)
    control.read(5020, ADDR_CONFIG)
    control.write(5100, ADDR_COMMIT, 1)
    control.read(5300, ADDR_EPOCH)
    control.read(7000, ADDR_STATUS)

    # Each commit takes effect at the next frame's pilot 0, where the estimator restarts and
    # drops theta for one event, so a poll after it sees bit 9 back and bit 10 set.
    control.read(10000, ADDR_STATUS)
    control.write(10100, ADDR_STATUS, 0x400)
    control.read(10200, ADDR_STATUS)
    control.write(13000, ADDR_CONFIG, third)
    control.write(13100, ADDR_COMMIT, 1)
    control.read(13300, ADDR_EPOCH)
    control.read(13400, ADDR_CONFIG)
    control.read(17500, ADDR_STATUS)
    control.write(17600, ADDR_STATUS, 0x3FF)
    control.read(17700, ADDR_THETA)
    control.read(17800, ADDR_STATUS)
    control.write(17900, ADDR_STATUS, 0x400)
    control.read(18000, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_marker():
    case = new_case("marker", 5, 16600, config_word(), "Marker faults: valid words before the first "
                    "marker, a valid mismatch on sc2, a marker on an idle cycle of sc3, an early "
                    "marker, a missing marker on sc1 and a marker off the pilot grid.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(4, case.cycles - DRAIN)
    traffic.start_frame(24)

    # sc2 one word behind for three cycles, inside one pilot interval
    mismatch = 24 + 16 * 40 + 5
    traffic.valid[mismatch, 2] = 0
    traffic.valid[mismatch + 3, [0, 1, 3]] = 0

    # marker with valid low
    idle = 24 + 16 * 90 + 7
    traffic.valid[idle, :] = 0
    traffic.extra_markers.add((idle, 3))

    # the transmitter restarts on the pilot grid before the frame ends
    early = word_cycle(traffic, 0, 24, 4096)
    traffic.start_frame(early)

    # the next natural frame start loses its marker on sc1
    missing = word_cycle(traffic, 0, early, 8192)
    traffic.dropped_markers.add((missing, 1))

    # a restart 2053 words in, off the 16-word pilot grid
    misaligned = word_cycle(traffic, 0, missing, 2053)
    traffic.start_frame(misaligned)

    case.notes["events"] = {"valid_mismatch": mismatch, "marker_on_idle": idle, "early": early,
                            "missing": missing, "misaligned": misaligned}
    # Reads clear nothing, so bit 8 is read twice before bit 7 joins it, and a write of
    # bit 8 alone leaves bit 7. The last write clears what is left.
    control = case.control
    control.read(400, ADDR_STATUS)
    control.read(1200, ADDR_STATUS)
    control.read(1300, ADDR_STATUS)
    control.read(2000, ADDR_STATUS)
    control.write(2100, ADDR_STATUS, 0x100)
    control.read(2200, ADDR_STATUS)
    control.read(early + 400, ADDR_STATUS)
    control.read(missing + 400, ADDR_STATUS)
    control.read(misaligned + 400, ADDR_STATUS)
    control.read(misaligned + 1200, ADDR_STATUS)
    control.write(misaligned + 1300, ADDR_STATUS, 0x1FF)
    control.read(misaligned + 1400, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_idle_gap():
    case = new_case("idle_gap", 6, 4600, config_word(), "One pilot interval with 6 idle cycles, "
                    "which keeps the interpolated phase, and one with 7, which is extrapolated.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=1e-4)
    traffic = case.traffic
    traffic.run(8, case.cycles - DRAIN)
    traffic.start_frame(8)

    # six idle cycles in interval 100, three after its word 3 and three after word 11
    six = 8 + 16 * 100
    traffic.valid[six + 3:, :] = np.roll(traffic.valid[six + 3:, :], 3, axis=0)
    traffic.valid[six + 3:six + 6, :] = 0
    traffic.valid[six + 14:, :] = np.roll(traffic.valid[six + 14:, :], 3, axis=0)
    traffic.valid[six + 14:six + 17, :] = 0

    # seven in one block in interval 200
    seven = word_cycle(traffic, 0, 8, 16 * 200 + 5)
    traffic.valid[seven:, :] = np.roll(traffic.valid[seven:, :], 7, axis=0)
    traffic.valid[seven:seven + 7, :] = 0
    traffic.valid[case.cycles - DRAIN:, :] = 0

    case.notes["gaps"] = {"six": six, "seven": seven}
    # The extrapolated bits stay set through two reads. A write of bit 0 clears sc0's bit
    # alone, and bit 9 and the reserved bits of the last write are ignored.
    control = case.control
    control.read(six + 500, ADDR_STATUS)
    control.read(seven + 400, ADDR_STATUS)
    control.read(seven + 500, ADDR_STATUS)
    control.write(seven + 600, ADDR_STATUS, 0x001)
    control.read(seven + 900, ADDR_STATUS)
    control.write(seven + 1000, ADDR_STATUS, 0xFFFFFC0E)
    control.read(seven + 1100, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


# A dsp reset clears dm valid two synchronizer stages after dsp_rst_n falls, and the
# specification does not fix the cycle to better than a few cycles, so the outputs are
# not compared for 8 cycles around each falling edge. The release needs no window,
# because the partitions stay out of lock with the reset configuration until the next
# marker.
def reset_edge(control, cycle, length):
    control.dsp_reset(cycle, length)
    control.nocompare(cycle - 1, 8)


def case_reset_dsp():
    first = config_word()
    rejected = config_word(qam64=0b1000)
    case = new_case("reset_dsp", 7, 11800, first, "A dsp reset of 200 cycles in mid-traffic. The "
                    "commit attempted during it ends with ERROR, so the fabric resends the old "
                    "configuration and the partitions take it at the next marker. A STATUS write "
                    "clears sc0's marker error before the reset, the reset clears sc1's, and a "
                    "STATUS write during the reset ends with ERROR.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)
    marker_on_idle(case.traffic, 8 + 16 * 140 + 7, 0)
    marker_on_idle(case.traffic, 8 + 16 * 165 + 7, 1)
    case.notes["markers_on_idle"] = [8 + 16 * 140 + 7, 8 + 16 * 165 + 7]
    control = case.control
    control.read(2500, ADDR_STATUS)
    control.write(2600, ADDR_STATUS, 0x010)
    control.read(2700, ADDR_STATUS)
    control.read(2900, ADDR_STATUS)
    reset_edge(control, 3000, 200)
    control.read_error(3050, ADDR_STATUS)
    control.read(3070, ADDR_COMMIT)
    control.write(3090, ADDR_CONFIG, rejected)
    control.write_error(3110, ADDR_COMMIT, 1)
    control.read_error(3130, ADDR_PILOT + 4)
    control.read_error(3150, ADDR_THETA)
    control.write_error(3170, ADDR_STATUS, 0x1FF)
    control.read(3200, ADDR_ID)
    control.read(3210, ADDR_CONFIG)
    control.read(3400, ADDR_COMMIT)
    control.read(3500, ADDR_PILOT + 4)
    control.read(3600, ADDR_STATUS)
    control.read(9000, ADDR_STATUS)
    control.read(11000, ADDR_THETA)
    control.end(case.cycles - 1)
    return case


def case_reset_fabric():
    config = config_word(qam64=0b0010)
    case = new_case("reset_fabric", 8, 9400, config, "A fabric reset of 40 fabric cycles in "
                    "mid-traffic. The datapath keeps running, the registers return to their reset "
                    "values, and software commits the same configuration again.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    case.traffic.modulation[(1, None)] = "64qam"
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)

    # sc2's marker error is read before the fabric reset, survives it, and is then cleared
    marker_on_idle(case.traffic, 8 + 16 * 140 + 7, 2)
    case.notes["markers_on_idle"] = [8 + 16 * 140 + 7]
    control = case.control
    control.read(2500, ADDR_EPOCH)
    control.read(2600, ADDR_STATUS)
    control.fabric_reset(3000, 40)
    control.read(3080, ADDR_CONFIG)
    control.read(3100, ADDR_EPOCH)
    control.read(3120, ADDR_STATUS)
    control.write(3200, ADDR_CONFIG, config)
    control.write(3250, ADDR_COMMIT, 1)
    control.read(3400, ADDR_CONFIG)
    control.write(3450, ADDR_STATUS, 0x040)
    control.read(3550, ADDR_STATUS)
    control.read(9000, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_reset_min():
    config = config_word()
    case = new_case("reset_min", 9, 17300, config, "Resets at their minimum length: dsp alone (16 "
                    "dsp cycles), fabric alone (16 fabric cycles) and both together (the longer of "
                    "the two), each with an access in the first cycle after it ends. Each reset "
                    "meets a marker error bit that was set and read before it. The dsp resets "
                    "clear it, the fabric reset leaves it to a STATUS write.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)
    markers = [(8 + 16 * 105 + 7, 0), (8 + 16 * 280 + 7, 1), (8 + 16 * 600 + 7, 3)]
    for cycle, subcarrier in markers:
        marker_on_idle(case.traffic, cycle, subcarrier)
    case.notes["markers_on_idle"] = [cycle for cycle, _ in markers]
    control = case.control

    control.read(1900, ADDR_STATUS)
    reset_edge(control, 2000, 16)
    control.read(2016, ADDR_ID)
    control.read(2200, ADDR_COMMIT)
    control.read(2300, ADDR_STATUS)
    control.write(2400, ADDR_STATUS, 0x1FF)

    control.read(4800, ADDR_STATUS)
    control.fabric_reset(5000, 16)
    control.read(5032, ADDR_CONFIG)
    control.read(5060, ADDR_STATUS)
    control.write(5100, ADDR_CONFIG, config)
    control.write(5150, ADDR_COMMIT, 1)
    control.write(5250, ADDR_STATUS, 0x020)
    control.read(5350, ADDR_STATUS)

    control.read(9800, ADDR_STATUS)
    reset_edge(control, 10000, 32)
    control.fabric_reset(10000, 16)
    control.read(10032, ADDR_CONFIG)
    control.write(10100, ADDR_CONFIG, config)
    control.write(10200, ADDR_COMMIT, 1)
    control.read(10300, ADDR_STATUS)

    control.read(17000, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_ahb_pilot():
    config = config_word()
    case = new_case("ahb_pilot", 10, 6900, config, "Register and pilot-window accesses under "
                    "traffic, some timed against the pilot reader, and undefined addresses.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    case.traffic.run(8, case.cycles - DRAIN)
    case.traffic.start_frame(8)
    control = case.control
    words = pilot_memory_words(case.codes)

    control.read(200, ADDR_ID)
    control.read(210, ADDR_CONFIG)
    control.read(220, ADDR_EPOCH)
    changed = config_word(wo=8)
    control.write(300, ADDR_CONFIG, changed)
    control.write(320, ADDR_COMMIT, 1)
    control.read(400, ADDR_EPOCH)
    control.read(410, ADDR_CONFIG)

    for k, address in enumerate((0x018, 0x01C, 0x0FC, 0x3FC, 0x800, 0xFFC)):
        control.read_error(500 + 20 * k, address)
    control.write_error(640, 0x018, 0x12345678)
    control.write_error(660, 0x900, 0x0000FFFF)

    # reads and rewrites of the word in use, one cycle later each time against the pilot
    for k in range(16):
        pilot = 60 + 3 * k
        control.read(8 + 16 * pilot + k, ADDR_PILOT + 4 * (pilot >> 1))
    for k in range(16):
        pilot = 120 + 3 * k
        word = pilot >> 1
        control.write(8 + 16 * pilot + k, ADDR_PILOT + 4 * word, words[word])
        control.read(8 + 16 * pilot + k + 8, ADDR_PILOT + 4 * word)

    # new pilots 400 and 401, written long before the transmitter sends them
    codes = case.codes.copy()
    codes[:, :, 400:402] = np.random.default_rng(case.seed + 3).integers(0, 4, (SUBCARRIERS, 2, 2))
    case.traffic.pilot_codes[0] = codes
    new_words = pilot_memory_words(codes)
    assert new_words[200] != words[200]
    control.write(1500, ADDR_PILOT + 4 * 200, new_words[200])
    control.read(1600, ADDR_PILOT + 4 * 200)
    control.read(1700, ADDR_PILOT + 4 * 255)
    control.read(1720, ADDR_PILOT)

    control.read(2000, ADDR_STATUS)
    control.read(2100, ADDR_THETA)
    control.read(6800, ADDR_STATUS)
    control.end(case.cycles - 1)
    return case


def case_frame_restart():
    config = config_word()
    case = new_case("frame_restart", 11, 10600, config, "Early markers 4096 down to 128 words "
                    "apart, each read back in STATUS, while sc0 and sc2 and then sc1 and sc3 are "
                    "disabled for a frame and enabled again. Then a misaligned marker that drops the "
                    "pilot event carrying a new W_o, and markers 16, 32 and 64 words after the first "
                    "marker that follows a dsp reset.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(8, case.cycles - DRAIN)
    control = case.control

    # Each restart comes a power of two of words after the one before, so bits 7 to 12 of
    # the frame count are each seen alone by the early-marker check. Valid is continuous here.
    markers = [8]
    for distance in (4096, 2048, 1024, 512, 256, 128):
        markers.append(markers[-1] + distance)
    for cycle in markers:
        traffic.start_frame(cycle)
    for cycle in markers[1:]:
        control.read(cycle + 12, ADDR_STATUS)

    # sc0 and sc2 off for the second frame, sc1 and sc3 for the third; W code 3 reads as 32
    off_even = config_word(mask=0b1010) | (3 << 12)
    off_odd = config_word(mask=0b0101)
    control.write(2000, ADDR_CONFIG, off_even)
    control.write(2020, ADDR_COMMIT, 1)
    control.write(markers[1] + 900, ADDR_CONFIG, off_odd)
    control.write(markers[1] + 920, ADDR_COMMIT, 1)
    control.write(markers[2] + 300, ADDR_CONFIG, config)
    control.write(markers[2] + 320, ADDR_COMMIT, 1)
    control.read(markers[3] + 100, ADDR_EPOCH)

    # A restart 5 words after a pilot drops the new frame's pilot 0, at which the top
    # would apply the committed W_o.
    shorter = config_word(wo=8)
    control.write(markers[-1] + 230, ADDR_CONFIG, shorter)
    control.write(markers[-1] + 250, ADDR_COMMIT, 1)
    misaligned = markers[-1] + 16 * 30 + 5
    traffic.start_frame(misaligned)
    control.read(misaligned + 12, ADDR_STATUS)

    # The first marker after a dsp reset only locks the framer, so the next one checks bits
    # 4 to 6 alone. STATUS is read once phase valid has settled after the new lock.
    cycle = misaligned + 300
    for distance in (16, 32, 64):
        reset_edge(control, cycle, 16)
        lock = cycle + 16 + 260
        traffic.start_frame(lock)
        traffic.start_frame(lock + distance)
        control.read(lock + distance + 60, ADDR_STATUS)
        cycle = lock + distance + 210

    case.notes["markers"] = markers + [misaligned]
    control.end(case.cycles - 1)
    return case


def case_epoch_resend():
    config = config_word()
    case = new_case("epoch_resend", 12, 5600, config, "EPOCH through fabric resets, commits and the "
                    "resend after a dsp reset. A fabric reset clears EPOCH, the next commit returns "
                    "the dsp side's next epoch, and the resend returns the epoch that the dsp reset "
                    "restarted. The resend carries the copy that the fabric reset set back, so the "
                    "frame that starts after it stays off, and output resumes at the marker after a "
                    "new commit. Then both resets overlap twice, with fabric_rst_n released first "
                    "and then last. Neither pair resends, so EPOCH reads 0 and the next commit "
                    "returns epoch 1.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(8, case.cycles - DRAIN)
    traffic.start_frame(8)
    control = case.control

    # a fabric reset, then a commit
    control.read(200, ADDR_EPOCH)
    control.fabric_reset(400, 16)
    control.read(480, ADDR_EPOCH)
    control.read(490, ADDR_CONFIG)
    control.write(520, ADDR_CONFIG, config)
    control.write(560, ADDR_COMMIT, 1)
    control.read(700, ADDR_EPOCH)

    # a fabric reset, then a dsp reset and its resend
    control.fabric_reset(900, 16)
    control.read(980, ADDR_EPOCH)
    reset_edge(control, 1200, 16)
    control.read(1400, ADDR_EPOCH)
    control.read(1410, ADDR_CONFIG)

    # the framers lock on the first marker under the resent copy, and take the commit at the next
    lock = 1600
    restart = word_cycle(traffic, 0, lock, 512)
    traffic.start_frame(lock)
    traffic.start_frame(restart)
    control.write(1800, ADDR_CONFIG, config)
    control.write(1850, ADDR_COMMIT, 1)
    control.read(1950, ADDR_EPOCH)
    control.read(3200, ADDR_STATUS)
    markers = [8, lock, restart]

    # Both resets at least 40 ns, the dsp reset first with the fabric's released 28 cycles
    # before it, then the fabric reset first with the dsp's released 24 cycles before it.
    # The fabric reset meets the dsp reset either way, so no resend follows.
    pairs = [(3400, 80, 3420, 16), (4508, 32, 4500, 32)]
    for dsp_start, dsp_length, fabric_start, fabric_length in pairs:
        reset_edge(control, dsp_start, dsp_length)
        control.fabric_reset(fabric_start, fabric_length)
        settled = max(dsp_start + dsp_length, fabric_start + 2 * fabric_length) + 120
        control.read(settled, ADDR_EPOCH)
        control.read(settled + 10, ADDR_CONFIG)
        control.write(settled + 80, ADDR_CONFIG, config)
        control.write(settled + 100, ADDR_COMMIT, 1)
        control.read(settled + 200, ADDR_EPOCH)
        # the marker that brings lock back also takes the commit
        markers.append(settled + 350)
        traffic.start_frame(markers[-1])

    case.notes["markers"] = markers
    case.notes["both_resets"] = [list(pair) for pair in pairs]
    control.end(case.cycles - 1)
    return case


# Window steps. Frames restart on the pilot grid, so every window step is taken at a marker
# that the transmitter gives early. The commit comes between two markers, GUARD cycles from
# both.
SEGMENT_WORDS = 512
LAST_SEGMENT_WORDS = 400
COMMIT_AFTER_MARKER = 250
RESET_AFTER_MARKER = 200
COMMIT_AFTER_RESET = 300
QAM64_MASK = 0b1010


def case_window_steps():
    # W of each frame. A dsp reset cuts frames 4 and 6, after which the fabric sends its
    # committed copy again and the next marker takes it, so frame 7 needs no commit.
    windows = [8, 16, 32, 8, 32, 16, 8, 8, 16, 32]
    reset_frames = (4, 6)
    # the first marker, the frames, room for the idle stretches and the drain
    cycles = 8 + SEGMENT_WORDS * (len(windows) - 1) + LAST_SEGMENT_WORDS + 60 + DRAIN

    first = config_word(qam64=QAM64_MASK, window=windows[0])
    case = new_case("window_steps", 30, cycles, first, "W steps on every subcarrier at early "
                    "markers, 8 to 16 to 32 to 8 to 32 to 16 to 8 to 8 to 16 to 32. A dsp reset of "
                    "the minimum length cuts the second W = 32 frame and the third W = 8 frame, "
                    "and the resent copy comes in at the next marker. Idle stretches of 30 and 3 "
                    "cycles sit in a W = 16 and a W = 8 frame.",
                    snr_db=24, linewidth_symbol=1e-4, frequency_offset=2e-4)
    for s in range(SUBCARRIERS):
        if QAM64_MASK >> s & 1:
            case.traffic.modulation[(s, None)] = "64qam"

    traffic = case.traffic
    traffic.run(8, cycles - DRAIN)

    # idle words keep their frame's window tag, so the gate must stay open across them
    markers = [8]
    for _ in windows[1:]:
        markers.append(word_cycle(traffic, 0, markers[-1], SEGMENT_WORDS))
    stop_16 = markers[5] + 100
    traffic.valid[stop_16:, :] = np.roll(traffic.valid[stop_16:, :], 30, axis=0)
    traffic.valid[stop_16:stop_16 + 30, :] = 0
    stop_8 = markers[3] + 300
    traffic.valid[stop_8:, :] = np.roll(traffic.valid[stop_8:, :], 3, axis=0)
    traffic.valid[stop_8:stop_8 + 3, :] = 0
    traffic.valid[cycles - DRAIN:, :] = 0

    # markers again, counted in valid words past the idle stretches
    markers = [8]
    for _ in windows[1:]:
        markers.append(word_cycle(traffic, 0, markers[-1], SEGMENT_WORDS))
    for cycle in markers:
        traffic.start_frame(cycle)

    control = case.control
    control.read(markers[0] + 100, ADDR_EPOCH)
    committed = windows[0]
    for index, window in enumerate(windows[1:], start=1):
        commit = markers[index - 1] + COMMIT_AFTER_MARKER
        if index - 1 in reset_frames:
            reset_edge(control, markers[index - 1] + RESET_AFTER_MARKER, 16)
            commit = markers[index - 1] + COMMIT_AFTER_RESET
        if window == committed:
            continue
        control.write(commit - 20, ADDR_CONFIG, config_word(qam64=QAM64_MASK, window=window))
        control.write(commit, ADDR_COMMIT, 1)
        committed = window
    control.end(cycles - 1)

    case.notes["windows"] = windows
    case.notes["dsp_resets"] = [[markers[f] + RESET_AFTER_MARKER, 16] for f in reset_frames]
    case.notes["markers"] = markers
    case.notes["stops"] = {"16": [stop_16, 30], "8": [stop_8, 3]}
    return case


def case_marker_drain():
    # The clock-gating bench's case, taken from its own generator so that both copies stay the
    # same. It is imported here because that generator imports this module.
    sys.path.insert(0, os.path.join(REPOSITORY, "tb", "power"))
    from gen_power_cases import case_marker_drain as power_case
    return power_case()


CASES = {
    "workload": case_workload,
    "qam16_noise": case_qam16_noise,
    "qam64_noise": case_qam64_noise,
    "config_change": case_config_change,
    "marker": case_marker,
    "idle_gap": case_idle_gap,
    "reset_dsp": case_reset_dsp,
    "reset_fabric": case_reset_fabric,
    "reset_min": case_reset_min,
    "ahb_pilot": case_ahb_pilot,
    "frame_restart": case_frame_restart,
    "epoch_resend": case_epoch_resend,
    "window_steps": case_window_steps,
    "marker_drain": case_marker_drain,
}


# Guards against crossing delays that the model cannot pin to the cycle

def check_guards(case, result, timeline, starts):
    start_cycles = sorted({cycle for cycle, _ in starts} | {c for c, _ in case.traffic.extra_markers})
    for edge, _ in timeline.snapshots[1:]:
        if edge in timeline.exact_edges:
            continue
        near = [c for c in start_cycles if abs(c - edge) < GUARD]
        assert not near, f"{case.name}: configuration snapshot at {edge} near frame start {near}"

    initial = list(timeline.pilot_memory)
    for edge, word, value in timeline.pilot_writes:
        if value == initial[word]:
            continue
        for framer in result.framers:
            for report in framer.reports:
                if report.index >> 1 == word:
                    assert abs(report.edge - edge) > GUARD, \
                        f"{case.name}: pilot word {word} rewritten at {edge} near its use at {report.edge}"
        initial[word] = value


# Files

def symbol_words(sym_i, sym_q):
    symbols = ((sym_i.astype(np.int64) & 0xFF) << 8) | (sym_q.astype(np.int64) & 0xFF)
    words = np.zeros(symbols.shape[:-1], dtype=np.uint64)
    for lane in range(4):
        words |= symbols[..., lane].astype(np.uint64) << np.uint64(16 * lane)
    return words


def hex_lines(valid, frame, words):
    flags = (valid & 1) | ((frame & 1) << 1)
    lines = []
    for cycle in range(valid.shape[0]):
        head = "".join(f"{flags[cycle, s]:x}" for s in (3, 2, 1, 0))
        body = "".join(f"{int(words[cycle, s]):016x}" for s in (3, 2, 1, 0))
        lines.append(head + body + "\n")
    return "".join(lines)


def expected_outputs(result, cycles):
    valid = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
    frame = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
    sym_i = np.zeros((cycles, SUBCARRIERS, 4), dtype=np.int64)
    sym_q = np.zeros((cycles, SUBCARRIERS, 4), dtype=np.int64)
    count = cycles - OUTPUT_LATENCY
    for s, part in enumerate(result.partitions):
        valid[OUTPUT_LATENCY:, s] = part.out_valid[:count]
        frame[OUTPUT_LATENCY:, s] = part.out_frame[:count]
        sym_i[OUTPUT_LATENCY:, s] = part.out_i[:count]
        sym_q[OUTPUT_LATENCY:, s] = part.out_q[:count]
    return valid, frame, sym_i, sym_q


def run_case(case):
    timeline = case.control.timeline()
    stimulus, tx, is_pilot, starts = case.channel.transmit(case.traffic, case.codes)
    result = simulate(stimulus, timeline)
    case.control.resolve(result)
    check_guards(case, result, timeline, starts)
    return result, tx, is_pilot


def write_case(case, result, directory):
    os.makedirs(directory, exist_ok=True)
    stimulus = result.stimulus
    with open(os.path.join(directory, "stim.hex"), "w") as handle:
        handle.write(hex_lines(stimulus.valid, stimulus.frame, symbol_words(stimulus.sym_i, stimulus.sym_q)))
    valid, frame, sym_i, sym_q = expected_outputs(result, case.cycles)
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.write(hex_lines(valid, frame, symbol_words(sym_i, sym_q)))
    with open(os.path.join(directory, "ctrl.txt"), "w") as handle:
        handle.write(case.control.text())

    record = {
        "case": case.name,
        "summary": case.summary,
        "generated_by": "model/gen_cases.py",
        "command": f"python3 model/gen_cases.py --case {case.name}",
        "seed": case.seed,
        "cycles": case.cycles,
        "output_latency": OUTPUT_LATENCY,
        "channel": {
            "seed": case.channel.seed,
            "snr_db": case.channel.snr_db,
            "linewidth_times_symbol_period": case.channel.linewidth_symbol,
            "frequency_offset_cycles_per_symbol": case.channel.frequency_offset,
            "static_offsets_rad": [[round(float(v), 4) for v in row] for row in case.channel.offsets],
        },
        "modulation": {f"sc{s}": sorted({v for (sc, _), v in case.traffic.modulation.items() if sc == s}
                                        | ({"16qam"} if (s, None) not in case.traffic.modulation else set()))
                       for s in range(SUBCARRIERS)},
        "valid_cycles": int(stimulus.valid[:, 0].sum()),
        "max_idle_cycles_per_interval": idle_cycles_per_interval(case.traffic, 0),
        "frame_starts": sorted({c for s in range(SUBCARRIERS) for c in case.traffic.frame_starts(s)}),
        **case.notes,
    }
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (repeatable; default every case)")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="directory of the case folders")
    parser.add_argument("--dump", help="directory for the model's per-cycle internals")
    parser.add_argument("--list", action="store_true", help="list the cases and exit")
    args = parser.parse_args()

    if args.list:
        for name in CASES:
            print(name)
        return 0

    names = args.case or list(CASES)
    for name in names:
        case = CASES[name]()
        result, _, _ = run_case(case)
        write_case(case, result, os.path.join(args.out, name))
        if args.dump:
            directory = args.dump if len(names) == 1 else os.path.join(args.dump, name)
            dump(result, directory)
        print(f"{name}: {case.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
