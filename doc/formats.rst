Formats and unit interfaces
===========================

This chapter fixes the wire formats, the message formats, the store formats
and the ports between units. Every unit, model and testbench uses the
definitions here. Widths and codes that RTL needs are also in
``rtl/include/tm_defs.vh``.

Byte and word order
-------------------

A link word is 32 bits. Bytes are little-endian within a word (byte 0 is
bits 7:0) and word 0 of a frame is sent first. Inside the core, frame bodies
travel as 64-bit beats, beat *k* being ``{word 2k+1, word 2k}``. Every frame
body is a whole number of beats, so payload segments are padded to a multiple
of 8 bytes with zero bytes.

Link lanes
----------

Each direction has 8 data lanes, a frame lane and a forwarded clock at
600 Mb/s (300 MHz DDR). The fabric side is geared 4:1, so every 150 MHz cycle
carries one word on the data lanes and a 4-bit code on the frame lane. Unit
interval *k* of a cycle (0 first in time) carries bit ``8k+L`` of the word on
data lane *L* and bit *k* of the code on the frame lane.

The forwarded clock is edge aligned: it leaves through the same output
gearing as the data with the constant pattern 1010, so its edges coincide
with the data transitions at the pins. The receiver places its sampling
point by delaying each data and frame lane during training.

.. list-table:: Frame-lane codes
   :header-rows: 1

   * - Code
     - Name
     - Word on the data lanes
   * - 4'b0000
     - IDLE
     - zero, ignored
   * - 4'b1111
     - SOF
     - control word, first word of a frame
   * - 4'b0011
     - BODY
     - body word
   * - 4'b1100
     - EOF
     - CRC word, last word of a frame
   * - 4'b0001
     - TRAIN_MARK
     - training block word 0 (0x000000FF)
   * - 4'b1010
     - TRAIN
     - training block words 1 to 7

Any other code, or a SOF, IDLE or TRAIN code inside a frame, aborts the frame
as if its CRC had failed, and a SOF inside a frame also starts a new frame. A frame has a control word, 1 to 24 body words and
a CRC word.

Training block
~~~~~~~~~~~~~~

While training, a transmitter sends training blocks back to back. A block is
8 words: word 0 is 0x000000FF, words 1 to 6 are 0xFF00FF00, and word 7 is the
lock status (0xFF00FF00 while the sender's own receiver is not locked,
0x00FF00FF once it is). Every lane therefore sees a one in unit interval 0 of
word 0 followed by the only run of four zeros in the block, and alternating
bits elsewhere. The receiver uses the alternating bits to centre each lane's
input delay and the run of zeros to find the word boundary and the skew of
each lane in whole unit intervals. Lane-to-lane skew of up to 12 unit
intervals is tolerated.

A link is up when a side's receiver is locked and it has received 16
consecutive blocks whose status word says that the partner's receiver is
locked. It is also up when its receiver is locked, the last block received
reported the partner locked, and the partner then sends IDLE or SOF where the
next block would start. The partner leaves training only once it is up
itself, and without this second rule the slower side can miss its sixteenth
block because both sides stop training at the same time. Each side then
sends IDLE or frames and starts the link-layer exchange.

Frames
------

Control word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type
   * - 27:16
     - sequence number (sequenced types only, zero otherwise)
   * - 15:4
     - cumulative acknowledgement of the reverse direction: the last sequence
       number received in order
   * - 3:0
     - auxiliary field

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Sequenced
     - Body
   * - 0x1
     - MSG_PART
     - in
     - yes
     - 64 bytes of eager payload, the message continues in the next MSG frame
   * - 0x2
     - MSG_END
     - in
     - yes
     - the last payload bytes (0 to 64, padded to 8) followed by a 32-byte
       arrival header, or a 32-byte post alone
   * - 0x3
     - CMPL
     - out
     - yes
     - 32-byte completion
   * - 0x4
     - PAYLOAD
     - out
     - yes
     - up to 64 bytes of released payload; aux = {last, 0, slice[1:0]}
   * - 0x8
     - LINK
     - both
     - no
     - one word, see below
   * - 0x9
     - NAK
     - both
     - no
     - one word, zero; resend from acknowledgement + 1
   * - 0xA
     - SYNC
     - both
     - no
     - one word, see below

Sequence numbers are 12 bits and wrap. The window of unacknowledged frames is
always below 2,048. The CRC word is the CRC-32 of IEEE 802.3 (polynomial
0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF) over the bytes
of the control word and the body, which is the value of ``zlib.crc32``, sent
as a little-endian word.

