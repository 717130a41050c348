-- Lautaret-ZLS tile-slot and ordering protocol, message level

-- FAULT picks a known-bad variant so that each check can be seen to fail.
-- 0 is the design as specified, 1 to 8 are described where they act.
const
  ROB_SIZE: 3;
  SLOTS: 2;
  PARTS: 2;
  QUEUE_DEPTH: 2;
  WRONG_COMMANDS: true;
  COMMITS: true;
  ORDER_WATCH: true;
  FAULT: 0;

type
  Entry: 0..ROB_SIZE-1;
  Occupancy: 0..ROB_SIZE;
  Slot: scalarset(SLOTS);
  Part: 0..PARTS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  CompletionIndex: 0..SLOTS-1;
  CompletionCount: 0..SLOTS;
  Version: 0..1;
  Generation: 0..1;

  EntryState: enum { ALLOCATED, RETURNED };
  SlotState: enum { EMPTY, LOADING, ACTIVE, DRAINING, RESOLVING, DISCARDING };
  Command: enum { CLEAR_TILE, RESTORE_TILE, RESOLVE_TILE, DISCARD_TILE };
  OpKind: enum { QUAD, TILE_WRITE, CLEAR_OP, RESOLVE_OP };
  InputMode: enum { IN_IDLE, IN_RESTORE, IN_CLEAR, IN_DROP };
  BeatKind: enum { COMPLETION, DATA };
  EngineView: enum { TME_EMPTY, TME_LOADED, TME_CLOSING };
  CommandPhase: enum { CP_IDLE, CP_COMMITTED };
  OrderTag: enum { FIRST, SECOND };
  WatchState: enum { WATCH_IDLE, WATCH_FIRST, WATCH_SECOND };

  -- generation, version and tag are reference values that only the checks read
  RobEntry: record
    state: EntryState;
    slot: Slot;
    part: Part;
    generation: Generation;
    version: Version;
    tag: OrderTag;
  end;

  Op: record
    kind: OpKind;
    slot: Slot;
    generation: Generation;
    tag: OrderTag;
  end;

  -- the generation of the tile that a stored word belongs to
  Word: Generation;

  Completion: record
    slot: Slot;
    command: Command;
  end;

  TileBeat: record
    kind: BeatKind;
    slot: Slot;
    command: Command;
    part: Part;
    word: Word;
  end;

var
  -- reorder buffer
  rob: array [Entry] of RobEntry;
  head: Entry;
  occupancy: Occupancy;

  -- tile slots
  slot_state: array [Slot] of SlotState;
  slot_ahead: array [Slot] of Occupancy;
  slot_passed: array [Slot] of boolean;
  completions: array [CompletionIndex] of Completion;
  completion_count: CompletionCount;
  resolve_part: Part;
  resolve_sent: boolean;

  -- tile_in decode
  in_mode: InputMode;
  in_slot: Slot;
  in_part: Part;

  -- tile_out register
  out_valid: boolean;
  out_beat: TileBeat;

  -- partitions
  queue: array [Part] of array [QueueIndex] of Op;
  queue_count: array [Part] of QueueCount;
  store: array [Part] of array [Slot] of Word;

  -- draw context
  apb_copy: Version;
  active_copy: Version;
  commit_request: boolean;
  commit_request_core: boolean;
  commit_ack: boolean;
  commit_ack_apb: boolean;
  copy_pending: boolean;
  copy_pending_apb: boolean;
  commit_ahead: Occupancy;

  -- command processor
  cp_phase: CommandPhase;

  -- tile memory engine view
  tme_view: array [Slot] of EngineView;
  tme_expected: array [CompletionIndex] of Completion;
  tme_expected_count: CompletionCount;

  -- environment has stopped offering new work
  stopped: boolean;

  -- order watch
  watch: WatchState;
  watch_slot: Slot;
  watch_part: Part;
  first_done: boolean;


-- common functions

function tail(): Entry;
begin
  return (head + occupancy) % ROB_SIZE;
end;

