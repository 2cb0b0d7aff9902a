.. _clocks_resets:

Clocks, resets and crossings
============================

The matcher runs in five clock domains. The link clocks come from the ASIC
or are generated beside the link banks, and they drift against the 25 MHz
board reference, so every domain is treated as asynchronous to every other.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - Clock
     - Frequency
     - Source
     - Loads
   * - rx_sclk
     - 150 MHz
     - forwarded 300 MHz link clock on PCLKT6_1, ECLKSYNCB, CLKDIVF divide
       by 2
     - link receiver, write side of the inbound frame FIFO
   * - tx_sclk
     - 150 MHz
     - PLL C CLKOP (300 MHz) on the bank 3 edge clock through ECLKSYNCB,
       CLKDIVF divide by 2
     - link transmitter, read side of the outbound frame FIFO
   * - sdram_clk
     - 125 MHz
     - PLL B CLKOP
     - both SDRAM controllers
   * - core_clk
     - 90 MHz
     - PLL A CLKOP
     - link layer, classifier, slices, payload store, completion builder,
       core register block
   * - ctrl_clk
     - 50 MHz
     - PLL A CLKOS
     - SPI host port, flash bridge, control side of the register handshake

The edge clocks (rx_eclk and tx_eclk, 300 MHz) drive only the IDDRX2F and
ODDRX2F gearing of banks 6 and 3.

PLL settings
~~~~~~~~~~~~

The 25 MHz LVCMOS33 reference enters on the ULC GPLL input of bank 0 and
feeds PLL A directly. PLL B and PLL C take the same reference from the
primary clock network. The output frequency is
f\ :sub:`ref` x CLKFB_DIV / CLKI_DIV with CLKOP as feedback, and the VCO
runs at the CLKOP frequency times CLKOP_DIV.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOS_DIV
     - VCO
     - Outputs
   * - A
     - upper left
     - 5
     - 18
     - 5
     - 9
     - 450 MHz
     - CLKOP 90 MHz core_clk, CLKOS 50 MHz ctrl_clk
   * - B
     - upper right
     - 1
     - 5
     - 5
     - 5
     - 625 MHz
     - CLKOP 125 MHz sdram_clk, CLKOS 125 MHz shifted for the two
       forwarded SDRAM clocks
   * - C
     - lower right
     - 1
     - 12
     - 2
     - unused
     - 600 MHz
     - CLKOP 300 MHz tx_eclk for bank 3

Every VCO lies inside the ECP5 range of 400 to 800 MHz. The phase of PLL B
CLKOS is set by the SDRAM interface budget in the I/O timing chapter and is
applied through the CLKOS phase settings (coarse steps of one VCO period,
1.6 ns or 72 degrees of the 125 MHz output, and fine steps of one eighth of
that).

The forwarded SDRAM clocks leave through ODDRX1F cells clocked by CLKOS with
data inputs tied to 1 and 0, so each clock pin has the same output path as
the command and data pins it accompanies.

The inbound link clock is a 300 MHz DDR clock forwarded by the ASIC. It
drives ECLKSYNCB of bank 6 through the PCLK input's dedicated path, and
CLKDIVF produces rx_sclk. No PLL is used on the receive side, so rx_sclk
stops when the ASIC stops its clock, and ``rx_link_up`` would then hold its
last value. The core domain must therefore watch a toggle that the receiver
flips every rx cycle, and treat the link as down when the toggle has not
changed for a watchdog time of at most 64 core cycles.

Resets
------

Each domain has its own active-high reset, asserted asynchronously and
released on its own clock through a three-stage ``reset_sync``. The reset
generator asserts a domain reset for any of:

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
   * - all
     - chip reset (board reset pin, power-on hold on the reference clock)
   * - core
     - PLL A not locked, soft reset of the core domain
   * - ctrl
     - PLL A not locked, soft reset of the control domain
   * - sdram
     - PLL B not locked, soft reset of the sdram domain
   * - tx
     - PLL C not locked, soft reset of the tx domain, retrain, core reset
   * - rx
     - soft reset of the rx domain, retrain, core reset

The soft resets are register bits described in the Registers chapter. A
core reset also resets rx and tx, because the link layer state they serve is
gone (see below).

Every unit takes its domain reset through a ``reset_stage`` of its own, one
flip-flop that is set asynchronously by the domain reset and released on the
unit's clock, so no reset net with thousands of loads crosses the die. The
payload store has three core stages (shared logic and the core side of each
SDRAM channel) and two sdram stages. Every stage of the core, sdram and tx
domains releases in the same cycle, one cycle after the domain reset, so the
units of a domain still leave reset together. Inside the receiver the lanes
take one rx stage and the framer a second one, a cycle later.

