-- Context slot ownership, revive and reset protocol, message level

const
  DLCIS: 2;
  SLOTS: 3;
  QUEUE_DEPTH: 2;
  SEQ_MOD: 2;

type
  Dlci: scalarset(DLCIS);
  Slot: scalarset(SLOTS);
  Seq: 0..SEQ_MOD-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  -- History contents against the peer's decoder. AHEAD holds a frame that is
  -- compressed but not yet committed, so the peer has not seen it.
  Data: enum { STALE, CURRENT, AHEAD };

  Entry: record
    enable: boolean;
    pending: boolean;
    seq: Seq;
  end;

  Role: enum { FREE, LOADING, READY, ACTIVE, DRAINING, REVIVING };

  Tag: record
    role: Role;
    dlci: Dlci;
    entry: Entry;
  end;

  RequestState: enum { NO_REQUEST, WAITING, PREPARING, PREPARED };

  Request: record
    state: RequestState;
    dlci: Dlci;
    slot: Slot;
  end;

  Mode: enum { COMPRESS, RESET, PASSTHROUGH };
  LoadKind: enum { FETCH, CLEAR_HEADS };
  DrainReply: enum { DRAINED, STOPPED };

  -- messages, one place each
  LoaderCommand: record
    valid: boolean;
    kind: LoadKind;
    slot: Slot;
    dlci: Dlci;
  end;

  DrainerCommand: record
    valid: boolean;
    slot: Slot;
  end;

  -- agents
  Parser: record
    queue: array [QueueIndex] of Dlci;
    count: QueueCount;
    requested: QueueCount;
  end;

  Drainer: record
    busy: boolean;
    slot: Slot;
    dlci: Dlci;
  end;

  Engine: record
    busy: boolean;
    slot: Slot;
    dlci: Dlci;
    mode: Mode;
    seq: Seq;
    data: Data;
  end;

  Peer: record
    synced: boolean;
    seq: Seq;
  end;

var
  parser: Parser;
  tags: array [Slot] of Tag;
  request: Request;
  drainer: Drainer;
  engine: Engine;

  directory: array [Dlci] of Entry;
  memory: array [Dlci] of Data;
  slot_data: array [Slot] of Data;

  cm_to_loader: LoaderCommand;
  cm_to_drainer: DrainerCommand;
  engine_done: boolean;

  peer: array [Dlci] of Peer;
  -- a reset request, enable or core-side reset that the next compressed frame must answer with R = 1
  reset_owed: array [Dlci] of boolean;

-- helpers

function resident(d: Dlci): boolean;
begin
  return exists s: Slot do tags[s].role != FREE & tags[s].dlci = d endexists;
end;

procedure release_tag(s: Slot);
begin
  tags[s].role := FREE;
  undefine tags[s].dlci;
  undefine tags[s].entry;
end;

procedure set_pending(d: Dlci);
begin
  reset_owed[d] := true;
  if resident(d) then
    for s: Slot do
      if tags[s].role != FREE & tags[s].dlci = d then
        tags[s].entry.pending := true;
      endif;
    endfor;
  else
    directory[d].pending := true;
  endif;
end;

procedure set_enable(d: Dlci; value: boolean);
begin
  if resident(d) then
    for s: Slot do
      if tags[s].role != FREE & tags[s].dlci = d then
        tags[s].entry.enable := value;
      endif;
    endfor;
  else
    directory[d].enable := value;
  endif;
end;

procedure drain_ended(s: Slot; kind: DrainReply);
begin
  if kind = DRAINED & tags[s].role = DRAINING then
    directory[tags[s].dlci] := tags[s].entry;
    release_tag(s);
  elsif tags[s].role = REVIVING then
    -- A drain that finished as the stop was sent counts as the stop. The DLCI
    -- stays resident, so the directory is not written.
    tags[s].role := READY;
    request.state := PREPARED;
  else
    error "unexpected drainer reply";
  endif;
end;

-- environment: frames and ring commands

ruleset d: Dlci do
  rule "frame arrives"
    parser.count < QUEUE_DEPTH
  ==>
  begin
    parser.queue[parser.count] := d;
    parser.count := parser.count + 1;
  end;

  rule "ring ENABLE"
  true
  ==>
  begin
    set_enable(d, true);
    set_pending(d);
  end;

  rule "ring DISABLE"
  true
  ==>
  begin
    set_enable(d, false);
  end;

  rule "ring RESET_REQ"
  true
  ==>
  begin
    set_pending(d);
  end;
end;