function queue_full(p: Part): boolean;
begin
  return queue_count[p] = QUEUE_DEPTH;
end;

procedure push_op(p: Part; op: Op);
begin
  assert !queue_full(p) "operation sent without a credit";
  queue[p][queue_count[p]] := op;
  queue_count[p] := queue_count[p] + 1;
end;

procedure pop_op(p: Part);
begin
  for i: QueueIndex do
    if i + 1 < queue_count[p] then
      queue[p][i] := queue[p][i + 1];
    endif;
  endfor;
  queue_count[p] := queue_count[p] - 1;
  undefine queue[p][queue_count[p]];
end;

procedure send_tile_write(kind: OpKind; s: Slot; p: Part);
var op: Op;
begin
  op.kind := kind;
  op.slot := s;
  op.generation := 0;
  undefine op.tag;
  push_op(p, op);
end;

-- Generations and versions are kept relative to the present, 0 for the
-- slot's current tile and for the driver's current draw, and are flipped when
-- the present moves on.  This saves a factor of two per slot and per draw.
procedure close_tile(s: Slot);
begin
  for e: Entry do
    if !isundefined(rob[e].state) & rob[e].slot = s then
      rob[e].generation := 1 - rob[e].generation;
    endif;
  endfor;
  for p: Part do
    for i: QueueIndex do
      if i < queue_count[p] & queue[p][i].slot = s & !isundefined(queue[p][i].generation) then
        queue[p][i].generation := 1 - queue[p][i].generation;
      endif;
    endfor;
    if !isundefined(store[p][s]) then
      store[p][s] := 1 - store[p][s];
    endif;
  endfor;
end;

procedure next_draw();
begin
  for e: Entry do
    if !isundefined(rob[e].state) then
      rob[e].version := 1 - rob[e].version;
    endif;
  endfor;
  apb_copy := 1 - apb_copy;
  active_copy := 1 - active_copy;
end;

-- The commit lock.  FAULT 1 and FAULT 7 read COPY_PENDING through its own
-- synchronizer and let the acknowledge fall before the copy, as a literal
-- reading of the register description allows.  FAULT 1 locks on the two
-- STATUS bits alone, FAULT 7 also waits for the handshake to return.
function context_locked(): boolean;
begin
  switch FAULT
  case 1:
    return commit_request | copy_pending_apb;
  case 7:
    return commit_request | commit_ack_apb | copy_pending_apb;
  else
    return commit_request | commit_ack_apb;
  endswitch;
end;

function literal_status(): boolean;
begin
  return FAULT = 1 | FAULT = 7;
end;

function has_quads(s: Slot): boolean;
begin
  return exists e: Entry do !isundefined(rob[e].state) & rob[e].slot = s endexists;
end;

-- FAULT 6 lets a draining slot pass quads from behind its mark.  FAULT 8
-- compares the head with the mark as ring pointers, so once the head has gone
-- past the mark while the slot waits for its turn, later quads pass again.
function retire_allowed(s: Slot): boolean;
begin
  switch slot_state[s]
  case ACTIVE:
    return true;
  case DRAINING:
    return slot_ahead[s] > 0 | FAULT = 6 | slot_passed[s];
  else
    return false;
  endswitch;
end;

-- Tile command decode.  Returns false when the command is dropped.
function accept_command(command: Command; s: Slot): boolean;
begin
  switch command
  case CLEAR_TILE, RESTORE_TILE:
    if slot_state[s] != EMPTY then
      if command = RESTORE_TILE then
        in_mode := IN_DROP;
        in_part := 0;
      endif;
      return false;
    endif;
    slot_state[s] := LOADING;
    in_slot := s;
    in_part := 0;
    if command = CLEAR_TILE then
      in_mode := IN_CLEAR;
    else
      in_mode := IN_RESTORE;
    endif;
    return true;
  case RESOLVE_TILE, DISCARD_TILE:
    if slot_state[s] != ACTIVE then
      return false;
    endif;
    slot_state[s] := DRAINING;
    if FAULT = 4 & occupancy = ROB_SIZE then
      slot_ahead[s] := 0;
    else
      slot_ahead[s] := occupancy;
    endif;
    completions[completion_count].slot := s;
    completions[completion_count].command := command;
    completion_count := completion_count + 1;
    return true;
  endswitch;
