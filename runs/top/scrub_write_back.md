# Scrub write-back of a corrected match word

The scrubber reads a stored slot, corrects a single-bit error and writes the
slot back (specification, ECC and scrubbing). Until this record no CI case
turned the scrubber on, and a copy of `rtl/slice/match_queue.v` whose
scrubber writes a corrected match word into the descriptor row of its slot
passed `make test`. In that copy `F_SCRUB_D` is given the value of
`F_SCRUB_M` (2 in place of 3), so the write-back address takes the
descriptor row, and the descriptor pass of the scrubber is handled as a
match-word pass.

Every run below is Verilator 5.046, seed 1 and no stress unless stated, at
28b00b2, which adds the cases and the slice bench case of this record. The
planted-fault script ran at 9806c97, which only adds the case to the
coverage list, and the stress seeds at 4bde6b7, which has the same case
files and RTL. The faulty copy is that RTL with the one line changed and is
named the mutant below.

## What the fault does at the ports

The descriptor of the slot in error is replaced by its own match word,
which is a valid codeword, so nothing reports it. The match word keeps its
error, and every scrub walk reads, corrects and counts it again until a scan
reads it and writes it back to its own row. When the entry is matched:

| Store | Completion | Payload and tokens |
|---|---|---|
| PRQ | the receive handle is the entry's tag | the arrival's payload is released as usual |
| UMQ | the message id is the tag, and the payload word (bytes and slot, or the rendezvous flag and length) is `{context, source}` | bytes from a wrong slot or none, and the completion names an id that the ASIC does not hold, so the message's token stays taken |

## Tests

`ecc_scrub_single` (whole chip, generator seed 34) writes SCRUB_INTERVAL 64
and SCRUB_ENABLE 1. Each slice gets 7 unexpected eager messages and then
12 posted receives. One UMQ and one PRQ match word of every slice carry a
single error (bits 0, 17, 31, 32, 48, 63, 64, 71), each with older and
younger clean entries around it. Posts scan the UMQ and arrivals the PRQ,
so the UMQs are filled while the PRQs are empty, and each store idles for
3,000 cycles before anything scans it, so that the scrubber is the only
reader of a slot in error. Entries are matched only after that, so no hole
and no compaction comes before the scrubber either. After a SNAPSHOT,
ev_ecc_corrected must read exactly 2 in every slice and ev_ecc_double 0.
The entries in error are then matched first and their neighbours after,
and the counters must read the same after a second SNAPSHOT.

The slice bench case `ecc_scrub_single` (interval 40) puts single errors
into four UMQ and four PRQ slots of one slice, six in match words and two in
descriptors, in the same order, and requires exactly 8 corrected reads
besides the model's completions and the payload slot checks. The fault is
also listed in `tests/unit/slice/planted_faults.sh` as
`scrub_fix_to_desc_row`.

## Results

| Test | Unchanged RTL | Mutant |
|---|---|---|
| `tests/top/run_case.sh ecc_scrub_single` | PASS, 76 of 76 completions, 69 payload checks, every count 2, 41 s | FAIL, 8 completions wrong, 3 payload checks failed, one token left in every slice, 8 counter reads wrong, 38 s |
| slice bench `ecc_scrub_single` | ok, 8 corrected reads, 14,928 cycles | FAIL, 292 corrected reads, 6 completions wrong |
| slice bench CI subset (`tests/unit/slice/run.sh`) | 34 passed | the other 33 cases pass |
| `tests/unit/slice/planted_faults.sh` | | 15 of 15 faults caught, `scrub_fix_to_desc_row` by `ecc_scrub_single` only |

The whole-chip case on the mutant (counts after the first and the second
SNAPSHOT):

    FAIL: case: unexpected completion C MATCH 0 0 0 8 0x0000780a 0x8768001d 0x0000780a 0x0005 0xf9b2 0x00000008 19
    FAIL: case: unexpected completion C MATCH 0 1 1 0 0x5b690031 0x00007001 0x00007001 0x0005 0xf9b2 0x79b20005 31
    FAIL: case: payload check failed: slice 1 msgid 0x00007105
    FAIL: slice 0 tokens in use: expected 0 observed 1
    tb_top: case read 0x0205 = 0x00000132 (expected 0x00000002 under mask 0xffffffff) at 654495400 ps
    tb_top: case read 0x0205 = 0x0000015a (expected 0x00000002 under mask 0xffffffff) at 765297400 ps

| Slice | ev_ecc_corrected, unchanged RTL | Mutant, first | Mutant, second |
|---|---|---|---|
| 0 | 2, 2 | 0x132 | 0x15a |
| 1 | 2, 2 | 0x108 | 0x132 |
| 2 | 2, 2 | 0xdd | 0x109 |
| 3 | 2, 2 | 0xb4 | 0xe3 |

The slice bench on the mutant:

    FAIL ecc_scrub_single (14943 cycles)
        292 corrected reads, expected 8
        completion (0, 1, 0, 0, 64, 202, 4109, 202, 3, 256, 64, 44) expected 0 got 1
    fault scrub_fix_to_desc_row: caught (FAIL ecc_scrub_single (14943 cycles) 292 corrected reads, expected 8 )

The whole-chip case also passed on the unchanged RTL with stress seeds 1 to
4 (`--seed n --stress n`, 33 to 36 s, every count 2) and in a line-coverage
build (47 s). The planted-fault script took 3 min 37 s and exited 0.

## Descriptor errors in a one-row store

A descriptor error found by the scrubber in a store that holds a single
row is read and counted twice. Its write-back waits for a state of the
owning pipe in which the write cannot meet a read, which in an idle store
comes with the next scrub step, after that step has read the same row
again. In a variant of the slice bench run from an uncommitted script, 24
of 84 single-error cases counted 2: every descriptor error placed while its
row was the only row of the store. No match-word error and no descriptor
error in a later row did. "Each corrected read counts once" allows this,
but the count then depends on the number of live rows. The slice case
keeps its descriptor errors out of the first row, and the whole chip cannot
inject into a descriptor.

## make test

`make test JOBS=6` passed in a work tree at 87aac3e: 21 passed, 0 failed,
the two listed misses failing as listed, 325 s of wall time with synthesis
302 s of it. test-top took 122 s, of which `smoke` 56 s and
`ecc_scrub_single` 45 s, beside synthesis. This was not a CI run on a clean
clone.

## Not run

The case is not in `STRESS_CASES`, which holds the reset, link-cut, credit
and overflow cases, and only the four stress seeds above were run. Line
coverage over the 19 listed cases, the four-state Icarus run and the
netlist run were not repeated with it. The mutant was run only with these
two tests, and the CI planted-fault table (`tests/cases/mutations.tsv`) was
not changed.
