"""Table of a stress run: one row per case and seed, read from the run folders."""

import argparse
import os
import re
import sys

LINK_LINE = re.compile(r"# link ups (\d+), restarts (\d+), frames sent (\d+), replayed (\d+), "
                       r"timeouts (\d+)")
CUTS_LINE = re.compile(r"# drops (\d+), outbound cuts (\d+)")
CHECK_PASS = re.compile(r"PASS: (\d+) completions expected, (\d+) observed")
CHECK_FAIL = re.compile(r"FAIL: \d+ errors; (\d+) completions expected, (\d+) observed")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def first_error(folder, case):
    """The first line that says what went wrong, from the check or the log."""
    for name in (case + ".check", case + ".verilator.log", "run.txt"):
        text = read(os.path.join(folder, name)) or ""
        for line in text.splitlines():
            if line.startswith("FAIL") or "ERROR" in line or "no progress" in line \
                    or "time limit" in line or "%Error" in line:
                return line.strip()
    text = read(os.path.join(folder, "run.txt")) or ""
    lines = text.strip().splitlines()
    return lines[-1] if lines else "no output"


def row(runs, case, seed):
    folder = os.path.join(runs, case, "seed%d" % seed)
    status = read(os.path.join(folder, "status"))
    result = "PASS" if status is not None and status.strip() == "0" else "FAIL"
    completions = "-"
    check = read(os.path.join(folder, case + ".check")) or ""
    for pattern in (CHECK_PASS, CHECK_FAIL):
        found = pattern.search(check)
        if found:
            completions = "%s/%s" % (found.group(2), found.group(1))
    replays = timeouts = ups = cuts = "-"
    observed = read(os.path.join(folder, case + ".observed")) or ""
    found = LINK_LINE.search(observed)
    if found:
        ups, replays, timeouts = found.group(1), found.group(4), found.group(5)
    found = CUTS_LINE.search(observed)
    if found:
        cuts = "%s/%s" % (found.group(1), found.group(2))
    error = "" if result == "PASS" else first_error(folder, case)
    if status is None:
        error = "not run"
    return [case, str(seed), result, completions, ups, replays, timeouts, cuts, error]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)

    header = ["case", "seed", "result", "completions", "link ups", "replayed", "timeouts",
              "drops/cuts", "first error"]
    rows = [row(args.runs, case, seed) for case in args.cases
            for seed in range(args.first, args.first + args.count)]
    widths = [max(len(r[n]) for r in rows + [header]) for n in range(len(header) - 1)]
    lines = []
    for r in [header] + rows:
        lines.append("  ".join(r[n].ljust(widths[n]) for n in range(len(widths))) + "  " + r[-1])
    failed = [r for r in rows if r[2] != "PASS"]
    per_case = []
    for case in args.cases:
        own = [r for r in rows if r[0] == case]
        per_case.append("%s: %d of %d seeds pass" % (case, sum(r[2] == "PASS" for r in own),
                                                     len(own)))
    lines += [""] + per_case
    lines.append("%d runs, %d failed" % (len(rows), len(failed)))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.runs, "summary.txt"), "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
