-- Counter sub-bank pipeline model

-- Both pointers are counters of one 64-bit word, and either can be freed and
-- enqueued again. One rule is one clock cycle.
const
  POINTERS : 2;
  MAX_REFS : 2;
  CONFLICT_DEPTH : 2;
  ENQUEUE_DEPTH : 2;
  ENQUEUE_MARK : 2;
  RETURN_DEPTH : 8;
  RETURN_STOP : 2;
  OTHER_SUBBANKS : 3;
  NONE : POINTERS;
  OTHER : POINTERS;

  -- mechanisms that the variants turn off
  FORWARDING : true;
  MATCH_BLOCKING : true;
  MASKED_WRITEBACK : true;
  WRITEBACK_FIRST : true;

type
  pointer_t : 0..POINTERS-1;
  choice_t : 0..POINTERS;
  count_t : 0..MAX_REFS;
  refs_t : 1..MAX_REFS;
  life_t : 0..1;
  word_t : array [pointer_t] of count_t;
  return_t : 0..POINTERS;

  request_t : record
    pointer : pointer_t;
    life : life_t;
  end;

  update_t : record
    pointer : pointer_t;
    refs : refs_t;
    life : life_t;
  end;

  writeback_t : record
    valid : boolean;
    pointer : pointer_t;
    life : life_t;
    word : word_t;
  end;

var
  -- register file word and write-back register
  counter : word_t;
  writeback : writeback_t;

  -- sub-bank queues
  conflict : array [0..CONFLICT_DEPTH-1] of request_t;
  conflict_fill : 0..CONFLICT_DEPTH;
  enqueue : array [0..ENQUEUE_DEPTH-1] of update_t;
  enqueue_fill : 0..ENQUEUE_DEPTH;

  -- bank return queue, shared with three other sub-banks
  returns : array [0..RETURN_DEPTH-1] of return_t;
  return_fill : 0..RETURN_DEPTH;
  return_stop : boolean;

  -- buffer manager
  live : array [pointer_t] of boolean;
  life : array [pointer_t] of life_t;
  unsent : array [pointer_t] of count_t;

  -- reference model
  expected : word_t;
  counter_life : array [pointer_t] of life_t;

function queued(p : pointer_t) : boolean;
begin
  return exists i : 0..CONFLICT_DEPTH-1 do
    i < conflict_fill & conflict[i].pointer = p
  end;
end;

function enqueue_waiting(p : pointer_t) : boolean;
begin
  return exists i : 0..ENQUEUE_DEPTH-1 do
    i < enqueue_fill & enqueue[i].pointer = p
  end;
end;

procedure push_return(entry : return_t);
begin
  assert return_fill < RETURN_DEPTH "return queue overflow";
  returns[return_fill] := entry;
  return_fill := return_fill + 1;
end;

startstate
begin
  for p : pointer_t do
    counter[p] := 0;
    live[p] := false;
    life[p] := 0;
    undefine unsent[p];
    expected[p] := 0;
    counter_life[p] := 0;
  end;
  undefine writeback;
  writeback.valid := false;
  undefine conflict;
  conflict_fill := 0;
  undefine enqueue;
  enqueue_fill := 0;
  undefine returns;
  return_fill := 0;
  return_stop := false;
end;

