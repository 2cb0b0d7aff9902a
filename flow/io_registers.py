#!/usr/bin/env python3
"""Lists, per external bus, which register each pin of the synthesized top
uses at its I/O buffer: a gearing cell (IDDRX2F, ODDRX2F, ODDRX1F), a
flip-flop marked for the I/O cell (syn_useioff), a flip-flop left in the
fabric, or no register at all. With --dump, the placed or routed dump of
flow/placed_dump.py tells which of the marked flip-flops nextpnr packed into
an IOLOGIC or SIOLOGIC."""

import argparse
import collections
import json
import re
import sys

BUSES = [
    ("inbound link", r"^lnk_in_"),
    ("outbound link", r"^lnk_out_"),
    ("SDRAM channel A", r"^sda_"),
    ("SDRAM channel B", r"^sdb_"),
    ("SPI host port", r"^spi_"),
    ("configuration flash", r"^flash_"),
    ("reset and alert", r"^(board_rst_n|alert_n)$"),
    ("reference clock", r"^ref_clk_25$"),
]

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON of the top (build/synth/tm_top.json)")
    parser.add_argument("--top", default="tm_top")
    parser.add_argument("--dump", help="placed or routed dump, to see which pins have an I/O logic cell")
    args = parser.parse_args()

    with open(args.netlist) as f:
        module = json.load(f)["modules"].get(args.top)
    if module is None:
        sys.exit(f"io_registers: FAIL: no module {args.top} in {args.netlist}")
    cells = module["cells"]

    drivers, loads = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            for bit in bits:
                if isinstance(bit, int):
                    if direction == "output":
                        drivers[bit] = (name, pin)
                    else:
                        loads[bit].append((name, pin))

    def describe(name):
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            return "FF syn_useioff" if "syn_useioff" in cell.get("attributes", {}) else "FF in fabric"
        if cell["type"] == "DELAYF":
            out = cell["connections"]["Z"][0]
            return "DELAYF to " + ", ".join(sorted({describe(n) for n, _ in loads.get(out, [])}))
        return cell["type"]

    def driven_by(bit):
        if not isinstance(bit, int):
            return "constant"
        return describe(drivers[bit][0]) if bit in drivers else "nothing"

    # explicit buffers (BB, TRELLIS_IO) by pad bit; nextpnr adds the others
    pads = {cell["connections"]["B"][0]: name for name, cell in cells.items()
            if cell["type"] in ("TRELLIS_IO", "BB") and cell["connections"].get("B")}

    ports = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            uses = set()
            io = pads.get(bit)
            if io is not None:
                connections = cells[io]["connections"]
                uses.add(f"out from {driven_by(connections['I'][0])}")
                uses.add(f"enable from {driven_by(connections['T'][0])}")
                inputs = connections.get("O", [])
            elif info["direction"] == "output":
                uses.add(f"out from {driven_by(bit)}")
                inputs = []
            else:
                inputs = [bit]
            for sample in inputs:
                uses |= {f"in to {describe(load)}" for load, _ in loads.get(sample, [])}
            ports[label] = (info["direction"], sorted(uses))

    # ports whose pin has an I/O logic cell in the dump
    packed = None
    if args.dump:
        with open(args.dump) as f:
            dump = json.load(f)
        port_of = {}
        for cell in dump["cells"].values():
            if cell["type"] == "TRELLIS_IO" and cell["ports"].get("B"):
                for pin, net in cell["ports"].items():
                    if net and pin != "B" and not net.startswith("$PACKER"):
                        port_of[net] = cell["ports"]["B"]
        packed = {}
        for cell in dump["cells"].values():
            if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                for net in cell["ports"].values():
                    if net in port_of:
                        packed[port_of[net]] = cell["type"]

    for bus, pattern in BUSES:
        mine = {p: v for p, v in ports.items() if re.search(pattern, p)}
        if not mine:
            print(f"io_registers: FAIL: no port of the {bus}")
            return 1
        groups = collections.Counter((v[0], "; ".join(v[1]) or "nothing",
                                      "" if packed is None else packed.get(p, "no I/O logic"))
                                     for p, v in mine.items())
        print(f"{bus}: {len(mine)} pins")
        for (direction, uses, cell), count in sorted(groups.items()):
            print(f"  {count:3d} {direction:6s} {uses}{f', placed in {cell}' if cell else ''}")
    left = [p for p in ports if not any(re.search(pattern, p) for _, pattern in BUSES)]
    if left:
        print(f"io_registers: FAIL: ports of no bus: {' '.join(left)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
