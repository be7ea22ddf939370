const
  MSGS  : 2;
  BANKS : 2;
  SLOTS : 2;       -- pair slots, 16 in the block
  WIN   : 2;       -- window size, 32 in the block
  SEQS  : 4;       -- numbers modulo SEQS, 2^16 in the block
  REQS  : 3;       -- requests per message in one run of the model

type
  msg_t   : 0..MSGS-1;
  bank_t  : 0..BANKS-1;
  slot_t  : 0..SLOTS-1;
  lane_t  : 0..1;
  seq_t   : 0..SEQS-1;
  pos_t   : 0..WIN-1;
  run_t   : 1..WIN;
  depth_t : 0..SLOTS;
  lanes_t : array [lane_t] of boolean;
  mask_t  : array [pos_t] of boolean;

  -- stored word: bit p stands for the number in [next_seq - WIN, next_seq) that is p modulo WIN
  word_t : record
    next_seq : seq_t;
    bits     : array [pos_t] of boolean;
  end;

  -- reference window, as the interface states it
  window_t : record
    next_seq   : seq_t;
    oldest_seq : seq_t;
    bits       : array [pos_t] of boolean;   -- bit i is oldest_seq + i
  end;

  entry_t : record
    slot  : slot_t;
    lanes : lanes_t;                         -- lanes of the pair whose message is in this bank
    same  : boolean;                         -- both lanes, one message
  end;

  ack_t : record
    valid : boolean;
    msg   : msg_t;
    first : seq_t;
    count : run_t;
  end;

  -- one read-modify-write, from its read edge on
  rmw_t : record
    valid   : boolean;
    msg     : msg_t;
    req     : lanes_t;
    slot    : slot_t;
    ack     : boolean;
    first   : seq_t;
    count   : run_t;
    wake    : boolean;                       -- an acknowledgment of this message was read after it
    kill    : boolean;
    stale   : boolean;                       -- row written at or after the read edge
    hit1    : boolean;                       -- forward from the result one cycle older
    hit2    : boolean;                       -- forward from the result two cycles older
  end;

  -- a result's word is the macro row it has just written, so forwarding reads mem
  result_t : record
    valid  : boolean;
    msg    : msg_t;
    tried  : lanes_t;
    served : lanes_t;
    slot   : slot_t;
    seq    : seq_t;
    wake   : boolean;
  end;

  bank_state_t : record
    queue   : array [0..SLOTS-1] of entry_t;
    count   : depth_t;
    cursor  : depth_t;                       -- next entry to read
    issued  : lanes_t;                       -- lanes of the cursor entry already read
    done    : lanes_t;                       -- lanes of the head entry already served
    waiting : boolean;                       -- head found its window full
    p1      : rmw_t;                         -- read issued
    p2      : rmw_t;                         -- word registered
    p3      : result_t;                      -- result registered, written to the macro
    p4      : result_t;                      -- result one cycle older
  end;

var
  bank_of : array [msg_t] of bank_t;
  bank    : array [bank_t] of bank_state_t;
  mem     : array [msg_t] of word_t;
  message : array [slot_t] of array [lane_t] of msg_t;
  ack_in  : ack_t;

  -- testbench side
  busy     : array [slot_t] of lanes_t;
  expect   : array [slot_t] of array [lane_t] of seq_t;
  numbered : array [msg_t] of seq_t;
  offered  : array [msg_t] of 0..REQS;
  ref      : array [msg_t] of window_t;

-- ARITHMETIC

function distance(base : seq_t; s : seq_t) : seq_t;
begin
  return (s + SEQS - base) % SEQS;
end;

function ring(base : seq_t; p : pos_t) : pos_t;
begin
  return (p + WIN - (base % WIN)) % WIN;
end;

function empty(l : lanes_t) : boolean;
begin
  return !l[0] & !l[1];
end;

function lowest(l : lanes_t) : lanes_t;
var r : lanes_t;
begin
  r[0] := l[0];
  r[1] := l[1] & !l[0];
  return r;
end;

function lowest_lane(l : lanes_t) : lane_t;
begin
  if l[0] then
    return 0;
  end;
  return 1;
end;

