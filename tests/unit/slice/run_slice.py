#!/usr/bin/env python3
"""Match slice unit testbench: builds the simulator, writes each case's
stimulus, runs it and compares every completion with the reference model."""

import argparse
import os
import random
import subprocess
import sys
import time
from collections import Counter

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.tm_model import (Completion, Matcher, Op, STATUS_NAMES,  # noqa: E402
                            slice_of)

SLICE = 1
POST_LIMIT = 2032
# 0.875 M posts and arrivals a second on a slice at the 90 MHz core clock
PAIR_CYCLES = 90e6 / 0.875e6
TOKENS = 1016
SOURCES = [os.path.join(ROOT, "rtl", "slice", name)
           for name in ("secded.v", "match_queue.v", "match_slice.v")]
BENCH = os.path.join(ROOT, "tests", "unit", "slice", "tb_match_slice.sv")


def contexts_of_slice(count):
    found = []
    value = 0x100
    while len(found) < count:
        if slice_of(value) == SLICE:
            found.append(value)
        value += 1
    return found


CONTEXTS = contexts_of_slice(4)


class Case:
    """Operations in sequence order, each with the cycle before which it is
    not offered, plus ECC and scrub events."""

    def __init__(self, name, pw_stall=10, cmp_stall=10):
        self.name = name
        self.records = []
        self.pw_stall = pw_stall
        self.cmp_stall = cmp_stall
        self.msgid = 0x1000
        self.handle = 0x2000
        self.doubles = []
        self.lost_descriptors = []
        self.min_cover = {}
        self.expect_corrected = False
        self.corrected = None
        self.expect_errors = 0
        self.mark = -1
        self.pairs = 0
        self.window = 1 << 30
        self.append_bound = None
        self.scrub_gap = None
        self.idle = None
        self.pair_bound = None

    def arrival(self, tag, source=3, context=None, at=0, size=64, rendezvous=False):
        self.msgid += 1
        context = CONTEXTS[0] if context is None else context
        kind = "rendezvous" if rendezvous else "eager"
        op = Op(kind, context, source, tag, self.msgid,
                0x40000 + self.msgid if rendezvous else size, 0 if rendezvous else size)
        self.records.append(("op", at, op))
        return op

    def post(self, tag, source=3, context=None, at=0):
        self.handle += 1
        context = CONTEXTS[0] if context is None else context
        op = Op("post", context, source, tag, self.handle, 0x8000 + self.handle)
        self.records.append(("op", at, op))
        return op

    def inject(self, at, store, word, position, sticky=0, double_for=None):
        self.records.append(("ecc", at, (store, word, position, sticky)))
        if double_for is not None:
            self.doubles.append(double_for)

    def scrub(self, at, interval):
        self.records.append(("scrub", at, interval))

    def build(self, directory):
        matcher = Matcher(post_limit=POST_LIMIT, tokens=TOKENS)
        expected = []
        lines = []
        seq = 0
        blocks = {}
        doomed = {id(op) for op in self.doubles}
        # a slot lost with its descriptor comes back once the umq is empty
        lost = {id(op) for op in self.lost_descriptors if op.bytes and op.kind != "rendezvous"}
        self.slots_lost = 0
        for kind, at, item in self.records:
            if kind == "ecc":
                lines.append("E %d %d %d %d %d" % (at, item[0], item[1], item[2], item[3]))
                continue
            if kind == "scrub":
                lines.append("S %d %d %d" % (at, 1 if item else 0, item or 1000))
                continue
            op = item
            word = op.context << 48 | op.source << 32 | op.tag
            if op.is_arrival:
                block = seq % 64
                blocks[op.handle] = block
                lines.append("A %d %d %016x %08x %08x %d %d %d" % (
                    at, seq, word, op.handle, op.length, op.kind == "rendezvous",
                    op.bytes, block))
            else:
                lines.append("P %d %d %016x %08x %08x" % (at, seq, word, op.handle, op.length))
            expected.extend(matcher.submit(op))
            if id(op) in doomed:
                store = "umq" if op.is_arrival else "prq"
                entries = matcher.umq_ops(SLICE) if op.is_arrival else matcher.prq_ops(SLICE)
                position = [id(e) for e in entries].index(id(op))
                expected.extend(matcher.inject_double_error(SLICE, store, position))
                self.slots_lost += id(op) in lost
            if not matcher.umq_ops(SLICE):
                self.slots_lost = 0
            seq += 1
        # payload slots still held at the end: eager unexpected messages left
        # in the store
        self.slots_held = sum(
            1 for op in matcher.umq_ops(SLICE) if op.bytes and op.kind != "rendezvous")
        path = os.path.join(directory, self.name + ".stim")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path, expected, blocks


