import argparse
import os
import random
import sys

from model.casefile import EXPECT_NOTES, Record, Replay, expect_lines, parse_lines
from model.linkframes import op_bodies
from model.tm_model import (ANY_SOURCE, ANY_TAG, Op, SLICES, matches,
                            slice_of)

TOKENS = 1016
POST_LIMIT = 2032
HIGH_WATERMARK = 768
LOW_WATERMARK = 512


class Builder:
    """Writes case records and runs them through the model as it goes."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.replay = Replay()
        self.posts = self.arrivals = self.malformed = self.events = 0
        self.pace = None
        self.link_words = 0
        self._msgid = self.rng.getrandbits(32) & 0xFFFF0000
        self._handle = self.rng.getrandbits(32) & 0xFFFF0000
        self.contexts = [[] for _ in range(SLICES)]
        start = self.rng.randrange(0x10000)
        for offset in range(0x10000):
            context = (start + offset * 0x2F1B) & 0xFFFF
            bucket = self.contexts[slice_of(context)]
            if len(bucket) < 8:
                bucket.append(context)
            if all(len(b) == 8 for b in self.contexts):
                break

    @property
    def matcher(self):
        return self.replay.matcher

    @property
    def operations(self):
        return self.posts + self.arrivals + self.malformed

    def context(self, index, which=0):
        return self.contexts[index][which]

    def next_msgid(self):
        self._msgid = (self._msgid + 1) & 0xFFFFFFFF or 1
        return self._msgid

    def next_handle(self):
        self._handle = (self._handle + 1) & 0xFFFFFFFF or 1
        return self._handle

    def note(self, text):
        self.lines.append("# " + text)

    def _paced(self, op, gap):
        """With a pace set, the gap that starts op on its link word budget."""
        if self.pace is None:
            return gap
        start = self.operations * self.pace
        gap = max(0, round(start - self.link_words))
        self.link_words += gap + sum(len(body) + 2 for _, body in op_bodies(op))
        return gap

    def _op(self, text, op, gap):
        self.lines.append(text)
        self.replay.record(Record(len(self.lines), op, gap))

    # operations

    def post(self, context, source, tag, gap=0, length=None):
        handle = self.next_handle()
        if length is None:
            length = self.rng.choice((64, 256, 4096, 65536))
        op = Op("post", context, source, tag, handle, length)
        gap = self._paced(op, gap)
        self.posts += 1
        self._op("P 0x%04x 0x%04x 0x%08x 0x%08x 0x%08x %d"
                 % (context, source, tag, handle, length, gap), op, gap)
        return handle

    def arrival(self, context, source, tag, size=0, gap=0, rendezvous=None,
                length=None):
        """Eager arrival, or rendezvous while the slice's state bit is set."""
        index = slice_of(context)
        if rendezvous is None:
            rendezvous = bool(self.matcher.rendezvous_state() >> index & 1)
        msgid = self.next_msgid()
        if rendezvous:
            if length is None:
                length = self.rng.randrange(0x1000, 0x100000)
            op = Op("rendezvous", context, source, tag, msgid, length)
            gap = self._paced(op, gap)
            self.arrivals += 1
            self._op("R 0x%04x 0x%04x 0x%08x 0x%08x 0x%08x %d"
                     % (context, source, tag, msgid, length, gap), op, gap)
        else:
            op = Op("eager", context, source, tag, msgid, size, size)
            gap = self._paced(op, gap)
            self.arrivals += 1
            self._op("A 0x%04x 0x%04x 0x%08x 0x%08x 0x%08x %d %d"
                     % (context, source, tag, msgid, size, size, gap), op, gap)
        return msgid

    def raw(self, defect, words, sent, gap=0):
        op = Op.from_words(words, sent)
        gap = self._paced(op, gap)
        self.malformed += 1
        self._op("X %s %d %s %d" % (defect, sent,
                                    " ".join("0x%08x" % w for w in words), gap),
                 op, gap)

    def event(self, *fields):
        self.events += 1
        self.lines.append("E " + " ".join(str(f) for f in fields))
        self.replay.record(Record(len(self.lines), event=tuple(str(f) for f in fields)))

    # common steps

    def gap(self, largest=8, back_to_back=0.5):
        if self.rng.random() < back_to_back:
            return 0
        return self.rng.randint(1, largest)

    def size(self):
        return self.rng.choice((0, 0, 8, 24, 64, 64, 100, 128, 200, 256))

    def tokens_free(self, index):
        return TOKENS - self.matcher.tokens_in_use(index)

    def drain_one(self, index, store, gap=0):
        if store == "umq":
            oldest = self.matcher.umq_ops(index)[0]
            self.post(oldest.context, oldest.source, oldest.tag, gap)
        else:
            self.arrival_for(self.matcher.prq_ops(index)[0], self.size(), gap)

    def arrival_for(self, post, size, gap=0):
        """An arrival that the stored receive post accepts."""
        source = 1 if post.source == ANY_SOURCE else post.source
        tag = 0x00000011 if post.tag & ANY_TAG else post.tag
        return self.arrival(post.context, source, tag, size, gap)

    def drain(self, slices=range(SLICES), largest=4):
        """Match every stored entry, oldest first, slices interleaved."""
        self.note("drain")
        while True:
            work = [(index, "umq") for index in slices
                    if self.matcher.umq_count(index)]
            # an expected arrival still needs a free token while it is in flight
            work += [(index, "prq") for index in slices
                     if self.matcher.prq_count(index) and self.tokens_free(index)]
            if not work:
                return
            index, store = self.rng.choice(work)
            self.drain_one(index, store, self.gap(largest))