end;

startstate
begin
  undefine rob;
  head := 0;
  occupancy := 0;

  for s: Slot do
    slot_state[s] := EMPTY;
  endfor;
  undefine slot_ahead;
  for s: Slot do
    slot_passed[s] := false;
  endfor;
  undefine completions;
  completion_count := 0;
  undefine resolve_part;
  undefine resolve_sent;

  in_mode := IN_IDLE;
  undefine in_slot;
  undefine in_part;

  out_valid := false;
  undefine out_beat;

  undefine queue;
  for p: Part do
    queue_count[p] := 0;
  endfor;
  undefine store;

  apb_copy := 0;
  active_copy := 0;
  commit_request := false;
  commit_request_core := false;
  commit_ack := false;
  commit_ack_apb := false;
  copy_pending := false;
  copy_pending_apb := false;
  undefine commit_ahead;

  cp_phase := CP_IDLE;

  for s: Slot do
    tme_view[s] := TME_EMPTY;
  endfor;
  undefine tme_expected;
  tme_expected_count := 0;
  watch := WATCH_IDLE;
  undefine watch_slot;
  undefine watch_part;
  undefine first_done;
  stopped := false;
end;


-- Allocation.  No quad is allocated between the COMMIT write and the fall of
-- MARK_PENDING, because it could land on either side of the mark.
-- Any two quads of one word may be watched for their order.
ruleset s: Slot; p: Part; tag: 0..2 do
  rule "allocate"
    !stopped
    & occupancy < ROB_SIZE
    & cp_phase != CP_COMMITTED
    & (tag = 0
       | (ORDER_WATCH & tag = 1 & watch = WATCH_IDLE)
       | (ORDER_WATCH & tag = 2 & watch = WATCH_FIRST & watch_slot = s & watch_part = p))
  ==>
  begin
    alias entry: rob[tail()] do
      entry.state := ALLOCATED;
      entry.slot := s;
      entry.part := p;
      entry.generation := 0;
      entry.version := 0;
      switch tag
      case 1:
        entry.tag := FIRST;
        watch := WATCH_FIRST;
        watch_slot := s;
        watch_part := p;
        first_done := false;
      case 2:
        entry.tag := SECOND;
        watch := WATCH_SECOND;
      else
        undefine entry.tag;
      endswitch;
    endalias;
    occupancy := occupancy + 1;
  endrule;
endruleset;


-- Export.  An export behind the head has no effect until its entry reaches
-- the head, so only the head's export is modelled, which covers every order.
rule "export"
  occupancy > 0 & rob[head].state = ALLOCATED
==>
begin
  rob[head].state := RETURNED;
endrule;


-- retire
rule "retire"
  occupancy > 0
  & rob[head].state = RETURNED
  & retire_allowed(rob[head].slot)
  & !queue_full(rob[head].part)
  & !(copy_pending & commit_ahead = 0)
==>
var op: Op;
begin
  alias entry: rob[head] do
    assert entry.version = active_copy "quad retired with the state of another draw";

    op.kind := QUAD;
    op.slot := entry.slot;
    op.generation := entry.generation;
    if isundefined(entry.tag) then
      undefine op.tag;
    else
      op.tag := entry.tag;
    endif;
    push_op(entry.part, op);
  endalias;

  for s: Slot do
    if slot_state[s] = DRAINING & slot_ahead[s] > 0 then
      slot_ahead[s] := slot_ahead[s] - 1;
    elsif FAULT = 8 & slot_state[s] = DRAINING then
      slot_passed[s] := true;
    endif;
  endfor;
  if copy_pending & commit_ahead > 0 then
    commit_ahead := commit_ahead - 1;
  endif;

  undefine rob[head];
  head := (head + 1) % ROB_SIZE;
  occupancy := occupancy - 1;
