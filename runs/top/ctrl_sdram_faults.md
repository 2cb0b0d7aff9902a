# SPI frames across a ctrl reset, refused flash commands and the sdram restart

Three whole-chip cases and the SDRAM restart checks of tests/top/README.rst
(SPI frames across a ctrl reset, SDRAM models across an sdram reset) were
run on the RTL of 5ea5696, again after merging the controller changes of
a4c9608 and 1cbebf2 (SPI port, flash bridge) and edd7c62 (SDRAM
controller), and once more after the SPI port change of 03978fa. Every run
is `tests/top/run_case.sh <case>`, seed 1, no stress, Verilator 5.046,
with up to three runs in parallel on a shared machine, so the times are
only a guide.

## SPI frames begun in a ctrl reset

spi_reset_sweep writes SOFT_RESET with the ctrl bit, keeps the chip select
high for 80 ns to 1.9 us and then sends a write of 0x01C0FFEE to
HIGH_WATERMARK with 0x5A behind it. The ctrl reset ended 1,315 ns after the
SOFT_RESET frame. On 5ea5696 every frame whose chip select fell in the
reset was wrong. The port's synchronizers were reset with it (a4c9608
names this), so the port took the frame up from its middle:

| Chip select high (ns) | Outcome on 5ea5696 |
|---|---|
| 80 to 480, 660 to 1,120 | STATUS.COMMAND_ERROR |
| 500 to 560, 1,140 to 1,200 | STATUS.FRAME_ERROR |
| 580 to 640 | SCRATCH := 0xC0FFEE5A (taken eight bits late) |
| 1,220 to 1,300, and 1 and 19 ns before the release | executed |
| from the release on | executed, as required |

    tb_top: sweep frame, chip select high 600 ns, fell -715 ns from the end of the ctrl reset, skip: STATUS 0x00001017 SCRATCH 0xc0ffee5a HIGH_WATERMARK 0x00000300, WRONG
    tb_top: spi_reset_sweep 80 to 1500 ns in steps of 20 ns: 78 frames, 64 begun in the ctrl reset, 14 after it, 64 wrong

With a4c9608 the synchronizers are no longer reset. Every frame whose chip
select fell two or more ctrl cycles before the release is skipped whole,
and every frame from the release on is executed, the four in the first
ctrl cycle after it included. The three frames whose chip select fell in
the last ctrl cycle of the reset (15, 19 and 1 ns before the release) are
still executed, and the case fails on them:

    tb_top: sweep frame, chip select high 1314 ns, fell -1 ns from the end of the ctrl reset, skip: STATUS 0x00001017 SCRATCH 0x00000000 HIGH_WATERMARK 0x000007ee, WRONG
    tb_top: ERROR t=2120156778 frame begun in a ctrl reset was executed (0x7ee)

The same change rewrote the Frame outcomes row to skip only a frame whose
chip select was low one ctrl cycle before the reset ends. The case kept
the rule it was written from (the chip select already low when the reset
ends), which can be met with the synchronized chip select alone: the
second synchronizer stage holds the pin as sampled at the release edge two
cycles after it, so the port can take that sample as the level the frame
started with. 03978fa arms the port on that sample and restores the row.
All 82 frames, the six around the release included, are then right:

    tb_top: spi_reset_sweep 80 to 1500 ns in steps of 20 ns: 78 frames, 64 begun in the ctrl reset, 14 after it, 0 wrong

## Refused flash commands

flash_refused_done sends 17 commands that the locked bridge must refuse and
one length of 257 bytes while unlocked, each followed by reads of
FLASH_STATUS and ALERT_CAUSE, and then permitted commands. On 5ea5696 every
refused command read FLASH_STATUS 0x00000004 (0x00000104 unlocked) against
0x00000006, with ALERT_CAUSE.FLASH_DONE set and the flash not selected, 18
errors in all. The JEDEC id (0x001840EF), write enable, read status (WEL
set) and a 4-byte program at 0x3FFF00 read back as 0xA5C3F00D all passed.
With 1cbebf2 the case passes.

## sdram reset alone

On 5ea5696 both channels keep NOP for 12,502 edges after the end of every
sdram reset, the power-up wait, and each case stops at its first reset
after the power-up:

    %Error: sdram_model.v:265: ... tb_top.sda.violation: 233246.4 ns: no command soon after an sdram reset

