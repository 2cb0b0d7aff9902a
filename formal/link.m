-- link protocol: the matcher (side 0) and the ASIC (side 1), both directions
-- run with: make model (see formal/README.rst, section Link model)

const
  SEQ_MOD: 8;
  HALF: 4;
  WINDOW: 2;
  FIFO_FRAMES: 2;
  REPLAY_FRAMES: 2;
  -- the matcher holds one outbound frame, which keeps the run within five
  -- minutes once every bad frame can ask for a NAK
  MATCHER_REPLAY_FRAMES: 1;
  CHANNEL_FRAMES: 1;
  DATA_MOD: 16;
  MATCHER: 0;
  ASIC: 1;

  -- false puts acknowledgements behind the inbound FIFO (the R5 fault)
  ACKS_PAST_FIFO: true;

type
  seq_t: 0..SEQ_MOD-1;
  data_t: 0..DATA_MOD-1;
  side_t: 0..1;
  kind_t: enum { MSG, LINK, NAK, SYNC };
  phase_t: enum { TRAIN, SYNCING, RUN };

  frame_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    data: data_t;
    credit: seq_t;
    expect: seq_t;
    lost: boolean;
    seen: boolean;
    running: boolean;
    held: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_FRAMES;
    slot: array [0..CHANNEL_FRAMES-1] of frame_t;
  end;

  end_t: record
    phase: phase_t;
    lost: boolean;
    have_partner: boolean;
    partner_expect: seq_t;
    sync_answer: boolean;

    -- transmit: frames base .. base+count-1 held for replay, send is the
    -- offset of the next frame to go out
    base: seq_t;
    count: 0..REPLAY_FRAMES;
    send: 0..REPLAY_FRAMES;
    replay: array [0..REPLAY_FRAMES-1] of data_t;

    -- receive
    expected: seq_t;
    nak_pending: boolean;
    nak_sent: boolean;

    -- highest sequence number the ASIC may send
    limit: seq_t;

    -- the partner's last LINK frame said that a frame waits in its FIFO
    partner_held: boolean;
  end;

var
  side: array [side_t] of end_t;
  channel: array [side_t] of channel_t;
  fifo_count: 0..FIFO_FRAMES;
  fifo: array [0..FIFO_FRAMES-1] of frame_t;
  staged: boolean;
  staged_data: data_t;

  -- ghost state: the data of the next frame each side creates, and the data
  -- each side's partner must deliver next from it
  next_data: array [side_t] of data_t;
  expect_data: array [side_t] of data_t;
  delivered: array [side_t] of boolean;
  round_done: boolean;

  -- ghost state: a NAK has named the receiver's current expected number
  nak_named: array [side_t] of boolean;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function data_next(a: data_t): data_t;
begin
  return (a + 1) % DATA_MOD;
end;

-- every frame the ASIC sends, new or replayed, must be within its limit
function within_credit(q: seq_t): boolean;
begin
  return seq_sub(side[ASIC].limit, q) < HALF;
end;

procedure push(s: side_t; f: frame_t);
begin
  channel[s].slot[channel[s].count] := f;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..CHANNEL_FRAMES-1 do
    if i + 1 < channel[s].count then
      channel[s].slot[i] := channel[s].slot[i + 1];
    end;
  end;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].slot[channel[s].count];
end;

procedure fifo_pop();
begin
  for i: 0..FIFO_FRAMES-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- drop the d oldest frames of the replay buffer
procedure release(s: side_t; d: 0..REPLAY_FRAMES);
begin
  for i: 0..REPLAY_FRAMES-1 do
    if i + d < side[s].count then
      side[s].replay[i] := side[s].replay[i + d];
    end;
  end;
  for i: 0..REPLAY_FRAMES-1 do
    if i >= side[s].count - d then
      undefine side[s].replay[i];
    end;
  end;
  side[s].base := seq_add(side[s].base, d);
  side[s].count := side[s].count - d;
  if side[s].send > d then
    side[s].send := side[s].send - d;
  else
    side[s].send := 0;
  end;
end;

procedure take_ack(s: side_t; a: seq_t);
var d: seq_t;
begin
  if side[s].phase = RUN then
    d := seq_sub(seq_add(a, 1), side[s].base);
    -- with acknowledgements behind the FIFO an older one can come late
    if ACKS_PAST_FIFO | d <= side[s].count then
      assert d <= side[s].count "acknowledgement of a frame never sent";
      release(s, d);
    end;
  end;
end;

procedure restart_receive(s: side_t);
begin
  side[s].expected := 0;
  side[s].nak_pending := false;
  side[s].nak_sent := false;
  nak_named[s] := false;
  if s = ASIC then
    side[s].limit := SEQ_MOD - 1;
  else
    undefine side[s].limit;
  end;
