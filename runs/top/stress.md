# Timing stress of the whole-chip cases

At 15b955d, burst_r5_outbound_drop lost one post because a register in the
SDRAM request path moved the SDRAM timing and with it the point where the
outbound link cut of the case falls. The register was withdrawn in bdff0fc
and the case passed again, which left open whether the fault had gone or had
only moved out of the one timing that the bench tried. The stress seed of
the testbench (tests/top/README.rst, Timing stress) draws the clock phases
and frequencies, frame gaps, event instants and SDRAM stalls from a number,
so each case can be run on many timings.

Every run below is Verilator 5.046 through `tests/top/stress.sh` (seed and
stress number equal), two or three runs at a time on a machine shared with
place-and-route and other simulations. Commits 9bfcfa8 and f2bde85 carry
the RTL of bdff0fc unchanged and differ from it only in the testbench.

## At 3f8db91

3f8db91 has the RTL of 239d331, which adds the retrain after eight replays,
the NAK taken with the number it carries, the SPI and flash mends and the
sdram restart without the power-up wait to 11ccd3c. `make stress
STRESS_JOBS=4 STRESS_SEEDS=5` ran the nineteen cases of `STRESS_CASES` (the
fifteen below and `outbad_silent`, `outbad_nak`, `nak_crc_stream` and
`sdram_reset_repeat`) on stress seeds 1 to 5 each, from a clean clone of
3f8db91 beside the release rate runs: 95 of 95 pass, 6,410 frames replayed
in all (the cases' own link events), no replay time-out. `mixed_burst_drain`
and the 50-seed run were not run on this RTL.

## At 11ccd3c

11ccd3c adds the slice's row-table area reduction to 8f868f0.
`tests/top/stress.sh` ran the sixteen cases of the section below on stress
seeds 1 to 5 each, four runs at a time, in a work tree of that commit:
80 of 80 pass, 3,297 frames replayed in all (the cases' own link events),
no replay time-out. The 50-seed run was not repeated on this RTL.

## At 8f868f0

8f868f0 adds the outbound cut-through, the PAYLOAD pacing, the transmitter
frame rule and the NAK on a bad frame to the RTL below. `make stress
STRESS_JOBS=8` ran its fifteen cases on stress seeds 1 to 50 each in a work
tree of that commit, beside the release runs (97 minutes), and
`tests/top/stress.sh` then ran `mixed_burst_drain`, which the target does
not list, on the same seeds. All 800 runs pass.

| Case | Seeds | Pass | Frames replayed in all | Replay time-outs |
|---|---|---|---|---|
| burst_r5_outbound_drop | 1 to 50 | 50 | 83 | 0 |
| link_drop_mid_message | 1 to 50 | 50 | 704 | 0 |
| credit_replay | 1 to 50 | 50 | 26,673 | 0 |
| core_reset_sync | 1 to 50 | 50 | 0 | 0 |
| sdram_reset_write_burst | 1 to 50 | 50 | 0 | 0 |
| sdram_reset_read_burst | 1 to 50 | 50 | 0 | 0 |
| umq_full_rendezvous | 1 to 50 | 50 | 0 | 0 |
| prq_full_refused | 1 to 50 | 50 | 0 | 0 |
| refresh_stall | 1 to 50 | 50 | 0 | 0 |
| smoke | 1 to 50 | 50 | 445 | 0 |
| rx_reset_traffic | 1 to 50 | 50 | 1,179 | 0 |
| tx_reset_traffic | 1 to 50 | 50 | 3,708 | 0 |
| sdram_reset_traffic | 1 to 50 | 50 | 0 | 0 |
| ctrl_reset_traffic | 1 to 50 | 50 | 0 | 0 |
| core_reset_first | 1 to 50 | 50 | 0 | 0 |
| mixed_burst_drain | 1 to 50 | 50 | 0 | 0 |

```
core_reset_first: 50 of 50 seeds pass
750 runs, 0 failed
mixed_burst_drain: 50 of 50 seeds pass
50 runs, 0 failed
```

Replays come only from the cases' own link events. `credit_replay`
replays almost three times as many frames as at 80fd765 (26,673 against
9,400), because a NAK for a bad frame now also sends back the good frames
still waiting in the inbound FIFO (design review R18 and runs/review.md).
The tables come from build/stress/summary.txt and
build/stress-mixed/summary.txt of these runs, which are not committed.

## After the inbound fix (80fd765)

The loss below was found and fixed at its cause in 475d83b: a frame whose
last beat was read in the cycle the link left RUN was acknowledged but never
staged (runs/top/lost_post.md). On the merged RTL of 80fd765 (the inbound
fix, the SDRAM request register put back, the slice fixes of af69333 and the
stream buffers), `make stress` ran the six cases that cut, reset or
retrain a link on 50 stress seeds each, four runs at a time, from one work
tree of 80fd765:

| Case | Seeds | Pass | Frames replayed in all | Replay time-outs |
|---|---|---|---|---|
| burst_r5_outbound_drop | 1 to 50 | 50 | 21 | 0 |
| link_drop_mid_message | 1 to 50 | 50 | 700 | 0 |
| credit_replay | 1 to 50 | 50 | 9,400 | 0 |
| core_reset_sync | 1 to 50 | 50 | 0 | 0 |
| rx_reset_traffic | 1 to 50 | 50 | 1,199 | 0 |
| tx_reset_traffic | 1 to 50 | 50 | 3,746 | 0 |

Every seed that failed at bdff0fc (burst_r5_outbound_drop 1, 10, 28, 40,
48, 50, 53, 54 and 73, rx_reset_traffic 1, 2, 6 and 10, tx_reset_traffic 2,
3 and 5 to 10, smoke 9) and mixed_burst_drain on seeds 1 to 5 passed at
af69333 as well. Replays come only from the cases' own link events. The
other ten cases (sdram_reset_write_burst, sdram_reset_read_burst,
umq_full_rendezvous, prq_full_refused, refresh_stall, smoke,
sdram_reset_traffic, ctrl_reset_traffic, core_reset_first and
mixed_burst_drain) ran on stress seeds 1 to 10 each, 100 of 100 pass; 50
seeds for them did not fit in the session's machine time. `make test-stress-cut` (seed 28, which lost a
post at bdff0fc) is a CI check since 80fd765, no longer a known miss.
`runs/top/stress_tables.txt` keeps the tables of the runs at bdff0fc and
15b955d. The figures of this section come from build/stress/summary.txt of
that run, which is not committed.

## Runs at bdff0fc and 15b955d

| Commit of the bench | RTL | Cases | Seeds | Result |
|---|---|---|---|---|
| 8374c54 | 15b955d | burst_r5_outbound_drop | 1 to 50 | 44 pass, 6 fail |
| 9bfcfa8 | 15b955d | burst_r5_outbound_drop | 1 to 50 | 38 pass, 12 fail |
| 9bfcfa8 | bdff0fc | burst_r5_outbound_drop | 1 to 50 | 44 pass, 6 fail |
| 9bfcfa8 | bdff0fc | link_drop_mid_message | 1 to 10 | all pass |
| f2bde85 | bdff0fc | credit_replay, core_reset_sync, sdram_reset_write_burst, sdram_reset_read_burst, refresh_stall, smoke, sdram_reset_traffic, ctrl_reset_traffic, core_reset_first | 1 to 8 | all pass |
| f2bde85 | bdff0fc | rx_reset_traffic | 1 to 8 | 5 pass, 1, 2 and 6 fail |
| f2bde85 | bdff0fc | tx_reset_traffic | 1 to 8 | 1 and 4 pass, six fail |
| f2bde85 | bdff0fc | umq_full_rendezvous, prq_full_refused | 1 to 3 | all pass |
| f2bde85 | bdff0fc | link_drop_mid_message and the eleven cases above | 9 to 11 | all pass except smoke 9, rx_reset_traffic 10, tx_reset_traffic 9 and 10 |
| f2bde85 | bdff0fc | burst_r5_outbound_drop | 51 to 80 | 27 pass, 53, 54 and 73 fail |

## The post lost at the outbound cut

The loss has not gone with the register. At bdff0fc, burst_r5_outbound_drop
fails on 6 of 50 stress seeds, and three of them (28, 40, 48) move only the
clocks: seed 28 runs the inbound link at -185 ppm with the reference 25 ppm
fast and both started a few ns later, and keeps every event, gap and SDRAM
access of the case. Every failure has the signature recorded at 15b955d in
runs/top/cases.md. One of the posts sent after the cut event is never
numbered by its slice, so its message stays in the UMQ, and the later
completions of that slice carry a sequence number one lower than the model's
(198 or 199 of 200 completions):

    FAIL: case: missing C MATCH 2 1 0 256 0x550c009b 0x618a009b 0x0000109a 0x0008 0xa53b 0x00000100 88
    FAIL: case: wrong fields for C MATCH 2 1 0 256 0x550c00bf 0x618a00bf 0x000010be 0x0008 0xa53b 0x00000100 97: seq expected 97 observed 96

At 15b955d, with the bench of 9bfcfa8 copied into a work tree of that
commit, 12 of the same 50 seeds fail, so the register makes the loss about
twice as likely without being its cause. The register's one cycle of SDRAM
latency had moved the case's single timing into the window, and its removal
moved it out again. Five of the six failing seeds at bdff0fc replay the
credit window after a 20 us time-out of the ASIC model (58 to 67 frames
replayed), seed 50 only one frame. Seeds 51 to 80, run later on the same
RTL, add three failures (53, 54 and 73), and seed 54 loses its post with no
replay and no time-out at all, so the loss does not need a replay.
The fault is in the matcher's inbound path at a link restart caused by the
outbound side, and it is not explained here. The RTL was not changed.

| Seeds that fail | RTL bdff0fc (bench 9bfcfa8) | RTL 15b955d (bench 9bfcfa8) | RTL 15b955d (bench 8374c54) |
|---|---|---|---|
| count of 50 | 6 | 12 | 6 |
| seeds | 1, 10, 28, 40, 48, 50 | 4, 8, 10, 14, 17, 24, 26, 27, 38, 45, 48, 49 | 14, 18, 24, 27, 29, 34 |
| of them moving only the clocks | 28, 40, 48 | 4, 8, 24, 48 | (no such seeds in that bench) |

The bench of 8374c54 drew every range at full scale on every seed, and it
found the loss at 15b955d on 6 of 50 seeds. The bench of 9bfcfa8 keeps every
fourth seed at the case's own events and scales the others, which doubled
the rate at 15b955d. A failing seed is kept as a make target that CI can run
as a known miss (`make test-stress-loss`, seed 28 at bdff0fc), and any seed
can be run again by

    tests/top/run_case.sh --seed 28 --stress 28 burst_r5_outbound_drop

## Other cases

The reset cases of runs/top/resets.md fail under stress where a link
restart meets traffic: rx_reset_traffic on 4 of 11 seeds and
tx_reset_traffic on 8 of 11, with MALFORMED completions of well-formed
messages and slices that number fewer operations than the model. Seed 7 of
tx_reset_traffic stops with 78 frames unacknowledged and ends on the
progress watchdog. smoke fails on stress seed 9 (the jitter at 10 %) in the
same way: from its one tx reset on, 77 completions are MALFORMED (5 without
stress) and the slices number fewer operations than the model (206
completions for 191 expected). Every other case passed on every seed it was
run on.

| Case | Seed | Completions (observed/expected) | Replayed, time-outs | First error |
|---|---|---|---|---|
| rx_reset_traffic | 1 | 193/195 | 25, 0 | seq expected 105 observed 104 (slice 2) |
| rx_reset_traffic | 2 | 194/195 | 82, 0 | seq expected 30 observed 29 (slice 3) |
| rx_reset_traffic | 6 | 207/195 | 322, 0 | seq expected 18 observed 16 (slice 2) |
| tx_reset_traffic | 2 | 198/189 | 353, 0 | seq expected 24 observed 22 (slice 3) |
| tx_reset_traffic | 3 | 197/189 | 337, 0 | seq expected 13 observed 12 (slice 1) |
| tx_reset_traffic | 5 | 197/189 | 301, 0 | seq expected 26 observed 25 (slice 0) |
| tx_reset_traffic | 6 | 198/189 | 354, 0 | seq expected 24 observed 22 (slice 3) |
| tx_reset_traffic | 7 | 137/189 | 1617, 20 | no progress for 400 us, 78 frames unacknowledged |
| tx_reset_traffic | 8 | 197/189 | 228, 0 | seq expected 50 observed 49 (slice 2) |
| tx_reset_traffic | 9 | 189/189 | 192, 0 | seq expected 62 observed 61 (slice 2) |
| tx_reset_traffic | 10 | 187/189 | 73, 0 | missing C MATCH 0 0 0 100 0x327800b7 0x94ac00bc |
| rx_reset_traffic | 10 | 204/195 | 172, 0 | seq expected 62 observed 58 (slice 2) |
| smoke | 9 | 206/191 | 11, 0 | seq expected 40 observed 39 (slice 0), 77 MALFORMED |

The summary tables of every run are in runs/top/stress_tables.txt. Each
row gives link ups, frames replayed and replay time-outs of the ASIC model.
The ASIC model's replay time-outs (20 us without progress of the
acknowledgement) are not limited to cases with link events. Every sdram
reset costs about two of them, because the controllers' 100 us power-up
wait holds the payload store and the matcher stops reading its inbound
FIFO. umq_full_rendezvous and ctrl_reset_traffic show them with no link
event or sdram reset at all, and so does mixed_burst_drain at seed 1.

