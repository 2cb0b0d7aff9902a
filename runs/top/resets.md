# Resets of one domain at the top level

Each domain reset is pulsed alone through SOFT_RESET from the SPI port, with
traffic on both links, and the chip is checked against the reference model.
The testbench and its reset modes are described in tests/top/README.rst
(Resets of one domain). The results are from the RTL of bdff0fc with the
bench of f2bde85: every committed case through `tests/top/run_cases.sh`
(seed 1, no stress, Verilator 5.046) and the stress runs of
runs/top/stress.md.

## Domain and case

| Domain | Alone in mid-traffic | Access in the first cycle after the reset | Result |
|---|---|---|---|
| rx | rx_reset_traffic (three busy resets), smoke (one reset between records) | rx_reset_traffic (three first resets, six inbound frames started in the first word after an rx reset ends) | seed 1 pass; stress seeds 1 to 11: 7 pass, 1, 2, 6 and 10 fail |
| tx | tx_reset_traffic (three busy resets), smoke | no input of the tx domain can be reached from outside; tx_reset_traffic reports whether the core was offering a frame when the reset ended | seed 1 FAIL; stress seeds 1 to 11: 1, 4 and 11 pass, eight fail; smoke fails on stress seed 9 after its tx reset |
| sdram | sdram_reset_traffic (three busy resets), sdram_reset_write_burst, sdram_reset_read_burst, smoke | sdram_reset_traffic keeps payload requests waiting across each reset | every case passes on seed 1 and on stress seeds 1 to 11 |
| core | core_reset_sync (busy reset), core_reset_first | core_reset_first, register reads across the reset; the earliest lands a few hundred ns after it, never in its first cycle | both pass on seed 1 and on stress seeds 1 to 11 |
| ctrl | ctrl_reset_traffic (three busy resets), smoke | ctrl_reset_traffic, a SPI read of ID from the first ctrl cycle after each of three resets | passes on seed 1 and on stress seeds 1 to 11 |

In every case the port monitors check that no transfer crosses the watched
point of the domain while it is in reset or in the first cycle after it.
None fired in any stress run or in the 28 cases of this record. The first transfer after a soft reset
follows about 6,850 rx cycles (46 us) after an rx reset and about 6,590 tx
cycles (44 us) after a tx reset, which is the time the link takes to train
again, and 12,522 sdram cycles (100 us) after an sdram reset, which is the
controllers' power-up wait. Once, in tx_reset_traffic, a tx reset ended
while the core was still offering a frame, and the outbound FIFO took it 18
tx cycles later.

## What was seen

The faults below were found by these cases. None of the RTL was changed.

tx_reset_traffic fails without stress. From the fifth of its six tx resets
on, 42 well-formed posts and arrivals complete as MALFORMED and the later
completions of each slice carry sequence numbers below the model's (197
completions for 189 expected, 228 frames replayed). Under stress it fails
on eight of eleven seeds, on some already after one or two resets, and seed
7 stops: the matcher leaves 78 frames unacknowledged and the run ends on
the 400 us progress watchdog.

    FAIL: case: wrong fields for C MATCH 2 1 0 100 0x32780067 0x94ac0061 0x00000002 0x0001 0x986f 0x00000064 50: seq expected 50 observed 49

smoke, whose one tx reset is blocking, fails the same way on stress seed 9
(77 MALFORMED completions). rx_reset_traffic passes without stress and
fails on stress seeds 1, 2, 6 and 10 with the same kind of fault:
operations lost and two to four MALFORMED completions of well-formed
messages after an rx reset.

mixed_burst_drain fails without any reset or link event. A receive stored
by mixed traffic is held through a burst of 48 unexpected 256-byte messages
and their posts, and the arrival that should take it in the drain never
completes (95 of 96 completions, one token of slice 0 still in use). The
ASIC model timed out once in that run and replayed the whole credit window
of 78 frames. The first versions of rx_reset_traffic, tx_reset_traffic and
ctrl_reset_traffic (generator seeds 51, 52 and 54) lost an operation in the
same way with their resets taken out, and so did generator seed 57 of the
three tried next. To test the resets on traffic that passes without them,
the reset cases now drain the mixed traffic before each burst, and rx and
tx take generator seeds 56 and 58. The failing traffic of seed 54 is kept
as mixed_burst_drain.

Every failure above and the post lost by burst_r5_outbound_drop under
stress (runs/top/stress.md) shows operations that the slices never number
around a restart or a replay of the inbound link. They may have one cause.

By reading: the clocks and resets chapter says that an rx reset flushes the
inbound frame FIFO and loses the frames committed but not read, while
`link_rx` ties the FIFO's write-side reset to 0 and keeps committed frames
readable through a retrain. The cases pass either way, because the ASIC
resends every frame that was not acknowledged, but the chapter and the RTL
disagree.

The SDRAM models first failed sdram_reset_traffic with "more than eight
refreshes postponed" 440 us into the run. Each sdram reset makes both
controllers repeat their 100 us power-up wait without refresh, and two
resets 20 us apart left the models' count of postponed refreshes above
eight. The chapter allows such a lapse up to the payload store's limit, so
the bench now tells the models to expect the gap from the reset until both
controllers are initialised, and the models restart their count there. The
per-row retention check stays on.

ctrl_reset_traffic passes, but like mixed_burst_drain its run shows one
replay time-out with 78 frames replayed and no link event, so the matcher
stopped acknowledging for 20 us under this traffic.

| Case | Seed 1 | Stress seeds 1 to 11 pass |
|---|---|---|
| rx_reset_traffic | pass | 7 |
| tx_reset_traffic | FAIL, 42 MALFORMED | 3 (seed 7 stops) |
| sdram_reset_traffic | pass | 11 |
| ctrl_reset_traffic | pass | 11 |
| core_reset_first | pass | 11 |
| core_reset_sync | pass | 11 |
| sdram_reset_write_burst, sdram_reset_read_burst | pass | 11 each |
| smoke | pass | 10 (seed 9 fails after its tx reset) |
| mixed_burst_drain | FAIL, 95 of 96 | not run under stress |

The failing cases stay in tests/cases and are listed here and in
runs/top/stress.md.

## Checks seen failing

Each new check was run once on a copy of the bench of 9bfcfa8 with a bad
input, on ctrl_reset_traffic and core_reset_first, and each failed the run:

| Bad input | Check and first error line |
|---|---|
| the rx transfer seen by the port monitor also set by `rx_rst` | `tb_top: ERROR t=1867 rx transfer in reset or in the cycle after it` |
| the ID read after a ctrl reset started 500 ns into the reset, so its chip select is already low when the reset ends | `tb_top: ERROR t=138201003 ID read in the first cycle after a ctrl reset (0x0)`, on each of the three resets, as the registers chapter expects for a skipped frame |
| the expected HIGH_WATERMARK value 769 in place of 768 | `tb_top: ERROR t=69541000 core register read across a core reset (0x300)` |

The SDRAM models' count of postponed refreshes was seen failing on the real
design before the gap was expected (above). That it still fails after the
gap of an sdram reset was not shown with a planted fault.

## Not covered

The first cycle of the core and tx domains cannot be reached from the pins.
rx and tx are reset with the core and train again afterwards, and a SPI
register read reaches the core about 2 us after its frame starts, so the
core's first cycles see no transfer from outside. The tx domain has no
input pin and the core offers it no frame until the link has trained again,
except when the reset ends before the core has taken the link down (seen
once in tx_reset_traffic, when the first transfer followed 18 tx cycles
after the release). The sdram domain is reached only through the payload
store. A reset during PLL loss of lock was not tested.