endrule;


-- partition, one operation at a time in queue order
ruleset p: Part do
  rule "partition executes"
    queue_count[p] > 0
    & (queue[p][0].kind != RESOLVE_OP | !out_valid)
  ==>
  var s: Slot;
  begin
    alias op: queue[p][0]; word: store[p][op.slot] do
      s := op.slot;
      switch op.kind
      case QUAD:
        assert !isundefined(word) "quad tested against a slot with no tile";
        assert word = op.generation "quad tested against another tile";
        if !isundefined(op.tag) then
          if op.tag = FIRST then
            if watch = WATCH_SECOND then
              first_done := true;
            else
              watch := WATCH_IDLE;
              undefine watch_slot;
              undefine watch_part;
              undefine first_done;
            endif;
          else
            assert first_done "quads at one position tested out of order";
            watch := WATCH_IDLE;
            undefine watch_slot;
            undefine watch_part;
            undefine first_done;
          endif;
        endif;

      case TILE_WRITE, CLEAR_OP:
        word := op.generation;

      case RESOLVE_OP:
        if slot_state[s] != RESOLVING | resolve_part != p | !resolve_sent then
          error "resolve read that the tile port does not expect";
        endif;
        out_valid := true;
        out_beat.kind := DATA;
        out_beat.slot := s;
        out_beat.part := p;
        if isundefined(word) then
          undefine out_beat.word;
        else
          out_beat.word := word;
        endif;
        undefine out_beat.command;

        -- A quad of the tile that comes after its read finds no tile.
        undefine word;
        if p = PARTS - 1 then
          undefine resolve_part;
          undefine resolve_sent;
        else
          resolve_part := p + 1;
          resolve_sent := false;
        endif;
      endswitch;
    endalias;
    pop_op(p);
  endrule;
endruleset;


-- FAULT 3 lets a partition swap two queued quads.
ruleset p: Part do
  rule "partition reorders"
    FAULT = 3
    & queue_count[p] = 2
    & queue[p][0].kind = QUAD
    & queue[p][1].kind = QUAD
  ==>
  var op: Op;
  begin
    op := queue[p][0];
    queue[p][0] := queue[p][1];
    queue[p][1] := op;
  endrule;
endruleset;


-- tile port, writes of a clear or restore
rule "clear write sent"
  in_mode = IN_CLEAR & !queue_full(in_part)
==>
begin
  send_tile_write(CLEAR_OP, in_slot, in_part);
  if in_part = PARTS - 1 then
    if slot_state[in_slot] != LOADING then
      error "last clear write for a slot that is not loading";
    endif;
    slot_state[in_slot] := ACTIVE;
    in_mode := IN_IDLE;
    undefine in_slot;
    undefine in_part;
  else
    in_part := in_part + 1;
  endif;
endrule;

rule "restore data beat"
  in_mode = IN_RESTORE & !queue_full(in_part)
==>
begin
  send_tile_write(TILE_WRITE, in_slot, in_part);
  if in_part = PARTS - 1 then
    if slot_state[in_slot] != LOADING then
      error "last restore write for a slot that is not loading";
    endif;
    slot_state[in_slot] := ACTIVE;
    in_mode := IN_IDLE;
    undefine in_slot;
    undefine in_part;
  else
    in_part := in_part + 1;
  endif;
endrule;

rule "dropped restore data beat"
  in_mode = IN_DROP
==>
begin
  if in_part = PARTS - 1 then
    in_mode := IN_IDLE;
    undefine in_part;
  else
    in_part := in_part + 1;
  endif;
endrule;


-- tile port, completions in acceptance order
rule "completion starts"
  completion_count > 0
  & slot_state[completions[0].slot] = DRAINING
  & slot_ahead[completions[0].slot] = 0
  & !out_valid
