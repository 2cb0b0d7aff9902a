Registers and host port
=======================

The host reaches the matcher through a SPI port on the 50 MHz control clock.
The ``control`` unit in the ctrl domain decodes SPI frames, holds the
ctrl-domain registers, runs the flash bridge and generates the soft-reset
pulses. Registers at word addresses 0x0100 to 0x0FFF belong to ``core_regs``
in the core domain and are reached through the register-bus handshake
described in the formats chapter. ``core_regs`` holds the configuration of
the core units, the event counters and the error log.

Every register is 32 bits wide and has a 16-bit word address. Bits not
listed read as zero and are ignored on write. Addresses not listed read as
zero and ignore writes, and so does every address from 0x1000 up.

SPI frames
----------

The host is the master and uses SPI mode 0 (SCK idle low, data sampled on the
rising edge). A frame starts when ``spi_cs_n`` falls and ends when it rises.
All fields are sent most significant bit first.

.. list-table:: Frame format
   :header-rows: 1

   * - Bits
     - Write frame (MOSI)
     - Read frame (MOSI)
     - Read frame (MISO)
   * - 1 to 8
     - command 0x01
     - command 0x02
     - zero
   * - 9 to 24
     - word address
     - word address
     - zero
   * - 25 to 32
     - data bits 31:24
     - dummy byte, ignored
     - zero
   * - 33 to 56
     - data bits 23:0
     - ignored
     - data bits 31:8
   * - 57 to 64
     -
     - ignored
     - data bits 7:0

A write takes effect on the 56th rising edge. A read is decoded on the 24th
rising edge and its word is taken on the 32nd. Rising edges after the last
bit of a frame are ignored and MISO stays low. SCK, MOSI and ``spi_cs_n``
pass through two-flop synchronizers, and no logic is clocked by SCK. The
synchronizers are never reset, so after a ctrl reset the port sees only
levels sampled from the pins.

.. list-table:: Frame outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - CS rises before the last bit of a frame (56 for a write, 64 for a
       read, or before the command byte is complete)
     - A write is not performed. STATUS.FRAME_ERROR is set. A frame without
       any SCK edge is ignored and sets nothing.
   * - Command byte other than 0x01 or 0x02
     - The rest of the frame is ignored, MISO stays low and
       STATUS.COMMAND_ERROR is set.
   * - Core register read not answered by the 32nd rising edge
     - The frame returns 0xDEADBEEF and STATUS.LATE is set. The access still
       completes in the core and its data is dropped.
   * - Core register access while an earlier core access is still
       outstanding
     - The access waits for the earlier one. If another access is already
       waiting, the new one is dropped (a read returns 0xDEADBEEF) and
       STATUS.LATE is set.
   * - Core register access while the core register bus is not ready
       (core in reset or aligning after it)
     - A read returns 0xDEADC0DE, a write is dropped, and STATUS.REFUSED is
       set. An access already issued when the core enters reset is treated
       the same way.
   * - ``spi_cs_n`` already low when the ctrl reset ends
     - That frame is skipped whole. It writes nothing and sets no STATUS
       bit, and the port starts with the next falling edge of ``spi_cs_n``.

A core read is issued after the 24th rising edge and must be complete by the
32nd, which leaves 8 SCK periods (640 ns at 12.5 MHz). The handshake takes
about 2 ctrl cycles to issue, 2 to 3 core cycles to synchronize the request,
6 core cycles in ``core_regs`` and 2 to 3 ctrl cycles to synchronize the
acknowledgement, about 190 ns in all, so a read is late only when the core
clock stops or the core is held busy. A write to SNAPSHOT or to a counter
takes up to 98 core cycles (1.09 us) in ``core_regs`` instead of 6 (see
Counters). The next access of the host port is issued at least 2.08 us
after such a write (the end of the frame, 80 ns of CS high and 24 SCK
periods), so it never waits for it.

Timing
~~~~~~

The limits follow from the synchronizers. T is the ctrl clock period (20 ns).
Figures marked as assumed are board properties that the host must check.

