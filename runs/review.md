# Review of the link, outbound and slice changes

The changes merged up to 60e78bb were worked through case by case against
the specification, the formats chapter and the budgets: the SYNC running
flag and the LINK held flag, the PAYLOAD admission and cut-through CMPL
frames, the transmitter's early frame start, the stream buffers between
the middle band and the slices, the classifier's two buffer copies, the
crossing FIFO's free count in two register stages and the two slice fixes.
Four faults were found, all minor, and are rows R12 to R15 of the design
review chapter. None of them gives a wrong result in the cases that run
today.

## Transmitter pause (R12)

`tests/unit/link/tb_tx_gap.sv` writes 16 CMPL-sized frames of 4 beats for
each pause of 0 to 4 core cycles between the second and third beat, and
counts the frames that leave the code register whole and those aborted.
The specification says such frames are still sent whole.

```
iverilog -g2012 -Irtl/include -o build/tb_tx_gap.vvp tests/unit/link/tb_tx_gap.sv \
    rtl/link/link_tx.v rtl/link/link_crc32.v rtl/common/async_fifo.v \
    rtl/common/sync_bit.v rtl/common/reset_sync.v sim/ecp5/ODDRX2F.v
vvp -n build/tb_tx_gap.vvp
```

| Pause, core cycles | 60e78bb sent / aborted | link_tx and async_fifo of b188fe8^ |
|---|---|---|
| 0 | 16 / 0 | 16 / 0 |
| 1 | 16 / 0 | 16 / 0 |
| 2 | 0 / 16 | 16 / 0 |
| 3 | 0 / 16 | 16 / 0 |
| 4 | 0 / 16 | 16 / 0 |

```
FAIL tx_gap: 3 of 5 pause lengths abort frames on the wire   (60e78bb)
PASS tx_gap: every frame sent whole                          (b188fe8^)
```

The link layer pauses inside a frame only while the outbound FIFO reports
itself full, which it does from 30 counted entries, the count seeing
reads about five core cycles late. At least 24 beats are then ahead of the
paused frame's first beats, 320 ns on the wire, while the full flag clears
a few core cycles after the transmitter's next read. No whole-chip case has aborted a frame. The bench
stays failing until the specification gives the transmitter's rule.

## Two PAYLOAD frames ahead of a CMPL (R13)

The budget's rated-load figure counts one PAYLOAD frame ahead of an
expected hit's CMPL. The admission test in `link_outbound.v` opens while
the last frame in the replay buffer is being read, so PAYLOAD P2 is taken
while P1 is read. The completion builder starts P2 only when no CMPL is
waiting, so a CMPL that arrives one cycle later goes out behind P2 and P1.

| Part, ns | budget | with a second PAYLOAD frame |
|---|---|---|
| path through idle units | 628.8 | 628.8 |
| outbound queueing | 206.7 | 326.7 |
| expected hit at depth 64 | 835.5 | 955.5 |
| margin to 1,000 ns | 164.5 | 44.5 |

This is arithmetic on the budget's own figures and was not measured.

## Aborted frames in the ASIC model (R15)

`tests/top/tb_asic_abort.sv` feeds the ASIC model's frame decoder a CMPL
frame with a bad CRC and then the same frame aborted by IDLE after two body
words, and fails unless both are counted as CRC errors and answered by a
NAK request.

```
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY -Irtl/include --top-module tb_asic_abort -Mdir build/asic_abort/obj \
    -o sim tests/top/tb_asic_abort.sv sim/models/asic_link.sv
: > build/asic_abort/empty.stim
build/asic_abort/obj/sim +stim=build/asic_abort/empty.stim +observed=build/asic_abort/observed.txt
```

| Frame | 60e78bb model, CRC errors / NAK | copy that counts an abort as a CRC error |
|---|---|---|
| bad CRC | 0 to 1 / requested | 0 to 1 / requested |
| aborted by IDLE | 1 to 1 / none | 1 to 2 / requested |

```
FAIL asic_abort: 1 of 2 bad frames neither counted nor answered by a NAK   (60e78bb)
PASS asic_abort                                                            (copy)
```

