.. _interface:

Interface
=========

This chapter gives what is seen at the matcher's pins and registers, in
enough detail to verify the design from outside. Formats of words, frames,
messages and completions are in :doc:`formats`, and the register map is in
the Registers chapter.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Standard
     - Function
   * - ``ref_clk_25``
     - in
     - LVCMOS33
     - 25 MHz board reference
   * - ``board_rst_n``
     - in
     - LVCMOS33
     - chip reset, active low
   * - ``lnk_in_clk``, ``lnk_in_frame``, ``lnk_in_data[7:0]``
     - in
     - LVDS, 100 ohm
     - inbound link, 600 Mb/s per lane, 300 MHz forwarded DDR clock
   * - ``lnk_out_clk``, ``lnk_out_frame``, ``lnk_out_data[7:0]``
     - out
     - LVDS
     - outbound link, same format
   * - ``sda_*``, ``sdb_*``
     - both
     - LVCMOS33
     - SDRAM channels A and B (clock, CKE, CS#, RAS#, CAS#, WE#, BA[1:0],
       A[11:0], DQM[3:0], DQ[31:0])
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - both
     - LVCMOS33
     - SPI host port to the registers
   * - ``alert_n``
     - out
     - LVCMOS33
     - interrupt to the host, active low
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``,
       ``flash_hold_n``
     - both
     - LVCMOS33
     - configuration flash after configuration (clock through USRMCLK)

Pin states
~~~~~~~~~~