# short cases

def collide(b, pattern):
    b.note("equal keys within a group, %s, on one slice and on all four" % pattern)
    tag = 0x100

    def group(context, source, tag, gaps):
        for letter, gap in zip(pattern, gaps):
            if letter == "A":
                b.arrival(context, source, tag, b.size(), gap)
            else:
                b.post(context, source, tag, gap)

    gap_sets = [[0] * 3, [0, 1, 0], [1, 0, 2], [2, 2, 2], [3, 5, 1], [6, 4, 8],
                [12, 0, 12]]
    for round_number in range(4):
        # one slice, groups back to back
        for gaps in gap_sets:
            index = round_number
            tag += 1
            group(b.context(index), 7, tag, gaps)

        # all four slices, one group each, interleaved letter by letter
        for gaps in gap_sets:
            tag += 1
            for position, letter in enumerate(pattern):
                for index in range(SLICES):
                    gap = gaps[position] if index == 0 else 0
                    if letter == "A":
                        b.arrival(b.context(index, 1), 9, tag, b.size(), gap)
                    else:
                        b.post(b.context(index, 1), 9, tag, gap)

        # all four slices, whole groups one after another
        for gaps in gap_sets:
            tag += 1
            for index in range(SLICES):
                group(b.context(index, 2), 11, tag, gaps)

    # every group on one key of one slice
    b.note("one key for every group")
    for gaps in gap_sets * 2:
        group(b.context(0, 3), 3, 0x55, gaps)
    b.drain()


def case_wildcards(b):
    b.note("random posts with any-source and any-tag receives, two contexts per slice")
    kinds = ("exact", "exact", "any_source", "any_tag", "both")
    for _ in range(1400):
        index = b.rng.randrange(SLICES)
        context = b.context(index, b.rng.randrange(2))
        source = b.rng.choice((1, 2, 3, 0xFFFE))
        tag = b.rng.choice((0, 1, 2, 3, 0x7FFFFFFF))
        gap = b.gap(6)
        if b.rng.random() < 0.5 or b.tokens_free(index) < 2:
            kind = b.rng.choice(kinds)
            if kind in ("any_source", "both"):
                source = ANY_SOURCE
            if kind in ("any_tag", "both"):
                tag = ANY_TAG | b.rng.choice((0, 5, 0x7FFFFFFF))
            b.post(context, source, tag, gap)
        else:
            b.arrival(context, source, tag, b.rng.choice((0, 8, 64)), gap,
                      rendezvous=b.rng.random() < 0.1 or None)

    b.note("arrivals that carry a wildcard are malformed")
    context = b.context(1)
    b.raw("wildcard", Op("eager", context, ANY_SOURCE, 1, b.next_msgid(), 0).header_words(), 0)
    b.raw("wildcard", Op("eager", context, 1, ANY_TAG | 1, b.next_msgid(), 8, 8).header_words(), 8)
    b.raw("wildcard", Op("rendezvous", context, ANY_SOURCE, ANY_TAG, b.next_msgid(), 4096).header_words(), 0)
    b.drain()


def case_prq_full_refused(b):
    index = 1
    context = b.context(index)
    other = b.context(2)
    b.note("fill slice %d to %d receives, tags 0 to 15 in turn" % (index, POST_LIMIT))
    for number in range(POST_LIMIT):
        b.post(context, 5, number % 16, b.gap(2, 0.8))

    b.note("refused posts, back to back, some with keys that are stored")
    for number in range(8):
        b.post(context, 5, 0x100 + number if number % 2 else 3, 0)
    b.post(other, 5, 3, 0)
    b.note("takes the oldest tag-3 receive")
    b.arrival(context, 5, 3, 64, 0)
    b.note("a key that only refused posts had: unexpected")
    b.arrival(context, 5, 0x101, 32, 0)
    b.post(context, 5, 0x200, 0)
    b.post(context, 5, 0x201, 0)
    b.note("a hit in the UMQ needs no receive space")
    b.post(context, 5, 0x101, 0)
    b.arrival(context, 5, 0x200, 0, 0)

    b.note("post, freeing arrival, post at the limit")
    for number in range(24):
        tag = 0x300 + number
        gaps = (0, 0, 0) if number % 3 else (2, 1, 3)
        b.post(context, 5, tag, gaps[0])
        b.arrival(context, 5, number % 16, b.size(), gaps[1])
        b.post(context, 5, tag + 0x100, gaps[2])
    b.arrival(other, 5, 3, 8, 0)
    b.drain(largest=2)


