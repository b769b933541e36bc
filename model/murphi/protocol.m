-- Venue message protocol, sequence check and replay

const
  ORDERS : 3;
  MESSAGES : 4;
  WINDOW : 3;
  SLOTS : 2;
  BEATS : 2;
  LINK_DEPTH : 2;
  FAULTS : 2;

  -- Rules settled by this model, each can be set false to show its counterexample
  OVERFLOW_TOP : true;
  OPEN_SLOT_GUARD : true;

type
  OrderNumber : 0..ORDERS;
  Sequence : 0..MESSAGES+WINDOW+1;
  Offset : 1..WINDOW-1;
  Beat : 0..BEATS-1;
  Slot : 0..SLOTS-1;
  LinkIndex : 0..LINK_DEPTH-1;

  Kind : enum { Ack, ResendRequest, Heartbeat };
  OrderState : enum { NotSent, Open, Closed };
  Packet : enum { NoPacket, RequestPacket, OrderPacket, NoticePacket };

  Frame : record
    valid : boolean;
    sequence : Sequence;
    good : boolean;
  end;

var
  faults : 0..FAULTS;

  -- NIC and its replay bank
  orders_done : OrderNumber;
  writer_order : OrderNumber;
  writer_beat : Beat;
  bank : array [Slot] of array [Beat] of OrderNumber;
  order_state : array [1..ORDERS] of OrderState;

  -- Venue of session 0
  venue_next : 1..MESSAGES+1;
  venue_kind : array [1..MESSAGES] of Kind;
  venue_order : array [1..MESSAGES] of OrderNumber;
  venue_got : array [1..ORDERS] of boolean;
  venue_acked : array [1..ORDERS] of boolean;
  venue_given_up : array [1..ORDERS] of boolean;
  resend_active : boolean;
  resend_next : Sequence;
  resend_last : Sequence;

  -- Venue to block
  link : array [LinkIndex] of Frame;

  -- Sequence check of session 0
  base : 1..MESSAGES+1;
  received : array [Offset] of boolean;
  overflow : boolean;
  overflow_top : Sequence;
  request_pending : boolean;
  request_first : Sequence;
  request_last : Sequence;
  accepted : array [1..MESSAGES] of boolean;

  -- Replay queue and engine
  replay_queued : boolean;
  replay_queue : OrderNumber;
  replay_active : boolean;
  replay_order : OrderNumber;
  replay_beat : 0..BEATS;
  replay_touched : boolean;
  replay_buffer : array [Beat] of OrderNumber;

  -- Block to venue (rsd_ and the network)
  packet : Packet;
  packet_first : Sequence;
  packet_last : Sequence;
  packet_order : OrderNumber;
  packet_beats : array [Beat] of OrderNumber;

function slot_of(q : OrderNumber) : Slot;
begin
  return (q - 1) % SLOTS;
end;

function has_gap() : boolean;
begin
  if exists d : Offset do received[d] end then
    return true;
  end;
  if OVERFLOW_TOP then
    return overflow & overflow_top >= base;
  else
    return overflow;
  end;
end;

procedure raise_request();
var
  found : boolean;
begin
  request_pending := true;
  request_first := base;
  request_last := base + WINDOW - 1;
  found := false;
  for d : Offset do
    if !found & received[d] then
      found := true;
      request_last := base + d - 1;
    end;
  end;
end;

-- Accept the message at base and move base past every received number
procedure accept_at_base();
var
  carry : boolean;
begin
  carry := true;
  while carry do
    carry := received[1];
    for d : Offset do
      if d < WINDOW - 1 then
        received[d] := received[d + 1];
      else
        received[d] := false;
      end;
    end;
    base := base + 1;
  end;
  if OVERFLOW_TOP & overflow then
    if overflow_top < base then
      overflow := false;
      undefine overflow_top;
    end;
  end;
end;

-- Take one venue message of session 0 whose FCS is good
procedure take_message(s : Sequence);
var
  gap_before : boolean;
  base_before : Sequence;
begin
  gap_before := has_gap();
  base_before := base;

  if s < base then
    return;
  end;
  if s - base < WINDOW & s > base then
    if received[s - base] then
      return;
    end;
  end;

  if s >= base + WINDOW then
    -- Beyond the window: counted and dropped, the window is marked
    if OVERFLOW_TOP then
      if !overflow then
        overflow_top := s;
      elsif s > overflow_top then
        overflow_top := s;
      end;
    end;
    overflow := true;
    if !gap_before then
      raise_request();
    end;
    return;
  end;

  assert !accepted[s] "venue message accepted twice";
  accepted[s] := true;
  if s = base then
    accept_at_base();
  else
    received[s - base] := true;
  end;

  -- Raise a request for a new gap, or again after base moved
  if has_gap() & (!gap_before | base != base_before) then
    raise_request();
  end;
  if !has_gap() then
    request_pending := false;
    undefine request_first;
    undefine request_last;
  end;

  -- Act on the message
  if venue_kind[s] = Ack then
    assert order_state[venue_order[s]] = Open "order closed twice or before it was sent";
    order_state[venue_order[s]] := Closed;
  elsif venue_kind[s] = ResendRequest then
    if !replay_queued then
      replay_queued := true;
      replay_queue := venue_order[s];
    end;
  end;

  -- Forget the content of messages below base, which are only duplicates now
  for m : 1..MESSAGES do
    if m < base then
      undefine venue_kind[m];
      undefine venue_order[m];
    end;
  end;
