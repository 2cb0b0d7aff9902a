# Retrain after eight replays and the NAK hold-off at the top level

Two rules of the specification are checked at the pins of the whole chip.
Link, Training asks for a retrain after 8 replays of the same frame without
progress of the acknowledgement. Sequencing, acknowledgement and replay
allows one NAK for *E* until *E* advances or 512 core cycles have passed.
The events, the model's checks and their margins are described in
tests/top/README.rst (ASIC link model and Checks). Every run below is
Verilator 5.046, seed 1, no stress, up to three in parallel on a shared
machine, with the model and cases of this record. The old RTL is that of
5ea5696 (passed with ``--design``). The mended RTL was first that of ddb652a
and then that of c00e4a4 (merged as 672e1d6).

## Cases

outbad_silent and outbad_nak complete eight posts and arrivals, set
REPLAY_TIMEOUT to 300 cycles, clear ev_retrain and ALERT_CAUSE.LINK_LOST,
and then take every outbound CMPL and PAYLOAD frame as bad while one post
and one matching 8-byte arrival go to each slice. In outbad_nak the model
also asks for NAKs within its own 20 us hold-off, so the replays of the
oldest frame come from NAKs and from the matcher's replay timer. After the
retrain ev_retrain must read 1 and LINK_LOST must be set. Then one in five
of the next 200 outbound sequence numbers is bad at its first arrival. The
40 replays each end in progress of the acknowledgement, so the count of
replays must clear and no second retrain may follow.

nak_crc_stream sends 2,701 back-to-back inbound frames (posts and matching
arrivals on the four slices) with one bad CRC in every 20 of 2,400 of them,
120 bad frames in all. Only first sends are corrupted, so no resent frame is
bad and the case stays clear of the known misses R17 and R18.

## Old RTL

Neither rule is met. The oldest frame (sequence 16) is resent every 3.35 us
and the link stays in RUN. In outbad_nak two of the nine replays follow a
NAK and seven the timer. The model stops each run at the ninth replay.

    asic_link: ERROR t=148659583 ninth replay of the oldest outbound frame without a retrain (0x10 0x9)
    # outbad: frame 16 replayed 9 times, 73 frames taken as bad, link still up

In nak_crc_stream 15 NAKs repeat the acknowledgement of the NAK before
inside the hold-off, 20 to 206 ns after it, among them the pair on
acknowledgement 0x753. All 971 completions arrived and the model's replay
timer never expired.

    # NAK for acknowledgement 1875 at 316506250 ps, 140.0 ns after the one before
    asic_link: ERROR t=316506250 second NAK for the same acknowledgement inside the hold-off (ack, ns) (0x753 0x8c)

smoke now fails on the old RTL for the same fault. Its two back-to-back bad
frames (``E crc 2``) draw two NAKs on acknowledgement 95, 140 ns apart.

## Mended RTL

With ddb652a nak_crc_stream passed, with two NAKs repeating an
acknowledgement 6.1 us or more after the one before. outbad_silent and
outbad_nak failed. The oldest frame reached the pins 8 times (the first
send and 7 replays) and the link went down one replay time-out after the
last of them, where the eighth replay was due.

    asic_link: oldest outbound frame 16 sent 8 times at 141952917
    asic_link: link down at 145206250
    asic_link: ERROR t=145206250 link down before the eighth replay of the oldest outbound frame (frame, sends) (0x10 0x8)

Everything after that retrain was right. The link_outbound of ddb652a
counted a replay when its reader started the oldest frame and retrained at
the count of 8, so the eighth replay never reached the wire. The ddb652a
runs were made before the spread part of the two outbad cases and the
register reads of nak_crc_stream were added.

c00e4a4 retrains when a ninth replay would start, and every case passes.
The oldest frame is sent 9 times (the first send and 8 replays) and the
link goes down 3.3 us after the last. In the spread part 40 frames are
resent and delivered, ev_retrain stays at 1 and LINK_LOST stays clear.

    # outbad: link down at 148566250 ps, oldest frame 16 sent 9 times, 72 frames taken as bad
    # outbad: 40 of 200 sequence numbers taken as bad at first arrival, ended at 303352917 ps

