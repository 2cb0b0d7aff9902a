"""Rates, latency and SDRAM bandwidth of one release run.

Reads the case, the measurement file of the ASIC model (+measure) and, for
the bandwidth, the SDRAM trace of the testbench (+sdram_trace). Writes a
results file and a JSON summary, and exits 1 when a target is missed or a
result is missing.
"""

import argparse
import json
import statistics
import sys

from model.casefile import CaseError, parse_case
from model.linkframes import op_bodies
from model.tm_model import SLICES, Matcher, slice_of

LATENCY_BOUND_NS = 1000.0
SDRAM_PEAK = 500e6
SDRAM_EFFICIENCY = 0.70
LINK_BYTES = 600e6


class MeasureError(Exception):
    pass


def read_case(case_path):
    """Operations before the first one that the model matches, the number of
    operations, and the mean wire bytes of an operation after them.

    Until the first match every operation is stored, so the queues are still
    filling. A frame costs a control word and a CRC word besides its body.
    """
    matcher = Matcher()
    ops = [record.op for record in parse_case(case_path) if record.op is not None]
    fill = None
    for index, op in enumerate(ops):
        if matcher.submit(op):
            fill = index
            break
    if fill is None:
        raise MeasureError("%s: no operation of the case matches" % case_path)
    wire = [sum(4 * (len(body) + 2) for _, body in op_bodies(op)) for op in ops[fill:]]
    return fill, len(ops), sum(wire) / len(wire), ops


def read_path(path):
    """Core-side times: the n-th message end, and the CMPL entry per message id."""
    ends, completions = [], {}
    finished = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if fields == ["END"]:
                finished = True
            elif len(fields) == 2 and fields[0] == "M":
                ends.append(float(fields[1]))
            elif len(fields) == 3 and fields[0] == "T":
                completions.setdefault(int(fields[2]), float(fields[1]))
            elif fields:
                raise MeasureError("%s:%d: cannot read %r" % (path, number, text.strip()))
    if not finished:
        raise MeasureError("%s: no END line, the run did not finish" % path)
    return ends, completions


def read_measure(path):
    ends = {}
    summary = None
    links = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "D" and len(fields) == 8:
                    index = int(fields[1])
                    ends[index] = dict(arrival=int(fields[2]), slice=int(fields[3]),
                                       first=float(fields[4]), header=float(fields[5]),
                                       end=float(fields[6]), hit=int(fields[7]))
                elif fields[0] == "L" and len(fields) == 3 and fields[1] in ("up", "down"):
                    links.append((fields[1], float(fields[2])))
                elif fields[0] == "Z" and len(fields) == 8:
                    summary = dict(ops=int(fields[1]), completions=int(fields[2]),
                                   pace_ps=int(fields[3]), pace_start=float(fields[4]),
                                   replays=int(fields[5]), timeouts=int(fields[6]),
                                   watchdog=int(fields[7]))
                else:
                    raise ValueError
            except ValueError:
                raise MeasureError("%s:%d: cannot read %r" % (path, number, text.strip())) from None
    if summary is None:
        raise MeasureError("%s: no closing Z line, the run did not finish" % path)
    return ends, summary, links


def read_sdram(path):
    samples = []
    finished = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if fields == ["END"]:
                finished = True
            elif len(fields) == 8 and fields[0] == "S":
                samples.append([float(fields[1])] + [int(f) for f in fields[2:]])
            elif fields:
                raise MeasureError("%s:%d: cannot read %r" % (path, number, text.strip()))
    if not finished:
        raise MeasureError("%s: no END line, the run did not finish" % path)
    return samples


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(0, min(len(ordered) - 1, int(round(fraction * len(ordered) + 0.5)) - 1))
    return ordered[rank]


def counter_at(samples, column, time):
    """Counter value linearly interpolated between the samples around time."""
    for before, after in zip(samples, samples[1:]):
        if before[0] <= time <= after[0]:
            span = after[0] - before[0]
            share = (time - before[0]) / span if span else 0.0
            return before[column] + share * (after[column] - before[column])
    raise MeasureError("SDRAM trace does not cover %.0f ps" % time)


