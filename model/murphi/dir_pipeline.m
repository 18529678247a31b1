-- Directory and slot tag read-modify-write pipeline, one rule per core_clk cycle

const
  DLCIS: 2;
  SLOTS: 3;
  SEQ_MOD: 2;
  -- 0 runs the pipeline with only the stalls and bypasses of the plan. 1 adds
  -- the stalls of the protocol specification between ring commands, lookups
  -- and write-backs.
  INTERLOCK: 1;
  -- 0 lets an activation or commit overwrite a ring update of the same tag in
  -- the same cycle. 1 merges the two field by field.
  TAG_MERGE: 1;

type
  Dlci: scalarset(DLCIS);
  Slot: scalarset(SLOTS);
  Seq: 0..SEQ_MOD-1;

  -- The two reset state bits act alike here, so one bit stands for both.
  Entry: record
    enable: boolean;
    pending: boolean;
    seq: Seq;
  end;

  Role: enum { FREE, LOADING, READY, ACTIVE, DRAINING, RELEASING };

  Tag: record
    role: Role;
    dlci: Dlci;
    entry: Entry;
  end;

  User: enum { LOOKUP, RING };

  -- directory port A data, on the SRAM pins or in the read register
  ReadData: record
    valid: boolean;
    user: User;
    dlci: Dlci;
    known: boolean;
    entry: Entry;
  end;

  Op: enum { ENABLE, DISABLE, RESET_REQ, READ_DLCI };
  RingState: enum { RING_IDLE, RING_CHECK, RING_PIPE1, RING_PIPE2, RING_WRITE };

  Ring: record
    state: RingState;
    op: Op;
    dlci: Dlci;
    entry: Entry;
  end;

  RequestState: enum { NO_REQUEST, REQ_CHECK, REQ_PIPE1, REQ_PIPE2, REQ_LOADING, REQ_READY };

  Request: record
    state: RequestState;
    dlci: Dlci;
    slot: Slot;
  end;

  Event: enum { EV_NONE, EV_RING, EV_REQUEST, EV_LOAD_DONE, EV_ACTIVATE, EV_COMMIT, EV_DRAIN_DONE };

var
  ready: boolean;
  cleared: array [Dlci] of boolean;
  directory: array [Dlci] of Entry;
  tags: array [Slot] of Tag;
  sram_out: ReadData;
  read_reg: ReadData;
  ring: Ring;
  request: Request;
  engine_busy: boolean;
  engine_slot: Slot;
  engine_compress: boolean;

  -- the entry as the ring master and the peer see it
  spec: array [Dlci] of Entry;

  -- inputs of the current cycle, undefined between cycles
  in_event: Event;
  in_op: Op;
  in_dlci: Dlci;
  in_slot: Slot;
  in_ring_first: boolean;

-- helpers

function resident_in(t: array [Slot] of Tag; d: Dlci): boolean;
begin
  return exists s: Slot do t[s].role != FREE & t[s].dlci = d endexists;
end;

function ring_apply(op: Op; e: Entry): Entry;
var
  r: Entry;
begin
  r := e;
  if op = ENABLE then
    r.enable := true;
    r.pending := true;
  elsif op = DISABLE then
    r.enable := false;
  elsif op = RESET_REQ then
    r.pending := true;
  endif;
  return r;
end;

procedure check_known(data: ReadData);
begin
  assert data.known "directory read collided with a write of the same entry";
end;

procedure free_tag(s: Slot);
begin
  tags[s].role := FREE;
  undefine tags[s].dlci;
  undefine tags[s].entry;
end;

procedure finish_ring();
begin
  undefine ring;
  ring.state := RING_IDLE;
end;

-- one core_clk cycle

procedure clock();
var
  t: array [Slot] of Tag;
  spec_start: array [Dlci] of Entry;
  port_a_user_valid: boolean;
  port_a_user: User;
  port_a_dlci: Dlci;
  port_b_valid: boolean;
  port_b_dlci: Dlci;
  port_b_entry: Entry;
  ring_wants_a: boolean;
  lookup_wants_a: boolean;
  ring_wants_b: boolean;
  release_wants_b: boolean;
  release_slot: Slot;
  ring_tag_slot: Slot;
  ring_tag_valid: boolean;
  activation_slot: Slot;
  activation_valid: boolean;
  commit_valid: boolean;
  commit_slot: Slot;
  revived_slot: Slot;
  revived_valid: boolean;
  ring_in_flight: boolean;
  lookup_in_flight: boolean;
  new_entry: Entry;
  next_read: ReadData;
  found: boolean;
  d: Dlci;
