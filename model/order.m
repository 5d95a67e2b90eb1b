-- Segment ordering across directions

const
  SLOTS: 2;
  SEGMENTS: 1;
  VERSION_MAX: 3;
  REPLAY_MAX: 1;
  FIFO_DEPTH: 4;
  COMMIT_ERRORS: 1;

  -- Each FIX constant set to false replaces one rule of the specification by the
  -- obvious shortcut, so that the model can show the failing sequence.
  FIX_TIE: true;
  FIX_COMPLETION_RACE: true;
  FIX_COMMIT_WAIT: true;

type
  Slot: 0..SLOTS-1;
  Segment: 0..SEGMENTS-1;
  Version: 0..VERSION_MAX;
  Direction: enum { SPILL, REFILL };
  Phase: enum { FREE, WAITING, CTR_PENDING, PACKET, WRITING, FINISHED, READING, HELD, POISONED };
  Result: enum { DONE_OK, DONE_WRAP, DONE_FRAME, DONE_AXI };
  Count: 0..FIFO_DEPTH;

  Descriptor: record
    phase: Phase;
    segment: Segment;
    wait_other: array [Slot] of boolean;
    wait_same: array [Slot] of boolean;
    version: Version;
    reads: 0..REPLAY_MAX + 1;
    result: Result;
    expected: Version;
    written: boolean;
    commit_open: boolean;
  end;

  Ring: record
    head: Slot;
    count: 0..SLOTS;
    slot: array [Slot] of Descriptor;
  end;

  CounterRequest: record
    direction: Direction;
    slot: Slot;
    segment: Segment;
    write: boolean;
    value: Version;
    reported: boolean;
  end;

  CounterResponse: record
    slot: Slot;
    value: Version;
  end;

  WriteRequest: record
    slot: Slot;
    version: Version;
  end;

  WriteResponse: record
    slot: Slot;
    failed: boolean;
  end;

  CommitAnswer: record
    slot: Slot;
    failed: boolean;
  end;

  ReadResponse: record
    slot: Slot;
    version: Version;
    bad: boolean;
  end;

  Content: record
    version: Version;
    bad: boolean;
  end;

  CounterFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of CounterRequest; end;
  CounterResponseFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of CounterResponse; end;
  WriteFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of WriteRequest; end;
  WriteResponseFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of WriteResponse; end;
  CommitAnswerFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of CommitAnswer; end;
  ReadFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of Slot; end;
  ReadResponseFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of ReadResponse; end;
  PacketFifo: record count: Count; entry: array [0..FIFO_DEPTH-1] of boolean; end;

var
  ring: array [Direction] of Ring;
  counter_requests: CounterFifo;
  counter_responses: array [Direction] of CounterResponseFifo;
  commit_answers: CommitAnswerFifo;
  write_requests: WriteFifo;
  write_responses: WriteResponseFifo;
  read_requests: ReadFifo;
  read_responses: ReadResponseFifo;
  packets: PacketFifo;
  packets_owed: 0..SLOTS;
  counter: array [Segment] of Version;
  memory: array [Segment] of Content;
  blocked: boolean;
  errors_left: 0..COMMIT_ERRORS;

  -- ghost state for the checks
  older: array [Direction] of array [Slot] of array [Direction] of array [Slot] of boolean;
  last_committed: array [Segment] of Version;
  last_written: array [Segment] of Version;
  lost: array [Segment] of boolean;


-- ring functions

function other(d: Direction): Direction;
begin
  if d = SPILL then return REFILL; else return SPILL; endif;
end;

function age(d: Direction; s: Slot): 0..SLOTS-1;
begin
  return (s + SLOTS - ring[d].head) % SLOTS;
end;

function in_flight(d: Direction; s: Slot): boolean;
begin
  return age(d, s) < ring[d].count;
end;

function tail(d: Direction): Slot;
begin
  return (ring[d].head + ring[d].count) % SLOTS;
end;

-- every in-flight descriptor of direction d for segment g
procedure match(var found: array [Slot] of boolean; d: Direction; g: Segment);
begin
  for x: Slot do
    found[x] := in_flight(d, x);
    if found[x] then
      found[x] := ring[d].slot[x].segment = g;
    endif;
  endfor;
