.. _specification:

Specification
=============

The tag matcher is an LFE5U-85F (speed grade 8, CABGA554) beside the NIC
ASIC. The ASIC sends arriving message headers with their eager payloads and
the receives posted by the host over an inbound LVDS link on the left edge.
A classifier hashes each context id to one of four match slices. Each slice
holds the posted-receive queue (PRQ) and the unexpected-message queue (UMQ)
of every communicator hashed to it, and pairs posts and arrivals in MPI
order. Unexpected eager payloads are parked in two 32-bit SDR SDRAM
channels. Completions and released payloads return on an outbound LVDS
link on the right edge. A SPI host port on the control clock reaches the
registers, counters, error log and configuration flash.

Wire, message and store formats and the ports between units are fixed in
:doc:`formats`. This chapter states what each unit does with them. Clocks,
resets and crossings are in :doc:`clocks_resets`, the behaviour seen at the
ports in :doc:`interface`, and the derivation of every size and rate in
:doc:`budgets`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 48 26

   * - Unit
     - Clock
     - Function
     - Ports (:doc:`formats`)
   * - link receiver ``link_rx``
     - rx
     - IDDRX2F gearing, per-lane DELAYF training, lane deskew, word
       alignment, framing, CRC-32, commit of good frames into the inbound
       FIFO, extraction of ACK, NAK and SYNC, report of bad frames
     - Link receiver to link layer
   * - link layer
     - core
     - sequence check, duplicate and gap discard, ACK and NAK generation,
       replay buffer and timer, frame credits, arrival tokens and
       rendezvous state, retrain and SYNC control, outbound frame selection
     - Link receiver to link layer, Link layer to link transmitter, Link
       layer to classifier, Link layer and token accounting
   * - link transmitter ``link_tx``
     - tx
     - CRC-32, framing, training blocks, ODDRX2F gearing
     - Link layer to link transmitter
   * - classifier
     - core
     - header decode, malformed check, context hash, slice sequence numbers,
       payload buffer of 64 blocks, per-slice operation streams
     - Link layer to classifier, Classifier
   * - match slice (x4)
     - core
     - PRQ and UMQ stores with SECDED, arrival pipe and post pipe, interlock,
       commit, compaction, ECC write-back and scrubbing, payload slot free
       list
     - Classifier, Slice to completion builder, Slice to payload store
   * - payload store
     - core
     - request queue, striping over two channels, reissue after an sdram
       reset, lost-payload tracking
     - Slice to payload store, Completion builder to payload store, Payload
       store to SDRAM controller
   * - SDRAM controller (x2)
     - sdram
     - initialization, refresh, command sequencing of one 32-bit channel
     - Payload store to SDRAM controller
   * - completion builder
     - core
     - completion frames, payload fetch and merge, outbound arbitration
       between slices, slot and block release, ``cmp_sent`` reports
     - Slice to completion builder, Completion builder to payload store
   * - control
     - ctrl and core
     - SPI host port, register block, counters, error log, scrubber and
       watermark settings, soft resets, flash bridge
     - Register bus

Link
----

Each direction has 8 data lanes, a frame lane and a forwarded clock at
600 Mb/s, and the fabric sees one 32-bit word and a 4-bit frame-lane code
per 150 MHz cycle. Lane mapping, training blocks, frame codes, frame types
and the CRC are defined in :doc:`formats` (sections Link lanes and Frames).

Training
~~~~~~~~

After a reset of rx or tx, a loss of receiver lock or a retrain request, the
link is down. Both transmitters send training blocks. The receiver centres
each lane's DELAYF setting on the alternating bits, finds the word boundary
and each lane's skew from the run of zeros, and reports itself locked in the
status word it sends. The link is up at a side when its receiver is locked
and it has seen 16 consecutive blocks reporting the partner locked. The side
then sends IDLE and starts the SYNC exchange.

The link goes down again when the receiver sees a run of undefined
frame-lane codes or aborted frames (the run length is set in the receiver
and is at least 8), when the inbound clock stops (see :doc:`clocks_resets`),
or on a retrain request from the link layer. The link layer requests a
retrain when its replays of one frame make no progress (see Sequencing,
acknowledgement and replay). A soft reset of rx or tx also retrains the
link.