| Case | Old RTL | Time | ddb652a | c00e4a4 | Time |
|---|---|---|---|---|---|
| outbad_silent | FAIL, ninth replay without a retrain | 13 s | FAIL, link down after 7 replays | PASS | 52 s |
| outbad_nak | FAIL, ninth replay without a retrain | 18 s | FAIL, link down after 7 replays | PASS | 40 s |
| nak_crc_stream | FAIL, 15 NAKs repeated inside the hold-off | 56 s | PASS | PASS | 49 s |
| smoke | FAIL, one NAK repeated after 140 ns | 77 s | PASS | PASS | 82 s |
| credit_replay | PASS | 47 s | PASS | PASS | 44 s |
| crc_last_frame | PASS | 10 s | PASS | PASS | 11 s |
| link_drop_mid_message | PASS | 47 s | PASS | PASS | 59 s |
| burst_r5_outbound_drop | PASS | 42 s | PASS | PASS | 34 s |
| rx_reset_traffic | PASS | 63 s | PASS | PASS | 46 s |
| tx_reset_traffic | PASS | 51 s | PASS | PASS | 49 s |
| core_reset_sync | PASS | 27 s | PASS | PASS | 31 s |

With bdf0eec (merged as 76e2caf), which moves the retrain request beside
link_lost, all eleven cases of the table pass again with the same figures
(outbad_silent 41 s, outbad_nak 43 s, nak_crc_stream 51 s).

Under timing stress on c00e4a4, outbad_silent and outbad_nak passed on
stress seeds 1 to 3, and on seeds 1 to 6 before the spread part was added. nak_crc_stream passed on seeds 1,
2, 3, 5, 6 and 7, and smoke and credit_replay on seeds 1 to 3, on ddb652a,
whose NAK path is that of c00e4a4. The closest legal repeat of a NAK was
5,741 ns.

## Checks seen failing

The ninth-replay check and the NAK spacing check failed on the old RTL as
above, and the check on a link loss before the eighth replay on ddb652a.
That check also failed on a copy of outbad_silent with ``E outdrop 4`` after
the fault traffic, which was not committed. Its outbound cut took the link
down after four sends:

    asic_link: ERROR t=128900666 link down before the eighth replay of the oldest outbound frame (frame, sends) (0x10 0x4)

The spread part was checked against a copy of the c00e4a4 link_outbound
whose replay count is not cleared when the acknowledgement advances. Both
cases failed there, the link going down after 7 of the 40 bad frames, and
ev_retrain read 2 and LINK_LOST read set at the end:

    # error at 269546250 ps: link down with the acknowledgement advancing after every replay (0x7 0x23)
    tb_top: case read 0x0226 = 0x00000002 (expected 0x00000001 under mask 0xffffffff) at 454022000 ps

nak_crc_stream passed on that copy, because the ASIC never asks the matcher
for a replay there. Its final read of ev_retrain only shows that inbound CRC
errors alone cause no retrain. The case parser refuses ``E outbad loud``,
``E outbad nak 0 5``, ``E outbad nak 5``, ``E crcevery 0 10`` and
``E crcevery 20``.

## Other runs

``make test-top`` passed on both mended versions (smoke and the decoder
check, 146 s on ffc6221 and 136 s on 6823e68). ``tests/top/run_selftest.sh``
passed on 6823e68 (399 s, every planted fault caught), and
``python3 -m pytest -q tests/model`` passed (52 tests). On Icarus (four
states) outbad_silent, outbad_nak, nak_crc_stream and smoke passed on
1acb9e1 in 256 s, 267 s, 371 s and 506 s.

## Not run

The full ``make test`` was not run, and the new cases ran under stress on
the few seeds above only.