end;

function waiting(d: Direction; s: Slot): boolean;
begin
  for x: Slot do
    if ring[d].slot[s].wait_other[x] | ring[d].slot[s].wait_same[x] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_waits(d: Direction; s: Slot);
begin
  for x: Slot do
    ring[d].slot[s].wait_other[x] := false;
    ring[d].slot[s].wait_same[x] := false;
  endfor;
end;

function older_in_queue_waiting(d: Direction; s: Slot): boolean;
begin
  for k := 0 to SLOTS - 1 do
    if k < age(d, s) then
      if ring[d].slot[(ring[d].head + k) % SLOTS].phase = WAITING then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function older_same_segment_in_flight(d: Direction; s: Slot; od: Direction): boolean;
begin
  for x: Slot do
    if in_flight(od, x) & !(od = d & x = s) then
      if older[d][s][od][x] & ring[od].slot[x].segment = ring[d].slot[s].segment then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;


-- fifo functions

procedure push_counter(d: Direction; s: Slot; w: boolean; v: Version);
begin
  assert counter_requests.count < FIFO_DEPTH "counter request fifo overflow";
  counter_requests.entry[counter_requests.count].direction := d;
  counter_requests.entry[counter_requests.count].slot := s;
  counter_requests.entry[counter_requests.count].segment := ring[d].slot[s].segment;
  counter_requests.entry[counter_requests.count].write := w;
  counter_requests.entry[counter_requests.count].value := v;
  counter_requests.entry[counter_requests.count].reported := false;
  counter_requests.count := counter_requests.count + 1;
end;

procedure pop_counter();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < counter_requests.count then
      counter_requests.entry[k] := counter_requests.entry[k + 1];
    endif;
  endfor;
  counter_requests.count := counter_requests.count - 1;
  undefine counter_requests.entry[counter_requests.count];
end;

procedure push_counter_response(d: Direction; s: Slot; v: Version);
begin
  assert counter_responses[d].count < FIFO_DEPTH "counter response fifo overflow";
  counter_responses[d].entry[counter_responses[d].count].slot := s;
  counter_responses[d].entry[counter_responses[d].count].value := v;
  counter_responses[d].count := counter_responses[d].count + 1;
end;

procedure pop_counter_response(d: Direction);
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < counter_responses[d].count then
      counter_responses[d].entry[k] := counter_responses[d].entry[k + 1];
    endif;
  endfor;
  counter_responses[d].count := counter_responses[d].count - 1;
  undefine counter_responses[d].entry[counter_responses[d].count];
end;

procedure push_commit_answer(s: Slot; e: boolean);
begin
  assert commit_answers.count < FIFO_DEPTH "commit answer fifo overflow";
  commit_answers.entry[commit_answers.count].slot := s;
  commit_answers.entry[commit_answers.count].failed := e;
  commit_answers.count := commit_answers.count + 1;
end;

procedure pop_commit_answer();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < commit_answers.count then
      commit_answers.entry[k] := commit_answers.entry[k + 1];
    endif;
  endfor;
  commit_answers.count := commit_answers.count - 1;
  undefine commit_answers.entry[commit_answers.count];
end;

procedure push_write(s: Slot; v: Version);
begin
  assert write_requests.count < FIFO_DEPTH "write fifo overflow";
  write_requests.entry[write_requests.count].slot := s;
  write_requests.entry[write_requests.count].version := v;
  write_requests.count := write_requests.count + 1;
end;

procedure pop_write();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < write_requests.count then
      write_requests.entry[k] := write_requests.entry[k + 1];
    endif;
  endfor;
  write_requests.count := write_requests.count - 1;
  undefine write_requests.entry[write_requests.count];
end;

procedure push_write_response(s: Slot; e: boolean);
begin
  assert write_responses.count < FIFO_DEPTH "write response fifo overflow";
  write_responses.entry[write_responses.count].slot := s;
  write_responses.entry[write_responses.count].failed := e;
  write_responses.count := write_responses.count + 1;
