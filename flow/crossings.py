#!/usr/bin/env python3
"""Bounds the routed delay of every clock-domain crossing of a nextpnr run.

Every path between two asynchronous domains ends in a synchronizer or in a
FIFO whose pointer is synchronized, so its routed delay must stay below the
period of the faster of the two clocks. That also bounds the skew between the
bits of a gray-coded pointer. The only paths left unbounded are those of the
exemption list (constraints/crossing_exemptions.csv), and only where the
placed or routed dump shows that each of them ends at an asynchronous set or
reset on one of the listed nets.
"""

import argparse
import collections
import csv
import graphlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placed_paths import cell_delays  # noqa: E402

# domains whose crossings the design has, by net name of their clock
EXPECTED = [("rx_clk", "core_clk"), ("core_clk", "tx_clk"), ("core_clk", "sdram_clk"),
            ("sdram_clk", "core_clk"), ("ctrl_clk", "core_clk"), ("core_clk", "ctrl_clk")]

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
DELAY = re.compile(r"Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([0-9.]+) ns")

# the asynchronous set or reset input of a flip-flop; nothing else can be exempted
RESET_PIN = "LSR"


def clock_name(net, clocks):
    for name in clocks:
        if re.search(r"(^|\$)" + re.escape(name) + r"($|\$)", net or ""):
            return name
    return None


def short_name(net):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def load_exemptions(path):
    rows, errors = [], []
    with open(path) as f:
        lines = [(number, line) for number, line in enumerate(f, 1) if line.strip() and not line.startswith("#")]
    for (number, _), row in zip(lines[1:], csv.DictReader(line for _, line in lines)):
        missing = [k for k in ("source", "destination", "pin", "nets", "reason") if not (row.get(k) or "").strip()]
        if missing:
            errors.append(f"{path}:{number}: no {', '.join(missing)}")
            continue
        if row["pin"].strip() != RESET_PIN:
            errors.append(f"{path}:{number}: pin {row['pin'].strip()} is not the asynchronous set or reset "
                          f"({RESET_PIN}); a data input is never exempted")
            continue
        rows.append({"source": row["source"].strip(), "destination": row["destination"].strip(),
                     "nets": set(row["nets"].split()), "line": number, "seen": set()})
    return rows, errors


