-- In-flight table pipeline, one bucket

const
  WAYS : 4;
  ORDERS : 3;
  PENDING : 2;
  CLOSE_SPACING : 2;
  MAX_CLOSE_WAIT : 2;

  -- Rules settled by this model, each can be set false to show its counterexample
  MATCH_SESSION : true;
  HOLD_UNTIL_WRITTEN : true;
  PASS_HELD_ENTRY : true;
  BYPASS : true;

type
  Way : 0..WAYS-1;
  Order : 0..ORDERS-1;
  Slot : 0..PENDING-1;
  Count : 0..PENDING;

  -- keys 0 to 2 are the orders, key 3 an order inserted before the model starts
  Key : 0..ORDERS;
  Entry : record
    valid : boolean;
    key : Key;
  end;

  Phase : enum { Queued, Read, Compared };
  Verdict : enum { NoVerdict, Take, NoTake };
  Hold : enum { NoHold, Held, RestorePending, Dropped };
  Operation : enum { NoOperation, CloseLookup, InsertLookup };
  PortUse : enum { PortIdle, PortWrite, PortCloseRead, PortInsertRead, PortRestore, PortSweep };

  Message : record
    key : Key;
    phase : Phase;
    wait : 0..MAX_CLOSE_WAIT+1;
    hit : boolean;
    linked : boolean;
    link : Slot;
    hold : Hold;
    hold_way : Way;
    verdict : Verdict;
    released : boolean;
    expect_open : boolean;
  end;

var
  ways : array [Way] of Entry;
  table : array [Way] of Entry;

  messages : array [Slot] of Message;
  head : Slot;
  count : Count;
  since_close : 0..CLOSE_SPACING;

  read_operation : Operation;
  read_slot : Slot;
  read_order : Order;

  write_valid : boolean;
  write_way : Way;
  write_entry : Entry;

  insert_valid : boolean;
  insert_order : Order;
  insert_waiting : boolean;

  sweep_pending : boolean;
  sweep_done : boolean;

  offered : array [Order] of boolean;
  inserted : array [Order] of boolean;
  refused : array [Order] of boolean;
  erased : array [Order] of boolean;
  closed : array [Order] of boolean;

-- Key fields
function key_id(k : Key) : 0..2;
begin
  if k = 0 | k = 1 then
    return 0;
  elsif k = 2 then
    return 1;
  else
    return 2;
  end;
end;

function key_session(k : Key) : 0..1;
begin
  if k = 1 then
    return 1;
  else
    return 0;
  end;
end;

function slot_of(position : Count) : Slot;
begin
  return (head + position) % PENDING;
end;

function way_held(w : Way) : boolean;
begin
  for p : Slot do
    if p < count then
      if messages[slot_of(p)].hold = Held & messages[slot_of(p)].hold_way = w then
        return true;
      end;
      if HOLD_UNTIL_WRITTEN & messages[slot_of(p)].hold = RestorePending & messages[slot_of(p)].hold_way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure release_waiting_insert();
begin
  insert_waiting := false;
end;

-- Resolve the later closes that matched this message's held entry
procedure resolve_links(s : Slot; taken : boolean);
var
  heir_found : boolean;
  heir : Slot;
begin
  heir_found := false;
  undefine heir;
  for p : Slot do
    if p < count then
      if messages[slot_of(p)].linked & messages[slot_of(p)].link = s & slot_of(p) != s then
        if taken then
          messages[slot_of(p)].linked := false;
          undefine messages[slot_of(p)].link;
          messages[slot_of(p)].hit := false;
        elsif heir_found then
          messages[slot_of(p)].link := heir;
        else
          -- The first later close inherits the entry, the others now wait on it
          heir_found := true;
          heir := slot_of(p);
          messages[heir].linked := false;
          undefine messages[heir].link;
          messages[heir].hit := true;
          messages[heir].hold := messages[s].hold;
          messages[heir].hold_way := messages[s].hold_way;
          messages[s].hold := NoHold;
          undefine messages[s].hold_way;
        end;
      end;
    end;
  end;
end;