.. list-table:: LINK body word
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - credit limit: the highest sequence number that the receiver of this
       frame may send (outbound only, zero inbound)
   * - 15:12
     - reserved, zero
   * - 19:16
     - rendezvous state, one bit per slice (outbound only)
   * - 20
     - held: an in-order frame waits in the sender's inbound FIFO for its
       core (outbound only)
   * - 31:21
     - reserved, zero

.. list-table:: SYNC body word
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - next sequence number expected from the partner
   * - 12
     - state lost: the sender's core was reset and holds no link or matching
       state
   * - 13
     - seen: the sender has received a SYNC of this exchange; a side repeats
       its SYNC until it receives one with this bit set, then runs
   * - 14
     - running: the sender is in RUN; a running side answers only a SYNC
       with this bit clear
   * - 31:15
     - reserved, zero

Messages
--------

Match word
~~~~~~~~~~

The match word is 64 bits: ``{context[15:0], source[15:0], tag[31:0]}``
(context in bits 63:48). Source 0xFFFF means any source and tag bit 31 means
any tag. Both appear only in posts. An arrival names a real source below
0xFFFF and a tag below 2^31. A post matches an arrival when the contexts are
equal, the post's source is 0xFFFF or equal to the arrival's, and the post's
tag bit 31 is set or its tag equals the arrival's.

Arrival header (32 bytes)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - opcode: 0x01 eager arrival, 0x02 rendezvous arrival
   * - 0
     - 24:16
     - eager payload bytes, 0 to 256 (zero for rendezvous)
   * - 1
     - 31:0
     - tag
   * - 2
     - 15:0
     - source rank
   * - 2
     - 31:16
     - context id
   * - 3
     - 31:0
     - message id
   * - 4
     - 31:0
     - message length in bytes
   * - 5 to 7
     -
     - reserved, zero

Post (32 bytes)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - opcode 0x10
   * - 1
     - 31:0
     - tag, bit 31 for any tag
   * - 2
     - 15:0
     - source rank, 0xFFFF for any source
   * - 2
     - 31:16
     - context id
   * - 3
     - 31:0
     - receive handle
   * - 4
     - 31:0
     - buffer length in bytes
   * - 5 to 7
     -
     - reserved, zero

Reserved bits are ignored on input and sent as zero. The message length of
an eager arrival equals its payload bytes. A message with another opcode, an
eager payload above 256 bytes, an eager length that differs from its payload
bytes, a rendezvous arrival with payload, payload bytes that disagree with
the frames received, or a wildcard in an arrival is still accepted, and it
gets a MALFORMED completion. A message with an unknown opcode is completed
as an arrival, so its token returns. A post with source 0xFFFF and an exact
tag is an ordinary receive from any source.

Completion (32 bytes)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - opcode 0x81
   * - 0
     - 11:8
     - status
   * - 0
     - 13:12
     - slice
   * - 0
     - 14
     - unexpected: the arrival had been stored in the UMQ
   * - 0
     - 15
     - rendezvous arrival
   * - 0
     - 24:16
     - payload bytes that follow in PAYLOAD frames of this slice
   * - 1
     - 31:0
     - receive handle (zero where there is no post)
   * - 2
     - 31:0
     - message id (zero where there is no arrival)
   * - 3
     - 31:0
     - tag of the arrival (of the post where there is no arrival)
   * - 4
     - 31:0
     - ``{context, source}`` of the arrival (of the post where there is none)
   * - 5
     - 31:0
     - message length
   * - 6
     - 15:0
     - slice sequence number of the operation that completed: the younger of
       a matched pair, or the operation itself
   * - 7
     -
     - reserved, zero

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - MATCH
     - a post and an arrival matched
   * - 1
     - POST_REFUSED
     - the slice already held its limit of posted receives
   * - 2
     - PRQ_ECC
     - a stored receive was lost to a double-bit error
   * - 3
     - UMQ_ECC
     - a stored unexpected message was lost to a double-bit error; its token
       returns
   * - 4
     - PAYLOAD_LOST
     - a match whose unexpected payload was lost in the payload store
   * - 5
     - MALFORMED
     - a malformed message; an arrival's token returns

Every arrival ends with exactly one completion that names its message id, and
that completion returns its token. Every post ends with exactly one
completion that names its receive handle. The PAYLOAD frames of a completion
follow it on its slice's stream, in completion order, so the ASIC assigns
them by the slice in the auxiliary field.

Payload contents used by the testbench are a function of the message id:
byte *i* of message *m* is ``(m * 7 + i * 13 + (m >> 8)) & 0xFF``.

Slices
------