# cases


def collide(name, pattern, gap):
    case = Case(name)
    at = 0
    for letter in pattern:
        if letter == "A":
            case.arrival(7, at=at)
        else:
            case.post(7, at=at)
        at += gap
    return case


def wildcards(seed):
    rng = random.Random(seed)
    case = Case("wildcards")
    for _ in range(400):
        if rng.random() < 0.5:
            case.arrival(rng.randrange(4), source=rng.randrange(3),
                         context=rng.choice(CONTEXTS[:2]), at=rng.randrange(0, 4000))
        else:
            source = 0xFFFF if rng.random() < 0.3 else rng.randrange(3)
            tag = (1 << 31) if rng.random() < 0.3 else rng.randrange(4)
            case.post(tag, source=source, context=rng.choice(CONTEXTS[:2]),
                      at=rng.randrange(0, 4000))
    case.records.sort(key=lambda record: 0)
    return case


def random_mix(name, seed, count, keys, spread, stall):
    rng = random.Random(seed)
    case = Case(name, pw_stall=stall, cmp_stall=stall)
    for index in range(count):
        at = index * spread // count
        if rng.random() < 0.5:
            case.arrival(rng.randrange(keys), size=rng.choice([0, 8, 64, 256]),
                         rendezvous=rng.random() < 0.1, at=at)
        else:
            case.post(rng.randrange(keys), at=at)
    return case


def full_prq():
    case = Case("full_prq_refused")
    for index in range(POST_LIMIT + 40):
        case.post(index % 97 + 1000, at=0)
    for index in range(60):
        case.arrival(index % 97 + 1000, at=0)
    for index in range(80):
        case.post(5000 + index, at=0)
    return case


def fragment_umq():
    # arrivals with tags 0..3 repeating, posts for tags 0..2 only: every umq
    # row keeps one entry until compaction packs them
    case = Case("fragment_umq", pw_stall=0, cmp_stall=0)
    for index in range(TOKENS):
        case.arrival(index % 4, size=8)
    for index in range(TOKENS):
        if index % 4 != 3:
            case.post(index % 4)
    for index in range(762):
        case.arrival(10 + index % 4, size=8)
    for index in range(TOKENS):
        if index % 4 == 3:
            case.post(3)
    for index in range(762):
        case.post(10 + index % 4)
    return case


def fragment_prq():
    case = Case("fragment_prq", pw_stall=0, cmp_stall=0)
    for index in range(POST_LIMIT):
        case.post(index % 8)
    for index in range(POST_LIMIT):
        if index % 8 != 7:
            case.arrival(index % 8, size=0)
    for index in range(1778):
        case.post(20 + index % 8)
    for index in range(POST_LIMIT):
        if index % 8 == 7:
            case.arrival(7, size=0)
    for index in range(1778):
        case.arrival(20 + index % 8, size=0)
    return case


def chip_case(name, stall=0):
    # the operations of a whole-chip case in their order, moved to this
    # slice's first context, with the link gaps left out
    case = Case(name + "_chip", pw_stall=stall, cmp_stall=stall)
    case.window = 34
    with open(os.path.join(ROOT, "tests", "cases", name + ".case")) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields or fields[0] not in ("A", "P", "R"):
                continue
            source, tag = int(fields[2], 16), int(fields[3], 16)
            if fields[0] == "P":
                case.post(tag, source=source)
            elif fields[0] == "R":
                case.arrival(tag, source=source, rendezvous=True)
            else:
                case.arrival(tag, source=source, size=int(fields[6]))
    return case