The copy changed only the last branch of `frame_word` and was not kept.

## No NAK on a CRC error (R14)

`tests/cases/crc_last_frame` is written by hand: seven posts, then an
arrival whose only frame is sent with a bad CRC, and nothing after it. It
passes, and the ASIC model's summary shows how the frame came back.

```
# link ups 1, restarts 1, frames sent 8, replayed 1, timeouts 1
# NAKs sent 0 received 0, CRC errors injected 1, outbound CRC errors 0, duplicates 0
crc_last_frame (verilator): PASS in 9 s
```

The matcher sent no NAK, and the ASIC resent the frame when its 20 us
timer expired. No check fails on this yet, because the clean-link check
does not apply to a case with events and nothing checks the NAK.

## Worked through without a fault

- Held flag. The flag is set only while the FIFO's head is the frame *E*
  that is expected next, so every older frame has been acknowledged. A
  frame lost behind *E* is found by its gap once *E* leaves the FIFO, or by
  the ASIC's timer once the flag clears. A link loss clears the flag with
  RUN, and the FIFO is read and discarded outside RUN. With *E* held, the
  credit limit *E* + 77 admits 78 frames of 13 beats (1,014 beats), and the
  receiver's room check at SOF (free count of at least 15, itself two
  entries below the true count) passes for the 78th frame at 1,001 beats
  used.
- SYNC running flag. Either end entering RUN first is answered by the
  other's next SYNC without the flag, an answer is never answered, and a
  lost answer is repeated after the partner's SYNC period.
- Cut-through and go-back-N. A cut-through CMPL takes `next_seq` as its
  number, is committed with it and is skipped by the reader. A NAK or a
  timer expiry during the frame is taken by the reader after the commit,
  and the replay starts at `base_seq`, so the frame is resent in order.
  PAYLOAD frames cannot starve in the link layer, because the completion
  builder's output queue is in order and nothing enters behind a held
  PAYLOAD frame.
- Crossing FIFO free count. At any cycle the registered free count is at
  least one below the true free space, and full is raised with one write
  in hand, so no write reaches an unread entry. The receiver's room check,
  the SDRAM command queue test (`cmd_free` above twice the beats, decided
  the cycle after the previous request's last word) and the SDRAM return
  reserve (72 words) all hold.
- Stream buffers. Every reset stage is driven by `core_rst`, so the buffers
  at both ends of a stream are cleared together, and a slice has no reset
  of its own. The slice counts older operations of the other kind by
  sequence number, so words inside the buffers are counted. The four
  cycles are in the idle latency path (628.8 ns).
- EBR. Synthesis of 60e78bb (`make synth`) gives 147 DP16KD of 208, as the
  budget chapter states (140 planned, plus the slot free lists and the
  register block).

## What was run

| Run at 60e78bb | Result |
|---|---|
| `sh tests/top/run_case.sh smoke` | PASS, 191 completions, 74 s |
| `make synth` | 147 DP16KD, 55,849 LUT4, 2,276 CCU2C, 48,199 TRELLIS_FF |
| `sh tests/unit/linklayer/run.sh` | 14 of 14 cases pass |
| `make test-common` | stream buffer bench passes, 5 of 5 planted faults caught |
| `tests/unit/link/tb_tx_gap.sv` | FAIL as above |
| `tests/top/tb_asic_abort.sv` | FAIL as above |
| `sh tests/top/run_case.sh` wildcards, burst_r5_outbound_drop, credit_replay | PASS in 24, 35 and 39 s |
| `sh tests/top/run_case.sh crc_last_frame` | PASS in 9 s, recovered by the ASIC's timer |
| `sh tests/unit/slice/run.sh` | 32 passed, 0 failed, 24 s |
| `make model-link MODEL_THREADS=3` | no error, 7,791,280 states, 234 s |

Row R14 was found by reading `rtl/top/tm_top.v`,
`rtl/linklayer/link_layer.v`, `formal/link.m` and `tests/top/tb_link_rtl.sv`. The slice model, the
full-length latency and rate runs, the other whole-chip cases and place and
route were not run, and the slice fixes were read against the slice model's
record and the slice bench only.
