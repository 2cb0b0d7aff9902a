# Whole-chip cases

## At commit 2b1a40a

Every committed case (36) was run with Verilator 5.046 through
`tests/top/run_case.sh --no-build --runs build/allcases <case>` (seed 1, no
stress) in a work tree of 2b1a40a, five at a time, beside a CI run on a
clean clone. All 36 pass. The RTL is that of 239d331. The case added since
is `ecc_scrub_single` (runs/top/scrub_write_back.md), the first whole-chip
case that turns the scrubber on.

| Case | Result | Time (s) | Checker |
|---|---|---|---|
| burst_r5_outbound_drop | PASS | 17 | PASS: 200 completions expected, 200 observed, 200 payload checks |
| collide_ap | PASS | 10 | PASS: 266 completions expected, 266 observed, 217 payload checks |
| collide_apa | PASS | 15 | PASS: 532 completions expected, 532 observed, 416 payload checks |
| collide_pa | PASS | 8 | PASS: 266 completions expected, 266 observed, 203 payload checks |
| collide_pap | PASS | 12 | PASS: 532 completions expected, 532 observed, 440 payload checks |
| core_reset_first | PASS | 12 | PASS: 102 completions expected, 92 observed, 69 payload checks |
| core_reset_sync | PASS | 14 | PASS: 155 completions expected, 155 observed, 121 payload checks |
| crc_last_frame | PASS | 4 | PASS: 1 completions expected, 1 observed, 0 payload checks |
| credit_replay | PASS | 19 | PASS: 150 completions expected, 150 observed, 150 payload checks |
| ctrl_reset_traffic | PASS | 10 | PASS: 195 completions expected, 195 observed, 180 payload checks |
| ecc_append_single | PASS | 61 | PASS: 96 completions expected, 96 observed, 84 payload checks |
| ecc_double_abort | PASS | 56 | PASS: 30 completions expected, 30 observed, 18 payload checks |
| ecc_scrub_single | PASS | 33 | PASS: 76 completions expected, 76 observed, 69 payload checks |
| ecc_stuck_bit | PASS | 11 | PASS: 333 completions expected, 333 observed, 158 payload checks |
| flash_refused_done | PASS | 31 | PASS: 5 completions expected, 5 observed, 5 payload checks |
| fragment_prq | PASS | 70 | PASS: 1531 completions expected, 1531 observed, 983 payload checks |
| fragment_umq | PASS | 98 | PASS: 1968 completions expected, 1968 observed, 985 payload checks |
| link_drop_mid_message | PASS | 24 | PASS: 88 completions expected, 88 observed, 73 payload checks |
| mixed_burst_drain | PASS | 9 | PASS: 96 completions expected, 96 observed, 88 payload checks |
| nak_crc_stream | PASS | 24 | PASS: 971 completions expected, 971 observed, 789 payload checks |
| outbad_nak | PASS | 20 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| outbad_silent | PASS | 21 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| park_latency | PASS | 7 | PASS: 200 completions expected, 200 observed, 177 payload checks |
| payload_write_before_read | PASS | 12 | PASS: 240 completions expected, 240 observed, 240 payload checks |
| prq_full_refused | PASS | 77 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks |
| refresh_stall | PASS | 10 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| rx_reset_traffic | PASS | 24 | PASS: 195 completions expected, 195 observed, 169 payload checks |
| sdram_reset_read_burst | PASS | 11 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_repeat | PASS | 45 | PASS: 56 completions expected, 56 observed, 56 payload checks |
| sdram_reset_traffic | PASS | 14 | PASS: 190 completions expected, 190 observed, 174 payload checks |
| sdram_reset_write_burst | PASS | 15 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| smoke | PASS | 34 | PASS: 191 completions expected, 191 observed, 155 payload checks |
| spi_reset_sweep | PASS | 94 | PASS: 12 completions expected, 12 observed, 11 payload checks |
| tx_reset_traffic | PASS | 24 | PASS: 189 completions expected, 189 observed, 172 payload checks |
| umq_full_rendezvous | PASS | 67 | PASS: 1442 completions expected, 1442 observed, 866 payload checks |
| wildcards | PASS | 12 | PASS: 791 completions expected, 791 observed, 466 payload checks |

## At commit 239d331

Every committed case (35) was run with Verilator 5.046 through
`tests/top/run_case.sh --no-build <case>` (seed 1, no stress) in a work tree
of 239d331, five at a time beside `make test`. All 35 pass. 239d331 has the
RTL of 5feb505, which only moves the generator of `nak_crc_stream` and
rewrites that case's first comment line. The six cases added since 11ccd3c
are `outbad_silent`, `outbad_nak` and `nak_crc_stream` (runs/top/link_faults.md),
and `spi_reset_sweep`, `flash_refused_done` and `sdram_reset_repeat`
(runs/top/ctrl_sdram_faults.md). `smoke` now also fails on the RTL of
11ccd3c, because its CRC errors draw a second NAK for one expected number,
which the ASIC model now rejects.