Seeds 1 to 50 of burst_r5_outbound_drop, 1 to 10 of link_drop_mid_message
and 1 to 8 (1 to 3) of the others:

| Case | Runs | Frames replayed | Replay time-outs |
|---|---|---|---|
| burst_r5_outbound_drop | 50 | 0 to 68 | 0 to 1 |
| link_drop_mid_message | 10 | 12 to 16 | 0 |
| credit_replay | 8 | 189 | 0 |
| core_reset_sync, core_reset_first, refresh_stall | 8 each | 0 | 0 |
| smoke | 8 | 10 to 12 | 0 |
| sdram_reset_write_burst | 8 | 390 | 5 |
| sdram_reset_read_burst | 8 | 0 to 63 | 0 to 1 |
| sdram_reset_traffic | 8 | 780 to 851 | 10 |
| ctrl_reset_traffic | 8 | 78 | 1 |
| rx_reset_traffic | 8 | 24 to 322 | 0 |
| tx_reset_traffic | 8 | 76 to 1,617 | 0 to 20 |
| umq_full_rendezvous | 3 | 312 | 4 |
| prq_full_refused | 3 | 0 | 0 |

## Checks seen failing

The summary script fails a run with a failing case and a run that left no
status, and the target fails with it: the 15b955d runs above ended with
"50 runs, 6 failed" and exit status 1. A stress number of 0 was checked to
leave the bench as it was: at 8374c54 the observed files of refresh_stall
and burst_r5_outbound_drop without stress are byte for byte those of the
bench before it (45ea0fa), and so are those of the run of every case at
f2bde85. At 15b955d the bench without stress still loses the post (199 of
200 completions).

## Not run

Fifty seeds or more were run only for burst_r5_outbound_drop (80 on the
RTL of bdff0fc). The machine was shared with four place-and-route runs and
other simulations, a run took 35 to 370 s, and the other cases got the
seeds listed above in the time there was. mixed_burst_drain was not run under stress. No stress run used Icarus.
The SDRAM model's CAS latency and tRCD are set by the controller, so no
seed adds read latency. The stalls shift the controllers' requests through
the forced-refresh level instead, which stays within the SDRAM timing that
the models check.