procedure apply_verdict(s : Slot; v : Verdict);
begin
  messages[s].verdict := v;
  if messages[s].phase = Compared & !messages[s].linked then
    resolve_links(s, v = Take);
    if v = Take then
      if messages[s].hold = Held then
        messages[s].hold := NoHold;
        undefine messages[s].hold_way;
        release_waiting_insert();
      end;
    else
      if messages[s].hold = Held then
        messages[s].hold := RestorePending;
      end;
      release_waiting_insert();
    end;
  end;
end;

procedure clear_table();
begin
  for w : Way do
    ways[w].valid := false;
    undefine ways[w].key;
    table[w].valid := false;
    undefine table[w].key;
  end;
end;

ruleset background : 0..2 do
startstate "orders never closed in the lowest ways"
begin
  clear_table();
  for w : Way do
    if w < background then
      ways[w].valid := true;
      ways[w].key := ORDERS;
      table[w] := ways[w];
    end;
  end;
  undefine messages;
  head := 0;
  count := 0;
  since_close := CLOSE_SPACING;
  read_operation := NoOperation;
  undefine read_slot;
  undefine read_order;
  write_valid := false;
  undefine write_way;
  undefine write_entry;
  insert_valid := false;
  undefine insert_order;
  insert_waiting := false;
  sweep_pending := false;
  sweep_done := false;
  for o : Order do
    offered[o] := false;
    inserted[o] := false;
    refused[o] := false;
    erased[o] := false;
    closed[o] := false;
  end;
end;
end;

-- One core cycle. The inputs are a close (key or none), an insert (order or
-- none), a verdict for the oldest message without one, and a sweep request.
ruleset close_input : 0..ORDERS; insert_input : 0..ORDERS; verdict_input : Verdict; sweep_input : boolean do
rule "cycle"
  (close_input = ORDERS | (since_close >= CLOSE_SPACING & count < PENDING))
  & (insert_input = ORDERS | (!insert_valid & !sweep_pending & !offered[insert_input]))
  & (verdict_input = NoVerdict | exists p : Slot do p < count & messages[slot_of(p)].verdict = NoVerdict end)
  & (!sweep_input | (!sweep_pending & !sweep_done))
==>
var
  port : PortUse;
  close_slot : Slot;
  close_found : boolean;
  restore_slot : Slot;
  restore_found : boolean;
  sweep_now : boolean;
  view : array [Way] of Entry;
  next_write_valid : boolean;
  next_write_way : Way;
  next_write_entry : Entry;
  s : Slot;
  found : boolean;
  match_way : Way;
  free_way : Way;
  any_invalid : boolean;
  m : Message;
