-- Lautaret-ZLS partition read-modify-write pipeline, one rule per clk edge

-- FAULT picks a known-bad variant so that each check can be seen to fail.
-- 1 drops the t-3 term of the issue rule, 2 drops forwarding, 3 leaves tile
-- writes out of the hazard compare, 4 issues on even edges only, 5 sends
-- resolve data from the store without the forwarding mux.
const
  WORDS: 2;
  VALUES: 3;
  QUEUE_DEPTH: 2;
  OUT_DEPTH: 2;
  FAULT: 0;

type
  Address: 0..WORDS-1;
  Value: 0..VALUES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  OutIndex: 0..OUT_DEPTH-1;
  OutCount: 0..OUT_DEPTH;

  OpKind: enum { QUAD_OP, TILE_WRITE_OP, CLEAR_OP, RESOLVE_OP };
  InputKind: enum { NO_INPUT, QUAD_KEEP, QUAD_CHANGE, TILE_WRITE_INPUT, CLEAR_INPUT, RESOLVE_INPUT };

  -- A quad that changes its word adds one to it, so a stale read always
  -- gives a wrong result.  A quad that keeps its word writes it back.
  -- address is the next word for a clear or resolve.
  Op: record
    kind: OpKind;
    address: Address;
    value: Value;
    change: boolean;
  end;

  -- valid is undefined for a bubble, and the other fields with it
  Stage: record
    valid: boolean;
    kind: OpKind;
    address: Address;
    change: boolean;
    data: Value;
  end;

var
  -- port register and input queue
  port: Op;
  port_valid: boolean;
  queue: array [QueueIndex] of Op;
  queue_count: QueueCount;
  credits: QueueCount;

  -- store access (E2 to E3), read (E3), test (E4) and last written (E5) stages
  access_stage: Stage;
  read_stage: Stage;
  test_stage: Stage;
  written_stage: Stage;

  -- store, two fakeram_256x64 macros at one address taken as one word
  store: array [Address] of Value;

  -- resolve lane buffer
  out_buffer: array [OutIndex] of Value;
  out_count: OutCount;

  -- reference: value of the latest write to each word in issue order,
  -- and which of the last three edges issued
  reference: array [Address] of Value;
  issued_1: boolean;
  issued_2: boolean;
  issued_3: boolean;
  even_edge: boolean;


function stage_valid(stage: Stage): boolean;
begin
  return !isundefined(stage.valid);
end;

function reads(kind: OpKind): boolean;
begin
  return kind = QUAD_OP | kind = RESOLVE_OP;
end;

function writes(kind: OpKind): boolean;
begin
  return kind != RESOLVE_OP;
end;

function last_word(op: Op): boolean;
begin
  return (op.kind != CLEAR_OP & op.kind != RESOLVE_OP) | op.address = WORDS - 1;
end;

-- the resolve reads in flight must fit in the lane buffer when they arrive
function resolve_room(): boolean;
var in_flight: 0..OUT_DEPTH + 2;
begin
  in_flight := out_count;
  if stage_valid(access_stage) & access_stage.kind = RESOLVE_OP then
    in_flight := in_flight + 1;
  endif;
  if stage_valid(read_stage) & read_stage.kind = RESOLVE_OP then
    in_flight := in_flight + 1;
  endif;
  return in_flight < OUT_DEPTH;
end;

-- hazard compare against the write that landed at the edge the read data
-- was registered, which is the operation issued two edges earlier
function forwards(): boolean;
begin
  if FAULT = 2 then
    return false;
  endif;
  if !stage_valid(written_stage) | written_stage.address != read_stage.address then
    return false;
  endif;
  if FAULT = 3 & written_stage.kind != QUAD_OP then
    return false;
  endif;
  return true;
end;


startstate
begin
  undefine port;
  port_valid := false;
  undefine queue;
  queue_count := 0;
  credits := QUEUE_DEPTH;

  undefine access_stage;
  undefine read_stage;
  undefine test_stage;
  undefine written_stage;

  for a: Address do
    store[a] := 0;
    reference[a] := 0;
  endfor;

  undefine out_buffer;
  out_count := 0;

  issued_1 := false;
  issued_2 := false;
  issued_3 := false;
  even_edge := false;
end;