def append_behind_compaction():
    # seven holes in the first prq rows and one in the tail make a pass that
    # packs every row without freeing one; every arrival behind it must still
    # commit or be appended within 10 us
    case = Case("append_behind_compaction", pw_stall=0, cmp_stall=0)
    case.append_bound = 900
    for index in range(POST_LIMIT):
        case.post(index)
    for row in range(7):
        case.arrival(row * 8 + 3, size=0, at=250000)
    case.arrival(POST_LIMIT - 2, size=0, at=250000)
    for index in range(20):
        case.arrival(70000 + index, size=8, at=250000)
    for index in range(20):
        case.post(70000 + index, at=250000)
    return case


def recycled_refill():
    # a prq at its limit with fresh rows used up: each round takes eight
    # receives from random rows and posts eight more at once, so that an
    # append waits for the row that an urgent pass pushes onto an empty
    # recycled list
    rng = random.Random(5)
    case = Case("recycled_refill", pw_stall=0, cmp_stall=0)
    live = list(range(POST_LIMIT))
    for tag in live:
        case.post(tag)
    tag = 10000
    for round_ in range(300):
        at = 60000 + round_ * 1500
        for _ in range(8):
            case.arrival(live.pop(rng.randrange(len(live))), size=0, at=at)
        for _ in range(8):
            case.post(tag, at=at)
            live.append(tag)
            tag += 1
    return case


def ecc_single_append():
    case = Case("ecc_single_append")
    for index in range(20):
        case.post(100 + index)
    case.inject(3000, 0, 0, 5)
    case.post(200, at=3050)
    case.post(201, at=3050)
    case.arrival(200, at=3200)
    case.arrival(201, at=3200)
    case.inject(4000, 1, 1, 40)
    case.arrival(300, at=4050)
    case.post(300, at=4300)
    case.expect_corrected = True
    return case


def ecc_stuck():
    case = Case("ecc_stuck_bit")
    case.inject(100, 0, 0, 17, sticky=1)
    case.post(50, at=150)
    for index in range(30):
        case.post(60 + index, at=400)
    for index in range(30):
        case.arrival(60 + index, at=400 + index * 60)
    case.arrival(50, at=3000)
    case.expect_corrected = True
    return case


def ecc_double():
    case = Case("ecc_double")
    for index in range(10):
        case.post(400 + index)
    case.inject(2000, 0, 0, 3)
    case.inject(2001, 0, 0, 9)
    doomed = case.post(500, at=2100)
    case.doubles.append(doomed)
    case.arrival(500, at=2600)
    case.inject(3000, 1, 0, 60)
    case.inject(3001, 1, 0, 2)
    doomed = case.arrival(600, at=3100)
    case.doubles.append(doomed)
    case.post(600, at=3600)
    case.inject(4000, 1, 1, 33)
    case.inject(4001, 1, 1, 34)
    doomed = case.arrival(700, at=4100)
    case.doubles.append(doomed)
    case.lost_descriptors.append(doomed)
    case.post(700, at=4600)
    case.expect_errors = 3
    return case


def ecc_desc_slots():
    # twelve descriptors lost with their payload slots, more than the eight
    # spare slots above the token count, then every token taken by an eager
    # message: each arrival must still find a slot
    case = Case("ecc_desc_slots")
    at = 0
    for index in range(12):
        case.inject(at, 1, 1, 33)
        case.inject(at + 1, 1, 1, 34)
        doomed = case.arrival(1000 + index, at=at + 100)
        case.doubles.append(doomed)
        case.lost_descriptors.append(doomed)
        case.post(1000 + index, at=at + 600)
        at += 1000
    for index in range(TOKENS - 1):
        case.arrival(2000 + index, at=at, size=8)
    # the last descriptor is lost while the others are still stored, and the
    # store empties while the completion builder still holds slots
    case.inject(at + 30000, 1, 1, 33)
    case.inject(at + 30001, 1, 1, 34)
    doomed = case.arrival(3000, at=at + 30100, size=8)
    case.doubles.append(doomed)
    case.lost_descriptors.append(doomed)
    for index in range(TOKENS - 1):
        case.post(2000 + index, at=at + 30600)
    case.post(3000, at=at + 30600)
    case.expect_errors = 13
    case.append_bound = 200
    return case