SYNC exchange
~~~~~~~~~~~~~

Once up, each side sends a SYNC frame every 64 core cycles until it enters
RUN. The SYNC carries the next sequence number expected from the partner and
the state-lost, seen and running flags (:doc:`formats`, SYNC body word). A
side sets the seen flag once it has received a SYNC of the exchange, and
enters RUN on a SYNC that has the seen flag. It then discards every
unacknowledged frame below the partner's next expected number and resends
the rest in order, then sends new frames. Normal frames are not sent before
that, so nothing is lost and duplicates are discarded by sequence number.

A side in RUN sets the running flag in every SYNC it sends. It answers every
SYNC without the running flag once, because that SYNC comes from a partner
still waiting in its exchange, and it ignores every SYNC with the flag. Both
ends follow this rule. An answer is never answered, so two running sides
cannot pass SYNC frames back and forth, and a partner whose answer was lost
repeats its SYNC and is answered again.

The matcher sets the state-lost flag in every SYNC it sends after a core
reset, until it has received the ASIC's SYNC. It then expects sequence
number 0 in both directions, grants a fresh credit limit and counts no
tokens. The ASIC, on seeing the flag, restarts its sequence numbers at 0,
clears its token counts and rendezvous state, and reissues or fails every
post and arrival that had not completed. A SYNC with the state-lost flag
from the ASIC makes the matcher restart its sequence numbers, replay buffer
and credits in the same way, log the event, and keep its stores. Clearing
the stores is then the host's decision (a core reset).

Sequencing, acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

MSG_PART, MSG_END, CMPL and PAYLOAD frames carry a 12-bit sequence number.
LINK, NAK and SYNC frames carry none, take no credit and no replay space, and
can always be sent, so acknowledgements and credits never wait behind data.
Every frame's control word carries the cumulative acknowledgement of the
reverse direction.

The link layer reads inbound frames in FIFO order and compares each
sequence number with the next expected number *E* (modulo 4,096, a frame
with ``(s - E) mod 4096 >= 2048`` is behind).

.. list-table::
   :header-rows: 1

   * - Received
     - Action
   * - *s* = *E*
     - deliver the body, *E* = *E* + 1
   * - *s* behind *E*
     - discard, count ``ev_duplicate``, report the acknowledgement again in
       the next outbound frame
   * - *s* ahead of *E*
     - discard, count ``ev_seq_gap``, send a NAK unless one is already
       outstanding for *E*
   * - CRC error or frame abort at the receiver
     - frame never enters the FIFO, the link layer sends a NAK unless one
       is outstanding for *E*
   * - discard for a full FIFO at the receiver
     - frame never enters the FIFO, no NAK

A NAK names *E* as it is in the cycle the NAK is sent, which can be later
than the cycle it was requested, and it is outstanding until *E* advances
or 512 core cycles have passed since it was sent. The receiver reports
every frame that fails its CRC or is aborted on ``rx_bad_frame`` through
its event crossing, which never waits for the frame FIFO, so the last frame
of a burst that fails its CRC is answered by a NAK at once and not by the
ASIC's replay timer. The *E* named can lie behind good frames still waiting
in the FIFO. The ASIC then resends those frames too, and the link layer
discards the copies as duplicates. When a later frame of the same burst
reaches the link layer after the good frames, it shows a gap at the new *E*
and a second NAK follows. Both cost link bandwidth after an error only.

A discard for room asks for no NAK. It happens only while go-back copies
fill the FIFO, and a NAK for each discard would start a go-back whose copies
are discarded in turn, for as long as the classifier is slower than the
link. A discarded frame is resent after the gap that the next frame shows,
or by the ASIC's replay timer.

Outside RUN the link layer reads and discards every frame. A frame that
began inside RUN and whose last beat is read outside it is discarded whole,
and *E* does not change, so the partner resends it after the SYNC exchange.