end;

startstate
begin
  faults := 0;
  orders_done := 0;
  writer_order := 0;
  undefine writer_beat;
  for t : Slot do
    for b : Beat do
      bank[t][b] := 0;
    end;
  end;
  for q : 1..ORDERS do
    order_state[q] := NotSent;
    venue_got[q] := false;
    venue_acked[q] := false;
    venue_given_up[q] := false;
  end;
  venue_next := 1;
  undefine venue_kind;
  undefine venue_order;
  resend_active := false;
  undefine resend_next;
  undefine resend_last;
  for i : LinkIndex do
    link[i].valid := false;
    undefine link[i].sequence;
    undefine link[i].good;
  end;
  base := 1;
  for d : Offset do
    received[d] := false;
  end;
  overflow := false;
  undefine overflow_top;
  request_pending := false;
  undefine request_first;
  undefine request_last;
  for m : 1..MESSAGES do
    accepted[m] := false;
  end;
  replay_queued := false;
  undefine replay_queue;
  replay_active := false;
  undefine replay_order;
  undefine replay_beat;
  undefine replay_touched;
  undefine replay_buffer;
  packet := NoPacket;
  undefine packet_first;
  undefine packet_last;
  undefine packet_order;
  undefine packet_beats;
end;

-- NIC: start an order and write it beat by beat, stalling at will
rule "order starts"
  writer_order = 0 & orders_done < ORDERS
==>
begin
  writer_order := orders_done + 1;
  writer_beat := 0;
  order_state[writer_order] := Open;
end;

rule "order beat written"
  writer_order != 0 & writer_beat < BEATS - 1
==>
begin
  bank[slot_of(writer_order)][writer_beat] := writer_order;
  if replay_active & slot_of(replay_order) = slot_of(writer_order) then
    replay_touched := true;
  end;
  writer_beat := writer_beat + 1;
end;

ruleset delivered : boolean do
rule "order last beat written"
  writer_order != 0 & writer_beat = BEATS - 1 & (delivered | faults < FAULTS)
==>
begin
  if !delivered then
    faults := faults + 1;
  end;
  bank[slot_of(writer_order)][writer_beat] := writer_order;
  if replay_active & slot_of(replay_order) = slot_of(writer_order) then
    replay_touched := true;
  end;
  if delivered then
    venue_got[writer_order] := true;
  end;
  orders_done := writer_order;
  writer_order := 0;
  undefine writer_beat;
end;
end;

-- Venue: send a new message into the link
ruleset i : LinkIndex; kind : Kind; q : 1..ORDERS do
rule "venue sends"
  venue_next <= MESSAGES & !link[i].valid
  & (kind != Ack | (venue_got[q] & !venue_acked[q]))
  & (kind != ResendRequest | (q <= orders_done & !venue_got[q] & !venue_given_up[q]))
  & (kind != Heartbeat | q = 1)
==>
begin
  venue_kind[venue_next] := kind;
  if kind = Heartbeat then
    venue_order[venue_next] := 0;
  else
    venue_order[venue_next] := q;
  end;
  if kind = Ack then
    venue_acked[q] := true;
  end;
  link[i].valid := true;
  link[i].sequence := venue_next;
  link[i].good := true;
  venue_next := venue_next + 1;
end;
end;

-- Venue: resend the requested range, one message at a time
ruleset i : LinkIndex do
rule "venue resends"
  resend_active & !link[i].valid
==>
begin
  link[i].valid := true;
  link[i].sequence := resend_next;
  link[i].good := true;
  if resend_next >= resend_last then
    resend_active := false;
    undefine resend_next;
    undefine resend_last;
  else
    resend_next := resend_next + 1;
  end;
end;
end;

-- Venue: repeat its latest message, standing for the heartbeats that follow it
ruleset i : LinkIndex do
rule "venue repeats its latest message"
  venue_next > 1 & !accepted[venue_next - 1] & !link[i].valid & !resend_active
  & forall j : LinkIndex do !link[j].valid end
==>
begin
  link[i].valid := true;
  link[i].sequence := venue_next - 1;
  link[i].good := true;
end;
end;

-- Link faults
ruleset i : LinkIndex do
rule "link loses a frame"
  link[i].valid & faults < FAULTS
