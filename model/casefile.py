import argparse
import sys
from dataclasses import dataclass

from model.tm_model import (Completion, Matcher, Op, SLICES, TokenOverrun,
                            malformed_reason, slice_of)

RESET_DOMAINS = ("rx", "tx", "sdram", "core", "ctrl")
SLOT_BITS = 72


class CaseError(Exception):
    pass


@dataclass
class Record:
    line: int
    op: Op = None
    gap: int = 0
    event: tuple = None
    defect: str = None


def _hex(text, bits, line, what):
    if not text.lower().startswith("0x"):
        raise CaseError("line %d: %s %r is not 0x hex" % (line, what, text))
    try:
        value = int(text, 16)
    except ValueError:
        raise CaseError("line %d: bad %s %r" % (line, what, text)) from None
    if value >> bits:
        raise CaseError("line %d: %s %s wider than %d bits" % (line, what, text, bits))
    return value


def _dec(text, line, what, low=0, high=None):
    if not text.isdigit():
        raise CaseError("line %d: %s %r is not a decimal number" % (line, what, text))
    value = int(text)
    if value < low or (high is not None and value > high):
        raise CaseError("line %d: %s %d out of range" % (line, what, value))
    return value


def _event(fields, line):
    name = fields[0] if fields else ""
    count = len(fields)
    if name in ("crc", "outdrop") and count == 2:
        _dec(fields[1], line, name, 1)
    elif name == "outbad" and count in (2, 4):
        if fields[1] not in ("silent", "nak"):
            raise CaseError("line %d: outbad mode %r" % (line, fields[1]))
        if count == 4:
            _dec(fields[2], line, "outbad period", 1)
            _dec(fields[3], line, "outbad count", 1)
    elif name == "crcevery" and count == 3:
        _dec(fields[1], line, "crcevery period", 1, 4095)
        _dec(fields[2], line, "crcevery count", 1)
    elif name in ("drop", "wait", "refresh_stall") and count == 2:
        _dec(fields[1], line, name, 1)
    elif name == "reset" and count in (2, 3) and fields[1] in RESET_DOMAINS:
        if count == 3 and fields[2] not in ("quiet", "busy", "first"):
            raise CaseError("line %d: reset mode %r" % (line, fields[2]))
        if count == 3 and fields[2] == "quiet" and fields[1] != "core":
            raise CaseError("line %d: only a core reset can be quiet" % line)
    elif name == "spi_reset_sweep" and count == 4:
        # chip select high times in ns, the least of the Registers chapter first
        start = _dec(fields[1], line, "first high time", 80, 4095)
        _dec(fields[2], line, "last high time", start, 4095)
        _dec(fields[3], line, "step", 1, 255)
    elif name == "write" and count == 3:
        _hex(fields[1], 16, line, "register address")
        _hex(fields[2], 32, line, "register value")
    elif name == "read" and count == 4:
        _hex(fields[1], 16, line, "register address")
        _hex(fields[2], 32, line, "register value")
        _hex(fields[3], 32, line, "register mask")
    elif name == "ecc" and count in (4, 5):
        _dec(fields[1], line, "slice", 0, SLICES - 1)
        if fields[2] not in ("prq", "umq"):
            raise CaseError("line %d: ecc store %r" % (line, fields[2]))
        _dec(fields[3], line, "bit", 0, SLOT_BITS - 1)
        if count == 5 and fields[4] != "sticky":
            raise CaseError("line %d: unknown ecc flag %r" % (line, fields[4]))
    else:
        raise CaseError("line %d: unknown event %r" % (line, " ".join(fields)))
    return tuple(fields)


