-- Link ACK/NAK and replay messages

const
  SEQ_MOD: 4;
  HALF: 2;
  DEPTH: 2;
  RX_DEPTH: 2;
  CREDIT_MOD: 4;
  TAG_MOD: 8;
  CHANNEL: 2;
  FAULTS: 1;
  REFRESH: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..DEPTH-1;
  tag_t: 0..TAG_MOD-1;
  credit_t: 0..CREDIT_MOD-1;
  kind_t: enum { ACK, NAK };

  data_frame: record
    seq: seq_t;
    tag: tag_t;
    bad: boolean;
  end;

  ack_frame: record
    kind: kind_t;
    seq: seq_t;
    limit: credit_t;
  end;

var
  next_seq: seq_t;
  acked_seq: seq_t;
  replay_active: boolean;
  replay_seq: seq_t;
  credits_used: credit_t;
  tx_limit: credit_t;
  replay_buffer: array [slot_t] of tag_t;
  next_tag: tag_t;

  forward: array [0..CHANNEL-1] of data_frame;
  forward_count: 0..CHANNEL;
  reverse: array [0..CHANNEL-1] of ack_frame;
  reverse_count: 0..CHANNEL;

  expected_seq: seq_t;
  nak_scheduled: boolean;
  nak_pending: boolean;
  ack_now: boolean;
  ack_pending: boolean;
  credit_dirty: boolean;
  rx_limit: credit_t;
  rx_used: 0..RX_DEPTH;
  delivered_tag: tag_t;

  faults: 0..FAULTS;
  sent_tag: array [seq_t] of tag_t;

function seq_sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function outstanding(): seq_t;
begin
  return seq_sub(next_seq, (acked_seq + 1) % SEQ_MOD);
end;

function credits_free(): credit_t;
begin
  return (tx_limit + CREDIT_MOD - credits_used) % CREDIT_MOD;
end;

-- Channel helpers
procedure push_forward(seq: seq_t; tag: tag_t);
begin
  forward[forward_count].seq := seq;
  forward[forward_count].tag := tag;
  forward[forward_count].bad := false;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  for i := 0 to CHANNEL-2 do
    forward[i] := forward[i+1];
  endfor;
  undefine forward[CHANNEL-1];
  forward_count := forward_count - 1;
end;

procedure pop_reverse();
begin
  for i := 0 to CHANNEL-2 do
    reverse[i] := reverse[i+1];
  endfor;
  undefine reverse[CHANNEL-1];
  reverse_count := reverse_count - 1;
end;

procedure start_replay(from: seq_t);
begin
  replay_seq := from;
  replay_active := from != next_seq;
  if !replay_active then
    undefine replay_seq;
  endif;
end;

procedure schedule_nak();
begin
  if !nak_scheduled then
    nak_scheduled := true;
    nak_pending := true;
  endif;
end;

startstate
begin
  next_seq := 0;
  acked_seq := SEQ_MOD - 1;
  replay_active := false;
  undefine replay_seq;
  credits_used := 0;
  tx_limit := 0;
  undefine replay_buffer;
  next_tag := 0;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;

  expected_seq := 0;
  nak_scheduled := false;
  nak_pending := false;
  ack_now := false;
  ack_pending := false;
  credit_dirty := true;
  rx_limit := RX_DEPTH;
  rx_used := 0;
  delivered_tag := 0;

  faults := FAULTS;
  undefine sent_tag;
end;

-- Transmitter
rule "send new frame"
  !replay_active & outstanding() < DEPTH & credits_free() > 0
  & forward_count < CHANNEL
==>
begin
  assert isundefined(replay_buffer[next_seq % DEPTH]) "new frame overwrites an unacknowledged entry";
  replay_buffer[next_seq % DEPTH] := next_tag;
  sent_tag[next_seq] := next_tag;
  push_forward(next_seq, next_tag);
  next_seq := (next_seq + 1) % SEQ_MOD;
  credits_used := (credits_used + 1) % CREDIT_MOD;
  next_tag := (next_tag + 1) % TAG_MOD;
end;

rule "send replayed frame"
  replay_active & forward_count < CHANNEL
==>
begin
  assert seq_sub(replay_seq, (acked_seq + 1) % SEQ_MOD) < outstanding() "replay of a frame that is not outstanding";
  push_forward(replay_seq, replay_buffer[replay_seq % DEPTH]);
  start_replay((replay_seq + 1) % SEQ_MOD);