==>
begin
  faults := faults + 1;
  link[i].valid := false;
  undefine link[i].sequence;
  undefine link[i].good;
end;

rule "link corrupts a frame"
  link[i].valid & link[i].good & faults < FAULTS
==>
begin
  faults := faults + 1;
  link[i].good := false;
end;
end;

ruleset i : LinkIndex; j : LinkIndex do
rule "link duplicates a frame"
  link[i].valid & !link[j].valid & faults < FAULTS
==>
begin
  faults := faults + 1;
  link[j] := link[i];
end;
end;

-- Block: receive any frame in the link, so frames reorder within its depth
ruleset i : LinkIndex do
rule "block receives a frame"
  link[i].valid
==>
var
  before_base : Sequence;
  before_received : array [Offset] of boolean;
  before_overflow : boolean;
  before_request : boolean;
  before_replay : boolean;
begin
  before_base := base;
  before_received := received;
  before_overflow := overflow;
  before_request := request_pending;
  before_replay := replay_queued;

  if link[i].good then
    take_message(link[i].sequence);
  end;

  if !link[i].good then
    assert base = before_base & received = before_received & overflow = before_overflow
      & request_pending = before_request & replay_queued = before_replay "a frame with a bad FCS changed the block";
  end;

  link[i].valid := false;
  undefine link[i].sequence;
  undefine link[i].good;
end;
end;

-- Block: the resend timeout raises the request again while the gap stays
rule "resend timeout"
  has_gap() & !request_pending & packet = NoPacket & !resend_active
==>
begin
  raise_request();
end;

-- Block: replay engine
rule "replay starts"
  replay_queued & !replay_active
==>
begin
  replay_active := true;
  replay_order := replay_queue;
  replay_queued := false;
  undefine replay_queue;
  replay_beat := 0;
  replay_touched := false;
  undefine replay_buffer;
  if OPEN_SLOT_GUARD & writer_order != 0 then
    if slot_of(writer_order) = slot_of(replay_order) then
      replay_touched := true;
    end;
  end;
end;

rule "replay reads a beat"
  replay_active & replay_beat < BEATS
==>
begin
  replay_buffer[replay_beat] := bank[slot_of(replay_order)][replay_beat];
  replay_beat := replay_beat + 1;
end;

-- Block: rsd_ output, requests ahead of notices and replays, whole packets
rule "resend request sent"
  request_pending & packet = NoPacket
==>
begin
  packet := RequestPacket;
  packet_first := request_first;
  packet_last := request_last;
  request_pending := false;
  undefine request_first;
  undefine request_last;
end;

rule "replay sent"
  replay_active & replay_beat = BEATS & packet = NoPacket & !request_pending
==>
begin
  packet_order := replay_order;
  if replay_touched | replay_buffer[1] != replay_order then
    packet := NoticePacket;
  else
    packet := OrderPacket;
    packet_beats := replay_buffer;
  end;
  replay_active := false;
  undefine replay_order;
  undefine replay_beat;
  undefine replay_touched;
  undefine replay_buffer;
end;

rule "network loses a packet"
  packet != NoPacket & faults < FAULTS
==>
begin
  faults := faults + 1;
  packet := NoPacket;
  undefine packet_first;
  undefine packet_last;
  undefine packet_order;
  undefine packet_beats;
end;

rule "venue takes a packet"
  packet != NoPacket & !(packet = RequestPacket & resend_active)
==>
begin
  if packet = RequestPacket then
    if packet_first < venue_next then
      resend_active := true;
      resend_next := packet_first;
      if packet_last < venue_next then
        resend_last := packet_last;
      else
        resend_last := venue_next - 1;
      end;
    end;
  elsif packet = OrderPacket then
    for b : Beat do
      assert packet_beats[b] = packet_order "replay sends a frame spliced from two orders";
    end;
    venue_got[packet_order] := true;
  else
    venue_given_up[packet_order] := true;
  end;
  packet := NoPacket;
  undefine packet_first;
  undefine packet_last;
  undefine packet_order;
  undefine packet_beats;
end;

rule "everything done"
  venue_next > MESSAGES & base > MESSAGES & !has_gap() & !request_pending
  & packet = NoPacket & !resend_active & !replay_queued & !replay_active
  & forall i : LinkIndex do !link[i].valid end
==>
begin
  -- The session is idle, which is the end of the bounded run
end;

invariant "every accepted message is below base or marked in the window"
  forall m : 1..MESSAGES do
    accepted[m] -> (m < base | (m - base > 0 & m - base < WINDOW & received[m - base]))
  end;

invariant "a gap is open only while a message the venue sent is missing"
  has_gap() -> base < venue_next;

liveness "every message the venue sent is eventually accepted"
  forall m : 1..MESSAGES do
    m >= venue_next | accepted[m]
  end;

liveness "every gap eventually closes"
  !has_gap();