begin
  t := tags;
  spec_start := spec;
  port_a_user_valid := false;
  port_b_valid := false;
  ring_wants_a := false;
  lookup_wants_a := false;
  ring_wants_b := false;
  release_wants_b := false;
  ring_tag_valid := false;
  activation_valid := false;
  commit_valid := false;
  revived_valid := false;
  undefine next_read;
  next_read.valid := false;

  -- directory operations between their read and their write or claim
  ring_in_flight := ring.state = RING_PIPE1 | ring.state = RING_PIPE2 | ring.state = RING_WRITE;
  lookup_in_flight := request.state = REQ_PIPE1 | request.state = REQ_PIPE2;

  -- ring command, tag check
  if ring.state = RING_CHECK then
    d := ring.dlci;
    if resident_in(t, d) then
      for s: Slot do
        if t[s].role != FREE & t[s].dlci = d then
          ring_tag_slot := s;
          ring_tag_valid := true;
        endif;
      endfor;
    elsif INTERLOCK = 0 | !lookup_in_flight then
      ring_wants_a := true;
    endif;
  endif;

  -- request lookup, tag check
  if request.state = REQ_CHECK then
    d := request.dlci;
    found := false;
    for s: Slot do
      if t[s].role = ACTIVE & t[s].dlci = d then
        found := true;
        request.slot := s;
        request.state := REQ_READY;
      endif;
    endfor;
    if !found then
      for s: Slot do
        if (t[s].role = DRAINING | t[s].role = RELEASING) & t[s].dlci = d then
          found := true;
          revived_slot := s;
          revived_valid := true;
          request.slot := s;
          request.state := REQ_READY;
        endif;
      endfor;
    endif;
    if !found then
      assert !resident_in(t, d) "request for a DLCI that is already being prepared";
      if (exists s: Slot do t[s].role = FREE endexists) & (INTERLOCK = 0 | !ring_in_flight) then
        lookup_wants_a := true;
      endif;
    endif;
  endif;

  -- port A, one read a cycle
  if ring_wants_a & lookup_wants_a then
    if in_ring_first then
      lookup_wants_a := false;
    else
      ring_wants_a := false;
    endif;
  endif;
  if ring_wants_a then
    port_a_user_valid := true;
    port_a_user := RING;
    port_a_dlci := ring.dlci;
    ring.state := RING_PIPE1;
  endif;
  if lookup_wants_a then
    port_a_user_valid := true;
    port_a_user := LOOKUP;
    port_a_dlci := request.dlci;
    request.state := REQ_PIPE1;
  endif;

  -- ring command, data registered: modify and write, or return
  if ring.state = RING_PIPE2 then
    assert read_reg.valid & read_reg.user = RING "ring read data missing";
    check_known(read_reg);
    if ring.op = READ_DLCI then
      assert read_reg.entry = spec_start[ring.dlci] "READ_DLCI returned a stale entry";
      finish_ring();
    else
      ring.entry := ring_apply(ring.op, read_reg.entry);
      ring_wants_b := true;
    endif;
  elsif ring.state = RING_WRITE then
    ring_wants_b := true;
  endif;

  -- request lookup, data registered: claim a free slot
  if request.state = REQ_PIPE2 then
    assert read_reg.valid & read_reg.user = LOOKUP "lookup read data missing";
    check_known(read_reg);
    found := false;
    for s: Slot do
      if !found & t[s].role = FREE then
        found := true;
        request.slot := s;
      endif;
    endfor;
    assert found "no free slot at the claim";
    tags[request.slot].role := LOADING;
    tags[request.slot].dlci := request.dlci;
    tags[request.slot].entry := read_reg.entry;
    request.state := REQ_LOADING;
  endif;

  -- events
  if in_event = EV_LOAD_DONE then
    tags[request.slot].role := READY;
    request.state := REQ_READY;
  elsif in_event = EV_ACTIVATE then
    activation_slot := request.slot;
    activation_valid := true;
  elsif in_event = EV_COMMIT then
    commit_valid := true;
  elsif in_event = EV_DRAIN_DONE then
    if !(revived_valid & revived_slot = in_slot) then
      tags[in_slot].role := RELEASING;
    endif;
  endif;

  -- write-back of a released slot, one a cycle
  for s: Slot do
    if !release_wants_b & tags[s].role = RELEASING & !(revived_valid & revived_slot = s) then
      if INTERLOCK = 0 | !(ring_tag_valid & ring_tag_slot = s) then
        release_wants_b := true;
        release_slot := s;
      endif;
    endif;
  endfor;

  -- port B
  if ring_wants_b & release_wants_b then
    if in_ring_first then
      release_wants_b := false;
    else
      ring_wants_b := false;
    endif;
  endif;
  if ring_wants_b then
    port_b_valid := true;
    port_b_dlci := ring.dlci;
    port_b_entry := ring.entry;
    spec[ring.dlci] := ring.entry;
    finish_ring();
  elsif ring.state = RING_PIPE2 then
    ring.state := RING_WRITE;
  endif;
  if release_wants_b then
    port_b_valid := true;
    port_b_dlci := tags[release_slot].dlci;
    port_b_entry := tags[release_slot].entry;
  endif;

  -- tag writes: ring update, activation, commit
  if activation_valid then
    new_entry := tags[activation_slot].entry;
    if new_entry.enable & new_entry.pending then
      new_entry.pending := false;
      new_entry.seq := 0;
      spec[tags[activation_slot].dlci] := new_entry;
    endif;
    engine_compress := new_entry.enable;
    engine_busy := true;
    engine_slot := activation_slot;
    for s: Slot do
      if tags[s].role = ACTIVE & s != activation_slot then
        tags[s].role := DRAINING;
      endif;
    endfor;
    tags[activation_slot].role := ACTIVE;
    tags[activation_slot].entry := new_entry;
    undefine request;
    request.state := NO_REQUEST;
  endif;

  if commit_valid then
    commit_slot := engine_slot;
    if engine_compress then
      new_entry := tags[engine_slot].entry;
      new_entry.seq := (new_entry.seq + 1) % SEQ_MOD;
      tags[engine_slot].entry := new_entry;
      spec[tags[engine_slot].dlci].seq := new_entry.seq;
    endif;
    engine_busy := false;
    undefine engine_slot;
    undefine engine_compress;
  endif;

  if ring_tag_valid then
    if ring.op = READ_DLCI then
      assert t[ring_tag_slot].entry = spec_start[ring.dlci] "READ_DLCI returned a stale entry";
    else
      new_entry := ring_apply(ring.op, t[ring_tag_slot].entry);
      spec[ring.dlci] := ring_apply(ring.op, spec[ring.dlci]);
      if (activation_valid & activation_slot = ring_tag_slot) | (commit_valid & commit_slot = ring_tag_slot) then
        if TAG_MERGE = 1 then
          tags[ring_tag_slot].entry := ring_apply(ring.op, tags[ring_tag_slot].entry);
        endif;
      else
        tags[ring_tag_slot].entry := new_entry;
      endif;
    endif;
    finish_ring();
  endif;

  -- revive
  if revived_valid then
    tags[revived_slot].role := READY;
  endif;

  -- free the released slot after its entry went to port B
  if release_wants_b then
    free_tag(release_slot);
  endif;

  -- directory SRAM: a read sees the old word, or nothing defined if the same word is written
  if port_a_user_valid then
    next_read.valid := true;
    next_read.user := port_a_user;
    next_read.dlci := port_a_dlci;
    next_read.known := !(port_b_valid & port_b_dlci = port_a_dlci);
    if next_read.known then
      next_read.entry := directory[port_a_dlci];
    endif;
  endif;
  if port_b_valid then
    directory[port_b_dlci] := port_b_entry;
  endif;

  -- pipeline registers
  if ring.state = RING_PIPE1 & !(port_a_user_valid & port_a_user = RING) then
    ring.state := RING_PIPE2;
  endif;
  if request.state = REQ_PIPE1 & !(port_a_user_valid & port_a_user = LOOKUP) then
    request.state := REQ_PIPE2;
  endif;
  read_reg := sram_out;
  sram_out := next_read;

  -- new commands are latched and checked next cycle
  if in_event = EV_RING then
    ring.state := RING_CHECK;
    ring.op := in_op;
    ring.dlci := in_dlci;
  elsif in_event = EV_REQUEST then
    request.state := REQ_CHECK;
    request.dlci := in_dlci;
  endif;

  undefine in_event;
  undefine in_op;
  undefine in_dlci;
  undefine in_slot;
  undefine in_ring_first;
