-- Reference count message model

-- Two pointers of one bank, each enqueued with one or two references, are
-- enough for an enqueue to meet a decrement, a copy decrement to meet a lane
-- release, and a return to meet the reuse of its pointer.
const
  POINTERS : 2;
  MAX_REFS : 2;
  ENTRIES : POINTERS * MAX_REFS;

  -- mechanism that the variant turns off
  MATCH_BLOCKING : true;

type
  pointer_t : 0..POINTERS-1;
  count_t : 0..MAX_REFS;
  refs_t : 1..MAX_REFS;
  life_t : 0..1;
  entry_t : 0..ENTRIES-1;
  fill_t : 0..ENTRIES;
  kind_t : enum { RELEASE, COPY, COPY_RELEASE };

  request_t : record
    kind : kind_t;
    pointer : pointer_t;
    life : life_t;
  end;

  copy_t : record
    pointer : pointer_t;
    life : life_t;
  end;

  update_t : record
    refs : refs_t;
    life : life_t;
  end;

var
  -- buffer manager
  live : array [pointer_t] of boolean;
  life : array [pointer_t] of life_t;
  unsent : array [pointer_t] of count_t;
  copies_out : array [pointer_t] of count_t;

  -- bank request path, in pin order
  requests : array [entry_t] of request_t;
  request_fill : fill_t;

  -- enqueue updates not yet written
  update : array [pointer_t] of update_t;

  -- decrements in the sub-bank queues
  pending : array [pointer_t] of count_t;
  pending_life : array [pointer_t] of life_t;

  -- counters
  counter : array [pointer_t] of count_t;
  counter_life : array [pointer_t] of life_t;

  -- copy queue and return queue
  copies : array [entry_t] of copy_t;
  copy_fill : fill_t;
  returns : array [pointer_t] of pointer_t;
  return_fill : 0..POINTERS;

-- Count the references of a pointer that are in flight
function in_flight(p : pointer_t) : 0..ENTRIES;
var
  total : 0..ENTRIES;
begin
  total := 0;
  for i : entry_t do
    if i < request_fill & requests[i].pointer = p then
      total := total + 1;
    end;
    if i < copy_fill & copies[i].pointer = p then
      total := total + 1;
    end;
  end;
  return total + pending[p];
end;

function returning(p : pointer_t) : boolean;
begin
  return exists i : pointer_t do i < return_fill & returns[i] = p end;
end;

procedure push_request(kind : kind_t; p : pointer_t; l : life_t);
begin
  assert request_fill < ENTRIES "request path overflow";
  requests[request_fill].kind := kind;
  requests[request_fill].pointer := p;
  requests[request_fill].life := l;
  request_fill := request_fill + 1;
end;

startstate
begin
  for p : pointer_t do
    live[p] := false;
    life[p] := 0;
    undefine unsent[p];
    undefine copies_out[p];
    undefine update[p];
    pending[p] := 0;
    undefine pending_life[p];
    counter[p] := 0;
    counter_life[p] := 0;
  end;
  undefine requests;
  request_fill := 0;
  undefine copies;
  copy_fill := 0;
  undefine returns;
  return_fill := 0;
end;

-- Buffer manager

ruleset p : pointer_t; refs : refs_t do
  rule "enqueue"
    !live[p]
  ==>
  begin
    assert isundefined(update[p].refs) "second enqueue of one pointer waiting";
    live[p] := true;
    life[p] := 1 - life[p];
    unsent[p] := refs;
    copies_out[p] := 0;
    update[p].refs := refs;
    update[p].life := life[p];
  end;
end;

ruleset p : pointer_t; copied : boolean do
  rule "dequeue"
    live[p] & unsent[p] > 0
  ==>
  begin
    unsent[p] := unsent[p] - 1;
    if copied then
      copies_out[p] := copies_out[p] + 1;
      push_request(COPY, p, life[p]);
    else
      push_request(RELEASE, p, life[p]);
    end;
  end;
end;

