"""Convert a case file into the numeric stimulus read by sim/models/asic_link.sv.

Lines written (all numbers hexadecimal unless noted):
  M <gap> <arrival> <slice> <handle> <frames>   an operation, then its frames
  F <type> <words> <word> ...                   one frame body
  E <code> <a> <b> <c>                          an event (codes below)
  Z <count>                                     completions expected after the
                                                last core reset
"""

import argparse
import sys

from model.casefile import CaseError, parse_case
from model.check import FormatError, parse_run
from model.linkframes import op_bodies
from model.tm_model import slice_of

EVENT_CODES = {"crc": 1, "drop": 2, "outdrop": 3, "reset": 4, "ecc": 5,
               "wait": 6, "refresh_stall": 7, "write": 8, "read": 9,
               "outbad": 10, "crcevery": 11, "spi_reset_sweep": 12}
DOMAINS = {"rx": 0, "tx": 1, "sdram": 2, "core": 3, "ctrl": 4}
RESET_MODES = {"quiet": 1, "busy": 2, "first": 3}
OUTBAD_MODES = {"silent": 0, "nak": 1}


def event_line(fields, quiet_counts):
    name = fields[0]
    code = EVENT_CODES[name]
    if name == "outbad":
        spread = [int(f) for f in fields[2:]] or [0, 0]
        return "E %x %x %x %x" % (code, OUTBAD_MODES[fields[1]], *spread)
    if name == "crcevery":
        return "E %x %x %x 0" % (code, int(fields[1]), int(fields[2]))
    if name == "spi_reset_sweep":
        return "E %x %x %x %x" % (code, int(fields[1]), int(fields[2]), int(fields[3]))
    if name == "reset":
        mode = RESET_MODES[fields[2]] if len(fields) == 3 else 0
        count = quiet_counts.pop(0) if fields[1] == "core" else 0
        return "E %x %x %x %x" % (code, DOMAINS[fields[1]], mode, count)
    if name == "ecc":
        store = 1 if fields[2] == "umq" else 0
        value = (int(fields[3]) | store << 8 | int(fields[1]) << 12
                 | int(len(fields) == 5) << 16)
        return "E %x %x 0 0" % (code, value)
    if name in ("write", "read"):
        mask = fields[3] if name == "read" else "0x0"
        return "E %x %x %x %x" % (code, int(fields[1], 16), int(fields[2], 16), int(mask, 16))
    return "E %x %x 0 0" % (code, int(fields[1]))


def convert(case_path, expect_path, out):
    records = parse_case(case_path)
    expected = parse_run(expect_path, observed=False)
    quiet_counts = [s.count for s in expected.segments[:-1]]
    for record in records:
        if record.op is None:
            out.write(event_line(record.event, quiet_counts) + "\n")
            continue
        op = record.op
        bodies = op_bodies(op)
        out.write("M %x %x %x %x %x\n" % (record.gap, int(op.is_arrival),
                                          slice_of(op.context), op.handle, len(bodies)))
        for frame_type, body in bodies:
            out.write("F %x %x %s\n" % (frame_type, len(body),
                                        " ".join("%x" % w for w in body)))
    out.write("Z %x\n" % len(expected.segments[-1].completions))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case")
    parser.add_argument("expect")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        with open(args.out, "w") as out:
            convert(args.case, args.expect, out)
    except (CaseError, FormatError, OSError, IndexError) as error:
        print("error:", error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