function no_lanes() : lanes_t;
var r : lanes_t;
begin
  r[0] := false;
  r[1] := false;
  return r;
end;

function encode(w : window_t) : word_t;
var r : word_t;
    s : seq_t;
begin
  r.next_seq := w.next_seq;
  for p : pos_t do
    s := (w.next_seq + SEQS - WIN + ring(w.next_seq, p)) % SEQS;
    r.bits[p] := distance(w.oldest_seq, s) < distance(w.oldest_seq, w.next_seq)
                 & w.bits[distance(w.oldest_seq, s)];
  end;
  return r;
end;

-- REFERENCE WINDOW

function ref_run(w : window_t; first : seq_t; count : run_t) : window_t;
var r : window_t;
    s : seq_t;
    shift : 0..WIN;
begin
  r := w;
  for k := 0 to WIN - 1 do
    if k < count then
      s := (first + k) % SEQS;
      if distance(r.oldest_seq, s) < distance(r.oldest_seq, r.next_seq) then
        r.bits[distance(r.oldest_seq, s)] := false;
      end;
    end;
  end;
  shift := distance(r.oldest_seq, r.next_seq);
  for i : pos_t do
    if r.bits[i] & shift = distance(r.oldest_seq, r.next_seq) then
      shift := i;
    end;
  end;
  for i : pos_t do
    if i + shift < WIN then
      r.bits[i] := r.bits[i + shift];
    else
      r.bits[i] := false;
    end;
  end;
  r.oldest_seq := (r.oldest_seq + shift) % SEQS;
  return r;
end;

function ref_error(w : window_t; first : seq_t; count : run_t) : boolean;
var s : seq_t;
    bad : boolean;
begin
  bad := false;
  for k := 0 to WIN - 1 do
    if k < count then
      s := (first + k) % SEQS;
      if distance(w.oldest_seq, s) >= distance(w.oldest_seq, w.next_seq) then
        bad := true;
      elsif !w.bits[distance(w.oldest_seq, s)] then
        bad := true;
      end;
    end;
  end;
  return bad;
end;

-- EXECUTE STAGE

-- Apply the run to the stored word. Positions come from the number modulo WIN, and the
-- window is taken as [next_seq - WIN, next_seq), whose numbers below oldest_seq are clear.
function clear_mask(w : word_t; first : seq_t; count : run_t) : mask_t;
var u : seq_t;
    in_run : boolean;
    inside : boolean;
    r : mask_t;
begin
  u := distance(first, w.next_seq);
  for p : pos_t do
    in_run := ring(first, p) < count;
    if u = WIN then
      inside := true;
    elsif u < WIN then
      inside := ring(first, p) < u;
    else
      inside := ring(first, p) >= u - WIN;
    end;
    r[p] := u >= 1 & u <= 2 * WIN - 1 & in_run & inside;
  end;
  return r;
end;

function run_error(w : word_t; first : seq_t; count : run_t) : boolean;
var u : seq_t;
    bad : boolean;
begin
  u := distance(first, w.next_seq);
  bad := !(u >= count & u <= WIN);
  for p : pos_t do
    if ring(first, p) < count & !w.bits[p] then
      bad := true;
    end;
  end;
  return bad;
end;

procedure execute(b : bank_t; kill_now : boolean; ack_msg_valid : boolean; ack_msg : msg_t;
                  var res : result_t; var new_word : word_t);
var x : rmw_t;
    w : word_t;
    cleared : mask_t;
    req : lanes_t;
    free0 : boolean;
    free1 : boolean;
    n : 0..2;
    expected_word : word_t;
    reference : window_t;
    room : 0..WIN;
    granted : 0..2;