-- Partition

ruleset p : pointer_t do
  rule "write enqueue update"
    !isundefined(update[p].refs)
  ==>
  begin
    assert counter[p] = 0 "enqueue update onto a counted pointer";
    counter[p] := update[p].refs;
    counter_life[p] := update[p].life;
    undefine update[p];
  end;
end;

rule "route request"
  request_fill > 0
==>
var
  head : request_t;
begin
  head := requests[0];
  for i : entry_t do
    if i + 1 < request_fill then
      requests[i] := requests[i + 1];
    end;
  end;
  request_fill := request_fill - 1;
  undefine requests[request_fill];

  -- Queue a copied cell for a slot, because its release and copy reference cancel
  if head.kind = COPY then
    copies[copy_fill].pointer := head.pointer;
    copies[copy_fill].life := head.life;
    copy_fill := copy_fill + 1;
  else
    assert pending[head.pointer] = 0 | pending_life[head.pointer] = head.life
      "decrements of two lives of one pointer queued together";
    pending[head.pointer] := pending[head.pointer] + 1;
    pending_life[head.pointer] := head.life;
  end;
end;

-- Hold a decrement while an enqueue update of its counter waits
ruleset p : pointer_t do
  rule "apply decrement"
    pending[p] > 0 & (!MATCH_BLOCKING | isundefined(update[p].refs))
  ==>
  begin
    assert counter[p] > 0 "decrement of a zero count";
    assert pending_life[p] = counter_life[p] "decrement from another life of the pointer";
    counter[p] := counter[p] - 1;
    pending[p] := pending[p] - 1;
    if pending[p] = 0 then
      undefine pending_life[p];
    end;

    -- Return the pointer at zero
    if counter[p] = 0 then
      assert return_fill < POINTERS "return queue overflow";
      returns[return_fill] := p;
      return_fill := return_fill + 1;
    end;
  end;
end;

-- The buffer sees a copy read in the cycle in which it leaves, three cycles
-- before any return that its decrement can cause, so the read is checked here.
rule "fill slot"
  copy_fill > 0
==>
var
  head : copy_t;
begin
  head := copies[0];
  for i : entry_t do
    if i + 1 < copy_fill then
      copies[i] := copies[i + 1];
    end;
  end;
  copy_fill := copy_fill - 1;
  undefine copies[copy_fill];

  -- Check the read against the buffer manager
  assert live[head.pointer] & life[head.pointer] = head.life "copy read of a free pointer";
  assert copies_out[head.pointer] > 0 "copy read of a cell not copied";
  copies_out[head.pointer] := copies_out[head.pointer] - 1;

  -- Send the copy decrement down the lane path
  push_request(COPY_RELEASE, head.pointer, head.life);
end;

rule "return pointer"
  return_fill > 0
==>
var
  p : pointer_t;
begin
  p := returns[0];
  for i : pointer_t do
    if i + 1 < return_fill then
      returns[i] := returns[i + 1];
    end;
  end;
  return_fill := return_fill - 1;
  undefine returns[return_fill];

  -- Check the return against the buffer manager
  assert live[p] "pointer returned twice";
  assert unsent[p] = 0 & copies_out[p] = 0 "pointer returned while references remain";
  assert in_flight(p) = 0 "pointer returned with a decrement in flight";
  live[p] := false;
  undefine unsent[p];
  undefine copies_out[p];
end;

-- Properties

invariant "count equals the references held"
  forall p : pointer_t do
    (live[p] & isundefined(update[p].refs))
      -> counter[p] = unsent[p] + in_flight(p)
  end;

invariant "every released pointer is returned"
  forall p : pointer_t do
    (live[p] & isundefined(update[p].refs) & unsent[p] = 0 & in_flight(p) = 0)
      -> returning(p)
  end;

invariant "returns only at zero"
  forall p : pointer_t do
    returning(p) -> counter[p] = 0
  end;

liveness "every pointer can come back"
  forall p : pointer_t do !live[p] end;