-- The core side loses every unit's state. Tags, directory and the input
-- buffer's committed pointer survive.
rule "core-side reset"
true
==>
begin
  for s: Slot do
    if tags[s].role != FREE then
      tags[s].entry.pending := true;
      reset_owed[tags[s].dlci] := true;
      tags[s].role := DRAINING;
    endif;
    slot_data[s] := STALE;
  endfor;
  if drainer.busy then
    memory[drainer.dlci] := STALE;
  endif;

  parser.requested := 0;
  undefine request;
  request.state := NO_REQUEST;

  undefine drainer;
  drainer.busy := false;
  undefine engine;
  engine.busy := false;

  undefine cm_to_loader;
  cm_to_loader.valid := false;
  undefine cm_to_drainer;
  cm_to_drainer.valid := false;
  engine_done := false;
end;

-- context manager

-- The parser holds its request until taken, and the context manager takes it
-- only with no other request outstanding.
rule "cm takes request"
  parser.requested < parser.count & request.state = NO_REQUEST & !cm_to_drainer.valid
==>
var
  d: Dlci;
  found: boolean;
begin
  d := parser.queue[parser.requested];
  parser.requested := parser.requested + 1;
  request.dlci := d;
  found := false;

  -- same DLCI as the active frame
  for s: Slot do
    if tags[s].role = ACTIVE & tags[s].dlci = d then
      request.state := PREPARED;
      request.slot := s;
      found := true;
    endif;
  endfor;

  -- revive a draining slot
  if !found then
    for s: Slot do
      if tags[s].role = DRAINING & tags[s].dlci = d then
        request.slot := s;
        found := true;
        if drainer.busy & drainer.slot = s then
          tags[s].role := REVIVING;
          request.state := PREPARING;
          cm_to_drainer.valid := true;
          cm_to_drainer.slot := s;
        else
          tags[s].role := READY;
          request.state := PREPARED;
        endif;
      endif;
    endfor;
  endif;

  if !found then
    assert !resident(d) "request for a DLCI that is already being prepared";
    request.state := WAITING;
  endif;
end;

ruleset s: Slot do
  rule "cm claims free slot"
    request.state = WAITING & tags[s].role = FREE & !cm_to_loader.valid
  ==>
  var
    d: Dlci;
  begin
    d := request.dlci;
    assert !resident(d) "directory read for a resident DLCI";
    tags[s].role := LOADING;
    tags[s].dlci := d;
    tags[s].entry := directory[d];
    request.state := PREPARING;
    request.slot := s;

    cm_to_loader.valid := true;
    cm_to_loader.slot := s;
    cm_to_loader.dlci := d;
    if directory[d].enable & !directory[d].pending then
      cm_to_loader.kind := FETCH;
    else
      cm_to_loader.kind := CLEAR_HEADS;
    endif;
  end;

  rule "cm starts drain"
    tags[s].role = DRAINING & !drainer.busy & !cm_to_drainer.valid
  ==>
  begin
    drainer.busy := true;
    drainer.slot := s;
    drainer.dlci := tags[s].dlci;
    memory[drainer.dlci] := STALE;
  end;
end;

rule "cm activates frame"
  request.state = PREPARED & !engine.busy
==>
var
  s: Slot;
  d: Dlci;
  mode: Mode;
begin
  s := request.slot;
  d := request.dlci;
  assert tags[s].dlci = d "prepared slot holds another DLCI";

  -- enable and reset state sampled from the live tag
  if !tags[s].entry.enable then
    mode := PASSTHROUGH;
  elsif tags[s].entry.pending then
    mode := RESET;
    tags[s].entry.pending := false;
    tags[s].entry.seq := 0;
  else
    mode := COMPRESS;
  endif;

  if mode != PASSTHROUGH then
    assert !reset_owed[d] | mode = RESET "reset request not answered by the next frame";
    reset_owed[d] := false;
  endif;

  for a: Slot do
    if tags[a].role = ACTIVE & a != s then
      tags[a].role := DRAINING;
    endif;
  endfor;
  tags[s].role := ACTIVE;

  engine.busy := true;
  engine.slot := s;
  engine.dlci := d;
  engine.mode := mode;
  engine.seq := tags[s].entry.seq;
  engine.data := slot_data[s];

  undefine request;
  request.state := NO_REQUEST;
end;

rule "cm commits frame"
  engine_done
==>
var
  s: Slot;
  d: Dlci;
