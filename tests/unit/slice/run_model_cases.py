#!/usr/bin/env python3
"""Slice bench cases made from the pipeline model's counterexamples. They run
on the slice testbench with the checks of run_slice.py."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import run_slice  # noqa: E402
from run_slice import Case  # noqa: E402


def busy_within_park():
    # an arrival parks behind a post that a deep umq keeps open, and younger
    # arrivals hit receives before its bound while the completion output is
    # mostly stalled. One that finds the output busy must still take its own
    # receive.
    case = Case("busy_within_park", pw_stall=0, cmp_stall=90)
    for index in range(900):
        case.arrival(20000 + index, size=0)
    for index in range(80):
        case.post(index)
    for round_ in range(20):
        at = 20000 + round_ * 2000
        case.post(1000 + round_, at=at)
        case.arrival(3000 + round_, size=0, at=at)
        for index in range(4):
            case.arrival(4 * round_ + index, size=0, at=at)
    return case


def walk_past_new_tail(delay):
    # an unlink is followed by a second walk on the hole count of the cycle
    # before, which runs over every full row to the tail (row 0, reused, its
    # next pointer still naming row 1, now free). The post's allocation must
    # land in the cycle the walk reads that pointer, which is delay 378 at
    # 45ea0fa, so the delays sweep 40 cycles either side.
    case = Case("walk_past_new_tail_%03d" % delay, pw_stall=0, cmp_stall=0)
    for index in range(2032):
        case.post(index)
    for row in (0, 5, 1, 9):
        for slot in range(8):
            case.arrival(row * 8 + slot, size=0, at=30000)
    for index in range(24):
        case.post(5000 + index, at=32000)
    for slot in range(8):
        case.arrival(16 + slot, size=0, at=34000)
    case.post(6000, at=34000 + delay)
    case.arrival(6000, size=0, at=36000)
    return case


def model_cases(full):
    cases = [busy_within_park()]
    cases.extend(walk_past_new_tail(delay) for delay in range(338, 419))
    return cases


if __name__ == "__main__":
    if not any(argument.startswith("--build") for argument in sys.argv[1:]):
        sys.argv[1:1] = ["--build", os.path.join(run_slice.ROOT, "build", "slice", "model_cases")]
    run_slice.all_cases = model_cases
    sys.exit(run_slice.main())