| Case | Result | Time (s) | Checker |
|---|---|---|---|
| burst_r5_outbound_drop | PASS | 40 | PASS: 200 completions expected, 200 observed, 200 payload checks |
| collide_ap | PASS | 29 | PASS: 266 completions expected, 266 observed, 217 payload checks |
| collide_apa | PASS | 37 | PASS: 532 completions expected, 532 observed, 416 payload checks |
| collide_pa | PASS | 17 | PASS: 266 completions expected, 266 observed, 203 payload checks |
| collide_pap | PASS | 33 | PASS: 532 completions expected, 532 observed, 440 payload checks |
| core_reset_first | PASS | 27 | PASS: 102 completions expected, 92 observed, 69 payload checks |
| core_reset_sync | PASS | 32 | PASS: 155 completions expected, 155 observed, 121 payload checks |
| crc_last_frame | PASS | 11 | PASS: 1 completions expected, 1 observed, 0 payload checks |
| credit_replay | PASS | 53 | PASS: 150 completions expected, 150 observed, 150 payload checks |
| ctrl_reset_traffic | PASS | 24 | PASS: 195 completions expected, 195 observed, 180 payload checks |
| ecc_append_single | PASS | 149 | PASS: 96 completions expected, 96 observed, 84 payload checks |
| ecc_double_abort | PASS | 149 | PASS: 30 completions expected, 30 observed, 18 payload checks |
| ecc_stuck_bit | PASS | 24 | PASS: 333 completions expected, 333 observed, 158 payload checks |
| flash_refused_done | PASS | 74 | PASS: 5 completions expected, 5 observed, 5 payload checks |
| fragment_prq | PASS | 163 | PASS: 1531 completions expected, 1531 observed, 983 payload checks |
| fragment_umq | PASS | 210 | PASS: 1968 completions expected, 1968 observed, 985 payload checks |
| link_drop_mid_message | PASS | 59 | PASS: 88 completions expected, 88 observed, 73 payload checks |
| mixed_burst_drain | PASS | 24 | PASS: 96 completions expected, 96 observed, 88 payload checks |
| nak_crc_stream | PASS | 46 | PASS: 971 completions expected, 971 observed, 789 payload checks |
| outbad_nak | PASS | 41 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| outbad_silent | PASS | 42 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| park_latency | PASS | 18 | PASS: 200 completions expected, 200 observed, 177 payload checks |
| payload_write_before_read | PASS | 24 | PASS: 240 completions expected, 240 observed, 240 payload checks |
| prq_full_refused | PASS | 177 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks |
| refresh_stall | PASS | 21 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| rx_reset_traffic | PASS | 51 | PASS: 195 completions expected, 195 observed, 169 payload checks |
| sdram_reset_read_burst | PASS | 26 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_repeat | PASS | 110 | PASS: 56 completions expected, 56 observed, 56 payload checks |
| sdram_reset_traffic | PASS | 32 | PASS: 190 completions expected, 190 observed, 174 payload checks |
| sdram_reset_write_burst | PASS | 29 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| smoke | PASS | 77 | PASS: 191 completions expected, 191 observed, 155 payload checks |
| spi_reset_sweep | PASS | 233 | PASS: 12 completions expected, 12 observed, 11 payload checks |
| tx_reset_traffic | PASS | 59 | PASS: 189 completions expected, 189 observed, 172 payload checks |
| umq_full_rendezvous | PASS | 154 | PASS: 1442 completions expected, 1442 observed, 866 payload checks |
| wildcards | PASS | 31 | PASS: 791 completions expected, 791 observed, 466 payload checks |

## At commit e682e66

Every committed case (29) was run on `tm_top` with Verilator 5.046 through
`tests/top/run_case.sh <case>` (seed 1, no stress), from a clean clone of
e682e66, three cases at a time on a machine loaded with place and route and
the release runs. All 29 pass, as they did at 6337ddf before the last
interface commits. Times are the simulation's wall time without
the build. `core_reset_first` expects fewer completions than operations,
because the operations outstanding at its core reset fail as the
expectation allows.