Outbound, the link layer keeps every sequenced frame in the 16 KB replay
buffer until the ASIC's cumulative acknowledgement covers it. On a NAK it
resends from the acknowledgement plus one (``ev_replay``). ``ev_replay``
counts every go-back, which is each NAK received in RUN, each replay
time-out and each entry to RUN, also when nothing is resent. If the oldest
unacknowledged frame has waited ``replay_timeout`` core cycles (2,048 by
default) without the acknowledgement advancing, it resends from that frame.
The window of unacknowledged frames is below 2,048, because the smallest
sequenced frame takes 16 bytes of the buffer.

The link layer counts the replays of the oldest unacknowledged frame. A
replay is counted when it starts to resend that frame, so NAKs that arrive
before the resend starts make one replay, and a NAK or time-out that finds
every frame acknowledged is not counted. The resend on entering RUN counts
like any other. The count is cleared when the acknowledgement advances and
while the link is outside RUN. A NAK or time-out that comes after the
eighth replay has started, with no advance since, starts no ninth. The link
layer requests a retrain instead (``ev_retrain``), once the eighth replay
has been handed to the transmitter and no acknowledgement is still being
applied. After the retrain and the SYNC exchange it resends from the ASIC's
next expected number.

The matcher acknowledges an inbound frame when the frame leaves the FIFO for
the staging buffer, so a classifier that stalls for longer than the ASIC's
replay timeout would make the ASIC resend a window of frames that the FIFO
already holds. To avoid this, every LINK frame carries the held flag, which
is set while an in-order frame waits at the head of the FIFO for a staging
slot. The ASIC restarts its replay timer on every LINK frame with the flag.
The flag is only set while the next acknowledgement depends on the matcher's
core alone, and LINK frames go out at least every 256 core cycles, so a lost
frame is still resent once the FIFO has drained.

Frame credits
~~~~~~~~~~~~~

The inbound FIFO holds 1,024 beats, which is 78 frames of the largest size
(13 beats). The matcher grants the ASIC an absolute limit, the highest
sequence number it may send, equal to *R* + 78, where *R* is the sequence
number of the last frame delivered in order (*R* = 4,095 after a restart).
Every LINK frame carries the current limit, so a lost LINK frame loses no
credit, and a replayed frame needs no new credit because its number is
already below the limit.

A frame that finds the inbound FIFO without room for 13 beats is discarded
by the receiver without a NAK (``ev_discard_full``). This can
happen only while replayed frames and the frames they replace are in the
FIFO together, and go-back-N resends it. LINK, NAK and SYNC frames never
enter the FIFO.

LINK frames
~~~~~~~~~~~

The matcher sends a LINK frame when the rendezvous state changes, when the
credit limit has advanced by 19 or more (a quarter of the 78-frame window)
since the last LINK frame, when the link enters the running state, and at
least once every 256 core cycles while the link is up. Every outbound frame
carries the current acknowledgement, so the acknowledgement needs no LINK
frame of its own. Inbound LINK frames from the ASIC carry its
acknowledgement, and their credit, rendezvous and held fields are zero and
ignored.

Arrival tokens and rendezvous state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every arrival holds a token of its slice from the moment the ASIC sends it
until the completion that names its message id leaves the matcher. A slice
has 1,016 tokens, one per UMQ entry that it can hold with two rows spare,
so the UMQ never overflows and no arrival is ever dropped. The ASIC counts
the tokens of each slice with the published context hash and sends no
arrival to a slice whose tokens are all in use. Posts take no token.

The link layer counts, per slice, arrivals delivered minus arrival
completions reported on ``cmp_sent``. The rendezvous bit of a slice is set
when the count rises above ``high_watermark`` (768) and cleared when it
falls below ``low_watermark`` (512). The four bits are sent in LINK frames,
and while a bit is set the ASIC switches senders to rendezvous for that
slice.

Outbound frame selection
~~~~~~~~~~~~~~~~~~~~~~~~

Outbound frames go in this priority order: NAK and SYNC, then LINK, which
the link layer adds, then CMPL frames (round robin over the four slices and
the classifier), then PAYLOAD frames (each slice in the order of its
completions), which the completion builder orders and paces
(:doc:`formats`, Completion builder). The link layer numbers frames in the
order in which they enter the replay buffer, so a CMPL can only pass a
PAYLOAD frame that has not entered it yet. A PAYLOAD frame is therefore
taken only when every frame already in the replay buffer is being read out
or has been sent, while a CMPL frame is taken at any time the buffer has
room. A stored CMPL then waits in the link layer behind at most the PAYLOAD
frame being written and the one being read.