-- Each cycle takes at most one request, one enqueue update and the frees of
-- the other sub-banks. An update is sent only for a returned pointer, and a
-- request only in a cycle after the update of its life. Both need room in
-- their queue, which stands in for the skid queue and enq_hold.
ruleset request_choice : choice_t; update_choice : choice_t; refs : refs_t;
        others : 0..OTHER_SUBBANKS do
  rule "cycle"
    (request_choice = NONE
      | (live[request_choice] & unsent[request_choice] > 0
         & conflict_fill < CONFLICT_DEPTH))
    & (update_choice = NONE
      | (!live[update_choice] & enqueue_fill < ENQUEUE_DEPTH))
    & (update_choice != NONE | refs = 1)
    & (others = 0 | !return_stop)
  ==>
  var
    enqueue_before : 0..ENQUEUE_DEPTH;
    return_before : 0..RETURN_DEPTH;
    head : request_t;
    blocked : boolean;
    read_word : word_t;
    value : count_t;
    next_writeback : writeback_t;
    freed : choice_t;
    written : update_t;
    delivered : return_t;
  begin
    enqueue_before := enqueue_fill;
    return_before := return_fill;
    undefine next_writeback;
    next_writeback.valid := false;
    freed := NONE;

    -- Take the request
    if request_choice != NONE then
      unsent[request_choice] := unsent[request_choice] - 1;
      conflict[conflict_fill].pointer := request_choice;
      conflict[conflict_fill].life := life[request_choice];
      conflict_fill := conflict_fill + 1;
    end;

    -- Take the enqueue update
    if update_choice != NONE then
      live[update_choice] := true;
      life[update_choice] := 1 - life[update_choice];
      unsent[update_choice] := refs;
      enqueue[enqueue_fill].pointer := update_choice;
      enqueue[enqueue_fill].refs := refs;
      enqueue[enqueue_fill].life := life[update_choice];
      enqueue_fill := enqueue_fill + 1;
    end;

    -- Read the head of the conflict queue
    if conflict_fill > 0 & enqueue_before < ENQUEUE_MARK & !return_stop
       & (WRITEBACK_FIRST | !writeback.valid) then
      head := conflict[0];
      blocked := MATCH_BLOCKING & enqueue_waiting(head.pointer);
      if !blocked then
        for i : 0..CONFLICT_DEPTH-2 do
          if i + 1 < conflict_fill then
            conflict[i] := conflict[i + 1];
          end;
        end;
        conflict_fill := conflict_fill - 1;
        undefine conflict[conflict_fill];

        -- Forward a write-back to the same counter, since the register file returns the old word
        read_word := counter;
        if FORWARDING & writeback.valid & writeback.pointer = head.pointer then
          read_word[head.pointer] := writeback.word[head.pointer];
        end;
        value := read_word[head.pointer];

        -- Check against the reference model
        assert head.life = counter_life[head.pointer] "decrement read before its enqueue update was written";
        assert value = expected[head.pointer] "counter read differs from the reference";
        assert value > 0 "decrement of a zero count";
        expected[head.pointer] := expected[head.pointer] - 1;

        -- Load the write-back and the freed pointer
        next_writeback.valid := true;
        next_writeback.pointer := head.pointer;
        next_writeback.life := head.life;
        next_writeback.word := read_word;
        next_writeback.word[head.pointer] := value - 1;
        if MASKED_WRITEBACK then
          for p : pointer_t do
            if p != head.pointer then
              undefine next_writeback.word[p];
            end;
          end;
        end;
        if value = 1 then
          freed := head.pointer;
        end;
      end;
    end;

    -- Write back, or else write the oldest enqueue update
    if writeback.valid & (WRITEBACK_FIRST | enqueue_fill = 0) then
      assert writeback.life = counter_life[writeback.pointer] "write-back from an earlier life of the pointer";
      if MASKED_WRITEBACK then
        counter[writeback.pointer] := writeback.word[writeback.pointer];
      else
        counter := writeback.word;
      end;
      writeback := next_writeback;
    elsif enqueue_fill > 0 then
      written := enqueue[0];
      for i : 0..ENQUEUE_DEPTH-2 do
        if i + 1 < enqueue_fill then
          enqueue[i] := enqueue[i + 1];
        end;
      end;
      enqueue_fill := enqueue_fill - 1;
      undefine enqueue[enqueue_fill];
      assert counter[written.pointer] = 0 "enqueue update onto a counted pointer";
      counter[written.pointer] := written.refs;
      counter_life[written.pointer] := written.life;
      expected[written.pointer] := written.refs;
      if !writeback.valid then
        writeback := next_writeback;
      end;
    else
      writeback := next_writeback;
    end;

    -- Pop the return queue to the buffer manager
    if return_before > 0 then
      delivered := returns[0];
      for i : 0..RETURN_DEPTH-2 do
        if i + 1 < return_fill then
          returns[i] := returns[i + 1];
        end;
      end;
      return_fill := return_fill - 1;
      undefine returns[return_fill];
      if delivered != OTHER then
        assert live[delivered] "pointer returned twice";
        assert unsent[delivered] = 0 & !queued(delivered) "pointer returned while references remain";
        live[delivered] := false;
        undefine unsent[delivered];
      end;
    end;

    -- Push this sub-bank's free ahead of the other sub-banks' frees
    if freed != NONE then
      push_return(freed);
    end;
    for i : 1..OTHER_SUBBANKS do
      if i <= others then
        push_return(OTHER);
      end;
    end;

    -- Stop reads one cycle late, as the registered occupancy does
    return_stop := return_before > RETURN_STOP;
  end;
end;

-- Properties

invariant "counters at rest equal the reference"
  forall p : pointer_t do
    (writeback.valid & writeback.pointer = p) | counter[p] = expected[p]
  end;

liveness "pipeline drains"
  conflict_fill = 0 & enqueue_fill = 0 & return_fill = 0 & !writeback.valid;

liveness "every pointer can come back"
  forall p : pointer_t do !live[p] end;

cover "return queue full"
  return_fill = RETURN_DEPTH;
