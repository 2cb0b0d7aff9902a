.. _design_review:

Design review
=============

The plan was reviewed against the requirements before design work began.
Each row gives a failing case worked through the plan, its severity, the
change made (the rules are in :doc:`specification` and the figures in
:doc:`budgets`), and the tests or runs that cover it. Rows R1 to R11 are the
review's findings. Rows S1 to S6 are further cases found while the
specification was written. Rows R12 to R15 come from the review of later
changes: the SYNC running flag and the LINK held flag, the PAYLOAD admission
and cut-through CMPL frames, the transmitter's early frame start, the stream
buffers between the middle band and the slices, the classifier's two buffer
copies, the crossing FIFO's registered free count and the two slice fixes.
Row R16 comes from the trace of the expected-hit latency at depth 64.
Rows R17 to R20 come from the review of the cut-through of every outbound
frame, the PAYLOAD pacing, the transmitter's frame rule, the NAK on a bad
frame and the slice's output multiplexer. Rows R21 to R25 come from a review of the
RTL against the specification's reset, replay and flash rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One slice, equal keys, arrivals and posts in the order A1 P1 A2. A1
       misses and is stored. P1 issued before A1 committed, misses and
       pairs with A1 in flight. A2 issued before P1 committed, misses and
       also pairs with P1. P1 completes twice and A2 is never stored.
       Pairing the other way round, A1 and P1 never match.
     - serious
     - A scan miss waits until every older operation of the other kind has
       committed, then re-scans what was appended after its bound. Only
       stored entries can be found.
     - ``formal/slice.m``, ``collide_apa``, ``collide_pap``,
       ``collide_ap``, ``collide_pa``
   * - R2
     - Arrivals with tags 0 to 3 repeating, all unexpected, and posts for
       tags 0 to 2 only. After 1,024 arrivals and 768 posts every UMQ row
       holds one live entry and no row is free while 768 tokens are. The
       next arrival can be neither stored nor dropped, and stalling it
       blocks the posts that would free rows. Scans of 256 entries spread
       one per row take 256 cycles. The PRQ fails the same way.
     - serious
     - Order-preserving compaction by the owning pipe, with priority when
       free rows run low. The payload slot is named in the descriptor,
       because entries move.
     - ``formal/slice.m``, ``fragment_prq``, ``fragment_umq``; the rate
       run with random hit positions is not written yet (README.md, open
       items)
   * - R3
     - An arrival reads the tail row and finds a single error in slot 1.
       An older post appends into slot 3 of that row. Writing back the
       whole corrected row restores the stale slot 3, and a valid receive
       carries a wrong match word. A hard error also restarts the operation
       forever.
     - serious
     - Correct in line, write back only the slot in error, and drop the
       write-back if the slot was written after it was read. The scrubber
       follows the same rule.
     - ``formal/slice.m``, ``ecc_append_single``, ``ecc_stuck_bit``,
       ``ecc_scrub_single`` (chip and slice bench)
   * - R4
     - The PRQ holds its limit. Post P misses and is refused. A younger
       arrival that matches P, lacking a scan hit, pairs with P, so P gets
       both an error completion and a match.
     - serious
     - Covered by the R1 rule. A re-scan finds only stored entries.
     - ``formal/slice.m``, ``prq_full_refused``, ``ecc_double_abort``
   * - R5
     - 200 unexpected 256-byte messages, then 200 matching posts. Each post
       releases 320 bytes outbound, so the replay buffer is full after
       about 51 posts. The acknowledgements that would free it sit in
       inbound frames behind the remaining posts in the inbound FIFO, which
       is no longer read. An outbound link drop has the same effect.
     - serious
     - Acknowledgements, NAKs and credits are taken from every good frame
       at the receiver and cross on their own path. Frames carrying only
       those fields need no credit and no replay space.
     - ``formal/link.m``, ``burst_r5_outbound_drop``
   * - R6
     - A channel resets with writes queued and two reads for committed
       posts. Popped requests are lost, the UMQ points at stale slots, and
       a half-returned read leaves a completion waiting forever.
     - serious
     - The core keeps each request and its data until done, reissues
       unfinished requests in order, sends a completion only with its whole
       payload, and reports payloads lost to a lapsed refresh with
       PAYLOAD_LOST.
     - ``sdram_reset_write_burst``, ``sdram_reset_read_burst``
   * - R7
     - The outbound link was placed in bank 2. A true LVDS output exists
       only on the A/B pair of a PIO group, and bank 2 has 8 such pairs in
       CABGA554 against 10 needed.
     - serious
     - Outbound link in bank 3 (12 A/B pairs), inbound link in bank 6,
       SDRAM channels in banks 7 and 0 and in banks 1 and 2. The board's
       top and bottom SDRAM placement cannot be met, and the arithmetic is
       recorded in the pin plan.
     - ``pincheck``, ``pnr``
   * - R8
     - Every arrival unexpected, payloads alternating 128 and 0 bytes.
       Slots taken in order put every 128-byte payload on even slots, so a
       slot-parity channel choice loads one channel with 448 MB/s against
       350 MB/s at 70 % while the other idles.
     - serious
     - Every payload is striped over both channels by beat.
     - ``stripe_mix``
   * - R9
     - An older post scans a depth-256 UMQ for 800 ns, and a younger
       arrival that hits at depth 64 waits for it under in-order commit.
       Separately, completions of four slices and a 256-byte release queue
       on the outbound link for about 690 ns. Either passes 1 µs.
     - serious
     - A scan hit commits at once, each pipe takes the oldest operation of
       its own kind, inbound messages carry their header last, and CMPL
       frames of 40 bytes have priority over PAYLOAD frames of at most
       64 bytes.
     - ``latency64``
   * - R10
     - Depth 256 was defined as every operation scanning 256 live entries.
       Bins cannot shorten that, so the upgrade cannot reach 1.6 M pairs/s
       (56 cycles a pair against a 72-cycle UMQ scan).
     - serious
     - Depth 256 means the searched queue holds 256 live entries of the
       communicator and the match is the youngest. The upgrade budget is
       about 34 row reads and 8 cycles an operation.
     - ``rate4``, ``rate1``
   * - R11
     - The plan stated 134 EBR, but its own unit table sums to 132.
     - minor
     - Corrected to 132 of 208.
     - ``pnr`` (utilisation report)
   * - S1
     - One slice with as many tokens as UMQ slots (1,024). The UMQ holds
       1,023 entries with one hole outside the tail row, and the tail row
       is full. Compaction cannot empty a row, the next arrival cannot be
       stored, and the post pipe that would consume entries waits for that
       arrival. The slice hangs. The PRQ at 2,048 posts fails the same way.
     - serious
     - At most 2,032 posted receives and 1,016 tokens per slice, so two
       rows of each store stay free and compaction can always complete.
       Compaction runs before a pipe issues an operation whenever the
       waiting appends could exhaust the free rows.
     - ``formal/slice.m``, ``umq_full_rendezvous``, ``fragment_umq``,
       ``fragment_prq``
   * - S2
     - An arrival misses and is stored while its payload write waits in a
       long channel queue. A post matches it at once and its read reaches
       a channel before the write, so the completion releases stale bytes.
     - serious
     - A UMQ entry becomes visible to the post pipe only after its write has
       been accepted by the payload store, which executes the requests of
       one slot in acceptance order.
     - ``payload_write_before_read``
   * - S3
     - Credits granted as increments: a lost LINK frame leaks its credits
       and the ASIC stalls for good. Frames resent by go-back-N after a NAK
       arrive while the frames they replace are still in the inbound FIFO,
       and the FIFO overflows.
     - serious
     - Credits are an absolute sequence-number limit in every LINK frame,
       repeated periodically. A frame that finds the FIFO without room for
       13 beats is discarded as if its CRC failed and is resent.
       Duplicates are discarded by sequence number in the core.
     - ``formal/link.m``, ``credit_replay``, ``link_drop_mid_message``
   * - S4
     - The core domain is reset alone while the link runs. The core expects
       sequence number 0 while the ASIC continues at 1,500, so every frame
       is discarded, and the ASIC waits for completions of posts that went
       with the PRQ.
     - serious
     - A core reset takes the link down. After training the matcher's SYNC
       carries the state-lost flag, both ends restart sequence numbers,
       credits and tokens, and the ASIC reissues or fails every
       outstanding operation.
     - ``core_reset_sync``, ``formal/link.m``
   * - S5
     - At depth 256 an unexpected arrival waits for an older post whose UMQ
       scan takes 82 cycles. Three younger arrivals of the same slice that
       hit at depth 64 wait behind it in the arrival pipe, and the last one
       completes after more than 1 µs.
     - serious
     - The arrival pipe parks an arrival that missed and lets younger
       arrivals scan. A younger arrival that hits within the parked
       arrival's bound commits at once. One whose hit lies beyond that
       bound, or that misses, waits.
     - ``park_latency``, ``latency64``, ``formal/slice.m``
   * - S6
     - The rx domain is reset alone while the core reads the inbound FIFO.
       The write pointer clears at once, the core's synchronized copy jumps
       by more than one gray step, and the reader takes stale words from
       the memory as a valid frame.
     - serious
     - A reset of one domain first stops the other side of each crossing
       and waits for its acknowledgement, then each side clears its own
       pointer. Only a chip reset clears pointers directly.
     - ``fifo_solo_reset_stale``

   * - R12
     - :doc:`specification` (Outbound frame selection) said that ``link_tx``
       starts a frame only when all its beats are in its ring, so it never
       runs dry, even when the beats of a cut-through frame arrive with
       gaps. Since the early frame start a frame goes out once its second
       beat is in the ring. A 4-beat frame whose third beat reaches the
       transmitter two core cycles late is aborted on the wire, and so is
       every such frame (16 of 16 at pauses of 2, 3 and 4 cycles). The link
       layer paused inside a frame whenever the outbound FIFO reported
       itself full.
     - minor
     - The link layer never pauses inside a frame. ``link_tx`` takes the
       first beat of a frame only while its outbound FIFO has room for
       9 beats and every later beat at once, and the link layer offers a
       frame's beats on consecutive cycles. :doc:`specification` (Outbound
       frame selection) and :doc:`formats` (Link layer to link transmitter)
       state both rules. The abort of a frame that runs dry stays as a fault
       path.
     - ``tests/unit/link/tb_tx_gap.sv`` (the link layer's outbound side held
       back by the transmitter shows no pause and no abort, and fails on the
       old ``link_tx`` with 1,046 pauses; a writer that pauses two or more
       cycles still has its frames aborted); the clean-link check of the
       whole-chip bench counts every transmitter abort
   * - R13
     - The outbound queueing of the depth-64 budget counts one committed
       PAYLOAD frame ahead of an expected hit's CMPL. Under the PAYLOAD
       admission rule, PAYLOAD P1 being read admits PAYLOAD P2 of another
       match. A CMPL that reaches the completion builder's output just
       after P2 started waits behind P2 and then P1 on the wire, which is
       120 ns more. The rated-load figure becomes 955.5 ns with 44.5 ns of
       margin instead of 835.5 ns and 164.5 ns, and the margin no longer
       covers the two more CMPL frames that the budget says it covers.
     - minor
     - PAYLOAD frames are paced (R16). A second PAYLOAD frame starts only
       while less than 6 words of link time are owed for the frames issued
       before it, and the budget counts the frame on its way and that
       remainder.
     - ``tb_completion`` (phase 2, planted fault ``unpaced``),
       ``latency64`` (measures the distribution, the bound is a listed
       miss)
   * - R14
     - The table of :doc:`specification` (Sequencing, acknowledgement
       and replay) says that a CRC error, a frame abort or a full
       FIFO discard at the receiver makes the link layer send a NAK. The
       link layer had no input for these events (``tm_top`` took them to
       the counters only), and ``formal/link.m`` sent no NAK on a corrupted
       frame either. The last frame of a burst fails its CRC at the
       matcher. No later frame shows the gap, so no NAK goes out and the
       ASIC resends only when its replay timer expires (20 µs in the ASIC
       model). If an older in-order frame is held in the FIFO meanwhile,
       the held flag restarts that timer, so the resend comes 20 µs after
       the classifier stall ends.
     - minor
     - The receiver reports every CRC error and abort on ``rx_bad_frame``
       through its event crossing, never behind the frame FIFO, and the link
       layer answers with a NAK for *E* unless one is outstanding (until *E*
       advances or for 512 cycles). A discard for room asks for none,
       because only go-back copies cause it. ``formal/link.m`` took both
       rules first. A NAK for *E* while good frames still wait in the FIFO
       makes the ASIC resend those as well, which the specification states.
     - ``formal/link.m``; link-layer bench cases ``bad_last_frame`` and
       ``bad_frame_stall`` and its NAK rate check; ``crc_last_frame``, which
       now recovers by a NAK, while the ASIC model fails every case whose
       only link events are CRC errors if its replay timer expires (it fails
       on the RTL before the fix)
   * - R15
     - :doc:`formats` (Link lanes) says that an IDLE, SOF or TRAIN
       code inside a frame aborts it as if its CRC had failed. The ASIC
       model dropped such a frame without counting it or requesting a NAK.
       A CMPL frame is aborted by a pause as in R12, and no frame follows
       within ``replay_timeout`` (2,048 core cycles). The model recorded
       nothing, the matcher's timer resent the frame, and the case passed
       the clean-link check, which counted only the ASIC model's events and
       so never saw the abort or the matcher's replay.
     - minor
     - The ASIC model counts an aborted frame as a CRC error and requests a
       NAK. The clean-link check also counts the matcher's replay
       time-outs and the frames its transmitter aborts for want of a beat.
     - ``tests/top/tb_asic_abort.sv`` (``tests/top/asic_abort.sh``, in
       ``make test-top``); the clean-link check of every whole-chip case
       without link events
   * - R16
     - In the ``latency64`` run a CMPL that follows a PAYLOAD frame by a
       few cycles waits while the link layer writes that frame, commits it
       and reads it back, 14 core cycles at the median. With PAYLOAD frames
       cut-through as well, the link layer fills the transmitter's FIFO and
       ring (64 beats) at 720 MB/s, and a CMPL then waits on the wire behind
       up to four PAYLOAD frames (473 ns from its entry into the outbound
       FIFO to the pins).
     - serious
     - PAYLOAD frames take the cut-through path as CMPL frames do. A frame
       that finds only the last beats of the pipeline, a control frame or a
       full outbound FIFO in its way waits at the writer instead of being
       stored. The completion builder starts a PAYLOAD frame only while the
       link owes less than 6 words for the frames it has issued, counted at
       5/3 words a core cycle. Completions are never held by the count.
     - ``tb_link_layer`` (``idle_payload``, the 6-cycle bound on a frame
       behind no committed frame), ``tb_completion`` (phase 2, planted
       fault ``unpaced``), ``latency64``, and ``rate4`` and
       ``stripe_mix`` for the rate
   * - R17
     - The last frame of a burst fails its CRC and the link layer sends a
       NAK for *E*. The ASIC resends the frame, and the copy fails again
       47 cycles after the first, while the NAK for *E* is still
       outstanding (hold-off count 42 of 512). No NAK follows, no later
       frame shows a gap, and the frame returns only when the ASIC's
       replay timer expires (20,000 cycles in the link-layer bench, 20 µs
       in the ASIC model), which R14 meant to avoid.
     - minor
     - Open, the RTL is unchanged. Proposed: a gap or a bad frame found
       while the NAK for *E* is outstanding is kept and answered when the
       hold-off ends, so the rate stays at one NAK per 512 cycles. A copy
       of ``link_layer.v`` with that rule ends the case at cycle 7,258
       instead of 26,789 and keeps the bench's 512-cycle rate check.
     - ``tb_link_layer`` case ``bad_frame_resent`` (``make
       test-nak-recovery``, a listed miss)
   * - R18
     - The classifier stalls early in a burst of 70 frames, so frames 2 to
       68 wait in the inbound FIFO, and frame 69, the last, fails its CRC.
       The NAK for *E* (2) makes the ASIC resend frames 2 to 69. The
       copies overflow the FIFO, and 24 of them are discarded for room,
       frame 69's among them, which asks for no NAK. After the stall the
       FIFO drains, no frame follows to show the gap, and frame 69 returns
       when the ASIC's timer expires, 20,000 cycles after the stall. The
       specification leaves a frame discarded for room to the next gap or
       the timer, but here the discarded copy is the only resend of the
       bad frame. This is the R14 case whenever the held frames and their
       copies exceed the FIFO, that is with the FIFO more than about half
       full.
     - minor
     - Open, the RTL is unchanged. Proposed: after a discard for room the
       link layer asks for one NAK for *E* when the FIFO next runs empty,
       because the go-back copies then fit, and :doc:`specification`
       (Sequencing, acknowledgement and replay) states it.
     - ``tb_link_layer`` case ``bad_frame_held_fifo`` (``make
       test-nak-recovery``, a listed miss)
   * - R19
     - :doc:`formats` (Completion builder) and :doc:`budgets` (Queueing at
       rated load) say that a PAYLOAD frame starts only while fewer than
       6 words are owed. The builder counts an issued beat a cycle late, so
       a PAYLOAD frame that starts in the cycle after a CMPL's last beat
       does not see that beat, and it can start with up to 23 thirds of a
       word (7.67 words) owed. ``tb_completion`` phase 2 saw a start with
       18 thirds owed on seed 1. The outbound queueing of the depth-64
       budget becomes 257.8 ns instead of 246.7 ns, and the margin
       91.1 ns instead of 102.2 ns.
     - minor
     - Open. The documents should state the limit as built (fewer than
       23 thirds, counting the beat of the cycle before the start), because
       counting that beat in the same cycle missed timing out of context
       on one seed of three (118.1 MHz). The budget still closes.
     - ``tb_completion`` held to fewer than 6 words (``make
       test-payload-pacing``, a listed miss)
   * - R20
     - ``formal/link.m`` now holds one outbound frame at the matcher, so the
       matcher never sends a frame while another is unacknowledged. An
       assertion that the ASIC never finds a gap in the matcher's stream
       holds over the whole state space of that model, and fails after
       35,812 states with two frames. The model therefore no longer checks
       the ASIC's NAK on an outbound gap, a go-back over more than one
       outbound frame or an acknowledgement that covers several frames,
       and the cut-through frames, which the reader skips, are in no
       model.
     - minor
     - Open. ``formal/README.rst`` now says what the reduction leaves out.
       Two outbound frames at the matcher with the NAK on a bad frame only
       at the ASIC did not finish in five minutes either (about 25.5 M
       states), so the outbound go-back under the new rule rests on the
       benches.
     - the link-layer bench cases ``loss`` and ``r5_burst`` (outbound
       frames lost at 30 and 5 in 1,000, the bench's ASIC sends a NAK on
       every gap, 8 and 4 of them at 85f7a07)

   * - R21
     - The ASIC takes every outbound CMPL and PAYLOAD frame as bad while
       LINK, NAK and SYNC frames pass, so the acknowledgement stops at the
       frame before the oldest unacknowledged one. The link layer resends
       from that frame at every NAK and replay time-out and never retrains
       (91 replays in 315 µs), so completions stop for good.
     - serious
     - Fixed. A replay counts when the reader starts the oldest
       unacknowledged frame again, the count clears when the
       acknowledgement advances, and a ninth replay is not started. The
       link retrains instead, as :doc:`specification` (Link, Training)
       states.
     - ``outbad_silent``, ``outbad_nak``, ``tb_link_layer`` cases
       ``outbound_bad_silent`` and ``outbound_bad_nak``
   * - R22
     - A bad frame is reported while an in-order frame still waits in the
       inbound FIFO. The NAK is requested for *E* but built from the
       acknowledgement when the control slot takes it, after that frame
       has been delivered, so the hold-off guards the old *E* and a second
       NAK for the new one follows 8 cycles later. The ASIC goes back
       twice.
     - minor
     - Fixed. The number the NAK carries and its hold-off are taken when
       the NAK is sent.
     - ``nak_crc_stream``, ``smoke``, the ASIC model's hold-off check,
       ``tb_link_layer`` case ``bad_frame_stream``, ``formal/link.m``
   * - R23
     - The host starts a SPI frame while a ctrl reset it ordered is still
       asserted. The chip-select synchronizer's reset value passes for a
       high chip select, the port arms in the middle of the frame and
       decodes it from a later bit, so a wrong register can be written
       (SCRATCH := 0xC0FFEE5A for a write of HIGH_WATERMARK).
     - serious
     - Fixed. The SPI pin synchronizers are never reset, and the port arms
       only on a high chip select sampled after the reset ends.
     - ``spi_reset_sweep``, ``tb_control`` (sweep across the reset end,
       planted faults ``cs_sync_reset`` and ``arm_unsettled``)
   * - R24
     - A flash command refused by the lock sets FLASH_STATUS.REFUSED but
       not DONE, so a host that waits for DONE waits for ever.
     - minor
     - Fixed. A refused command sets DONE with REFUSED, and a new command
       clears none of the sticky bits.
     - ``flash_refused_done``, ``tb_control`` (planted faults
       ``refusal_not_done`` and ``done_cleared``)
   * - R25
     - After an sdram reset alone both controllers wait the 100 µs
       power-up time again, without refresh, and the testbench forgave
       every refresh lapse across an sdram reset. A run of resets timed
       while a channel owes refreshes would also drop the refreshes owed,
       had the count restarted with the domain.
     - serious
     - Fixed. The power-up wait follows only a chip reset, and the refresh
       count is cleared only by a chip reset. The SDRAM model keeps its
       refresh debt across an sdram reset.
     - ``sdram_reset_repeat`` and the SDRAM model's restart checks,
       ``tb_payload`` (refresh average over 16 aimed resets, planted faults
       ``owed_dropped`` and ``makeup_skipped``), ``tb_sdram_ctrl``

The requirement's own proof cases that no row above names are covered by
``wildcards`` (wildcard source, tag and both), ``link_drop_mid_message``
(a link dropped mid-message) and ``refresh_stall`` (refresh stalls under
traffic).