| Case | Result | Time (s) | Checker |
|---|---|---|---|
| burst_r5_outbound_drop | PASS | 68 | PASS: 200 completions expected, 200 observed, 200 payload checks |
| collide_ap | PASS | 34 | PASS: 266 completions expected, 266 observed, 217 payload checks |
| collide_apa | PASS | 62 | PASS: 532 completions expected, 532 observed, 416 payload checks |
| collide_pa | PASS | 28 | PASS: 266 completions expected, 266 observed, 203 payload checks |
| collide_pap | PASS | 53 | PASS: 532 completions expected, 532 observed, 440 payload checks |
| core_reset_first | PASS | 51 | PASS: 102 completions expected, 92 observed, 69 payload checks |
| core_reset_sync | PASS | 62 | PASS: 155 completions expected, 155 observed, 121 payload checks |
| crc_last_frame | PASS | 13 | PASS: 1 completions expected, 1 observed, 0 payload checks |
| credit_replay | PASS | 85 | PASS: 150 completions expected, 150 observed, 150 payload checks |
| ctrl_reset_traffic | PASS | 48 | PASS: 195 completions expected, 195 observed, 180 payload checks |
| ecc_append_single | PASS | 286 | PASS: 96 completions expected, 96 observed, 84 payload checks |
| ecc_double_abort | PASS | 263 | PASS: 30 completions expected, 30 observed, 18 payload checks |
| ecc_stuck_bit | PASS | 62 | PASS: 333 completions expected, 333 observed, 158 payload checks |
| fragment_prq | PASS | 277 | PASS: 1531 completions expected, 1531 observed, 983 payload checks |
| fragment_umq | PASS | 375 | PASS: 1968 completions expected, 1968 observed, 985 payload checks |
| link_drop_mid_message | PASS | 94 | PASS: 88 completions expected, 88 observed, 73 payload checks |
| mixed_burst_drain | PASS | 34 | PASS: 96 completions expected, 96 observed, 88 payload checks |
| park_latency | PASS | 30 | PASS: 200 completions expected, 200 observed, 177 payload checks |
| payload_write_before_read | PASS | 35 | PASS: 240 completions expected, 240 observed, 240 payload checks |
| prq_full_refused | PASS | 303 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks |
| refresh_stall | PASS | 44 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| rx_reset_traffic | PASS | 96 | PASS: 195 completions expected, 195 observed, 169 payload checks |
| sdram_reset_read_burst | PASS | 59 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_traffic | PASS | 86 | PASS: 190 completions expected, 190 observed, 174 payload checks |
| sdram_reset_write_burst | PASS | 55 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| smoke | PASS | 141 | PASS: 191 completions expected, 191 observed, 155 payload checks |
| tx_reset_traffic | PASS | 91 | PASS: 189 completions expected, 189 observed, 172 payload checks |
| umq_full_rendezvous | PASS | 226 | PASS: 1442 completions expected, 1442 observed, 866 payload checks |
| wildcards | PASS | 56 | PASS: 791 completions expected, 791 observed, 466 payload checks |

Since bdff0fc the cases gained the per-domain reset cases of
runs/top/resets.md (`core_reset_first`, `ctrl_reset_traffic`,
`rx_reset_traffic`, `sdram_reset_traffic`, `tx_reset_traffic`), the traffic
they first failed on (`mixed_burst_drain`), and `crc_last_frame` of the
design review's row R14. `wildcards` failed at one commit of the link
layer's outbound rework (5e54665), because the new timing met the slice
fault of `busy_within_park` (runs/model/slice.md); it passes since the slice
fix (af69333).

## At commit bdff0fc

Every committed case was run on `tm_top` with Verilator 5.046 through
`tests/top/run_case.sh <case>` (seed 1), from the work tree of commit
bdff0fc, seven cases at a time. Times are the simulation's wall time without
the build.

| Case | Result | Time (s) | Checker |
|---|---|---|---|
| burst_r5_outbound_drop | PASS | 32 | PASS: 200 completions expected, 200 observed, 200 payload checks |
| collide_ap | PASS | 20 | PASS: 266 completions expected, 266 observed, 217 payload checks |
| collide_apa | PASS | 30 | PASS: 532 completions expected, 532 observed, 416 payload checks |
| collide_pa | PASS | 16 | PASS: 266 completions expected, 266 observed, 203 payload checks |
| collide_pap | PASS | 25 | PASS: 532 completions expected, 532 observed, 440 payload checks |
| core_reset_sync | PASS | 29 | PASS: 155 completions expected, 155 observed, 121 payload checks |
| credit_replay | PASS | 37 | PASS: 150 completions expected, 150 observed, 150 payload checks |
| ecc_append_single | PASS | 120 | PASS: 96 completions expected, 96 observed, 84 payload checks |
| ecc_double_abort | PASS | 108 | PASS: 30 completions expected, 30 observed, 18 payload checks |
| ecc_stuck_bit | PASS | 23 | PASS: 333 completions expected, 333 observed, 158 payload checks |
| fragment_prq | PASS | 129 | PASS: 1531 completions expected, 1531 observed, 983 payload checks |
| fragment_umq | PASS | 189 | PASS: 1968 completions expected, 1968 observed, 985 payload checks |
| link_drop_mid_message | PASS | 47 | PASS: 88 completions expected, 88 observed, 73 payload checks |
| park_latency | PASS | 16 | PASS: 200 completions expected, 200 observed, 177 payload checks |
| payload_write_before_read | PASS | 25 | PASS: 240 completions expected, 240 observed, 240 payload checks |
| prq_full_refused | PASS | 143 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks |
| refresh_stall | PASS | 21 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_read_burst | PASS | 29 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_write_burst | PASS | 28 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| smoke | PASS | 67 | PASS: 191 completions expected, 191 observed, 155 payload checks |
| umq_full_rendezvous | PASS | 144 | PASS: 1442 completions expected, 1442 observed, 866 payload checks |
| wildcards | PASS | 24 | PASS: 791 completions expected, 791 observed, 466 payload checks |

