#!/usr/bin/env python3
"""Prints the closing table and count of a check target from its results file."""

import argparse
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("checks", nargs="*", help="every check that had to run")
    parser.add_argument("--start", help="file holding the start time of the target, in seconds")
    args = parser.parse_args()

    try:
        lines = [l.split(None, 3) for l in open(args.results) if l.strip()]
    except FileNotFoundError:
        print(f"summary: no results in {args.results}")
        return 1

    rows = {}
    for fields in lines:
        if len(fields) < 3 or fields[0] not in ("PASS", "FAIL", "KNOWN_MISS") or not fields[2].isdigit():
            print(f"summary: unparsed line in {args.results}: {' '.join(fields)}")
            return 1
        rows[fields[1]] = (fields[0], int(fields[2]), fields[3].strip() if len(fields) > 3 else "")

    # a check skipped because a check it depends on failed never ran, so it fails
    for name in args.checks:
        if name not in rows:
            rows[name] = ("FAIL", None, "did not run")

    if not rows:
        print("summary: no check ran")
        return 1
    width = max(len(name) for name in rows)
    print(f"{'check':{width}}  result      seconds")
    for name in args.checks + sorted(set(rows) - set(args.checks)):
        result, seconds, note = rows[name]
        shown = "" if seconds is None else str(seconds)
        print(f"{name:{width}}  {result:10}  {shown:>7}  {note}".rstrip())

    passed = sum(1 for r in rows.values() if r[0] == "PASS")
    failed = [n for n, r in rows.items() if r[0] == "FAIL"]
    known = [n for n, r in rows.items() if r[0] == "KNOWN_MISS"]
    if args.start:
        try:
            began = int(open(args.start).read())
        except (OSError, ValueError):
            print(f"summary: no start time in {args.start}")
            return 1
        print(f"wall time {time.time() - began:.0f} s")
    print(f"{passed} passed, {len(failed)} failed")
    if known:
        print(f"{len(known)} known misses still fail as listed in tests/known_misses.txt")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
