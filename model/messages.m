-- Magpie-L2 coherence messages: this cache, the fabric directory and one other cache on one line

const
  QUEUE_DEPTH: 2;

type
  Value: 0..1;
  Mesi: enum { I, S, E, M };
  Agent: enum { THIS_CACHE, OTHER_CACHE };
  CoreId: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  CoreKind: enum { CORE_READ, CORE_STORE };
  Opcode: enum { SHARED_READ, UNIQUE_READ, UPGRADE, WRITE_BACK, CLEAN_EVICT };
  SnoopOpcode: enum { SHARED_SNOOP, INVALIDATING_SNOOP };
  ResponseKind: enum { DATA, ACKNOWLEDGE };
  BeatKind: enum { STATUS_BEAT, DATA_BEAT };
  MebKind: enum { MEB_EMPTY, READ_WAITING, UPGRADE_IN_FLIGHT, REFILLED, WRITE_BACK_IN_FLIGHT, CLEAN_EVICT_IN_FLIGHT };
  Holding: enum { NOT_HELD, SHARER, OWNER };

  CoreRequest: record
    kind: CoreKind;
    value: Value;
    id: CoreId;
  end;

  CoreResponse: record
    id: CoreId;
    data: Value;
  end;

  FabricRequest: record
    full: boolean;
    opcode: Opcode;
    data: Value;
  end;

  FabricResponse: record
    full: boolean;
    kind: ResponseKind;
    state: Mesi;
    data: Value;
  end;

  Snoop: record
    full: boolean;
    opcode: SnoopOpcode;
  end;

  SnoopBeat: record
    kind: BeatKind;
    hit: boolean;
    data_follows: boolean;
    data: Value;
  end;

  SnoopAnswer: record
    count: 0..2;
    beat: array [0..1] of SnoopBeat;
  end;

  -- the one entry that the line can have in the miss and eviction buffer
  MebEntry: record
    kind: MebKind;
    opcode: Opcode;
    state: Mesi;
    data: Value;
    waiting: boolean;
  end;

  OtherCache: record
    state: Mesi;
    data: Value;
    pending: boolean;
    opcode: Opcode;
  end;

  Transaction: record
    busy: boolean;
    requester: Agent;
    opcode: Opcode;
    snoop_owed: boolean;
    answer_owed: boolean;
    data_owed: boolean;
  end;

var
  -- core and this cache
  core_next_id: CoreId;
  core_oldest_id: CoreId;
  core_outstanding: QueueCount;
  pending: array [CoreId] of CoreRequest;
  pending_count: QueueCount;
  responses: array [CoreId] of CoreResponse;
  response_count: QueueCount;
  tag_state: Mesi;
  tag_data: Value;
  meb: MebEntry;

  -- other cache
  other: OtherCache;

  -- channels
  request_channel: array [Agent] of FabricRequest;
  response_channel: array [Agent] of FabricResponse;
  snoop_channel: array [Agent] of Snoop;
  answer_channel: array [Agent] of SnoopAnswer;

  -- fabric
  memory: Value;
  directory: array [Agent] of Holding;
  transaction: Transaction;

  -- value of the newest write in coherence order
  latest: Value;

function Other(agent: Agent): Agent;
begin
  if agent = THIS_CACHE then return OTHER_CACHE; else return THIS_CACHE; endif;
end;

-- channel procedures

procedure SendRequest(agent: Agent; opcode: Opcode; data: Value);
begin
  assert !request_channel[agent].full "request channel overrun";
  request_channel[agent].full := true;
  request_channel[agent].opcode := opcode;
  if opcode = WRITE_BACK then
    request_channel[agent].data := data;
  else
    undefine request_channel[agent].data;
  endif;
end;

procedure ClearRequest(agent: Agent);
begin
  request_channel[agent].full := false;
  undefine request_channel[agent].opcode;
  undefine request_channel[agent].data;
end;

procedure ClearResponse(agent: Agent);
begin
  response_channel[agent].full := false;
  undefine response_channel[agent].kind;
  undefine response_channel[agent].state;
  undefine response_channel[agent].data;
end;

procedure ClearSnoop(agent: Agent);
begin
  snoop_channel[agent].full := false;
  undefine snoop_channel[agent].opcode;
end;

