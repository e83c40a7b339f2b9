#!/usr/bin/env python3
"""Self-checks of the reference model; exits non-zero on the first failed property."""

import argparse
import math
import os
import sys
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from control import ADDR_COMMIT, ADDR_EPOCH, ADDR_STATUS, Control  # noqa: E402
from cpr_model import (COS_TABLE, OUTPUT_LATENCY, cordic_atan2, derotate,  # noqa: E402
                       fine_tracker_trace, phase_error, slice_level)

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def check_numerics():
    check(COS_TABLE[0] == 256 and COS_TABLE[256] == 0 and COS_TABLE[128] == 181,
          "cos table ends and midpoint")
    check(all(derotate(i, q, 0) == (i, q) for i in range(-128, 128, 7) for q in range(-128, 128, 5)),
          "rotation by phase 0 is exact")
    worst = 0.0
    for k in range(720):
        angle = 2 * math.pi * k / 720
        x, y = round(1e7 * math.cos(angle)), round(1e7 * math.sin(angle))
        measured = cordic_atan2(x, y) * 2 * math.pi / 65536
        worst = max(worst, abs((measured - angle + math.pi) % (2 * math.pi) - math.pi))
    check(worst < 3 * 2 * math.pi / 65536, f"CORDIC within 3 LSB of atan2 (worst {worst * 65536 / (2 * math.pi):.2f} LSB)")
    check([slice_level(y, 16, 4) for y in (-100, -33, -32, -1, 0, 31, 32, 100)] == [-3, -3, -1, -1, 1, 1, 3, 3],
          "16QAM slicer thresholds")
    check([slice_level(y, 8, 8) for y in (-100, -49, -48, 0, 47, 48)] == [-7, -7, -5, 1, 5, 7],
          "64QAM slicer thresholds")
    # a 16QAM point (48, 16) turned by 0.05 rad and rounded to the 8-bit grid
    y_i, y_q = round(48 * math.cos(0.05) - 16 * math.sin(0.05)), round(48 * math.sin(0.05) + 16 * math.cos(0.05))
    turned = (math.atan2(y_q, y_i) - math.atan2(16, 48)) * 65536 / (2 * math.pi)
    error = phase_error(y_i, y_q, 0)
    check(abs(error - turned) < 0.05 * turned, f"residual phase error of a turned symbol ({error} LSB for {turned:.0f})")