end;

-- what a side does when its partner's SYNC says that the partner lost state
procedure partner_lost(s: side_t);
var p: side_t;
begin
  p := 1 - s;
  expect_data[p] := next_data[p];
  restart_receive(s);
  side[s].base := 0;
  side[s].send := 0;
  if s = MATCHER then
    -- completions for a reset ASIC are dropped
    side[s].count := 0;
    undefine side[s].replay;
    expect_data[s] := next_data[s];
    staged := false;
    undefine staged_data;
  else
    -- the ASIC renumbers its outstanding messages and issues them again
    if side[s].count > 0 then
      expect_data[s] := side[s].replay[0];
    else
      expect_data[s] := next_data[s];
    end;
  end;
end;

procedure resume(s: side_t);
var d: seq_t;
begin
  d := seq_sub(side[s].partner_expect, side[s].base);
  assert d <= side[s].count "partner expects a frame never sent";
  release(s, d);
  side[s].send := 0;
  side[s].phase := RUN;
  side[s].lost := false;
  undefine side[s].partner_expect;
end;

procedure take_sync(s: side_t; f: frame_t);
begin
  -- the matcher acts on a partner's state loss only once its FIFO holds no
  -- frame of the old numbering, and drops the SYNC until then
  if side[s].phase = SYNCING & f.lost & !side[s].have_partner
     & s = MATCHER & fifo_count > 0 then
  elsif side[s].phase = SYNCING then
    if f.lost & !side[s].have_partner then
      partner_lost(s);
    end;
    side[s].have_partner := true;
    side[s].partner_expect := f.expect;
    if f.seen then
      resume(s);
    end;
  elsif side[s].phase = RUN then
    assert f.seen "SYNC that has not seen ours while we run";
    -- a running side answers only a partner still in its exchange, so
    -- two running sides never pass a SYNC back and forth
    if !f.running then
      side[s].sync_answer := true;
    end;
  end;
end;

-- a sequenced frame at the core of side s: true when it is the next in order
function in_order(s: side_t; f: frame_t): boolean;
begin
  if f.seq = side[s].expected then
    return true;
  end;
  return false;
end;

-- a gap or a bad frame asks for a go-back from the expected number, unless
-- a NAK is already outstanding for it; a NAK is outstanding from the time
-- it is sent, because it names the expected number of that time
procedure request_nak(s: side_t);
begin
  if side[s].phase = RUN & !side[s].nak_sent then
    side[s].nak_pending := true;
  end;
end;

procedure out_of_order(s: side_t; f: frame_t);
begin
  -- a newer frame means a gap, an older one is a duplicate
  if seq_sub(f.seq, side[s].expected) < HALF then
    request_nak(s);
  end;
end;

procedure accepted(s: side_t);
begin
  side[s].expected := seq_add(side[s].expected, 1);
  side[s].nak_sent := false;
  nak_named[s] := false;
end;

procedure deliver(sender: side_t; d: data_t);
begin
  assert d = expect_data[sender] "frame delivered out of order, twice or not at all";
  expect_data[sender] := data_next(d);
  delivered[sender] := true;
  if delivered[MATCHER] & delivered[ASIC] then
    delivered[MATCHER] := false;
    delivered[ASIC] := false;
    round_done := true;
  end;
end;

procedure create(s: side_t);
begin
  side[s].replay[side[s].count] := next_data[s];
  side[s].count := side[s].count + 1;
  next_data[s] := data_next(next_data[s]);
end;

-- training replaces every frame on both wires; committed frames stay in the
-- inbound FIFO, and core state stays
procedure retrain();
begin
  for s: side_t do
    side[s].phase := TRAIN;
    side[s].have_partner := false;
    undefine side[s].partner_expect;
    side[s].sync_answer := false;
    side[s].nak_pending := false;
    side[s].nak_sent := false;
    nak_named[s] := false;
    side[s].partner_held := false;
    channel[s].count := 0;
    undefine channel[s].slot;
  end;
end;

procedure core_reset(s: side_t);
begin
  side[s].lost := true;
  side[s].base := 0;
  side[s].count := 0;
  side[s].send := 0;
  undefine side[s].replay;
  restart_receive(s);
  if s = MATCHER then
    staged := false;
    undefine staged_data;
    fifo_count := 0;
    undefine fifo;
  end;
  retrain();
end;

-- Canonical form: the protocol does not change when every sequence number of
-- one direction is shifted by the same amount, or every data value of one
-- sender, so each direction is rotated until its sender's oldest
-- unacknowledged frame is number 0 and its next new data value is 0. This
-- removes a factor of up to 8 x 8 x 16 x 16 states and keeps wrap-around in
-- the model, because all arithmetic stays modular.
procedure shift_seq(var q: seq_t; k: seq_t);
begin
  if !isundefined(q) then
    q := seq_sub(q, k);
  end;