All 22 cases pass.

## Regression found and withdrawn

The cause was found later and fixed in 475d83b: a frame whose last beat was
read in the cycle the link left RUN was acknowledged but never staged, so
the ASIC never resent it (runs/top/lost_post.md). The SDRAM request register
is back since b353d53. The record below is as it was written before.

The same run at 43b459a failed `burst_r5_outbound_drop`: one post of slice 1
was never given a sequence number by the classifier, so its message stayed
in the UMQ and every later post of that slice carried the number of the one
before it (199 of 200 completions, slice 1 one token in use at the end).
The case was run at the commits between 12af06c and 43b459a:

| Commit | Change | Result |
|---|---|---|
| 12af06c | completion builder offers a completion at its first beat | pass |
| a1a4bf1 | slice timing rework | pass |
| 9976142 | slice declaration order | pass |
| 15b955d | skid register between each SDRAM request queue and its controller | FAIL |
| 141e544, d7391ed, 0a6181d, c274656, 43b459a | later slice, top-level and builder changes | FAIL |
| 43b459a without the classifier's queue bypass (3c5b235) | | FAIL |
| 43b459a without the SDRAM request register | | pass |

The register only delays SDRAM requests by a cycle, so it changes when
payload frames leave and where the outbound link cut of this case falls;
the post is lost on the inbound side. The cause was not found within the
session. The register was taken out again (bdff0fc), which leaves the
routed sdram_clk path of runs/pnr/closure.md open, and the loss is kept in
the known issues until it is explained.

# Whole-chip cases at commit 5a15a54 (earlier record)

Every committed case was run on `tm_top` with Verilator 5.046 through
`tests/top/run_case.sh <case>` (seed 1), from a clean work tree of commit
5a15a54, six cases at a time on one machine. Times are the simulation's wall
time without the build.

| Case | Result | Time (s) | Checker |
|---|---|---|---|
| burst_r5_outbound_drop | PASS | 32 | PASS: 200 completions expected, 200 observed, 200 payload checks |
| collide_ap | PASS | 19 | PASS: 266 completions expected, 266 observed, 217 payload checks |
| collide_apa | PASS | 28 | PASS: 532 completions expected, 532 observed, 416 payload checks |
| collide_pa | PASS | 16 | PASS: 266 completions expected, 266 observed, 203 payload checks |
| collide_pap | PASS | 26 | PASS: 532 completions expected, 532 observed, 440 payload checks |
| core_reset_sync | PASS | 32 | PASS: 155 completions expected, 155 observed, 121 payload checks |
| credit_replay | PASS | 32 | PASS: 150 completions expected, 150 observed, 150 payload checks |
| ecc_append_single | PASS | 112 | PASS: 96 completions expected, 96 observed, 84 payload checks |
| ecc_double_abort | PASS | 99 | PASS: 30 completions expected, 30 observed, 18 payload checks |
| ecc_stuck_bit | PASS | 21 | PASS: 333 completions expected, 333 observed, 158 payload checks |
| fragment_prq | PASS | 107 | PASS: 1531 completions expected, 1531 observed, 983 payload checks |
| fragment_umq | PASS | 159 | PASS: 1968 completions expected, 1968 observed, 985 payload checks |
| link_drop_mid_message | PASS | 39 | PASS: 88 completions expected, 88 observed, 73 payload checks |
| park_latency | PASS | 16 | PASS: 200 completions expected, 200 observed, 177 payload checks |
| payload_write_before_read | PASS | 22 | PASS: 240 completions expected, 240 observed, 240 payload checks |
| prq_full_refused | PASS | 112 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks |
| refresh_stall | PASS | 17 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_read_burst | PASS | 22 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| sdram_reset_write_burst | PASS | 25 | PASS: 96 completions expected, 96 observed, 96 payload checks |
| smoke | PASS | 55 | PASS: 191 completions expected, 191 observed, 155 payload checks |
| umq_full_rendezvous | PASS | 100 | PASS: 1442 completions expected, 1442 observed, 866 payload checks |
| wildcards | PASS | 17 | PASS: 791 completions expected, 791 observed, 466 payload checks |

