# The post lost by burst_r5_outbound_drop

With the SDRAM request skid register of 15b955d, `burst_r5_outbound_drop`
(seed 1) ended with 199 of 200 completions: post 89 of slice 1 was never
numbered by the classifier, every later post of that slice carried the number
of the one before it, and slice 1 kept one token. The same case passed
without the register, so the register only moved the timing.

## Cause

The case cuts the outbound pins after 40 more good frames. The ASIC model
then loses the link, trains again and the link layer leaves RUN. A trace of
`link_inbound` in the run at 15b955d shows the frame on which the post was
lost:

```
189186667 ps  rx last accept 1 abort 0 run 1 exp 956 commit 1 wr_slot 0 rd_slot 0
189253333 ps  phase 2 -> 0 expected 957
189253333 ps  rx last accept 1 abort 1 run 0 exp 957 commit 0 wr_slot 1 rd_slot 1
233664444 ps  phase 0 -> 1 expected 958
```

The last beat of frame 957, an in-order MSG_END that had been accepted at its
first beat, was read from the FIFO in the first core cycle outside RUN.
`commit` is gated by `abort` (`!run`), so the frame was not staged, but the
branch that ends a frame advanced `expected` and toggled the write slot all
the same. The SYNC of the next exchange therefore reported 958 as expected,
the ASIC freed frame 957 without sending it again, and the post in it never
reached the classifier. The write slot was also left one ahead of the read
slot, so the two staging slots were delivered in swapped order afterwards.
The hazard is in every commit since the staging buffer was added; it needs a
link loss in exactly the cycle in which an accepted frame's last beat is
read.

## Fix

`expected` and the write slot now advance only on `commit`, the same
condition that stages the frame (475d83b). A frame that ends outside RUN or
on a restart is dropped whole and is resent after the SYNC exchange.

The link-layer bench gained `retrain_last_beat`: it holds back the last beat
of an accepted frame, takes the link down, and offers the beat in the first
cycle outside RUN. On the RTL before the fix it fails at once:

```
FAIL retrain_last_beat cycle 3874: inbound frame 240 beat 0 data 00f2a50100f2a500
FAIL retrain_last_beat: timeout at cycle 200001, in 598/600, ...
```

and with the fix it passes (`PASS retrain_last_beat: cycles 7687 in 600 out
235 ... errors 0`).

## Runs

Whole-chip cases, Verilator 5.046, `tests/top/run_case.sh`:

| Commit | SDRAM register | Case | Seed | Result |
|---|---|---|---|---|
| 15b955d | yes | burst_r5_outbound_drop | 1 | FAIL, 199 of 200, slice 1 one token |
| 475d83b | no | smoke | 1 | PASS, 191 of 191 |
| 475d83b | no | burst_r5_outbound_drop | 1 | PASS, 200 of 200 |
| 475d83b | no | link_drop_mid_message | 1 | PASS, 88 of 88 |
| 475d83b | no | credit_replay | 1 | PASS, 150 of 150 |
| 475d83b | no | core_reset_sync | 1 | PASS, 155 of 155 |
| b353d53 | yes | smoke | 1 | PASS, 191 of 191 |
| b353d53 | yes | burst_r5_outbound_drop | 1, 2, 3 | PASS, 200 of 200 on each |
| b353d53 | yes | link_drop_mid_message | 1 | PASS, 88 of 88 |
| b353d53 | yes | credit_replay | 1 | PASS, 150 of 150 |
| b353d53 | yes | core_reset_sync | 1 | PASS, 155 of 155 |
| b353d53 | yes | sdram_reset_read_burst | 1 | PASS, 96 of 96 |
| b353d53 | yes | sdram_reset_write_burst | 1 | PASS, 96 of 96 |

b353d53 brings back the register of 15b955d (`git revert bdff0fc`, which
restores its `rtl/payload/sdram_ctrl.v`, the flush input of
`rtl/common/stream_register.v`, the three `.flush(1'b0)` ports in
`rtl/top/tm_top.v` and the payload unit scripts exactly). `make
test-payload` passes with it at e8eee8f (`PASS payload store, 2422 reads
checked`, `PASS sdram controller`), whose payload RTL is that of b353d53.
The SDRAM controller's out-of-context run was not repeated here.

## Not run

The remaining whole-chip cases at 475d83b and b353d53. The later records of the link layer
give the full set on the final commit.
