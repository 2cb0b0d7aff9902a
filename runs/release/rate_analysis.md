# Four-communicator rate at depth 256

At bdff0fc `rate4` ended 0.872 M posts and arrivals a second on every slice
(3.486 M/s in all) against 0.875 M/s, while 0.8925 M/s was offered to each
slice, and its lag grew to 414 us by the end of the window. At 90 MHz that
is 103.2 core cycles a pair, against 82.5 for `rate_depth256` on the slice
unit bench.

## Where the cycles went

The unit bench was given the operation order of the whole-chip case
(`rate_chip_order`: an arrival that takes the youngest receive, a post
that misses, a post that takes the youngest message, an arrival that
misses, 2,000 pairs after 256 posts and 256 arrivals, payloads as in
`rate4`). The slice alone then took 103.2 cycles a pair, the figure of the
whole chip, so the classifier, the link layer, the skid registers in front
of the operation streams (d7391ed) and the payload writes cost nothing that
shows in the rate. `--profile` counted the cycles of each pipe and owner
state after the queues were at depth:

| Cycles over 2,000 pairs | `rate_depth256` | `rate_chip_order` |
|---|---|---|
| post pipe idle (`Q_IDLE`), a post offered | 6,371 | 28,153 |
| post pipe waiting to re-scan (`Q_RESCAN`) | 2,121 | 21,915 |
| post pipe scanning (`Q_SCAN`) | 150,612 | 150,242 |
| UMQ owner in compaction states | 1,863 | 43,575 |
| of which walking to the first row with a hole (`O_C_FIND`) | 1,606 | 32,868 |
| PRQ owner in compaction states | 1,242 | 15,748 |

The post pipe, the bottleneck, spent 41,576 more cycles idle or waiting to
re-scan in the chip's order, 20.8 a pair, the time in which the UMQ owner
was compacting. An append takes the slot above every slot
written to the tail row since it was allocated, so every match at the tail
leaves a hole, and once the tail moves on a row's worth of holes starts a
pass. A pass that starts at a row with live entries and holes cleared the
walk hint and left it unset, so every later pass walked the chain from the
head, about 66 rows, before it reached the first row with a hole. In the
rate runs that row stays the same (its one hole is never filled), so the
walk was repeated for every pass.

The extra cycle of every scan hit (141e544) cost 0.5 cycles a pair on
`rate_depth256` (82.0 to 82.5, as recorded in the slice's out-of-context
record), which is the difference between 1f47196 (0.876 M/s, 102.7 cycles)
and bdff0fc (0.872 M/s, 103.2 cycles). It was not measured in the chip's
order.

## Fix

A pass now ends by setting the hint to its last target row (or to the
next source when it freed that target), because every row before it is
full at that point (91a3c93). The walk of the next pass then starts there,
and the UMQ walk falls from 32,868 to 1,557 cycles over the run. A clean hit also reads its descriptor in the
cycle in which its slot is selected (5f18d5a), which takes two cycles off
every hit.

| Unit bench, cycles per pair | 45ea0fa (RTL of bdff0fc) | 91a3c93 | 5f18d5a |
|---|---|---|---|
| `rate_chip_order` | 103.2 | 87.5 | 86.5 |
| `rate_depth256` | 82.5 | 82.5 | 81.5 |

At 5f18d5a the post pipe spends 12,466 cycles idle with a post offered and
6,291 waiting to re-scan over the 2,000 pairs, and the UMQ owner 12,264 in
compaction (6.1 a pair), 1,557 of them walking. About half of the passes
still start while the post that waits to re-scan protects the row to be
freed (its bound row), so the pass reads the first row with a hole, stops
at the protected row and frees nothing, and the next pass reads the same
row again. That costs about
2 cycles a pair and was left as it is.

## Whole chip