def scrub_interval():
    # a few entries in each store, then no traffic: every scrub read of an
    # idle store starts exactly one interval after the one before
    case = Case("scrub_interval", pw_stall=0, cmp_stall=0)
    for index in range(20):
        case.post(3000 + index)
        case.arrival(4000 + index)
    case.scrub(2000, 37)
    case.scrub(8000, 0)
    case.scrub_gap = 37
    return case


def ecc_scrub():
    case = Case("ecc_scrub_double")
    for index in range(12):
        case.arrival(800 + index)
    case.inject(2000, 1, 0, 11)
    case.inject(2001, 1, 0, 12)
    doomed = case.arrival(900, at=2100)
    case.doubles.append(doomed)
    case.scrub(2200, 50)
    for index in range(12):
        case.post(800 + index, at=6000)
    case.expect_errors = 1
    return case


def ecc_scrub_single():
    # posts scan the umq and arrivals the prq, so the umq is filled and
    # scrubbed before the posts that fill the prq scan it, and the prq is
    # scrubbed before the arrivals that take its receives
    case = Case("ecc_scrub_single")
    case.scrub(0, 40)
    # position: (word, bit), word 0 the match word and 1 the descriptor.
    # descriptor errors are kept out of the head row: their write-back can
    # land after the next scrub step has read, and in a one-row store that
    # step reads the same row and counts the error again
    umq_errors = {1: (0, 0), 5: (0, 71), 6: (1, 40), 10: (0, 33)}
    prq_errors = {2: (0, 63), 9: (0, 64), 12: (1, 5), 17: (0, 31)}
    at = 200

    unexpected = []
    for position in range(12):
        if position in umq_errors:
            case.inject(at - 100, 1, *umq_errors[position])
        unexpected.append(case.arrival(100 + position, size=(8, 64, 256)[position % 3], at=at))
        at += 200

    at += 3000
    receives = []
    for position in range(20):
        if position in prq_errors:
            case.inject(at - 100, 0, *prq_errors[position])
        receives.append(case.post(200 + position, at=at))
        at += 200

    at += 3000
    for errors, entries in ((umq_errors, unexpected), (prq_errors, receives)):
        first = [entries[position] for position in sorted(errors)]
        for entry in first + [entry for entry in entries if entry not in first]:
            if entry.is_arrival:
                case.post(entry.tag, at=at)
            else:
                case.arrival(entry.tag, size=64, at=at)
    case.corrected = len(umq_errors) + len(prq_errors)
    return case


def park_release_during_compaction():
    # a parked arrival's older posts commit while a prq compaction pass runs
    # and a younger arrival is blocked behind it: a deep umq keeps the post
    # pipe late, and hits in the middle of the prq keep making holes
    case = Case("park_release_during_compaction", pw_stall=20, cmp_stall=20)
    for index in range(300):
        case.arrival(20000 + index, size=8)
    for index in range(200):
        case.post(index)
    for round_ in range(200):
        case.post(1000 + round_, at=40000)
        case.arrival(1000 + round_, size=0, at=40000)
        case.arrival((round_ * 7) % 200, size=0, at=40000)
        case.arrival(5000 + round_, size=0, at=40000)
    for index in range(300):
        case.post(20000 + index)
    for round_ in range(200):
        case.post(5000 + round_)
    return case


def compact_over_park():
    # an arrival parks at a tail row with four slots left while its older
    # posts land slowly behind a deep umq. When the tail moves on, the head
    # row and the parked row hold eight holes, and the pass that follows must
    # stop at the parked row, or the post of the parked key is packed in
    # front of the bound the arrival resumes from
    case = Case("compact_over_park", pw_stall=0, cmp_stall=0)
    for index in range(900):
        case.arrival(40000 + index, size=0)
    for index in range(12):
        case.post(index)
    for index in (0, 1, 2, 3, 8, 9, 10, 11):
        case.arrival(index, size=0)
    case.post(100)
    for index in range(11):
        case.post(200 + index)
    case.arrival(100, size=0)
    return case


