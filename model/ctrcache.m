-- Counter cache pipeline, cycle by cycle

const
  LAYOUT: 1;
  SETS: 1;
  TAGS: 3;
  WORDS: 2;
  MSHRS: 1;
  VERSION_MAX: 2;
  SPILL_TOKENS: 1;
  COUNTERS: 4;
  AXI_DEPTH: 4;
  ERRORS: 1;

  -- false removes the stall of a lookup behind a busy miss entry of its set
  SET_LOCK: true;

type
  SetIndex: 0..SETS-1;
  TagIndex: 0..TAGS-1;
  Word: 0..WORDS-1;
  Way: 0..1;
  Mshr: 0..MSHRS-1;
  Version: 0..VERSION_MAX;
  CounterIndex: 0..COUNTERS-1;
  Requester: enum { SPILL_UNIT, REFILL_UNIT };
  Response: enum { NO_RESPONSE, RESPONSE_OKAY, RESPONSE_ERROR };
  Phase: enum { IDLE, LOOK, DECIDE, DATA, RESPOND, WRITE, EVICT,
                INVALIDATE, FLUSH_TAG, FLUSH_LOOK, FLUSH_SCAN, FLUSH_COPY, FLUSH_DRAIN };

  LineData: array [Word] of Version;

  TagEntry: record
    valid: boolean;
    dirty: boolean;
    tag: TagIndex;
  end;

  TagWord: array [Way] of TagEntry;

  MshrEntry: record
    need_fill: boolean;
    wait_fill: boolean;
    wait_evict: boolean;
    set: SetIndex;
    tag: TagIndex;
    way: Way;
    keep: TagEntry;
    write: boolean;
    word: Word;
    wdata: Version;
    owner: Requester;
  end;

  Cache: record
    phase: Phase;
    request_valid: boolean;
    request_write: boolean;
    request_set: SetIndex;
    request_tag: TagIndex;
    request_word: Word;
    request_wdata: Version;
    request_owner: Requester;
    tag_word: TagWord;
    hit0: boolean;
    hit1: boolean;
    line: LineData;
    sweep_set: SetIndex;
    flush_way: Way;
    lru: array [SetIndex] of Way;
    invalidate_pending: boolean;
    flush_pending: boolean;
    flush_outstanding: 0..AXI_DEPTH;
    evict_valid: boolean;
    evict_set: SetIndex;
    evict_tag: TagIndex;
    evict_data: LineData;
    evict_flush: boolean;
    evict_owner: Mshr;
    install_valid: boolean;
    install_data: LineData;
    install_err: boolean;
    rsp_valid: boolean;
    rsp_write: boolean;
    rsp_owner: Requester;
    rsp_data: Version;
    rsp_err: boolean;
    err_wb: boolean;
    err_fill: boolean;
    tag_sram: array [SetIndex] of TagWord;
    data_sram: array [SetIndex] of array [Way] of LineData;
    tag_rdata: TagWord;
    data_rdata: array [Way] of LineData;
    mshr: array [Mshr] of MshrEntry;
    fill_order: array [Mshr] of Mshr;
    fill_count: 0..MSHRS;
    evict_order: array [Mshr] of Mshr;
    evict_count: 0..MSHRS;
    fill_valid: boolean;
    fill_set: SetIndex;
    fill_tag: TagIndex;
  end;

  LineAddress: record
    set: SetIndex;
    tag: TagIndex;
  end;

  WriteBack: record
    set: SetIndex;
    tag: TagIndex;
    data: LineData;
  end;

  SpillToken: record
    counter: CounterIndex;
    sent: boolean;
    answered: boolean;
    version: Version;
  end;

