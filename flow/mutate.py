#!/usr/bin/env python3
"""Planted-fault check: draws lines, applies a fault from a fixed operator list, and runs the check that must catch it."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/cases/mutations.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "status", "note"]

# fixed operator list: name, pattern, replacement, kinds of file
OPERATORS = [
    ("eq_to_ne", r"==", "!=", "rtl"),
    ("ne_to_eq", r"!=", "==", "rtl"),
    ("and_to_or", r"&&", "||", "rtl"),
    ("or_to_and", r"\|\|", "&&", "rtl"),
    ("lt_to_le", r"(?<![<=])<(?![<=])", "<=", "rtl"),
    ("ge_to_gt", r">=", ">", "rtl"),
    ("increment_by_two", r"\+ 1'b1", "+ 2'd2", "rtl"),
    ("drop_negation", r"!(?!=)", "", "rtl"),
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", "lpf"),
    ("halve_frequency", r'(FREQUENCY \w+ "\w+" )(\d+)', None, "lpf"),
    ("move_site", r'SITE "([A-Z]+)(\d+)"', None, "lpf"),
]

# which check must catch a fault in which file
CHECKS = [
    (r"^constraints/", "pincheck"),
    (r"^rtl/common/async_fifo\.v$", "test-fifo"),
    (r"^rtl/slice/", "test-slice"),
    (r"^rtl/link/", "test-link"),
    (r"^rtl/linklayer/", "test-linklayer"),
    (r"^rtl/payload/", "test-payload"),
    (r"^rtl/classifier/", "test-classifier"),
    (r"^rtl/completion/", "test-completion"),
    (r"^rtl/control/", "test-control"),
]


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "rtl" if path.endswith(".v") else None


def check_for(path):
    for pattern, check in CHECKS:
        if re.search(pattern, path):
            return check
    return None


def apply(operator, text):
    name, pattern, replacement, _ = operator
    if name == "halve_frequency":
        m = re.search(pattern, text)
        return text[:m.start()] + m.group(1) + str(max(1, int(m.group(2)) // 2)) + text[m.end():]
    if name == "move_site":
        m = re.search(pattern, text)
        return text[:m.start()] + f'SITE "{m.group(1)}{int(m.group(2)) + 1}"' + text[m.end():]
    return re.sub(pattern, replacement, text, count=1)


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as f:
        return list(csv.DictReader((l for l in f if not l.startswith("#")), delimiter="\t"))


def save(rows):
    with open(TABLE, "w") as f:
        f.write("# planted faults, drawn by flow/mutate.py draw; rows are only added\n")
        writer = csv.DictWriter(f, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    files = subprocess.run(["git", "ls-files"] + args.paths, capture_output=True, text=True,
                           check=True).stdout.split()
    candidates = []
    for path in files:
        kind, check = kind_of(path), check_for(path)
        if not kind or not check:
            continue
        for number, line in enumerate(open(path).read().splitlines(), 1):
            code = line.split("//", 1)[0] if kind == "rtl" else line.split("#", 1)[0]
            for operator in OPERATORS:
                if operator[3] == kind and re.search(operator[1], code):
                    candidates.append((path, number, line, operator, check))
    if not candidates:
        print("mutate: FAIL: no candidate lines")
        return 1
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    added = 0
    for path, number, line, operator, check in rng.sample(candidates, len(candidates)):
        if added == args.count:
            break
        if (path, str(number), operator[0]) in taken:
            continue
        mutant = apply(operator, line)
        if mutant == line:
            continue
        rows.append(dict(id=next_id, file=path, line=number, operator=operator[0], original=line,
                         mutant=mutant, check=check, status="active", note=""))
        print(f"mutate: drew {next_id}: {path}:{number} {operator[0]} -> {check}")
        next_id += 1
        added += 1
    save(rows)
    return 0


def copy_tree(files, root):
    shutil.rmtree(root, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
        if os.path.isfile(path):
            shutil.copy2(path, os.path.join(root, path))
    os.makedirs(os.path.join(root, "build"), exist_ok=True)
    subprocess.run(["git", "init", "-q", root], check=True)


def run_check(root, check, timeout):
    env = dict(os.environ, MUTANT="1", MAIN_BUILD=os.path.abspath("build"))
    try:
        result = subprocess.run(["make", "-s", check], cwd=root, env=env,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def passed_unchanged(results, checks, limit):
    """Checks recorded as passing on this same tree, which stand for a run on an unchanged copy. The checks
    may still be running beside this one, so their lines are awaited for up to limit seconds."""
    if not results:
        return set()
    # a copy holds the tracked files only, so the tree stands for it only
    # when nothing untracked lies outside the build folder
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard"],
                               capture_output=True, text=True, check=True).stdout.split()
    if [path for path in untracked if not path.startswith("build/")]:
        return set()
    deadline = time.time() + limit
    while True:
        lines = [l.split() for l in open(results)] if os.path.exists(results) else []
        recorded = {l[1]: l[0] for l in lines if len(l) > 1}
        if set(checks) <= set(recorded) or time.time() > deadline:
            return {check for check in checks if recorded.get(check) == "PASS"}
        time.sleep(5)


def run_copy(files, root, check, timeout, change=None):
    copy_tree(files, root)
    if change:
        path, text = change
        with open(os.path.join(root, path), "w") as f:
            f.write(text)
    code = run_check(root, check, timeout)
    shutil.rmtree(root, ignore_errors=True)
    return code


def run(args):
    rows = [r for r in load() if r["status"] == "active"]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if args.checks:
        rows = [r for r in rows if r["check"] in args.checks]
    if not rows:
        print("mutate: FAIL: no active rows in the table for this selection")
        return 1
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    failures = caught_count = 0
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    planted = []
    for row in rows:
        lines = open(row["file"]).read().splitlines()
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            # a line that moved is still the same line; only a vanished or
            # ambiguous one leaves the table
            found = [i + 1 for i, l in enumerate(lines) if l == row["original"]]
            if len(found) != 1:
                print(f"mutate: {row['id']}: line gone from {row['file']}:{number}; mark it and draw another")
                failures += 1
                continue
            number = found[0]
        lines[number - 1] = row["mutant"]
        root = os.path.abspath(os.path.join(args.work, f"mutant{row['id']}"))
        change = (row["file"], "\n".join(lines) + "\n")
        planted.append((row, number, pool.submit(run_copy, files, root, row["check"], args.timeout, change)))

    # each check must pass on an unchanged copy, or a caught fault means
    # nothing; the copies above run meanwhile
    checks = sorted({r["check"] for r in rows})
    reused = passed_unchanged(args.passed, checks, args.timeout)
    for check in sorted(reused):
        print(f"mutate: {check} passed on this tree in {args.passed}, taken as its unchanged run")
    baseline = {check: pool.submit(run_copy, files, os.path.abspath(os.path.join(args.work, f"baseline-{check}")),
                                   check, args.timeout)
                for check in checks if check not in reused}
    for check, future in baseline.items():
        code = future.result()
        if code != 0:
            print(f"mutate: FAIL: {check} does not pass on an unchanged copy (exit {code})")
            failures += 1

    for row, number, future in planted:
        code = future.result()
        caught = code is not None and code != 0
        verdict = "caught" if caught else "SURVIVED" if code is not None else f"TIMED OUT after {args.timeout} s"
        print(f"mutate: {row['id']}: {row['file']}:{number} {row['operator']} by {row['check']}: {verdict}")
        caught_count += caught
        if not caught:
            failures += 1
    pool.shutdown()
    print(f"mutate: {caught_count} of {len(rows)} caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="verb", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("paths", nargs="*", default=[])
    r = sub.add_parser("run")
    r.add_argument("--work", default="build/mutants")
    r.add_argument("--timeout", type=int, default=1800, help="seconds of wall time a copy may take")
    r.add_argument("--only", nargs="*")
    r.add_argument("--checks", nargs="*", help="run only the rows caught by these checks")
    r.add_argument("--jobs", type=int, default=os.cpu_count() or 1, help="copies run side by side")
    r.add_argument("--passed", help="results file of this tree's own checks, which may still be running; a "
                   "check it records as passing is not run again on an unchanged copy")
    args = parser.parse_args()
    return draw(args) if args.verb == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