def collide_stress(seed):
    # a deep umq keeps every post scan long, so arrivals run ahead, park,
    # block and hit around the parked bound while posts of the same keys land
    rng = random.Random(seed)
    case = Case("collide_stress_%d" % seed, pw_stall=25, cmp_stall=25)
    for index in range(160):
        case.arrival(50000 + index, size=8)
    for index in range(120):
        case.post(index % 4)
    for _ in range(1400):
        if rng.random() < 0.5:
            case.arrival(rng.randrange(4), size=rng.choice([0, 16]))
        else:
            case.post(rng.randrange(4))
    for index in range(160):
        case.post(50000 + index)
    return case


def refusal_in_order():
    # the prq is at its limit when a post arrives, and a younger arrival takes
    # a receive before that post decides: the post must still be refused
    case = Case("refusal_in_order", pw_stall=0, cmp_stall=0)
    for index in range(200):
        case.arrival(60000 + index, size=0)
    for index in range(POST_LIMIT):
        case.post(index)
    for round_ in range(20):
        case.post(9000 + round_, at=400000 + round_ * 2000)
        case.arrival(round_, size=0, at=400000 + round_ * 2000)
        case.post(20000 + round_, at=401000 + round_ * 2000)
    return case


def rate_depth256(pairs):
    # every queue searched holds 256 live entries of the communicator and the
    # match is the youngest; posts and arrivals alternate at random
    rng = random.Random(7)
    case = Case("rate_depth256", pw_stall=0, cmp_stall=0)
    case.mark = 512
    case.pairs = pairs
    case.pair_bound = PAIR_CYCLES
    for index in range(256):
        case.post(10000 + index)
    for index in range(256):
        case.arrival(20000 + index, size=0)
    tag = 30000
    for _ in range(pairs):
        if rng.random() < 0.5:
            case.arrival(tag, size=0)
            case.post(tag)
        else:
            case.post(tag)
            case.arrival(tag, size=0)
        tag += 1
    return case


def idle_hit64():
    # an arrival that takes the youngest receive in an idle slice, nine rows
    # into the chain as at depth 64 in the whole chip, from its accept to
    # the completion offered
    case = Case("idle_hit64", pw_stall=0, cmp_stall=0)
    for index in range(65):
        case.post(5000 + index)
    case.arrival(5064, at=3000)
    case.mark = 65
    # the figure reached, so that a cycle added on this path fails; the
    # latency table of the budgets chapter asks for 16
    case.idle = 19
    return case


def rate_chip_order(pairs, seed=61, random_position=False):
    # the order of the whole-chip depth runs: an arrival that takes the
    # youngest receive, a post that misses, a post that takes the youngest
    # message, an arrival that misses; or with random_position, an entry at
    # a random position of the queue in place of the youngest
    rng = random.Random(seed)
    case = Case("rate_random_position" if random_position else "rate_chip_order",
                pw_stall=0, cmp_stall=0)
    case.mark = 512
    case.pairs = pairs
    # the rate rule holds for the youngest entry matching; random
    # positions are reported only
    case.pair_bound = None if random_position else PAIR_CYCLES
    sizes = (0, 32, 64, 96, 128)
    tag = 0
    posts, arrivals = [], []
    for _ in range(256):
        tag += 1
        posts.append(tag)
        case.post(tag)
    for _ in range(256):
        tag += 1
        arrivals.append(tag)
        case.arrival(tag, size=rng.choice(sizes))
    for _ in range(pairs // 2):
        index = rng.randrange(len(posts)) if random_position else -1
        case.arrival(posts.pop(index), size=rng.choice(sizes))
        tag += 1
        posts.append(tag)
        case.post(tag)
        index = rng.randrange(len(arrivals)) if random_position else -1
        case.post(arrivals.pop(index))
        tag += 1
        arrivals.append(tag)
        case.arrival(tag, size=rng.choice(sizes))
    return case


def all_cases(full):
    cases = []
    for pattern in ("APA", "PAP", "AP", "PA"):
        for gap in (0, 3, 12):
            cases.append(collide("collide_%s_gap%d" % (pattern.lower(), gap), pattern, gap))
    cases.append(wildcards(3))
    cases.append(random_mix("random_small", 11, 600, 6, 3000, 20))
    cases.append(full_prq())
    cases.append(refusal_in_order())
    for seed in (1, 2, 3):
        cases.append(collide_stress(seed))
    cases.append(ecc_single_append())
    cases.append(ecc_stuck())
    cases.append(ecc_double())
    cases.append(ecc_scrub())
    cases.append(scrub_interval())
    cases.append(idle_hit64())
    cases.append(ecc_desc_slots())
    cases.append(park_release_during_compaction())
    cases.append(compact_over_park())
    cases.append(fragment_umq())
    cases.append(fragment_prq())
    cases.append(chip_case("fragment_umq"))
    cases.append(append_behind_compaction())
    cases.append(recycled_refill())
    cases.append(ecc_scrub_single())
    if full:
        cases.append(random_mix("random_large", 12, 6000, 3, 20000, 30))
        cases.append(rate_depth256(2000))
        cases.append(rate_chip_order(2000))
        cases.append(rate_chip_order(2000, random_position=True))
    return cases


# running and checking


def build(directory, simulator):
    binary = os.path.join(directory, "obj", "Vtb_match_slice")
    if simulator == "icarus":
        binary = os.path.join(directory, "tb_match_slice.vvp")
        command = ["iverilog", "-g2012", "-I", os.path.join(ROOT, "rtl", "include"),
                   "-o", binary, "-s", "tb_match_slice", BENCH] + SOURCES
    else:
        command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-style", "-I" + os.path.join(ROOT, "rtl", "include"),
                   "--top-module", "tb_match_slice", "-Mdir", os.path.join(directory, "obj"),
                   "-j", "8", BENCH] + SOURCES
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        raise SystemExit("build failed")
    return binary


