# Replays on a clean link

Cases without any link event still ended with one replay time-out of the
ASIC model and 78 frames resent, the whole credit window. At 45ea0fa
`collide_ap` (seed 1) reported:

```
# link ups 1, restarts 1, frames sent 755, replayed 78, timeouts 1
# NAKs sent 0 received 0, CRC errors injected 0, outbound CRC errors 0, duplicates 0
```

The release runs latency64 and stripe_mix showed the same single replay of
78 frames.

## Cause

A monitor on the link layer in the same case (at 15b955d, whose link layer
is the same) shows the time-out and what the matcher was doing:

```
96831111 ps  ASIC timeout 1: tx_acked 204 tx_next 282 tx_send 205 expected 204
             since_exp 1890 rxf_valid 1 rxf_ready 0 msg_valid 1 msg_ready 0
106608889 ps msg stall 2775 cycles
106797778 ps expected 204 -> 205 after 2787 cycles
```

The classifier held `msg_ready` low for 2,775 core cycles (30.8 us). The
matcher acknowledges a frame when it moves from the FIFO into the staging
buffer, so the acknowledgement stood still while the ASIC's window of 78
frames sat safely in the FIFO. The ASIC model resends after 20 us without
progress, the specification's replay rule, so it resent the window, and the
matcher discarded all 78 copies as duplicates. Nothing was lost, but a clean
link must never resend, and the resent frames take link time that rated
traffic needs. No acknowledgement was missing or malformed, and the ASIC
model's timer follows the specification, so the fault was in the protocol:
the acknowledgement also waits for the matcher's core, and nothing told the
ASIC so.

While tracing this, the link-layer bench showed that every NAK, SYNC and
LINK frame was sent twice: the outbound side reported a control frame taken
one cycle after loading it, and the request was still set in that cycle.

## Fix

89d77dc adds a held flag to the matcher's LINK frames (LINK body bit 20),
set while an in-order frame waits at the head of the FIFO for a staging
slot. The ASIC restarts its replay timer on every LINK frame with the flag.
LINK frames go out at least every 256 core cycles, so the flag refreshes
well inside the 20 us timer, and it clears as soon as the FIFO head moves,
so a lost frame behind a slow core is still resent once the FIFO has
drained. The link model checked the rule before the RTL (run 7 of the link
model record, 7.79 M states, no error). The same commit takes control
frames in the cycle they are loaded.

| collide_ap, seed 1 | Replayed | Time-outs | Duplicates at the ASIC |
|---|---|---|---|
| 45ea0fa | 78 | 1 | 0 |
| 5e54665 | 0 | 0 | 0 |

All 22 whole-chip cases were run at 5e54665 (seed 1, three at a time). The
link statistics of the ASIC model:

| Case | Link events | Link starts | Replayed | Time-outs | Duplicates | Result |
|---|---|---|---|---|---|---|
| burst_r5_outbound_drop | outbound cut | 2 | 22 | 0 | 0 | PASS |
| collide_ap, collide_apa, collide_pa, collide_pap | none | 1 | 0 | 0 | 0 | PASS |
| core_reset_sync | core resets | 3 | 0 | 0 | 0 | PASS |
| credit_replay | CRC errors | 1 | 188 | 0 | 0 | PASS |
| ecc_append_single, ecc_double_abort, ecc_stuck_bit | none | 1 | 0 | 0 | 0 | PASS |
| fragment_prq, fragment_umq | none | 1 | 0 | 0 | 0 | PASS |
| link_drop_mid_message | drops | 8 | 14 | 0 | 0 | PASS |
| park_latency, payload_write_before_read, prq_full_refused, refresh_stall | none | 1 | 0 | 0 | 0 | PASS |
| sdram_reset_read_burst, sdram_reset_write_burst | SDRAM resets (clean) | 1 | 0 | 0 | 0 | PASS |
| smoke | drop, cut, CRC errors, resets | 6 | 11 | 0 | 0 | PASS |
| umq_full_rendezvous | none | 1 | 0 | 0 | 0 | PASS |
| wildcards | none | 1 | 0 | 0 | 0 | FAIL, 790 of 791 completions |

The wildcards failure is not a link fault; it follows the PAYLOAD admission
of 5e54665 and is described in the outbound priority record. No clean case
replays or times out any more. The release runs latency64 and stripe_mix at
06ac9f9 (outbound priority record) report 0 replayed frames each, against
78 each at bdff0fc (runs/release/rates.md). rate4 and rate1 were not
repeated.

## Clean-link check

The ASIC model now fails a case that has no link event (no `E crc`,
`E drop`, `E outdrop`, and no `E reset` of the rx, tx or core domain) when
it shows a second link start, a replayed frame, a replay time-out, a NAK in
either direction, an outbound CRC error or a duplicate outbound frame. The
events of the case file decide which cases are clean, and SDRAM and ctrl
resets count as clean. The link-layer bench applies the same rule to its
clean cases (basic, credit_exhaustion, sync_answer, core_stall, watermark,
ack_range), counting ASIC time-outs and duplicates, and the DUT's NAKs,
duplicates, gaps and retrains.

The check was seen to fail on a first, uncommitted version of the
cut-through path of e3e7b66, which sent every cut-through CMPL frame a
second time from the replay buffer:

```
# error at 213420000 ps: replay, time-out, NAK or link loss on a clean link (0x0 0x0)
# link ups 1, restarts 1, frames sent 755, replayed 0, timeouts 0
# NAKs sent 0 received 0, CRC errors injected 0, outbound CRC errors 0, duplicates 24
collide_ap (verilator): FAIL, simulation exit status 1
```

In the link-layer bench, a copy of the link layer whose held flag is never
set fails `core_stall` (`ASIC replay timer expired 1 times while the
classifier stalled`), and a copy that sends cut-through frames again fails
`basic` (`clean link: ASIC time-outs 0 duplicates 191`). No whole-chip run
was made with a shortened ASIC timer or without the held flag.

## SYNC answers

The same bench showed why running ends used to pass SYNC frames back and
forth: with every control frame sent twice, each answer produced two
answers. 89d77dc also gives SYNC frames a running flag (SYNC body bit 14),
and a running side answers only a SYNC without it, in the RTL, in the ASIC
model and in the behavioural link layer of `tests/top/tb_link_rtl.sv`. The
ASIC model's earlier rule, an answer only after 1,000 words without a SYNC
of its own, is gone. The bench case `sync_answer` sends the running DUT five
SYNC frames with the flag and one without, and requires exactly one answer;
on a copy that answers every SYNC it fails (`SYNC sent in RUN without a SYNC
to answer`, three times).