All 22 cases pass. The three failures of the first runs (below) were fixed by
the MALFORMED sequence number in the classifier (commit a5e88be) and by
taking a payload slot only for an arrival with payload (commit 4852b0d),
which had leaked one slot per zero-byte or rendezvous arrival and stalled
`fragment_umq` at slice sequence 2540.

# First runs


The committed cases were run on `tm_top` with Verilator 5.046 through
`tests/top/run_case.sh <case>` (seed 1; smoke also with seeds 2 and 3), with
the RTL of the checkout at the time of the commit that adds this record.
Wall times are on one core for the simulation, without the build (about
40 s).

| Case | Result | Time | Completions expected / observed |
|---|---|---|---|
| smoke | FAIL, 9 errors (same on seeds 2 and 3); 5 with the 40 us injection wait | 43 s, 63 s | 191 / 189, then 191 / 191 |
| burst_r5_outbound_drop | PASS | 24 s | |
| collide_ap, collide_pa | PASS | 18 s, 11 s | 266 / 266 (ap) |
| collide_apa, collide_pap | PASS | 21 s, 17 s | |
| core_reset_sync | PASS | 21 s | 155 / 155 |
| credit_replay | PASS | 25 s | |
| ecc_append_single, ecc_double_abort, ecc_stuck_bit | PASS, and again with the 40 us injection wait | 37 s, 31 s, 10 s (116 s, 111 s, 24 s with the wait, three runs in parallel) | 30 / 30 (double) |
| fragment_prq | PASS | 127 s | |
| fragment_umq | FAIL, stall | 94 s | 1968 / 762 |
| link_drop_mid_message | PASS (7 drops, 8 link starts) | 35 s | 88 / 88 |
| park_latency, payload_write_before_read | PASS | 12 s, 17 s | |
| prq_full_refused | PASS | 303 s | |
| refresh_stall | PASS (691 refreshes a channel against 16 without stalls) | 21 s | 96 / 96 |
| sdram_reset_read_burst, sdram_reset_write_burst | PASS | 27 s, 25 s | |
| umq_full_rendezvous | PASS | 144 s | |
| wildcards | FAIL, 3 errors | 24 s | 791 / 791 |

## Failures

MALFORMED completions carry 0 in word 6 where the interface chapter asks for
the sequence number that the slice's next operation will receive (5 errors
in smoke, 3 in wildcards):

    FAIL: part 1: wrong fields for C MALFORMED 2 0 0 0 0x00000000 0x2265007a ... 68: seq expected 68 observed 0

The classifier ties its completion's sequence number to zero
(`assign cmp_seq = 16'd0;` in `rtl/classifier/classifier.v`).

In smoke, slice 1 gets one check-bit injection (bit 66) on a UMQ append and
then two injections (bits 2 and 50) armed for the next UMQ append. The entry
with two bits must be lost (UMQ_ECC for message 0x2265007f), but the chip
matches it with the next post, and the entry with the corrected check bit
(0x2265007e) never matches its post. The 150 us wait for the quiet core reset
then gives up at 161 of 163 completions:

    FAIL: part 1: missing C UMQ_ECC 1 1 0 0 0x00000000 0x2265007f ...
    FAIL: part 1: missing C MATCH 1 1 0 64 0x91b70081 0x2265007e ...
    FAIL: part 1: missing C MATCH 1 0 0 0 0x91b70080 0x22650081 ...
    FAIL: part 1: unexpected completion C MATCH 1 1 0 64 0x91b70080 0x2265007f ...

ecc_double_abort, where each double error is armed alone, passes, and so
does the ECC section of smoke run alone. With a 40 us wait between the
acknowledgement of the earlier frames and each injection, smoke shows only
the 5 MALFORMED errors (191 of 191 completions), so the chip appended
message 0x2265007e more than 10 us after its frames were acknowledged and
the double injection landed on it together with bit 66. The testbench now
waits 40 us before every injection (`ecc_settle_us`); why that append took
so long is left to the slice and payload store. The part of smoke after its
core reset passes, and so do the final token counts.

In fragment_umq, slice 2 stops completing at slice sequence 2540. The
matcher stops reading its inbound FIFO, 78 frames (the whole credit window)
stay unacknowledged, the ASIC model resends them 23 times on its replay
timer, and the progress watchdog ends the run after 400 us:

    # watchdog: no progress since 903870000 ps, link_up 1 rx_locked 1 sync_seen 1 queued 511 sent 2282 acked 2204 completions 762 of -1

## Earlier runs