.. list-table:: Host port timing
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - SCK frequency
     -
     - 12.5 MHz
     - T/4
   * - SCK high time, SCK low time
     - 40 ns
     -
     - 2T, so every level is sampled at least twice
   * - CS falling to first SCK rising edge
     - 60 ns
     -
     - 3T
   * - Last SCK rising edge to CS rising
     - 60 ns
     -
     - 3T
   * - CS high time between frames
     - 80 ns
     -
     - 4T
   * - MOSI setup to SCK rising edge
     - 20 ns
     -
     - T
   * - MOSI hold after SCK rising edge
     - 40 ns
     -
     - 2T, met by a mode 0 master that changes MOSI on the falling edge
   * - MISO change after SCK rising edge
     - 40 ns
     - 60 ns + t\ :sub:`CO`
     - MISO is updated 2 to 3 T after each rising edge, for the bit sampled
       on the next rising edge
   * - MISO setup at the host, 12.5 MHz
     - 20 ns - t\ :sub:`CO` - t\ :sub:`board`
     -
     - t\ :sub:`CO` about 6 ns and t\ :sub:`board` below 4 ns are assumed,
       which leaves 10 ns

MISO changes one rising edge ahead of the bit that the host samples, not on
the falling edge, because at 12.5 MHz the synchronizer delay (up to 3T) is
longer than the low half of SCK.

Ctrl-domain registers
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x544D0001
     - device and version code
   * - 0x0001
     - SCRATCH
     - RW
     - 0
     - 31:0 free for the host
   * - 0x0002
     - STATUS
     - R, W1C
     - see fields
     - 0 core/ctrl PLL locked, 1 SDRAM PLL locked, 2 transmit PLL locked,
       4 link up, 8 rx in reset, 9 tx in reset, 10 sdram in reset, 11 core
       in reset, 12 core register bus ready, 16 LATE, 17 REFUSED, 18
       FRAME_ERROR, 19 COMMAND_ERROR (bits 16 to 19 are sticky and cleared
       by writing 1)
   * - 0x0003
     - ALERT_CAUSE
     - R, W1C
     - 0
     - 0 LOG_PENDING (error log not empty), 1 LOG_LOST (ERRLOG_LOST not
       zero), 2 LINK_LOST (sticky, link went down), 3 PLL_UNLOCK (sticky, a
       PLL lost lock), 4 ACCESS_FAULT (any of STATUS bits 16 to 19), 5
       FLASH_DONE (sticky, the flash bridge finished or refused a command);
       writing 1 clears bits 2, 3 and 5
   * - 0x0004
     - ALERT_MASK
     - RW
     - 0
     - 5:0 a set bit masks the cause of the same bit
   * - 0x0005
     - SOFT_RESET
     - W, R
     - 0
     - a write with bit *d* set pulses the reset of domain *d* (0 rx, 1 tx,
       2 sdram, 3 core, 4 ctrl); a read returns the pulses in progress
   * - 0x0010
     - FLASH_COMMAND
     - RW
     - 0
     - 7:0 opcode, 8 address phase, 9 dummy byte, 10 read (1, flash to
       buffer) or write (0, buffer to flash), 24:16 data length in bytes (0
       to 256); a write starts the command, a read returns the last command
       written while idle
   * - 0x0011
     - FLASH_ADDRESS
     - RW
     - 0
     - 23:0 flash byte address sent in the address phase
   * - 0x0012
     - FLASH_STATUS
     - R, W1C
     - 0
     - 0 BUSY, 1 DONE, 2 REFUSED, 3 COLLISION, 8 UNLOCKED (bits 1 to 3 are
       sticky and cleared by writing 1)
   * - 0x0013
     - FLASH_UNLOCK
     - RW
     - 0
     - writing 0x474F4C44 unlocks the bridge (every opcode at every
       address), any other value locks it; 0 reads the lock state (1
       unlocked)
   * - 0x0040 to 0x007F
     - FLASH_BUFFER
     - RW
     - undefined
     - 256-byte page buffer, byte 4\ *w* + *k* in bits 8\ *k* + 7 to
       8\ *k* of word *w*

