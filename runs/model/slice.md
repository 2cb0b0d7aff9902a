# Slice pipeline model, Rumur runs

The model is `formal/slice.m`, checked with Rumur v2025.02.02-1 through the
make target, with the checker generated for six threads:

```sh
make model-slice MODEL_THREADS=6
```

The target generates `build/formal/slice.c`, builds it with `-O2 -mcx16` and
runs it under `timeout 300`. The copy with `RESUME_AT_HIT` true is run the
same way by hand:

```sh
sed 's/RESUME_AT_HIT: false;/RESUME_AT_HIT: true;/' formal/slice.m > build/formal/slice_fix.m
rumur --threads 6 --deadlock-detection stuck build/formal/slice_fix.m -o build/formal/slice_fix.c
cc -O2 -mcx16 -o build/formal/slice_fix build/formal/slice_fix.c -lpthread
timeout 300 build/formal/slice_fix
```

## After the slice fixes (af69333)

Both faults below are fixed in the RTL: a blocked arrival resumes at its own
hit, and the compaction walk stops at a row that was the tail when its next
pointer was read. `RESUME_AT_HIT` is now true in `formal/slice.m`, because
that is the RTL as built, and `make model-slice MODEL_THREADS=6` passes:

| Figure | Value |
|---|---|
| states explored | 2,612,909 |
| rules fired | 9,839,659 |
| checker time | 277 s, 6 threads, load average about 40 |
| result | no error found |

`python3 tests/unit/slice/run_model_cases.py` passes 82 of 82 at af69333 and
the slice testbench 32 of 32 (`tests/unit/slice/run.sh`). The walk race is
outside the model, so its fix rests on the sweep of
`walk_past_new_tail_338` to `_418`. The planted-fault copies
(`formal/slice_faults.sh`) start from this model, and the old resume point
is now the fault `resume_at_bound`. The runs below were made before the
fixes, when the model as built had `RESUME_AT_HIT` false.

## The slice after its timing rework

The model was brought up to the slice RTL of 45ea0fa (the slice of fcc18eb):
one scan at a time in the arrival pipe, the re-scan states of both pipes
with compaction allowed before them and their bound rows held, the walk
hint, the arrival that finds a busy output with a hit within the parked
bound, and covers for each of these. The split at a corrected slot was
already modelled and now has a cover.

### Runs at df4cd31

| Figure | As built (`make model-slice`) | `RESUME_AT_HIT` true |
|---|---|---|
| states explored | 46,738 | 2,612,909 |
| rules fired | 143,855 | 9,839,659 |
| state size | 363 bits | 363 bits |
| checker time | 3 s | 271 s wall (about 203 s exploring, the rest proving liveness) |
| threads, load | 6, load average about 40 | 6, load average about 40, 142 % CPU |
| result | assertion failed: stored differs from the one-at-a-time outcome | no error found, all 20 covers hit |

```
	cover "scan goes on after a corrected slot that does not match" hit 115502 times
	cover "walk starts at the hint, past the head" hit 6861 times
	cover "walk while a post waits to re-scan" hit 66780 times
	cover "hit within the parked bound meets a busy output" hit 8317 times
	cover "blocked arrival resumes" hit 114616 times
	cover "write-back pending and overtaken by a write" hit 1684 times
	No error found.
	2612909 states, 9839659 rules fired in 271s.
```

The same copy took 158 s and 225 s in two earlier runs of the same state
space at lighter load, so the five-minute limit holds on six threads with
about 30 s to spare at the heaviest load seen. The make target with
`MODEL_THREADS=6` takes a further 45 s to generate and compile the checker,
which the limit does not count.

The as-built trace (`build/formal/slice.log`), with the steps of its single
error, scrub read and write-back left out:

```
deliver ARRIVAL key_t_1; arrival issue, scan, append   arrival 0 misses and is stored in the UMQ
deliver POST key_t_0, POST key_t_1, ARRIVAL key_t_1
post issue, scan, append                               post 1 misses and is stored in the PRQ at 0/0
arrival issue, arrival scan                            arrival 3 misses while post 2 is open: parked, bound 0/1
post issue, post scan                                  post 2 takes arrival 0
deliver ARRIVAL key_t_0; arrival issue
arrival scan, busy: true                               arrival 4 hits post 1 within the bound, output busy: blocked, resume 0/1
parked re-scan, parked scan, arrival append            arrival 3 misses again and is stored
blocked arrival resumes, arrival scan                  arrival 4 scans from 0/1 and misses
arrival append                                         stored differs from the one-at-a-time outcome
```

Arrival 4 is stored as an unexpected message while post 1, which it
matches, stays posted. The first as-built run (run 8 below) found the same
fault with a younger receive of the same key behind the bound, which the
resumed arrival took instead of the older one.

### Before and after

| Figure | 5882a6a | df4cd31, `RESUME_AT_HIT` true |
|---|---|---|
| states | 7,471,002 | 2,612,909 |
| state size | 347 bits | 363 bits |
| wall time | 222 s, 15 threads | 271 s, 6 threads, loaded machine |
| covers | 13 | 20 |
| invariants | 5 | 6 (walk hint added) |

### Runs that decided something

Runs 8 to 16 were made on six threads while the machine carried a load
average between 16 and 56, so their times compare only roughly.

| Run | Configuration | States | Time | Result |
|---|---|---|---|---|
| 8 | slice of 45ea0fa modelled, as built | 1,008,868 | 53 s | counterexample: hit differs from the one-at-a-time outcome |
| 9 | 8 with `RESUME_AT_HIT` true | 8,952,671 | 558 s | no property error, cover "compaction pass runs while a post waits to re-scan" not hit, too slow |
| 10 | finished operations lose key, fault and outcome | 6,611,180 | 595 s | no error, too slow |
| 11 | errors carried on each operation from its delivery | over 9,950,000 (stopped) | over 468 s | larger, dropped |
| 12 | single errors written at the append, scrubber only between operations | over 5,340,000 (stopped) | over 340 s | stopped |
| 13 | finished operations lose their kind, a hint at the head kept as none | 4,575,676 | 357 s | no error, every cover hit, still over five minutes |
| 14 | one error per run, single or double | 2,612,909 | 158 s | no error, every cover hit (kept) |
| 15 | 14 with a hint left at the last target row when a pass ends (a proposed slice change), in a copy | 2,612,909 | 225 s | no error, the same state space (see below) |
| 16 | 14 with the compaction trigger as a guard on walks (armed flag, holes outside the tail, waiting append, the hole count of the cycle before an unlink), in a copy | 1,960,321 | 89 s | no assertion or invariant failed; cover "walk starts at the hint, past the head" not hit |

Run 9's cover asked for a pass in progress while the post pipe waits to
re-scan, which five operations do not reach. It was replaced by a cover on
the walk itself, which also counts an unlink (atomic in the model).

Run 15 set the hint at the last target row whenever a pass ends, which
is a proposed change to the slice. It explored the same 2,612,909
states in 225 s. At this size a pass always starts at the head, because a
full row ahead of a row with holes would need three live entries against
limits of two, so the hint it leaves names the head and equals no hint. The
model cannot judge that change without a larger store.

Run 16 tried the RTL's trigger in place of free walks. It found no fault,
but with walks only on the trigger no walk starts from a hint past the head
at this size, so the hint would go unexercised, and the run stopped on that
cover before any statement on liveness. The model therefore keeps walks free
of the trigger, and the trigger stays in the list of what it leaves out.

### Fault copies at df4cd31

`sh formal/slice_faults.sh` builds each copy from the model with
`RESUME_AT_HIT` true and one rule broken, and requires a failed property.