The slice of a context is ``c[15:14] ^ c[13:12] ^ ... ^ c[1:0]`` (an XOR fold
of the 16-bit context id into two bits). Each slice numbers the operations
delivered to it with a 16-bit sequence number that starts at zero after a
core reset and wraps. The outcome of a slice equals processing its
operations one at a time in that order.

.. list-table:: Slice limits
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - PRQ rows
     - 256 of 8 slots
     - 16 EBR as 512 x 36, rows 256 to 511 hold descriptors
   * - UMQ rows
     - 256 of 4 slots
     - 8 EBR, the same layout
   * - posted receives per slice
     - 2,032
     - two PRQ rows stay free so that compaction can always complete
   * - arrival tokens per slice
     - 1,016
     - two UMQ rows stay free for the same reason
   * - rendezvous high and low watermarks
     - 768 and 512 tokens (registers)
     -
   * - payload slots
     - 1,024 per slice, 256 bytes each
     - slot number ``{slice, index[9:0]}``

Store slots
-----------

A slot is 72 bits: 64 data bits in bits 63:0 and 8 SECDED check bits in
bits 71:64. Rows 0 to 255 hold match words and row 256 + r holds the
descriptors of row r, slot for slot.

.. list-table:: Descriptors
   :header-rows: 1

   * - Store
     - Bits 31:0
     - Bits 63:32
   * - PRQ
     - receive handle
     - buffer length
   * - UMQ
     - message id
     - for rendezvous ``{1, length[30:0]}``, otherwise ``{0, 10'b0,
       bytes[8:0], slot[11:0]}``

The SECDED code is a Hsiao (72,64) code. Check bit *j* is the XOR of the data
bits whose column in the H matrix has bit *j* set. The columns are the 56
weight-3 and the first 8 weight-5 8-bit values in increasing numeric order,
assigned to data bits 0 to 63, and check bit *j* has the column ``1 << j``.
``rtl/slice/secded.v`` and ``model/secded.py`` implement it.
A non-zero syndrome that is no column of H (three or more bits in error) is
reported as a double error and the word is left as read.

Error injection (register ECC_INJECT) flips codeword bit ``ecc_inject_bit``
(0 to 71) of the next slot appended to the store named by
``ecc_inject_store``. The slice port ``ecc_inject_word`` selects the match
word (0) or the descriptor (1) of that slot and is tied to 0 at the top
level. Pulses before that append are combined by XOR, so two pulses of different
bits give a double error and two of the same bit cancel. With ``ecc_inject_sticky`` set, every later write to that slot
(write-backs and compaction moves included) flips the same bit, which models
a stuck cell, until the next injection or a core reset.

Unit ports
----------

All handshakes are valid/ready: a transfer happens on a rising edge where
both are high, and valid never waits for ready. Signals are in the core
domain unless stated.

Link receiver to link layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_rx`` checks framing and CRC in the rx domain and commits whole good
frames into the inbound frame FIFO, whose read side is in the core domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rxf_valid, rxf_ready
     - 1
     - beat handshake
   * - rxf_data
     - 64
     - ``{word 2k+1, word 2k}`` of the frame, control word first
   * - rxf_last
     - 1
     - last beat of the frame
   * - rxf_half
     - 1
     - on the last beat, only bits 31:0 are valid
   * - rxf_credit_free
     - 1
     - pulse when one frame's space is freed (after its last beat is read)
   * - ack_valid
     - 1
     - pulse: a good frame of any type carried ``ack_seq``
   * - ack_seq
     - 12
     - its acknowledgement field
   * - nak_valid
     - 1
     - pulse: a good NAK frame arrived
   * - sync_valid, sync_word
     - 1, 32
     - a good SYNC frame and its body word
   * - rx_link_up
     - 1
     - synchronized to the core: trained and locked
   * - rx_locked
     - 1
     - the receiver is locked (drive ``tx_rx_locked`` from it)
   * - rx_retrain
     - 1 (input)
     - restart the rx domain and train again; held high, it holds the
       receiver in reset
   * - rx_discard_full
     - 1
     - pulse: a good frame was discarded because the FIFO was full
   * - rx_bad_frame
     - 1
     - pulse: a frame failed its CRC or was aborted (the link layer answers
       with a NAK)
   * - ev_crc_error, ev_discard_full, ev_frame_abort
     - 1 each
     - event pulses: a frame failed its CRC, was discarded for room
       (the same pulse as ``rx_discard_full``), or was aborted by its
       frame-lane codes or its length