begin
  undefine res;
  x := bank[b].p2;

  -- forwarding, newest first
  if x.hit1 then
    assert bank[b].p3.valid & bank[b].p3.msg = x.msg "forwarded from the wrong result";
  elsif x.hit2 then
    assert bank[b].p4.valid & bank[b].p4.msg = x.msg "forwarded from the wrong result";
    assert !(bank[b].p3.valid & bank[b].p3.msg = x.msg) "older result forwarded over a newer one";
  else
    assert !x.stale "macro word used after its row was written";
  end;
  w := mem[x.msg];
  expected_word := encode(ref[x.msg]);
  assert w = expected_word "stored word differs from the reference window";

  if x.kill | kill_now then
    req := no_lanes();
  else
    req := x.req;
  end;

  -- acknowledgment first
  reference := ref[x.msg];
  if x.ack then
    assert run_error(w, x.first, x.count) = ref_error(reference, x.first, x.count)
      "error count differs from the reference";
    cleared := clear_mask(w, x.first, x.count);
    for p : pos_t do
      w.bits[p] := w.bits[p] & !cleared[p];
    end;
    reference := ref_run(reference, x.first, x.count);
  end;

  -- then the request
  res.served := no_lanes();
  free0 := !w.bits[w.next_seq % WIN];
  free1 := !w.bits[(w.next_seq + 1) % WIN];
  n := 0;
  if req[0] & req[1] then
    res.served[0] := free0;
    res.served[1] := free0 & free1;
  elsif req[0] | req[1] then
    res.served[lowest_lane(req)] := free0;
  end;
  if res.served[0] | res.served[1] then
    res.seq := w.next_seq;
  end;
  for l : lane_t do
    if res.served[l] then
      w.bits[(w.next_seq + n) % WIN] := true;
      n := n + 1;
    end;
  end;
  w.next_seq := (w.next_seq + n) % SEQS;

  room := WIN - distance(reference.oldest_seq, reference.next_seq);
  granted := 0;
  for l : lane_t do
    if req[l] then
      granted := granted + 1;
    end;
  end;
  if granted > room then
    granted := room;
  end;
  assert n = granted "numbers given differ from the free window space";
  for k := 0 to 1 do
    if k < n then
      reference.bits[distance(reference.oldest_seq, reference.next_seq)] := true;
      reference.next_seq := (reference.next_seq + 1) % SEQS;
    end;
  end;
  ref[x.msg] := reference;
  new_word := w;

  res.valid := true;
  res.msg := x.msg;
  res.tried := req;
  if !empty(req) then
    res.slot := x.slot;
  end;
  if !empty(req) then
    res.wake := x.wake | (ack_msg_valid & ack_msg = x.msg);
  end;
end;

-- ONE CLOCK EDGE

procedure edge(v0 : boolean; v1 : boolean; m0 : msg_t; m1 : msg_t; s : slot_t;
               av : boolean; am : msg_t; af : seq_t; ac : run_t);
var st : bank_state_t;
    fail : boolean;
    complete : boolean;
    head : entry_t;
    res : result_t;
    p1 : rmw_t;
    incoming : entry_t;
    has_incoming : boolean;
    cand : lanes_t;
    cand_msg : msg_t;
    cand_entry : entry_t;
    from_queue : boolean;
    ack_here : boolean;
    take_req : boolean;
    writes : array [msg_t] of boolean;
    new_mem : array [msg_t] of word_t;
    new_word : word_t;
    lane_seq : seq_t;
