-- Magpie-L2 pipelines on one set: lookup, snoop, refill install and scrubber sharing port 0

const
  MEB_DEPTH: 4;
  REQUEST_BUDGET: 3;
  SNOOP_BUDGET: 2;
  SCRUB_BUDGET: 1;
  STALL_LIMIT: 12;

type
  Way: 0..1;
  -- LINE_A lies in an enabled lock range
  Line: enum { LINE_A, LINE_B, LINE_C };
  Mesi: enum { I, S, E, M };
  -- 0 is the memory's initial byte, 1 to 3 the number of the store that wrote it, 4 dirty data present at the start
  Byte: 0..4;
  ByteIndex: 0..1;
  Row: array [ByteIndex] of Byte;
  RequestNumber: 1..REQUEST_BUDGET;
  WindowIndex: 0..REQUEST_BUDGET-1;
  WindowCount: 0..REQUEST_BUDGET;
  MebIndex: 0..MEB_DEPTH-1;

  TagWord: record
    state: Mesi;
    line: Line;
    lock: boolean;
  end;

  RequestKind: enum { READ, STORE_WHOLE, STORE_PARTIAL, PRELOAD };
  CoreInput: enum { NO_REQUEST, INPUT_READ, INPUT_STORE_WHOLE, INPUT_STORE_PARTIAL, INPUT_PRELOAD };

  Request: record
    kind: RequestKind;
    line: Line;
    byte: ByteIndex;
    number: RequestNumber;
  end;

  Outcome: enum { READ_HIT, STORE_HIT_M, STORE_HIT_E, STORE_HIT_S, PRELOAD_LOCK, PRELOAD_NOTHING, MISS, MISS_SKIP,
               NO_VICTIM, LINE_BUSY };

  Stage: record
    valid: boolean;
    request: Request;
    tags: array [Way] of TagWord;
  end;

  Decision: record
    valid: boolean;
    request: Request;
    choice: Outcome;
    way: Way;
    victim: TagWord;
    lock: boolean;
  end;

  DataStage: record
    valid: boolean;
    request: Request;
    choice: Outcome;
    way: Way;
    row: Row;
    entry: MebIndex;
  end;

  MebKind: enum { FREE, SHARED_READ, UNIQUE_READ, UPGRADE, WRITE_BACK, CLEAN_EVICT };
  MebPhase: enum { SEND, WAIT, CAPTURED, REFILLED };

  MebEntry: record
    kind: MebKind;
    phase: MebPhase;
    line: Line;
    way: Way;
    lock: boolean;
    state: Mesi;
    data: Row;
    data_ready: boolean;
    waiting: boolean;
    request: Request;
  end;

  Buffer: array [MebIndex] of MebEntry;

  InstallRegister: record
    valid: boolean;
    entry: MebIndex;
    copy: MebEntry;
  end;

  SnoopInput: enum { NO_SNOOP, INPUT_SHARED_SNOOP, INPUT_INVALIDATING_SNOOP };
  SnoopStage: enum { SNOOP_IDLE, SNOOP_READ, SNOOP_CAPTURE, SNOOP_DECIDE, SNOOP_UPDATE, SNOOP_DATA_READ,
                     SNOOP_DATA_CAPTURE, SNOOP_DATA_USE, SNOOP_ENTRY_DATA };

  Snoop: record
    stage: SnoopStage;
    invalidating: boolean;
    line: Line;
    read: array [Way] of TagWord;
    garbled: array [Way] of boolean;
    write: boolean;
    way: Way;
    word: TagWord;
    hit: boolean;
    dirty: boolean;
    from_entry: boolean;
    entry: MebIndex;
    row: Row;
    expected: Row;
    noted: array [MebIndex] of boolean;
    superseded: boolean;
  end;

  WriteRecord: record
    valid: boolean;
    ways: array [Way] of boolean;
    words: array [Way] of TagWord;
  end;

  ScrubStage: enum { SCRUB_IDLE, SCRUB_TAG_READ, SCRUB_TAG_CAPTURE, SCRUB_TAG_USE, SCRUB_DATA_READ,
                     SCRUB_DATA_CAPTURE, SCRUB_DATA_USE, SCRUB_WRITE_BACK };

  Scrub: record
    stage: ScrubStage;
    way: Way;
    word: TagWord;
    data: boolean;
    row: Row;
    garbled: boolean;
    cancel: boolean;
  end;

  Writer: enum { NO_WRITER, PARTIAL_WRITER, SNOOP_WRITER, INSTALL_WRITER, SCRUB_WRITER, LOOKUP_WRITER };

var
  -- macros
  tags: array [Way] of TagWord;
  rows: array [Way] of Row;
  recently_used: Way;
  history: array [0..1] of WriteRecord;

  -- lookup
  window: array [WindowIndex] of Request;
  window_count: WindowCount;
  issued: WindowCount;
  l2: Stage;
  l3: Stage;
  l4: Decision;
  l5: DataStage;
  l6: DataStage;
  l7: DataStage;

  -- miss and eviction buffer
  meb: Buffer;
  allocated: boolean;
  install: InstallRegister;

  snoop: Snoop;
  scrub: Scrub;

  -- budgets of the environment
  requests_sent: 0..REQUEST_BUDGET;
  snoops_sent: 0..SNOOP_BUDGET;
  scrubs_started: 0..SCRUB_BUDGET;

  -- cycles in which the block had work of its own and made no progress
  stall: 0..STALL_LIMIT;

  -- ghosts: the fabric's memory, the newest value of each line, the highest state the cache may hold, and the
  -- requests not yet answered
  memory: array [Line] of Row;
  expected: array [Line] of Row;
  permission: array [Line] of Mesi;
  unanswered: array [RequestNumber] of boolean;
  request_line: array [RequestNumber] of Line;