begin
  next_write_valid := false;
  undefine next_write_way;
  undefine next_write_entry;

  -- Find the oldest queued close and the oldest pending restore
  close_found := false;
  undefine close_slot;
  restore_found := false;
  undefine restore_slot;
  for p : Slot do
    if p < count then
      if !close_found & messages[slot_of(p)].phase = Queued then
        close_found := true;
        close_slot := slot_of(p);
      end;
      if !restore_found & messages[slot_of(p)].hold = RestorePending then
        restore_found := true;
        restore_slot := slot_of(p);
      end;
    end;
  end;

  -- Start a sweep once nothing is in the lookup pipeline
  sweep_now := sweep_pending & read_operation = NoOperation & !write_valid & !insert_valid;

  -- Schedule the port: fixed write, then close, restore, insert
  if sweep_now then
    port := PortSweep;
  elsif write_valid then
    port := PortWrite;
  elsif close_found then
    port := PortCloseRead;
  elsif restore_found then
    port := PortRestore;
  elsif insert_valid & !insert_waiting & read_operation != InsertLookup then
    port := PortInsertRead;
  else
    port := PortIdle;
  end;

  -- Commit the restore decision in the reference table
  if port = PortRestore then
    assert !table[messages[restore_slot].hold_way].valid "restore overwrites another order";
    table[messages[restore_slot].hold_way].valid := true;
    table[messages[restore_slot].hold_way].key := messages[restore_slot].key;
  end;

  -- Build the compare view with the bypass of this cycle's write
  for w : Way do
    view[w] := ways[w];
  end;
  if BYPASS then
    if port = PortWrite then
      view[write_way] := write_entry;
    elsif port = PortRestore then
      view[messages[restore_slot].hold_way].valid := true;
      view[messages[restore_slot].hold_way].key := messages[restore_slot].key;
    end;
  end;

  -- Compare and select
  if read_operation != NoOperation then
    for w : Way do
      assert view[w].valid = table[w].valid "lookup sees a valid bit that the last write did not leave";
      if view[w].valid then
        assert view[w].key = table[w].key "lookup sees data that the last write did not leave";
      end;
    end;
  end;

  if read_operation = InsertLookup then
    found := false;
    any_invalid := false;
    undefine free_way;
    for w : Way do
      if !view[w].valid then
        any_invalid := true;
        if !found & !way_held(w) then
          found := true;
          free_way := w;
        end;
      end;
    end;
    if found then
      assert !table[free_way].valid "insert overwrites a valid entry";
      next_write_valid := true;
      next_write_way := free_way;
      next_write_entry.valid := true;
      next_write_entry.key := read_order;
      table[free_way] := next_write_entry;
      inserted[read_order] := true;
      insert_valid := false;
      undefine insert_order;
    elsif any_invalid then
      insert_waiting := true;
    else
      refused[read_order] := true;
      insert_valid := false;
      undefine insert_order;
    end;
  end;

  if read_operation = CloseLookup then
    s := read_slot;
    m := messages[s];
    m.phase := Compared;
    if m.key < ORDERS then
      m.expect_open := inserted[m.key] & !refused[m.key] & !erased[m.key];
    else
      m.expect_open := false;
    end;
    m.hit := false;

    -- Match order ID and session, or order ID alone
    found := false;
    undefine match_way;
    for w : Way do
      if !found & view[w].valid & key_id(view[w].key) = key_id(m.key) then
        if MATCH_SESSION then
          if key_session(view[w].key) = key_session(m.key) then
            found := true;
            match_way := w;
          end;
        else
          found := true;
          match_way := w;
        end;
      end;
    end;
    if found then
      if view[match_way].key != m.key then
        found := false;
      end;
    end;

    if m.verdict = NoTake then
      -- The verdict came first, so the close leaves the table alone
      m.hit := false;
    elsif found then
      m.hit := true;
      next_write_valid := true;
      next_write_way := match_way;
      next_write_entry.valid := false;
      undefine next_write_entry.key;
      table[match_way].valid := false;
      undefine table[match_way].key;
      if m.verdict = NoVerdict then
        m.hold := Held;
        m.hold_way := match_way;
      end;
    elsif PASS_HELD_ENTRY then
      -- Look for the entry in an earlier message's hold
      for p : Slot do
        if p < count & slot_of(p) != s then
          if messages[slot_of(p)].key = m.key & (messages[slot_of(p)].hold = Held | messages[slot_of(p)].hold = RestorePending) then
            if messages[slot_of(p)].hold = RestorePending then
              m.hit := true;
              if m.verdict = NoVerdict then
                m.hold := Held;
                m.hold_way := messages[slot_of(p)].hold_way;
              else
                release_waiting_insert();
              end;
              messages[slot_of(p)].hold := NoHold;
              undefine messages[slot_of(p)].hold_way;
            else
              m.linked := true;
              m.link := slot_of(p);
            end;
          end;
        end;
      end;
    end;
    messages[s] := m;
  end;

  -- Sweep the bucket and drop every held entry
  if sweep_now then
    for o : Order do
      if inserted[o] & !refused[o] then
        erased[o] := true;
      end;
    end;
    for p : Slot do
      if p < count then
        if messages[slot_of(p)].hold != NoHold then
          messages[slot_of(p)].hold := Dropped;
        end;
        if messages[slot_of(p)].phase = Queued then
          messages[slot_of(p)].phase := Compared;
          messages[slot_of(p)].hit := false;
          messages[slot_of(p)].expect_open := false;
        end;
      end;
    end;
    for w : Way do
      table[w].valid := false;
      undefine table[w].key;
    end;
    sweep_pending := false;
    sweep_done := true;
    insert_waiting := false;
  end;

  -- Take the verdict of the oldest message without one
  if verdict_input != NoVerdict then
    found := false;
    for p : Slot do
      if !found & p < count then
        if messages[slot_of(p)].verdict = NoVerdict then
          found := true;
          apply_verdict(slot_of(p), verdict_input);
        end;
      end;
    end;
  end;

  -- Release the oldest record whose verdict is known
  if count > 0 then
    s := head;
    if messages[s].released then
      found := false;
      for p : Slot do
        if p > 0 & p < count & !found & !messages[slot_of(p)].released then
          found := true;
          s := slot_of(p);
        end;
      end;
    end;
    m := messages[s];
    if !m.released & m.phase = Compared & !m.linked & m.verdict != NoVerdict then
      for p : Slot do
        if p < count then
          if (slot_of(p) + PENDING - head) % PENDING < (s + PENDING - head) % PENDING then
            assert messages[slot_of(p)].released "record released ahead of an earlier message";
          end;
        end;
      end;
      if m.verdict = Take then
        if m.key < ORDERS then
          assert m.hit = (m.expect_open & !closed[m.key]) "taken close gives the wrong hit or miss";
          if m.hit then
            closed[m.key] := true;
          end;
        end;
      end;
      messages[s].released := true;
    end;
  end;

  -- Queued closes that lost the port wait one more cycle
  for p : Slot do
    if p < count then
      if messages[slot_of(p)].phase = Queued & !(port = PortCloseRead & slot_of(p) = close_slot) then
        assert messages[slot_of(p)].wait < MAX_CLOSE_WAIT "close waits more than two cycles";
        messages[slot_of(p)].wait := messages[slot_of(p)].wait + 1;
      end;
    end;
  end;

  -- Apply this cycle's write at the clock edge
  if port = PortWrite then
    ways[write_way] := write_entry;
  elsif port = PortRestore then
    ways[messages[restore_slot].hold_way].valid := true;
    ways[messages[restore_slot].hold_way].key := messages[restore_slot].key;
    messages[restore_slot].hold := NoHold;
    undefine messages[restore_slot].hold_way;
    release_waiting_insert();
  elsif port = PortSweep then
    for w : Way do
      ways[w].valid := false;
      undefine ways[w].key;
    end;
  end;

  -- Load the read stage and the write register
  read_operation := NoOperation;
  undefine read_slot;
  undefine read_order;
  if port = PortCloseRead then
    read_operation := CloseLookup;
    read_slot := close_slot;
    messages[close_slot].phase := Read;
    undefine messages[close_slot].wait;
  elsif port = PortInsertRead then
    read_operation := InsertLookup;
    read_order := insert_order;
  end;
  write_valid := next_write_valid;
  if next_write_valid then
    write_way := next_write_way;
    write_entry := next_write_entry;
  else
    undefine write_way;
    undefine write_entry;
  end;

  -- Retire released messages that hold nothing
  while count > 0 & messages[head].released & (messages[head].hold = NoHold | messages[head].hold = Dropped) & !messages[head].linked do
    undefine messages[head];
    head := (head + 1) % PENDING;
    count := count - 1;
  end;
  if count = 0 then
    head := 0;
  end;

  -- Register new requests
  if since_close < CLOSE_SPACING then
    since_close := since_close + 1;
  end;
  if close_input != ORDERS then
    s := slot_of(count);
    messages[s].key := close_input;
    messages[s].phase := Queued;
    messages[s].wait := 0;
    messages[s].hit := false;
    messages[s].linked := false;
    messages[s].hold := NoHold;
    messages[s].verdict := NoVerdict;
    messages[s].released := false;
    messages[s].expect_open := false;
    count := count + 1;
    since_close := 1;
  end;
  if insert_input != ORDERS then
    insert_valid := true;
    insert_order := insert_input;
    insert_waiting := false;
    offered[insert_input] := true;
  end;
  if sweep_input then
    sweep_pending := true;
  end;
end;
end;

invariant "an order sits in at most one way"
  forall o : Order do
    forall v : Way do
      forall w : Way do
        (v != w & ways[v].valid & ways[w].valid & ways[v].key = o) -> ways[w].key != o
      end
    end
  end;

invariant "a held way is not valid"
  forall p : Slot do
    (p < count & messages[slot_of(p)].hold = Held) -> !table[messages[slot_of(p)].hold_way].valid
  end;

liveness "every insert is eventually written or refused"
  !insert_valid;

liveness "every held entry is eventually released"
  count = 0;