var
  cache: Cache;

  -- AXI ID 1 traffic accepted and not yet answered
  fills: array [0..AXI_DEPTH-1] of LineAddress;
  fill_count: 0..AXI_DEPTH;
  writes: array [0..AXI_DEPTH-1] of WriteBack;
  write_count: 0..AXI_DEPTH;
  memory: array [SetIndex] of array [TagIndex] of LineData;

  -- requesters: the spill unit reads, holds and commits; the refill unit reads
  spill: array [0..SPILL_TOKENS-1] of SpillToken;
  spill_count: 0..SPILL_TOKENS;
  commit_valid: boolean;
  commit_waiting: boolean;
  commit_counter: CounterIndex;
  commit_version: Version;
  refill_valid: boolean;
  refill_sent: boolean;
  refill_counter: CounterIndex;
  prefer_refill: boolean;
  blocked: boolean;
  command_invalidate: boolean;
  command_flush: boolean;

  -- ghost state for the checks; only the tracked counter is ever incremented
  tracked: CounterIndex;
  logical: array [CounterIndex] of Version;
  errors_left: 0..ERRORS;
  error_seen: boolean;
  command_active: boolean;
  flush_check: boolean;


-- counter map
-- LAYOUT 1: one set, lines A (two words), B and C. LAYOUT 2: lines A, B and C in set 0, line D in set 1.

function counter_set(i: CounterIndex): SetIndex;
begin
  if LAYOUT = 2 & i = 3 then return SETS - 1; else return 0; endif;
end;

function counter_tag(i: CounterIndex): TagIndex;
begin
  if LAYOUT = 1 then
    if i = 2 then return 1; elsif i = 3 then return 2; else return 0; endif;
  else
    if i = 1 then return 1; elsif i = 2 then return 2; else return 0; endif;
  endif;
end;

function counter_word(i: CounterIndex): Word;
begin
  if LAYOUT = 1 & i = 1 then return WORDS - 1; else return 0; endif;
end;


-- functions

function busy_entry(e: MshrEntry): boolean;
begin
  return e.need_fill | e.wait_fill | e.wait_evict;
end;

function mshr_busy(): boolean;
begin
  return exists i: Mshr do busy_entry(cache.mshr[i]) endexists;
end;

function sweeping(): boolean;
begin
  return cache.phase = INVALIDATE | cache.phase = FLUSH_TAG | cache.phase = FLUSH_LOOK
       | cache.phase = FLUSH_SCAN | cache.phase = FLUSH_COPY | cache.phase = FLUSH_DRAIN;
end;

function cache_busy(): boolean;
begin
  return cache.phase != IDLE | cache.request_valid | cache.invalidate_pending | cache.flush_pending | mshr_busy();
end;

function spill_holds(i: CounterIndex): boolean;
begin
  if (commit_valid | commit_waiting) & commit_counter = i then return true; endif;
  for k := 0 to SPILL_TOKENS - 1 do
    if k < spill_count then
      if spill[k].counter = i then return true; endif;
    endif;
  endfor;
  return false;
end;

function requesters_quiet(): boolean;
begin
  return spill_count = 0 & !commit_valid & !commit_waiting & !refill_valid;
end;

procedure clear_entry(var e: MshrEntry);
begin
  e.need_fill := false;
  e.wait_fill := false;
  e.wait_evict := false;
  undefine e.set;
  undefine e.tag;
  undefine e.way;
  undefine e.keep;
  undefine e.write;
  undefine e.word;
  undefine e.wdata;
  undefine e.owner;
end;

procedure empty_tag(var e: TagEntry);
begin
  e.valid := false;
  e.dirty := false;
  e.tag := 0;
end;


-- one clock edge of esf_ctrcache, esf_ctr_mshr and esf_ctr_arb

procedure clock(fill_ready: boolean; evict_ready: boolean; r: Response; b: Response);
var
  n: Cache;
  sp_valid: boolean;
  rf_valid: boolean;
  pick_refill: boolean;
  handshake: boolean;
  req_ready: boolean;
  hold: boolean;
  hit: boolean;
  hit_way: Way;
  victim_way: Way;
  victim_dirty: boolean;
  look_busy: boolean;
  any_free: boolean;
  free_index: Mshr;
  fill_pending: boolean;
  fill_index: Mshr;
  fill_load: boolean;
  install_index: Mshr;
  quiet: boolean;
  alloc: boolean;
  alloc_evict: boolean;
  evict_handshake: boolean;
  evict_rsp_valid: boolean;
  flush_response: boolean;
  mshr_evict_done: boolean;
  dirty0: boolean;
  dirty1: boolean;
  next_way: Way;
  entry: TagEntry;
  word_of_line: TagWord;
  merged: LineData;
  s: SetIndex;
  w: Way;
  i: CounterIndex;
  version: Version;
  refused: boolean;