begin
  engine_done := false;
  s := engine.slot;
  d := engine.dlci;

  -- order
  assert parser.count > 0 & parser.queue[0] = d "frame committed out of order";

  -- peer decoder
  if engine.mode = COMPRESS then
    assert peer[d].synced "compressed frame before any reset acknowledge";
    assert engine.seq = peer[d].seq "sequence number out of order";
    assert engine.data = CURRENT "frame compressed against a stale history";
    peer[d].seq := (peer[d].seq + 1) % SEQ_MOD;
  elsif engine.mode = RESET then
    assert engine.seq = 0 "reset acknowledge with a nonzero sequence number";
    peer[d].synced := true;
    peer[d].seq := 1;
  endif;

  if engine.mode != PASSTHROUGH then
    tags[s].entry.seq := (engine.seq + 1) % SEQ_MOD;
    slot_data[s] := CURRENT;
    memory[d] := STALE;
  endif;

  -- pop the frame
  for j: QueueIndex do
    if j < parser.count - 1 then
      parser.queue[j] := parser.queue[j + 1];
    endif;
  endfor;
  parser.count := parser.count - 1;
  undefine parser.queue[parser.count];
  parser.requested := parser.requested - 1;

  undefine engine;
  engine.busy := false;
end;

-- loader

rule "loader runs command"
  cm_to_loader.valid
==>
var
  s: Slot;
  d: Dlci;
begin
  s := cm_to_loader.slot;
  d := cm_to_loader.dlci;
  if cm_to_loader.kind = FETCH then
    assert forall other: Slot do
      other = s | tags[other].role = FREE | tags[other].dlci != d
    endforall "load reads a memory copy that another slot holds";
    assert !(drainer.busy & drainer.dlci = d) "load of a DLCI being drained";
    slot_data[s] := memory[d];
  else
    slot_data[s] := STALE;
  endif;
  if tags[s].role = LOADING & request.state = PREPARING & request.slot = s then
    tags[s].role := READY;
    request.state := PREPARED;
  else
    error "unexpected load reply";
  endif;
  undefine cm_to_loader;
  cm_to_loader.valid := false;
end;

-- drainer

rule "drainer takes stop"
  cm_to_drainer.valid
==>
var
  s: Slot;
begin
  s := cm_to_drainer.slot;
  -- A stop that crossed the drain's completion finds the drainer idle and is dropped.
  if drainer.busy & drainer.slot = s then
    undefine drainer;
    drainer.busy := false;
    drain_ended(s, STOPPED);
  endif;
  undefine cm_to_drainer;
  cm_to_drainer.valid := false;
end;

rule "drainer finishes"
  drainer.busy
==>
var
  s: Slot;
begin
  s := drainer.slot;
  memory[drainer.dlci] := slot_data[s];
  undefine drainer;
  drainer.busy := false;
  drain_ended(s, DRAINED);
end;

-- engine

rule "engine finishes frame"
  engine.busy & !engine_done
==>
begin
  if engine.mode != PASSTHROUGH then
    slot_data[engine.slot] := AHEAD;
  endif;
  engine_done := true;
end;

-- start after the directory clear

startstate "directory cleared"
begin
  undefine parser;
  parser.count := 0;
  parser.requested := 0;

  for s: Slot do
    undefine tags[s];
    tags[s].role := FREE;
    slot_data[s] := STALE;
  endfor;
  undefine request;
  request.state := NO_REQUEST;

  undefine drainer;
  drainer.busy := false;
  undefine engine;
  engine.busy := false;

  for d: Dlci do
    directory[d].enable := false;
    directory[d].pending := false;
    directory[d].seq := 0;
    memory[d] := STALE;
    undefine peer[d].seq;
    peer[d].synced := false;
    reset_owed[d] := false;
  endfor;

  undefine cm_to_loader;
  cm_to_loader.valid := false;
  undefine cm_to_drainer;
  cm_to_drainer.valid := false;
  engine_done := false;
end;

-- properties

invariant "a DLCI in at most one slot"
  forall a: Slot do forall b: Slot do
    a = b | tags[a].role = FREE | tags[b].role = FREE | tags[a].dlci != tags[b].dlci
  endforall endforall;

invariant "at most one active slot"
  forall a: Slot do forall b: Slot do
    a = b | tags[a].role != ACTIVE | tags[b].role != ACTIVE
  endforall endforall;

invariant "drainer and engine never share a slot bank"
  !drainer.busy | !engine.busy | drainer.slot != engine.slot;

invariant "engine slot is active"
  !engine.busy | tags[engine.slot].role = ACTIVE;

liveness "every queued frame is sent"
  parser.count = 0;