STATUS reads 0x00001007 after reset with all PLLs locked and the link down.
``alert_n`` is asserted (low) while any ALERT_CAUSE bit is set whose
ALERT_MASK bit is clear.

Soft resets
~~~~~~~~~~~

A write to SOFT_RESET holds ``soft_reset_req[d]`` high for exactly 64 ctrl
cycles (1.28 us) for each bit *d* set. The reset generator asserts the
domain's reset from that level and releases it through the domain's reset
synchronizer. The five pulse timers are cleared only by the board reset, not
by the ctrl reset, so the ctrl pulse keeps running through the ctrl reset
that it causes and ends on time. No core access is issued from the cycle in
which a ctrl reset is ordered. After the ctrl reset every ctrl register,
flag and the flash bridge are back at their reset values, the flash is
deselected and locked, and a SPI frame in progress is skipped.

Core-domain registers
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - HIGH_WATERMARK
     - RW
     - 768
     - 10:0 rendezvous high watermark, tokens
   * - 0x0101
     - LOW_WATERMARK
     - RW
     - 512
     - 10:0 rendezvous low watermark, tokens
   * - 0x0102
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - 15:0 replay timeout, core cycles
   * - 0x0103
     - SCRUB_ENABLE
     - RW
     - 0
     - 0 scrubbing on, all slices
   * - 0x0104
     - SCRUB_INTERVAL
     - RW
     - 1024
     - 15:0 scrub interval, core cycles
   * - 0x0105
     - ECC_INJECT
     - RW
     - 0
     - 6:0 bit, 8 store (0 PRQ, 1 UMQ), 13:12 slice, 16 sticky; a write
       pulses ``ecc_inject_valid`` of the named slice for one cycle
   * - 0x0108
     - SNAPSHOT
     - W, R
     - 0
     - a write copies every counter into its shadow; 15:0 reads the number
       of snapshots since the core reset
   * - 0x0110
     - LINK_STATUS
     - R
     -
     - 0 link up, 7:4 rendezvous state per slice
   * - 0x0111
     - TIMESTAMP
     - R
     - 0
     - core cycles since the core reset, wraps
   * - 0x0112
     - PAYLOAD_BLOCKS
     - R
     -
     - 6:0 classifier payload blocks in use
   * - 0x0114 + *s*
     - TOKENS_IN_USE\_\ *s*
     - R
     -
     - 10:0 arrival tokens in use, slice *s*
   * - 0x0118 + *s*
     - QUEUE_COUNT\_\ *s*
     - R
     -
     - 11:0 PRQ entries, 26:16 UMQ entries, slice *s*
   * - 0x011C + *s*
     - FREE_ROWS\_\ *s*
     - R
     -
     - 8:0 free PRQ rows, 24:16 free UMQ rows, slice *s*
   * - 0x0120
     - ERRLOG_STATUS
     - R
     - 0
     - 6:0 entries held (0 to 64), 8 full
   * - 0x0121
     - ERRLOG_LOST
     - RW
     - 0
     - 31:0 entries lost since the last write, wraps
   * - 0x0122
     - ERRLOG_POP
     - W
     -
     - a write moves the oldest entry into ERRLOG_CODE, ERRLOG_INFO and
       ERRLOG_TIME
   * - 0x0123
     - ERRLOG_CODE
     - R
     - 0
     - 7:0 code, 10:8 source, 31 valid (clear when the pop found the log
       empty)
   * - 0x0124
     - ERRLOG_INFO
     - R
     - 0
     - 31:0 info word of the entry
   * - 0x0125
     - ERRLOG_TIME
     - R
     - 0
     - 31:0 TIMESTAMP when the entry was written into the log
   * - 0x0200 to 0x023F
     - counters
     - RW
     - 0
     - see below