A CMPL or PAYLOAD frame that finds the replay buffer fully sent, the
transmit pipeline empty, no NAK, SYNC or LINK frame waiting and room in the
outbound FIFO is written to the replay buffer and to the outbound FIFO in
the same cycles (cut-through). Its first beat is offered to the outbound
FIFO in the cycle after the completion builder offers it. A frame that
finds the replay buffer fully sent but the last beats of a frame in the
pipeline, a control frame or a full outbound FIFO in its way waits at the
writer and then goes cut-through, because these clear within a few cycles
and storing the frame would cost its whole length. Both tests compare the
sequence numbers a cycle late, so a frame also waits in the cycle after a
frame is committed or read out. Every other frame is
read from the replay buffer, whose block RAM output feeds only a register,
and its first beat reaches the outbound FIFO three cycles after its read
starts.

The link layer never pauses inside a frame. ``link_tx`` takes the first
beat of a frame only while the outbound FIFO has room for a whole frame of
9 beats, and then takes every later beat of that frame at once. The link
layer offers the beats of a frame on consecutive core cycles, cut-through
frames included, so a full outbound FIFO holds it only between frames.
``link_tx`` starts a frame on the wire once its second beat is in its ring,
because the beats then arrive faster than the wire takes them. A frame
whose next beat is missing all the same is aborted on the wire. That is a
fault path, and no case without a link event may show it.

Classifier
----------

The classifier receives message bodies from the link layer in sequence
order. A message's payload beats are written into a free block of the
payload buffer as they arrive (64 blocks of 256 bytes), and the header, the
last 32 bytes of the message, names the operation. A message without payload
takes no block.

For each message the classifier checks the opcode and the rules of
:doc:`formats` (section Messages). A post with one wildcard (any source and
an exact tag, or the reverse) is an ordinary receive and is not malformed. A malformed message is completed by the
classifier itself with MALFORMED, its block is freed, and it takes no slice
sequence number. Its completion carries the slice of its context and, in
word 6, the sequence number that the slice's next operation will receive.

A well-formed message goes to slice ``c[15:14] ^ c[13:12] ^ ... ^ c[1:0]``
of its context *c*, gets the slice's next 16-bit sequence number, and is
pushed to that slice's arrival or post stream. The classifier pushes the
operations of a slice in sequence order and stalls the link layer when the
stream it needs is full, so when an operation reaches a pipe, every older
operation of the other kind is in the other pipe or its stream, or has
committed. Each stream holds at least 16 operations.

Match slice
-----------

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Rows
     - Slots per row
     - Limit
     - Owner (scans and compacts)
     - Appended by
   * - PRQ
     - 256
     - 8
     - 2,032 posted receives
     - arrival pipe
     - post pipe (post that found no unexpected message)
   * - UMQ
     - 256
     - 4
     - 1,016 unexpected messages (tokens)
     - post pipe
     - arrival pipe (arrival that found no posted receive)

Slot and descriptor formats and the SECDED code are in :doc:`formats`
(section Store slots). Valid bits and next-row pointers are in distributed
RAM. Each queue is a chain of rows in age order, and within a row a lower
slot is older. An append writes the slot above every live slot of the tail
row, and takes a new row from the store's free list when there is none. A
row whose slots are all consumed, other than the tail, is unlinked and
freed. The first hit in chain order, lowest slot first, is the oldest
match.

A pipe reads one row per cycle, following the next-row pointers, and stops at
the first row that hits. A slot written alone uses its own write enables,
so an append, a write-back and a compaction write to different slots never
disturb each other.

Pipes
~~~~~

The arrival pipe takes the oldest waiting arrival and scans the PRQ. The
post pipe takes the oldest waiting post and scans the UMQ. A pipe never
removes an entry from the store that the other pipe scans, so a hit found by
a scan cannot be taken away before its commit. An operation *X* is older
than *Y* when ``(seq(Y) - seq(X)) mod 65536`` is between 1 and 32,767.