| Copy | Broken rule | Result |
|---|---|---|
| as_built | `RESUME_AT_HIT` false, the RTL as it is | stored differs from the one-at-a-time outcome, 101,297 states |
| miss_does_not_wait | an arrival that misses is stored without waiting for older posts | stored differs from the one-at-a-time outcome, 5,335 states |
| hint_kept_on_consume | a consumption never drops the walk hint | walk hint invariant failed, 16,841 states |
| walk_ignores_bound | the parked arrival's bound row is not held against compaction | hit differs from the one-at-a-time outcome, 64,927 states |
| rescan_bound_not_held | the bound row of an arrival waiting to re-scan is not held | hit differs from the one-at-a-time outcome, 107,769 states |
| no_dirty_on_move | a compaction move does not cancel a pending write-back | write-back reverts a newer write, 33,574 states |

The script of db4f7dd was run on the model of df4cd31. Its first run
showed its own checks failing: one change did not apply (`line not found`),
and a copy whose invariant failed was reported as not caught, because the
pattern looked for `Invariant` where Rumur prints `invariant`. Both were
corrected before the run above.

A first run of the script also had a copy without the dirty mark of an
append (`no_dirty_on_append`). It passed with exactly the states, rules and
cover counts of the unbroken model (2,612,909 states, the overtaken
write-back cover hit 1,684 times), because within five operations no freed
row is allocated again while a write-back for it is pending. The fault is
equivalent at this size. It stays listed here, and `no_dirty_on_move` took
its place in the script.

### Testbench cases

`python3 tests/unit/slice/run_model_cases.py` at ea70241, 82 cases: 80
pass and 2 fail (at 515bf0d, with the sweep 20 cycles either side, 40 of
42 passed and the same 2 failed).

```
FAIL busy_within_park (60076 cycles)
    completion (0, 1, 0, 0, 0, 8212, 5021, 19, 3, 256, 0, 1009) expected 1 got 0
    completion (0, 1, 0, 0, 0, 8228, 5041, 35, 3, 256, 0, 1033) expected 1 got 0
FAIL walk_past_new_tail_378 (4000001 cycles)
    cycle limit reached
```

In `busy_within_park` arrivals 1009 and 1033 are stored as unexpected
messages while their receives stay posted. In `walk_past_new_tail_378` the
walk follows the old tail's stale pointer into free row 1, unlinks it a
second time, and the PRQ owner then walks a loop of full rows for ever. A
traced run showed the allocation and the walk's read of row 0 in the same
cycle (34386) and the second unlink two cycles later.

| RTL | `run_model_cases.py` | `run_slice.py` |
|---|---|---|
| 45ea0fa as committed | 80 of 82 | 29 of 29 |
| copy, blocked arrival resumes at its hit | 81 of 82 (`walk_past_new_tail_378` fails) | 29 of 29 |
| copy, also the walk stops at a row that was the tail when its pointer was read | 82 of 82 | 29 of 29 |

The copies were run from `/tmp` with `--sources` and are not committed; the
RTL is not changed. The two `--full` cases were not run on them.

### Not checked

The walk race is outside the model (its walk is one atomic step and at its
size the limits leave no room for the allocation), so it rests on the
testbench sweep, which depends on the exact cycle of the walk. The model
does not include the compaction trigger, so its progress result assumes a
pass runs whenever an append waits for a row. Six operations were not run.

## Runs before the timing rework

### Final run

| Figure | Value |
|---|---|
| states explored | 7,088,407 |
| rules fired | 30,494,354 |
| state size | 347 bits |
| wall time | 257 s (4 min 17 s), 15 threads, liveness proof included |
| result | no error found, all 13 covers hit |

```
cover "entries packed while a bound is held" hit 17441 times
cover "PRQ row freed while an arrival is parked" hit 324882 times
cover "refused although the store holds fewer than the limit" hit 19906 times
cover "write-back pending and overtaken by a write" hit 44621 times
cover "append waits for a free row" hit 64231 times
	No error found.
	7088407 states, 30494354 rules fired in 257s.
```