def case_fragment_umq(b):
    index = 2
    context = b.context(index)
    b.note("arrivals with tags 0, 1, 2, 3 in turn, all unexpected, to %d tokens" % TOKENS)
    for number in range(TOKENS):
        b.arrival(context, 4, number % 4, b.rng.choice((0, 16, 64)), b.gap(2, 0.8))

    def consume():
        tags = [0, 1, 2] * (b.matcher.umq_count(index) // 4)
        b.rng.shuffle(tags)
        for tag in tags:
            b.post(context, 4, tag, b.gap(2, 0.8))

    b.note("posts for tags 0 to 2 only, in random order")
    consume()
    b.note("refill to the full count")
    number = 0
    while b.tokens_free(index):
        b.arrival(context, 4, number % 4, b.rng.choice((0, 16, 64)), b.gap(2, 0.8))
        number += 1
    b.note("consume again, then every tag-3 message, youngest tags first")
    consume()
    b.drain(largest=2)


def case_fragment_prq(b):
    index = 3
    context = b.context(index)
    b.note("posts with tags 0, 1, 2, 3 in turn to %d receives" % POST_LIMIT)
    for number in range(POST_LIMIT):
        b.post(context, 6, number % 4, b.gap(2, 0.8))

    b.note("arrivals for tags 0 to 2 only, in random order")
    tags = [0, 1, 2] * (POST_LIMIT // 4)
    b.rng.shuffle(tags)
    for tag in tags:
        b.arrival(context, 6, tag, b.rng.choice((0, 16, 64)), b.gap(2, 0.8))

    b.note("refill to the full count")
    number = 0
    while b.matcher.prq_count(index) < POST_LIMIT:
        b.post(context, 6, number % 4, b.gap(2, 0.8))
        number += 1
    b.note("one refused post, then an unexpected arrival and its post")
    b.post(context, 6, 0x77, 0)
    b.arrival(context, 6, 0x77, 32, 0)
    b.post(context, 6, 0x77, 0)
    b.note("a few hits in the full store")
    for tag in (3, 2, 1, 0, 3):
        b.arrival(context, 6, tag, 8, 0)


def case_umq_full_rendezvous(b):
    index = 0
    context = b.context(index)
    side = b.context(1)
    tag = 0

    def fill(target):
        nonlocal tag
        while b.matcher.tokens_in_use(index) < target:
            b.arrival(context, 2, tag, b.rng.choice((0, 32, 64, 128)), b.gap(3))
            tag += 1
            if tag % 64 == 0:
                b.post(side, 2, tag, 0)
                b.arrival(side, 2, tag, 16, 0)

    def empty(target):
        while b.matcher.tokens_in_use(index) > target:
            victim = b.rng.choice(b.matcher.umq_ops(index)[:64])
            b.post(context, 2, victim.tag, b.gap(3))

    b.note("unexpected eager arrivals until the rendezvous bit sets, then rendezvous to the limit")
    fill(TOKENS)
    b.note("at the limit: the ASIC holds each arrival until a completion returns a token")
    for _ in range(8):
        victim = b.matcher.umq_ops(index)[0]
        b.post(context, 2, victim.tag, 0)
        b.arrival(context, 2, tag, 0, 0)
        tag += 1
    b.note("down below the low watermark, up to 700, down to 600, up past the high watermark")
    empty(LOW_WATERMARK - 1)
    fill(700)
    empty(600)
    fill(HIGH_WATERMARK + 40)
    b.note("drain")
    empty(0)


def ecc_wait(b):
    b.event("wait", 300)


def case_ecc_append_single(b):
    b.note("one flipped bit in the next appended entry of a store, corrected in line")
    tag = 0x40
    bits = (0, 17, 31, 32, 47, 48, 63, 64, 71, 5, 40, 68)
    for number, bit in enumerate(bits):
        index = number % SLICES
        context = b.context(index)

        # prq: error in a receive, then a row being appended behind a scan
        ecc_wait(b)
        b.post(context, 1, tag, 0)
        b.event("ecc", index, "prq", bit)
        b.post(context, 1, tag + 1, 0)
        b.arrival(context, 1, tag + 2, 8, 0)
        b.post(context, 1, tag + 3, 0)
        b.post(context, 1, tag + 2, 0)
        ecc_wait(b)
        for offset in (1, 3, 0):
            b.arrival(context, 1, tag + offset, 16, b.gap(2))

        # umq: the same with unexpected messages
        ecc_wait(b)
        b.arrival(context, 2, tag + 4, 64, 0)
        b.event("ecc", index, "umq", bit)
        b.arrival(context, 2, tag + 5, 64, 0)
        b.post(context, 2, tag + 6, 0)
        b.arrival(context, 2, tag + 7, 0, 0)
        b.arrival(context, 2, tag + 6, 8, 0)
        ecc_wait(b)
        for offset in (5, 7, 4):
            b.post(context, 2, tag + offset, b.gap(2))
        tag += 8
    b.drain()


def case_ecc_stuck_bit(b):
    b.note("a stuck bit: every entry appended to the store carries the same flipped bit")
    b.event("ecc", 1, "prq", 9, "sticky")
    b.event("ecc", 2, "umq", 66, "sticky")
    b.event("wait", 100)
    for _ in range(600):
        index = b.rng.choice((1, 2))
        context = b.context(index)
        tag = b.rng.randrange(6)
        if b.rng.random() < 0.5:
            b.post(context, 3, tag, b.gap(4))
        else:
            b.arrival(context, 3, tag, b.rng.choice((0, 32)), b.gap(4))
    b.drain(slices=(1, 2))


def case_ecc_double_abort(b):
    b.note("two flipped bits in one appended entry: the entry is lost with an ECC completion")
    b.note("and is never matched; a later scan of the store reads it")
    tag = 0x10
    pairs = ((3, 40), (0, 63), (64, 65), (31, 70), (12, 13), (50, 71))
    for number, (first, second) in enumerate(pairs):
        index = number % SLICES
        context = b.context(index)
        rendezvous = number % 2 == 1

        # poisoned receive
        ecc_wait(b)
        b.post(context, 1, tag, 0)
        b.event("ecc", index, "prq", first)
        b.event("ecc", index, "prq", second)
        b.post(context, 1, tag, 0)
        b.arrival(context, 1, tag, 32, 0)
        b.arrival(context, 1, tag, 32, 0)
        b.post(context, 1, tag, b.gap(3))

        # poisoned unexpected message
        ecc_wait(b)
        b.event("ecc", index, "umq", first)
        b.event("ecc", index, "umq", second)
        b.arrival(context, 2, tag + 1, 64, 0, rendezvous=rendezvous)
        b.post(context, 2, tag + 1, 0)
        b.arrival(context, 2, tag + 1, 16, 0)
        tag += 2
    ecc_wait(b)
    b.drain()


SCRUB_ENABLE = 0x0103
SCRUB_INTERVAL = 0x0104
SNAPSHOT = 0x0108


def counter(index, offset):
    return 0x0200 + 8 * index + offset


def case_ecc_scrub_single(b):
    b.note("single errors in stored match words, found and written back by the scrubber,")
    b.note("then matched; ev_ecc_corrected counts each error once")
    # posts scan the UMQ and arrivals the PRQ, so every slice's UMQ is filled
    # while its arrivals scan an empty PRQ, and is scrubbed before the posts
    # that fill the PRQ scan it. No hole exists before the matches, so no
    # compaction reads an entry ahead of the scrubber either
    interval = 64
    idle = 3000
    umq_size, prq_size = 7, 12
    # each slice has one error in the first row of a store and one in the
    # second (4 UMQ and 8 PRQ slots a row)
    umq_errors = {0: (1, 0), 1: (5, 31), 2: (2, 64), 3: (6, 17)}
    prq_errors = {0: (10, 32), 1: (3, 63), 2: (9, 71), 3: (5, 48)}

    b.event("write", "0x%04x" % SCRUB_INTERVAL, "0x%08x" % interval)
    b.event("write", "0x%04x" % SCRUB_ENABLE, "0x00000001")
    b.event("read", "0x%04x" % SCRUB_ENABLE, "0x00000001", "0x00000001")

    def fill(store, base, size, errors, add):
        tags = {index: [] for index in range(SLICES)}
        for index in range(SLICES):
            context = b.context(index)
            position, bit = errors[index]
            for number in range(size):
                tag = base + 0x100 * index + number
                if number == position:
                    ecc_wait(b)
                    b.event("ecc", index, store, bit)
                add(context, tag)
                tags[index].append(tag)
        b.event("wait", idle)
        return tags

    b.note("unexpected messages, one of each slice's with its match word in error")
    unexpected = fill("umq", 0x7000, umq_size, umq_errors,
                      lambda context, tag: b.arrival(context, 5, tag, b.rng.choice((8, 64, 100, 256)), 0))
    b.note("posted receives, one of each slice's in error; their posts scan a clean UMQ")
    receives = fill("prq", 0x7800, prq_size, prq_errors, lambda context, tag: b.post(context, 5, tag, 0))

    def snapshot(number):
        b.event("write", "0x%04x" % SNAPSHOT, "0x00000001")
        b.event("read", "0x%04x" % SNAPSHOT, "0x%08x" % number, "0x0000ffff")
        for index in range(SLICES):
            b.event("read", "0x%04x" % counter(index, 5), "0x00000002", "0xffffffff")
            b.event("read", "0x%04x" % counter(index, 6), "0x00000000", "0xffffffff")

    b.note("one corrected read per error, none since the write-back")
    snapshot(1)

    b.note("the entry that was in error first, then its older and younger neighbours")
    for index in range(SLICES):
        context = b.context(index)
        position = prq_errors[index][0]
        tags = receives[index]
        for tag in [tags[position]] + tags[:position] + tags[position + 1:]:
            b.arrival(context, 5, tag, b.rng.choice((0, 8, 64, 256)), 0)
        position = umq_errors[index][0]
        tags = unexpected[index]
        for tag in [tags[position]] + tags[:position] + tags[position + 1:]:
            b.post(context, 5, tag, 0)
    b.event("wait", idle)
    snapshot(2)


def unexpected_burst(b, count, size, slices=range(SLICES), gap=0):
    keys = []
    for number in range(count):
        index = slices[number % len(slices)]
        context = b.context(index)
        tag = 0x1000 + number
        b.arrival(context, 8, tag, size, gap)
        keys.append((context, tag))
    return keys


def case_burst_r5_outbound_drop(b):
    b.note("200 unexpected 256-byte messages, then 200 matching posts back to back")
    keys = unexpected_burst(b, 200, 256)
    for number, (context, tag) in enumerate(keys):
        if number == 100:
            b.event("outdrop", 40)
        b.post(context, 8, tag, 0)


def case_sdram_reset_write_burst(b):
    b.note("sdram reset while unexpected payloads are being written")
    keys = []
    for number in range(96):
        if number in (40, 80):
            b.event("reset", "sdram")
        index = number % SLICES
        b.arrival(b.context(index), 8, 0x2000 + number, 256, 0)
        keys.append((b.context(index), 0x2000 + number))
    b.event("wait", 2000)
    for context, tag in keys:
        b.post(context, 8, tag, b.gap(2))


def case_sdram_reset_read_burst(b):
    b.note("sdram reset while unexpected payloads are being read")
    keys = unexpected_burst(b, 96, 256, gap=1)
    b.event("wait", 5000)
    for number, (context, tag) in enumerate(keys):
        if number in (30, 70):
            b.event("reset", "sdram")
        b.post(context, 8, tag, 0)


def case_link_drop_mid_message(b):
    b.note("the inbound link drops inside messages and retrains")
    drops = {10: 37, 25: 100, 40: 250, 55: 300, 70: 20, 85: 319, 100: 150}
    pending = []
    for number in range(130):
        index = number % SLICES
        context = b.context(index)
        if number in drops:
            b.event("drop", drops[number])
            b.arrival(context, 3, 0x3000 + number, 256, 0)
            pending.append((context, 0x3000 + number))
            continue
        if pending and b.rng.random() < 0.4:
            context, tag = pending.pop(0)
            b.post(context, 3, tag, 0)
        elif b.rng.random() < 0.5:
            b.post(context, 3, 0x4000 + number, 0)
            b.arrival(context, 3, 0x4000 + number, b.size(), 0)
        else:
            b.arrival(context, 3, 0x3000 + number, b.size(), b.gap(3))
            pending.append((context, 0x3000 + number))
    b.drain()


def mixed_traffic(b, count, tags=8):
    """Random posts and arrivals, half of them aimed at a stored entry."""
    for _ in range(count):
        index = b.rng.randrange(SLICES)
        stored_posts = b.matcher.prq_ops(index)
        stored_arrivals = b.matcher.umq_ops(index)
        aimed = b.rng.random() < 0.5
        if b.rng.random() < 0.5 or b.tokens_free(index) < 2:
            if aimed and stored_arrivals:
                target = b.rng.choice(stored_arrivals)
                b.post(target.context, target.source, target.tag, b.gap(4))
                continue
            b.post(b.context(index, b.rng.randrange(2)), 1, b.rng.randrange(tags),
                   b.gap(4))
        else:
            if aimed and stored_posts:
                b.arrival_for(b.rng.choice(stored_posts), b.size(), b.gap(4))
                continue
            b.arrival(b.context(index, b.rng.randrange(2)), 1, b.rng.randrange(tags),
                      b.size(), b.gap(4))


def case_core_reset_sync(b):
    b.note("a core reset loses every stored entry, the ASIC restarts after the SYNC")
    b.note("exchange, and the slices number their operations from zero again")
    mixed_traffic(b, 120)
    lost_posts = [op for index in range(SLICES) for op in b.matcher.prq_ops(index)]
    lost_arrivals = [op for index in range(SLICES) for op in b.matcher.umq_ops(index)]
    b.event("wait", 5000)
    b.event("reset", "core", "quiet")
    b.note("the keys of every lost entry again: nothing stored before the reset may match")
    for post in lost_posts:
        b.arrival_for(post, b.size(), b.gap(4))
    for arrival in lost_arrivals:
        b.post(arrival.context, arrival.source, arrival.tag, b.gap(4))
    mixed_traffic(b, 80)
    b.event("reset", "core")
    mixed_traffic(b, 120)
    b.drain()


def case_credit_replay(b):
    index = 0
    context = b.context(index)
    b.note("1,000 receives that never match make every arrival scan the whole PRQ")
    for number in range(1000):
        b.post(context, 9, 0x10000 + number, b.gap(2, 0.8))
    b.note("a burst of arrivals fills the inbound FIFO, then CRC errors")
    crc = {60: 1, 90: 3, 120: 2, 140: 4}
    for number in range(150):
        if number in crc:
            b.event("crc", crc[number])
        b.arrival(context, 9, number, 64, 0)
    for number in range(150):
        b.post(context, 9, number, 0)


def case_payload_write_before_read(b):
    b.note("an unexpected payload written behind an older expected 256-byte payload,")
    b.note("then the post that reads it")
    tag = 0x500
    for number in range(20):
        for index in range(SLICES):
            context = b.context(index)
            gap = 0 if number % 2 else b.gap(3)
            b.post(context, 4, tag, gap)
            b.arrival(context, 4, tag, 256, 0)
            b.arrival(context, 4, tag + 1, 256, 0)
            b.post(context, 4, tag + 1, 0)
            b.arrival(context, 4, tag + 2, b.rng.choice((64, 256)), 0)
            b.post(context, 4, tag + 2, 0)
            tag += 3


def case_park_latency(b):
    b.note("four posts that miss, an unexpected arrival, then an arrival that hits")
    b.note("an older receive while the unexpected one waits")
    tag = 0x600
    for number in range(10):
        for index in range(SLICES):
            context = b.context(index)
            for offset in range(4):
                b.post(context, 5, tag + offset, 0)
            b.arrival(context, 5, tag + 4, 64, 0)
            b.arrival(context, 5, tag + number % 4, 64, 0)
            tag += 5
    b.drain()


def case_refresh_stall(b):
    b.note("refresh stalls during unexpected payload writes and reads")
    keys = []
    for number in range(80):
        if number in (20, 50):
            b.event("refresh_stall", 2000)
        index = number % SLICES
        context = b.context(index)
        b.arrival(context, 6, 0x700 + number, b.rng.choice((128, 256)), 0)
        keys.append((context, 0x700 + number))
    for number, (context, tag) in enumerate(keys):
        if number in (10, 45):
            b.event("refresh_stall", 3000)
        b.post(context, 6, tag, 0)
        if number % 5 == 0:
            b.post(context, 6, 0x900 + number, 0)
            b.arrival(context, 6, 0x900 + number, 128, 0)


def reset_traffic(b, domain):
    """Resets of one domain while traffic flows, then resets with an access in
    the first cycle after they end, each inside mixed traffic and inside a
    burst of 256-byte payloads written and read."""
    for round_number, mode in enumerate(("busy", "first")):
        b.note("%s reset (%s) inside mixed traffic" % (domain, mode))
        mixed_traffic(b, 30)
        b.event("reset", domain, mode)
        mixed_traffic(b, 30)
        b.drain()
        b.note("%s reset (%s) while unexpected payloads are written" % (domain, mode))
        keys = []
        for number in range(48):
            if number == 24:
                b.event("reset", domain, mode)
            context = b.context(number % SLICES)
            tag = 0x8000 + round_number * 0x100 + number
            b.arrival(context, 8, tag, 256, 0)
            keys.append((context, tag))
        b.note("%s reset (%s) while they are matched and read" % (domain, mode))
        for number, (context, tag) in enumerate(keys):
            if number == 16:
                b.event("reset", domain, mode)
            b.post(context, 8, tag, 0)
        mixed_traffic(b, 10)
        b.drain()


def case_rx_reset_traffic(b):
    reset_traffic(b, "rx")


def case_tx_reset_traffic(b):
    reset_traffic(b, "tx")


def case_sdram_reset_traffic(b):
    reset_traffic(b, "sdram")


def case_ctrl_reset_traffic(b):
    reset_traffic(b, "ctrl")


def case_core_reset_first(b):
    b.note("a core reset in mid-traffic with core register reads across its end")
    mixed_traffic(b, 60)
    b.event("reset", "core", "first")
    mixed_traffic(b, 60)
    b.drain()
    b.note("and a second one while unexpected payloads are written")
    unexpected_burst(b, 24, 256)
    b.event("reset", "core", "first")
    mixed_traffic(b, 60)
    b.drain()


def case_mixed_burst_drain(b):
    b.note("receives left stored by mixed traffic while 48 unexpected 256-byte messages")
    b.note("are written and matched, then taken by the drain")
    mixed_traffic(b, 60)
    keys = []
    for number in range(48):
        context = b.context(number % SLICES)
        tag = 0x8000 + number
        b.arrival(context, 8, tag, 256, 0)
        keys.append((context, tag))
    for context, tag in keys:
        b.post(context, 8, tag, 0)
    mixed_traffic(b, 10)
    b.drain()


def case_smoke(b):
    b.note("mixed traffic over all four slices with every kind of event")
    mixed_traffic(b, 60)
    b.event("crc", 2)
    mixed_traffic(b, 30)
    b.event("drop", 150)
    mixed_traffic(b, 30)
    b.event("outdrop", 30)
    mixed_traffic(b, 30)
    for domain in ("rx", "tx", "sdram", "ctrl"):
        b.event("reset", domain)
        mixed_traffic(b, 15)
    b.event("refresh_stall", 1500)
    mixed_traffic(b, 30)

    b.note("wildcards and rendezvous")
    context = b.context(3, 1)
    b.post(context, ANY_SOURCE, 0x21, 0)
    b.post(context, 4, ANY_TAG, 0)
    b.post(context, ANY_SOURCE, ANY_TAG, 0)
    b.arrival(context, 4, 0x21, 8, 0, rendezvous=True)
    b.arrival(context, 5, 0x21, 8, 0)
    b.arrival(context, 6, 0x22, 8, 0)

    b.note("malformed messages")
    context = b.context(2)
    b.raw("opcode", [0x33, 1, context << 16 | 1, b.next_msgid(), 0, 0, 0, 0], 0)
    b.raw("oversize", [0x01 | 300 << 16, 1, context << 16 | 1, b.next_msgid(), 300, 0, 0, 0], 300)
    b.raw("bytes", [0x01 | 64 << 16, 1, context << 16 | 1, b.next_msgid(), 64, 0, 0, 0], 40)
    b.raw("bytes", [0x10, 1, context << 16 | 1, b.next_handle(), 64, 0, 0, 0], 16)
    b.raw("wildcard", [0x02, 1, context << 16 | ANY_SOURCE, b.next_msgid(), 4096, 0, 0, 0], 0)

    b.note("ECC: a single error in each store, then a double error")
    ecc_wait(b)
    context = b.context(1)
    b.event("ecc", 1, "prq", 20)
    b.post(context, 7, 0x31, 0)
    b.event("ecc", 1, "umq", 66)
    b.arrival(context, 7, 0x32, 64, 0)
    ecc_wait(b)
    b.event("ecc", 1, "umq", 2)
    b.event("ecc", 1, "umq", 50)
    b.arrival(context, 7, 0x33, 64, 0)
    b.post(context, 7, 0x33, 0)
    b.arrival(context, 7, 0x31, 0, 0)
    b.post(context, 7, 0x32, 0)
    b.arrival(context, 7, 0x33, 0, 0)
    b.note("a stuck bit in one store until the core reset")
    b.event("ecc", 2, "prq", 70, "sticky")
    mixed_traffic(b, 30)

    b.drain()
    b.note("a quiet core reset with a few entries stored, then a short run on the")
    b.note("restarted core")
    mixed_traffic(b, 20)
    b.event("wait", 5000)
    b.event("reset", "core", "quiet")
    mixed_traffic(b, 40)
    b.drain()


# long cases

def depth_rounds(b, slices, depth, rounds, note, random_position=False):
    """Each searched queue holds depth live entries and the match is the youngest.

    A round on a slice is: an arrival that hits the youngest receive, a post
    that misses the UMQ, a post that hits the youngest unexpected message and
    an arrival that misses the PRQ. Every scan therefore reads depth entries.
    With random_position the two hits take an entry at a random position of
    the queue instead, so that consumption leaves holes anywhere.
    """
    b.note(note)
    tag = {index: 0 for index in slices}

    def fresh(index):
        tag[index] += 1
        return tag[index]

    youngest_post = {}
    youngest_arrival = {}
    for index in slices:
        context = b.context(index)
        for _ in range(depth):
            youngest_post[index] = fresh(index)
            b.post(context, 1, youngest_post[index], 0)
        for _ in range(depth):
            youngest_arrival[index] = fresh(index)
            b.arrival(context, 1, youngest_arrival[index], b.rng.choice((0, 32, 64, 96, 128)), 0)

    def depth_of(index, store):
        count = b.matcher.prq_count if store == "prq" else b.matcher.umq_count
        if count(index) != depth:
            raise RuntimeError("slice %d %s holds %d entries, not %d"
                               % (index, store, count(index), depth))

    def hit_tag(index, store, youngest):
        if not random_position:
            return youngest
        entries = b.matcher.prq_ops(index) if store == "prq" else b.matcher.umq_ops(index)
        return entries[b.rng.randrange(len(entries))].tag

    for _ in range(rounds):
        for index in slices:
            depth_of(index, "prq")
            b.arrival(b.context(index), 1, hit_tag(index, "prq", youngest_post[index]),
                      b.rng.choice((0, 32, 64, 96, 128)), 0)
        for index in slices:
            depth_of(index, "umq")
            youngest_post[index] = fresh(index)
            b.post(b.context(index), 1, youngest_post[index], 0)
        for index in slices:
            depth_of(index, "umq")
            b.post(b.context(index), 1, hit_tag(index, "umq", youngest_arrival[index]), 0)
        for index in slices:
            depth_of(index, "prq")
            youngest_arrival[index] = fresh(index)
            b.arrival(b.context(index), 1, youngest_arrival[index],
                      b.rng.choice((0, 32, 64, 96, 128)), 0)


def case_rate4(b, rounds):
    depth_rounds(b, range(SLICES), 256, rounds,
                 "depth 256 on four communicators, one per slice")


def case_rate1(b, rounds):
    depth_rounds(b, [0], 256, rounds, "depth 256 on one communicator")


def case_rate4_random(b, rounds):
    depth_rounds(b, range(SLICES), 256, rounds,
                 "depth 256 on four communicators, one per slice, hits at random positions",
                 random_position=True)


def case_rate1_random(b, rounds):
    depth_rounds(b, [0], 256, rounds,
                 "depth 256 on one communicator, hits at random positions",
                 random_position=True)


# 150 M link words a second over 3.5 M posts and 3.5 M arrivals
RATED_WORDS_PER_OP = 150e6 / 7e6


def case_latency64(b, rounds):
    b.pace = RATED_WORDS_PER_OP
    depth_rounds(b, range(SLICES), 64, rounds,
                 "depth 64 on four slices at 3.5 M posts and 3.5 M arrivals a second")


def case_stripe_mix(b, rounds):
    b.note("every arrival unexpected, payloads alternating 128 and 0 bytes on each slice,")
    b.note("paced at 3.5 M arrivals and 3.5 M posts a second")
    b.pace = RATED_WORDS_PER_OP
    lag = 256
    tag = 0
    for number in range(lag + rounds * 4):
        for index in range(SLICES):
            context = b.context(index)
            b.arrival(context, 1, tag, 128 if number % 2 == 0 else 0, 0)
            if number >= lag:
                oldest = b.matcher.umq_ops(index)[0]
                b.post(context, 1, oldest.tag, 0)
        tag += 1


SHORT_CASES = {
    "collide_apa": (lambda b: collide(b, "APA"), 11),
    "collide_pap": (lambda b: collide(b, "PAP"), 12),
    "collide_ap": (lambda b: collide(b, "AP"), 13),
    "collide_pa": (lambda b: collide(b, "PA"), 14),
    "wildcards": (case_wildcards, 21),
    "prq_full_refused": (case_prq_full_refused, 22),
    "fragment_prq": (case_fragment_prq, 23),
    "fragment_umq": (case_fragment_umq, 24),
    "umq_full_rendezvous": (case_umq_full_rendezvous, 25),
    "ecc_append_single": (case_ecc_append_single, 31),
    "ecc_stuck_bit": (case_ecc_stuck_bit, 32),
    "ecc_double_abort": (case_ecc_double_abort, 33),
    "ecc_scrub_single": (case_ecc_scrub_single, 34),
    "burst_r5_outbound_drop": (case_burst_r5_outbound_drop, 41),
    "sdram_reset_write_burst": (case_sdram_reset_write_burst, 42),
    "sdram_reset_read_burst": (case_sdram_reset_read_burst, 43),
    "link_drop_mid_message": (case_link_drop_mid_message, 44),
    "core_reset_sync": (case_core_reset_sync, 45),
    "credit_replay": (case_credit_replay, 46),
    "payload_write_before_read": (case_payload_write_before_read, 47),
    "park_latency": (case_park_latency, 48),
    "refresh_stall": (case_refresh_stall, 49),
    "smoke": (case_smoke, 1),
    "rx_reset_traffic": (case_rx_reset_traffic, 56),
    "tx_reset_traffic": (case_tx_reset_traffic, 58),
    "sdram_reset_traffic": (case_sdram_reset_traffic, 53),
    "ctrl_reset_traffic": (case_ctrl_reset_traffic, 54),
    "core_reset_first": (case_core_reset_first, 55),
    "mixed_burst_drain": (case_mixed_burst_drain, 54),
}

LONG_CASES = {
    "rate4": (case_rate4, 61),
    "rate1": (case_rate1, 62),
    "latency64": (case_latency64, 63),
    "stripe_mix": (case_stripe_mix, 64),
    "rate4_random": (case_rate4_random, 65),
    "rate1_random": (case_rate1_random, 66),
}
LONG_ROUNDS = 2500


CORE_RESET_RULE = """\
# Core reset rule. A B line splits the expectation where the case resets the
# core domain. Completions above it belong to the operations sent before the
# reset and completions below it to those sent after. A quiet reset
# ("E reset core quiet") is pulsed only after the testbench has received the
# n completions named on its B line, so that part is compared exactly. A busy
# reset is pulsed in mid-traffic, so a completion of that part may be lost and
# the observed part must be a subset without duplicates. Every entry still
# stored at the reset is lost without a completion, and the ASIC side restarts
# its token counts and sequence numbers from the SYNC exchange that reports
# the lost state. After the reset every slice numbers its operations from zero."""


def build(name, seed, rounds=None):
    if name in SHORT_CASES:
        function, default_seed = SHORT_CASES[name]
        arguments = ()
    else:
        function, default_seed = LONG_CASES[name]
        arguments = (rounds or LONG_ROUNDS,)
    seed = default_seed if seed is None else seed
    builder = Builder(seed)
    function(builder, *arguments)
    return builder, seed


def command_line(name, seed, rounds, long_case):
    text = "python3 -m model.gen_cases --case %s --seed %d" % (name, seed)
    if long_case:
        text += " --long --rounds %d" % rounds
    return text


def write_case(name, seed, out, rounds=None):
    long_case = name in LONG_CASES
    builder, seed = build(name, seed, rounds)
    rounds = rounds or LONG_ROUNDS
    command = command_line(name, seed, rounds, long_case)
    records = [line for line in builder.lines]
    frames = sum(len(op_bodies(r.op)) for r in parse_lines(records) if r.op)
    summary = ("# operations %d: posts %d, arrivals %d, malformed %d; events %d; "
               "inbound message frames %d"
               % (builder.operations, builder.posts, builder.arrivals,
                  builder.malformed, builder.events, frames))
    case_text = ["# generated by: %s" % command,
                 "# case %s, records as in Test cases, Case records" % name, summary]
    case_text += records

    # the expectation comes from the written file alone
    parsed = parse_lines(case_text)
    expected = expect_lines(parsed)
    if expected != builder.replay.finish():
        raise RuntimeError("%s: replay of the written case differs from the builder" % name)
    expect_text = ["# generated by: %s" % command,
                   "# model expectation of %s.case" % name, EXPECT_NOTES]
    if any(line.startswith("B ") for line in expected):
        expect_text.append(CORE_RESET_RULE)
    expect_text += expected

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, name + ".case"), "w") as handle:
        handle.write("\n".join(case_text) + "\n")
    with open(os.path.join(out, name + ".expect"), "w") as handle:
        handle.write("\n".join(expect_text) + "\n")
    completions = sum(1 for line in expected if line.startswith("C "))
    return builder, completions


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the seeded test cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append",
                        help="case name (repeatable); default every short case")
    parser.add_argument("--seed", type=int, help="seed for a single --case")
    parser.add_argument("--long", action="store_true",
                        help="the long benchmark cases instead of the short ones")
    parser.add_argument("--rounds", type=int, default=LONG_ROUNDS,
                        help="rounds of the long cases")
    args = parser.parse_args(argv)

    table = LONG_CASES if args.long else SHORT_CASES
    names = args.case or list(table)
    unknown = [n for n in names if n not in table]
    if unknown:
        parser.error("unknown case %s (long cases need --long)" % ", ".join(unknown))
    if args.seed is not None and len(names) != 1:
        parser.error("--seed needs exactly one --case")

    for name in names:
        builder, completions = write_case(name, args.seed, args.out,
                                          args.rounds if args.long else None)
        print("%-26s operations %6d  posts %6d  arrivals %6d  malformed %2d  "
              "events %3d  completions %6d"
              % (name, builder.operations, builder.posts, builder.arrivals,
                 builder.malformed, builder.events, completions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