def check_window_sum(name, result, breaking):
    for s in range(4):
        rows = fine_tracker_trace(result, s)
        if breaking and s == 0:
            rows[len(rows) // 2]["window_sum"] += 1
        start = 0
        bad = 0
        checked = 0
        for t, row in enumerate(rows):
            if row["restart"]:
                start = t
            window = row["window"]
            if t - start + 1 >= window:
                total = sum(rows[j]["sum"] for j in range(t - window + 1, t + 1))
                checked += 1
                bad += int(total != row["window_sum"])
        check(bad == 0 and checked > 1000,
              f"{name} sc{s}: S equals the sum of the last W lane sums ({checked} cycles, {bad} wrong)")


def residual(result, tx, is_pilot, subcarrier, first_slot):
    part = result.partitions[subcarrier]
    slots = np.nonzero(part.out_valid == 1)[0]
    slots = slots[slots >= first_slot]
    out = (part.out_i + 1j * part.out_q)[slots]
    sent = tx[slots, subcarrier]
    data = ~is_pilot[slots, subcarrier]
    return float(np.angle(np.sum(out[data] * np.conj(sent[data]))))


def check_phase(name, result, tx, is_pilot):
    for s in range(4):
        error = residual(result, tx, is_pilot, s, 1000)
        check(abs(error) < 0.05, f"{name} sc{s}: mean residual phase {error:+.4f} rad after convergence")


def check_latency(name, result, tx, is_pilot, breaking):
    stimulus = result.stimulus
    valid_in = stimulus.valid[:, 0]
    first = int(np.nonzero(stimulus.frame[:, 0])[0][0])
    latency = OUTPUT_LATENCY + (1 if breaking else 0)
    expect_valid = np.zeros(stimulus.slots + latency, dtype=int)
    expect_valid[first + latency:stimulus.slots + latency] = valid_in[first:]
    dm_valid = np.array([result.dm_word(c, 0)[0] for c in range(stimulus.slots)])
    check(np.array_equal(dm_valid, expect_valid[:stimulus.slots]),
          f"{name}: dm valid is the eq valid {latency} cycles later")

    # the symbols on the dm pins are the ones sent 95 cycles earlier
    cycles = [c for c in range(first + latency + 1000, stimulus.slots) if dm_valid[c]]
    hits = total = 0
    for c in cycles[::7]:
        _, _, out_i, out_q = result.dm_word(c, 0)
        for lane in range(4):
            sent = tx[c - latency, 0, lane]
            hits += int(abs(out_i[lane] - sent.real) < 16 and abs(out_q[lane] - sent.imag) < 16)
            total += 1
    check(hits > 0.99 * total, f"{name}: dm symbols match the symbols sent {latency} cycles earlier "
          f"({hits} of {total})")


def check_status(breaking):
    # Events on bits 0, 4 and 8 and a dsp reset, against reads and STATUS writes
    events = {bit: [] for bit in range(9)}
    events[0] = [100]
    events[4] = [1000]
    events[8] = [3050]
    top = SimpleNamespace(phase_valid=[(-1, 0), (50, 1)], theta=[(-1, 0)])
    result = SimpleNamespace(status_events=lambda: events, top=top,
                             timeline=SimpleNamespace(resets=[(2000, 2100)]))
    control = Control()
    control.read(500, ADDR_STATUS)
    control.read(600, ADDR_STATUS)
    control.write(700, ADDR_STATUS, 0x002 if breaking else 0x001)
    control.read(900, ADDR_STATUS)
    control.read(1200, ADDR_STATUS)
    control.write(1300, ADDR_STATUS, 0xFFFFFFEF)
    control.read(1500, ADDR_STATUS)
    control.read(2300, ADDR_STATUS)
    control.write(3000, ADDR_STATUS, 0x100)
    control.read(3200, ADDR_STATUS)
    control.resolve(result)
    reads = [(c.data & c.mask, c.mask) for c in control.ordered() if c.op == "rd"]
    expected = [(0x201, 0x3FF), (0x201, 0x3FF), (0x200, 0x3FF), (0x210, 0x3FF), (0x210, 0x3FF),
                (0x200, 0x3FF), (0x200, 0x2FF)]
    check(reads == expected, "STATUS reads clear nothing, writes clear the bits written 1, a dsp "
          "reset clears every bit, and an event in a write's window leaves its bit open")


def check_phase_lost(breaking):
    # Falls of phase valid at 1000, 3000 and 6000 and a dsp reset between them
    events = {bit: [] for bit in range(9)}
    events[10] = [999, 2999, 5999]
    levels = [(-1, 0), (50, 1), (1000, 0), (1017, 1), (3000, 0), (3017, 1), (4000, 0), (4300, 1),
              (6000, 0), (6017, 1)]
    top = SimpleNamespace(phase_valid=levels, theta=[(-1, 0)])
    result = SimpleNamespace(status_events=lambda: events, top=top,
                             timeline=SimpleNamespace(resets=[(4000, 4100)]))
    control = Control()
    control.read(500, ADDR_STATUS)
    control.read(1200, ADDR_STATUS)
    control.write(1300, ADDR_STATUS, 0x000)
    control.read(1500, ADDR_STATUS)
    control.write(1600, ADDR_STATUS, 0x3FF)
    control.read(1800, ADDR_STATUS)
    control.write(1900, ADDR_STATUS, 0x200 if breaking else 0x400)
    control.read(2100, ADDR_STATUS)
    control.read(2980, ADDR_STATUS)
    control.read(3200, ADDR_STATUS)
    control.read(3900, ADDR_STATUS)
    control.read(4200, ADDR_STATUS)
    control.write(5990, ADDR_STATUS, 0x400)
    control.read(6300, ADDR_STATUS)
    control.resolve(result)
    reads = [(c.data & c.mask, c.mask) for c in control.ordered() if c.op == "rd"]
    expected = [(0x200, 0x7FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x200, 0x7FF),
                (0x000, 0x1FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x000, 0x7FF), (0x200, 0x3FF)]
    check(reads == expected, "STATUS bit 10: set by a fall and seen with bit 9 back at 1, kept by "
          "writes of 0, cleared by a write of 1 and by a dsp reset, open near a fall")


def check_epoch(breaking):
    control = Control()
    control.init_write(ADDR_COMMIT, 1)

    # fabric reset well before a dsp reset, which then resends
    control.fabric_reset(1000, 16)
    control.dsp_reset(1200, 16)
    control.read(1400, ADDR_EPOCH)

    # both resets, fabric_rst_n released first and then last
    control.dsp_reset(2000, 80)
    control.fabric_reset(1900 if breaking else 2020, 16)
    control.read(2200, ADDR_EPOCH)
    control.write(2300, ADDR_COMMIT, 1)
    control.read(2400, ADDR_EPOCH)
    control.fabric_reset(3000, 32)
    control.dsp_reset(3008, 32)
    control.read(3200, ADDR_EPOCH)
    control.write(3300, ADDR_COMMIT, 1)
    control.read(3400, ADDR_EPOCH)

    # a fabric reset that ends as a dsp reset begins leaves the count open until the next dsp reset
    control.fabric_reset(4000, 16)
    control.dsp_reset(4040, 16)
    control.read(4200, ADDR_EPOCH)
    control.write(4300, ADDR_COMMIT, 1)
    control.read(4400, ADDR_EPOCH)
    control.dsp_reset(5000, 16)
    control.read(5200, ADDR_EPOCH)

    control.timeline()
    reads = [(c.data & c.mask, c.mask) for c in control.ordered() if c.op == "rd"]
    expected = [(1, 3), (0, 3), (1, 3), (0, 3), (1, 3), (0, 0), (0, 0), (1, 3)]
    check(reads == expected, "EPOCH: a resend after a separate fabric reset, none after overlapping "
          "resets in either release order, and unknown near a reset edge until the next dsp reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="breaking", action="store_true",
                        help="perturb one window sum, the latency, two STATUS writes and a fabric "
                        "reset, which must fail")
    args = parser.parse_args()

    check_numerics()
    check_status(args.breaking)
    check_phase_lost(args.breaking)
    check_epoch(args.breaking)
    for name in ("workload", "qam16_noise", "qam64_noise", "config_change"):
        case = gen_cases.CASES[name]()
        result, tx, is_pilot = gen_cases.run_case(case)
        check_window_sum(name, result, args.breaking)
        if name != "config_change":
            check_phase(name, result, tx, is_pilot)
        if name == "workload":
            check_latency(name, result, tx, is_pilot, args.breaking)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