end;

procedure pop_write_response();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < write_responses.count then
      write_responses.entry[k] := write_responses.entry[k + 1];
    endif;
  endfor;
  write_responses.count := write_responses.count - 1;
  undefine write_responses.entry[write_responses.count];
end;

procedure push_read(s: Slot);
begin
  assert read_requests.count < FIFO_DEPTH "read fifo overflow";
  read_requests.entry[read_requests.count] := s;
  read_requests.count := read_requests.count + 1;
end;

procedure pop_read();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < read_requests.count then
      read_requests.entry[k] := read_requests.entry[k + 1];
    endif;
  endfor;
  read_requests.count := read_requests.count - 1;
  undefine read_requests.entry[read_requests.count];
end;

procedure push_read_response(s: Slot; c: Content);
begin
  assert read_responses.count < FIFO_DEPTH "read response fifo overflow";
  read_responses.entry[read_responses.count].slot := s;
  read_responses.entry[read_responses.count].version := c.version;
  read_responses.entry[read_responses.count].bad := c.bad;
  read_responses.count := read_responses.count + 1;
end;

procedure pop_read_response();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < read_responses.count then
      read_responses.entry[k] := read_responses.entry[k + 1];
    endif;
  endfor;
  read_responses.count := read_responses.count - 1;
  undefine read_responses.entry[read_responses.count];
end;

procedure pop_packet();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < packets.count then
      packets.entry[k] := packets.entry[k + 1];
    endif;
  endfor;
  packets.count := packets.count - 1;
  undefine packets.entry[packets.count];
end;


-- acceptance and completion

procedure accept(d: Direction; g: Segment);
var s: Slot;
begin
  s := tail(d);
  for od: Direction do
    for x: Slot do
      older[d][s][od][x] := in_flight(od, x);
    endfor;
  endfor;
  ring[d].slot[s].phase := WAITING;
  ring[d].slot[s].segment := g;
  match(ring[d].slot[s].wait_other, other(d), g);
  if d = SPILL then
    match(ring[d].slot[s].wait_same, d, g);
    packets_owed := packets_owed + 1;
  else
    ring[d].slot[s].expected := last_committed[g];
  endif;
  ring[d].count := ring[d].count + 1;
end;

procedure complete(d: Direction);
var s: Slot;
begin
  s := ring[d].head;
  -- ghost: a commit still unperformed when its spill reports OK
  if d = SPILL & ring[d].slot[s].result = DONE_OK then
    for k := 0 to FIFO_DEPTH - 1 do
      if k < counter_requests.count then
        if counter_requests.entry[k].write & counter_requests.entry[k].direction = SPILL
           & counter_requests.entry[k].slot = s then
          counter_requests.entry[k].reported := true;
        endif;
      endif;
    endfor;
  endif;
  for od: Direction do
    for x: Slot do
      if od = d then
        ring[od].slot[x].wait_same[s] := false;
      else
        ring[od].slot[x].wait_other[s] := false;
      endif;
      older[od][x][d][s] := false;
      older[d][s][od][x] := false;
    endfor;
  endfor;
  ring[d].slot[s].phase := FREE;
  undefine ring[d].slot[s].segment;
  undefine ring[d].slot[s].version;
  undefine ring[d].slot[s].reads;
  undefine ring[d].slot[s].result;
  undefine ring[d].slot[s].expected;
  undefine ring[d].slot[s].written;
  undefine ring[d].slot[s].commit_open;
  clear_waits(d, s);
  ring[d].head := (s + 1) % SLOTS;
  ring[d].count := ring[d].count - 1;
end;

function can_complete(d: Direction): boolean;
begin
  if ring[d].count = 0 then return false; endif;
  if d = SPILL then
    return ring[d].slot[ring[d].head].phase = FINISHED;
  else
    return ring[d].slot[ring[d].head].phase = HELD | ring[d].slot[ring[d].head].phase = POISONED;
  endif;
end;


-- start state