-- One clk edge.  The input is what the dispatch chain presents in the cycle
-- that ends here, and ready is the resolve lane's.
ruleset input: InputKind; address: Address; value: Value; ready: boolean do
  rule "edge"
    (input = NO_INPUT | credits > 0)
    & (input = TILE_WRITE_INPUT | input = CLEAR_INPUT | value = 0)
    & (input = QUAD_KEEP | input = QUAD_CHANGE | input = TILE_WRITE_INPUT | address = 0)
  ==>
  var
    candidate: Op;
    have_candidate: boolean;
    from_queue: boolean;
    may_issue: boolean;
    issue: boolean;
    write_now: boolean;
    read_value: Value;
    effective: Value;
    next_test: Stage;
    next_access: Stage;
  begin
    -- issue candidate, queue head or bypass from the port
    have_candidate := queue_count > 0 | port_valid;
    from_queue := queue_count > 0;
    if from_queue then
      candidate := queue[0];
    elsif port_valid then
      candidate := port;
    else
      undefine candidate;
    endif;

    -- issue rule: not at t if another issued at t-1 or t-3
    may_issue := !stage_valid(access_stage) & (!stage_valid(test_stage) | FAULT = 1);
    if FAULT = 4 then
      may_issue := may_issue & even_edge;
    endif;
    issue := have_candidate & may_issue;
    if issue & candidate.kind = RESOLVE_OP then
      issue := resolve_room();
    endif;

    if have_candidate & !issued_1 & !issued_3 & !issue then
      if candidate.kind != RESOLVE_OP | resolve_room() then
        error "late issue: operation waited with the store free";
      endif;
    endif;

    -- single-port store
    write_now := stage_valid(test_stage) & writes(test_stage.kind);
    if issue & reads(candidate.kind) then
      assert !write_now "collision: read and write in one edge";
      read_value := store[candidate.address];
    endif;
    if write_now then
      store[test_stage.address] := test_stage.data;
    endif;

    -- test stage with the forwarding mux
    undefine next_test;
    if stage_valid(read_stage) then
      next_test.valid := true;
      next_test.kind := read_stage.kind;
      next_test.address := read_stage.address;
      if reads(read_stage.kind) then
        if forwards() then
          effective := written_stage.data;
        else
          effective := read_stage.data;
        endif;
        if FAULT = 5 & read_stage.kind = RESOLVE_OP then
          effective := read_stage.data;
        endif;
        assert effective = reference[read_stage.address]
          "stale read: the latest older write to the word was missed";
      endif;

      switch read_stage.kind
      case QUAD_OP:
        next_test.change := read_stage.change;
        if read_stage.change then
          next_test.data := (effective + 1) % VALUES;
        else
          next_test.data := effective;
        endif;
      case TILE_WRITE_OP, CLEAR_OP:
        next_test.data := read_stage.data;
      case RESOLVE_OP:
        assert out_count < OUT_DEPTH "resolve data with no room in the lane buffer";
        out_buffer[out_count] := effective;
        out_count := out_count + 1;
      endswitch;
      if writes(read_stage.kind) then
        reference[read_stage.address] := next_test.data;
      endif;
    endif;

    -- resolve lane
    if ready & out_count > 0 then
      for i: OutIndex do
        if i + 1 < out_count then
          out_buffer[i] := out_buffer[i + 1];
        endif;
      endfor;
      out_count := out_count - 1;
      undefine out_buffer[out_count];
    endif;

    -- the write that lands at this edge stays visible for one cycle
    if write_now then
      written_stage := test_stage;
    else
      undefine written_stage;
    endif;
    if !isundefined(next_test.valid) & next_test.kind = RESOLVE_OP then
      undefine test_stage;
      test_stage.valid := true;
      test_stage.kind := RESOLVE_OP;
      test_stage.address := next_test.address;
    else
      test_stage := next_test;
    endif;

    -- read data registered, then the new access
    read_stage := access_stage;
    undefine next_access;
    if issue then
      next_access.valid := true;
      next_access.kind := candidate.kind;
      next_access.address := candidate.address;
      switch candidate.kind
      case QUAD_OP:
        next_access.change := candidate.change;
        next_access.data := read_value;
      case TILE_WRITE_OP, CLEAR_OP:
        next_access.data := candidate.value;
      case RESOLVE_OP:
        next_access.data := read_value;
      endswitch;
    endif;
    access_stage := next_access;

    -- queue, the port entering it unless it issued its last word
    if issue then
      if last_word(candidate) then
        credits := credits + 1;
        if from_queue then
          for i: QueueIndex do
            if i + 1 < queue_count then
              queue[i] := queue[i + 1];
            endif;
          endfor;
          queue_count := queue_count - 1;
          undefine queue[queue_count];
        else
          port_valid := false;
          undefine port;
        endif;
      elsif from_queue then
        queue[0].address := queue[0].address + 1;
      else
        port.address := port.address + 1;
      endif;
    endif;
    if port_valid then
      queue[queue_count] := port;
      queue_count := queue_count + 1;
      port_valid := false;
      undefine port;
    endif;

    -- port register
    if input != NO_INPUT then
      credits := credits - 1;
      port_valid := true;
      undefine port;
      port.address := address;
      switch input
      case QUAD_KEEP, QUAD_CHANGE:
        port.kind := QUAD_OP;
        port.change := input = QUAD_CHANGE;
      case TILE_WRITE_INPUT:
        port.kind := TILE_WRITE_OP;
        port.value := value;
      case CLEAR_INPUT:
        port.kind := CLEAR_OP;
        port.value := value;
      case RESOLVE_INPUT:
        port.kind := RESOLVE_OP;
      endswitch;
    endif;

    issued_3 := issued_2;
    issued_2 := issued_1;
    issued_1 := issue;
    if FAULT = 4 then
      even_edge := !even_edge;
    endif;
  endrule;
endruleset;


invariant "store holds every landed write"
  !stage_valid(test_stage) | !writes(test_stage.kind)
  -> forall a: Address do store[a] = reference[a] endforall;

invariant "credits match the queue"
  credits + queue_count + (port_valid ? 1 : 0) = QUEUE_DEPTH;