The SDRAM controllers tell a chip reset from a reset of their domain alone
by the chip reset, taken through a ``reset_sync`` of its own on sdram_clk
(``sdram_chip_rst``). It sets a flag in each controller that no domain reset
clears, only the end of the 100 µs power-up wait, and the controller makes
the wait only while the flag is set. Each controller's reset stage is
released at least one cycle after this synchronizer, so a chip reset always
gets the whole wait.

Only a chip reset clears the pointers of a crossing FIFO directly. A reset
of one domain first stops the other side of every crossing it takes part in
and waits for that side's acknowledgement, then each side clears its own
pointer, and both restart once both are out of reset. The flushing
asynchronous FIFO in the common cells implements this with a four-state
gray-coded flush state on each side (run, stop, cleared, release), so the
far side never compares against a pointer that moved while it was still
reading. While a FIFO is not running, ``wr_ready`` and ``rd_valid`` are low
on both sides, and so is every port behind it.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Stores and payloads
     - Link state
     - Ports and crossings
   * - rx
     - untouched
     - link down. Frames committed to the inbound FIFO stay there and are
       read by the core as usual, because an rx reset never resets the
       FIFO's write side. The frame being received is aborted uncommitted
       and sent again by the ASIC after retraining. Sequence numbers,
       credits, tokens and the replay buffer are kept.
     - no ACK, NAK or SYNC pulse reaches the core while rx is in reset.
       ``rx_link_up`` is low.
   * - tx
     - untouched
     - link down. Frames in the outbound FIFO are lost. They are still in
       the replay buffer and are sent again from the ASIC's next expected
       number after retraining.
     - outbound FIFO flushed, ``txf_ready`` low until it runs again.
   * - sdram
     - UMQ entries and their slots are kept. A stop within the payload
       store's lapse limit (30 ms) keeps every payload. A longer stop marks
       every payload written before it as lost, and each match that later
       releases one gets PAYLOAD_LOST.
     - untouched
     - command and return FIFOs of both channels flushed. The payload
       store keeps every request and its data until the channel reports it
       done, discards partial read data, and reissues unfinished requests
       in their original order. ``pw_ready``
       and ``pr_ready`` follow the payload store's own queue space.
   * - core
     - PRQ, UMQ, payload slot free lists, classifier blocks and operation
       queues cleared. SDRAM contents are abandoned.
     - rx and tx are reset with the core. Sequence numbers, credits, tokens,
       rendezvous state and the replay buffer restart. After training, the
       matcher's SYNC frames carry the state-lost flag until the ASIC's
       SYNC has been received. Both ends restart sequence numbers at 0
       and the ASIC reissues or fails every operation still outstanding.
     - every crossing with a core side is flushed. A register access in
       flight from the control domain is aborted and reported failed.
   * - ctrl
     - untouched
     - untouched
     - the SPI transaction in progress is lost and the flash bridge
       releases the flash chip select. Core registers, counters and the
       error log keep their contents. The register handshake is
       resynchronized without performing an access.

After any domain reset the first transfer that a port accepts is a normal
transfer. A port never accepts a transfer while its own logic or the logic
behind its crossing is in reset or flushing, and a transfer offered in the
first cycle after the reset ends waits until the crossing runs again.

The whole-chip cases below pulse each domain reset alone through
SOFT_RESET with traffic on both links, and port monitors fail any transfer
that crosses a domain's watched point while it is in reset or in the first
cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - Alone in mid-traffic
     - Access in the first cycle after the reset
   * - rx
     - ``rx_reset_traffic`` (three resets), ``smoke``
     - ``rx_reset_traffic``: inbound frames started in the first word after
       an rx reset ends
   * - tx
     - ``tx_reset_traffic`` (three resets), ``smoke``
     - no tx input can be reached from the pins. ``tx_reset_traffic``
       reports whether the core offered a frame when the reset ended
   * - sdram
     - ``sdram_reset_traffic``, ``sdram_reset_write_burst``,
       ``sdram_reset_read_burst``, ``smoke``
     - ``sdram_reset_traffic`` keeps payload requests waiting across each
       reset
   * - core
     - ``core_reset_sync``, ``core_reset_first``
     - ``core_reset_first`` reads core registers across the reset. The
       earliest read lands a few hundred ns after it, not in its first cycle
   * - ctrl
     - ``ctrl_reset_traffic`` (three resets), ``smoke``
     - ``ctrl_reset_traffic`` reads ID from the first ctrl cycle after each
       reset. ``spi_reset_sweep`` lets a frame's chip select fall 80 ns to
       1.5 us after the reset write in 20 ns steps, up to 1.9 us in 100 ns
       steps, and 19 and 1 ns before and 1 to 21 ns after the reset end