Acknowledgements, NAKs and SYNC words reach the core through their own
crossing and never wait for the frame FIFO. LINK, NAK and SYNC frames never
enter the FIFO, and every other type does. The crossing is a four-phase
handshake of about 100 ns, so frames that arrive closer together are merged.
One ``ack_valid`` then carries the newest acknowledgement, ``nak_valid`` is
set if any of them was a NAK, and ``sync_word`` is the newest SYNC body.
A frame with a good CRC but a wrong length (a LINK, NAK or SYNC frame with
other than one body word) is counted as aborted.

A frame that finds the FIFO without room for 13 beats is discarded, and
counted on ``ev_discard_full`` but not on ``rx_bad_frame``. The room is
judged from the write side's count two cycles late, which itself keeps two
beats in hand, so a frame is discarded once fewer than 17 beats are free. 78
frames of 13 beats always fit, and the link layer must not grant more credit
than that.

The receiver restarts itself when the link is lost. It then drops
``rx_link_up``, resets the rx domain with the edge clock stopped, and trains
again. A link is lost when the forwarded clock stops for 64 core cycles, when
8 consecutive frames fail their CRC or are aborted, when 8 consecutive cycles
carry an undefined code or a training code once the partner has left
training, or when the partner is still training 1,023 cycles after the link
came up. A reset of the core domain alone leaves the receiver trained.
Frames already committed stay in the FIFO through a retrain.

Link layer to link transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - txf_valid, txf_ready
     - 1
     - beat handshake into the outbound frame FIFO
   * - txf_data, txf_last, txf_half
     - 64, 1, 1
     - as on the receive side, control word first, no CRC word
   * - tx_train
     - 1
     - the transmitter sends training blocks instead of frames
   * - tx_rx_locked
     - 1
     - the status word of the training block reports a locked receiver

``link_tx`` appends the CRC word and sends frames back to back, IDLE when it
has none. It raises ``txf_ready`` for the first beat of a frame only while
its outbound FIFO has room for 9 beats, the largest frame, and keeps it high
for every later beat of that frame, so the link layer is held only between
frames. The link layer writes the beats of a frame on consecutive core
cycles, 720 MB/s against the 600 MB/s of the wire, so the word stream does
not pause inside a frame. ``link_tx`` starts a frame once the frame's second
beat, or its only beat, is in its own 32-beat ring. A frame whose next beat
is missing all the same (its writer paused two core cycles or more) is
aborted with an IDLE word and the rest of its beats are skipped. A frame in
progress is finished before training starts, and a training block before
training stops. If the outbound FIFO is flushed by a reset of either side
while a frame is being written, the rest of that frame is accepted and
dropped, and a cut mark takes the place of its tail in the ring, so the
partial frame is aborted on the wire. A reset of the tx domain sends IDLE at
once, so the frame on the wire is aborted at the partner, while the
forwarded clock keeps running.

The link layer reports these errors to the error log (its own source).

