#!/usr/bin/env python3
"""Writes the cases of the STATUS bench into tb/status/cases/ from the reference model."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from control import ADDR_STATUS  # noqa: E402
from gen_cases import config_word, new_case, run_case, write_case  # noqa: E402

CASES_DIRECTORY = os.path.join(HERE, "cases")

FIRST_MARKER = 8
WORDS_PER_INTERVAL = 16
STICKY = 0x5FF

# Each event is read 300 cycles on, cleared, and read again, before the next event comes
EVENT_SPACING = 700

# The first stop ends 5 words into interval 40, so the lone word that follows is a data word.
# The second ends with interval 59, so the lone word after it is the pilot of interval 60.
DATA_WORD_POSITION = 40 * WORDS_PER_INTERVAL + 5
PILOT_WORD_POSITION = 60 * WORDS_PER_INTERVAL

# Every STATUS read in order, with the bits 10 and 8:0 that the specification gives for it
# (section Coarse derotator, and the interface's section STATUS). A stop leaves the interval of
# its last pilot without a message, so all four partitions extrapolate there. A word on sc1 to
# sc3 alone sets the valid mismatch bit. When it is a pilot, the reference sc0 sends no report,
# no message follows, and the three partitions extrapolate. No configuration changes, so phase
# lost stays clear.
STEPS = [
    ("first stop", 0x00F),
    ("clear of bits 3:0", 0x000),
    ("word on sc1 to sc3 off the pilot grid", 0x100),
    ("clear of bit 8", 0x000),
    ("word on sc0 alone and the second stop", 0x10F),
    ("clear of bits 10 and 8:0", 0x000),
    ("word on sc1 to sc3 at a pilot", 0x10E),
    ("clear of bits 8 and 3:1", 0x000),
]


def position_of(traffic, cycle, subcarrier):
    _, position = traffic.framing(subcarrier)
    return int(position[cycle])


def case_status_words():
    first_stop = FIRST_MARKER + DATA_WORD_POSITION
    data_word = first_stop + EVENT_SPACING
    realign_word = data_word + EVENT_SPACING
    resume = realign_word + 200
    second_stop = resume + PILOT_WORD_POSITION - DATA_WORD_POSITION - 1
    pilot_word = second_stop + EVENT_SPACING
    cycles = pilot_word + EVENT_SPACING

    case = new_case("status_words", 40, cycles, config_word(), "Traffic on every subcarrier stops "
                    "5 words into a pilot interval and one word follows on sc1 to sc3 alone, a "
                    "data word. A word on sc0 alone brings the four frame counts together again, "
                    "the traffic resumes and stops at the end of an interval, and one word follows "
                    "on sc1 to sc3 alone, the next pilot. STATUS is read after each event and "
                    "cleared by a write of 1 to the bits read.",
                    snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
    traffic = case.traffic
    traffic.run(FIRST_MARKER, first_stop)
    traffic.start_frame(FIRST_MARKER)
    traffic.run(data_word, data_word + 1, subcarriers=(1, 2, 3))
    traffic.run(realign_word, realign_word + 1, subcarriers=(0,))
    traffic.run(resume, second_stop)
    traffic.run(pilot_word, pilot_word + 1, subcarriers=(1, 2, 3))

    for s in (1, 2, 3):
        assert position_of(traffic, data_word, s) == DATA_WORD_POSITION
        assert position_of(traffic, pilot_word, s) == PILOT_WORD_POSITION
    assert position_of(traffic, realign_word, 0) == DATA_WORD_POSITION
    assert DATA_WORD_POSITION % WORDS_PER_INTERVAL != 0
    assert PILOT_WORD_POSITION % WORDS_PER_INTERVAL == 0

    # The reads come well after the partitions have judged the pilot, and each clear writes
    # back the bits read.
    control = case.control
    events = [first_stop, data_word, second_stop, pilot_word]
    clears = [0x00F, 0x100, STICKY, 0x10E]
    for event, clear in zip(events, clears):
        control.read(event + 300, ADDR_STATUS)
        control.write(event + 400, ADDR_STATUS, clear)
        control.read(event + 500, ADDR_STATUS)
    control.end(cycles - 1)

    case.notes["stops"] = [first_stop, second_stop]
    case.notes["resume"] = resume
    case.notes["lone_words"] = {"data_sc1_to_sc3": [data_word, DATA_WORD_POSITION],
                                "data_sc0": [realign_word, DATA_WORD_POSITION],
                                "pilot_sc1_to_sc3": [pilot_word, PILOT_WORD_POSITION]}
    case.notes["status_steps"] = [[name, f"{value:03x}"] for name, value in STEPS]
    return case


def check_reads(case):
    """The model's STATUS reads must give the values of STEPS, with every sticky bit decided."""
    reads = [c for c in case.control.ordered() if c.op == "rd" and c.address == ADDR_STATUS]
    assert len(reads) == len(STEPS), f"{len(reads)} STATUS reads against {len(STEPS)} steps"
    for command, (name, value) in zip(reads, STEPS):
        assert command.mask & STICKY == STICKY, f"{name}: model leaves mask {command.mask:03x}"
        assert command.data & STICKY == value, \
            f"{name}: model gives {command.data & STICKY:03x}, specification {value:03x}"


CASES = {
    "status_words": case_status_words,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (default every case)")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="directory of the case folders")
    args = parser.parse_args()

    for name in args.case or list(CASES):
        case = CASES[name]()
        result, _, _ = run_case(case)
        check_reads(case)
        directory = os.path.join(args.out, name)
        write_case(case, result, directory)

        path = os.path.join(directory, "case.json")
        with open(path) as handle:
            record = json.load(handle)
        record["generated_by"] = "tb/status/gen_status_cases.py"
        record["command"] = f"python3 tb/status/gen_status_cases.py --case {name}"
        with open(path, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
        print(f"{name}: {case.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