begin
  n := cache;

  -- present requests
  sp_valid := commit_valid | (spill_count > 0 & !spill[spill_count - 1].sent);
  rf_valid := refill_valid & !refill_sent;
  pick_refill := rf_valid & (prefer_refill | !sp_valid);
  req_ready := !cache.request_valid & !cache.invalidate_pending & !cache.flush_pending & !sweeping();
  handshake := (sp_valid | rf_valid) & req_ready;

  -- combinational lookups
  hold := cache.install_valid;
  hit := cache.hit0 | cache.hit1;
  if cache.hit1 then hit_way := 1; else hit_way := 0; endif;
  quiet := !mshr_busy();
  look_busy := false;
  if cache.request_valid then
    for k: Mshr do
      if busy_entry(cache.mshr[k]) then
        if SET_LOCK & cache.mshr[k].set = cache.request_set then look_busy := true; endif;
      endif;
    endfor;
  endif;
  any_free := false;
  free_index := 0;
  for k := MSHRS - 1 to 0 by -1 do
    if !busy_entry(cache.mshr[k]) then any_free := true; free_index := k; endif;
  endfor;
  fill_pending := false;
  fill_index := 0;
  for k := MSHRS - 1 to 0 by -1 do
    if cache.mshr[k].need_fill then fill_pending := true; fill_index := k; endif;
  endfor;
  fill_load := fill_pending & (!cache.fill_valid | fill_ready);
  if cache.install_valid then
    assert cache.fill_count > 0 "install without a fill in order";
    install_index := cache.fill_order[0];
  endif;
  victim_way := 0;
  victim_dirty := false;
  if cache.phase = DECIDE | cache.phase = EVICT then
    if !cache.tag_word[0].valid then
      victim_way := 0;
    elsif !cache.tag_word[1].valid then
      victim_way := 1;
    else
      victim_way := cache.lru[cache.request_set];
    endif;
    victim_dirty := cache.tag_word[victim_way].valid & cache.tag_word[victim_way].dirty;
  endif;
  evict_handshake := cache.evict_valid & evict_ready;
  evict_rsp_valid := b != NO_RESPONSE;
  flush_response := evict_rsp_valid & cache.flush_outstanding != 0;
  mshr_evict_done := evict_rsp_valid & cache.flush_outstanding = 0;
  dirty0 := false;
  dirty1 := false;
  next_way := 0;
  if cache.phase = FLUSH_SCAN then
    dirty0 := cache.tag_word[0].valid & cache.tag_word[0].dirty;
    dirty1 := cache.tag_word[1].valid & cache.tag_word[1].dirty;
    if dirty0 then next_way := 0; else next_way := 1; endif;
  endif;

  -- drop read data not read in this cycle
  undefine n.tag_rdata;
  undefine n.data_rdata;

  -- SRAM ports: the install owns every SRAM in its cycle
  if cache.install_valid then
    s := cache.mshr[install_index].set;
    w := cache.mshr[install_index].way;
    if cache.install_err then
      empty_tag(entry);
    else
      entry.valid := true;
      entry.dirty := cache.mshr[install_index].write;
      entry.tag := cache.mshr[install_index].tag;
    endif;
    word_of_line[w] := entry;
    word_of_line[1 - w] := cache.mshr[install_index].keep;
    n.tag_sram[s] := word_of_line;
    -- the line is written also on an error, then left invalid by the tag write
    merged := cache.install_data;
    if cache.mshr[install_index].write then
      merged[cache.mshr[install_index].word] := cache.mshr[install_index].wdata;
    endif;
    n.data_sram[s][w] := merged;
  else
    switch cache.phase
    case IDLE:
      if cache.request_valid & !look_busy then
        n.tag_rdata := cache.tag_sram[cache.request_set];
      endif;
    case DECIDE:
      if hit then
        n.data_rdata[hit_way] := cache.data_sram[cache.request_set][hit_way];
      elsif victim_dirty then
        if any_free & !cache.evict_valid then
          n.data_rdata[victim_way] := cache.data_sram[cache.request_set][victim_way];
        endif;
      endif;
    case WRITE:
      word_of_line := cache.tag_word;
      word_of_line[hit_way].dirty := true;
      n.tag_sram[cache.request_set] := word_of_line;
      merged := cache.line;
      merged[cache.request_word] := cache.request_wdata;
      n.data_sram[cache.request_set][hit_way] := merged;
    case INVALIDATE:
      for x: Way do empty_tag(n.tag_sram[cache.sweep_set][x]); endfor;
    case FLUSH_TAG:
      n.tag_rdata := cache.tag_sram[cache.sweep_set];
    case FLUSH_SCAN:
      if dirty0 | dirty1 then
        if !cache.evict_valid then
          n.data_rdata[next_way] := cache.data_sram[cache.sweep_set][next_way];
        endif;
      else
        n.tag_sram[cache.sweep_set] := cache.tag_word;
      endif;
    else
    endswitch;
  endif;

  -- allocate a miss entry
  alloc := (cache.phase = DECIDE & !hit & !victim_dirty & any_free) | cache.phase = EVICT;
  alloc_evict := cache.phase = EVICT;
  if alloc then
    assert any_free "miss entry allocated while none is free";
    n.mshr[free_index].need_fill := true;
    n.mshr[free_index].wait_fill := false;
    n.mshr[free_index].wait_evict := alloc_evict;
    n.mshr[free_index].set := cache.request_set;
    n.mshr[free_index].tag := cache.request_tag;
    n.mshr[free_index].way := victim_way;
    n.mshr[free_index].keep := cache.tag_word[1 - victim_way];
    n.mshr[free_index].write := cache.request_write;
    n.mshr[free_index].word := cache.request_word;
    n.mshr[free_index].owner := cache.request_owner;
    if cache.request_write then
      n.mshr[free_index].wdata := cache.request_wdata;
    else
      undefine n.mshr[free_index].wdata;
    endif;
  endif;

  -- control sequence
  if command_invalidate then n.invalidate_pending := true; endif;
  if command_flush then n.flush_pending := true; endif;
  if handshake then n.request_valid := true; endif;
  switch cache.phase
  case IDLE:
    if cache.request_valid then
      if !look_busy & !hold then n.phase := LOOK; endif;
    elsif cache.invalidate_pending & quiet then
      n.invalidate_pending := false;
      n.sweep_set := 0;
      n.phase := INVALIDATE;
    elsif cache.flush_pending & quiet then
      n.flush_pending := false;
      n.sweep_set := 0;
      n.phase := FLUSH_TAG;
    endif;
  case LOOK:
    n.phase := DECIDE;
  case DECIDE:
    if hit then
      if !hold then n.phase := DATA; endif;
    elsif victim_dirty then
      if any_free & !cache.evict_valid & !hold then n.phase := EVICT; endif;
    elsif any_free then
      n.request_valid := false;
      n.phase := IDLE;
    endif;
  case DATA:
    if cache.request_write then n.phase := WRITE; else n.phase := RESPOND; endif;
  case RESPOND:
    if !hold then n.request_valid := false; n.phase := IDLE; endif;
  case WRITE:
    if !hold then n.request_valid := false; n.phase := IDLE; endif;
  case EVICT:
    n.request_valid := false;
    n.phase := IDLE;
  case INVALIDATE:
    if cache.sweep_set = SETS - 1 then n.phase := IDLE; else n.sweep_set := cache.sweep_set + 1; endif;
  case FLUSH_TAG:
    n.phase := FLUSH_LOOK;
  case FLUSH_LOOK:
    n.phase := FLUSH_SCAN;
  case FLUSH_SCAN:
    if dirty0 | dirty1 then
      if !cache.evict_valid then n.phase := FLUSH_COPY; endif;
    elsif cache.sweep_set = SETS - 1 then
      n.phase := FLUSH_DRAIN;
    else
      n.sweep_set := cache.sweep_set + 1;
      n.phase := FLUSH_TAG;
    endif;
  case FLUSH_COPY:
    n.phase := FLUSH_SCAN;
  case FLUSH_DRAIN:
    if !cache.evict_valid & cache.flush_outstanding = 0 then n.phase := IDLE; endif;
  endswitch;

  -- capture request
  if handshake then
    if pick_refill then
      n.request_write := false;
      n.request_owner := REFILL_UNIT;
      i := refill_counter;
      undefine n.request_wdata;
    elsif commit_valid then
      n.request_write := true;
      n.request_owner := SPILL_UNIT;
      i := commit_counter;
      n.request_wdata := commit_version;
    else
      n.request_write := false;
      n.request_owner := SPILL_UNIT;
      i := spill[spill_count - 1].counter;
      undefine n.request_wdata;
    endif;
    n.request_set := counter_set(i);
    n.request_tag := counter_tag(i);
    n.request_word := counter_word(i);
  endif;

  -- capture tag word and compare
  if cache.phase = LOOK then
    n.tag_word := cache.tag_rdata;
    n.hit0 := cache.tag_rdata[0].valid & cache.tag_rdata[0].tag = cache.request_tag;
    n.hit1 := cache.tag_rdata[1].valid & cache.tag_rdata[1].tag = cache.request_tag;
  endif;
  if cache.phase = FLUSH_LOOK then
    n.tag_word := cache.tag_rdata;
  endif;
  if cache.phase = FLUSH_SCAN & (dirty0 | dirty1) & !cache.evict_valid then
    n.flush_way := next_way;
    n.tag_word[next_way].dirty := false;
  endif;

  -- capture hit line
  if cache.phase = DATA then
    n.line := cache.data_rdata[hit_way];
  endif;

  -- update LRU
  if cache.install_valid & !cache.install_err then
    n.lru[cache.mshr[install_index].set] := 1 - cache.mshr[install_index].way;
  elsif cache.phase = DECIDE & hit & !hold then
    n.lru[cache.request_set] := 1 - hit_way;
  endif;

  -- register fill response
  n.install_valid := r != NO_RESPONSE;
  if r != NO_RESPONSE then
    assert fill_count > 0 "fill response without a fill";
    n.install_err := r = RESPONSE_ERROR;
    if r = RESPONSE_OKAY then
      n.install_data := memory[fills[0].set][fills[0].tag];
    else
      undefine n.install_data;
    endif;
  else
    undefine n.install_err;
    undefine n.install_data;
  endif;

  -- read and commit answers
  n.rsp_valid := (cache.phase = RESPOND | cache.phase = WRITE) & !hold;
  if cache.install_valid then
    n.rsp_valid := true;
  endif;
  if cache.install_valid then
    n.rsp_write := cache.mshr[install_index].write;
    n.rsp_owner := cache.mshr[install_index].owner;
    n.rsp_err := cache.install_err;
    if cache.install_err | cache.mshr[install_index].write then
      undefine n.rsp_data;
    else
      n.rsp_data := cache.install_data[cache.mshr[install_index].word];
    endif;
  elsif cache.phase = RESPOND | cache.phase = WRITE then
    n.rsp_write := cache.request_write;
    n.rsp_owner := cache.request_owner;
    if cache.request_write then
      undefine n.rsp_data;
    else
      n.rsp_data := cache.line[cache.request_word];
    endif;
    n.rsp_err := false;
  endif;
  if !n.rsp_valid then
    undefine n.rsp_write;
    undefine n.rsp_owner;
    undefine n.rsp_data;
    undefine n.rsp_err;
  endif;

  -- eviction register
  if cache.phase = EVICT | cache.phase = FLUSH_COPY then
    n.evict_valid := true;
  elsif evict_ready then
    n.evict_valid := false;
  endif;
  if cache.phase = EVICT then
    n.evict_set := cache.request_set;
    n.evict_tag := cache.tag_word[victim_way].tag;
    n.evict_data := cache.data_rdata[victim_way];
    n.evict_flush := false;
    n.evict_owner := free_index;
  endif;
  if cache.phase = FLUSH_COPY then
    n.evict_set := cache.sweep_set;
    n.evict_tag := cache.tag_word[cache.flush_way].tag;
    n.evict_data := cache.data_rdata[cache.flush_way];
    n.evict_flush := true;
    n.evict_owner := 0;
  endif;
  if !n.evict_valid then
    undefine n.evict_set;
    undefine n.evict_tag;
    undefine n.evict_data;
    undefine n.evict_flush;
    undefine n.evict_owner;
  endif;

  -- count flush write-backs without a response
  if evict_handshake & cache.evict_flush then
    n.flush_outstanding := n.flush_outstanding + 1;
  endif;
  if flush_response then
    n.flush_outstanding := n.flush_outstanding - 1;
  endif;

  -- error pulses
  n.err_wb := evict_rsp_valid & b = RESPONSE_ERROR;
  n.err_fill := cache.install_valid & cache.install_err;

  -- miss table: fill issue, install, eviction response
  if fill_load then
    n.mshr[fill_index].need_fill := false;
    n.mshr[fill_index].wait_fill := true;
    n.fill_valid := true;
    n.fill_set := cache.mshr[fill_index].set;
    n.fill_tag := cache.mshr[fill_index].tag;
    assert n.fill_count < MSHRS "fill order overflow";
    n.fill_order[n.fill_count] := fill_index;
    n.fill_count := n.fill_count + 1;
  elsif fill_ready then
    n.fill_valid := false;
  endif;
  if cache.install_valid then
    n.mshr[install_index].wait_fill := false;
    for k := 0 to MSHRS - 1 do
      if k + 1 < n.fill_count then n.fill_order[k] := n.fill_order[k + 1]; endif;
    endfor;
    n.fill_count := n.fill_count - 1;
    undefine n.fill_order[n.fill_count];
  endif;
  if evict_handshake & !cache.evict_flush then
    assert n.evict_count < MSHRS "eviction order overflow";
    n.evict_order[n.evict_count] := cache.evict_owner;
    n.evict_count := n.evict_count + 1;
  endif;
  if mshr_evict_done then
    assert cache.evict_count > 0 "eviction response without an eviction";
    n.mshr[cache.evict_order[0]].wait_evict := false;
    for k := 0 to MSHRS - 1 do
      if k + 1 < n.evict_count then n.evict_order[k] := n.evict_order[k + 1]; endif;
    endfor;
    n.evict_count := n.evict_count - 1;
    undefine n.evict_order[n.evict_count];
  endif;
  for k: Mshr do
    if !busy_entry(n.mshr[k]) then clear_entry(n.mshr[k]); endif;
  endfor;
  if !n.fill_valid then
    undefine n.fill_set;
    undefine n.fill_tag;
  endif;
  if n.phase = IDLE & !n.request_valid then
    undefine n.request_write;
    undefine n.request_set;
    undefine n.request_tag;
    undefine n.request_word;
    undefine n.request_wdata;
    undefine n.request_owner;
  endif;
  if n.phase = IDLE | n.phase = LOOK | n.phase = INVALIDATE | n.phase = FLUSH_TAG | n.phase = FLUSH_LOOK then
    undefine n.tag_word;
    n.hit0 := false;
    n.hit1 := false;
    undefine n.flush_way;
  endif;
  if n.phase != RESPOND & n.phase != WRITE then
    undefine n.line;
  endif;
  if n.phase != INVALIDATE & n.phase != FLUSH_TAG & n.phase != FLUSH_LOOK & n.phase != FLUSH_SCAN
     & n.phase != FLUSH_COPY then
    n.sweep_set := 0;
  endif;

  -- AXI ID 1: read and write channels
  if cache.fill_valid & fill_ready then
    assert fill_count < AXI_DEPTH "fill channel overflow";
    fills[fill_count].set := cache.fill_set;
    fills[fill_count].tag := cache.fill_tag;
    fill_count := fill_count + 1;
  endif;
  if r != NO_RESPONSE then
    for k := 0 to AXI_DEPTH - 1 do
      if k + 1 < fill_count then fills[k] := fills[k + 1]; endif;
    endfor;
    fill_count := fill_count - 1;
    undefine fills[fill_count];
  endif;
  if b != NO_RESPONSE then
    assert write_count > 0 "write response without a write";
    if b = RESPONSE_OKAY then
      memory[writes[0].set][writes[0].tag] := writes[0].data;
    endif;
    for k := 0 to AXI_DEPTH - 1 do
      if k + 1 < write_count then writes[k] := writes[k + 1]; endif;
    endfor;
    write_count := write_count - 1;
    undefine writes[write_count];
  endif;
  if evict_handshake then
    assert write_count < AXI_DEPTH "write channel overflow";
    writes[write_count].set := cache.evict_set;
    writes[write_count].tag := cache.evict_tag;
    writes[write_count].data := cache.evict_data;
    write_count := write_count + 1;
  endif;
  if r = RESPONSE_ERROR | b = RESPONSE_ERROR then
    errors_left := errors_left - 1;
    error_seen := true;
  endif;

  -- requesters: handshake
  if handshake then
    prefer_refill := !pick_refill;
    if pick_refill then
      refill_sent := true;
    elsif commit_valid then
      logical[commit_counter] := commit_version;
      commit_valid := false;
      commit_waiting := true;
    else
      spill[spill_count - 1].sent := true;
    endif;
  endif;

  -- requesters: read response of the previous edge
  if cache.rsp_valid & cache.rsp_write then
    -- a commit answer: the word is in its line, or with an error it was dropped after a failed fill
    if cache.rsp_owner != SPILL_UNIT | !commit_waiting then
      error "commit answer that the spill unit does not expect";
    endif;
    if cache.rsp_err & !error_seen then
      error "commit answered with an error without an AXI error";
    endif;
    commit_waiting := false;
    undefine commit_counter;
    undefine commit_version;
  elsif cache.rsp_valid then
    if cache.rsp_owner = REFILL_UNIT then
      if !refill_valid | !refill_sent then
        error "counter response to a refill unit that does not expect one";
      endif;
      if !cache.rsp_err & !error_seen then
        if cache.rsp_data != logical[refill_counter] then
          error "refill reads a counter other than the last committed value";
        endif;
      endif;
      refill_valid := false;
      refill_sent := false;
      undefine refill_counter;
    else
      if spill_count = 0 then
        error "counter response to a spill unit that does not expect one";
      endif;
      if !spill[spill_count - 1].sent | spill[spill_count - 1].answered then
        error "counter response to a spill unit that does not expect one";
      endif;
      refused := blocked | cache.rsp_err;
      if !refused then
        if spill[spill_count - 1].counter = tracked & cache.rsp_data = VERSION_MAX then
          refused := true;
        elsif cache.rsp_data != logical[spill[spill_count - 1].counter] then
          error "spill reads a stale counter: a version would be used twice";
        endif;
      endif;
      if refused then
        -- the refused spill still completes, so its token leaves
        spill_count := spill_count - 1;
        undefine spill[spill_count];
      else
        spill[spill_count - 1].answered := true;
        if spill[spill_count - 1].counter = tracked then
          spill[spill_count - 1].version := cache.rsp_data + 1;
        else
          spill[spill_count - 1].version := cache.rsp_data;
        endif;
      endif;
    endif;
  endif;

  -- spill block register
  if cache.err_wb | cache.err_fill then
    blocked := true;
  endif;

  -- commands end
  if command_active & !command_invalidate & !command_flush & !cache_busy() then
    if flush_check then
      flush_check := false;
      for x: CounterIndex do
        if !error_seen & memory[counter_set(x)][counter_tag(x)][counter_word(x)] != logical[x] then
          error "flush ends with a counter not written back";
        endif;
      endfor;
      for x: SetIndex do
        for y: Way do
          if cache.tag_sram[x][y].valid & cache.tag_sram[x][y].dirty then
            error "flush ends with a dirty line";
          endif;
        endfor;
      endfor;
    endif;
    command_active := false;
  endif;
  command_invalidate := false;
  command_flush := false;

  cache := n;