procedure SendAnswer(agent: Agent; hit: boolean; dirty: boolean; data: Value);
begin
  assert answer_channel[agent].count = 0 "snoop answer channel overrun";
  answer_channel[agent].beat[0].kind := STATUS_BEAT;
  answer_channel[agent].beat[0].hit := hit;
  answer_channel[agent].beat[0].data_follows := dirty;
  answer_channel[agent].count := 1;
  if dirty then
    answer_channel[agent].beat[1].kind := DATA_BEAT;
    answer_channel[agent].beat[1].hit := true;
    answer_channel[agent].beat[1].data_follows := true;
    answer_channel[agent].beat[1].data := data;
    answer_channel[agent].count := 2;
  endif;
end;

procedure PopAnswer(agent: Agent);
begin
  if answer_channel[agent].count = 2 then
    answer_channel[agent].beat[0] := answer_channel[agent].beat[1];
  endif;
  undefine answer_channel[agent].beat[answer_channel[agent].count - 1];
  answer_channel[agent].count := answer_channel[agent].count - 1;
end;

-- core side of this cache

procedure Respond(data: Value);
begin
  assert pending_count > 0 "response without a request";
  responses[response_count].id := pending[0].id;
  if pending[0].kind = CORE_READ then
    responses[response_count].data := data;
  else
    responses[response_count].data := 0;
  endif;
  response_count := response_count + 1;
  for index: CoreId do
    if index < pending_count - 1 then
      pending[index] := pending[index + 1];
    endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure FreeMeb();
begin
  meb.kind := MEB_EMPTY;
  meb.waiting := false;
  undefine meb.opcode;
  undefine meb.state;
  undefine meb.data;
end;

procedure Allocate(kind: MebKind; opcode: Opcode; state: Mesi; data: Value; waiting: boolean);
begin
  assert meb.kind = MEB_EMPTY "second buffer entry for one line";
  meb.kind := kind;
  meb.opcode := opcode;
  meb.waiting := waiting;
  if kind = WRITE_BACK_IN_FLIGHT then
    meb.state := state;
    meb.data := data;
  endif;
  SendRequest(THIS_CACHE, opcode, data);
end;

ruleset kind: CoreKind; value: Value do
  rule "core sends request"
    core_outstanding < QUEUE_DEPTH
    & (kind = CORE_STORE | value = 0)
  ==>
  begin
    pending[pending_count].kind := kind;
    if kind = CORE_STORE then
      pending[pending_count].value := value;
    endif;
    pending[pending_count].id := core_next_id;
    pending_count := pending_count + 1;
    core_next_id := (core_next_id + 1) % QUEUE_DEPTH;
    core_outstanding := core_outstanding + 1;
  end;
endruleset;

rule "core takes response"
  response_count > 0
