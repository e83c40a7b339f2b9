#!/usr/bin/env python3
"""Writes the cases of the repair bench into tb/repair/cases/ from the reference model."""

import argparse
import json
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from control import ADDR_COMMIT, ADDR_CONFIG, ADDR_STATUS, TIMED_COMMIT_LATENCY  # noqa: E402
from cpr_model import PHASE_LATENCY, PILOT_CYCLES, STAGE_COARSE, SUBCARRIERS  # noqa: E402
from gen_cases import DRAIN, config_word, new_case, run_case, word_cycle, write_case  # noqa: E402

CASES_DIRECTORY = os.path.join(HERE, "cases")

FIRST_MARKER = 8
FRAME_WORDS = 1024
LAST_FRAME_WORDS = 700

# Commits in mid-frame, the CONFIG write just before
COMMIT_AFTER_MARKER = 400
CONFIG_BEFORE_COMMIT = 20

# The dsp side's snapshot register takes a timed commit 2 edges before the framers can, so a
# commit whose register edge lies 0 to 3 edges after a marker misses that frame start but is the
# latest snapshot by the time the estimator looks at pilot 0 (edge 4). The register moves at
# every other edge only, so an idle cycle before the second marker moves the markers onto odd
# cycles, and the two late commits take both ends of that window.
SNAPSHOT_REGISTER_LEAD = 2
LATE_OFFSETS = (0, 3)
TIMED_CONFIG_BEFORE_MARKER = 300

# The message for interval 0 of a frame comes with pilot 1, 16 words after pilot 0, and is due
# at the coarse derotator 62 edges after pilot 0.
MESSAGE_DEADLINE = 62

# STATUS in each frame under test: read once the frame start has settled, cleared, and read
# again before the next marker
FIRST_READ = 300
CLEAR = 350
LAST_READ_BEFORE_MARKER = 100
STICKY = 0x5FF


def markers_of(traffic, count):
    markers = [FIRST_MARKER]
    for _ in range(count - 1):
        markers.append(word_cycle(traffic, 0, markers[-1], FRAME_WORDS))
    return markers


def status_round(control, first, last):
    control.read(first + FIRST_READ, ADDR_STATUS)
    control.write(first + CLEAR, ADDR_STATUS, STICKY)
    control.read(last - LAST_READ_BEFORE_MARKER, ADDR_STATUS)


