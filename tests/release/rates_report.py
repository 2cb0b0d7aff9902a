"""Write the release rate record from the results of run_rates.sh."""

import argparse
import datetime
import json
import os
import subprocess
import sys

TITLES = {
    "rate4": "depth 256, four communicators on four slices",
    "rate1": "depth 256, one communicator",
    "latency64": "depth 64, four slices at the rated rate",
    "stripe_mix": "every arrival unexpected, payloads of 128 and 0 bytes",
    "rate4_random": "as rate4, hits at random positions of the queue",
    "rate1_random": "as rate1, hits at random positions of the queue",
}


def git(*args):
    try:
        return subprocess.run(["git"] + list(args), capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None


def load(build, name):
    entry = dict(name=name, status=None, seconds=None, check=None, result=None)
    try:
        with open(os.path.join(build, name + ".status")) as handle:
            code, seconds = handle.read().split()
            entry["status"], entry["seconds"] = int(code), int(seconds)
    except (OSError, ValueError):
        pass
    try:
        with open(os.path.join(build, name + ".run")) as handle:
            lines = handle.read().splitlines()
        entry["check"] = next((l for l in lines if l.startswith(("PASS:", "FAIL:"))), None)
        entry["verdict"] = lines[-1] if lines else None
    except OSError:
        entry["verdict"] = None
    try:
        with open(os.path.join(build, name + ".json")) as handle:
            entry["result"] = json.load(handle)
    except (OSError, ValueError):
        pass
    return entry


def mps(value):
    return "%.3f" % (value / 1e6)


def rows_for(entry):
    """(target, figure, verdict) rows of one run; a missing figure fails."""
    name, result = entry["name"], entry["result"]
    rows = []
    simulation = entry["status"] == 0
    rows.append(("simulation and model.check pass", entry["check"] or "no check output",
                 simulation))
    if result is None or "post_total" not in result:
        reason = "; ".join(result["failures"]) if result else "no result file"
        rows.append(("measured figures", reason, False))
        return rows
    failures = " ".join(result["failures"])
    if name in ("rate4_random", "rate1_random"):
        # the requirement's rates are defined with the youngest entry
        # matching, so these are reported against no target
        slices = range(4) if name == "rate4_random" else [0]
        rows.append(("posts and arrivals, reported (no target)",
                     "%s / %s M/s" % (mps(result["post_total"]), mps(result["arrival_total"])),
                     None))
        for index in slices:
            rows.append(("slice %d posts and arrivals, reported (no target)" % index,
                         "%s / %s M/s" % (mps(result["posts"][index]),
                                          mps(result["arrivals"][index])), None))
    if name in ("rate4", "stripe_mix"):
        rows.append(("posts, four slices, at least 3.5 M/s", mps(result["post_total"]) + " M/s",
                     result["post_total"] >= 3.5e6))
        rows.append(("arrivals, four slices, at least 3.5 M/s",
                     mps(result["arrival_total"]) + " M/s", result["arrival_total"] >= 3.5e6))
        for index in range(4):
            low = min(result["posts"][index], result["arrivals"][index])
            rows.append(("slice %d posts and arrivals, at least 0.875 M/s each" % index,
                         "%s / %s M/s" % (mps(result["posts"][index]),
                                          mps(result["arrivals"][index])),
                         low >= 0.875e6))
    if name == "rate1":
        rows.append(("slice 0 posts, at least 0.8 M/s", mps(result["posts"][0]) + " M/s",
                     result["posts"][0] >= 0.8e6))
        rows.append(("slice 0 arrivals, at least 0.8 M/s", mps(result["arrivals"][0]) + " M/s",
                     result["arrivals"][0] >= 0.8e6))
    if name == "latency64":
        latency = result.get("latency_ns")
        if latency is None:
            rows.append(("every expected hit at most 1,000 ns", "no expected hit measured", False))
        else:
            rows.append(("every expected hit at most 1,000 ns",
                         "max %.1f ns, %d of %d above" % (latency["max"], latency["over_bound"],
                                                          result["hits"]),
                         latency["over_bound"] == 0))
    if name == "stripe_mix":
        for channel in ("A", "B"):
            value = result["sdram"][channel]
            rows.append(("channel %s at most 350 MB/s (70 %% of 500)" % channel,
                         "%.1f MB/s" % (value / 1e6), value <= 350e6))
    if result["link_load"] is not None:
        rows.append(("offered load fits the inbound link",
                     "%.1f %% of 600 MB/s" % (100 * result["link_load"]),
                     result["link_load"] <= 1.0))
    if failures and all(row[2] is not False for row in rows):
        rows.append(("other checks of the measurement", failures, False))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)

    commit = git("rev-parse", "--short=12", "HEAD") or "unknown"
    dirty = git("status", "--porcelain", "--untracked-files=no", "rtl", "sim", "tests", "model")
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    entries = [load(args.build, name) for name in args.cases]
    case_seed = os.environ.get("CASE_SEED")
    seeds = "%s, testbench seed %s" % (
        "generator seed %s" % case_seed if case_seed else "each case's own generator seed",
        os.environ.get("SEED", "1"))

    out = ["# Release rate runs", "",
           "Generated by `tests/release/run_rates.sh` on %s from commit %s%s. Every run"
           % (when, commit, " with local changes to rtl/, sim/, tests/ or model/" if dirty else ""),
           "drives the whole chip in Verilator 5.046 through `tests/top/run_case.sh` with",
           "the long cases of `python3 -m model.gen_cases --long` (2,500 rounds), %s,"
           % seeds,
           "and paces the operations in time (`+pace_ps`). Rates count the operations that",
           "ended (their completion arrived) inside a window that starts after the queues",
           "are at depth and leaves out 5 % of the measured operations at each end.",
           "Latency is from the last header bit at the inbound pins to the first bit of",
           "the CMPL frame at the outbound pins, for every expected hit.", ""]
    design = os.environ.get("DESIGN")
    if design:
        folders = sorted({os.path.dirname(path) for path in design.split()})
        out += ["The design and primitive models were not those of the repository; they came",
                "from %s." % ", ".join("`%s`" % folder for folder in folders), ""]

    out += ["| Run | Target | Figure | Result |", "|---|---|---|---|"]
    all_pass = True
    for entry in entries:
        for target, figure, passed in rows_for(entry):
            all_pass = all_pass and passed is not False
            out.append("| %s | %s | %s | %s |" % (entry["name"], target, figure,
                                                  "reported" if passed is None
                                                  else "pass" if passed else "FAIL"))
    out.append("")

    out += ["## Figures", ""]
    out += ["| Run | Content | Offered M/s each | Window us | Posts M/s | Arrivals M/s |"
            " Latency min / median / p99 / max ns | Wall time s |",
            "|---|---|---|---|---|---|---|---|"]
    for entry in entries:
        result = entry["result"] or {}
        latency = result.get("latency_ns")
        out.append("| %s | %s | %s | %s | %s | %s | %s | %s |" % (
            entry["name"], TITLES.get(entry["name"], ""),
            mps(result["offered"]) if result.get("offered") else "n/a",
            "%.0f" % result["window_us"] if "window_us" in result else "n/a",
            mps(result["post_total"]) if "post_total" in result else "n/a",
            mps(result["arrival_total"]) if "arrival_total" in result else "n/a",
            "%.0f / %.0f / %.0f / %.0f" % (latency["min"], latency["median"], latency["p99"],
                                           latency["max"]) if latency else "n/a",
            entry["seconds"] if entry["seconds"] is not None else "n/a"))
    out.append("")

    out += ["Per slice (posts / arrivals, M/s):", ""]
    out += ["| Run | Slice 0 | Slice 1 | Slice 2 | Slice 3 | Lag at window end us |"
            " Replayed frames | Link down at us |", "|---|---|---|---|---|---|---|---|"]
    for entry in entries:
        result = entry["result"] or {}
        if "posts" not in result:
            out.append("| %s | n/a | n/a | n/a | n/a | n/a | n/a | n/a |" % entry["name"])
            continue
        cells = ["%s / %s" % (mps(p), mps(a)) for p, a in zip(result["posts"], result["arrivals"])]
        downs = ", ".join("%.1f" % t for t in result.get("link_downs", [])) or "none"
        out.append("| %s | %s | %.1f | %d | %s |" % (entry["name"], " | ".join(cells),
                                                    result["lag_us"] or 0.0, result["replays"],
                                                    downs))
    out.append("")
    split = [e for e in entries if e["result"] and e["result"].get("latency_parts_ns")]
    if split:
        out += ["Latency of the expected hits split at the core (ns, min / median / p99 / max):", "",
                "| Run | Pins to message end | Message end to CMPL entry | CMPL entry to pins |",
                "|---|---|---|---|"]
        for entry in split:
            cells = ["%.0f / %.0f / %.0f / %.0f" % (p["min"], p["median"], p["p99"], p["max"])
                     for p in entry["result"]["latency_parts_ns"]]
            out.append("| %s | %s |" % (entry["name"], " | ".join(cells)))
        out.append("")
    stripe = next((e["result"] for e in entries
                   if e["name"] == "stripe_mix" and e["result"] and "sdram" in e["result"]), None)
    if stripe:
        out += ["SDRAM in stripe_mix: channel A %.1f MB/s, channel B %.1f MB/s, %.1f MB/s in all."
                % (stripe["sdram"]["A"] / 1e6, stripe["sdram"]["B"] / 1e6,
                   (stripe["sdram"]["A"] + stripe["sdram"]["B"]) / 1e6), ""]

    out += ["Overall: %s." % ("every target met" if all_pass else "at least one target missed"
                             " or one result missing")]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if all_pass else 1


if __name__ == "__main__":
    sys.exit(main())