end;


-- start state: the invalidate sweep runs after reset

ruleset t: CounterIndex do
startstate "reset"
  tracked := t;
  cache.phase := INVALIDATE;
  cache.request_valid := false;
  cache.hit0 := false;
  cache.hit1 := false;
  cache.sweep_set := 0;
  -- the LRU flops have no reset
  undefine cache.lru;
  cache.invalidate_pending := false;
  cache.flush_pending := false;
  cache.flush_outstanding := 0;
  cache.evict_valid := false;
  cache.install_valid := false;
  cache.rsp_valid := false;
  cache.err_wb := false;
  cache.err_fill := false;
  for k: Mshr do clear_entry(cache.mshr[k]); endfor;
  cache.fill_count := 0;
  cache.evict_count := 0;
  cache.fill_valid := false;
  fill_count := 0;
  write_count := 0;
  for x: SetIndex do
    for y: TagIndex do
      for z: Word do memory[x][y][z] := 0; endfor;
    endfor;
  endfor;
  spill_count := 0;
  commit_valid := false;
  commit_waiting := false;
  refill_valid := false;
  refill_sent := false;
  prefer_refill := false;
  blocked := false;
  command_invalidate := false;
  command_flush := false;
  for x: CounterIndex do logical[x] := 0; endfor;
  errors_left := ERRORS;
  error_seen := false;
  command_active := false;
  flush_check := false;