Status registers are sampled when they are read. No core register has a side effect on read, so a late or
repeated read loses nothing.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x0200 + 8\ *s* + 0 to 7
     - slice *s*: ev_post, ev_arrival, ev_match_expected,
       ev_match_unexpected, ev_post_refused, ev_ecc_corrected, ev_ecc_double,
       ev_compact_row
   * - 0x0220 to 0x0228
     - link: ev_crc_error, ev_discard_full, ev_frame_abort, ev_nak_sent,
       ev_nak_received, ev_replay, ev_retrain, ev_duplicate, ev_seq_gap
   * - 0x0230 to 0x0233
     - payload: ev_payload_write, ev_payload_read, ev_payload_lost,
       ev_sdram_reissue

Each counter is 32 bits, counts one-cycle event pulses and wraps modulo
2\ :sup:`32`, so the host takes differences of two snapshots modulo
2\ :sup:`32`. At 3.5 million events a second a counter wraps after about 20
minutes. A pulse is counted in the cycle after it is received.

The counters are held in block RAM, and each has a 6-bit accumulator in
flip-flops. Every 45 core cycles all accumulators are moved at once into a
drain chain and start again from the event counted in that cycle, which is
the drain instant. The chain then delivers one counter per cycle to an
adder that adds it to the RAM word, so all 45 are drained before the next
instant. An accumulator gathers at most 45 events between two instants (one
per cycle), and a 6-bit accumulator, which steps as a linear-feedback shift
register through 63 states, holds them. At each drain instant the RAM words
are the exact counts of that instant.

A read of a counter address returns its shadow. A write to SNAPSHOT takes
effect at the next drain instant, at most 45 core cycles after the write.
The drain that follows writes every counter's count of that instant into
its shadow as well as into its RAM word, so a set of counters read after one
snapshot is consistent whatever the time the reads take. The write is
acknowledged when the last shadow is written, so the access takes up to 98
core cycles in ``core_regs``.

A write to a counter address takes effect at the next drain instant in the
same way and is acknowledged after the same time. It loads the counter,
which is seen after the next snapshot. The events counted up to that instant
are replaced, and the event counted in the cycle of the instant is added to
the written value, so writing *n* while the input pulses every cycle leaves
*n* + 1 at the instant. For ERRLOG_LOST the same rule applies in the cycle
of the write itself.

Error log
~~~~~~~~~

The log is a FIFO of 64 entries of {code, info, timestamp, source}. Up to
8 sources report on ``err_valid[i]``, ``err_code[8i+7:8i]`` and
``err_info[32i+31:32i]``, one pulse per error. Each source has one holding
register. Every cycle the lowest-numbered source with a held entry writes it
into the log, so simultaneous reports enter in source order, one per cycle.
An entry is lost, and ERRLOG_LOST is incremented, when the log is full (the
entries already in the log are kept) or when a source reports again while
its holding register is still waiting. The timestamp is TIMESTAMP in the
cycle the entry enters the log, at most 7 cycles after the report.

To read the log the host writes ERRLOG_POP and then reads ERRLOG_CODE,
ERRLOG_INFO and ERRLOG_TIME, until ERRLOG_CODE bit 31 reads 0.

Core reset
~~~~~~~~~~

A core reset returns every core register and counter to its reset value and
empties the log. ``core_regs`` raises ``creg_ready`` 8 core cycles after its
reset ends, after setting its acknowledgement equal to the request, so a
request that arrived during the reset is dropped, never executed late. The
acknowledgement and the read data are cleared only by the board reset, so a
core reset alone never shows the ctrl side a false acknowledgement. The
request and its held fields are likewise cleared only by the board reset, so
a ctrl reset alone never repeats or cancels an access already handed over.

Flash bridge
------------

The configuration flash (128 Mbit, W25Q128 class, single I/O) is driven by
the bridge through ``flash_cs_n``, ``flash_mosi`` and ``flash_miso``, and its
clock through the USRMCLK primitive on the dedicated CCLK pin. The bridge
runs SCK at 12.5 MHz (ctrl clock / 4) in mode 0 and samples MISO in the
middle of the high phase. ``flash_hold_n`` is always high. ``flash_wp_n``
follows the unlock state, low while the bridge is locked, so a status
register protected by SRP cannot be written.