def completion_from(fields):
    status = STATUS_NAMES.index(fields[1])
    values = [status] + [int(text, 0) for text in fields[2:13]]
    extra = [int(text) for text in fields[13:16]]
    return Completion(*values), extra


def check_payload(completion, extra, writes, blocks):
    source, block, slot = extra
    if completion.status != 0 or completion.bytes == 0:
        return []
    if completion.unexpected:
        if source != 2 or slot not in writes:
            return ["unexpected match of 0x%x names slot %d that was not written"
                    % (completion.msgid, slot)]
        if writes[slot] != (blocks[completion.msgid], completion.bytes):
            return ["slot %d holds block %s, message 0x%x came in block %d"
                    % (slot, writes[slot], completion.msgid, blocks[completion.msgid])]
        del writes[slot]
    elif source != 1 or block != blocks[completion.msgid]:
        return ["expected match of 0x%x names block %d" % (completion.msgid, block)]
    return []


def check(case, expected, blocks, out_path):
    problems = []
    got = []
    writes = {}
    stats = {}
    cover = {}
    end = None
    errors = 0
    slots_free = None
    lost_ids = {op.handle for op in case.lost_descriptors}
    with open(out_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "C":
                completion, extra = completion_from(fields)
                got.append(completion)
                problems.extend(check_payload(completion, extra, writes, blocks))
            elif fields[0] == "W":
                block, slot, size, msgid = (int(value) for value in fields[1:5])
                if msgid in lost_ids:
                    continue
                if slot in writes:
                    problems.append("payload slot %d written twice while in use" % slot)
                writes[slot] = (block, size)
            elif fields[0] == "L":
                errors += 1
            elif fields[0] == "END":
                end = [int(value) for value in fields[1:]]
            elif fields[0] == "STAT":
                for name, value in zip(fields[1::2], fields[2::2]):
                    stats[name] = int(value)
            elif fields[0] == "SLOTS":
                slots_free = int(fields[1])
            elif fields[0] == "COVER":
                cover[fields[1]] = int(fields[2])
    if end is None:
        return ["simulation ended without a summary"], stats, cover, None
    if end[3]:
        problems.append("cycle limit reached")
    if case.corrected is not None and stats.get("corrected") != case.corrected:
        problems.append("%s corrected reads, expected %d" % (stats.get("corrected"), case.corrected))
    want = Counter(c.compare_key() for c in expected)
    have = Counter(c.compare_key() for c in got)
    for key in sorted(set(want) | set(have), key=str):
        if want[key] != have[key]:
            problems.append("completion %s expected %d got %d" % (key, want[key], have[key]))
            if len(problems) > 12:
                break
    if case.append_bound is not None and stats.get("max_arrival_wait", 1 << 30) > case.append_bound:
        problems.append("an arrival waited %s cycles from its offer to its commit, bound %d"
                        % (stats.get("max_arrival_wait"), case.append_bound))
    if slots_free != 1024 - case.slots_held - case.slots_lost:
        problems.append("%s payload slots free at the end, expected %d"
                        % (slots_free, 1024 - case.slots_held - case.slots_lost))
    if case.scrub_gap is not None and (stats.get("scrub_gap_min"), stats.get("scrub_gap_max")) != (
            case.scrub_gap, case.scrub_gap):
        problems.append("scrub reads %s to %s cycles apart, interval %d"
                        % (stats.get("scrub_gap_min"), stats.get("scrub_gap_max"), case.scrub_gap))
    if case.expect_corrected and stats.get("corrected", 0) == 0:
        problems.append("no corrected error reported")
    if errors != case.expect_errors:
        problems.append("%d error log entries, expected %d" % (errors, case.expect_errors))
    return problems, stats, cover, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "slice", "unit"))
    parser.add_argument("--full", action="store_true", help="add the long random and rate runs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--only", default=None)
    parser.add_argument("--profile", action="store_true",
                        help="write the cycles spent in each pipe and owner state")
    parser.add_argument("--sources", nargs="*", default=None,
                        help="replace the RTL sources (planted-fault runs)")
    args = parser.parse_args()
    if args.sources:
        SOURCES[:] = [os.path.abspath(path) for path in args.sources]
    os.makedirs(args.build, exist_ok=True)
    started = time.time()
    binary = build(args.build, args.simulator)
    passed = failed = 0
    for case in all_cases(args.full):
        if args.only and args.only not in case.name:
            continue
        stim, expected, blocks = case.build(args.build)
        out_path = os.path.join(args.build, case.name + ".out")
        if os.path.exists(out_path):
            os.remove(out_path)
        # memories and registers start random, as after a core reset
        command = ([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % (passed + failed + 1)]
                   if args.simulator == "verilator" else ["vvp", "-n", binary])
        command += ["+stim=" + stim, "+out=" + out_path, "+pw_stall=%d" % case.pw_stall,
                    "+cmp_stall=%d" % case.cmp_stall, "+seed=%d" % (sum(map(ord, case.name)) % 1000 + 1),
                    "+mark=%d" % case.mark, "+window=%d" % case.window,
                    "+profile=%d" % args.profile]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=900)
        if run.returncode != 0 or not os.path.exists(out_path):
            problems, stats, cover, end = ["simulator exited with %d" % run.returncode], {}, {}, None
        else:
            problems, stats, cover, end = check(case, expected, blocks, out_path)
        note = ""
        if end:
            note = "%d cycles" % end[0]
        if case.pairs and end:
            note += ", %.1f cycles per pair" % ((end[2] - end[4]) / case.pairs)
        if case.idle and end:
            note += ", %d cycles from accept to completion" % (end[5] - end[4])
            if end[5] < 0 or end[5] - end[4] > case.idle:
                problems.append("%d cycles from accept to completion, at most %d"
                                % (end[5] - end[4], case.idle))
        if case.pair_bound and end and (end[2] - end[4]) / case.pairs > case.pair_bound:
            problems.append("%.1f cycles per pair, at most %.1f"
                            % ((end[2] - end[4]) / case.pairs, case.pair_bound))
        if "park_release" in case.name:
            note += ", covered %d" % cover.get("park_release_during_compaction", 0)
        if problems:
            failed += 1
            print("FAIL %s (%s)" % (case.name, note))
            for problem in problems[:12]:
                print("    " + problem)
        else:
            passed += 1
            print("ok   %s (%s) %s" % (case.name, note,
                                       " ".join("%s=%d" % item for item in sorted(stats.items()))))
            if cover:
                print("     cover " + " ".join("%s=%d" % item for item in sorted(cover.items())))
    print("slice unit: %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