Crossings
---------

Every signal that leaves its domain does so through one of the instances
below. A routed-delay check bounds each of them (the data path of a FIFO
crossing to one period of the faster clock, synchronizer inputs to one
period of the destination clock).

.. list-table::
   :header-rows: 1
   :widths: 28 14 38 20

   * - Crossing
     - Domains
     - Mechanism
     - Behaviour across a reset of either side
   * - inbound frame FIFO, 1,024 beats of 64 bits
     - rx to core
     - ``async_fifo`` with commit. The write pointer is published only
       after the frame's CRC word checks, and a bad frame is abandoned with
       ``wr_abort``, so only whole good frames cross.
     - flushed. Unread frames are resent by go-back-N.
   * - acknowledgement, NAK and SYNC crossing
     - rx to core
     - held-value handshake for the latest ``ack_seq``, toggle pulse for
       NAK, held-value handshake for the SYNC word. Never waits for the
       frame FIFO. Acknowledgements are cumulative, so a superseded value
       may be skipped. A NAK or SYNC is never lost while both sides run.
     - a side in reset sends nothing. The core ignores the crossing until
       ``rx_link_up`` rises again.
   * - receiver event pulses (``ev_crc_error``, ``ev_discard_full``,
       ``ev_frame_abort``) and ``rx_bad_frame``
     - rx to core
     - a 4-bit gray-coded count per event, ``sync_bit`` on the core side,
       one pulse per step. ``rx_bad_frame`` is the OR of the CRC and abort
       pulses, registered.
     - events during a reset are not counted
   * - outbound frame FIFO, 64-bit beats
     - core to tx
     - ``async_fifo`` without commit. The write pointer is published in the
       cycle of its write.
     - flushed. The replay buffer resends the frames.
   * - training request and lock status (``tx_train``, ``tx_rx_locked``)
     - core to tx
     - ``sync_bit``. The core holds ``tx_train`` high from its reset until
       it releases training.
     - levels resynchronize
   * - command FIFO of each channel, 512 x 33 bits
     - core to sdram
     - ``async_fifo``, request headers and write words
     - flushed. The core reissues from its own copy.
   * - return FIFO of each channel, 512 x 33 bits
     - sdram to core
     - ``async_fifo``, read words and the DONE and INIT reports
     - flushed. Partial read data is discarded and requests without DONE
       are reissued.
   * - register access
     - ctrl and core
     - request toggle with address and data held stable, acknowledge toggle
       with read data held stable
     - both sides synchronize the other side's reset. The core realigns
       its seen toggle to the request toggle at the end of a ctrl reset,
       and the control side aborts an outstanding access when the core is
       reset.
   * - counter and status snapshot
     - core to ctrl
     - the same handshake. The core copies the counters and status into a
       holding register on request, and the control side reads the holding
       register.
     - as the register access
   * - rx clock activity toggle
     - rx to core
     - ``sync_bit``, watched by the receiver's core-side control
       (``link_rx_ctrl``) for a stopped inbound clock
     - the link is down while the toggle is still
   * - PLL lock, ``rx_link_up``, domain resets and soft-reset requests
     - any
     - ``sync_bit`` two-flop synchronizers, ``reset_sync`` for resets
     - levels resynchronize

``pulse_sync``, a common cell that ``tm_top`` does not instantiate, passes
one pulse for each input pulse spaced at least 2 source and 3 destination
cycles apart, and both of its sides must be reset together.

A gray-coded pointer moves by one per clock, so the inbound FIFO publishes a
committed frame one beat per rx cycle. Because the reader takes one beat per
core cycle, which is the slower of the two, this adds no time to a frame's
crossing.

Crossing FIFO
~~~~~~~~~~~~~

Each side of ``async_fifo`` keeps its own binary pointer and publishes it
as a gray-coded register, which the other side takes through a two-flop
``sync_bit``. The read side compares its own gray pointer with the
synchronized write pointer directly and reads the memory into a register of
its own, from which the word moves into a two-word output queue whose head
is ``rd_data``. ``rd_valid`` rises at the fourth read-clock edge after the
write pointer is published. The block RAM's clock-to-out (4.3 ns without
its output register) ends at a register inside the FIFO, and ``rd_ready``
only steers the output queue. A fetch from the memory waits for room among
the three words held outside it, never for ``rd_ready``. The read pointer
counts these words as read, so the writer sees their entries free as soon
as they leave the memory.