A write to FLASH_COMMAND while idle runs one transaction: CS low, the
opcode, three address bytes from FLASH_ADDRESS if bit 8 is set, one zero
byte if bit 9 is set, then *length* data bytes, then CS high for at least
8 ctrl cycles. In a read (bit 10 set) the data bytes are taken from MISO
into the buffer from byte 0, while MOSI stays low. In a write they are sent
from the buffer from byte 0. FLASH_STATUS.DONE is set at the end and
ALERT_CAUSE.FLASH_DONE with it. A new command clears none of the sticky
FLASH_STATUS bits, so the host writes them with 1 before a command whose
outcome it polls.

.. list-table:: Typical commands
   :header-rows: 1

   * - Operation
     - FLASH_COMMAND
     - Notes
   * - JEDEC id
     - 0x0003049F
     - buffer word 0 holds the three id bytes
   * - Read 256 bytes
     - 0x01000503
     - FLASH_ADDRESS first
   * - Read status register 1
     - 0x00010405
     - buffer byte 0, bit 0 is BUSY
   * - Write enable
     - 0x00000006
     - before every program or erase
   * - Page program 256 bytes
     - 0x01000102
     - buffer filled first, FLASH_ADDRESS page aligned
   * - Sector erase 4 KB
     - 0x00000120
     - FLASH_ADDRESS in the sector

Program and erase end when the flash's BUSY bit clears, which the host polls
with read status commands. The bridge does not wait for it.

Flash layout and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Range
     - Content
     - While locked
   * - 0x000000 to 0x3FFFFF
     - upgrade image, the image the device boots first
     - program and erase accepted
   * - 0x400000 to 0x7FFFFF
     - golden image
     - protected
   * - 0x800000 to 0xFFEFFF
     - unused
     - protected
   * - 0xFFF000 to 0xFFFFFF
     - jump record to the golden image (at 0xFFFF00)
     - protected

The device falls back to the golden image through the jump record, so the
golden region and the jump sector are both protected. The layout and the
reasons for it are given in the specification (Flash layout and bridge).

While the bridge is locked a command is accepted only if its opcode is one
of 0x03, 0x0B, 0x05, 0x35, 0x15, 0x9F, 0x90, 0x4B, 0x5A, 0xAB, 0x06 and 0x04,
or if it is 0x02, 0x20, 0x52 or 0xD8 with the address phase and an address
below 0x400000. Every other opcode, chip erase and status register writes
included, needs the unlock. A length above 256 is always refused. A refused
command never selects the flash, and sets FLASH_STATUS.REFUSED and DONE.

Only the start address is checked. An erase clears the whole aligned block
that holds its address, and 0x400000 is a multiple of every erase size, so
no accepted erase ends above 0x3FFFFF. A 64 KB block erase at any address
from 0x3F0000 to 0x3FFFFF is accepted and clears 0x3F0000 to 0x3FFFFF, and
the same erase at 0x400000 is refused. A page program wraps inside its
256-byte page, so 256 bytes programmed at 0x3FFFF0 fill 0x3FFFF0 to 0x3FFFFF
and then 0x3FFF00 to 0x3FFFEF. FLASH_ADDRESS keeps bits 23:0 of a write, and
the address checked is the address sent, so an erase after a write of
0x01400000 is checked as 0x400000 and refused. A program or erase without
the address phase is refused, because the flash would take its first data
bytes as the address. The check assumes three address bytes. The opcodes
that switch a part to four-byte addresses or load an extended address
register (0xB7, 0xC5) are not listed, so they need the unlock.

The unlock key is 0x474F4C44 (ASCII "GOLD") written to FLASH_UNLOCK. The
unlock stays until another value is written or the ctrl domain is reset.

A write to FLASH_COMMAND or to the buffer while BUSY is set is dropped and
sets FLASH_STATUS.COLLISION. Reads of the buffer while busy return the
bytes written so far. A ctrl reset during a transaction raises CS at once,
so the flash ignores the cut command.

Ports
-----

