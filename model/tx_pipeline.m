-- Link transmit pipeline

const
  SEQ_MOD: 4;
  HALF: 2;
  DEPTH: 2;
  RX_DEPTH: 2;
  CREDIT_MOD: 4;
  TAG_MOD: 8;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..DEPTH-1;
  tag_t: 0..TAG_MOD-1;
  credit_t: 0..CREDIT_MOD-1;
  event_t: enum { NO_EVENT, ACK, NAK };
  stage_kind: enum { IDLE, REQUEST, NEW, REPLAY };

  stage: record
    kind: stage_kind;
    seq: seq_t;
    tag: tag_t;
  end;

var
  next_seq: seq_t;
  acked_seq: seq_t;
  replay_active: boolean;
  replay_seq: seq_t;
  credits_used: credit_t;
  tx_limit: credit_t;
  next_tag: tag_t;
  sram: array [slot_t] of tag_t;

  t2: stage;
  t3: stage;
  t3_read: tag_t;

  expected_seq: seq_t;
  delivered_tag: tag_t;
  rx_used: 0..RX_DEPTH;
  rx_limit: credit_t;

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

procedure clear_stage(var s: stage);
begin
  s.kind := IDLE;
  undefine s.seq;
  undefine s.tag;
end;

procedure start_replay(from: seq_t);
begin
  replay_seq := from;
  replay_active := true;
end;

startstate
begin
  next_seq := 0;
  acked_seq := SEQ_MOD - 1;
  replay_active := false;
  undefine replay_seq;
  credits_used := 0;
  tx_limit := 0;
  next_tag := 0;
  undefine sram;
  clear_stage(t2);
  clear_stage(t3);
  undefine t3_read;
  expected_seq := 0;
  delivered_tag := 0;
  rx_used := 0;
  rx_limit := RX_DEPTH;
end;

-- One tx_clk cycle
ruleset event: event_t; n: seq_t; expire: boolean; request: boolean;
        payload: boolean; drop: boolean; drain: boolean do
rule "cycle"
  (event = NO_EVENT -> n = 0)
  & (event != NO_EVENT -> seq_sub(n, acked_seq) <= seq_sub(seq_sub(expected_seq, 1), acked_seq))
  & (expire -> !replay_active & outstanding() > 0)
  & (drain -> rx_used > 0)
==>
var
  issue: stage;
  start_outstanding: seq_t;
  progress: seq_t;
  first: seq_t;
  out_tag: tag_t;
  out_seq: seq_t;
  out_valid: boolean;
begin
  start_outstanding := outstanding();

  -- Choose in T1 from the registers alone
  clear_stage(issue);
  if request then
    issue.kind := REQUEST;
  elsif replay_active then
    assert seq_sub(replay_seq, (acked_seq + 1) % SEQ_MOD) < start_outstanding "T1 replays a frame that is not outstanding";
    issue.kind := REPLAY;
    issue.seq := replay_seq;
  elsif payload & start_outstanding < DEPTH & credits_free() > 0 then
    issue.kind := NEW;
    issue.seq := next_seq;
    issue.tag := next_tag;
  endif;

  -- Drive the frame in T3 onto the link
  out_valid := t3.kind = NEW | t3.kind = REPLAY;
  if out_valid then
    out_seq := t3.seq;
    if t3.kind = NEW then
      out_tag := t3.tag;
    else
      out_tag := t3_read;
    endif;
  endif;

  -- Deliver at the receiver
  if out_valid & !drop & out_seq = expected_seq then
    assert rx_used < RX_DEPTH "receive buffer overflow";
    assert out_tag = delivered_tag "wrong payload, or a frame delivered twice or out of order";
    rx_used := rx_used + 1;
    delivered_tag := (delivered_tag + 1) % TAG_MOD;
    expected_seq := (expected_seq + 1) % SEQ_MOD;
  endif;
  if drain then
    rx_used := rx_used - 1;
    rx_limit := (rx_limit + 1) % CREDIT_MOD;
  endif;

  -- Access the replay buffer in T2
  t3 := t2;
  undefine t3_read;
  if t2.kind = NEW then
    assert seq_sub(t2.seq, (acked_seq + 1) % SEQ_MOD) < start_outstanding "T2 writes over an unacknowledged entry";
    sram[t2.seq % DEPTH] := t2.tag;
  elsif t2.kind = REPLAY then
    t3_read := sram[t2.seq % DEPTH];
  endif;
  t2 := issue;

  -- Step 1: count the issued frame
  if issue.kind = NEW then
    next_seq := (next_seq + 1) % SEQ_MOD;
    credits_used := (credits_used + 1) % CREDIT_MOD;
    next_tag := (next_tag + 1) % TAG_MOD;
  elsif issue.kind = REPLAY then
    replay_seq := (replay_seq + 1) % SEQ_MOD;
  endif;

  -- Step 2: apply the ACK or NAK
  progress := 0;
  if event != NO_EVENT then
    progress := seq_sub(n, acked_seq);
    if progress > start_outstanding then
      error "ACK or NAK outside the window";
    endif;
    acked_seq := n;
    tx_limit := rx_limit;
    first := (acked_seq + 1) % SEQ_MOD;
    if event = NAK then
      start_replay(first);
    elsif replay_active then
      if seq_sub(replay_seq, first) > seq_sub(next_seq, first) then
        replay_seq := first;
      endif;
    endif;
  endif;

  -- Step 3: replay on timer expiry
  if expire & progress = 0 then
    start_replay((acked_seq + 1) % SEQ_MOD);
  endif;

  -- Step 4: end the replay
  if replay_active then
    if replay_seq = next_seq then
      replay_active := false;
      undefine replay_seq;
    endif;
  endif;
end;
endruleset;

invariant "window: outstanding frames within the replay depth"
  outstanding() <= DEPTH;

invariant "ownership: nothing freed before the receiver has it"
  seq_sub(seq_sub(expected_seq, 1), acked_seq) <= outstanding();

invariant "credits: never more in use than the receive buffer holds"
  credits_free() <= RX_DEPTH;

liveness "progress: the transmitter empties"
  outstanding() = 0 & !replay_active;