Issue
  A pipe issues an operation when it holds no active operation, after any
  compaction that the row rule below requires. The scan bound is the tail
  slot of the store at issue. The scan covers the chain from its head up to
  the bound.

Hit
  A scan hit commits at once. The entry is removed, its descriptor is read,
  and the completion is sent. The hit is older than anything an older
  operation of the other kind could still append, because every append
  lands after the bound.

Miss
  A scan miss waits until every older operation of the other kind has
  committed, then re-scans the part of the store appended after its bound,
  and takes the oldest match there. If the re-scan misses too, the operation
  is appended to the other store, or refused. Only entries really stored can
  be found, so an operation refused at a limit or aborted on an error is
  never matched.

Append
  An arrival that misses hands its payload write (if it has payload bytes)
  to the payload store with ``pw_valid``. Its UMQ entry becomes visible to
  the post pipe only in the cycle after ``pw_ready`` accepted the write. A
  post that misses is appended to the PRQ, or completed with POST_REFUSED
  when the PRQ already holds 2,032 receives.

Parking
  The arrival pipe parks an arrival that missed and waits for older posts,
  and goes on issuing younger arrivals. At most one arrival is parked. A
  younger arrival whose hit lies at or before the parked arrival's bound
  commits at once, because the parked arrival has already rejected that
  receive. A younger arrival whose hit lies beyond that bound, or that
  misses, waits in the active position until the parked arrival has
  committed. The post pipe does not park.

A miss waits only for older operations, and each of those waits only for
operations older than itself, so the waits cannot form a cycle.

Rows, spare rows and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Out-of-order matching leaves holes. The owning pipe compacts its store
between its own operations. Compaction walks the chain from the first row
with a hole up to the row before the tail, packs the live entries, match
word and descriptor together and in age order, into the rows it has already
read, and frees every row it empties. It never moves an entry of the tail
row, so it never meets an append. It keeps the bound of an active or parked
operation on the same set of entries.

A slice accepts at most 2,032 posted receives and has 1,016 tokens, so
compaction of everything but the tail always leaves a row for the next
append (one free row when the tail row has room, two when it is full).
A pass is urgent while an append of the other pipe waits for a row and the
free list is empty, and the owning pipe then issues no operation until the
pass has freed a row. Otherwise a pass starts between operations once a
row's worth of holes (8 in the PRQ, 4 in the UMQ) lies outside the tail row.
A pass ends when it has freed a row or read 8 source rows, and the pipe's
next operation goes before another pass unless rows are short, which bounds
what an operation, and an append that waits for it, can wait behind.

ECC and scrubbing
~~~~~~~~~~~~~~~~~

A scan corrects a single-bit error in line and compares the corrected word.
The slot in error is written back alone through the store's write port, and
the write-back is dropped if a commit, an append or a compaction wrote that
slot after it was read. A stuck bit is therefore corrected at every read and
counted at every read (``ev_ecc_corrected``).

A double-bit error poisons the entry. It is removed, logged in the error log
and completed with PRQ_ECC (naming the receive handle) or UMQ_ECC (naming the
message id, returning its token and freeing its payload slot). The scan
treats the slot as not matching. A double error in a descriptor, found when
a hit reads it, is handled the same way: the entry is removed and completed
with the store's ECC status and the uncorrected descriptor bits, and the scan
goes on as if the entry had not been there. A match is never committed on a
descriptor that cannot be trusted, because its receive handle, length or
payload slot could name another operation's buffer.

The payload slot of an entry whose descriptor is lost cannot be known, so it
stays taken for a while. The slice rebuilds its free list with all 1,024
indices in the first cycle in which it holds no slot otherwise: the UMQ is
empty, no arrival is between taking a slot and its append, and every slot
named by a completion has come back on ``slot_free_valid``. Each lost
descriptor is logged (UMQ_DESC_DOUBLE). While the UMQ never empties, every
lost descriptor with a payload keeps one of the 8 slots above the 1,016
tokens, and a ninth can hold an arrival in its slot wait.