.. list-table:: ``control`` (ctrl domain unless stated)
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ctrl_clk, ctrl_rst
     - in
     - 1, 1
     - clock and domain reset
   * - chip_rst
     - in
     - 1
     - board reset, asynchronous; clears the soft-reset timers and the
       register-bus request
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1
     - host port pins, asynchronous
   * - spi_miso
     - out
     - 1
     - host port data out, low outside read data
   * - alert_n
     - out
     - 1
     - active-low interrupt
   * - flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n
     - out
     - 1
     - flash pins (the flash clock leaves through USRMCLK)
   * - flash_miso
     - in
     - 1
     - flash data in
   * - pll_core_lock, pll_sdram_lock, pll_tx_lock, link_up
     - in
     - 1
     - asynchronous levels, synchronized here
   * - rx_rst, tx_rst, sdram_rst, core_rst
     - in
     - 1
     - domain resets, asynchronous levels for STATUS
   * - log_pending, log_overflow
     - in
     - 1
     - core-domain levels from ``core_regs``
   * - soft_reset_req
     - out
     - 5
     - reset request per domain (rx, tx, sdram, core, ctrl), flop outputs
   * - creg_req, creg_write, creg_addr, creg_wdata
     - out
     - 1, 1, 12, 32
     - register-bus request
   * - creg_ack, creg_rdata, creg_ready
     - in
     - 1, 32, 1
     - register-bus answer (core domain)

.. list-table:: ``core_regs`` (core domain unless stated)
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - core_clk, core_rst
     - in
     - 1, 1
     - clock and domain reset
   * - chip_rst
     - in
     - 1
     - board reset, asynchronous; clears creg_ack and creg_rdata
   * - creg_req, creg_write, creg_addr, creg_wdata
     - in
     - 1, 1, 12, 32
     - register-bus request (ctrl domain)
   * - creg_ack, creg_rdata, creg_ready
     - out
     - 1, 32, 1
     - register-bus answer
   * - log_pending, log_overflow
     - out
     - 1
     - error log not empty, ERRLOG_LOST not zero
   * - ev_post, ev_arrival, ev_match_expected, ev_match_unexpected,
       ev_post_refused, ev_ecc_corrected, ev_ecc_double, ev_compact_row
     - in
     - 4 each
     - slice events, bit *s* for slice *s*
   * - ev_crc_error, ev_discard_full, ev_frame_abort, ev_nak_sent,
       ev_nak_received, ev_replay, ev_retrain, ev_duplicate, ev_seq_gap
     - in
     - 1 each
     - link events
   * - ev_payload_write, ev_payload_read, ev_payload_lost, ev_sdram_reissue
     - in
     - 1 each
     - payload store events
   * - link_up, rendezvous_state
     - in
     - 1, 4
     - link status
   * - tokens_in_use_0 to tokens_in_use_3
     - in
     - 11 each
     - tokens in use per slice
   * - prq_count, umq_count
     - in
     - 48, 44
     - slice *s* in bits 12\ *s* + 11 to 12\ *s*, and 11\ *s* + 10 to 11\ *s*
   * - prq_free_rows, umq_free_rows
     - in
     - 36, 36
     - slice *s* in bits 9\ *s* + 8 to 9\ *s*
   * - pb_blocks_in_use
     - in
     - 7
     - classifier payload blocks in use
   * - err_valid, err_code, err_info
     - in
     - 8, 64, 256
     - error reports, source *i* in slice *i* of each
   * - high_watermark, low_watermark
     - out
     - 11, 11
     - link layer configuration
   * - replay_timeout
     - out
     - 16
     - link layer configuration
   * - scrub_enable, scrub_interval
     - out
     - 1, 16
     - slice configuration, shared by the four slices
   * - ecc_inject_valid
     - out
     - 4
     - one-cycle pulse, bit *s* for slice *s*
   * - ecc_inject_store, ecc_inject_bit, ecc_inject_sticky
     - out
     - 1, 7, 1
     - held from the last ECC_INJECT write, shared by the four slices