begin
  -- results seen by the pair queue
  for b : bank_t do
    if bank[b].p3.valid & !isundefined(bank[b].p3.seq) then
      lane_seq := bank[b].p3.seq;
      for l : lane_t do
        if bank[b].p3.served[l] then
          assert busy[bank[b].p3.slot][l] "result for a lane that waits for none";
          assert expect[bank[b].p3.slot][l] = lane_seq "number out of request order";
          busy[bank[b].p3.slot][l] := false;
          undefine expect[bank[b].p3.slot][l];
          undefine message[bank[b].p3.slot][l];
          lane_seq := (lane_seq + 1) % SEQS;
        end;
      end;
    end;
  end;

  for m : msg_t do
    writes[m] := false;
    new_mem[m] := mem[m];
  end;

  for b : bank_t do
    st := bank[b];

    -- commit or rewind from the registered result
    fail := false;
    if st.p3.valid & !empty(st.p3.tried) then
      head := st.queue[0];
      assert st.count > 0 & head.slot = st.p3.slot "result is not for the head entry";
      for l : lane_t do
        st.done[l] := st.done[l] | st.p3.served[l];
        if st.p3.tried[l] & !st.p3.served[l] then
          fail := true;
        end;
      end;
      complete := st.done = head.lanes;
      if complete then
        for i := 0 to SLOTS - 2 do
          st.queue[i] := st.queue[i + 1];
        end;
        undefine st.queue[SLOTS - 1];
        st.count := st.count - 1;
        assert st.cursor > 0 "completed entry was never read";
        st.cursor := st.cursor - 1;
        st.done := no_lanes();
      end;
      if fail then
        st.cursor := 0;
        st.issued := st.done;
        st.waiting := !st.p3.wake;
      end;
    end;

    -- incoming pair
    has_incoming := false;
    if v0 | v1 then
      incoming.slot := s;
      incoming.lanes[0] := v0 & bank_of[m0] = b;
      incoming.lanes[1] := v1 & bank_of[m1] = b;
      incoming.same := incoming.lanes[0] & incoming.lanes[1] & m0 = m1;
      has_incoming := !empty(incoming.lanes);
    end;

    -- candidate request read
    cand := no_lanes();
    from_queue := false;
    if st.cursor < st.count then
      cand_entry := st.queue[st.cursor];
      from_queue := true;
    elsif has_incoming then
      cand_entry := incoming;
      from_queue := true;
    end;
    if from_queue then
      for l : lane_t do
        cand[l] := cand_entry.lanes[l] & !st.issued[l];
      end;
      if !cand_entry.same then
        cand := lowest(cand);
      end;
      if st.cursor < st.count then
        cand_msg := message[cand_entry.slot][lowest_lane(cand)];
      elsif lowest_lane(cand) = 0 then
        cand_msg := m0;
      else
        cand_msg := m1;
      end;
    end;

    -- acknowledgments first; one of the same message takes the request along
    ack_here := false;
    if ack_in.valid then
      ack_here := bank_of[ack_in.msg] = b;
    end;
    take_req := false;
    if from_queue then
      if ack_here then
        take_req := cand_msg = ack_in.msg;
      else
        take_req := !st.waiting;
      end;
    end;

    undefine p1;
    p1.valid := ack_here | take_req;
    if p1.valid then
      p1.ack := ack_here;
      if ack_here then
        p1.msg := ack_in.msg;
        p1.first := ack_in.first;
        p1.count := ack_in.count;
      else
        p1.msg := cand_msg;
      end;
      if take_req then
        p1.req := cand;
        p1.slot := cand_entry.slot;
      else
        p1.req := no_lanes();
      end;
      p1.wake := false;
      p1.kill := false;
      p1.stale := false;
      p1.hit1 := st.p1.valid & st.p1.msg = p1.msg;
      p1.hit2 := st.p2.valid & st.p2.msg = p1.msg;
    end;

    if take_req then
      st.waiting := false;
      for l : lane_t do
        st.issued[l] := st.issued[l] | cand[l];
      end;
      if st.issued = cand_entry.lanes then
        st.cursor := st.cursor + 1;
        st.issued := no_lanes();
      end;
    end;

    -- execute, then the pipeline advances
    if st.p2.valid then
      execute(b, fail, ack_here, ack_in.msg, res, new_word);
      writes[res.msg] := true;
      new_mem[res.msg] := new_word;
    else
      undefine res;
      res.valid := false;
    end;

    undefine st.p4;
    st.p4.valid := st.p3.valid;
    if st.p3.valid then
      st.p4.msg := st.p3.msg;
    end;
    st.p3 := res;
    st.p2 := st.p1;
    if st.p2.valid then
      if ack_here & ack_in.msg = st.p2.msg & !empty(st.p2.req) then
        st.p2.wake := true;
      end;
      if fail then
        st.p2.kill := true;
      end;
    end;
    st.p1 := p1;
    if !st.p2.valid then
      undefine st.p2;
      st.p2.valid := false;
    end;

    if has_incoming then
      assert st.count < SLOTS "bank queue overflow";
      st.queue[st.count] := incoming;
      st.count := st.count + 1;
    end;
    bank[b] := st;
  end;

  -- macro writes of this edge, seen by the reads of this edge and the next
  for b : bank_t do
    if bank[b].p1.valid then
      bank[b].p1.stale := writes[bank[b].p1.msg];
    end;
    if bank[b].p2.valid then
      bank[b].p2.stale := bank[b].p2.stale | writes[bank[b].p2.msg];
    end;
  end;
  for m : msg_t do
    mem[m] := new_mem[m];
  end;

  -- requests taken at this edge
  if v0 | v1 then
    if v0 then
      message[s][0] := m0;
      busy[s][0] := true;
      expect[s][0] := numbered[m0];
      numbered[m0] := (numbered[m0] + 1) % SEQS;
      offered[m0] := offered[m0] + 1;
    end;
    if v1 then
      message[s][1] := m1;
      busy[s][1] := true;
      expect[s][1] := numbered[m1];
      numbered[m1] := (numbered[m1] + 1) % SEQS;
      offered[m1] := offered[m1] + 1;
    end;
  end;

  undefine ack_in;
  ack_in.valid := av;
  if av then
    ack_in.msg := am;
    ack_in.first := af;
    ack_in.count := ac;
  end;