def analyse(args):
    fill, total, wire_bytes, ops = read_case(args.case)
    ends, summary, links = read_measure(args.measure)
    if summary["ops"] != total:
        raise MeasureError("the model sent %d operations, the case has %d" % (summary["ops"], total))

    # window: the operations after the fill, less 5 % at each end. With
    # random hit positions some stored operations never end, so the window
    # is bounded by the first and last operations inside it that ended.
    measured = total - fill
    inside = [index for index in ends
              if fill + measured // 20 <= index <= total - 1 - measured // 20]
    if not inside:
        raise MeasureError("no operation after the fill completed, no window")
    first, last = min(inside), max(inside)
    start, stop = ends[first]["first"], ends[last]["first"]
    if stop <= start:
        raise MeasureError("empty window")
    seconds = (stop - start) * 1e-12

    counts = [[0, 0] for _ in range(SLICES)]
    for entry in ends.values():
        if start <= entry["end"] < stop:
            counts[entry["slice"]][entry["arrival"]] += 1
    rates = [[count / seconds for count in pair] for pair in counts]

    latencies = [(entry["end"] - entry["header"]) / 1000.0
                 for entry in ends.values() if entry["hit"]]
    if any(value <= 0 for value in latencies):
        raise MeasureError("an expected hit has no header time before its completion")

    lag_us = None
    if summary["pace_ps"]:
        due = summary["pace_start"] + last * summary["pace_ps"]
        lag_us = (ends[last]["first"] - due) / 1e6

    result = dict(case=args.name, fill=fill, operations=total, window_us=seconds * 1e6,
                  window_ops=(first, last), pace_ps=summary["pace_ps"],
                  offered=(1e12 / summary["pace_ps"] / 2) if summary["pace_ps"] else None,
                  lag_us=lag_us, wire_bytes=wire_bytes,
                  link_load=(wire_bytes * 1e12 / summary["pace_ps"] / LINK_BYTES)
                  if summary["pace_ps"] else None,
                  replays=summary["replays"], timeouts=summary["timeouts"],
                  posts=[pair[0] for pair in rates], arrivals=[pair[1] for pair in rates],
                  hits=len(latencies),
                  link_downs=[time / 1e6 for kind, time in links if kind == "down"])
    result["post_total"] = sum(result["posts"])
    result["arrival_total"] = sum(result["arrivals"])
    if latencies:
        result["latency_ns"] = dict(min=min(latencies), median=statistics.median(latencies),
                                    p99=percentile(latencies, 0.99), max=max(latencies),
                                    over_bound=sum(1 for v in latencies if v > LATENCY_BOUND_NS))

    # latency split at the link layer's message end and the CMPL frame's
    # entry into the outbound FIFO
    if args.path and latencies:
        message_ends, completions = read_path(args.path)
        if len(message_ends) != total:
            raise MeasureError("path trace has %d message ends for %d operations"
                               % (len(message_ends), total))
        parts = [[], [], []]
        for index, entry in ends.items():
            if not entry["hit"] or index >= len(message_ends):
                continue
            entered = completions.get(ops[index].handle)
            if entered is None:
                continue
            parts[0].append((message_ends[index] - entry["header"]) / 1000.0)
            parts[1].append((entered - message_ends[index]) / 1000.0)
            parts[2].append((entry["end"] - entered) / 1000.0)
        if len(parts[0]) != len(latencies):
            raise MeasureError("path trace matches %d of %d expected hits"
                               % (len(parts[0]), len(latencies)))
        result["latency_parts_ns"] = [
            dict(name=name, min=min(values), median=statistics.median(values),
                 p99=percentile(values, 0.99), max=max(values))
            for name, values in zip(("pins to message end", "message end to CMPL entry",
                                     "CMPL entry to pins"), parts)]

    if args.sdram:
        samples = read_sdram(args.sdram)
        channels = {}
        for name, columns in (("A", (1, 2)), ("B", (3, 4))):
            words = sum(counter_at(samples, c, stop) - counter_at(samples, c, start)
                        for c in columns)
            channels[name] = words * 4 / seconds
        result["sdram"] = channels
    return result


def judge(result, args):
    failures = []
    if result["link_load"] is not None and result["link_load"] > 1.0:
        failures.append("offered load is %.1f %% of the inbound link" % (100 * result["link_load"]))
    if args.post_target is not None:
        slices = range(SLICES) if args.slices is None else args.slices
        share = args.post_target / len(slices)
        if result["post_total"] < args.post_target:
            failures.append("posts %.3f M/s below %.3f M/s" % (result["post_total"] / 1e6,
                                                             args.post_target / 1e6))
        if result["arrival_total"] < args.post_target:
            failures.append("arrivals %.3f M/s below %.3f M/s" % (result["arrival_total"] / 1e6,
                                                                args.post_target / 1e6))
        for index in slices:
            for kind in ("posts", "arrivals"):
                if result[kind][index] < share:
                    failures.append("slice %d %s %.3f M/s below %.3f M/s"
                                    % (index, kind, result[kind][index] / 1e6, share / 1e6))
    if args.latency_bound:
        if not result["hits"]:
            failures.append("no expected hit measured")
        elif result["latency_ns"]["over_bound"]:
            failures.append("%d expected hits above %.0f ns, the longest %.1f ns"
                            % (result["latency_ns"]["over_bound"], LATENCY_BOUND_NS,
                               result["latency_ns"]["max"]))
    if args.sdram:
        limit = SDRAM_PEAK * SDRAM_EFFICIENCY
        for name, value in result["sdram"].items():
            if value > limit:
                failures.append("channel %s at %.1f MB/s above %.0f MB/s"
                                % (name, value / 1e6, limit / 1e6))
    result["failures"] = failures
    return not failures


def write_results(result, path):
    lines = ["%s results" % result["case"], ""]
    lines.append("operations %d, fill %d, window operations %d to %d, %.1f us"
                 % (result["operations"], result["fill"], result["window_ops"][0],
                    result["window_ops"][1], result["window_us"]))
    if result["pace_ps"]:
        lines.append("offered %.3f M posts and %.3f M arrivals a second (one operation every %d ps),"
                     " lag at the window end %.2f us"
                     % (result["offered"] / 1e6, result["offered"] / 1e6, result["pace_ps"],
                        result["lag_us"]))
    if result["link_load"] is not None:
        lines.append("inbound link: %.1f bytes on the wire per operation, %.1f MB/s offered,"
                     " %.1f %% of 600 MB/s" % (result["wire_bytes"],
                                                result["link_load"] * LINK_BYTES / 1e6,
                                                100 * result["link_load"]))
    lines.append("replayed frames %d, replay time-outs %d" % (result["replays"], result["timeouts"]))
    if result["link_downs"]:
        lines.append("link taken down by the ASIC model at %s us"
                     % ", ".join("%.1f" % t for t in result["link_downs"]))
    lines.append("")
    lines.append("slice  posts M/s  arrivals M/s")
    for index in range(SLICES):
        lines.append("%5d  %9.3f  %12.3f" % (index, result["posts"][index] / 1e6,
                                              result["arrivals"][index] / 1e6))
    lines.append("total  %9.3f  %12.3f" % (result["post_total"] / 1e6,
                                           result["arrival_total"] / 1e6))
    lines.append("")
    if result["hits"]:
        latency = result["latency_ns"]
        lines.append("expected hits %d, latency ns: min %.1f, median %.1f, 99th percentile %.1f,"
                     " max %.1f, above 1 us %d"
                     % (result["hits"], latency["min"], latency["median"], latency["p99"],
                        latency["max"], latency["over_bound"]))
    else:
        lines.append("expected hits 0")
    for part in result.get("latency_parts_ns", []):
        lines.append("  %s: min %.1f, median %.1f, 99th percentile %.1f, max %.1f"
                     % (part["name"], part["min"], part["median"], part["p99"], part["max"]))
    if "sdram" in result:
        lines.append("SDRAM channel A %.1f MB/s, channel B %.1f MB/s"
                     % (result["sdram"]["A"] / 1e6, result["sdram"]["B"] / 1e6))
    lines.append("")
    lines.append("FAIL: " + "; ".join(result["failures"]) if result["failures"] else "PASS")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--measure", required=True)
    parser.add_argument("--path", help="core-side path trace (+path_trace) for the latency split")
    parser.add_argument("--sdram", help="SDRAM trace; also checks each channel against 70 %%")
    parser.add_argument("--post-target", type=float,
                        help="posts and arrivals a second each, over the slices")
    parser.add_argument("--slices", type=lambda text: [int(s) for s in text.split(",")],
                        help="slices that carry the target (default all four)")
    parser.add_argument("--latency-bound", action="store_true",
                        help="every expected hit within 1 us")
    parser.add_argument("--results", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args(argv)
    try:
        result = analyse(args)
    except (MeasureError, CaseError, OSError) as error:
        result = dict(case=args.name, failures=["no result: %s" % error])
        with open(args.results, "w") as handle:
            handle.write("%s results\n\nFAIL: no result: %s\n" % (args.name, error))
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
        print("%s: FAIL, no result: %s" % (args.name, error))
        return 1
    passed = judge(result, args)
    for line in write_results(result, args.results):
        print(line)
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