With ``scrub_enable`` set, the scrubber reads one row of each store every
``scrub_interval`` core cycles in a cycle where the owning pipe's read port
is idle, walking match-word and descriptor rows in turn. An idle store
starts its row reads exactly ``scrub_interval`` cycles apart, and a busy
one as soon as its owner is next idle. An interval shorter than a scrub step
(about 8 cycles) scrubs back to back. It corrects and
writes back under the same rule, and treats a double error in a live slot
as above. Errors in slots that are not live are ignored.

For test, ``ecc_inject_valid`` inverts codeword bit ``ecc_inject_bit`` (0 to
71) of the next slot appended to the store named by ``ecc_inject_store``.
With ``ecc_inject_sticky`` set, every later write to that slot inverts the
same bit, which models a stuck cell, until the next injection or a core
reset.

Payload store
-------------

SDRAM part
~~~~~~~~~~

Each channel is one 128 Mbit SDR SDRAM organized 4M x 32, with 4 banks of
4,096 rows of 256 columns, run at 125 MHz with CAS latency 3.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Cycles at 8 ns
   * - tRCD, tRP
     - 18 ns
     - 3
   * - tRAS
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 8
   * - tWR
     - 12 ns
     - 2
   * - tRRD (assumed)
     - 12 ns
     - 2
   * - tRFC (assumed)
     - 66 ns
     - 9
   * - tMRD (assumed)
     -
     - 2
   * - refresh
     - 4,096 per 64 ms
     - at least one per 1,875 on average

Slots and striping
~~~~~~~~~~~~~~~~~~

The payload store holds 4,096 slots of 256 bytes. Slot ``{slice, index}``
belongs to one slice, and each slice keeps a FIFO free list of its 1,024
indices, initialized in increasing order after a core reset. A slot is taken
when an eager arrival with payload bytes is appended to the UMQ, and returns
when the completion builder has read it (``slot_free_valid``), when the
entry is lost to UMQ_ECC, or when the payload was lost. A slot lost with its
descriptor returns when the slice rebuilds its free list (section ECC and
scrubbing).

Beat *k* of a payload goes to channel A when *k* is even and channel B when
it is odd, and each channel keeps its half of slot *s* at word addresses
``32 s`` to ``32 s + 31``, two words per beat, so any mix of payload sizes
loads both channels within one beat of each other. A channel maps word
address *w* (``w[16:5]`` is the slot, ``w[4:0]`` the word offset) to bank
``w[6:5]``, row ``w[16:10]`` and column ``{w[9:7], w[4:0]}``. A slot's half
lies in one row of one bank, and slots that differ in their two lowest bits
lie in different banks.

Ordering
~~~~~~~~

The payload store executes the requests of one slot in the order it
accepted them, and each channel executes its requests in order. A slice
makes an unexpected message visible to the post pipe only after its write
has been accepted, so the read of a slot never overtakes its write. Read
requests are answered on ``prd_*`` in the order accepted, and a completion
that releases an unexpected payload is sent only when the whole payload is
back in the core.

Controller policy
~~~~~~~~~~~~~~~~~

The controller opens a row for each request and closes it with
auto-precharge (closed page). While a request transfers data, it activates
the bank of the next request in its queue if that bank differs and tRRD and
tRC allow. Refresh must keep every row within 64 ms with slack for a reset.
The controller issues at least one refresh per 1,875 cycles on average
(15 µs, so 4,096 refreshes take at most 61.4 ms), may refresh more often,
and may postpone refreshes behind requests by at most 8. The budget allows
for one refresh per 975 cycles. After a chip reset the controller runs the
power-up sequence (100 µs of NOP with CKE high, precharge all, two
refreshes, mode register with CL 3 and sequential bursts). After an sdram
reset alone it skips the 100 µs wait, but an sdram reset during that wait
starts the wait again. The refresh count is cleared only by a chip reset,
so refreshes owed before and during a reset of the sdram domain are made up
after the initialization, whose two refreshes follow the end of the reset.

Reset of the sdram domain
~~~~~~~~~~~~~~~~~~~~~~~~~