Every output is driven at all times, none is tri-stated except the SDRAM
data pins, and ``board_rst_n`` has the pin's pull-up.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Pins
     - While the domain that drives them is in reset
     - Idle, out of reset
   * - ``lnk_out_*``
     - tx reset: IDLE at once, so a frame on the wire is aborted at the
       partner. The forwarded clock keeps running once PLL C is locked and
       its start sequence has ended.
     - training blocks while the link is down, otherwise IDLE between
       frames
   * - ``sda_*``, ``sdb_*``
     - NOP (CS# high, CKE high), DQ not driven, forwarded clock running
     - NOP or auto refresh, DQ driven only during write bursts
   * - ``spi_miso``
     - low
     - low except during the data bits of a read frame
   * - ``alert_n``
     - high (ctrl reset)
     - low while any ALERT_CAUSE bit is set whose ALERT_MASK bit is clear
   * - ``flash_cs_n``, ``flash_mosi``
     - high and low, the flash is deselected at once
     - high and low between bridge commands
   * - ``flash_wp_n``, ``flash_hold_n``
     - low (locked) and high
     - the unlock state, and high


Matching rules
--------------

A post matches an arrival when their contexts are equal, the post's source
is 0xFFFF or equal to the arrival's, and the post's tag has bit 31 set or
equals the arrival's tag. The slice of an operation is the XOR fold of its
16-bit context into two bits (:doc:`formats`, section Slices). Every slice
numbers its operations from 0 after a core reset with a 16-bit sequence
number that wraps.

The Python reference model defines the outcome. Its rules are the
verification contract:

1. The completions of a slice equal those of processing its operations one
   at a time in slice sequence order. An arrival takes the oldest posted
   receive that matches it. A post takes the oldest unexpected message that
   matches it. Otherwise the operation is stored (appended as the youngest
   of its queue) or, for a post at the limit, refused.
2. Every arrival and every post gets exactly one completion. A matched pair
   shares one MATCH completion. A post that is stored gets its completion
   when an arrival matches it, and an arrival that is stored gets its
   completion when a post matches it.
3. The order of completions across slices is free.
4. Within a slice the order of completions is free, but the contents of
   every completion are fixed by rule 1. The PAYLOAD frames of a slice
   follow the order in which that slice's CMPL frames were sent.
5. Operations of different contexts never match, even when their contexts
   share a slice.

Completion contents
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 15 15 15 15

   * - Case
     - Status
     - Unexpected
     - Handle, message id
     - Tag, context, source
     - Length, bytes
     - Sequence
   * - arrival meets a stored receive
     - MATCH
     - 0
     - receive's handle, arrival's id
     - the arrival's
     - message length, eager bytes
     - the arrival's
   * - post meets a stored unexpected message
     - MATCH
     - 1
     - post's handle, message's id
     - the arrival's
     - message length, eager bytes
     - the post's
   * - post refused at the limit
     - POST_REFUSED
     - 0
     - post's handle, 0
     - the post's
     - buffer length, 0
     - the post's
   * - stored receive lost to a double error
     - PRQ_ECC
     - 0
     - receive's handle, 0
     - the post's
     - buffer length, 0
     - the post's
   * - stored message lost to a double error
     - UMQ_ECC
     - 1
     - 0, message id
     - the arrival's
     - message length, 0
     - the arrival's
   * - match whose unexpected payload was lost
     - PAYLOAD_LOST
     - 1
     - post's handle, message's id
     - the arrival's
     - message length, 0
     - the post's
   * - malformed message
     - MALFORMED
     - 0
     - handle or id as received, 0 for the other
     - as received
     - as received, 0
     - next sequence number of the slice

The UMQ descriptor of a stored eager message keeps its payload bytes and not
its message length, and that of a stored rendezvous message keeps the low 31
bits of its length (:doc:`formats`, section Store slots). The length word of
a completion for a stored message therefore reports the payload bytes of an
eager message and the low 31 bits of a rendezvous length. For well-formed
eager traffic the message length equals the payload bytes.

A post with any source and an exact tag, or with an exact source and any
tag, is an ordinary receive and matches as stated above.

The rendezvous flag is set whenever the completion names a rendezvous
arrival. A rendezvous arrival has no payload bytes. A MATCH completion of an
eager arrival is followed by its payload bytes in PAYLOAD frames of its
slice. The completion's word 6 for a matched pair is the sequence number of
the younger of the two, so the stored operation's number is never reported.

Limits and flow control
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Seen as
   * - a slice holds at most 2,032 posted receives
     - a post that finds no unexpected message while its slice holds 2,032
       receives gets POST_REFUSED and is not stored. A post that matches a
       stored message is never refused.
   * - a slice has 1,016 arrival tokens
     - the ASIC sends no arrival to a slice with 1,016 arrivals outstanding.
       The matcher counts arrivals delivered minus arrival completions sent.
   * - rendezvous state
     - bit *s* of the LINK body rises when slice *s* has more than
       ``high_watermark`` tokens in use and falls when it has fewer than
       ``low_watermark``. Between the two it holds.
   * - frame credits
     - every outbound LINK frame carries the highest inbound sequence
       number the ASIC may send, R + 78 with R the last frame delivered in
       order
   * - inbound frame that finds the FIFO full
     - discarded without a NAK, resent after the gap of a later frame or
       the ASIC's replay timer, counted as
       ``ev_discard_full``

Where requests meet
-------------------

The outcomes below are fixed. Where the order is free, every allowed order
gives completions that satisfy the model rules above.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - post and arrival of one slice that match each other, in the same
       cycle or a few cycles apart
     - decided by slice sequence order alone, whatever their timing in the
       pipes. The older is stored only if nothing older matched it, and the
       pair then shares exactly one MATCH completion. Never two, never
       none.
   * - two arrivals that both match one stored receive
     - the older arrival takes it. The younger takes the next oldest
       matching receive or is stored.
   * - two posts that both match one stored unexpected message
     - the older post takes it. The younger takes the next oldest matching
       message, is stored or is refused.
   * - arrival A1, post P, arrival A2 with equal keys (and P, A, P)
     - A1 is stored, P matches A1 and A2 is stored. P never completes twice,
       and A2 never pairs with P. For P1, A, P2 the arrival matches P1 and
       P2 is stored.
   * - arrival that matches a post refused at the limit, or an entry lost
       to a double error
     - no match. Only stored entries are found.
   * - ECC write-back or scrub write-back against a commit, append or
       compaction write to the same slot
     - the commit, append or compaction wins and the write-back is dropped.
       Completions are unchanged. Each corrected read counts once in
       ``ev_ecc_corrected``.
   * - compaction against append
     - never the same row (compaction leaves the tail row alone). Age order
       is kept, so completions are unchanged.
   * - SDRAM write against read of one slot
     - the read always returns the bytes written. A message is visible to
       posts only after its write was accepted, and the requests of a slot
       execute in acceptance order.
   * - completions of different slices on the outbound link
     - order free. A CMPL frame waits on the wire behind at most the
       PAYLOAD frame issued last and what the link still owed when that
       frame started, less than 6 link words as the completion builder
       counts them (:doc:`formats`, Completion builder), besides other
       CMPL, LINK, NAK and SYNC frames.
   * - host write to a counter against its events
     - the write takes effect at the next drain instant, at most 45 core
       cycles after it. The events counted up to that instant are replaced
       and the event of the instant's own cycle is added, so a counter
       pulsed every cycle holds the written value plus one. The written
       value is seen after the next snapshot (Registers, Counters).
   * - SNAPSHOT write against counter events
     - every shadow takes the exact count of one drain instant, at most 45
       core cycles after the write. An event in the instant's own cycle is
       in the next snapshot, not this one. Counters read between two
       snapshots never mix instants.
   * - host write to ERRLOG_LOST against a lost entry in the same cycle
     - the written value plus the entries lost in that cycle
   * - write of 1 to clear a sticky bit (STATUS 16 to 19, ALERT_CAUSE 2, 3
       and 5, FLASH_STATUS 1 to 3) in the cycle that sets it again
     - the bit stays set. The event is never lost.
   * - ERRLOG_POP while the only entry is entering the log
     - the pop finds the log empty (ERRLOG_CODE bit 31 reads 0) and the
       entry stays for the next pop
   * - error reports from several sources in the same cycle
     - logged in source order, one a cycle, each with its own TIMESTAMP
   * - SOFT_RESET write for a domain whose pulse is still running
     - the pulse is extended to 64 ctrl cycles after the later write. One
       reset is seen, not two.
   * - two SPI accesses
     - executed one at a time in the order of their chip-select periods.
       A core access that finds an earlier one outstanding waits for it,
       and a third is dropped (Registers, Frame outcomes).
   * - flash program or erase at or above 0x400000 while the bridge is
       locked
     - refused. The flash is never selected, FLASH_STATUS.REFUSED and DONE
       are set, and so is ALERT_CAUSE.FLASH_DONE. Only the start address
       is checked, and no accepted erase reaches the golden region
       (Registers, Flash layout and protection).
   * - FLASH_COMMAND or buffer write while the bridge is busy
     - dropped. FLASH_STATUS.COLLISION is set and the command in progress
       is not disturbed.
   * - payload requests of several slices and the completion builder in the
       same cycle
     - accepted one at a time, round robin over slices 0 to 3 and the
       completion builder, at most one every other core cycle, into one
       queue. Every payload is striped over both channels, and both
       channels execute the queue in acceptance order, so no request
       overtakes another on either channel. A write waits while a read of
       its slot is queued.
   * - retrain, or a loss of the link, with frames in flight
     - inbound frames already committed to the inbound FIFO are delivered.
       A frame cut by the retrain is never committed and is resent after
       the SYNC exchange. An outbound frame in progress is finished before
       training starts, and every unacknowledged outbound frame is resent
       from the ASIC's next expected number, so no operation or
       completion is lost or processed twice.

Resets
------

A reset of one domain alone has the effects listed in :doc:`clocks_resets`
(section Reset of one domain alone). Seen from outside:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - Reset in mid-traffic
     - Access in the first cycle after the reset ends
   * - rx
     - the link goes down and retrains. The matcher's SYNC carries its next
       expected number, and the ASIC resends from there. Every posted and
       unexpected entry survives. No operation is lost or processed twice.
     - an inbound frame sent before training completes is not received
       (the link is down). The first frame after the SYNC exchange is
       delivered normally.
   * - tx
     - as rx. Outbound frames not yet acknowledged are sent again from the
       ASIC's next expected number, and duplicates are discarded by the
       ASIC.
     - as rx
   * - sdram
     - no completion is lost or duplicated. Completions that need SDRAM
       payloads wait until the channels run again. A stop longer than the
       lapse limit (30 ms, 2,700,000 core cycles) turns the matches of
       payloads written before it into PAYLOAD_LOST completions.
     - a payload write or read offered to the payload store is accepted
       when it has room and executed after the reissued requests. SDRAM
       pins show NOP (CS# high, CKE high) while the domain is in reset.
   * - core
     - the link goes down. Every stored entry and every payload is
       discarded, and the ASIC is told through the state-lost flag. No
       completion is sent for operations outstanding at the reset. The
       ASIC reissues or fails them. Sequence numbers restart at 0.
     - the link trains first, so no operation reaches the core until the
       SYNC exchange. A register access that starts before the register
       handshake has resynchronized (a few ctrl cycles after the core reset
       ends) is reported failed, as below.
   * - ctrl
     - the SPI transaction in progress is lost, and so is a flash command in
       progress (the chip select rises). Matching and the link are not
       disturbed. Counters keep counting.
     - an SPI frame whose chip select falls in the first ctrl cycle after
       the reset is executed normally. A frame whose chip select was already
       low when the reset ended is skipped.

A register access to the core domain that starts while the core is in
reset, or before its handshake runs again, is not performed and is reported
to the SPI host as refused (see the Registers chapter), and the host may
retry it. An access is never performed twice.