end;

-- inputs

ruleset ring_first: boolean do
  rule "cycle"
    ready
  ==>
  begin
    in_event := EV_NONE;
    in_ring_first := ring_first;
    clock();
  end;

  ruleset op: Op; d: Dlci do
    rule "cycle, ring command"
      ready & ring.state = RING_IDLE
    ==>
    begin
      in_event := EV_RING;
      in_op := op;
      in_dlci := d;
      in_ring_first := ring_first;
      clock();
    end;
  end;

  ruleset d: Dlci do
    rule "cycle, frame request"
      ready & request.state = NO_REQUEST
    ==>
    begin
      in_event := EV_REQUEST;
      in_dlci := d;
      in_ring_first := ring_first;
      clock();
    end;
  end;

  rule "cycle, load done"
    ready & request.state = REQ_LOADING
  ==>
  begin
    in_event := EV_LOAD_DONE;
    in_ring_first := ring_first;
    clock();
  end;

  rule "cycle, activation"
    ready & request.state = REQ_READY & !engine_busy
  ==>
  begin
    in_event := EV_ACTIVATE;
    in_ring_first := ring_first;
    clock();
  end;

  rule "cycle, commit"
    ready & engine_busy
  ==>
  begin
    in_event := EV_COMMIT;
    in_ring_first := ring_first;
    clock();
  end;

  ruleset s: Slot do
    rule "cycle, drain done"
      ready & tags[s].role = DRAINING
    ==>
    begin
      in_event := EV_DRAIN_DONE;
      in_slot := s;
      in_ring_first := ring_first;
      clock();
    end;
  end;