The first smoke run hung in the SYNC exchange: the link layer takes a SYNC
body bit 13 (seen) that the formats chapter still lists as reserved, and runs
only on a SYNC that carries it. The ASIC model now follows the rule that the
link protocol model fixed. The next run showed 30 MALFORMED completions
after a retrain while both sides answered every SYNC of the other in RUN, so
that SYNC frames bounced between them without end. The ASIC model now
answers a SYNC in RUN only when it has sent none for 1,000 words, and the
spurious MALFORMED completions are gone; the link layer's rule of answering
every SYNC in RUN is still open.

## Checks seen failing

Besides the design faults above, each check of the chip testbench was seen
to fail once on a bad input. A copy of `sdram_ctrl` with tRFC cut from 9 to 3
cycles stops refresh_stall at its first refresh with the SDRAM model's tRFC
error. An Icarus build with the match slices replaced by port stubs reports
unknown link, SDRAM and alert outputs at 60 us (groups 0x1f4) and then its
time limit. The progress watchdog ended fragment_umq as shown. The checks of
the ASIC model itself are shown failing by `tests/top/run_selftest.sh`.

## Not run

The four-state Icarus run does not build: `rtl/slice/match_queue.v` line 182
uses `free_count` and `rtl/slice/match_slice.v` line 199 uses `a_state`
before their declarations, which Icarus rejects. No other case was run on a
synthesized netlist.

## At commit e875797

