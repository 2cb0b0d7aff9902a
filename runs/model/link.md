# Link protocol model

Command (Rumur v2025.02.02):

```
rumur --threads 3 --deadlock-detection stuck formal/link.m -o build/formal/link.c
cc -O2 -mcx16 -o build/formal/link build/formal/link.c -lpthread
build/formal/link
```

Final run (`make model-link MODEL_THREADS=3`, run 15 below): no error
found, 2,617,611 states, 27,460,014 rules fired in 114 s, 128 s for the
whole target with the C compile. A NAK is outstanding from the time it is
sent rather than from its request, so a bad frame no longer asks for a
second NAK after the expected number moved under the first, which roughly halves
the reachable states. Run 14, on the model of a461ebb, found no error in
4,984,828 states, 53,115,064 rules fired in 148 s, 157 s for the whole
target, on a machine with a load of about 10. The model of 1287734, which also asked for a NAK when a frame found the
FIFO full, gave the same states in 156 s.
Runs 1 to 7 below were made on the model of 89d77dc with 15 threads (run 7:
7,791,280 states in 275 s).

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
| 8 | every bad frame at a running receiver asks for a NAK, in both directions, frames also lost unseen | 27.0 M states at the five-minute limit, 600,000 in the queue, not finished |
| 9 | as 8, the NAK on a bad frame at the matcher only | 14.5 M states explored in 151 s, liveness proof not finished at the limit (9.0 M constraints left) |
| 10 | as 9, frames to the matcher always noticed | 13.3 M states in 143 s, liveness proof not finished |
| 11 | as 10, only MSG frames noticed | 10.5 M states in 105 s, liveness proof not finished (6.0 M left) |
| 12 | as 11, one outbound frame at the matcher | 1.07 M states, 26 s, no error |
| 13 | as 8, one outbound frame at the matcher (1287734) | 4.98 M states, 156 s, no error |
| 14 | as 13, no NAK for a frame dropped for a full FIFO (a461ebb) | 4.98 M states, 148 s, no error |
| 15 | as 14, a NAK outstanding from the time it is sent, assertion on a second NAK for one expected number | 2.62 M states, 114 s, no error |

Runs 8 to 15 were made with 3 threads, and run 15 is the final run above. The NAK on a bad frame makes every corrupted frame a
possible go-back from an expected number that lags the FIFO, which more
than triples the reachable states with two outbound frames at the matcher.
With one frame the matcher still blocks its FIFO on a full replay buffer,
so the R5 burst stays in the model (fault copies below).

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
| at 1287734: `ACKS_PAST_FIFO` false, losses, resets, retrains and timer off | liveness violated, 618,435 states, 20 s (with acknowledgements past the FIFO: no error, 4,404 states) |
| at 1287734: the matcher's NAK names *E* instead of *E* - 1 | assertion "acknowledgement of a frame never sent", 151 states |
| run 15 with the NAK outstanding from its request (the rule of run 14) | assertion "second NAK for one expected number", 17,197 states |

The last copy passes because a retrain is always possible and the liveness
property asks only that delivery stays reachable. The answer to a SYNC
without the running flag is checked in the link-layer bench instead
(`sync_answer`), which also fails on the old rule of answering every SYNC.

Not checked: two frames in flight on a wire (run 3 did not finish), two
outbound frames at the matcher together with the NAK on a bad frame (runs 8
to 11 did not finish), and the fault copy for acknowledgements behind the
FIFO with losses and resets on (it passed 40 M states without finishing the
liveness proof). No copy shows that the NAK on a bad frame is needed for
liveness, because the model's ASIC always has another frame whose gap also
asks for the NAK. The link-layer bench and `crc_last_frame` check that
instead.