With the bound lifted (`--plusarg sdram_restart_ck=20000`) the debt check
alone passed sdram_reset_repeat (in its first version, with four resets
after the power-up), sdram_reset_traffic and sdram_reset_write_burst on
5ea5696. The wait costs 6.4 refresh intervals,
less the two refreshes of the initialization, and the controllers did not
postpone enough afterwards to pass 9. With edd7c62 the first command comes
11 edges after the end of each reset, one inside the bound of 12, and the
cases pass.

These runs used a first version of the model that restarted the refresh
debt at the end of each sdram reset. The committed model keeps the debt
across the reset (d9c8511), because a controller that dropped what it owed
at each reset passes a restarted count however often it is reset, and the
controller now keeps its count across the reset too (239d331). With the
kept debt and the bound lifted, sdram_reset_repeat also passes on the
controller of 5ea5696 (debt at the end of each reset between -5.9 and -7.2
intervals on channel A), because the controllers refresh about twice as
often as the rule asks and the model counts up to 8 refreshes made ahead, so
the first-command check is the one that fails there. The unit bench's run
of aimed resets (runs/top/refresh_across_resets.md) fails a controller that
drops its count. All five sdram cases pass on 239d331 with the kept debt.

Both resets of sdram_reset_write_burst and the first four of
sdram_reset_traffic land in the power-up initialization, before any mode
register set, so the restart checks do not apply to them, and
sdram_reset_write_burst passes on 5ea5696. sdram_reset_repeat waits 167 us
before its first reset for that reason.

## Results

| Case | 5ea5696 | with a4c9608, 1cbebf2, edd7c62 |
|---|---|---|
| spi_reset_sweep | FAIL, 64 of 82 frames wrong (237 s) | FAIL, 3 frames of the last reset cycle executed (246 s with the SPI and flash changes alone, 179 s with all three); pass with 03978fa (214 s) |
| flash_refused_done | FAIL, 18 errors (80 s) | pass (74 s) |
| sdram_reset_repeat | FAIL, no command soon after an sdram reset (23 s) | pass, five resets checked (92 s) |
| sdram_reset_traffic | FAIL, no command soon after an sdram reset (22 s) | pass, two resets checked (32 s) |
| sdram_reset_read_burst | FAIL, no command soon after an sdram reset (20 s) | pass, two resets checked (30 s) |
| sdram_reset_write_burst | pass, both resets in the power-up initialization (27 s) | pass, no reset after the power-up (36 s) |
| smoke | FAIL, no command soon after an sdram reset (34 s) | pass (73 s) |
| ctrl_reset_traffic, refresh_stall, core_reset_first | pass (23, 28, 28 s) | pass (25, 21, 24 s) |

`make test-top` passes with all three changes merged (smoke 67 s and the
abort decoder check), and again with 03978fa (smoke 77 s), where
flash_refused_done (71 s), ctrl_reset_traffic (20 s), core_reset_first
(30 s) and refresh_stall (25 s) pass as well. sdram_reset_repeat passes on
stress seeds 3 and 6 and flash_refused_done on stress seed 7 with edd7c62
and 1cbebf2. In the four-state Icarus run, sdram_reset_read_burst
(149 s), flash_refused_done (493 s) and spi_reset_sweep (1,375 s) pass on
the RTL of 03978fa and edd7c62. The first
Icarus run of flash_refused_done failed its unknown-output check on MISO,
because the JEDEC id read back buffer word 0, whose byte 3 is undefined
after reset; the case now writes that word before the command.

## Checks seen failing on bad inputs

Besides the failures above, each new check was seen to fail on a planted
input in a scratch copy of the testbench: a command driven onto the pins
during an sdram reset (pins not NOP during an sdram reset), an activate
forced right after the end of the reset (activate before initialization),
chip select held high on channel A for 200 us after a reset (more than
eight refreshes postponed), a sweep that never reaches the end of the reset
(no spi_reset_sweep crossed the end of the ctrl reset), sweep frames cut
to 40 bits after the reset (frame begun after a ctrl reset was not
executed), a MISO bit set in the host's sample (MISO not low in a write
frame), and a case that leaves FLASH_STATUS uncleared between commands
(flash selected by a refused command, flash command done without selecting
the flash), and boundary frames aimed 40 ns late (boundary frame missed its
ctrl cycle).
