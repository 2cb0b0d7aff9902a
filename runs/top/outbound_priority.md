# CMPL frames behind PAYLOAD frames

The latency budget gives the link layer 2 core cycles from the first beat of
a CMPL frame offered by the completion builder to its entry into the
outbound FIFO, and lets a CMPL wait on the wire behind at most one PAYLOAD
frame. The link layer took 8 cycles when idle, because a frame went out only
after all its beats were in the replay buffer, and it took every PAYLOAD
frame the completion builder offered, so a CMPL queued behind every PAYLOAD
frame written before it.

## Changes

e3e7b66 passes a CMPL frame straight to the outbound FIFO as it is written
into the replay buffer, when the buffer holds nothing unsent, the transmit
pipeline is empty and no NAK, SYNC or LINK frame waits. The frame keeps its
sequence number and its copy in the replay buffer, and the reader skips it.
Other frames are read through a new register stage, so the block RAM output
feeds only a register.

5e54665 takes a PAYLOAD frame only when every frame in the replay buffer is
being read or has been sent. A CMPL is taken whenever there is room, so it
waits in the link layer behind at most the PAYLOAD frame being written and
the one being read. The commit after it registers the admission test for
timing (runs/ooc/linklayer.md).

Neither change alters the link protocol: frames still go out in sequence
order, and the replay buffer holds every sequenced frame.

## Bench figures

The link-layer bench (`make test-linklayer`, Icarus) measures every CMPL
frame from the cycle its first beat is offered on `ob` to the cycle that
beat is taken on `txf`, and fails a CMPL offered to an idle link layer that
takes more than 2 cycles. Cycles:

| Case | 89d77dc min / median / max | e3e7b66 | 5e54665 | ab284d7 |
|---|---|---|---|---|
| basic | 8 / 21 / 55 | 1 / 13 / 48 | 1 / 13 / 48 | 1 / 13 / 48 |
| r5_burst (4 PAYLOAD frames per message) | 22 / >1,023 / >1,023 | 24 / >1,023 / >1,023 | 15 / 16 / 88 | 14 / 15 / >1,023 |

The idle check fails on 89d77dc (`idle CMPL frame 2 took 8 cycles to the
outbound FIFO`) and passes on the later commits. The largest wait in
r5_burst was traced in a copy of the bench with a monitor added, whose
random draws differ: one CMPL queued behind a PAYLOAD frame held back for
1,971 cycles, while a go-back-N replay of 193 frames after an
outbound loss was read out (the replay reads in sequence order, so the
CMPL would wait as long without the admission). The bench's medians count
CMPL frames behind other CMPL frames as well.

## Whole-chip wildcards

With the PAYLOAD admission, `wildcards` fails on seeds 1 and 2: 790 of 791
completions, 20 missing and 19 unexpected, slice 3 with one token in use.
The first difference is post 0x6b010084, which the model pairs with arrival
0x2a3a0097 and the chip with the later arrival 0x2a3a009e. A monitor on the
link layer's `ob` port shows that the CMPL frame leaves the completion
builder with that pairing already, so the slices decided differently, not
the link. The link statistics are clean (no replay, NAK or duplicate).

| Build | wildcards, seed 1 |
|---|---|
| 89d77dc | PASS, 791 of 791 |
| 5e54665 with the admission test tied open (build-folder copy) | PASS, 791 of 791 |
| 5e54665 without the cut-through path (build-folder copy) | FAIL, 790 of 791 |
| 5e54665 | FAIL, 790 of 791 (seed 2 the same) |
| ab284d7 | FAIL, 789 of 791 |

In the expected outcome, arrival 0x2a3a0097 (slice 3, sequence 77) takes
post 0x6b010084, which is older and matches it. In the chip that arrival
misses the post, is stored as unexpected and is taken later by post
0x6b0100ab (sequence 86), while post 0x6b010084 goes to arrival 0x2a3a009e
(sequence 80). An arrival that misses an older matching post is what the
post and arrival interlock of the slice must prevent. The admission makes
PAYLOAD frames wait at the head of the completion builder's output queue,
which holds back the completions behind them and in turn the slices'
completion ports. The outcome of matching must not depend on that timing,
so the failure points at the slice's interlock (or the path into it) under
completion back-pressure, which the earlier timing did not reach.

A monitor on slice 3's operation streams at ab284d7 (build-folder copy with
the monitor bound in) shows that the post was handed to the slice well
before the arrival:

```
113875556 ps  POST seq 65 handle 6b010084 match 6359ffff7fffffff
115564444 ps  ARR  seq 77 handle 2a3a0097 match 6359fffe7fffffff
115742222 ps  ARR  seq 80 handle 2a3a009e match 635900027fffffff
```

The post (any source, tag 0x7fffffff) matches the arrival, and no
operation between sequence 65 and 77 takes it, so the arrival must hit it.
It was not traced inside the slice. Without the admission (e3e7b66) the case
passes, but CMPL frames again queue behind every PAYLOAD frame written
before them.

## Whole-chip cases at ab284d7

All 22 cases were run at ab284d7 (seed 1; the last eight on a build of
adcf1fd, whose RTL differs by a blank line). 21 pass, every one with no
replay time-out; wildcards fails as above.

## Release latency run

`tests/release/run_rates.sh latency64 stripe_mix` was run at 06ac9f9 (the
RTL of ab284d7) into the build folder, so runs/release/rates.md still holds
the bdff0fc figures it is compared with here. Both runs pass model.check.

| latency64, ns (min / median / p99 / max) | bdff0fc | 06ac9f9 |
|---|---|---|
| pins to message end | 236 / 414 / 1342 / 3460 | 236 / 415 / 1811 / 3280 |
| message end to CMPL entry into the outbound FIFO | 422 / 556 / 744 / 9144 | 344 / 556 / 722 / 9200 |
| CMPL entry to the outbound pins | 131 / 195 / 304 / 375 | 131 / 186 / 202 / 219 |
| expected hit, pins to pins | 789 / 1148 / 2106 / 12864 | 716 / 1146 / 2624 / 12650 |
| hits above 1,000 ns | 8,343 of 10,000 | 8,663 of 10,000 |

The idle path gained 78 ns at the minimum and the wire queueing behind
PAYLOAD frames dropped (p99 304 to 202 ns), but the median stays at the
slice's share, and the inbound p99 grew by 469 ns, which was not traced.
The 1 us bound is still missed. stripe_mix keeps its rate (3.571 M/s) and
SDRAM load (228.6 MB/s per channel).

## Not run

The outbound FIFO in
`link_tx` is filled whenever it has room, and the link layer cannot see how
many beats wait there, so a CMPL can still wait behind a PAYLOAD frame
already in that FIFO as well as the ones above.