The payload store keeps every request and its write data (in the classifier
block) until the channel reports the request done. When the crossings run
again it discards partial read data and reissues every unfinished request
in its original order. It counts the core cycles for which a channel was
not running. The lapse limit is 64 ms less the time the controller takes to
refresh all 4,096 rows, less 2 ms of margin, which is 30 ms (2,700,000 core
cycles) with a refresh every 975 cycles. A longer stop may have let rows go
unrefreshed past 64 ms, so every slot written before the stop is marked
lost. A read of a lost slot returns ``prd_lost``, the match
completes with PAYLOAD_LOST, and the slot is freed. Each lost payload also
counts ``ev_payload_lost``, and each channel restart ``ev_sdram_reissue``.

Completion builder
------------------

The completion builder takes completions from the four slices and the
classifier. For a payload in a classifier block it reads the block, and for
a payload in a slot it issues the read on ``pr_*`` and waits for the whole
payload. It then hands the link layer a CMPL frame and the PAYLOAD frames
that follow it (at most 64 bytes each, ``aux = {last, 0, slice}``). The
PAYLOAD frames of a slice are sent in the order of that slice's CMPL frames.
It returns a slot after its read and frees a block after its payload has
been sent, and reports every completion sent on ``cmp_sent_*``.

Control
-------

The SPI host port, register map, counters, error log and soft resets are
described in the Registers chapter. The register block that holds
configuration levels, counters and the error log runs on core_clk and is
reached from the control domain through the register handshake. Counters
count the event pulses of the units (``ev_*``). A register write and a
counter update in the same cycle are resolved as stated in :doc:`interface`.

Flash layout and bridge
~~~~~~~~~~~~~~~~~~~~~~~

The configuration flash is a 128 Mbit (16 MB) SPI flash on bank 8. It holds
the upgrade image, the golden image and a jump record, placed for the dual
boot of the ECP5 in master SPI mode.

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Content
     - Written
   * - 0x000000
     - 4 MB
     - upgrade image, the image that the device boots first
     - at manufacture and by every field upgrade
   * - 0x400000
     - 4 MB
     - golden image
     - at manufacture only
   * - 0x800000
     - 8 MB less 4 KB
     - unused, erased
     - never
   * - 0xFFF000
     - 4 KB
     - jump record at 0xFFFF00, the rest erased
     - at manufacture only

At power-up, and at every reconfiguration started by PROGRAMN or a REFRESH
command, the device reads its image from address 0. When that image fails to
configure (a CRC error, a wrong IDCODE, or a region left blank or partly
written by an interrupted upgrade), the device reads the jump record in the
last 256 bytes of the flash and configures from the golden image that the
record points to. A failed or interrupted upgrade therefore leaves a bootable
flash. At manufacture both regions receive the shipping image. An upgrade
rewrites only the upgrade region.

The image that boots first must sit at address 0, and it must be the one that
may be broken, so the upgrade takes address 0 and the golden image takes the
region above it. The golden image could sit anywhere the jump record reaches.
It is placed at 0x400000 so that one boundary serves the flash bridge, which
protects everything from 0x400000 upwards (golden image, unused space and
jump record) and lets the host write only below it.

Each image region starts with 256 bytes of 0xFF, the pad that Project
Trellis places before every image to match the Lattice tools, followed by the
bitstream as ``ecppack`` writes it, .bit header included. The jump record
points at the start of the pad, because the device reads past the pad and the
header until it finds the preamble (FF FF BD B3). Both images are packed as
the ``bitstream`` target packs them (``ecppack --compress --freq 62.0``). The
region (4,194,304 bytes) holds either form of any LFE5U-85F bitstream.

.. list-table:: Largest LFE5U-85F bitstream
   :header-rows: 1

   * - Content
     - Uncompressed
     - Compressed
   * - 13,294 configuration frames
     - 145 bytes each (142 data, CRC16, one dummy), 1,927,630 bytes
     - at most 183 bytes each (144 codes of at most 10 bits, CRC16, one
       dummy), 2,432,802 bytes
   * - initial contents of 208 EBRs
     - 2,318 bytes each, 482,144 bytes
     - 482,144 bytes (not compressed)
   * - total with the pad and the commands
     - below 2,411,000 bytes
     - below 2,916,000 bytes