end;

rule "replay timer expires"
  !replay_active & outstanding() > 0
==>
begin
  start_replay((acked_seq + 1) % SEQ_MOD);
end;

rule "receive ACK or NAK"
  reverse_count > 0
==>
var
  frame: ack_frame;
  progress: seq_t;
  first: seq_t;
begin
  frame := reverse[0];
  pop_reverse();
  progress := seq_sub(frame.seq, acked_seq);
  if progress > outstanding() then
    error "ACK or NAK outside the window";
  endif;

  -- Free acknowledged entries
  for i := 1 to DEPTH do
    if i <= progress then
      assert !isundefined(replay_buffer[(acked_seq + i) % DEPTH]) "entry freed twice";
      undefine replay_buffer[(acked_seq + i) % DEPTH];
      undefine sent_tag[(acked_seq + i) % SEQ_MOD];
    endif;
  endfor;
  acked_seq := frame.seq;
  tx_limit := frame.limit;
  assert credits_free() <= RX_DEPTH "credit limit beyond the receive buffer";

  -- Restart or trim the replay
  first := (acked_seq + 1) % SEQ_MOD;
  if frame.kind = NAK then
    start_replay(first);
  elsif replay_active then
    if seq_sub(replay_seq, first) > outstanding() then
      start_replay(first);
    endif;
  endif;
end;

-- Receiver
rule "receive data frame"
  forward_count > 0
==>
var
  frame: data_frame;
  distance: seq_t;
begin
  frame := forward[0];
  pop_forward();
  distance := seq_sub(frame.seq, expected_seq);
  if frame.bad then
    schedule_nak();
  elsif distance = 0 then
    assert rx_used < RX_DEPTH "receive buffer overflow";
    assert frame.tag = sent_tag[frame.seq] "delivered payload differs from the one sent";
    assert frame.tag = delivered_tag "frame delivered twice or out of order";
    rx_used := rx_used + 1;
    delivered_tag := (delivered_tag + 1) % TAG_MOD;
    expected_seq := (expected_seq + 1) % SEQ_MOD;
    nak_scheduled := false;
    ack_pending := true;
  elsif distance < HALF then
    schedule_nak();
  else
    ack_now := true;
  endif;
end;

rule "request ACK or NAK"
  reverse_count < CHANNEL
  & (nak_pending | ack_now | ack_pending | credit_dirty | REFRESH)
==>
begin
  if nak_pending then
    reverse[reverse_count].kind := NAK;
  else
    reverse[reverse_count].kind := ACK;
  endif;
  reverse[reverse_count].seq := (expected_seq + SEQ_MOD - 1) % SEQ_MOD;
  reverse[reverse_count].limit := rx_limit;
  reverse_count := reverse_count + 1;
  nak_pending := false;
  ack_now := false;
  ack_pending := false;
  credit_dirty := false;
end;

rule "user drains receive buffer"
  rx_used > 0
==>
begin
  rx_used := rx_used - 1;
  rx_limit := (rx_limit + 1) % CREDIT_MOD;
  credit_dirty := true;
end;

-- Faults
rule "lose data frame"
  faults > 0 & forward_count > 0
==>
begin
  pop_forward();
  faults := faults - 1;
end;

rule "corrupt data frame"
  faults > 0 & forward_count > 0 & !forward[0].bad
==>
begin
  forward[0].bad := true;
  faults := faults - 1;
end;

rule "lose or corrupt ACK or NAK"
  faults > 0 & reverse_count > 0
==>
begin
  pop_reverse();
  faults := faults - 1;
end;

rule "bad frame of the other direction"
  faults > 0 & !nak_scheduled
==>
begin
  schedule_nak();
  faults := faults - 1;
end;

-- Properties
invariant "ownership: exactly the outstanding frames hold entries"
  forall j: slot_t do
    isundefined(replay_buffer[(acked_seq + 1 + j) % DEPTH]) = (j >= outstanding())
  endforall;

invariant "ownership: nothing freed before the receiver has it"
  seq_sub(seq_sub(expected_seq, 1), acked_seq) <= outstanding();

invariant "window: outstanding frames within the replay depth"
  outstanding() <= DEPTH;

invariant "credits: never more in use than the receive buffer holds"
  credits_free() <= RX_DEPTH;

liveness "progress: every frame sent is eventually acknowledged"
  outstanding() = 0 & forward_count = 0 & reverse_count = 0;