The write side derives ``wr_free`` and the full flag in two register
stages. The first takes the difference of the write pointer and the
synchronized read pointer, and the second subtracts it from the limit
together with the write made in the same cycle as the difference. Writes
are therefore seen with the same lag as by a one-step count, and reads one
write cycle later. Because the read pointer never moves backwards while both
sides run, the two-stage count is never larger than the one-step count, so
no user can overrun the FIFO on it. The rule that every user relies on is:

* at every write-clock edge while the write side runs, ``wr_free`` is at
  most the depth less the words written and not yet fetched, less one.

The FIFO single-side reset bench (``make test-fifo``) checks this rule on
every edge, and every simulation of the RTL stops on a write into an entry
the read side has not fetched. Copies of the FIFO whose count omits the
write in flight, or whose full flag has no margin, fail these checks.

Routed delay of the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings below leave a flip-flop or a RAM of the sending domain and
end at the first flip-flop of a synchronizer or at the FIFO's read
register. The routed-delay check bounds these paths, and the placement
keeps each one short. Only the core-to-tx paths have been traced one by
one in a placement of the chip.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Crossing
     - Source and destination
     - What keeps the path short
   * - FIFO pointers and flush states
     - gray pointer or state register to the first synchronizer flop
     - the link FIFOs lie in their link unit's region. The SDRAM queues'
       pointers cross 30 to 60 columns between the middle band and the
       controllers, well within the 8 ns sdram period
   * - inbound frame FIFO data
     - block RAM write port (rx) to its read port (core) inside one DP16KD
     - no fabric wire between the domains
   * - SDRAM request and return FIFO data
     - block RAM write port to its read port inside one DP16KD, at the ends
       of EBR row 46
     - no fabric wire between the domains
   * - outbound frame FIFO data
     - distributed RAM written on the core clock, read into the FIFO's
       tx-side read register
     - RAM and read register lie in the transmitter's region
   * - training request and lock status
     - second of two core-clock registers inside the transmitter to the tx
       synchronizer
     - both in the transmitter's region. The long wire from the link layer
       and the receiver ends at the first core-clock register
   * - acknowledgement, NAK and SYNC crossing, event pulses, activity toggle
     - rx-side hold and toggle registers to core-side synchronizers
     - both in the receiver's region
   * - register access and counter snapshot
     - held request, address and data registers to the other side's
       synchronizers
     - ctrl_clk has a period of 20 ns, so the placement is left free

The training request and the lock status were first taken into the tx
synchronizer straight from core-clock logic. The lock status comes from the
receiver at the left edge of the die, and nextpnr can pack the LUT that
drives it with the synchronizer's first flop, which the region rules then
leave beside the receiver, so the crossing or the synchronizer itself runs
across the die. The two registers inside the transmitter end the long path
on the core clock, where it has 11.1 ns.

Exempted crossings
~~~~~~~~~~~~~~~~~~

Only the paths of the exemption list below are left out of the routed-delay
bound. Each one names a source clock, a destination clock and the nets that
may carry the path into the asynchronous set or reset (LSR) of the
destination's flip-flops. The list is kept in
``constraints/crossing_exemptions.csv``, which the crossing check reads.

.. csv-table::
   :file: ../constraints/crossing_exemptions.csv
   :header-rows: 1

The only logic of the reference clock domain is the power-on hold, the board
reset synchronizer and the start sequence of PLL C. Their outputs reach the
other domains only through the chip reset and the domain reset roots, which
set reset synchronizers and reset stages asynchronously. The assertion is
asynchronous by design, and the release is taken again on each domain's own
clock, so the length of the path decides nothing.

The check (``flow/crossings.py``) takes every path of an exempted clock pair
from the placed or routed dump of the run, because nextpnr reports only one
maximum per pair. A path of such a pair is exempted only if it ends at LSR,
on a listed net, of a flip-flop whose set or reset is asynchronous
(``SRMODE`` ``ASYNC``). Every other path of the pair is bounded like any
crossing, and a listed net that no path ends on fails the check as stale.
The check is shown rejecting a synchronous reset on a listed net, an
unlisted data path, a data pin in the list and stale entries on a small
doctored run (``make crossings-selftest``, part of CI).

Two ``sync_bit`` instances of ``tm_top`` (``soft_rx_sync`` and
``tx_rst_sync``) take the chip reset as their asynchronous reset, so their
release is not synchronized to core_clk. This is safe because the data input
of each equals its reset value when the chip reset ends (the soft reset
request is low, and the tx reset is still held by its own synchronizer).
The list covers them through the chip reset net.