endstartstate;
endruleset;


-- clock edge with every choice of the AXI peer

ruleset fill_ready: boolean; evict_ready: boolean; r: Response; b: Response do
  rule "clock"
    (r = NO_RESPONSE | fill_count > 0) & (b = NO_RESPONSE | write_count > 0)
    & ((r != RESPONSE_ERROR & b != RESPONSE_ERROR) | errors_left > 0)
    & !(r = RESPONSE_ERROR & b = RESPONSE_ERROR)
  ==>
  begin
    clock(fill_ready, evict_ready, r, b);
  endrule;
endruleset;


-- requesters, between edges

ruleset i: CounterIndex do
  rule "spill unit asks for a counter"
    !command_active & spill_count < SPILL_TOKENS & !spill_holds(i)
    & !(refill_valid & refill_counter = i)
    & (spill_count = 0 | spill[spill_count - 1].answered)
  ==>
  begin
    -- the newest token sits at the top, the oldest at index 0
    spill[spill_count].counter := i;
    spill[spill_count].sent := false;
    spill[spill_count].answered := false;
    undefine spill[spill_count].version;
    spill_count := spill_count + 1;
  endrule;
endruleset;

ruleset good: boolean do
  rule "spill packet ends"
    spill_count > 0 & !commit_valid & !commit_waiting & spill[0].answered
  ==>
  begin
    -- a good packet commits, a FRAME packet leaves the counter as it was
    if good then
      commit_valid := true;
      commit_counter := spill[0].counter;
      commit_version := spill[0].version;
    endif;
    for k := 0 to SPILL_TOKENS - 1 do
      if k + 1 < spill_count then spill[k] := spill[k + 1]; endif;
    endfor;
    spill_count := spill_count - 1;
    undefine spill[spill_count];
  endrule;