### Run after the shared corrector

The scan no longer corrects every slot in line. A scan step now ends at the
first slot with a single error that does not match, after scheduling its
write-back, and the next step scans the rest of that row (`hit.split` in
`scan_row`). Same command, same machine:

| Figure | Value |
|---|---|
| states explored | 7,471,002 |
| rules fired | 31,871,164 |
| wall time | 222 s, liveness proof included |
| result | no error found, all 13 covers hit |

The fault copies were not run again after this change.

### Runs that decided something

| Run | Configuration | States | Time | Result |
|---|---|---|---|---|
| 1 | 6 operations, empty start | 3,704,801 | 134 s | no error, but no store ever ran out of rows |
| 2 | 6 operations, fragmented start added | 4,411,491 (stopped) | 139 s | counterexample `park_release_during_compaction` |
| 3 | 6 operations, fix applied | over 69,000,000 (stopped) | over 30 min | cut down |
| 4 | 5 operations | 21,086,764 | 644 s | no error, too slow |
| 5 | 5 operations, keys as a scalarset | 10,543,387 | 353 s | no error, still over five minutes |
| 6 | 5 operations, compaction frees one row per pass | 6,667,429 | 109 s | cover "entries packed while a bound is held" not hit |
| 7 | packed-PRQ start added (final) | 7,088,407 | 257 s | no error, every cover hit |

Run 2 found that a blocked arrival released by the parked one could start
its re-scan at its resume row while a compaction pass, started while it was
still blocked, freed that row. The scan then followed an undefined
next-row pointer. A blocked arrival now resumes only when no pass is
running, and the RTL enforces it because the PRQ refuses a scan start during
a pass. The testbench case of the same name drives this situation and
counts it.

Runs 1 and 6 showed that a run of five operations from empty stores never
reaches the spare-row limit or a pass that moves entries while a bound is
held. The two extra start states (rows consumed by earlier traffic, and a
PRQ with two receives behind holes) bring both within reach, and covers
report them.

Run 3 was stopped. The state count grows about tenfold per operation, so
the final model runs five operations. What that leaves out is listed in
`formal/README.rst`.

### Fault copies

Copies of the model with one rule broken each, built and run in
`build/slice/mutants/`. Every copy must report an error.

| Copy | Broken rule | Result |
|---|---|---|
| no_dirty_on_compaction | a compaction move does not cancel a pending write-back | write-back reverts a newer write |
| hit_beyond_park_commits | a younger arrival commits a hit beyond the parked bound | hit differs from the one-at-a-time outcome |
| miss_does_not_wait | an arrival miss does not wait for older posts | stored differs from the one-at-a-time outcome |
| compaction_ignores_bounds | compaction does not stop at the parked arrival's bound row | hit differs from the one-at-a-time outcome |
| refusal_on_plain_count | a post's refusal uses the PRQ count alone | stored differs from the one-at-a-time outcome |
| no_compaction_while_waiting | the UMQ owner does not compact while its post waits | deadlock |
| blocked_resumes_during_compaction | the fix of run 2 removed, five operations | no error |
| the same with six operations | | read of undefined value in `store[PRQ].next[apipe.scan.row]` |
| one_spare_row | post limit 3, one spare row | no error |

The counterexample of run 2 needs six operations, so with the fix removed
the five-operation model passes, and the six-operation copy finds it again
(run until the first error). The fix is therefore held by the six-operation
fault copy, by the RTL structure (a pass runs only while the arrival pipe is
between operations, and the PRQ refuses a scan start during a pass) and by
the testbench case.

The copy with a single spare row also passes. At this size compaction
always frees a row before an append needs it even with one spare row, so the
model shows that two spare rows are enough, not that the second one is
needed. The RTL keeps the specification's limits (2,032 and 1,016).
