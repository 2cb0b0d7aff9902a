# Link protocol model

Command (Rumur v2025.02.02, 15 threads):

```
rumur formal/link.m -o build/linklayer/link.c
cc -O2 -mcx16 -o build/linklayer/link build/linklayer/link.c -lpthread
build/linklayer/link
```

Final run (`make model-link` on the model of 89d77dc): no error found,
7,791,280 states, 72,057,077 rules fired in 275 s, on a machine loaded to
about 45 by other jobs. Run 5 below needed 154 s on a quiet machine, so the
margin to the five-minute limit is smaller than it looks here.

## How the size was reached

| Run | Configuration | Result |
|---|---|---|
| 1 | 2 frames per wire, data mod 16, no canonical form | invariant failed (reissue beyond credit), then 183 M states at the 10-minute limit |
| 2 | LINK and SYNC repeats only on an idle wire | 45 M states at 4 minutes, not finished |
| 3 | canonical form (rotation of sequence numbers and data) | 34 M states at 5 minutes, not finished |
| 4 | 1 frame per wire, one liveness property | 5.45 M states, 129 s, no error |
| 5 | committed frames kept in the FIFO over a retrain, state loss taken only with the FIFO empty | 5.91 M states, 154 s, no error |
| 6 | running flag in SYNC frames, a running side answers only a SYNC without it | 4.19 M states, 166 s, no error |
| 7 | held flag in the matcher's LINK frames, the ASIC's replay timer held while it is set | 7.79 M states, 275 s, no error |

Runs 6 and 7 and the copy without answers below were made on the model of
89d77dc, run 6 before the held flag was added. Run 6 has fewer states than
run 5 because two running sides no longer answer each other's SYNC frames.
Run 7 adds a flag to every LINK frame in flight and one to the ASIC's
state.

Run 1 found the credit fault: after the matcher's reset the ASIC resent its
renumbered frames before it had any credit. Every ASIC transmission is now
held to the limit, and a restart leaves the ASIC without credit.

## Fault copies

Each check was seen to fail on a copy in the build folder:

| Copy | Result |
|---|---|
| `ACKS_PAST_FIFO` false, losses, resets, retrains and timer off | liveness violated, 348,815 states, 5 s (the same copy with acknowledgements past the FIFO: no error, 20,377 states) |
| resume on any SYNC, seen flag ignored | assertion "SYNC that has not seen ours while we run" |
| same, that assertion removed | assertion "partner expects a frame never sent" |
| state loss taken with frames still in the FIFO | assertion "frame delivered out of order, twice or not at all" |
| LINK frames repeat the ASIC's own limit | liveness violated |
| a running side answers no SYNC (run 6 rules) | no error, 1.41 M states, 52 s |

The last copy passes because a retrain is always possible and the liveness
property asks only that delivery stays reachable. The answer to a SYNC
without the running flag is checked in the link-layer bench instead
(`sync_answer`), which also fails on the old rule of answering every SYNC.

Not checked: two frames in flight on a wire (run 3 did not finish), and the
fault copy for acknowledgements behind the FIFO with losses and resets on
(it passed 40 M states without finishing the liveness proof).
