# Classifier, out of context

The classifier was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120`, seeds 1 to 3. The target is
120 MHz, a third above the 90 MHz core clock.

```
yosys -p "read_verilog -Irtl/include rtl/classifier/classifier.v; synth_ecp5 -nowidelut -top classifier -json build/cls/classifier.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 120 --seed N --json build/cls/classifier.json
```

## Figures

| Item | Value |
|---|---|
| LUT4 (logic) | 1,593 |
| CCU2C | 126 |
| Distributed RAM | 32 DPR16X4 (arrival fields, 128 x 16) |
| TRELLIS_COMB after packing | 2,145 |
| FF | 2,333 |
| EBR | 18 (16 payload buffer, 2 operation queues) |

| Seed | Fmax |
|---|---|
| 1 | 131.68 MHz |
| 2 | 137.99 MHz |
| 3 | 130.75 MHz |

The EBR count is the unit's budget of 2 plus 16 for the payload buffer, which
is kept once per read port (section Payload buffer per read port). The LUT count is about
100 above the customer's estimate of 1,500, most of it the shared input of
the output registers that the queue bypass added. Most of the flip-flops are
the eight output registers of the operation streams (8 x 160 bits). The
worst path of seed 2 is the free-list search into the spare block register,
as on seeds 1 and 3 of 940418d (7.64 and 7.74 ns).

## Closure

The first complete version reached 66 MHz. Its longest path ran from the
output-register flags through a round-robin loop written as a chain of
comparisons, into the read pointer of the chosen queue and the queue EBR
address. The pick was then moved a cycle ahead of the read, the candidate
flags were registered, and the round robin became a mask and a lowest-set-bit
search on the carry chain. Queues that have a refill in flight are masked, so
the one-cycle-old flags never start a read of an empty queue.

The next limits were the free-list search, which Yosys had built as a
64-stage priority chain (replaced by the same lowest-set-bit form), the
queue-full test in the enqueue path (now a registered flag per queue, safe
because only the enqueue step fills a queue and it never runs two cycles in
a row), and the block count, whose update from `msg_ready` now lags a cycle.

| Step | Fmax (seed 1) |
|---|---|
| first version | 65.9 MHz |
| pick a cycle ahead of the read, registered candidates | 67.1 MHz |
| mask and lowest-set-bit round robin | 76.8 MHz |
| lowest-set-bit free list | 102.1 MHz |
| registered full flags, entry index and sequence number | 100.4 MHz |
| one-hot pick and mask, no shifts | 108.7 MHz |
| registered in-flight masks | 116.1 MHz |
| block count a cycle late | 130.8 MHz |

The last row was measured before the malformed rules of the message formats
were completed.

## Queue bypass

An operation used to take nine cycles from its `msg_end` beat to its stream,
because it was written into its queue as two rows and read back through the
refill pick. An operation whose queue is empty, with no refill in flight and
its output register free, now goes from the header stage straight to the
output register, three cycles after `msg_end`. The bypass shares one 160-bit
input with the refill landing, selected by `refill_land`, and waits a cycle
when a refill lands. The first trial wrote each output register from two
sources, which cost 1,232 TRELLIS_COMB and failed on seeds 1 and 3 at 116.3
and 115.9 MHz. The round robin of the refill pick then became a single
lowest-set-bit search over `{eligible, upper}`, which removed the mux in
front of the carry chain.

| Step | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| before, commit 94d0926, run again | 122.5 MHz | 128.0 MHz | 120.4 MHz |
| bypass, two sources per output register | 116.3 MHz (fail) | 124.4 MHz | 115.9 MHz (fail) |
| bypass on a shared input | 125.4 MHz | 120.4 MHz | 122.6 MHz |
| one search over {eligible, upper} | 138.6 MHz | 134.4 MHz | 137.2 MHz |

The seeds and figures at the top of this page are from the final RTL, with
the three seeds run side by side.

Not checked here: the paths into and out of the unit, which belong to the
top-level run.

## Payload buffer per read port

The buffer writes shared EBR port A with read port 0 of the completion
builder, and a read always won, so the write queue filled behind the
builder's payload reads and the intake stalled. The buffer is now kept
twice, one copy per read port, and every payload beat is written into both
copies from one register in the cycle after it is taken. The two-entry write
queue and the header's wait for the last payload write are gone. Yosys maps
each copy to 8 DP16KD with the write on one port and the read on the other.

| Commit | TRELLIS_COMB | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| 45ea0fa | 2,247 | 2,429 | 10 | 138.6 MHz | 134.4 MHz | 137.2 MHz |
| 940418d | 2,152 | 2,349 | 18 | 131.0 MHz | 140.3 MHz | 129.2 MHz |

The 45ea0fa row is the RTL of the previous section, unchanged up to that
commit.

## Header decoded on the msg_end beat

The header used to be copied into header registers as its `msg_end` beat was
taken and decoded from them a cycle later. It is now decoded from the delay
line in the cycle the beat is taken, and the registers hold only the fields
that the enqueue and the malformed completion need. The previous header has
always left the stage by then, because `msg_end` waits while the stage is
busy, so the stream pointers, sequence numbers and idle flags read in that
cycle are current. An idle classifier offers an operation two cycles after
`msg_end`, one fewer than before.

| Commit | TRELLIS_COMB | FF | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| 940418d | 2,152 | 2,349 | 131.0 MHz | 140.3 MHz | 129.2 MHz |
| 5249f56 | 2,145 | 2,333 | 131.7 MHz | 138.0 MHz | 130.8 MHz |

The figures at the top of this page are those of 5249f56.