end;

-- Tags keep their DLCI and entry, and every other register of the context
-- path starts again. A ring command still held by the ring interface runs again.
rule "core-side reset"
  ready
==>
begin
  for s: Slot do
    if tags[s].role != FREE then
      tags[s].entry.pending := true;
      spec[tags[s].dlci].pending := true;
      tags[s].role := DRAINING;
    endif;
  endfor;
  undefine sram_out;
  sram_out.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  if ring.state != RING_IDLE then
    undefine ring.entry;
    ring.state := RING_CHECK;
  endif;
  undefine request;
  request.state := NO_REQUEST;
  engine_busy := false;
  undefine engine_slot;
  undefine engine_compress;
end;

-- directory clear after rst_n, one write a cycle
ruleset d: Dlci do
  rule "clear cycle"
    !ready & !cleared[d]
  ==>
  begin
    directory[d].enable := false;
    directory[d].pending := false;
    directory[d].seq := 0;
    cleared[d] := true;
    if forall x: Dlci do cleared[x] endforall then
      ready := true;
    endif;
  end;
end;

startstate "rst_n released"
begin
  ready := false;
  for d: Dlci do
    cleared[d] := false;
    undefine directory[d];
    spec[d].enable := false;
    spec[d].pending := false;
    spec[d].seq := 0;
  endfor;
  for s: Slot do
    undefine tags[s];
    tags[s].role := FREE;
  endfor;
  undefine sram_out;
  sram_out.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine ring;
  ring.state := RING_IDLE;
  undefine request;
  request.state := NO_REQUEST;
  engine_busy := false;
  undefine engine_slot;
  undefine engine_compress;
  undefine in_event;
  undefine in_op;
  undefine in_dlci;
  undefine in_slot;
  undefine in_ring_first;
end;

-- properties

invariant "live entry matches the ring and peer view"
  !ready | forall d: Dlci do
    (exists s: Slot do tags[s].role != FREE & tags[s].dlci = d & tags[s].entry = spec[d] endexists)
    | (!(exists s: Slot do tags[s].role != FREE & tags[s].dlci = d endexists) & directory[d] = spec[d])
  endforall;

invariant "a DLCI in at most one slot"
  forall a: Slot do forall b: Slot do
    a = b | tags[a].role = FREE | tags[b].role = FREE | tags[a].dlci != tags[b].dlci
  endforall endforall;

liveness "ring commands finish and requests are served"
  ring.state = RING_IDLE & request.state = NO_REQUEST;