end;

procedure shift_data(var d: data_t; k: data_t);
begin
  if !isundefined(d) then
    d := (d + DATA_MOD - k) % DATA_MOD;
  end;
end;

procedure normalize();
var k: seq_t;
var j: data_t;
var p: side_t;
begin
  for s: side_t do
    p := 1 - s;
    k := side[s].base;
    if k != 0 then
    shift_seq(side[s].base, k);
    shift_seq(side[p].expected, k);
    shift_seq(side[s].partner_expect, k);
    if s = ASIC then
      shift_seq(side[s].limit, k);
    end;
    for i: 0..CHANNEL_FRAMES-1 do
      if i < channel[s].count & channel[s].slot[i].kind = MSG then
        shift_seq(channel[s].slot[i].seq, k);
      end;
      if i < channel[p].count then
        shift_seq(channel[p].slot[i].ack, k);
        shift_seq(channel[p].slot[i].expect, k);
        if s = ASIC then
          shift_seq(channel[p].slot[i].credit, k);
        end;
      end;
    end;
    for i: 0..FIFO_FRAMES-1 do
      if i < fifo_count then
        if s = ASIC then
          shift_seq(fifo[i].seq, k);
        else
          shift_seq(fifo[i].ack, k);
        end;
      end;
    end;
    end;

    j := next_data[s];
    if j != 0 then
    shift_data(next_data[s], j);
    shift_data(expect_data[s], j);
    for i: 0..REPLAY_FRAMES-1 do
      shift_data(side[s].replay[i], j);
    end;
    for i: 0..CHANNEL_FRAMES-1 do
      if i < channel[s].count then
        shift_data(channel[s].slot[i].data, j);
      end;
    end;
    if s = ASIC then
      for i: 0..FIFO_FRAMES-1 do
        if i < fifo_count then
          shift_data(fifo[i].data, j);
        end;
      end;
      if staged then
        shift_data(staged_data, j);
      end;
    end;
    end;
  end;
end;

startstate
begin
  undefine side;
  undefine channel;
  undefine fifo;
  undefine staged_data;
  round_done := false;
  for s: side_t do
    next_data[s] := 0;
    expect_data[s] := 0;
    delivered[s] := false;
    core_reset(s);
  end;
  normalize();
end;

rule "retrain"
  side[MATCHER].phase != TRAIN | side[ASIC].phase != TRAIN
==>
begin
  round_done := false;
  retrain();
  normalize();
end;