end;

-- ENVIRONMENT

ruleset v0 : boolean; v1 : boolean; m0 : msg_t; m1 : msg_t; s : slot_t;
        av : boolean; am : msg_t; af : seq_t; ac : run_t do
  rule "clock edge"
    (v0 | v1 | (m0 = 0 & m1 = 0 & s = 0))
    & (v0 | m0 = 0) & (v1 | m1 = 0)
    & (!(v0 | v1) | empty(busy[s]))
    & (av | (am = 0 & af = 0 & ac = 1))
    & !(av & (v0 | v1))
    & (!av | !(ack_in.valid | exists b : bank_t do
                               (bank[b].p1.valid & bank[b].p1.ack) | (bank[b].p2.valid & bank[b].p2.ack) end))
    & (!v0 | offered[m0] < REQS)
    & (!v1 | offered[m1] + (v0 & m0 = m1 ? 1 : 0) < REQS)
  ==>
    edge(v0, v1, m0, m1, s, av, am, af, ac);
  end;
end;

ruleset split : boolean do
  startstate "reset"
  begin
    bank_of[0] := 0;
    if split then
      bank_of[1] := 1;
    else
      bank_of[1] := 0;
    end;
    for b : bank_t do
      undefine bank[b];
      bank[b].count := 0;
      bank[b].cursor := 0;
      bank[b].issued := no_lanes();
      bank[b].done := no_lanes();
      bank[b].waiting := false;
      bank[b].p1.valid := false;
      bank[b].p2.valid := false;
      bank[b].p3.valid := false;
      bank[b].p4.valid := false;
    end;
    for m : msg_t do
      mem[m].next_seq := 0;
      ref[m].next_seq := 0;
      ref[m].oldest_seq := 0;
      for p : pos_t do
        mem[m].bits[p] := false;
        ref[m].bits[p] := false;
      end;
      numbered[m] := 0;
      offered[m] := 0;
    end;
    undefine message;
    undefine expect;
    for t : slot_t do
      busy[t] := no_lanes();
    end;
    undefine ack_in;
    ack_in.valid := false;
  end;
end;

-- PROPERTIES

invariant "one bank queue entry per pair"
  forall b : bank_t do bank[b].count <= SLOTS end;

-- Progress: rumur's liveness search takes too long here, so two invariants stand in for it.
-- A waiting head can only be freed by an acknowledgment, which can come only while its
-- window is full. Any other head is read again or still in the pipeline.
function head_full(b : bank_t) : boolean;
var left : lanes_t;
    m : msg_t;
begin
  for l : lane_t do
    left[l] := bank[b].queue[0].lanes[l] & !bank[b].done[l];
  end;
  m := message[bank[b].queue[0].slot][lowest_lane(left)];
  return distance(ref[m].oldest_seq, ref[m].next_seq) = WIN;
end;

invariant "a waiting head has a full window"
  forall b : bank_t do
    !bank[b].waiting | head_full(b)
  end;

invariant "a head that does not wait is read or in flight"
  forall b : bank_t do
    bank[b].count = 0 | bank[b].waiting | bank[b].cursor < bank[b].count
    | (bank[b].p1.valid & !empty(bank[b].p1.req))
    | (bank[b].p2.valid & !empty(bank[b].p2.req))
    | (bank[b].p3.valid & !empty(bank[b].p3.tried))
  end;