The release runs were repeated from a clean clone of 552053c, whose RTL is
that of 5f18d5a, with `JOBS=3 sh tests/release/run_rates.sh` (testbench
seed 1, each case's own generator seed). `runs/release/rates.md` is that
record. The before column is the same script on 45ea0fa, whose RTL equals
bdff0fc's, run in this work tree with its own build folder, and it repeats
the bdff0fc record figure for figure. The a0c3d52 column has the walk hint,
the slot rebuild and the scrub count but not the descriptor read of
5f18d5a.

| `rate4` | 45ea0fa | a0c3d52 | 552053c |
|---|---|---|---|
| posts and arrivals, M/s (offered 3.570) | 3.486 | 3.782 | 3.780 |
| per slice, M/s | 0.872 on each | 0.944 to 0.948 | 0.944 to 0.947 |
| lag at the window end | 413.9 us | 0.26 us | 0.26 us |
| expected-hit latency, median ns | 24,862 | 1,859 | 1,757 |
| simulation and `model.check` | pass | pass | pass |

```
rate4 | posts, four slices, at least 3.5 M/s | 3.780 M/s | pass
rate4 | slice 0 posts and arrivals, at least 0.875 M/s each | 0.944 / 0.944 M/s | pass
```

With the chip keeping pace, the window count holds the operations of the
fill that the chip works off inside the window besides those offered, so
the figure above the offered 3.570 M/s is not a capacity. The capacity per
slice on this order is about 90 MHz / 86.5 cycles, 1.04 M pairs a second,
from the unit bench.

The same runs at testbench seed 2 and generator seed 2 (`SEED=2
CASE_SEED=2 JOBS=1 sh tests/release/run_rates.sh rate4 rate1`, clean clone
of 552053c, record in its own build folder) meet every target as well:

```
rate4 | posts, four slices, at least 3.5 M/s | 3.779 M/s | pass
rate4 | slice 3 posts and arrivals, at least 0.875 M/s each | 0.947 / 0.947 M/s | pass
rate1 | slice 0 posts, at least 0.8 M/s | 0.816 M/s | pass
Overall: every target met.
```

| Seed 2 at 552053c | Posts and arrivals, M/s | Per slice, M/s | Lag at the window end |
|---|---|---|---|
| `rate4` | 3.779 | 0.944 to 0.947 | 0.0 us |
| `rate1` | 0.816 | 0.816 | 0.0 us |

`rate1` stays at 0.816 M/s (0.8 M/s required), and `latency64` went from a
median of 1,148 ns with 8,343 of 10,000 hits over 1 us at bdff0fc to 1,127
ns with 8,060 at 552053c. The bound is still missed there. `stripe_mix` is
unchanged (3.572 M/s, 228.6 MB/s on each channel).

## Hits at random positions

`rate4_random` and `rate1_random` are `rate4` and `rate1` with each
matching arrival and post taking an entry at a uniformly random position of
the queue searched (`model.gen_cases`, option `random_position` of the depth
rounds). The requirement's rates are defined with the youngest entry
matching, so the two runs are reported against no target. Both pass
`model.check`.

| Run at 552053c | Offered per slice, M/s | Ended per slice, M/s | Lag at the window end | Expected-hit latency, median |
|---|---|---|---|---|
| `rate4_random` | 0.8925 | 0.443 to 0.446 | 5,607 us | 48,009 ns |
| `rate1_random` | 0.816 | 0.447 | 4,631 us | 149,441 ns |

A slice sustains about half the youngest-match rate. The slice unit bench
gives the same figure for one slice (`rate_random_position`, 198.7 cycles a
pair, 0.453 M/s at 90 MHz), so the slice sets it, not the rest of the chip.
Its profile shows why: over 2,000 pairs the UMQ owner spends 263,764 of
413,626 cycles compacting and the PRQ owner 107,078, and the post pipe
waits with a post offered for 254,173 cycles. A random match leaves a hole
anywhere in the chain, and order-preserving compaction frees a row only by
moving every live entry between the first hole and the row's worth of
holes behind it, one slot a cycle for the match word and again for the
descriptor. The scans themselves are shorter (113,407 scan cycles against
148,242), because a hit stops the scan halfway on average.

This is the traffic of design review finding R2. Its fix, compaction by the
owning pipe, keeps the stores from exhausting (no refusal and no deadlock in
either run), but it does not keep the rate. Wider UMQ rows, the plan's
fallback, would halve the UMQ rows to walk and move but not the moves per
entry, so the figures do not point to it as a cure. Compaction that moves
several entries a cycle, or a store that tolerates holes in scans, would be
an architecture change. Neither was tried.

## Whole-chip cases

All 22 committed cases pass at 552053c (`sh tests/top/run_case.sh smoke`,
then `sh tests/top/run_cases.sh`, in the clean clone, Verilator, seed 1).
`ecc_double_abort` passes, but it does not reach the slot rebuild, because
the chip's ECC_INJECT register can only flip match-word bits
(`ecc_inject_word` is tied low in `tm_top`). A descriptor lost with its
payload slot is covered by the slice unit bench alone (`ecc_double`,
`ecc_desc_slots`).

## Checks seen failing

| Check | Bad input | Outcome |
|---|---|---|
| slice bench, cycles per pair at most 102.9 | RTL of 45ea0fa (`run_slice.py --sources`) | `rate_chip_order` 103.2, FAIL |
| slice bench, idle hit at most 20 cycles | RTL of 45ea0fa | `idle_hit64` 22, FAIL |
| slice bench, scrub reads `scrub_interval` apart | RTL of 45ea0fa, and the planted fault `scrub_interval_late` | 41 cycles for 37, FAIL |
| slice bench, slots free at the end and arrival wait | planted faults `slot_never_rebuilt` and `slot_rebuilt_while_out` | FAIL (a write to a lost slot, 1,025 slots free) |
| rate window | `rate4.measure` of 552053c with every operation after the fill cut out | no result, exit status 1 |

## Not run

The random-position runs were not made at a second seed. `formal/slice.m` was
neither changed nor run. The coverage, netlist and four-state release runs
were not repeated.