Neither image sets a next boot address. ``ecppack --bootaddr`` sets the
multi-boot flag in control register 0 and the BOOTADDR field (flash address
bits 23:16), after which a configuration started by PROGRAMN or REFRESH
reads from that address instead of address 0. It has no part in the fallback,
which goes through the jump record only. A golden image at address 0 with
``--bootaddr 0x400000`` would boot at every power-up and reach the upgrade
only through PROGRAMN or REFRESH, which this design does not drive. Without
the flag every reconfiguration starts with the upgrade at address 0.

The jump record is 58 bytes: 16 dummy bytes, the preamble, four dummy bytes,
a write of zero to control register 0, the JUMP command with the read opcode
0x03 and the 24-bit address 0x400000, and 18 dummy bytes. These are the
bytes that Project Trellis writes (``ecpmulti --golden``). The installed
``ecpmulti`` is not used to build the flash image because it rewrites every
image uncompressed with the multi-boot flag set, and stops with an error when
``--golden`` is given without a third image.

``flow/flash_image.py build`` assembles the 16 MB flash image from the golden
and upgrade bitstreams and then checks the file it wrote. ``flow/flash_image.py
check`` checks an existing image, for example one read back from a board. The
image fails when any of these rules is broken:

- The regions are 4 KB aligned and do not overlap, and the upgrade starts at
  address 0.
- Each image lies whole inside its region after an erased pad, and the rest
  of the region is erased.
- Each image carries IDCODE 0x41113043 (LFE5U-85F), part
  LFE5U-85F-8CABGA554 if its header names one, and 13,294 frames.
- Every CRC16 in the bitstream matches, checked by the script's own parser,
  and ``ecpunpack`` then reads both images as LFE5U-85F.
- Neither image has the multi-boot flag set.
- The jump record at 0xFFFF00 points at 0x400000, and the unused space and
  the rest of the jump sector are erased.

``tests/flash/selftest.sh`` places and routes one small design three times
(two variants for the LFE5U-85F, one for the LFE5U-25F), checks that the
image built from the two LFE5U-85F bitstreams passes, holds both bitstreams byte for byte and carries the same jump
record as ``ecpmulti``, and shows six broken inputs failing with their own
message: an upgrade too big for its region, an upgrade programmed over the
start of the golden region, a bitstream for the LFE5U-25F, a golden image
with one bit flipped, a jump record pointing at the upgrade and an image
packed with ``--bootaddr``.

The boot behaviour is taken from the introduction of the Lattice technical
note *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
Boot Feature*, from the Lattice answer *ECP3: Is there a way to actively
select the configuration bitstream the LatticeECP3 loads from the attached
SPI memory?* (jump records in sector 0 and at 0xFFFF00), from the Project
Trellis documentation (*Bitstream format*, sections Basic Structure and
Control Commands) and from the Project Trellis ``ecpmulti`` tool and
bitstream writer, whose golden-image option places the primary image at
address 0, the golden image at its own address and the jump record in the
last 256 bytes. The body of the dual boot note and the *ECP5 and ECP5-5G
sysCONFIG Usage Guide* were not read. Nothing has been tried on a device,
because there is no board: the fallback itself, the case of a blank upgrade
region and the boot read at 62 MHz are unverified. The rules were checked
only on bitstreams of small designs (the largest with 150 initialised EBRs,
2,275,425 bytes uncompressed) that Project Trellis packs and reads back, not
on the routed ``tm_top``.

After configuration the flash bridge drives the flash clock through the
USRMCLK primitive on the CCLK pin, and the chip select and data pins of
bank 8 as user I/O. It runs on ctrl_clk and executes one flash transaction
(opcode, optional address and dummy byte, then data to or from its buffer)
for each command the host writes, so any flash command (read, page program,
sector erase, status) can be issued from the SPI host. While the bridge is
locked it accepts program and erase commands only below 0x400000, so the
golden image and the jump record cannot be overwritten unless the host
unlocks it. The commands and registers are in the Registers chapter.

Pins and banks
--------------

The link banks, the SDRAM banks and the arithmetic behind them are given in
:doc:`budgets` (section Pins and banks).
