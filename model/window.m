const
  MSGS   : 2;      -- messages
  WIN    : 2;      -- window size, 32 in the block
  SEQS   : 8;      -- numbers modulo SEQS, 2^16 in the block
  INTAKE : 3;      -- requests accepted and not yet assigned
  LINK   : 1;      -- acknowledgments on the link

type
  msg_t    : 0..MSGS-1;
  seq_t    : 0..SEQS-1;
  run_t    : 1..WIN;
  pos_t    : 0..WIN-1;
  intake_t : 0..INTAKE;
  link_t   : 0..LINK;
  ghost_t  : enum { FREE, FLYING };

  window_t : record
    next_seq   : seq_t;
    oldest_seq : seq_t;
    bits       : array [pos_t] of boolean;   -- bit i is oldest_seq + i
  end;

  request_t : record
    msg  : msg_t;
    pair : boolean;                          -- lane 0 of a same-message pair
  end;

  ack_t : record
    msg   : msg_t;
    first : seq_t;
    count : run_t;
  end;

var
  window   : array [msg_t] of window_t;
  intake   : array [0..INTAKE-1] of request_t;
  queued   : intake_t;
  waiting  : array [msg_t] of intake_t;       -- lane side, requests without a number
  expected : array [msg_t] of seq_t;          -- lane side, number the next assignment must carry
  ghost    : array [msg_t] of array [seq_t] of ghost_t;
  acks     : array [0..LINK-1] of ack_t;
  pending  : link_t;

-- WINDOW ARITHMETIC

function distance(base : seq_t; s : seq_t) : seq_t;
begin
  return (s + SEQS - base) % SEQS;
end;

function size(m : msg_t) : 0..WIN;
begin
  return distance(window[m].oldest_seq, window[m].next_seq);
end;

function in_window(m : msg_t; s : seq_t) : boolean;
begin
  return distance(window[m].oldest_seq, s) < size(m);
end;

procedure move_oldest(m : msg_t);
var shift : 0..WIN;
begin
  shift := size(m);
  for i : pos_t do
    if window[m].bits[i] & shift = size(m) then
      shift := i;
    end;
  end;
  for i : pos_t do
    if i + shift < WIN then
      window[m].bits[i] := window[m].bits[i + shift];
    else
      window[m].bits[i] := false;
    end;
  end;
  window[m].oldest_seq := (window[m].oldest_seq + shift) % SEQS;
end;

-- UNIT

procedure assign(m : msg_t);
var s : seq_t;
begin
  s := window[m].next_seq;
  assert ghost[m][s] != FLYING "number given twice";
  window[m].bits[size(m)] := true;
  window[m].next_seq := (s + 1) % SEQS;
  ghost[m][s] := FLYING;

  -- the lane expects exactly this message and number
  assert waiting[m] > 0 "assignment that no lane waits for";
  assert s = expected[m] "number out of request order";
  waiting[m] := waiting[m] - 1;
  expected[m] := (s + 1) % SEQS;
end;

procedure pop(n : intake_t);
begin
  for i := 0 to INTAKE - 1 do
    if i + n < INTAKE then
      intake[i] := intake[i + n];
    else
      undefine intake[i];
    end;
  end;
  queued := queued - n;
end;

procedure apply_run(a : ack_t);
var s : seq_t;
begin
  for k := 0 to WIN - 1 do
    if k < a.count then
      s := (a.first + k) % SEQS;
      if in_window(a.msg, s) & window[a.msg].bits[distance(window[a.msg].oldest_seq, s)] then
        window[a.msg].bits[distance(window[a.msg].oldest_seq, s)] := false;
        assert ghost[a.msg][s] = FLYING "cleared a number that is not in flight";
        ghost[a.msg][s] := FREE;
      end;
    end;
  end;
  move_oldest(a.msg);
end;

ruleset m : msg_t do
  rule "request"
    queued < INTAKE
  ==>
    intake[queued].msg := m;
    intake[queued].pair := false;
    queued := queued + 1;
    waiting[m] := waiting[m] + 1;
  end;
end;

ruleset m0 : msg_t; m1 : msg_t do
  rule "request pair"
    queued + 1 < INTAKE
  ==>
    intake[queued].msg := m0;
    intake[queued].pair := (m0 = m1);
    intake[queued + 1].msg := m1;
    intake[queued + 1].pair := false;
    queued := queued + 2;
    waiting[m0] := waiting[m0] + 1;
    waiting[m1] := waiting[m1] + 1;
  end;
end;

rule "serve head"
  queued > 0 & size(intake[0].msg) < WIN
==>
  if intake[0].pair & size(intake[0].msg) + 1 < WIN then
    assign(intake[0].msg);
    assign(intake[0].msg);
    pop(2);
  else
    -- only lane 0 of a pair fits: lane 1 stays at the head
    assign(intake[0].msg);
    pop(1);
  end;
end;

-- LINK

ruleset m : msg_t; s : seq_t do
  rule "packet delivered, acknowledged alone"
    ghost[m][s] = FLYING & pending < LINK
  ==>
    acks[pending].msg := m;
    acks[pending].first := s;
    acks[pending].count := 1;
    pending := pending + 1;
  end;
end;

-- Any run at all: duplicates, late numbers, numbers beyond next_seq.
ruleset m : msg_t; f : seq_t; c : run_t do
  rule "stray acknowledgment"
    pending < LINK
  ==>
    acks[pending].msg := m;
    acks[pending].first := f;
    acks[pending].count := c;
    pending := pending + 1;
  end;
end;

rule "acknowledgment applied"
  pending > 0
==>
  apply_run(acks[0]);
  undefine acks[0];
  pending := pending - 1;
end;

startstate
begin
  for m : msg_t do
    window[m].next_seq := 0;
    window[m].oldest_seq := 0;
    for i : pos_t do
      window[m].bits[i] := false;
    end;
    waiting[m] := 0;
    expected[m] := 0;
    for s : seq_t do
      ghost[m][s] := FREE;
    end;
  end;
  undefine intake;
  queued := 0;
  undefine acks;
  pending := 0;
end;

-- PROPERTIES

invariant "window bits are the numbers in flight"
  forall m : msg_t do
    forall s : seq_t do
      (in_window(m, s) & window[m].bits[distance(window[m].oldest_seq, s)])
        = (ghost[m][s] = FLYING)
    end
  end;

invariant "oldest number is outstanding"
  forall m : msg_t do
    size(m) = 0 | window[m].bits[0]
  end;

invariant "a full window has packets to acknowledge"
  forall m : msg_t do
    size(m) < WIN | exists s : seq_t do ghost[m][s] = FLYING end
  end;

liveness "every request is served" queued = 0;