def endpoint_paths(dump, clocks, delay):
    """Worst arrival at every register input from every clock other than its own: (source, destination) ->
    list of (picoseconds, cell, pin, net)."""
    cells, nets = dump["cells"], dump["nets"]
    net_delay = {name: {(u[0], u[1]): u[2] for u in net["users"]} for name, net in nets.items()}

    # launch points: flip-flops, block RAM outputs and distributed RAM reads
    arrival = collections.defaultdict(dict)
    for name, cell in cells.items():
        ports = cell["ports"]
        if cell["type"] == "TRELLIS_FF" and ports.get("Q"):
            clock = clock_name(ports.get("CLK"), clocks)
            if clock:
                arrival[ports["Q"]][clock] = delay["ff_clock_out"]
        elif cell["type"] == "DP16KD":
            for pin, net in ports.items():
                clock = clock_name(ports.get("CLK" + pin[2]), clocks) if pin[:3] in ("DOA", "DOB") else None
                if net and clock:
                    arrival[net][clock] = delay["ebr_clock_out"]

    # combinational cells in dependency order
    driver = {name: net["driver"][0] for name, net in nets.items() if net["driver"]}
    inputs = ("A", "B", "C", "D", "FCI")
    graph = {name: {driver[n] for n in (cell["ports"].get(p) for p in inputs)
                    if n in driver and cells[driver[n]]["type"] == "TRELLIS_COMB"}
             for name, cell in cells.items() if cell["type"] == "TRELLIS_COMB"}
    try:
        order = list(graphlib.TopologicalSorter(graph).static_order())
    except graphlib.CycleError as loop:
        sys.exit(f"crossings: FAIL: combinational cells lie on a loop: {' '.join(loop.args[1][:4])}")
    for name in order:
        ports = cells[name]["ports"]
        out = {}
        for pin in inputs:
            net = ports.get(pin)
            for clock, time in arrival.get(net, {}).items():
                step = delay["carry_in_sum"] if pin == "FCI" else delay["lut"]
                out[clock] = max(out.get(clock, 0), time + net_delay[net].get((name, pin), 0) + step)
        if cells[name]["params"].get("MODE") == "DPRAM":
            clock = clock_name(ports.get("WCK"), clocks)
            if clock:
                out[clock] = max(out.get(clock, 0), delay["ram_clock_out"])
        for pin in ("F", "OFX", "FCO"):
            if ports.get(pin):
                for clock, time in out.items():
                    arrival[ports[pin]][clock] = max(arrival[ports[pin]].get(clock, 0), time)

    found = collections.defaultdict(list)
    for name, cell in cells.items():
        ports = cell["ports"]
        if cell["type"] == "TRELLIS_FF":
            pins, own = ("DI", "M", "CE", RESET_PIN), {None: ports.get("CLK")}
        elif cell["type"] == "DP16KD":
            pins = [p for p in ports if p.startswith(("DI", "AD", "CE", "WE", "CS", "OCE", "RST"))]
            own = {p: ports.get("CLK" + re.search(r"([AB])\d*$", p).group(1)) for p in pins}
        else:
            continue
        for pin in pins:
            net = ports.get(pin)
            destination = clock_name(own.get(pin, own.get(None)), clocks)
            for source, time in arrival.get(net, {}).items():
                if destination and source != destination:
                    found[(source, destination)].append(
                        (time + net_delay[net].get((name, pin), 0) + delay["setup"], name, pin, net))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--dump", help="placed or routed dump of flow/placed_dump.py; needed for exempted crossings")
    parser.add_argument("--exemptions", default="constraints/crossing_exemptions.csv")
    parser.add_argument("--trellis", default="/usr/local/share/trellis/database")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="pairs SRC:DST that must appear (default: the design's crossings)")
    args = parser.parse_args()

    text = open(args.log).read()
    fmax = {short_name(m.group(1)): float(m.group(3)) for m in FMAX.finditer(text)}
    delays = {}
    for m in DELAY.finditer(text):
        delays[(short_name(m.group(1)), short_name(m.group(2)))] = float(m.group(3))
    if not fmax or not delays:
        print("crossings: FAIL: no clock or cross-domain delay lines in the log")
        return 1

    errors = []
    exemptions, problems = load_exemptions(args.exemptions)
    errors += problems

    expected = EXPECTED if args.expect is None else [tuple(p.split(":")) for p in args.expect]
    for pair in expected:
        if pair not in delays:
            errors.append(f"no routed delay reported from {pair[0]} to {pair[1]}")

    def bound_of(source, destination):
        periods = [1000.0 / fmax[c] for c in (source, destination) if c in fmax]
        return min(periods) if periods else None

    exempted_pairs = {(e["source"], e["destination"]) for e in exemptions}
    for (source, destination), ns in sorted(delays.items()):
        if (source, destination) in exempted_pairs:
            continue
        bound = bound_of(source, destination)
        if bound is None:
            errors.append(f"{source} -> {destination}: no constraint for either clock")
            continue
        verdict = "ok" if ns < bound else "OVER"
        print(f"crossing {source} -> {destination}: {ns:.2f} ns, bound {bound:.2f} ns, {verdict}")
        if ns >= bound:
            errors.append(f"{source} -> {destination}: {ns:.2f} ns is not below {bound:.2f} ns")

    # an exempted pair is judged path by path on the dump, since the log gives
    # one maximum for the pair whatever its paths end in
    reported = sorted(p for p in delays if p in exempted_pairs)
    if reported and not args.dump:
        errors.append(f"{len(reported)} exempted pairs in the log but no dump to find where their paths end")
    elif reported:
        if not os.path.isfile(args.dump):
            errors.append(f"no dump {args.dump}")
        else:
            with open(args.dump) as f:
                dump = json.load(f)
            flops = [c for c in dump["cells"].values() if c["type"] == "TRELLIS_FF"]
            if not any("SRMODE" in c["params"] for c in flops):
                errors.append(f"{args.dump} gives no flip-flop's SRMODE, so no reset can be told from data; "
                              f"it was written before flow/placed_dump.py kept it")
            paths = endpoint_paths(dump, sorted(fmax, key=len, reverse=True), cell_delays(args.trellis))
            for source, destination in reported:
                rows = [e for e in exemptions if (e["source"], e["destination"]) == (source, destination)]
                bound = bound_of(source, destination)
                exempt = 0
                for ps, cell, pin, net in sorted(paths.get((source, destination), []), reverse=True):
                    row = next((e for e in rows if pin == RESET_PIN and net in e["nets"]), None)
                    if row:
                        mode = dump["cells"][cell]["params"].get("SRMODE")
                        if mode != "ASYNC" and any("SRMODE" in c["params"] for c in flops):
                            errors.append(f"{source} -> {destination}: exemption of line {row['line']} covers "
                                          f"{cell} {pin} on {net}, whose set or reset is "
                                          f"synchronous ({mode or 'no SRMODE, the default LSR_OVER_CE'})")
                        row["seen"].add(net)
                        exempt += 1
                        continue
                    verdict = "ok" if ps / 1000 < bound else "OVER"
                    print(f"crossing {source} -> {destination}: {ps / 1000:.2f} ns at {cell} {pin}, "
                          f"bound {bound:.2f} ns, {verdict}")
                    if ps / 1000 >= bound:
                        errors.append(f"{source} -> {destination}: {ps / 1000:.2f} ns at {cell} {pin} "
                                      f"is not below {bound:.2f} ns and is not exempted")
                print(f"crossing {source} -> {destination}: {delays[(source, destination)]:.2f} ns, "
                      f"{exempt} reset endpoints exempted, not bounded")
    for row in exemptions:
        if (row["source"], row["destination"]) not in delays:
            errors.append(f"exemption of line {row['line']}: the log reports no path from {row['source']} "
                          f"to {row['destination']}; the list is stale")
        elif args.dump and os.path.isfile(args.dump) and row["nets"] - row["seen"]:
            errors.append(f"exemption of line {row['line']} ({row['source']} -> {row['destination']}): no path "
                          f"ends on {' '.join(sorted(row['nets'] - row['seen']))}; the list is stale")

    for e in errors:
        print(f"crossings: FAIL: {e}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