==>
var s: Slot;
begin
  s := completions[0].slot;
  undefine slot_ahead[s];
  slot_passed[s] := false;
  out_valid := true;
  out_beat.kind := COMPLETION;
  out_beat.slot := s;
  out_beat.command := completions[0].command;
  undefine out_beat.part;
  undefine out_beat.word;
  if completions[0].command = RESOLVE_TILE then
    slot_state[s] := RESOLVING;
    resolve_part := 0;
    resolve_sent := false;
  else
    slot_state[s] := DISCARDING;
  endif;
endrule;

rule "resolve sent to partition"
  completion_count > 0
  & slot_state[completions[0].slot] = RESOLVING
  & !isundefined(resolve_part)
  & !resolve_sent
  & !queue_full(resolve_part)
==>
var op: Op;
begin
  op.kind := RESOLVE_OP;
  op.slot := completions[0].slot;
  undefine op.generation;
  undefine op.tag;
  push_op(resolve_part, op);
  resolve_sent := true;
endrule;


-- tile memory engine, commands
ruleset s: Slot; command: Command do
  rule "tile command"
    (in_mode = IN_IDLE
     | (FAULT = 2 & in_mode = IN_CLEAR & (command = RESOLVE_TILE | command = DISCARD_TILE)))
    & ((!stopped & WRONG_COMMANDS)
       | (!stopped & (command = CLEAR_TILE | command = RESTORE_TILE) & tme_view[s] = TME_EMPTY)
       | (!stopped & (command = RESOLVE_TILE | command = DISCARD_TILE) & tme_view[s] = TME_LOADED)
       | ((command = CLEAR_TILE | command = RESTORE_TILE) & tme_view[s] = TME_EMPTY & has_quads(s)))
  ==>
  var legal: boolean;
      accepted: boolean;
  begin
    switch command
    case CLEAR_TILE, RESTORE_TILE:
      legal := tme_view[s] = TME_EMPTY;
    case RESOLVE_TILE, DISCARD_TILE:
      legal := tme_view[s] = TME_LOADED;
    endswitch;

    accepted := accept_command(command, s);
    if legal & !accepted then
      error "command of a rule-abiding TME dropped";
    endif;
    if !legal & accepted then
      error "command to a slot in the wrong state accepted";
    endif;

    if legal then
      switch command
      case CLEAR_TILE, RESTORE_TILE:
        tme_view[s] := TME_LOADED;
      case RESOLVE_TILE, DISCARD_TILE:
        tme_view[s] := TME_CLOSING;
        tme_expected[tme_expected_count].slot := s;
        tme_expected[tme_expected_count].command := command;
        tme_expected_count := tme_expected_count + 1;

        close_tile(s);
      endswitch;
    endif;
  endrule;
endruleset;


-- Tile memory engine takes tile_out.  FAULT 5 is an engine that holds
-- tile_out while it still has restore data to send.
rule "tile_out beat taken"
  out_valid & !(FAULT = 5 & in_mode = IN_RESTORE)
==>
var s: Slot;
begin
  s := out_beat.slot;
  assert tme_expected_count > 0 "tile_out beat with no command outstanding";
  assert tme_expected[0].slot = s "completion for another slot than the oldest command";

  switch out_beat.kind
  case COMPLETION:
    assert out_beat.command = tme_expected[0].command "completion of another command";
    if out_beat.command = DISCARD_TILE then
      if slot_state[s] != DISCARDING then
        error "discard completion for a slot that is not discarding";
      endif;
      slot_state[s] := EMPTY;
      tme_view[s] := TME_EMPTY;
    endif;

  case DATA:
    assert tme_expected[0].command = RESOLVE_TILE "resolve data after a discard";
    if slot_state[s] != RESOLVING then
      error "resolve data for a slot that is not resolving";
    endif;
    assert !isundefined(out_beat.word) "resolve read a word with no tile";
    assert out_beat.word = 1 "resolve read another tile";
    if out_beat.part = PARTS - 1 then
      slot_state[s] := EMPTY;
      tme_view[s] := TME_EMPTY;
    endif;
  endswitch;

  if slot_state[s] = EMPTY then
    assert completion_count > 0 & completions[0].slot = s "completion queue out of step";
    for i: CompletionIndex do
      if i + 1 < completion_count then
        completions[i] := completions[i + 1];
      endif;
      if i + 1 < tme_expected_count then
        tme_expected[i] := tme_expected[i + 1];
      endif;
    endfor;
    completion_count := completion_count - 1;
    undefine completions[completion_count];
    tme_expected_count := tme_expected_count - 1;
    undefine tme_expected[tme_expected_count];
  endif;

  out_valid := false;
  undefine out_beat;