-- tag words

function Valid(word: TagWord): boolean;
begin
  return word.state != I;
end;

function Owner(state: Mesi): boolean;
begin
  return state = E | state = M;
end;

function Rank(state: Mesi): 0..2;
begin
  switch state
  case I: return 0;
  case S: return 1;
  else return 2;
  endswitch;
end;

function SameWord(a: TagWord; b: TagWord): boolean;
begin
  if a.state != b.state then return false; endif;
  if a.state = I then return true; endif;
  return a.line = b.line & a.lock = b.lock;
end;

procedure Invalidate(var word: TagWord);
begin
  word.state := I;
  undefine word.line;
  word.lock := false;
end;

procedure MakeWord(var word: TagWord; state: Mesi; line: Line; lock: boolean);
begin
  if state = I then
    Invalidate(word);
  else
    word.state := state;
    word.line := line;
    word.lock := lock;
  endif;
end;

function Merge(row: Row; request: Request): Row;
var
  result: Row;
begin
  result := row;
  if request.kind = STORE_WHOLE then
    result[0] := request.number;
    result[1] := request.number;
  elsif request.kind = STORE_PARTIAL then
    result[request.byte] := request.number;
  endif;
  return result;
end;

function IsStore(request: Request): boolean;
begin
  return request.kind = STORE_WHOLE | request.kind = STORE_PARTIAL;
end;

-- idle registers

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearDecision(var decision: Decision);
begin
  undefine decision;
  decision.valid := false;
end;