.. list-table:: Link layer error log codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
     - err_info
   * - 0x20
     - ACK_RANGE
     - an acknowledgement beyond the frames held, ignored
     - ``{base_seq, 8'd0, next_seq}``
   * - 0x21
     - SYNC_RANGE
     - a SYNC expects a frame never sent
     - ``{base_seq, 8'd0, expected by the partner}``
   * - 0x22
     - RX_FRAME
     - an inbound frame of a wrong type or length, discarded
     - expected sequence number
   * - 0x23
     - OB_FRAME
     - an outbound frame of a type other than CMPL or PAYLOAD, dropped, or
       one longer than 8 body beats, dropped, or cut after 8 beats and sent
       when it was already passing cut-through
     - ``ob_type``
   * - 0x24
     - PARTNER_LOST
     - the ASIC reported lost state, the link restarts
     - sequence number expected by the ASIC

Link layer to classifier
~~~~~~~~~~~~~~~~~~~~~~~~

The link layer delivers the bodies of MSG_PART and MSG_END frames once each,
in sequence order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - msg_valid, msg_ready
     - 1
     - beat handshake
   * - msg_data
     - 64
     - body beat
   * - msg_frame_last
     - 1
     - last beat of a frame body
   * - msg_end
     - 1
     - last beat of a MSG_END body, so the last beat of a message

Classifier
~~~~~~~~~~

The classifier keeps a payload buffer of 64 blocks of 256 bytes (32 beats
each), 2,048 x 64 bits, twice in eight EBR each. The header is the last four
beats of a message, so the classifier holds the four youngest beats of the
message in a delay line and writes a beat into the block only when four
younger beats have arrived. A block is taken from the free list when the
first payload beat is written, so posts and messages without payload never
wait for one. While no block is free, ``msg_ready`` stays low, and no beat
is ever dropped. The block stays allocated until its payload has been
released to the completion builder or written to the payload store. The
header then names the slice. A payload write lands in the cycle after its
beat is taken, so every payload write of the message is done before the
operation is handed to its stream.

Operations leave the classifier on two streams per slice, one for arrivals
and one for posts, each in sequence order. The streams are packed, slice *s*
in bit ``[s]`` of ``arr_valid`` and ``arr_ready`` and in bits
``[16s+15:16s]`` of ``arr_seq``, and likewise for every field at its width.
Posts carry zero in ``rendezvous``, ``bytes`` and ``block``.

.. list-table:: Operation stream (``arr_*`` and ``post_*`` of each slice)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - valid, ready
     - 1
     - handshake
   * - seq
     - 16
     - slice sequence number
   * - match
     - 64
     - match word
   * - handle
     - 32
     - receive handle (post) or message id (arrival)
   * - length
     - 32
     - buffer length (post) or message length (arrival)
   * - rendezvous
     - 1
     - rendezvous arrival
   * - bytes
     - 9
     - eager payload bytes
   * - block
     - 6
     - payload block, valid when bytes is not zero

The sequence numbers of the two streams of a slice interleave without gaps,
so a pipe can tell how many older operations of the other kind are still to
come. An operation whose stream is empty, with no refill in flight and its
output register free, appears on its stream two cycles after the
``msg_end`` beat is accepted; any other waits for the operations ahead of it
in the queue.

Each of the eight streams has a queue of 32 entries and an output register.
The queues share two EBR as 512 x 72 bits, two rows an entry, and the
rendezvous flag, bytes and block of the arrival queues are kept in
distributed RAM. The depth is set by bursts. A post frame takes 10 link
words, so the inbound link can deliver a post every 6 core cycles, while a
post pipe needs up to 72 cycles at depth 256. A burst of posts for one slice
grows its queue by about 0.9 entries a post, so 32 entries and the output
register absorb a burst of 36 posts (2.4 us of link time) before the shared
intake stalls the other slices. At the rated load a post pipe is about 70 %
busy and an arrival pipe about 40 %, and the mean queue is below one entry.

A message is malformed when any rule of the message formats above is broken
or its frames are malformed: a MSG_PART body that is not 8 beats, a MSG_END
body outside 4 to 12 beats, or a post that carries payload beats. A message
shorter than four beats is read with its missing header beats as zero, so it
has an unknown opcode. Payload beats beyond the 32 of a block are not
written. A malformed message never enters a slice and takes no sequence
number. The classifier frees its block and completes it on its own port,
which has the signals of a slice's completion port and two more.

.. list-table:: Classifier completion port (values of a MALFORMED completion)
   :header-rows: 1

   * - Signal
     - Value
   * - cmp_status, cmp_unexpected
     - MALFORMED, 0
   * - cmp_rendezvous
     - the opcode is 0x02
   * - cmp_handle, cmp_msgid
     - word 3 in ``cmp_handle`` for a post, in ``cmp_msgid`` for any other
       opcode, the other one zero
   * - cmp_match, cmp_length
     - words 1 and 2, word 4
   * - cmp_seq
     - the next sequence number of the slice, which the message does not
       take
   * - cmp_bytes, cmp_source, cmp_block, cmp_slot
     - zero
   * - cmp_slice
     - the slice of the header's context
   * - cmp_arrival
     - the opcode is not 0x10, so the completion returns a token

Every operation that holds a token is counted once on
``arr_delivered_valid`` and ``arr_delivered_slice``: an arrival when it is
handed to its slice, and a malformed message other than a post when its
completion is queued. The completion builder reports the MALFORMED
completion as an arrival, so the link layer's count of the slice rises and
falls by one and the token returns with the completion.

The payload buffer has two read ports and two free ports, port 0 (``pb0_*``)
for the completion builder and port 1 (``pb1_*``) for the payload store.
Each read port has its own copy of the buffer, and the buffer writes go to
both copies on their other EBR port, so a read never holds up a write and
``msg_ready`` never falls for one.

.. list-table:: Payload buffer ports (``pb0_*`` and ``pb1_*``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - pb_rd_en
     - 1
     - read request
   * - pb_rd_addr
     - 11
     - ``{block[5:0], beat[4:0]}``
   * - pb_rd_data
     - 64
     - data, one cycle after pb_rd_en, held until the next read
   * - pb_free_valid, pb_free_block
     - 1, 6
     - return a block to the free list

.. list-table:: Classifier status and events
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - blocks_in_use
     - 7
     - payload blocks held by messages, one cycle behind
   * - ev_malformed
     - 1
     - a MALFORMED completion was queued
   * - ev_block_wait
     - 1
     - a beat waited this cycle because no block was free

Slice to completion builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - cmp_valid, cmp_ready
     - 1
     - handshake
   * - cmp_status
     - 4
     - completion status
   * - cmp_unexpected, cmp_rendezvous
     - 1, 1
     - completion word 0 flags
   * - cmp_handle, cmp_msgid
     - 32, 32
     - receive handle and message id
   * - cmp_match
     - 64
     - match word reported in words 3 and 4
   * - cmp_length
     - 32
     - message length
   * - cmp_seq
     - 16
     - sequence number for word 6
   * - cmp_bytes
     - 9
     - payload bytes to release
   * - cmp_source
     - 2
     - 0 none, 1 classifier block, 2 payload store slot
   * - cmp_block, cmp_slot
     - 6, 12
     - where the payload is

The four slice ports are packed by slice like the operation streams
(``cmp_valid[s]``, ``cmp_status[4s+3:4s]`` and so on). The classifier's
port is ``cls_cmp_*`` with ``cls_cmp_slice`` and ``cls_cmp_arrival``. A
completion whose bytes are zero has no payload, whatever its source. The
completion builder returns a payload slot to its slice after the read
(``slot_free_valid[s]`` for slice *s*, ``slot_free_slot[11:0]``, one a
cycle, no back-pressure) and frees a classifier block on its payload-buffer
port after the last beat of its payload has been read.

Completion builder
~~~~~~~~~~~~~~~~~~

The builder takes one completion at a time from the five ports in round
robin, copying the 32-byte body into its own memory one beat a cycle, so a
port sees ``cmp_ready`` four cycles after it is chosen. A completion that
needs no payload store read goes to a queue of 32 entries. One with a slot
goes to a pending queue of 16 entries, whose reads are requested from the
payload store in order. Each pending entry owns a 256-byte region of the
receive buffer (two EBR), filled by ``prd_valid`` beats. A port whose
completion finds its queue full is passed over, so completions waiting for
payload store data never hold up the others. With ``prd_last`` the slot is
returned and the completion is ready. With ``prd_lost`` its status becomes
PAYLOAD_LOST, its payload bytes zero, and no payload follows.

At each frame boundary the sender starts a ready completion if there is
one, alternating between the two queues, and otherwise a PAYLOAD frame of
at most 64 bytes from the oldest payload still owed. A frame is started only
when every earlier frame has begun on the ``ob`` port, so a completion that
is ready waits behind at most one PAYLOAD frame that has not yet begun.

A PAYLOAD frame is also paced by the link time still owed for the frames
already issued. The builder counts two link words for every beat and two
for every frame it issues, takes off 5/3 words a core cycle (the 150 MHz
link word rate), and starts a PAYLOAD frame only while fewer than 6 words
are owed. Completions are never held by the count. The count leaves out
the time from issue to the wire, so the link still has that much queued
when a PAYLOAD frame starts and is never left idle by the pacing, while a
later completion finds at most one PAYLOAD frame on its way rather than a
queue of them in the transmitter's FIFO and ring (64 beats).
Payloads are owed in the order their completions are sent, across all
slices, which keeps each slice's PAYLOAD frames in its completion order.
Completions of one slice leave in the order they are ready, so a completion
waiting for payload store data can be overtaken by a later completion of the
same slice. Padding bytes of the last payload beat are sent as zero. An
idle builder presents the first beat of a completion three cycles after
``cmp_valid``.

Strict priority stops payload frames while completions keep the port busy.
At the rated load completions need about 170 MB/s of the 600 MB/s outbound
link, so payloads always get the rest.

.. list-table:: Outbound frame bodies (to the link layer)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ob_valid, ob_ready
     - 1
     - beat handshake
   * - ob_data
     - 64
     - body beat
   * - ob_last
     - 1
     - last beat of the frame body
   * - ob_type
     - 4
     - FT_CMPL or FT_PAYLOAD
   * - ob_aux
     - 4
     - ``{last, 0, slice[1:0]}`` for PAYLOAD, zero for CMPL

``cmp_sent_valid`` pulses one cycle after the last beat of a completion is
accepted on ``ob``, with ``cmp_sent_slice`` and ``cmp_sent_arrival``. A
completion ends an arrival when it comes from a slice with status MATCH,
UMQ_ECC or PAYLOAD_LOST, or from the classifier with ``cls_cmp_arrival``.
``slot_reads_in_use[4:0]`` gives the pending entries in use.


Slice status and errors
~~~~~~~~~~~~~~~~~~~~~~~

A double error in a match word, found by a scan or by the scrubber, removes
the entry and completes it with PRQ_ECC or UMQ_ECC, carrying the corrected
descriptor and the uncorrected match word. A double error in a descriptor,
found when a hit reads it, is handled the same way: the entry is removed and
completed with the store's ECC status and the uncorrected descriptor bits,
and the scan goes on as if the entry had not been there, so the operation
still gets its own outcome and no token or receive is lost. A match is never
committed on a descriptor with a double error, because its receive handle,
length or payload slot could name another operation's buffer. The payload slot
of an unexpected message removed this way is returned by the slice itself,
except when the descriptor is the part in error, in which case the slot
stays allocated until the slice rebuilds its free list (specification,
section ECC and scrubbing). Word 6 of an ECC completion is the
sequence number of the operation whose scan found the error, or of the last
operation the owning pipe took when the scrubber found it. The scrubber
reports a descriptor error with a zero match word.

.. list-table:: Slice error log codes
   :header-rows: 1

   * - Code
     - Name
     - err_info
   * - 0x21
     - PRQ_DOUBLE
     - bits 31:30 slice, bits 23:16 row, bits 10:8 slot, bit 0 found by the
       scrubber
   * - 0x22
     - PRQ_DESC_DOUBLE
     - as 0x21
   * - 0x25
     - UMQ_DOUBLE
     - as 0x21, bits 9:8 slot
   * - 0x26
     - UMQ_DESC_DOUBLE
     - as 0x25, the payload slot returns only when the free list is rebuilt

A scan checks every slot of a row for a non-zero syndrome but corrects only
through one corrector per store. The first slot of a row that hits or is in
error stops the scan, is corrected, written back and compared again, and the
scan goes on after that slot when it does not match. A scrubber read corrects
the first slot in error of each row.

``ev_ecc_corrected`` pulses for every slot corrected (scan, descriptor or
scrubber), ``ev_ecc_double`` for every
entry removed, and ``ev_compact_row`` for every row a compaction pass frees.
``prq_count`` and ``umq_count`` are the live entries, ``prq_free_rows`` and
``umq_free_rows`` the rows on each free list.

Slice to payload store
~~~~~~~~~~~~~~~~~~~~~~

When an arrival misses and is to be appended to the UMQ, the slice first
hands its payload write to the payload store. The UMQ entry becomes visible
to the post pipe only after ``pw_ready`` has accepted the write, because the
payload store executes the requests of a slot in the order accepted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - pw_valid, pw_ready
     - 1
     - write request handshake
   * - pw_block, pw_slot, pw_bytes
     - 6, 12, 9
     - source block, destination slot, payload bytes

The four slices share one ``payload_store``, which takes their ports packed,
slice *s* in bits ``[s]`` of ``pw_valid`` and ``pw_ready``, ``[6s+5:6s]`` of
``pw_block``, ``[12s+11:12s]`` of ``pw_slot`` and ``[9s+8:9s]`` of
``pw_bytes``, and serves them round robin together with the completion
builder's read port. At most one request is accepted every other cycle.

At the top level every operation stream from the classifier to a slice and
every completion stream from a slice to the completion builder crosses in
two ``stream_buffer`` stages, one placed beside each end, because the
classifier and the builder sit in the middle band and the slices in the
quadrants. A stage holds two words. Its ``in_ready`` and ``out_valid`` are
flip-flops, and the receiver's ready only steps its read pointer, so no
combinational path runs between units. A stage adds one cycle to a word
that finds the stream idle and never costs a cycle at one word a cycle.
``in_ready`` is low while the stage is in reset and in the first cycle
after it. The slice orders its two streams by their sequence numbers, so
the extra stages change no outcome. The message stream enters the classifier
through a ``stream_register`` (a skid register whose ready comes from a
flip-flop). Slot frees from the builder and the scrub and ECC-injection
settings reach each slice through one register stage (``register_stage``). Each slice's payload write request crosses to the
payload store in a handshake register (``handshake_register``), because the slices sit in the
quadrants and the store in the middle band. The register takes the request
into a flip-flop, offers it to the store, and raises the slice's
``pw_ready`` for one cycle only in the cycle after the store has accepted
it, so the slice's completed handshake still means that the store holds the
write. Each write costs the slice two cycles more than a direct connection.

The payload store reads the block through its payload-buffer port and frees
it once both channels report the write done. A write of zero bytes is
accepted and never frees a block. A write waits while a read of the same slot
is still queued, so that a read reissued after an sdram-domain reset can
never return the younger payload.

Completion builder to payload store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - pr_valid, pr_ready
     - 1
     - read request handshake
   * - pr_slot, pr_bytes
     - 12, 9
     - slot and bytes to read
   * - prd_valid
     - 1
     - a read-data beat (no back-pressure)
   * - prd_data
     - 64
     - beats in payload order
   * - prd_last
     - 1
     - last beat of the request
   * - prd_lost
     - 1
     - with prd_last: the payload was lost, data is not valid

Requests are answered in the order accepted, and the beats of a request
come only once both halves are back in the core. A lost payload is answered
with a single beat carrying ``prd_last`` and ``prd_lost``, and a read of zero
bytes with a single beat carrying ``prd_last``.

Payload store to SDRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each payload is striped over both channels: beat *k* goes to channel A when
*k* is even and to channel B when it is odd, and each channel stores the
slot's half at word address ``slot * 32``. A channel command is in the
sdram domain behind asynchronous FIFOs owned by ``payload_store``.

Each channel has two 512-entry FIFOs of 33-bit entries. The command FIFO
carries a request header followed, for a write, by its data words (low word
of a beat first). The return FIFO carries the read data words of a request
followed by a report, and reports for writes. A channel request is 2 to 32
words and never crosses a 32-word boundary.

.. list-table:: Command FIFO entry
   :header-rows: 1

   * - Bits
     - Header (bit 32 set)
     - Data (bit 32 clear)
   * - 31
     - write
     - word
   * - 30:26
     - words minus one
     - word
   * - 21:0
     - word address, ``{5'b0, slot, 5'b0}``
     - word

.. list-table:: Return FIFO entry
   :header-rows: 1

   * - Bit 32
     - Bits 31:0
     - Meaning
   * - 0
     - read data word
     - words of the oldest unfinished read, in address order
   * - 1
     - 1
     - DONE: the oldest unfinished request of the channel is finished
   * - 1
     - 2
     - INIT: the controller finished its initialization after a reset of
       the sdram domain

A word address maps to the part as column ``{a[9:7], a[4:0]}``, bank
``a[6:5]`` and row ``a[21:10]``, so consecutive slots use different banks.
The controller programs full-page bursts with CAS latency 3, and closes the
row after every request.

After a reset of the sdram domain, which the payload store sees as a flush
of either FIFO of a channel, the payload store discards partial read data
and reissues every request of that channel not yet reported DONE, in
acceptance order. It times the stop from the flush until the INIT report.
The controller refreshes every 7.8 us, so a row is refreshed every 32 ms and
a stop of up to 30 ms (2,700,000 core cycles) keeps every payload. After a
longer stop every payload written to that channel before it is marked lost,
and each queued read that depends on one is answered as lost.

.. list-table:: Payload store error log codes
   :header-rows: 1

   * - Code
     - Name
     - err_info
   * - 0x40
     - SDRAM_RESTART
     - bit 31 channel, bits 4:0 requests reissued
   * - 0x41
     - REFRESH_LAPSE
     - bit 31 channel, bits 21:0 length of the stop in core cycles
   * - 0x42
     - SDRAM_PROTOCOL
     - bit 31 channel, bit 30 report flag, bits 15:0 the unexpected entry

``ev_payload_write`` pulses when a write of one or more bytes is done on both
channels, ``ev_payload_read`` for every read answered with data,
``ev_payload_lost`` for every read answered as lost and ``ev_sdram_reissue``
once for every channel restart.

Link layer and token accounting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link layer counts, per slice, arrivals delivered minus arrival
completions sent, and sets the rendezvous bit of a slice when the count
rises above the high watermark and clears it when the count falls below the
low watermark. The completion builder reports every completion it sends on
``cmp_sent_valid``, ``cmp_sent_slice[1:0]`` and ``cmp_sent_arrival``.

Register bus
~~~~~~~~~~~~

The control unit reaches the core-domain registers through a request and
acknowledge handshake with the request held stable.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Width
     - Meaning
   * - creg_req
     - ctrl
     - 1
     - toggles to start an access
   * - creg_write, creg_addr, creg_wdata
     - ctrl
     - 1, 12, 32
     - held from the toggle until the acknowledgement
   * - creg_ack
     - core
     - 1
     - toggles when the access is done
   * - creg_rdata
     - core
     - 32
     - held from the acknowledgement until the next request
   * - creg_ready
     - core
     - 1
     - the core side is out of reset and its acknowledgement equals the
       request; no request is started while it is low
   * - log_pending, log_overflow
     - core
     - 1, 1
     - error log not empty, error-log entries lost (levels for ``alert_n``)

An access is complete when ``creg_ack`` equals ``creg_req``. ``creg_addr``
is bits 11:0 of the word address (0x100 to 0xFFF). What a reset of either
side does to an access is given in the Registers chapter (Core reset).