startstate "empty"
  for d: Direction do
    ring[d].head := 0;
    ring[d].count := 0;
    for s: Slot do
      ring[d].slot[s].phase := FREE;
      clear_waits(d, s);
      for od: Direction do
        for x: Slot do
          older[d][s][od][x] := false;
        endfor;
      endfor;
    endfor;
    counter_responses[d].count := 0;
  endfor;
  counter_requests.count := 0;
  commit_answers.count := 0;
  blocked := false;
  errors_left := COMMIT_ERRORS;
  write_requests.count := 0;
  write_responses.count := 0;
  read_requests.count := 0;
  read_responses.count := 0;
  packets.count := 0;
  packets_owed := 0;
  for g: Segment do
    counter[g] := 0;
    memory[g].version := 0;
    memory[g].bad := true;
    last_committed[g] := 0;
    last_written[g] := 0;
    lost[g] := false;
  endfor;
endstartstate;


-- compute side

ruleset d: Direction; g: Segment do
  rule "accept descriptor"
    ring[d].count < SLOTS
  ==>
  begin
    accept(d, g);
  endrule;
endruleset;

ruleset gs: Segment; gr: Segment do
  rule "accept spill and refill in one cycle"
    ring[SPILL].count < SLOTS & ring[REFILL].count < SLOTS
  ==>
  var s: Slot;
  begin
    s := tail(SPILL);
    accept(SPILL, gs);
    if FIX_TIE then
      accept(REFILL, gr);
    else
      -- the refill compares only against descriptors accepted in earlier cycles
      ring[SPILL].count := ring[SPILL].count - 1;
      accept(REFILL, gr);
      ring[SPILL].count := ring[SPILL].count + 1;
      older[REFILL][(ring[REFILL].head + ring[REFILL].count - 1) % SLOTS][SPILL][s] := true;
    endif;
  endrule;
endruleset;

ruleset d: Direction; c: Direction; g: Segment do
  rule "accept descriptor in the completion cycle of another"
    !FIX_COMPLETION_RACE & can_complete(c) & ring[d].count < SLOTS
  ==>
  var s: Slot; new_other: array [Slot] of boolean; new_same: array [Slot] of boolean;
  begin
    -- the match uses in-flight bits from before the cycle, the clear uses waits from before it
    match(new_other, other(d), g);
    match(new_same, d, g);
    complete(c);
    s := tail(d);
    accept(d, g);
    ring[d].slot[s].wait_other := new_other;
    if d = SPILL then ring[d].slot[s].wait_same := new_same; endif;
  endrule;
endruleset;

ruleset good: boolean do
  rule "send packet"
    packets_owed > 0 & packets.count < FIFO_DEPTH
  ==>
  begin
    packets.entry[packets.count] := good;
    packets.count := packets.count + 1;
    packets_owed := packets_owed - 1;
  endrule;
endruleset;


-- counter access, in queue order, after the wait

ruleset d: Direction; s: Slot do
  rule "start counter access"
    in_flight(d, s) & ring[d].slot[s].phase = WAITING
    & !waiting(d, s)
    & !older_in_queue_waiting(d, s) & counter_requests.count < FIFO_DEPTH
  ==>
  begin
    if older_same_segment_in_flight(d, s, SPILL) then
      error "counter access before an older spill of the segment completed";
    endif;
    if d = SPILL & older_same_segment_in_flight(d, s, REFILL) then
      error "spill counter access before an older refill of the segment completed";
    endif;
    push_counter(d, s, false, 0);
    ring[d].slot[s].phase := CTR_PENDING;
  endrule;
endruleset;