def parse_lines(lines):
    records = []
    for number, text in enumerate(lines, 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        kind, rest = fields[0], fields[1:]
        if kind == "P" and len(rest) == 6:
            context, source, tag, handle, length = (
                _hex(rest[0], 16, number, "context"), _hex(rest[1], 16, number, "source"),
                _hex(rest[2], 32, number, "tag"), _hex(rest[3], 32, number, "handle"),
                _hex(rest[4], 32, number, "length"))
            op = Op("post", context, source, tag, handle, length)
            records.append(Record(number, op, _dec(rest[5], number, "gap")))
        elif kind in ("A", "R") and len(rest) == 7 - (kind == "R"):
            context, source, tag, msgid, length = (
                _hex(rest[0], 16, number, "context"), _hex(rest[1], 16, number, "source"),
                _hex(rest[2], 32, number, "tag"), _hex(rest[3], 32, number, "msgid"),
                _hex(rest[4], 32, number, "length"))
            size = _dec(rest[5], number, "bytes", 0, 256) if kind == "A" else 0
            op = Op("eager" if kind == "A" else "rendezvous", context, source,
                    tag, msgid, length, size)
            if malformed_reason(op) is not None:
                raise CaseError("line %d: malformed message outside an X record"
                                % number)
            records.append(Record(number, op, _dec(rest[-1], number, "gap")))
        elif kind == "X" and len(rest) == 11:
            sent = _dec(rest[1], number, "sent bytes", 0, 511)
            words = [_hex(w, 32, number, "header word") for w in rest[2:10]]
            op = Op.from_words(words, sent)
            if malformed_reason(op) is None:
                raise CaseError("line %d: X record is a well-formed message" % number)
            records.append(Record(number, op, _dec(rest[10], number, "gap"),
                                  defect=rest[0]))
        elif kind == "E":
            records.append(Record(number, event=_event(rest, number)))
        else:
            raise CaseError("line %d: cannot parse %r" % (number, text))
    return records


def parse_case(path):
    with open(path) as handle:
        return parse_lines(handle.read().splitlines())


class Replay:
    """Runs case records through the model and collects the expect lines."""

    def __init__(self):
        self.lines = []
        self.segment_completions = 0
        self.completions = []
        self._reset_state()

    def _reset_state(self):
        self.matcher = Matcher()
        self.pending = {}
        self.sticky = {}
        self._seen = 0

    def _collect(self):
        for item in self.matcher.log[self._seen:]:
            if isinstance(item, Completion):
                self.lines.append(item.line())
                self.completions.append(item)
                self.segment_completions += 1
            else:
                self.lines.append("V 0x%x" % item)
        self._seen = len(self.matcher.log)

    def _append_errors(self, index, store):
        key = (index, store)
        bits = self.pending.pop(key, set()) | self.sticky.get(key, set())
        if len(bits) >= 2:
            count = (self.matcher.prq_count if store == "prq" else
                     self.matcher.umq_count)(index)
            self.matcher.inject_double_error(index, store, count - 1)

    def record(self, record):
        if record.op is not None:
            op = record.op
            index = slice_of(op.context)
            before = (self.matcher.prq_count(index), self.matcher.umq_count(index))
            try:
                self.matcher.submit(op)
            except TokenOverrun as error:
                raise CaseError("line %d: %s" % (record.line, error)) from None
            if self.matcher.prq_count(index) > before[0]:
                self._append_errors(index, "prq")
            if self.matcher.umq_count(index) > before[1]:
                self._append_errors(index, "umq")
            self._collect()
            return

        event = record.event
        if event[0] == "ecc":
            key = (int(event[1]), event[2])
            table = self.sticky if len(event) == 5 else self.pending
            table.setdefault(key, set()).add(int(event[3]))
        elif event[0] == "reset" and event[1] == "core":
            mode = "quiet" if event[2:] == ("quiet",) else "busy"
            for index in range(SLICES):
                self.lines.append("# lost at the reset: slice %d, %d receives, "
                                  "%d unexpected messages"
                                  % (index, self.matcher.prq_count(index),
                                     self.matcher.umq_count(index)))
            self.lines.append("B core %s %d" % (mode, self.segment_completions))
            self.segment_completions = 0
            self._reset_state()

    def finish(self):
        for (index, store), bits in sorted(self.pending.items()):
            if bits:
                self.lines.append("# injection still armed: slice %d %s bits %s"
                                  % (index, store, sorted(bits)))
        for index in range(SLICES):
            self.lines.append("# final slice %d: %d receives, %d unexpected messages"
                              % (index, self.matcher.prq_count(index),
                                 self.matcher.umq_count(index)))
        for index in range(SLICES):
            self.lines.append("T %d %d" % (index, self.matcher.tokens_in_use(index)))
        return self.lines


def expect_lines(records):
    replay = Replay()
    for record in records:
        replay.record(record)
    return replay.finish()


EXPECT_NOTES = """\
# C <status> <slice> <unexpected> <rendezvous> <bytes> <handle> <msgid> <tag>
#   <source> <context> <length> <seq>, in model order; the order within a
#   slice is free on the wire
# V <mask>: rendezvous state after a change
# B core <quiet|busy> <n>: a core reset, after n completions of the part before
# T <slice> <tokens>: tokens in use at the end"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="compute the model's expect file for a case file")
    parser.add_argument("case")
    parser.add_argument("--out", default="-")
    args = parser.parse_args(argv)
    try:
        records = parse_case(args.case)
        lines = ["# model expectation of %s" % args.case, EXPECT_NOTES]
        lines += expect_lines(records)
    except (CaseError, OSError) as error:
        print("error:", error, file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if args.out == "-":
        sys.stdout.write(text)
    else:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