procedure ClearDataStage(var stage: DataStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure FreeEntry(index: MebIndex);
begin
  undefine meb[index];
  meb[index].kind := FREE;
end;

procedure ClearInstall();
begin
  undefine install;
  install.valid := false;
end;

procedure ClearSnoop();
begin
  undefine snoop;
  snoop.stage := SNOOP_IDLE;
end;

procedure ClearScrub();
begin
  undefine scrub;
  scrub.stage := SCRUB_IDLE;
end;

procedure ClearRecord(var entry: WriteRecord);
begin
  undefine entry;
  entry.valid := false;
end;

-- responses to the core, in order of acceptance for one line

procedure Answer(request: Request);
begin
  assert unanswered[request.number] "second response to one request";
  if request.kind = PRELOAD then
    unanswered[request.number] := false;
    undefine request_line[request.number];
    return;
  endif;
  for number: RequestNumber do
    if number < request.number & unanswered[number] & request_line[number] = request.line then
      error "responses to one line out of order";
    endif;
  endfor;
  unanswered[request.number] := false;
  undefine request_line[request.number];
end;

-- MEB procedures

function IsRead(kind: MebKind): boolean;
begin
  return kind = SHARED_READ | kind = UNIQUE_READ | kind = UPGRADE;
end;

function LineBusy(var buffer: Buffer; line: Line): boolean;
begin
  return exists index: MebIndex do buffer[index].kind != FREE & buffer[index].line = line endexists;
end;

function Reserved(var buffer: Buffer; way: Way): boolean;
begin
  return exists index: MebIndex do IsRead(buffer[index].kind) & buffer[index].way = way endexists;
end;

function LockedEntry(var buffer: Buffer): boolean;
begin
  return exists index: MebIndex do IsRead(buffer[index].kind) & buffer[index].lock endexists;
end;

function FreeEntries(): 0..MEB_DEPTH;
var
  count: 0..MEB_DEPTH;
begin
  count := 0;
  for index: MebIndex do
    if meb[index].kind = FREE then count := count + 1; endif;
  endfor;
  return count;
end;

procedure Allocate(kind: MebKind; line: Line; way: Way; lock: boolean; waiting: boolean; request: Request);
var
  done: boolean;
begin
  done := false;
  for index: MebIndex do
    if !done & meb[index].kind = FREE then
      meb[index].kind := kind;
      meb[index].phase := SEND;
      meb[index].line := line;
      if kind = SHARED_READ | kind = UNIQUE_READ | kind = UPGRADE then
        meb[index].way := way;
        meb[index].lock := lock;
        meb[index].waiting := waiting;
        if waiting then meb[index].request := request; endif;
      endif;
      meb[index].data_ready := kind != WRITE_BACK;
      done := true;
    endif;
  endfor;
  assert done "no free entry";
end;

function EntryIndex(line: Line; kind: MebKind): MebIndex;
begin
  for index: MebIndex do
    if meb[index].kind = kind & meb[index].line = line then return index; endif;
  endfor;
  error "entry not found";
end;

-- L3: compare, lock check, victim choice and the MEB check

procedure Decide(var buffer: Buffer; stage: Stage; var decision: Decision);
var
  hit: boolean;
  hit_way: Way;
  locked: array [Way] of boolean;
  candidate: array [Way] of boolean;
  victim_found: boolean;
  victim: Way;
  lock_allowed: boolean;
  lock_asked: boolean;
begin
  decision.valid := true;
  decision.request := stage.request;
  hit := false;
  for way: Way do
    locked[way] := Valid(stage.tags[way]) & stage.tags[way].lock;
    if Valid(stage.tags[way]) & stage.tags[way].line = stage.request.line then
      hit := true;
      hit_way := way;
    endif;
  endfor;

  if LineBusy(buffer, stage.request.line) then
    decision.choice := LINE_BUSY;
    return;
  endif;

  -- hits
  if hit then
    decision.way := hit_way;
    switch stage.request.kind
    case READ:
      decision.choice := READ_HIT;
    case STORE_WHOLE, STORE_PARTIAL:
      switch stage.tags[hit_way].state
      case M: decision.choice := STORE_HIT_M;
      case E: decision.choice := STORE_HIT_E;
      case S:
        decision.choice := STORE_HIT_S;
        decision.lock := stage.tags[hit_way].lock;
      endswitch;
    case PRELOAD:
      if !stage.tags[hit_way].lock & !locked[1 - hit_way] & !LockedEntry(buffer) then
        decision.choice := PRELOAD_LOCK;
      else
        decision.choice := PRELOAD_NOTHING;
      endif;
    endswitch;
    return;
  endif;

  -- misses
  victim_found := false;
  for way: Way do
    candidate[way] := !locked[way] & !Reserved(buffer, way);
  endfor;
  for way: Way do
    if !victim_found & candidate[way] & !Valid(stage.tags[way]) then
      victim_found := true;
      victim := way;
    endif;
  endfor;
  if !victim_found then
    if candidate[0] & candidate[1] then
      victim_found := true;
      victim := 1 - recently_used;
    elsif candidate[0] | candidate[1] then
      victim_found := true;
      if candidate[0] then victim := 0; else victim := 1; endif;
    endif;
  endif;
  if !victim_found then
    if stage.request.kind = PRELOAD & locked[0] & locked[1] then
      decision.choice := MISS_SKIP;
    else
      decision.choice := NO_VICTIM;
    endif;
    return;
  endif;
  decision.choice := MISS;
  decision.way := victim;
  decision.victim := stage.tags[victim];
  lock_asked := stage.request.kind = PRELOAD | stage.request.line = LINE_A;
  lock_allowed := !locked[1 - victim] & !LockedEntry(buffer);
  decision.lock := lock_asked & lock_allowed;
end;

-- The fabric may answer any waiting entry at any clock edge, but it orders each line's requests after the snoops
-- of that line that it sent before them, so it answers no request of a line while that line's snoop answer, data
-- beat included, is still owed. A snoop accepted at the same edge as the response is ordered after it.
function Answerable(index: MebIndex): boolean;
begin
  if meb[index].kind = FREE | meb[index].phase != WAIT then return false; endif;
  return !(snoop.stage != SNOOP_IDLE & snoop.stage != SNOOP_READ & snoop.line = meb[index].line);
end;

ruleset index: MebIndex; high: boolean do
  rule "fabric response"
    Answerable(index) & (high -> IsRead(meb[index].kind))
  ==>
  begin
    alias entry: meb[index] do
    if entry.kind = WRITE_BACK | entry.kind = CLEAN_EVICT then
      FreeEntry(index);
    else
      if memory[entry.line][0] != expected[entry.line][0] | memory[entry.line][1] != expected[entry.line][1] then
        error "refill brings a stale line, a store was lost";
      endif;
      entry.phase := CAPTURED;
      entry.data := memory[entry.line];
      if entry.kind = SHARED_READ then
        entry.state := (high ? E : S);
      else
        entry.state := (high ? M : E);
      endif;
      permission[entry.line] := entry.state;
      -- a snoop accepted at the same edge is ordered before this refill
      if snoop.stage = SNOOP_READ & snoop.line = entry.line then
        snoop.superseded := true;
      endif;
    endif;
    endalias;
  end;
endruleset;

-- one clock cycle, with a core request or preload line, a snoop and a scrub step start that may arrive in it

ruleset core_input: CoreInput; core_line: Line;
        snoop_input: SnoopInput; snoop_line: Line;
        scrub_input: 0..2 do
rule "clock"
  (core_input = NO_REQUEST -> core_line = LINE_A)
  & (core_line = LINE_C -> (core_input = NO_REQUEST | core_input = INPUT_READ | core_input = INPUT_PRELOAD))
  & (core_input != NO_REQUEST -> requests_sent < REQUEST_BUDGET)
  & (snoop_input = NO_SNOOP -> snoop_line = LINE_A)
  & (snoop_input != NO_SNOOP -> (snoops_sent < SNOOP_BUDGET & snoop.stage = SNOOP_IDLE))
  & (scrub_input != 0 -> (scrubs_started < SCRUB_BUDGET & scrub.stage = SCRUB_IDLE))
==>
var
  writer: Writer;
  tag_write: boolean;
  tag_way: Way;
  tag_word: TagWord;
  data_write: boolean;
  data_way: Way;
  data_row: Row;
  tag_port_used: boolean;
  blocked: boolean;
  commit: boolean;
  replay: boolean;
  issue: boolean;
  needs_tag_write: boolean;
  needs_data_write: boolean;
  needs_data_read: boolean;
  snoop_reads_tags: boolean;
  snoop_reads_data: boolean;
  snoop_done: boolean;
  partial_behind: boolean;
  next_l4: Decision;
  next_l5: DataStage;
  next_l2: Stage;
  new_record: WriteRecord;
  install_was_granted: boolean;
  request: Request;
  entry_found: boolean;
  eviction_kind: MebKind;
  read_kind: MebKind;
  send_found: boolean;
  send_index: MebIndex;
  load: InstallRegister;
  progress: boolean;
  record_used: boolean;
  garbled_replaced: boolean;
  snoop_met_refill: boolean;
  snoop_met_write_back: boolean;
  snoop_waited: boolean;
  snoop_repeated: boolean;
  scrub_cancelled: boolean;
  scrub_written: boolean;
  scrub_repeated: boolean;
  blocked_replay: boolean;
  install_blocked: boolean;
  victim_written_back: boolean;
  partial_held: boolean;
  lock_refused: boolean;
  preload_locked: boolean;
  snoop_stage: SnoopStage;
  scrub_stage: ScrubStage;
begin
  snoop_stage := snoop.stage;
  scrub_stage := scrub.stage;
  record_used := false;
  garbled_replaced := false;
  snoop_met_refill := false;
  snoop_met_write_back := false;
  snoop_waited := false;
  snoop_repeated := false;
  scrub_cancelled := false;
  scrub_written := false;
  scrub_repeated := false;
  blocked_replay := false;
  install_blocked := false;
  victim_written_back := false;
  partial_held := false;
  lock_refused := false;
  preload_locked := false;

  progress := l5.valid | l6.valid | l7.valid | core_input != NO_REQUEST
              | exists index: MebIndex do meb[index].kind != FREE & meb[index].phase = CAPTURED endexists;
  eviction_kind := FREE;
  read_kind := FREE;

  -- The fabric request register and the install register load from the buffer as it stands at the start of the
  -- cycle.
  send_found := false;
  undefine send_index;
  for index: MebIndex do
    if !send_found & meb[index].kind != FREE & meb[index].phase = SEND & meb[index].data_ready then
      send_found := true;
      send_index := index;
    endif;
  endfor;
  undefine load;
  load.valid := false;
  for index: MebIndex do
    if !load.valid & meb[index].kind != FREE & meb[index].phase = REFILLED then
      load.valid := true;
      load.entry := index;
      load.copy := meb[index];
    endif;
  endfor;
  writer := NO_WRITER;
  tag_write := false;
  data_write := false;
  commit := false;
  replay := false;
  issue := false;
  snoop_done := false;
  undefine tag_way;
  undefine tag_word;
  undefine data_way;
  undefine data_row;
  ClearDecision(next_l4);
  ClearDataStage(next_l5);
  ClearStage(next_l2);
  ClearRecord(new_record);
  install_was_granted := false;

  -- A snoop keeps other tag writes away from the whole set from its decision until its own tag write.
  blocked := snoop.stage = SNOOP_DECIDE | snoop.stage = SNOOP_UPDATE;

  -- port 0, priority 2: reserved L7 write of a partial store
  if l7.valid then
    writer := PARTIAL_WRITER;
    data_write := true;
    data_way := l7.way;
    assert rows[l7.way][0] = l7.row[0] & rows[l7.way][1] = l7.row[1] "row changed under a partial store";
    data_row := Merge(l7.row, l7.request);
    assert data_row[0] = expected[l7.request.line][0] & data_row[1] = expected[l7.request.line][1]
      "partial store lost a newer write";
  endif;

  -- port 0, priority 3: snoop tag update
  if snoop.stage = SNOOP_UPDATE then
    if !snoop.write then
      snoop_done := true;
    elsif writer = NO_WRITER then
      writer := SNOOP_WRITER;
      tag_write := true;
      tag_way := snoop.way;
      tag_word := snoop.word;
      snoop_done := true;
    endif;
  endif;

  -- port 0, priority 4: refill install
  install_blocked := install.valid & writer = NO_WRITER & blocked;
  if install.valid & writer = NO_WRITER & !blocked then
    writer := INSTALL_WRITER;
    install_was_granted := true;
    assert meb[install.entry].kind != FREE & meb[install.entry].phase = REFILLED "install of an entry that is not refilled";
    assert !Valid(tags[install.copy.way]) "install over a valid way";
    tag_write := true;
    tag_way := install.copy.way;
    MakeWord(tag_word, install.copy.state, install.copy.line, install.copy.lock);
    data_write := true;
    data_way := install.copy.way;
    data_row := install.copy.data;
  endif;

  -- port 0, priority 5: scrub write-back, dropped once the cancel flag is set
  if scrub.stage = SCRUB_WRITE_BACK & scrub.cancel then
    scrub_cancelled := true;
    ClearScrub();
  endif;
  if scrub.stage = SCRUB_WRITE_BACK & writer = NO_WRITER & !blocked then
    writer := SCRUB_WRITER;
    if !SameWord(tags[scrub.way], scrub.word) then
      error "scrub write-back restores a tag that a later write changed";
    endif;
    scrub_written := true;
    tag_write := true;
    tag_way := scrub.way;
    tag_word := scrub.word;
    if scrub.data then
      if rows[scrub.way][0] != scrub.row[0] | rows[scrub.way][1] != scrub.row[1] then
        error "scrub write-back restores data that a later write changed";
      endif;
      data_write := true;
      data_way := scrub.way;
      data_row := scrub.row;
    endif;
    ClearScrub();
  endif;

  -- L4: commit or replay
  if l4.valid then
    needs_tag_write := false;
    needs_data_write := false;
    needs_data_read := false;
    switch l4.choice
    case READ_HIT, STORE_HIT_M:
      needs_data_write := l4.choice = STORE_HIT_M & l4.request.kind = STORE_WHOLE;
      needs_data_read := !needs_data_write;
    case STORE_HIT_E:
      needs_tag_write := true;
      needs_data_write := l4.request.kind = STORE_WHOLE;
      needs_data_read := !needs_data_write;
    case STORE_HIT_S, PRELOAD_LOCK:
      needs_tag_write := true;
    case MISS:
      needs_tag_write := Valid(l4.victim);
      needs_data_read := l4.victim.state = M;
    else
    endswitch;

    -- An allocation into an invalid way writes no tag, so the previous cycle's allocation counts like a tag write.
    if history[0].valid | history[1].valid | allocated then
      replay := true;
    elsif l4.choice = LINE_BUSY | l4.choice = NO_VICTIM then
      replay := true;
    elsif (l4.choice = STORE_HIT_S & FreeEntries() < 1)
          | (l4.choice = MISS & FreeEntries() < (Valid(l4.victim) ? 2 : 1)) then
      replay := true;
    elsif needs_tag_write & blocked then
      blocked_replay := true;
      replay := true;
    elsif (needs_tag_write | needs_data_write) & writer != NO_WRITER then
      replay := true;
    elsif needs_data_read & data_write then
      replay := true;
    endif;
    commit := !replay;
  endif;

  if commit then
    request := l4.request;
    if needs_tag_write | needs_data_write then
      writer := LOOKUP_WRITER;
    endif;
    switch l4.choice
    case READ_HIT:
      if permission[request.line] = I then
        error "read hit on a line that a snoop has taken";
      endif;
      assert rows[l4.way][0] = expected[request.line][0] & rows[l4.way][1] = expected[request.line][1]
        "read hit returns a stale row";
      recently_used := l4.way;

    case STORE_HIT_M, STORE_HIT_E:
      if !Owner(permission[request.line]) then
        error "store performed on a line that the cache no longer owns";
      endif;
      assert rows[l4.way][0] = expected[request.line][0] & rows[l4.way][1] = expected[request.line][1]
        "store hit on a stale row";
      expected[request.line] := Merge(expected[request.line], request);
      if l4.choice = STORE_HIT_E then
        tag_write := true;
        tag_way := l4.way;
        tag_word := tags[l4.way];
        tag_word.state := M;
      endif;
      if request.kind = STORE_WHOLE then
        data_write := true;
        data_way := l4.way;
        data_row := Merge(rows[l4.way], request);
      endif;
      recently_used := l4.way;

    case STORE_HIT_S:
      tag_write := true;
      tag_way := l4.way;
      Invalidate(tag_word);
      permission[request.line] := I;
      read_kind := UPGRADE;

    case PRELOAD_LOCK:
      preload_locked := true;
      tag_write := true;
      tag_way := l4.way;
      tag_word := tags[l4.way];
      tag_word.lock := true;
      recently_used := l4.way;
      Answer(request);

    case PRELOAD_NOTHING, MISS_SKIP:
      Answer(request);

    case MISS:
      lock_refused := (request.kind = PRELOAD | request.line = LINE_A) & !l4.lock;
      if Valid(l4.victim) then
        tag_write := true;
        tag_way := l4.way;
        Invalidate(tag_word);
        permission[l4.victim.line] := I;
        if l4.victim.state = M then
          assert rows[l4.way][0] = expected[l4.victim.line][0] & rows[l4.way][1] = expected[l4.victim.line][1]
            "victim row is stale";
          eviction_kind := WRITE_BACK;
          victim_written_back := true;
        else
          eviction_kind := CLEAN_EVICT;
        endif;
      endif;
      if IsStore(request) then
        read_kind := UNIQUE_READ;
      else
        read_kind := SHARED_READ;
      endif;
    endswitch;

    -- the stages behind L4 carry the row to the response, the merge or the victim's entry
    if l4.choice = READ_HIT | l4.choice = STORE_HIT_M | l4.choice = STORE_HIT_E
       | (l4.choice = MISS & l4.victim.state = M) then
      next_l5.valid := true;
      next_l5.request := request;
      next_l5.choice := l4.choice;
      next_l5.way := l4.way;
      next_l5.row := rows[l4.way];
    endif;

    -- the window's head leaves
    for index: WindowIndex do
      if index < window_count - 1 then window[index] := window[index + 1]; endif;
    endfor;
    window_count := window_count - 1;
    undefine window[window_count];
    issued := issued - 1;
  endif;

  if replay then
    ClearStage(l2);
    ClearStage(l3);
    issued := 0;
  endif;

  -- tag macros on port 0 belong to the writer, else to L1
  tag_port_used := tag_write;

  -- L1 issue rules
  partial_behind := (l2.valid & l2.request.kind = STORE_PARTIAL) | (l3.valid & l3.request.kind = STORE_PARTIAL);
  partial_held := issued < window_count & !replay & (partial_behind | (l4.valid & l4.request.kind = STORE_PARTIAL));
  if issued < window_count & !tag_port_used & !replay & !partial_behind
     & !(l4.valid & l4.request.kind = STORE_PARTIAL) then
    issue := true;
    next_l2.valid := true;
    next_l2.request := window[issued];
    next_l2.tags := tags;
    issued := issued + 1;
  endif;

  -- L3 decides, reading the MEB as it stands in this cycle
  if l3.valid & !replay then
    Decide(meb, l3, next_l4);
  endif;

  -- L6: response, merge, victim data
  if l6.valid then
    switch l6.choice
    case READ_HIT, STORE_HIT_M, STORE_HIT_E:
      Answer(l6.request);
    case MISS:
      meb[l6.entry].data := l6.row;
      meb[l6.entry].data_ready := true;
    endswitch;
  endif;

  -- port 1: the snoop first, then the scrubber
  snoop_reads_tags := snoop.stage = SNOOP_READ;
  snoop_reads_data := false;
  if snoop.stage = SNOOP_DATA_READ
     & !(l5.valid & l5.request.kind = STORE_PARTIAL & l5.way = snoop.way)
     & !(l6.valid & l6.request.kind = STORE_PARTIAL & l6.way = snoop.way)
     & !(l7.valid & l7.way = snoop.way) then
    snoop_reads_data := true;
  endif;

  -- snoop pipeline
  switch snoop.stage
  case SNOOP_READ:
    for way: Way do
      snoop.read[way] := tags[way];
      snoop.garbled[way] := tag_write & tag_way = way;
    endfor;
    snoop.stage := SNOOP_CAPTURE;

  case SNOOP_CAPTURE:
    snoop.stage := SNOOP_DECIDE;

  case SNOOP_DECIDE:
    -- newest word: record of cycle 2, then record of cycle 1, then the word read
    for way: Way do
      if history[0].valid & history[0].ways[way] then
        garbled_replaced := garbled_replaced | snoop.garbled[way];
        record_used := true;
        snoop.read[way] := history[0].words[way];
        snoop.garbled[way] := false;
      elsif history[1].valid & history[1].ways[way] then
        garbled_replaced := garbled_replaced | snoop.garbled[way];
        record_used := true;
        snoop.read[way] := history[1].words[way];
        snoop.garbled[way] := false;
      endif;
      assert !snoop.garbled[way] "snoop used a tag word read during a port-0 write";
    endfor;
    snoop.hit := false;
    snoop.dirty := false;
    snoop.write := false;
    snoop.from_entry := false;
    for way: Way do
      if Valid(snoop.read[way]) & snoop.read[way].line = snoop.line then
        snoop.hit := true;
        snoop.dirty := snoop.read[way].state = M;
        snoop.way := way;
        if snoop.invalidating then
          snoop.write := true;
          Invalidate(snoop.word);
        elsif snoop.read[way].state != S then
          snoop.write := true;
          snoop.word := snoop.read[way];
          snoop.word.state := S;
        endif;
      endif;
    endfor;
    if !snoop.hit then
      entry_found := false;
      for index: MebIndex do
        if !entry_found & meb[index].kind != FREE & meb[index].line = snoop.line then
          if meb[index].phase = REFILLED & meb[index].state != I & snoop.noted[index] then
            snoop_met_refill := true;
            entry_found := true;
            snoop.hit := true;
            snoop.from_entry := true;
            snoop.entry := index;
            snoop.dirty := meb[index].state = M;
            snoop.row := meb[index].data;
            if snoop.invalidating then
              meb[index].state := I;
              meb[index].lock := false;
            else
              meb[index].state := S;
            endif;
          elsif meb[index].kind = WRITE_BACK & (meb[index].phase = SEND | meb[index].phase = WAIT) then
            snoop_met_write_back := true;
            entry_found := true;
            snoop.hit := true;
            snoop.from_entry := true;
            snoop.entry := index;
            snoop.dirty := true;
          endif;
        endif;
      endfor;
    endif;
    if !snoop.write then
      undefine snoop.word;
    endif;
    snoop.stage := SNOOP_UPDATE;

  case SNOOP_UPDATE:
    if snoop_done then
      -- the snoop is ordered here, after every store that committed before it
      if !snoop.superseded then
        if snoop.invalidating then
          permission[snoop.line] := I;
        elsif Owner(permission[snoop.line]) then
          permission[snoop.line] := S;
        endif;
      endif;
      snoop.expected := expected[snoop.line];
      if !snoop.dirty & !snoop.superseded then
        if expected[snoop.line][0] != memory[snoop.line][0] | expected[snoop.line][1] != memory[snoop.line][1] then
          error "snoop answered without data while the cache held the only copy of a store";
        endif;
      endif;
      if !snoop.dirty then
        ClearSnoop();
      elsif snoop.from_entry & meb[snoop.entry].kind = WRITE_BACK then
        snoop.stage := SNOOP_ENTRY_DATA;
      elsif snoop.from_entry then
        snoop.stage := SNOOP_DATA_USE;
      else
        snoop.stage := SNOOP_DATA_READ;
      endif;
    endif;

  case SNOOP_DATA_READ:
    snoop_waited := !snoop_reads_data;
    if snoop_reads_data then
      if data_write & data_way = snoop.way then
        -- repeated in the next cycle
        snoop_repeated := true;
      else
        snoop.row := rows[snoop.way];
        snoop.garbled[snoop.way] := data_write & data_way = snoop.way;
        snoop.stage := SNOOP_DATA_CAPTURE;
      endif;
    endif;

  case SNOOP_DATA_CAPTURE:
    snoop.stage := SNOOP_DATA_USE;

  case SNOOP_ENTRY_DATA:
    assert meb[snoop.entry].kind = WRITE_BACK & meb[snoop.entry].line = snoop.line
      "write-back entry freed before the snoop took its data";
    if meb[snoop.entry].data_ready then
      snoop.row := meb[snoop.entry].data;
      snoop.stage := SNOOP_DATA_USE;
    endif;

  case SNOOP_DATA_USE:
    assert snoop.from_entry | !snoop.garbled[snoop.way] "snoop used a row read during a port-0 write";
    if snoop.row[0] != snoop.expected[0] | snoop.row[1] != snoop.expected[1] then
      error "snoop data beat misses a store ordered before the snoop";
    endif;
    memory[snoop.line] := snoop.row;
    ClearSnoop();

  else
  endswitch;

  -- snoop acceptance
  if snoop_input != NO_SNOOP then
    assert snoop.stage = SNOOP_IDLE "snoop accepted while busy";
    snoop.stage := SNOOP_READ;
    snoop.invalidating := snoop_input = INPUT_INVALIDATING_SNOOP;
    snoop.line := snoop_line;
    -- only refills whose handshake came before the snoop's count for it
    for index: MebIndex do
      snoop.noted[index] := meb[index].kind != FREE & (meb[index].phase = CAPTURED | meb[index].phase = REFILLED);
    endfor;
    snoop.superseded := false;
    snoops_sent := snoops_sent + 1;
  endif;

  -- scrubber
  switch scrub.stage
  case SCRUB_TAG_READ:
    if !snoop_reads_tags then
      if tag_write then
        -- repeated in the next cycle
        scrub_repeated := true;
      else
        scrub.word := tags[scrub.way];
        scrub.garbled := tag_write & tag_way = scrub.way;
        scrub.stage := SCRUB_TAG_CAPTURE;
      endif;
    endif;
  case SCRUB_TAG_CAPTURE:
    scrub.stage := SCRUB_TAG_USE;
  case SCRUB_TAG_USE:
    assert !scrub.garbled "scrubber used a tag word read during a port-0 write";
    scrub.data := Valid(scrub.word) & scrub.word.lock;
    if scrub.data then
      scrub.stage := SCRUB_DATA_READ;
    else
      scrub.stage := SCRUB_WRITE_BACK;
    endif;
  case SCRUB_DATA_READ:
    if !snoop_reads_data then
      if data_write & data_way = scrub.way then
        -- repeated in the next cycle
        scrub_repeated := true;
      else
        scrub.row := rows[scrub.way];
        scrub.garbled := data_write & data_way = scrub.way;
        scrub.stage := SCRUB_DATA_CAPTURE;
      endif;
    endif;
  case SCRUB_DATA_CAPTURE:
    scrub.stage := SCRUB_DATA_USE;
  case SCRUB_DATA_USE:
    assert !scrub.garbled "scrubber used a row read during a port-0 write";
    scrub.stage := SCRUB_WRITE_BACK;
  else
  endswitch;

  -- cancel flag, set by any other write to the scrubbed way from the tag read on
  if scrub.stage != SCRUB_IDLE & writer != SCRUB_WRITER then
    if (tag_write & tag_way = scrub.way) | (data_write & data_way = scrub.way) then
      scrub.cancel := true;
    endif;
  endif;

  if scrub_input != 0 then
    scrub.stage := SCRUB_TAG_READ;
    scrub.way := scrub_input - 1;
    scrub.cancel := false;
    scrub.garbled := false;
    scrubs_started := scrubs_started + 1;
  endif;

  -- MEB: install grant, entry updates, fabric request register, responses
  if install_was_granted then
    request := meb[install.entry].request;
    if meb[install.entry].waiting then
      Answer(request);
    endif;
    recently_used := install.copy.way;
    FreeEntry(install.entry);
  endif;

  for index: MebIndex do
    if meb[index].kind != FREE & meb[index].phase = CAPTURED then
      -- A store merges as the entry is updated, and the entry then holds M.
      if meb[index].waiting & IsStore(meb[index].request) then
        if !Owner(permission[meb[index].line]) then
          error "store merged into a refill that a snoop has taken";
        endif;
        meb[index].data := Merge(meb[index].data, meb[index].request);
        meb[index].state := M;
        expected[meb[index].line] := meb[index].data;
      endif;
      meb[index].phase := REFILLED;
    endif;
  endfor;

  -- The fabric request register takes the lowest-numbered entry ready to send, and the fabric accepts it at once.
  if send_found then
    alias entry: meb[send_index] do
    entry.phase := WAIT;
    if entry.kind = WRITE_BACK then
      assert entry.data[0] = expected[entry.line][0] & entry.data[1] = expected[entry.line][1]
        "write-back carries a stale row";
      memory[entry.line] := entry.data;
    endif;
    endalias;
  endif;

  -- entries allocated by L4 in this cycle
  allocated := read_kind != FREE;
  if eviction_kind != FREE then
    Allocate(eviction_kind, l4.victim.line, l4.way, false, false, l4.request);
    if eviction_kind = WRITE_BACK then
      next_l5.entry := EntryIndex(l4.victim.line, WRITE_BACK);
    endif;
  endif;
  if read_kind != FREE then
    Allocate(read_kind, l4.request.line, l4.way, l4.lock, true, l4.request);
  endif;

  -- The install register is not loaded in the cycle of a grant, because the entry that it installs is still
  -- refilled in that cycle and would be installed twice.
  if install_was_granted then
    ClearInstall();
  else
    install := load;
  endif;

  -- core request or preload line into the window
  if core_input != NO_REQUEST then
    requests_sent := requests_sent + 1;
    window[window_count].line := core_line;
    window[window_count].number := requests_sent;
    switch core_input
    case INPUT_READ: window[window_count].kind := READ;
    case INPUT_STORE_WHOLE: window[window_count].kind := STORE_WHOLE;
    -- consecutive partial stores write different bytes of one word
    case INPUT_STORE_PARTIAL:
      window[window_count].kind := STORE_PARTIAL;
      window[window_count].byte := requests_sent % 2;
    case INPUT_PRELOAD: window[window_count].kind := PRELOAD;
    endswitch;
    window_count := window_count + 1;
    unanswered[requests_sent] := true;
    request_line[requests_sent] := core_line;
  endif;

  -- port-0 writes land
  if tag_write then
    tags[tag_way] := tag_word;
    new_record.valid := true;
    for way: Way do
      new_record.ways[way] := way = tag_way;
      if way = tag_way then new_record.words[way] := tag_word; endif;
    endfor;
  endif;
  if data_write then
    rows[data_way] := data_row;
  endif;
  history[1] := history[0];
  history[0] := new_record;

  -- pipeline registers move on
  if l6.valid & l6.request.kind = STORE_PARTIAL & l6.choice != MISS then
    l7 := l6;
  else
    ClearDataStage(l7);
  endif;
  l6 := l5;
  l5 := next_l5;
  if replay then
    ClearDecision(l4);
  else
    l4 := next_l4;
  endif;
  if replay then
    ClearStage(l3);
  else
    l3 := l2;
  endif;
  l2 := next_l2;

  -- races that each configuration must reach
  cover "L4 replays on a recorded tag write" commit | !(l4.valid & (history[0].valid | history[1].valid));
  cover "snoop takes a tag word from the write record" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | record_used;
  cover "snoop tag read during a port-0 tag write" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | garbled_replaced;
  cover "snoop meets a refill awaiting install" REQUEST_BUDGET < 2 | SNOOP_BUDGET = 0 | snoop_met_refill;
  cover "snoop meets a write-back entry" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | snoop_met_write_back;
  cover "snoop data read waits" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | snoop_waited;
  cover "L4 tag write refused while a snoop blocks the set" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | blocked_replay;
  cover "install refused while a snoop blocks the set" REQUEST_BUDGET = 0 | SNOOP_BUDGET = 0 | install_blocked;
  cover "scrub write-back cancelled" SCRUB_BUDGET = 0 | scrub_cancelled;
  cover "scrub write-back granted" SCRUB_BUDGET = 0 | scrub_written;
  cover "scrub read repeated after a port-0 write" SCRUB_BUDGET = 0 | REQUEST_BUDGET = 0 | scrub_repeated;
  cover "victim written back" REQUEST_BUDGET = 0 | victim_written_back;
  cover "issue held behind a partial store" REQUEST_BUDGET < 2 | partial_held;
  cover "lock refused because the other way is locked" REQUEST_BUDGET = 0 | lock_refused;
  cover "preload locks a present line" REQUEST_BUDGET = 0 | preload_locked;

  -- watchdog
  progress := progress | commit | install_was_granted | send_found
              | snoop.stage != snoop_stage | scrub.stage != scrub_stage;
  if progress
     | (exists index: MebIndex do Answerable(index) endexists)
     | (window_count = 0 & snoop.stage = SNOOP_IDLE & scrub.stage = SCRUB_IDLE
        & forall index: MebIndex do meb[index].kind = FREE endforall) then
    stall := 0;
  else
    assert stall < STALL_LIMIT - 1 "the block made no progress for STALL_LIMIT cycles";
    stall := stall + 1;
  endif;
end;
endruleset;

ruleset way0_state: Mesi; way0_lock: boolean; way1_choice: 0..2 do
startstate "initial tags"
begin
  MakeWord(tags[0], way0_state, LINE_A, way0_lock);
  switch way1_choice
  case 0: Invalidate(tags[1]);
  case 1: MakeWord(tags[1], S, LINE_B, false);
  case 2: MakeWord(tags[1], M, LINE_B, false);
  endswitch;
  for line: Line do
    memory[line][0] := 0;
    memory[line][1] := 0;
    expected[line] := memory[line];
    permission[line] := I;
  endfor;
  for way: Way do
    rows[way][0] := 0;
    rows[way][1] := 0;
    if tags[way].state = M then
      rows[way][0] := 4;
      rows[way][1] := 4;
      expected[tags[way].line] := rows[way];
    endif;
    if Valid(tags[way]) then
      permission[tags[way].line] := tags[way].state;
    endif;
  endfor;
  recently_used := 0;
  for index: 0..1 do ClearRecord(history[index]); endfor;
  undefine window;
  window_count := 0;
  issued := 0;
  ClearStage(l2);
  ClearStage(l3);
  ClearDecision(l4);
  ClearDataStage(l5);
  ClearDataStage(l6);
  ClearDataStage(l7);
  for index: MebIndex do
    undefine meb[index];
    meb[index].kind := FREE;
  endfor;
  ClearInstall();
  allocated := false;
  ClearSnoop();
  ClearScrub();
  requests_sent := 0;
  snoops_sent := 0;
  scrubs_started := 0;
  stall := 0;
  for number: RequestNumber do
    unanswered[number] := false;
    undefine request_line[number];
  endfor;
end;
endruleset;

-- ownership and locks

invariant "at most one locked way"
  !(Valid(tags[0]) & tags[0].lock & Valid(tags[1]) & tags[1].lock);

invariant "a line is in at most one way"
  !(Valid(tags[0]) & Valid(tags[1]) & tags[0].line = tags[1].line);

invariant "a line that misses is not also present"
  forall index: MebIndex do
    (meb[index].kind = SHARED_READ | meb[index].kind = UNIQUE_READ | meb[index].kind = UPGRADE)
    -> forall way: Way do !(Valid(tags[way]) & tags[way].line = meb[index].line) endforall
  endforall;

invariant "snoop state updates are never lost"
  snoop.stage = SNOOP_IDLE
  -> (forall way: Way do Valid(tags[way]) -> Rank(tags[way].state) <= Rank(permission[tags[way].line]) endforall
      & forall index: MebIndex do
          (meb[index].kind != FREE & (meb[index].phase = REFILLED | meb[index].phase = CAPTURED))
          -> Rank(meb[index].state) <= Rank(permission[meb[index].line])
        endforall);

-- Progress is checked by the watchdog in the clock rule: whenever the block has work that waits for nothing from
-- the fabric, it must make progress within STALL_LIMIT cycles.