ruleset s: side_t do

  -- training and resynchronization

  rule "core reset"
    true
  ==>
  begin
    round_done := false;
    core_reset(s);
    normalize();
  end;

  rule "link up"
    side[s].phase = TRAIN
  ==>
  begin
    round_done := false;
    side[s].phase := SYNCING;
    normalize();
  end;

  -- repeated SYNC and LINK frames go out when the wire is idle
  rule "send SYNC"
    ((side[s].phase = SYNCING & channel[s].count = 0)
     | (side[s].phase = RUN & side[s].sync_answer & channel[s].count < CHANNEL_FRAMES))
  ==>
  var f: frame_t;
  begin
    round_done := false;
    undefine f;
    f.kind := SYNC;
    f.ack := seq_sub(side[s].expected, 1);
    f.expect := side[s].expected;
    f.lost := side[s].lost;
    f.seen := side[s].have_partner;
    f.running := side[s].phase = RUN;
    push(s, f);
    side[s].sync_answer := false;
    normalize();
  end;

  -- transmit

  rule "send frame"
    side[s].phase = RUN & side[s].send < side[s].count
    & channel[s].count < CHANNEL_FRAMES
    & (s = MATCHER | within_credit(seq_add(side[s].base, side[s].send)))
  ==>
  var f: frame_t;
  begin
    round_done := false;
    undefine f;
    f.kind := MSG;
    f.seq := seq_add(side[s].base, side[s].send);
    f.ack := seq_sub(side[s].expected, 1);
    f.data := side[s].replay[side[s].send];
    push(s, f);
    side[s].send := side[s].send + 1;
    normalize();
  end;

  rule "send LINK"
    side[s].phase = RUN & channel[s].count = 0
  ==>
  var f: frame_t;
  begin
    round_done := false;
    undefine f;
    f.kind := LINK;
    f.ack := seq_sub(side[s].expected, 1);
    if s = MATCHER then
      f.credit := seq_add(f.ack, WINDOW);
      f.held := fifo_count > 0 & staged;
    end;
    push(s, f);
    normalize();
  end;

  rule "send NAK"
    side[s].phase = RUN & side[s].nak_pending
    & channel[s].count < CHANNEL_FRAMES
  ==>
  var f: frame_t;
  begin
    round_done := false;
    undefine f;
    f.kind := NAK;
    f.ack := seq_sub(side[s].expected, 1);
    assert !nak_named[s] "second NAK for one expected number";
    push(s, f);
    side[s].nak_pending := false;
    side[s].nak_sent := true;
    nak_named[s] := true;
    normalize();
  end;

  -- the ASIC's timer does not expire while the matcher reports a frame
  -- waiting in its FIFO, since that frame's acknowledgement waits only for
  -- the matcher's core
  rule "replay timer"
    side[s].phase = RUN & side[s].count > 0
    & (s = MATCHER | !side[s].partner_held)
  ==>
  begin
    round_done := false;
    side[s].send := 0;
    normalize();
  end;

  -- the wire: a frame can vanish unseen, or reach the receiver with a bad
  -- CRC or aborted, which the receiver reports past its FIFO

  ruleset noticed: boolean do
    rule "frame corrupted"
      channel[s].count > 0
    ==>
    begin
      round_done := false;
      pop(s);
      if noticed then
        request_nak(1 - s);
      end;
      normalize();
    end;
  end;

  rule "frame received"
    channel[1 - s].count > 0
  ==>
  var f: frame_t;
  var r: side_t;
  begin
    round_done := false;
    r := s;
    f := channel[1 - r].slot[0];
    pop(1 - r);
    if side[r].phase != TRAIN then
      -- receiver: acknowledgements, NAK and SYNC never wait for the FIFO
      if ACKS_PAST_FIFO | r = ASIC | f.kind = NAK | f.kind = SYNC then
        take_ack(r, f.ack);
      end;
      if f.kind = NAK then
        if side[r].phase = RUN then
          side[r].send := 0;
        end;
      elsif f.kind = SYNC then
        take_sync(r, f);
      elsif f.kind = LINK then
        if r = ASIC then
          if side[r].phase = RUN then
            assert seq_sub(f.credit, side[r].limit) < HALF "credit limit moved back";
            side[r].limit := f.credit;
            side[r].partner_held := f.held;
          end;
        elsif !ACKS_PAST_FIFO then
          if fifo_count < FIFO_FRAMES then
            fifo[fifo_count] := f;
            fifo_count := fifo_count + 1;
          end;
        end;
      elsif r = MATCHER then
        -- a frame that finds the FIFO full is dropped as if its CRC failed
        if fifo_count < FIFO_FRAMES then
          if ACKS_PAST_FIFO then
            undefine f.ack;
          end;
          fifo[fifo_count] := f;
          fifo_count := fifo_count + 1;
        end;
      elsif side[r].phase = RUN then
        if in_order(r, f) then
          deliver(MATCHER, f.data);
          accepted(r);
        else
          out_of_order(r, f);
        end;
      end;
    end;
    normalize();
  end;

end;

-- ASIC message source, held back by the credit limit and the replay space

rule "ASIC creates a message"
  side[ASIC].phase = RUN & side[ASIC].count < REPLAY_FRAMES
  & within_credit(seq_add(side[ASIC].base, side[ASIC].count))
==>
begin
  round_done := false;
  create(ASIC);
  normalize();
end;

-- matcher core: the FIFO is read into the staging buffer, and delivering a
-- staged message creates one outbound frame, so a full replay buffer stops
-- the FIFO (the R5 burst)

rule "matcher reads the FIFO"
  fifo_count > 0 & !staged
==>
var f: frame_t;
begin
  round_done := false;
  f := fifo[0];
  fifo_pop();
  if side[MATCHER].phase = RUN then
    if !ACKS_PAST_FIFO then
      take_ack(MATCHER, f.ack);
    end;
    if f.kind = MSG then
      if in_order(MATCHER, f) then
        staged := true;
        staged_data := f.data;
        accepted(MATCHER);
      else
        out_of_order(MATCHER, f);
      end;
    end;
  end;
  normalize();
end;

rule "matcher delivers"
  staged & side[MATCHER].count < MATCHER_REPLAY_FRAMES
==>
begin
  round_done := false;
  deliver(ASIC, staged_data);
  staged := false;
  undefine staged_data;
  create(MATCHER);
  normalize();
end;

invariant "ASIC credit never beyond the matcher's grant"
  side[ASIC].phase != RUN | side[MATCHER].phase != RUN
  | seq_sub(side[ASIC].limit, seq_sub(side[MATCHER].expected, 1)) <= WINDOW;

invariant "outstanding frames below half the sequence space"
  side[MATCHER].count < HALF & side[ASIC].count < HALF;

-- a round ends when both directions have delivered a frame since the last
-- one, and round_done holds only in the state that ends it
liveness "both directions keep delivering" round_done;