==>
begin
  assert responses[0].id = core_oldest_id "responses to one line out of order";
  core_oldest_id := (core_oldest_id + 1) % QUEUE_DEPTH;
  core_outstanding := core_outstanding - 1;
  for index: CoreId do
    if index < response_count - 1 then
      responses[index] := responses[index + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- A request whose line has a miss or an eviction in flight waits for it, then looks up again.
rule "lookup"
  pending_count > 0
  & meb.kind = MEB_EMPTY
==>
begin
  alias request: pending[0] do
  if request.kind = CORE_READ then
    if tag_state != I then
      assert tag_data = latest "read hit returns a stale value";
      Respond(tag_data);
    else
      Allocate(READ_WAITING, SHARED_READ, I, 0, true);
    endif;
  else
    switch tag_state
    case M, E:
      tag_state := M;
      tag_data := request.value;
      latest := request.value;
      Respond(0);
    case S:
      tag_state := I;
      undefine tag_data;
      Allocate(UPGRADE_IN_FLIGHT, UPGRADE, I, 0, true);
    case I:
      Allocate(READ_WAITING, UNIQUE_READ, I, 0, true);
    endswitch;
  endif;
  endalias;
end;

-- replacement by another line of the set
rule "evict"
  tag_state != I
  & meb.kind = MEB_EMPTY
==>
begin
  if tag_state = M then
    Allocate(WRITE_BACK_IN_FLIGHT, WRITE_BACK, M, tag_data, false);
  else
    Allocate(CLEAN_EVICT_IN_FLIGHT, CLEAN_EVICT, I, 0, false);
  endif;
  tag_state := I;
  undefine tag_data;
end;

rule "this cache accepts response"
  response_channel[THIS_CACHE].full
==>
begin
  alias response: response_channel[THIS_CACHE] do
  switch meb.kind
  case READ_WAITING, UPGRADE_IN_FLIGHT:
    if response.kind != DATA then
      error "acknowledgement for a read";
    endif;
    if meb.opcode = SHARED_READ then
      if response.state != S & response.state != E then
        error "shared read granted a state other than S or E";
      endif;
      assert response.data = latest "refill for a read is stale";
    elsif response.state != E & response.state != M then
      error "unique read or upgrade granted a state other than E or M";
    endif;
    meb.kind := REFILLED;
    meb.state := response.state;
    meb.data := response.data;
    -- A store miss merges its store as the refill is accepted, because the fabric may snoop the line at once.
    if pending[0].kind = CORE_STORE then
      meb.state := M;
      meb.data := pending[0].value;
      latest := pending[0].value;
    endif;
  case WRITE_BACK_IN_FLIGHT, CLEAN_EVICT_IN_FLIGHT:
    if response.kind != ACKNOWLEDGE then
      error "data for an eviction";
    endif;
    FreeMeb();
  else
    error "response with no request in flight";
  endswitch;
  ClearResponse(THIS_CACHE);
  endalias;
end;

rule "install refill"
  meb.kind = REFILLED
==>
begin
  cover "refill invalidated before its install" meb.state = I;
  cover "second request waits behind a miss" pending_count = 2;
  tag_state := meb.state;
  if meb.state != I then
    tag_data := meb.data;
  endif;
  Respond(meb.data);
  FreeMeb();
end;

rule "this cache answers snoop"
  snoop_channel[THIS_CACHE].full
  & answer_channel[THIS_CACHE].count = 0
==>
var
  opcode: SnoopOpcode;
begin
  opcode := snoop_channel[THIS_CACHE].opcode;
  ClearSnoop(THIS_CACHE);

  -- tags
  if tag_state != I then
    SendAnswer(THIS_CACHE, true, tag_state = M, tag_data);
    if opcode = INVALIDATING_SNOOP then
      tag_state := I;
      undefine tag_data;
    else
      tag_state := S;
    endif;

  -- refill waiting for its install
  elsif meb.kind = REFILLED & meb.state != I then
    cover "snoop meets a store refill before its install" pending[0].kind = CORE_STORE;
    cover "snoop meets a read refill before its install" pending[0].kind = CORE_READ;
    SendAnswer(THIS_CACHE, true, meb.state = M, meb.data);
    if opcode = INVALIDATING_SNOOP then
      meb.state := I;
    else
      meb.state := S;
    endif;

  -- write-back in flight
  -- Every snoop to a line being written back is answered with its data, and the entry does not change.
  elsif meb.kind = WRITE_BACK_IN_FLIGHT then
    cover "snoop meets a write-back" true;
    SendAnswer(THIS_CACHE, true, true, meb.data);

  else
    cover "snoop meets a clean evict" meb.kind = CLEAN_EVICT_IN_FLIGHT;
    cover "snoop meets an upgrade" meb.kind = UPGRADE_IN_FLIGHT;
    cover "snoop meets a read" meb.kind = READ_WAITING;
    SendAnswer(THIS_CACHE, false, false, 0);
  endif;
end;

-- other cache

rule "other cache reads"
  other.state = I & !other.pending
==>
begin
  other.pending := true;
  other.opcode := SHARED_READ;
  SendRequest(OTHER_CACHE, SHARED_READ, 0);
end;

rule "other cache asks for ownership"
  (other.state = I | other.state = S) & !other.pending
==>
begin
  other.pending := true;
  if other.state = S then
    other.opcode := UPGRADE;
    other.state := I;
    undefine other.data;
  else
    other.opcode := UNIQUE_READ;
  endif;
  SendRequest(OTHER_CACHE, other.opcode, 0);
end;

ruleset value: Value do
  rule "other cache stores"
    other.state = E | other.state = M
  ==>
  begin
    other.state := M;
    other.data := value;
    latest := value;
  end;
endruleset;

rule "other cache evicts"
  other.state != I & !other.pending
==>
begin
  other.pending := true;
  if other.state = M then
    other.opcode := WRITE_BACK;
    SendRequest(OTHER_CACHE, WRITE_BACK, other.data);
  else
    other.opcode := CLEAN_EVICT;
    SendRequest(OTHER_CACHE, CLEAN_EVICT, 0);
    undefine other.data;
  endif;
  other.state := I;
end;

rule "other cache accepts response"
  response_channel[OTHER_CACHE].full
==>
begin
  alias response: response_channel[OTHER_CACHE] do
  if !other.pending then
    error "other cache got a response with no request in flight";
  endif;
  if other.opcode = WRITE_BACK | other.opcode = CLEAN_EVICT then
    if response.kind != ACKNOWLEDGE then
      error "data for an eviction";
    endif;
    undefine other.data;
  else
    if response.kind != DATA then
      error "acknowledgement for a read";
    endif;
    assert response.data = latest "refill for the other cache is stale";
    other.state := response.state;
    other.data := response.data;
  endif;
  other.pending := false;
  undefine other.opcode;
  ClearResponse(OTHER_CACHE);
  endalias;
end;

rule "other cache answers snoop"
  snoop_channel[OTHER_CACHE].full
  & answer_channel[OTHER_CACHE].count = 0
==>
var
  opcode: SnoopOpcode;
begin
  opcode := snoop_channel[OTHER_CACHE].opcode;
  ClearSnoop(OTHER_CACHE);
  if other.state != I then
    SendAnswer(OTHER_CACHE, true, other.state = M, other.data);
    if opcode = INVALIDATING_SNOOP then
      other.state := I;
      undefine other.data;
    else
      other.state := S;
    endif;
  elsif other.pending & other.opcode = WRITE_BACK & !isundefined(other.data) then
    -- the eviction buffer answers once, like this cache's
    SendAnswer(OTHER_CACHE, true, true, other.data);
    undefine other.data;
  else
    SendAnswer(OTHER_CACHE, false, false, 0);
  endif;
end;

-- fabric

procedure Grant(agent: Agent; state: Mesi);
begin
  assert !response_channel[agent].full "response channel overrun";
  response_channel[agent].full := true;
  response_channel[agent].kind := DATA;
  response_channel[agent].state := state;
  response_channel[agent].data := memory;
  if state = S then
    directory[agent] := SHARER;
  else
    directory[agent] := OWNER;
  endif;
  transaction.busy := false;
  undefine transaction.requester;
  undefine transaction.opcode;
end;

procedure Acknowledge(agent: Agent);
begin
  assert !response_channel[agent].full "response channel overrun";
  response_channel[agent].full := true;
  response_channel[agent].kind := ACKNOWLEDGE;
end;

ruleset agent: Agent do
  -- An eviction may pass a read in progress, but never a snoop answer that it owes, because the
  -- answer would then record a holder that has already left.
  rule "fabric takes request"
    request_channel[agent].full
    & (!transaction.busy
       | ((request_channel[agent].opcode = WRITE_BACK | request_channel[agent].opcode = CLEAN_EVICT)
          & !((transaction.answer_owed | transaction.data_owed) & !transaction.snoop_owed)))
    & !response_channel[agent].full
  ==>
  var
    opcode: Opcode;
  begin
    opcode := request_channel[agent].opcode;
    switch opcode

    -- evictions
    case WRITE_BACK:
      cover "write-back from a cache no longer recorded" directory[agent] = NOT_HELD;
      if directory[agent] != NOT_HELD then
        memory := request_channel[agent].data;
        directory[agent] := NOT_HELD;
      endif;
      Acknowledge(agent);
    case CLEAN_EVICT:
      directory[agent] := NOT_HELD;
      Acknowledge(agent);

    -- reads
    else
      if opcode = UPGRADE then
        if directory[agent] = OWNER then
          error "upgrade from the owner";
        endif;
        directory[agent] := NOT_HELD;
      elsif directory[agent] != NOT_HELD then
        error "read from a cache that the directory records as holder";
      endif;
      transaction.busy := true;
      transaction.requester := agent;
      transaction.opcode := opcode;
      if opcode = SHARED_READ then
        transaction.snoop_owed := directory[Other(agent)] = OWNER;
      else
        transaction.snoop_owed := directory[Other(agent)] != NOT_HELD;
      endif;
      transaction.answer_owed := transaction.snoop_owed;
      transaction.data_owed := false;
    endswitch;
    ClearRequest(agent);
  end;

  -- The fabric snoops a line only after this cache has accepted the response that brought it.
  rule "fabric sends snoop"
    transaction.busy
    & transaction.snoop_owed
    & transaction.requester != agent
    & !snoop_channel[agent].full
    & !response_channel[agent].full
  ==>
  begin
    snoop_channel[agent].full := true;
    if transaction.opcode = SHARED_READ then
      snoop_channel[agent].opcode := SHARED_SNOOP;
    else
      snoop_channel[agent].opcode := INVALIDATING_SNOOP;
    endif;
    transaction.snoop_owed := false;
  end;

  rule "fabric takes snoop answer"
    answer_channel[agent].count > 0
  ==>
  begin
    alias beat: answer_channel[agent].beat[0] do
    if !transaction.busy | transaction.requester = agent | transaction.snoop_owed then
      error "snoop answer with no snoop in flight";
    endif;
    if beat.kind = DATA_BEAT then
      if !transaction.data_owed then
        error "data beat without its status beat";
      endif;
      memory := beat.data;
      transaction.data_owed := false;
    else
      if !transaction.answer_owed then
        error "second status beat";
      endif;
      transaction.answer_owed := false;
      transaction.data_owed := beat.data_follows;
      if beat.hit & transaction.opcode = SHARED_READ then
        directory[agent] := SHARER;
      else
        directory[agent] := NOT_HELD;
      endif;
    endif;
    PopAnswer(agent);
    endalias;
  end;
endruleset;

ruleset grant: Mesi do
  rule "fabric answers read"
    transaction.busy
    & !transaction.snoop_owed
    & !transaction.answer_owed
    & !transaction.data_owed
    & !response_channel[transaction.requester].full
    & (transaction.opcode = SHARED_READ -> (grant = S | grant = E))
    & (transaction.opcode != SHARED_READ -> (grant = E | grant = M))
    & (grant = E & transaction.opcode = SHARED_READ -> directory[Other(transaction.requester)] = NOT_HELD)
    & (grant = S -> directory[Other(transaction.requester)] != NOT_HELD)
  ==>
  begin
    Grant(transaction.requester, grant);
  end;
endruleset;

startstate
begin
  core_next_id := 0;
  core_oldest_id := 0;
  core_outstanding := 0;
  undefine pending;
  pending_count := 0;
  undefine responses;
  response_count := 0;
  tag_state := I;
  undefine tag_data;
  undefine meb;
  FreeMeb();
  other.state := I;
  undefine other.data;
  other.pending := false;
  undefine other.opcode;
  for agent: Agent do
    ClearRequest(agent);
    ClearResponse(agent);
    ClearSnoop(agent);
    undefine answer_channel[agent];
    answer_channel[agent].count := 0;
    directory[agent] := NOT_HELD;
  endfor;
  memory := 0;
  latest := 0;
  undefine transaction;
  transaction.busy := false;
  transaction.snoop_owed := false;
  transaction.answer_owed := false;
  transaction.data_owed := false;
end;

-- ownership

invariant "single writer"
  (tag_state = E | tag_state = M | (meb.kind = REFILLED & (meb.state = E | meb.state = M)))
  -> other.state = I;

invariant "other writer excludes readers"
  (other.state = E | other.state = M)
  -> (tag_state = I & !(meb.kind = REFILLED & meb.state != I));

-- data

invariant "readable copies hold the newest value"
  (tag_state != I -> tag_data = latest)
  & (meb.kind = REFILLED & meb.state != I -> meb.data = latest)
  & (other.state != I -> other.data = latest);

invariant "newest value is never lost"
  memory = latest
  | (tag_state = M & tag_data = latest)
  | (meb.kind = REFILLED & meb.state = M & meb.data = latest)
  | (meb.kind = WRITE_BACK_IN_FLIGHT & meb.data = latest)
  | (other.state = M & other.data = latest)
  | (other.pending & other.opcode = WRITE_BACK & !isundefined(other.data) & other.data = latest)
  | exists agent: Agent do
      (request_channel[agent].full & request_channel[agent].opcode = WRITE_BACK
       & request_channel[agent].data = latest)
      | (answer_channel[agent].count = 2 & answer_channel[agent].beat[1].data = latest)
      | (answer_channel[agent].count >= 1 & answer_channel[agent].beat[0].kind = DATA_BEAT
         & answer_channel[agent].beat[0].data = latest)
    endexists;

invariant "memory is current once the line is clean and quiet"
  (!transaction.busy
   & tag_state != M & meb.kind = MEB_EMPTY
   & other.state != M & !other.pending
   & forall agent: Agent do
       !request_channel[agent].full & !response_channel[agent].full
       & !snoop_channel[agent].full & answer_channel[agent].count = 0
     endforall)
  -> memory = latest;

-- progress

liveness "every request is answered and the line falls quiet"
  core_outstanding = 0
  & meb.kind = MEB_EMPTY
  & !other.pending
  & !transaction.busy;