ruleset fail: boolean do
  rule "counter cache takes a request"
    counter_requests.count > 0 & commit_answers.count < FIFO_DEPTH
    & (!fail | (counter_requests.entry[0].write & errors_left > 0))
  ==>
  var r: CounterRequest; g: Segment;
  begin
    r := counter_requests.entry[0];
    g := r.segment;
    if r.write & fail then
      -- the commit missed and its fill failed: the word is dropped and spills are blocked
      if r.reported then
        error "a spill ended OK and its commit was dropped";
      endif;
      errors_left := errors_left - 1;
      blocked := true;
      lost[g] := true;
      last_committed[g] := counter[g];
      for x: Slot do
        if in_flight(REFILL, x) then
          if older[REFILL][x][SPILL][r.slot] & ring[REFILL].slot[x].segment = g then
            ring[REFILL].slot[x].expected := counter[g];
          endif;
        endif;
      endfor;
      push_commit_answer(r.slot, true);
    elsif r.write then
      counter[g] := r.value;
      push_commit_answer(r.slot, false);
    else
      push_counter_response(r.direction, r.slot, counter[g]);
    endif;
    pop_counter();
  endrule;
endruleset;


-- spill path

rule "spill takes counter response"
  counter_responses[SPILL].count > 0
==>
var r: CounterResponse;
begin
  r := counter_responses[SPILL].entry[0];
  if ring[SPILL].slot[r.slot].phase != CTR_PENDING then
    error "counter response to a spill that does not expect one";
  endif;
  ring[SPILL].slot[r.slot].version := r.value;
  ring[SPILL].slot[r.slot].phase := PACKET;
  -- the refusal is decided here, when the counter read returns
  if blocked then
    ring[SPILL].slot[r.slot].result := DONE_AXI;
  endif;
  pop_counter_response(SPILL);
endrule;

ruleset s: Slot do
  rule "spill takes its packet"
    in_flight(SPILL, s) & ring[SPILL].slot[s].phase = PACKET & packets.count > 0
    & age(SPILL, s) = 0
    & counter_requests.count < FIFO_DEPTH & write_requests.count < FIFO_DEPTH
  ==>
  var good: boolean; g: Segment; w: Version;
  begin
    good := packets.entry[0];
    pop_packet();
    g := ring[SPILL].slot[s].segment;
    if !isundefined(ring[SPILL].slot[s].result) then
      -- refused with AXI when its counter read returned: the packet is taken and discarded
      ring[SPILL].slot[s].phase := FINISHED;
    elsif ring[SPILL].slot[s].version = VERSION_MAX then
      ring[SPILL].slot[s].result := DONE_WRAP;
      ring[SPILL].slot[s].phase := FINISHED;
    elsif !good then
      ring[SPILL].slot[s].result := DONE_FRAME;
      ring[SPILL].slot[s].phase := FINISHED;
    else
      w := ring[SPILL].slot[s].version + 1;
      push_counter(SPILL, s, true, w);
      push_write(s, w);
      last_committed[g] := w;
      for x: Slot do
        if in_flight(REFILL, x) then
          if older[REFILL][x][SPILL][s] & ring[REFILL].slot[x].segment = g then
            ring[REFILL].slot[x].expected := w;
          endif;
        endif;
      endfor;
      ring[SPILL].slot[s].result := DONE_OK;
      ring[SPILL].slot[s].written := false;
      ring[SPILL].slot[s].commit_open := true;
      ring[SPILL].slot[s].phase := WRITING;
    endif;
  endrule;
endruleset;

ruleset e: boolean do
  rule "memory takes a write"
    write_requests.count > 0
  ==>
  var r: WriteRequest; g: Segment;
  begin
    r := write_requests.entry[0];
    g := ring[SPILL].slot[r.slot].segment;
    if r.version <= last_written[g] then
      error "version used twice for one segment";
    endif;
    last_written[g] := r.version;
    memory[g].version := r.version;
    memory[g].bad := e;
    push_write_response(r.slot, e);
    pop_write();
  endrule;
endruleset;

procedure finish_spill(s: Slot);
begin
  if ring[SPILL].slot[s].written & (!ring[SPILL].slot[s].commit_open | !FIX_COMMIT_WAIT) then
    ring[SPILL].slot[s].phase := FINISHED;
  endif;
end;

rule "spill takes write response"
  write_responses.count > 0
==>
var r: WriteResponse;
begin
  r := write_responses.entry[0];
  if ring[SPILL].slot[r.slot].phase != WRITING then
    error "write response to a spill that does not expect one";
  endif;
  if r.failed then
    ring[SPILL].slot[r.slot].result := DONE_AXI;
  endif;
  ring[SPILL].slot[r.slot].written := true;
  finish_spill(r.slot);
  pop_write_response();