def case_disabled_resume():
    # Frames P, D1, R1, D2, R2. D1 is off by the global enable and D2 by an empty mask, and
    # R1 brings 64QAM on sc2 with the same mask and W_o.
    cycles = FIRST_MARKER + 4 * FRAME_WORDS + LAST_FRAME_WORDS + DRAIN
    on = config_word()
    case = new_case("disabled_resume", 50, cycles, on, "A frame on every subcarrier, then one that the "
                    "global enable turns off, one with the same mask and W_o again and sc2 at 64QAM, "
                    "one with an empty mask, and one as at the start. The estimator keeps its mask "
                    "and W_o through each disabled frame, so the frame after it runs on without a "
                    "restart, and the message for its interval 0 reaches the partitions while the "
                    "disabled frame's last words still pass the coarse derotator.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(FIRST_MARKER, cycles - DRAIN)
    markers = markers_of(traffic, 5)
    for cycle in markers:
        traffic.start_frame(cycle)
    traffic.modulation[(2, 2)] = "64qam"

    control = case.control
    steps = [config_word(enable=0), config_word(qam64=0b0100), config_word(mask=0, qam64=0b0100), on]
    for marker, value in zip(markers, steps):
        commit = marker + COMMIT_AFTER_MARKER
        control.write(commit - CONFIG_BEFORE_COMMIT, ADDR_CONFIG, value)
        control.write(commit, ADDR_COMMIT, 1)
    for first, last in zip(markers[1:], markers[2:]):
        status_round(control, first, last)
    control.read(markers[-1] + FIRST_READ, ADDR_STATUS)
    control.end(cycles - 1)

    case.notes["markers"] = markers
    case.notes["commits"] = [f"{value:08x}" for value in steps]
    case.notes["resumed_frames"] = [markers[2], markers[4]]
    return case


def case_late_commit():
    # Frames F0 to F6 on a, b, c, a, b, b again and d. The commits of c (W_o 17) and of b again
    # are captured 0 and 3 edges after the markers of F1 and F4, which the partitions therefore
    # run on b. F6 has sc2 for its reference.
    cycles = FIRST_MARKER + 6 * FRAME_WORDS + LAST_FRAME_WORDS + 1 + DRAIN
    a = config_word()
    b = config_word(mask=0b1110)
    c = config_word(mask=0b1110, wo=17)
    d = config_word(mask=0b1100)
    case = new_case("late_commit", 51, cycles, a, "sc0 to sc3 with W_o 16, then sc1 to sc3 from the "
                    "next frame, with a second commit captured on the dsp side 0 cycles after that "
                    "frame's marker, of W_o 17. After a return to all four subcarriers and an idle "
                    "cycle, the same again with a second commit of the same configuration, captured "
                    "3 cycles after the marker. The estimator runs each frame on the snapshot that "
                    "its partitions took at its start, so the frame keeps its phase messages from "
                    "interval 1 on and STATUS bits 3:1 stay clear there. The last frame runs on sc2 and "
                    "sc3.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(FIRST_MARKER, cycles - DRAIN)
    idle = FIRST_MARKER + 3 * FRAME_WORDS + 500
    traffic.valid[idle:, :] = np.roll(traffic.valid[idle:, :], 1, axis=0)
    traffic.valid[idle, :] = 0
    markers = markers_of(traffic, 7)
    for cycle in markers:
        traffic.start_frame(cycle)

    control = case.control
    for marker, value in ((markers[0], b), (markers[2], a), (markers[3], b), (markers[5], d)):
        commit = marker + COMMIT_AFTER_MARKER
        control.write(commit - CONFIG_BEFORE_COMMIT, ADDR_CONFIG, value)
        control.write(commit, ADDR_COMMIT, 1)
    late = []
    for marker, value, offset in zip((markers[1], markers[4]), (c, b), LATE_OFFSETS):
        control.write(marker - TIMED_CONFIG_BEFORE_MARKER, ADDR_CONFIG, value)
        control.timed_commit(marker + offset + SNAPSHOT_REGISTER_LEAD - TIMED_COMMIT_LATENCY)
        late.append([marker, offset])
    for index in (1, 4, 5):
        status_round(control, markers[index], markers[index + 1])
    control.read(markers[6] + FIRST_READ, ADDR_STATUS)
    control.end(cycles - 1)

    case.notes["markers"] = markers
    case.notes["configurations"] = {"a": f"{a:08x}", "b": f"{b:08x}", "c": f"{c:08x}", "d": f"{d:08x}"}
    case.notes["idle"] = idle
    case.notes["late_frames"] = late
    return case


def case_sc3_off():
    # Frames F0 to F4 on a, b, b, c and a. b and c leave sc3 out, so its last report keeps the
    # epoch of a through F1 to F3, and each changes W_o, to 8 and then to 1.
    cycles = FIRST_MARKER + 4 * FRAME_WORDS + LAST_FRAME_WORDS + DRAIN
    a = config_word()
    b = config_word(mask=0b0111, wo=8)
    c = config_word(mask=0b0111, wo=1)
    case = new_case("sc3_off", 52, cycles, a, "sc0 to sc3 with W_o 16, then sc0 to sc2 with W_o 8 "
                    "for two frames, sc0 to sc2 with W_o 1, and all four with W_o 16 again. The "
                    "estimator restarts on each new configuration at pilot 0 and runs the frame on "
                    "its W_o, although sc3 sends no report while it is disabled and its last report "
                    "still carries the epoch of the first configuration. The second frame on W_o 8 "
                    "runs on without a restart.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(FIRST_MARKER, cycles - DRAIN)
    markers = markers_of(traffic, 5)
    for cycle in markers:
        traffic.start_frame(cycle)

    control = case.control
    for marker, value in ((markers[0], b), (markers[2], c), (markers[3], a)):
        commit = marker + COMMIT_AFTER_MARKER
        control.write(commit - CONFIG_BEFORE_COMMIT, ADDR_CONFIG, value)
        control.write(commit, ADDR_COMMIT, 1)
    for first, last in zip(markers[1:], markers[2:]):
        status_round(control, first, last)
    control.read(markers[-1] + FIRST_READ, ADDR_STATUS)
    control.end(cycles - 1)

    case.notes["markers"] = markers
    case.notes["configurations"] = {"a": f"{a:08x}", "b": f"{b:08x}", "c": f"{c:08x}"}
    case.notes["restarted_frames"] = [markers[1], markers[3], markers[4]]
    case.notes["resumed_frames"] = [markers[2]]
    case.notes["sc3_off_frames"] = markers[1:4]
    return case


# What each case must exercise, checked on the model's result

def message_for_interval_zero(result, frame_start):
    """Edges at which each enabled partition registers the message for interval 0 of a frame."""
    edges = {}
    for s in range(SUBCARRIERS):
        for message in result.top.messages[s]:
            if message.index == 0 and frame_start < message.edge <= frame_start + MESSAGE_DEADLINE:
                edges[s] = message.edge
    return edges


def check_disabled_resume(case, result):
    expected = []
    restarts = {event.edge for event in result.top.events if event.restarted}
    for start in case.notes["resumed_frames"]:
        for s in range(SUBCARRIERS):
            framer = result.framers[s]
            assert framer.config[start - 1].enable == 0 and framer.config[start].enable == 1, \
                f"sc{s}: frame at {start} does not follow a disabled one"
        assert not any(start <= edge < start + PILOT_CYCLES for edge in restarts), \
            f"estimator restarts at the frame at {start}"
        edges = message_for_interval_zero(result, start)
        want = start + PILOT_CYCLES + PHASE_LATENCY
        assert edges == {s: want for s in range(SUBCARRIERS)}, \
            f"messages for interval 0 of the frame at {start} at {edges}, not at {want}"
        expected += [(f"message{s}", edge) for s, edge in sorted(edges.items())]
    return expected


def check_late_commit(case, result):
    expected = []
    snapshots = dict(result.timeline.snapshots)
    for (start, offset), edge in zip(case.notes["late_frames"], result.timeline.exact_edges):
        capture = edge - SNAPSHOT_REGISTER_LEAD
        assert capture == start + offset, f"commit captured at {capture}, frame start at {start}"
        # the partitions run the earlier snapshot, and the estimator restarts or not on that one
        for s in range(1, SUBCARRIERS):
            assert result.framers[s].config[start].epoch != snapshots[edge].epoch
        events = [event for event in result.top.events if start <= event.edge < start + PILOT_CYCLES]
        assert events and events[0].index == 0, f"no pilot 0 event at the frame at {start}"
        expected.append(("config", capture))

    # Interval 0 of a late frame follows a restart, and the early marker after it skips pilot
    # indices, so both run on the extrapolated phase. Every interval between is interpolated.
    for start, _ in case.notes["late_frames"]:
        for s in range(1, SUBCARRIERS):
            slots = [edge - STAGE_COARSE - 1 for edge in result.partitions[s].extrapolated]
            inside = [slot for slot in slots if start + PILOT_CYCLES <= slot < start + FRAME_WORDS - PILOT_CYCLES]
            assert not inside, f"sc{s} extrapolates at slots {inside} in the frame at {start}"
    return expected


def check_sc3_off(case, result):
    expected = []
    markers = case.notes["markers"]
    restarts = {event.edge for event in result.top.events if event.restarted}

    def restarted_in(start):
        return any(start <= edge < start + PILOT_CYCLES for edge in restarts)

    # sc3 only in the first and last frames, and silent in between
    for start in markers:
        sc3_on = start not in case.notes["sc3_off_frames"]
        for s in range(SUBCARRIERS):
            enable = result.framers[s].config[start].enable
            want = 1 if s < 3 or sc3_on else 0
            assert enable == want, f"sc{s}: enable {enable} in the frame at {start}"
    off_first = case.notes["sc3_off_frames"][0]
    off_end = case.notes["sc3_off_frames"][-1] + FRAME_WORDS
    silent = [report.edge for report in result.framers[3].reports if off_first <= report.edge < off_end]
    assert not silent, f"sc3 reports at {silent[:4]} while disabled"

    # The last report of sc3 names an epoch whose W_o differs from that of each frame without it.
    last_sc3 = [report for report in result.framers[3].reports if report.edge < off_first][-1]
    for start in case.notes["sc3_off_frames"]:
        table = result.timeline.epoch_table(start)
        stale = table[last_sc3.epoch].wo
        current = table[result.framers[0].config[start].epoch].wo
        assert stale != current, f"sc3's last epoch has W_o {stale}, as the frame at {start}"

    for start in case.notes["restarted_frames"]:
        assert restarted_in(start), f"no restart at pilot 0 of the frame at {start}"
    for start in case.notes["resumed_frames"]:
        assert not restarted_in(start), f"estimator restarts at the frame at {start}"
        edges = message_for_interval_zero(result, start)
        want = start + PILOT_CYCLES + PHASE_LATENCY
        assert edges == {s: want for s in range(3)}, \
            f"messages for interval 0 of the frame at {start} at {edges}, not at {want}"
        expected += [(f"message{s}", edge) for s, edge in sorted(edges.items())]
    return expected


CASES = {
    "disabled_resume": (case_disabled_resume, check_disabled_resume),
    "late_commit": (case_late_commit, check_late_commit),
    "sc3_off": (case_sc3_off, check_sc3_off),
}


def write_edges(expected, directory):
    with open(os.path.join(directory, "edges.txt"), "w") as handle:
        for gate, edge in expected:
            handle.write(f"{gate} {edge}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (default every case)")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="directory of the case folders")
    args = parser.parse_args()

    for name in args.case or list(CASES):
        build, check = CASES[name]
        case = build()
        result, _, _ = run_case(case)
        expected = check(case, result)
        directory = os.path.join(args.out, name)
        write_case(case, result, directory)
        write_edges(expected, directory)

        path = os.path.join(directory, "case.json")
        with open(path) as handle:
            record = json.load(handle)
        record["generated_by"] = "tb/repair/gen_repair_cases.py"
        record["command"] = f"python3 tb/repair/gen_repair_cases.py --case {name}"
        record["gate_edges"] = [[gate, edge] for gate, edge in expected]
        with open(path, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
        print(f"{name}: {case.cycles} cycles, {len(expected)} gate edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