endrule;


-- draw context commit, APB side
function status_mark_pending(): boolean;
begin
  return commit_request;
end;

function status_copy_pending(): boolean;
begin
  if literal_status() then
    return copy_pending_apb;
  else
    return commit_ack_apb & !commit_request;
  endif;
end;

-- The five context writes and COMMIT are one step, because nothing reads the
-- APB copy between them.
rule "context written and committed"
  COMMITS & !stopped & cp_phase = CP_IDLE & !status_mark_pending() & !status_copy_pending()
==>
begin
  assert !context_locked() "context write or commit of a rule-abiding driver refused";
  apb_copy := 1;
  commit_request := true;
  cp_phase := CP_COMMITTED;
endrule;

rule "driver sees the mark"
  cp_phase = CP_COMMITTED & !status_mark_pending()
==>
begin
  next_draw();
  cp_phase := CP_IDLE;
endrule;

rule "acknowledge reaches APB"
  commit_ack_apb != commit_ack
==>
begin
  commit_ack_apb := commit_ack;
  if commit_ack_apb & commit_request then
    commit_request := false;
  endif;
endrule;

rule "COPY_PENDING reaches APB"
  literal_status() & copy_pending_apb != copy_pending
==>
begin
  copy_pending_apb := copy_pending;
endrule;


-- draw context commit, core side
rule "commit request reaches core"
  commit_request_core != commit_request
==>
begin
  commit_request_core := commit_request;
endrule;

-- FAULT 4 keeps the mark as a ring index, so a full buffer looks empty.
rule "commit marked"
  commit_request_core & !commit_ack
==>
begin
  commit_ack := true;
  if occupancy = 0 | (FAULT = 4 & occupancy = ROB_SIZE) then
    active_copy := apb_copy;
  else
    copy_pending := true;
    commit_ahead := occupancy;
  endif;
endrule;

rule "context copied"
  copy_pending & commit_ahead = 0
==>
begin
  active_copy := apb_copy;
  copy_pending := false;
  undefine commit_ahead;
endrule;

rule "acknowledge falls"
  commit_ack & !commit_request_core & (!copy_pending | literal_status())
==>
begin
  commit_ack := false;
endrule;


-- Deadlock.  The environment may stop offering new work at any point, and
-- from then on only does what the rules oblige it to: exports, tile_out,
-- restore data, a pending COMMIT, and a load of an empty slot that quads
-- wait for.  A state in which nothing can fire is then a deadlock.
rule "environment stops"
  !stopped
==>
begin
  stopped := true;
endrule;

rule "idle"
  stopped
  & occupancy = 0
  & forall p: Part do queue_count[p] = 0 endforall
  & forall s: Slot do slot_state[s] = EMPTY | slot_state[s] = ACTIVE endforall
  & in_mode = IN_IDLE
  & !out_valid
  & cp_phase = CP_IDLE & !commit_request & !commit_ack & !copy_pending
==>
begin
endrule;

invariant "completion queue matches the engine"
  completion_count = tme_expected_count;

invariant "engine view matches the slot"
  forall s: Slot do
    (tme_view[s] = TME_EMPTY -> slot_state[s] = EMPTY)
    & (tme_view[s] = TME_LOADED -> (slot_state[s] = LOADING | slot_state[s] = ACTIVE))
    & (tme_view[s] = TME_CLOSING ->
        (slot_state[s] = DRAINING | slot_state[s] = RESOLVING | slot_state[s] = DISCARDING))
  endforall;