Every committed case (29) was run on `tm_top` with Verilator 5.046 through
`tests/top/run_case.sh <case>` (seed 1, no stress) in the working tree that
became e875797 (the build's source stamp matches that commit), smoke first
to build, then three cases at a time on three cores of a loaded machine.
All 29 pass in 548 s of wall time. The last two columns come from the ASIC
model's summary: the matcher's replay time-outs and the frames its
transmitter aborted, both counted by the testbench, which the clean-link
check now reads.

| Case | Result | Time (s) | Checker | NAKs received by the ASIC | Matcher time-outs, aborts |
|---|---|---|---|---|---|
| burst_r5_outbound_drop | PASS | 29 | PASS: 200 completions expected, 200 observed, 200 payload checks | 0 | 0, 0 |
| collide_ap | PASS | 17 | PASS: 266 completions expected, 266 observed, 217 payload checks | 0 | 0, 0 |
| collide_apa | PASS | 26 | PASS: 532 completions expected, 532 observed, 416 payload checks | 0 | 0, 0 |
| collide_pa | PASS | 12 | PASS: 266 completions expected, 266 observed, 203 payload checks | 0 | 0, 0 |
| collide_pap | PASS | 19 | PASS: 532 completions expected, 532 observed, 440 payload checks | 0 | 0, 0 |
| core_reset_first | PASS | 19 | PASS: 102 completions expected, 92 observed, 69 payload checks | 0 | 0, 0 |
| core_reset_sync | PASS | 24 | PASS: 155 completions expected, 155 observed, 121 payload checks | 0 | 0, 0 |
| crc_last_frame | PASS | 7 | PASS: 1 completions expected, 1 observed, 0 payload checks | 1 | 0, 0 |
| credit_replay | PASS | 28 | PASS: 150 completions expected, 150 observed, 150 payload checks | 10 | 0, 0 |
| ctrl_reset_traffic | PASS | 17 | PASS: 195 completions expected, 195 observed, 180 payload checks | 0 | 0, 0 |
| ecc_append_single | PASS | 86 | PASS: 96 completions expected, 96 observed, 84 payload checks | 0 | 0, 0 |
| ecc_double_abort | PASS | 79 | PASS: 30 completions expected, 30 observed, 18 payload checks | 0 | 0, 0 |
| ecc_stuck_bit | PASS | 16 | PASS: 333 completions expected, 333 observed, 158 payload checks | 0 | 0, 0 |
| fragment_prq | PASS | 97 | PASS: 1531 completions expected, 1531 observed, 983 payload checks | 0 | 0, 0 |
| fragment_umq | PASS | 139 | PASS: 1968 completions expected, 1968 observed, 985 payload checks | 0 | 0, 0 |
| link_drop_mid_message | PASS | 36 | PASS: 88 completions expected, 88 observed, 73 payload checks | 0 | 0, 0 |
| mixed_burst_drain | PASS | 13 | PASS: 96 completions expected, 96 observed, 88 payload checks | 0 | 0, 0 |
| park_latency | PASS | 12 | PASS: 200 completions expected, 200 observed, 177 payload checks | 0 | 0, 0 |
| payload_write_before_read | PASS | 17 | PASS: 240 completions expected, 240 observed, 240 payload checks | 0 | 0, 0 |
| prq_full_refused | PASS | 111 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks | 0 | 0, 0 |
| refresh_stall | PASS | 14 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| rx_reset_traffic | PASS | 34 | PASS: 195 completions expected, 195 observed, 169 payload checks | 0 | 0, 0 |
| sdram_reset_read_burst | PASS | 22 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| sdram_reset_traffic | PASS | 35 | PASS: 190 completions expected, 190 observed, 174 payload checks | 0 | 0, 0 |
| sdram_reset_write_burst | PASS | 23 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| smoke | PASS | 63 | PASS: 191 completions expected, 191 observed, 155 payload checks | 2 | 0, 0 |
| tx_reset_traffic | PASS | 48 | PASS: 189 completions expected, 189 observed, 172 payload checks | 0 | 0, 0 |
| umq_full_rendezvous | PASS | 121 | PASS: 1442 completions expected, 1442 observed, 866 payload checks | 0 | 0, 0 |
| wildcards | PASS | 24 | PASS: 791 completions expected, 791 observed, 466 payload checks | 0 | 0, 0 |

## At commit 8f868f0

8f868f0 merges the outbound cut-through and PAYLOAD pacing with the
transmitter frame rule and the NAK on a bad frame. Every committed case (29)
was run on `tm_top` with Verilator 5.046 through `tests/top/run_case.sh`
(seed 1, no stress) in a work tree of that commit, smoke first to build,
then six cases at a time beside other simulations. All 29 pass. Columns as
in the section above.

| Case | Result | Time (s) | Checker | NAKs received by the ASIC | Matcher time-outs, aborts |
|---|---|---|---|---|---|
| burst_r5_outbound_drop | PASS | 32 | PASS: 200 completions expected, 200 observed, 200 payload checks | 0 | 0, 0 |
| collide_ap | PASS | 20 | PASS: 266 completions expected, 266 observed, 217 payload checks | 0 | 0, 0 |
| collide_apa | PASS | 29 | PASS: 532 completions expected, 532 observed, 416 payload checks | 0 | 0, 0 |
| collide_pa | PASS | 16 | PASS: 266 completions expected, 266 observed, 203 payload checks | 0 | 0, 0 |
| collide_pap | PASS | 22 | PASS: 532 completions expected, 532 observed, 440 payload checks | 0 | 0, 0 |
| core_reset_first | PASS | 23 | note: part 1: 10 completions lost to the busy core reset (allowed) | 0 | 0, 0 |
| core_reset_sync | PASS | 26 | PASS: 155 completions expected, 155 observed, 121 payload checks | 0 | 0, 0 |
| crc_last_frame | PASS | 8 | PASS: 1 completions expected, 1 observed, 0 payload checks | 1 | 0, 0 |
| credit_replay | PASS | 39 | PASS: 150 completions expected, 150 observed, 150 payload checks | 10 | 0, 0 |
| ctrl_reset_traffic | PASS | 20 | PASS: 195 completions expected, 195 observed, 180 payload checks | 0 | 0, 0 |
| ecc_append_single | PASS | 125 | PASS: 96 completions expected, 96 observed, 84 payload checks | 0 | 0, 0 |
| ecc_double_abort | PASS | 114 | PASS: 30 completions expected, 30 observed, 18 payload checks | 0 | 0, 0 |
| ecc_stuck_bit | PASS | 23 | PASS: 333 completions expected, 333 observed, 158 payload checks | 0 | 0, 0 |
| fragment_prq | PASS | 142 | PASS: 1531 completions expected, 1531 observed, 983 payload checks | 0 | 0, 0 |
| fragment_umq | PASS | 209 | PASS: 1968 completions expected, 1968 observed, 985 payload checks | 0 | 0, 0 |
| link_drop_mid_message | PASS | 53 | PASS: 88 completions expected, 88 observed, 73 payload checks | 0 | 0, 0 |
| mixed_burst_drain | PASS | 16 | PASS: 96 completions expected, 96 observed, 88 payload checks | 0 | 0, 0 |
| park_latency | PASS | 15 | PASS: 200 completions expected, 200 observed, 177 payload checks | 0 | 0, 0 |
| payload_write_before_read | PASS | 22 | PASS: 240 completions expected, 240 observed, 240 payload checks | 0 | 0, 0 |
| prq_full_refused | PASS | 181 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks | 0 | 0, 0 |
| refresh_stall | PASS | 23 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| rx_reset_traffic | PASS | 51 | PASS: 195 completions expected, 195 observed, 169 payload checks | 0 | 0, 0 |
| sdram_reset_read_burst | PASS | 30 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| sdram_reset_traffic | PASS | 45 | PASS: 190 completions expected, 190 observed, 174 payload checks | 0 | 0, 0 |
| sdram_reset_write_burst | PASS | 30 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| smoke | PASS | 66 | PASS: 191 completions expected, 191 observed, 155 payload checks | 2 | 0, 0 |
| tx_reset_traffic | PASS | 63 | PASS: 189 completions expected, 189 observed, 172 payload checks | 0 | 0, 0 |
| umq_full_rendezvous | PASS | 181 | PASS: 1442 completions expected, 1442 observed, 866 payload checks | 0 | 0, 0 |
| wildcards | PASS | 29 | PASS: 791 completions expected, 791 observed, 466 payload checks | 0 | 0, 0 |

## At commit 11ccd3c

11ccd3c adds the slice's row-table area reduction to 8f868f0. The 29 cases
ran as at 8f868f0, six at a time beside other simulations. All 29 pass, and
the completions and NAK counts equal those of 8f868f0 case by case.

| Case | Result | Time (s) | Checker | NAKs received by the ASIC | Matcher time-outs, aborts |
|---|---|---|---|---|---|
| burst_r5_outbound_drop | PASS | 36 | PASS: 200 completions expected, 200 observed, 200 payload checks | 0 | 0, 0 |
| collide_ap | PASS | 21 | PASS: 266 completions expected, 266 observed, 217 payload checks | 0 | 0, 0 |
| collide_apa | PASS | 33 | PASS: 532 completions expected, 532 observed, 416 payload checks | 0 | 0, 0 |
| collide_pa | PASS | 17 | PASS: 266 completions expected, 266 observed, 203 payload checks | 0 | 0, 0 |
| collide_pap | PASS | 26 | PASS: 532 completions expected, 532 observed, 440 payload checks | 0 | 0, 0 |
| core_reset_first | PASS | 25 | note: part 1: 10 completions lost to the busy core reset (allowed) | 0 | 0, 0 |
| core_reset_sync | PASS | 29 | PASS: 155 completions expected, 155 observed, 121 payload checks | 0 | 0, 0 |
| crc_last_frame | PASS | 9 | PASS: 1 completions expected, 1 observed, 0 payload checks | 1 | 0, 0 |
| credit_replay | PASS | 40 | PASS: 150 completions expected, 150 observed, 150 payload checks | 10 | 0, 0 |
| ctrl_reset_traffic | PASS | 21 | PASS: 195 completions expected, 195 observed, 180 payload checks | 0 | 0, 0 |
| ecc_append_single | PASS | 129 | PASS: 96 completions expected, 96 observed, 84 payload checks | 0 | 0, 0 |
| ecc_double_abort | PASS | 116 | PASS: 30 completions expected, 30 observed, 18 payload checks | 0 | 0, 0 |
| ecc_stuck_bit | PASS | 23 | PASS: 333 completions expected, 333 observed, 158 payload checks | 0 | 0, 0 |
| fragment_prq | PASS | 138 | PASS: 1531 completions expected, 1531 observed, 983 payload checks | 0 | 0, 0 |
| fragment_umq | PASS | 195 | PASS: 1968 completions expected, 1968 observed, 985 payload checks | 0 | 0, 0 |
| link_drop_mid_message | PASS | 49 | PASS: 88 completions expected, 88 observed, 73 payload checks | 0 | 0, 0 |
| mixed_burst_drain | PASS | 19 | PASS: 96 completions expected, 96 observed, 88 payload checks | 0 | 0, 0 |
| park_latency | PASS | 17 | PASS: 200 completions expected, 200 observed, 177 payload checks | 0 | 0, 0 |
| payload_write_before_read | PASS | 24 | PASS: 240 completions expected, 240 observed, 240 payload checks | 0 | 0, 0 |
| prq_full_refused | PASS | 152 | PASS: 2092 completions expected, 2092 observed, 1660 payload checks | 0 | 0, 0 |
| refresh_stall | PASS | 21 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| rx_reset_traffic | PASS | 47 | PASS: 195 completions expected, 195 observed, 169 payload checks | 0 | 0, 0 |
| sdram_reset_read_burst | PASS | 31 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| sdram_reset_traffic | PASS | 43 | PASS: 190 completions expected, 190 observed, 174 payload checks | 0 | 0, 0 |
| sdram_reset_write_burst | PASS | 28 | PASS: 96 completions expected, 96 observed, 96 payload checks | 0 | 0, 0 |
| smoke | PASS | 68 | PASS: 191 completions expected, 191 observed, 155 payload checks | 2 | 0, 0 |
| tx_reset_traffic | PASS | 47 | PASS: 189 completions expected, 189 observed, 172 payload checks | 0 | 0, 0 |
| umq_full_rendezvous | PASS | 139 | PASS: 1442 completions expected, 1442 observed, 866 payload checks | 0 | 0, 0 |
| wildcards | PASS | 25 | PASS: 791 completions expected, 791 observed, 466 payload checks | 0 | 0, 0 |