endrule;

rule "spill takes commit answer"
  commit_answers.count > 0
==>
var r: CommitAnswer;
begin
  r := commit_answers.entry[0];
  pop_commit_answer();
  if FIX_COMMIT_WAIT | ring[SPILL].slot[r.slot].phase = WRITING then
    if ring[SPILL].slot[r.slot].phase != WRITING | !ring[SPILL].slot[r.slot].commit_open then
      error "commit answer to a spill that does not expect one";
    endif;
    if r.failed then
      ring[SPILL].slot[r.slot].result := DONE_AXI;
    endif;
    ring[SPILL].slot[r.slot].commit_open := false;
    finish_spill(r.slot);
  endif;
endrule;

rule "spill completes"
  can_complete(SPILL)
==>
begin
  complete(SPILL);
endrule;


-- refill path

rule "refill takes counter response"
  counter_responses[REFILL].count > 0
==>
var r: CounterResponse;
begin
  r := counter_responses[REFILL].entry[0];
  if ring[REFILL].slot[r.slot].phase != CTR_PENDING then
    error "counter response to a refill that does not expect one";
  endif;
  if r.value != ring[REFILL].slot[r.slot].expected then
    error "refill reads a counter other than the last committed version";
  endif;
  ring[REFILL].slot[r.slot].version := r.value;
  ring[REFILL].slot[r.slot].reads := 0;
  ring[REFILL].slot[r.slot].phase := READING;
  push_read(r.slot);
  pop_counter_response(REFILL);
endrule;

rule "memory takes a read"
  read_requests.count > 0
==>
var s: Slot;
begin
  s := read_requests.entry[0];
  push_read_response(s, memory[ring[REFILL].slot[s].segment]);
  pop_read();
endrule;

ruleset corrupt: boolean do
  rule "refill takes read data"
    read_responses.count > 0
  ==>
  var r: ReadResponse;
  begin
    r := read_responses.entry[0];
    pop_read_response();
    if ring[REFILL].slot[r.slot].phase != READING then
      error "read data for a refill that does not expect it";
    endif;
    ring[REFILL].slot[r.slot].reads := ring[REFILL].slot[r.slot].reads + 1;
    if !corrupt & r.version != ring[REFILL].slot[r.slot].version & !lost[ring[REFILL].slot[r.slot].segment] then
      error "refill reads data of another version than its counter";
    endif;
    -- after a dropped commit, memory can hold a version that the counter does not: the tag does not match
    if !corrupt & !r.bad & r.version = ring[REFILL].slot[r.slot].version then
      ring[REFILL].slot[r.slot].phase := HELD;
    elsif ring[REFILL].slot[r.slot].reads <= REPLAY_MAX then
      push_read(r.slot);
    else
      ring[REFILL].slot[r.slot].phase := POISONED;
    endif;
  endrule;
endruleset;

rule "refill completes"
  can_complete(REFILL)
==>
begin
  complete(REFILL);
endrule;


-- checks

invariant "a spill owns its segment from counter access to completion"
  forall s: Slot do
    (in_flight(SPILL, s) & ring[SPILL].slot[s].phase != WAITING)
    ->
    (forall x: Slot do
       ((in_flight(SPILL, x) & x != s) ->
          (ring[SPILL].slot[x].segment != ring[SPILL].slot[s].segment | ring[SPILL].slot[x].phase = WAITING))
     endforall
     &
     forall x: Slot do
       (in_flight(REFILL, x) ->
          (ring[REFILL].slot[x].segment != ring[SPILL].slot[s].segment | ring[REFILL].slot[x].phase = WAITING))
     endforall)
  endforall;

invariant "a committed version is never above the written one"
  forall g: Segment do
    (last_written[g] <= last_committed[g] | lost[g]) & counter[g] <= last_committed[g]
  endforall;

liveness "every descriptor can complete"
  ring[SPILL].count = 0 & ring[REFILL].count = 0;