endruleset;

ruleset i: CounterIndex do
  rule "refill unit asks for a counter"
    !command_active & !refill_valid & !spill_holds(i)
  ==>
  begin
    refill_valid := true;
    refill_sent := false;
    refill_counter := i;
  endrule;
endruleset;

rule "software loads a key"
  !command_active & requesters_quiet() & !cache_busy() & !cache.rsp_valid
==>
begin
  -- the counters fall back to memory without write-back
  command_invalidate := true;
  command_active := true;
  blocked := false;
  error_seen := false;
  for x: CounterIndex do
    logical[x] := memory[counter_set(x)][counter_tag(x)][counter_word(x)];
  endfor;
endrule;

rule "software flushes"
  !command_active & requesters_quiet() & !cache_busy() & !cache.rsp_valid
==>
begin
  command_flush := true;
  command_active := true;
  flush_check := true;
endrule;


-- checks

invariant "one miss entry a set"
  forall x: Mshr do
    forall y: Mshr do
      (x != y & busy_entry(cache.mshr[x]) & busy_entry(cache.mshr[y])) -> cache.mshr[x].set != cache.mshr[y].set
    endforall
  endforall;

invariant "a counter in memory never runs ahead of the committed value"
  error_seen | forall x: CounterIndex do
    memory[counter_set(x)][counter_tag(x)][counter_word(x)] <= logical[x]
  endforall;

