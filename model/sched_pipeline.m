const
  STREAMS: 2;                  -- streams 0 and 1 share cache 0
  SENONES: 2;                  -- IDs A and B, one cache index, different tags
  FRAMES: 2;                   -- frames per stream before the core is reset
  LIST_MAX: 2;                 -- IDs in one list
  ENTRIES: 2;                  -- tracker entries
  FILL_DELAY: 3;               -- cycles from the cache read to the tracker check
  FIFO_DEPTH: 2;               -- score FIFO
  FILLS: 2;                    -- fill queue
  REPLAYS: STREAMS * LIST_MAX; -- replay records, weak rule only

  -- Free rule.
  --   0 as specified
  --   1 replay count read once at completion, entry freed at completion
  --   2 as specified, but a merge in the cycle of the free is not seen
  --   3 as specified, and the entry also waits while an older lookup of its senone is in the pipeline
  FREE_RULE: 0;

  READ_ERRORS: true;           -- done_error may be set
  ERRORS_WAIT_FOR_FILL: false; -- an errored senone, which is never cached, is held until its fill
  CHECK_REFETCH: false;        -- every lookup that read before the fill passes the tracker check before the free

type
  stream_t: scalarset(STREAMS);
  senone_t: scalarset(SENONES);
  epoch_t: 0..FRAMES;
  count_t: 0..LIST_MAX;
  entry_t: 0..ENTRIES-1;
  stage_t: 1..FILL_DELAY;
  age_t: 0..FILL_DELAY;
  fifo_slot_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fill_slot_t: 0..FILLS-1;
  fill_count_t: 0..FILLS;
  tally_t: 0..8;
  replay_t: 0..REPLAYS-1;
  phase_t: enum { IDLE, CODE, SCORE, DRAIN };
  action_t: enum { NOTHING, HIT, MERGE, ALLOCATE, STALL };

  done_t: 0..ENTRIES*2;                -- 0 for none, else entry and done_error

  stream_r: record
    phase: phase_t;
    epoch: epoch_t;
    features: epoch_t;          -- frame held in the register file rows
    codeword: boolean;          -- coarse pass done for this frame
    last_in: boolean;
    accepted: count_t;
    sent: count_t;
    requested: array [senone_t] of count_t;
    answered: array [senone_t] of count_t;
    tlast_sent: boolean;
  end;

  lookup_r: record
    valid: boolean;
    stream: stream_t;
    senone: senone_t;
    hit: boolean;
    score: epoch_t;             -- frame of the features behind a cached score
    early: boolean;             -- read the cache before the fill of its senone
  end;

  entry_r: record
    live: boolean;
    stream: stream_t;
    senone: senone_t;
    epoch: epoch_t;
    count: count_t;             -- requests held, counted live
    replayed: count_t;
    done: boolean;
    read_error: boolean;
    filled: boolean;            -- fill written, or completed with an error
    age: age_t;                 -- cycles since filled
    score: epoch_t;
  end;

  line_r: record
    valid: boolean;
    tag: senone_t;
    epoch: epoch_t;
    score: epoch_t;
  end;

  fill_r: record
    stream: stream_t;
    senone: senone_t;
    epoch: epoch_t;
    score: epoch_t;
    entry: entry_t;
  end;

  replay_r: record
    valid: boolean;
    stream: stream_t;
    senone: senone_t;
    remaining: count_t;
    score: epoch_t;
    read_error: boolean;
  end;

  score_beat_r: record
    stream: stream_t;
    senone: senone_t;
    score: epoch_t;
    read_error: boolean;
  end;

var
  streams: array [stream_t] of stream_r;
  waiting: lookup_r;                       -- ID taken by sen_, cache read not yet issued
  stages: array [stage_t] of lookup_r;     -- read data in stage 1, tracker check in the last
  tracker: array [entry_t] of entry_r;
  cache: array [stream_t] of line_r;       -- index {stream[0], id[9:0]} of cache 0
  fills: array [fill_slot_t] of fill_r;
  fill_count: fill_count_t;
  replays: array [replay_t] of replay_r;
  fifo: array [fifo_slot_t] of score_beat_r;
  fifo_count: fifo_count_t;

-- READY VECTORS AND STREAM EVENTS

function sen_ready(s: stream_t): boolean;
begin
  return streams[s].phase = CODE | streams[s].phase = SCORE;
end;

-- TRACKER QUERIES

function matches(e: entry_t; s: stream_t; x: senone_t): boolean;
begin
  return tracker[e].live & tracker[e].stream = s & tracker[e].senone = x;
end;

function match_exists(s: stream_t; x: senone_t): boolean;
begin
  return exists e: entry_t do matches(e, s, x) endexists;
end;

function free_exists(): boolean;
begin
  return exists e: entry_t do !tracker[e].live endexists;
end;

function head_action(): action_t;
var s: stream_t;
var x: senone_t;
begin
  if !stages[FILL_DELAY].valid then
    return NOTHING;
  endif;
  s := stages[FILL_DELAY].stream;
  x := stages[FILL_DELAY].senone;
  if stages[FILL_DELAY].hit then
    if fifo_count < FIFO_DEPTH then
      return HIT;
    endif;
    return STALL;
  endif;
  if match_exists(s, x) then
    return MERGE;
  endif;
  if free_exists() then
    return ALLOCATE;
  endif;
  return STALL;
end;

-- A fill has the cache port before a lookup, and a forced scrub cycle before both.
function reads(scrub: boolean): boolean;
begin
  return waiting.valid & head_action() != STALL & !scrub & fill_count = 0;
end;

function slot_frees(scrub: boolean): boolean;
begin
  return !waiting.valid | reads(scrub);
end;

function completes(e: entry_t): boolean;
begin
  return tracker[e].live & !tracker[e].done & streams[tracker[e].stream].codeword;
end;

function early_lookup(s: stream_t; x: senone_t): boolean;
begin
  return exists i: stage_t do
    stages[i].valid & stages[i].stream = s & stages[i].senone = x & stages[i].early
  endexists;
end;

function frees(e: entry_t; action: action_t; target: entry_t): boolean;
begin
  if FREE_RULE = 1 then
    return false;
  endif;
  if !(tracker[e].live & tracker[e].done & tracker[e].filled) then
    return false;
  endif;
  if tracker[e].age < FILL_DELAY | tracker[e].replayed != tracker[e].count then
    return false;
  endif;
  if FREE_RULE != 2 & action = MERGE & target = e then
    return false;
  endif;
  if FREE_RULE = 3 & early_lookup(tracker[e].stream, tracker[e].senone) then
    return false;
  endif;
  return true;
end;

-- OUTSTANDING REQUESTS

function in_pipeline(s: stream_t; x: senone_t): tally_t;
var n: tally_t;
begin
  n := 0;
  if waiting.valid & waiting.stream = s & waiting.senone = x then
    n := n + 1;
  endif;
  for i: stage_t do
    if stages[i].valid & stages[i].stream = s & stages[i].senone = x then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held(s: stream_t; x: senone_t): tally_t;
var n: tally_t;
begin
  n := 0;
  for e: entry_t do
    if matches(e, s, x) then
      n := n + tracker[e].count - tracker[e].replayed;
    endif;
  endfor;
  for r: replay_t do
    if replays[r].valid & replays[r].stream = s & replays[r].senone = x then
      n := n + replays[r].remaining;
    endif;
  endfor;
  for i: fifo_slot_t do
    if i < fifo_count & fifo[i].stream = s & fifo[i].senone = x then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- UPDATES

procedure mark_early(s: stream_t; x: senone_t);
begin
  if !CHECK_REFETCH & FREE_RULE != 3 then
    return;
  endif;
  for i: stage_t do
    if stages[i].valid & stages[i].stream = s & stages[i].senone = x & !stages[i].hit then
      stages[i].early := true;
    endif;
  endfor;
end;

procedure push_score(s: stream_t; x: senone_t; score: epoch_t; read_error: boolean);
begin
  assert fifo_count < FIFO_DEPTH "score FIFO overflow";
  fifo[fifo_count].stream := s;
  fifo[fifo_count].senone := x;
  fifo[fifo_count].score := score;
  fifo[fifo_count].read_error := read_error;
  fifo_count := fifo_count + 1;
end;

procedure send_score();
var s: stream_t;
var x: senone_t;
var tlast: boolean;
var complete: boolean;
begin
  s := fifo[0].stream;
  x := fifo[0].senone;
  assert streams[s].answered[x] < streams[s].requested[x] "score beat for an ID already answered";
  assert fifo[0].score = streams[s].epoch "score computed with another frame's features";
  assert !streams[s].tlast_sent "score beat after score_tlast";

  tlast := streams[s].last_in & streams[s].sent + 1 = streams[s].accepted;
  streams[s].sent := streams[s].sent + 1;
  streams[s].answered[x] := streams[s].answered[x] + 1;
  complete := streams[s].last_in;
  for y: senone_t do
    if streams[s].answered[y] != streams[s].requested[y] then
      complete := false;
    endif;
  endfor;
  assert tlast = complete "score_tlast not on the frame's last score";
  streams[s].tlast_sent := tlast;

  for i: fifo_slot_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i+1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure write_fill();
var s: stream_t;
var x: senone_t;
var e: entry_t;
begin
  s := fills[0].stream;
  x := fills[0].senone;
  cache[s].valid := true;
  cache[s].tag := x;
  cache[s].epoch := fills[0].epoch;
  cache[s].score := fills[0].score;
  if FREE_RULE != 1 then
    e := fills[0].entry;
    assert matches(e, s, x) "fill for an entry that was freed";
    tracker[e].filled := true;
    tracker[e].age := 1;
  endif;
  mark_early(s, x);

  for i: fill_slot_t do
    if i < fill_count - 1 then
      fills[i] := fills[i+1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
end;

procedure queue_fill(e: entry_t);
begin
  assert fill_count < FILLS "fill queue overflow";
  fills[fill_count].stream := tracker[e].stream;
  fills[fill_count].senone := tracker[e].senone;
  fills[fill_count].epoch := tracker[e].epoch;
  fills[fill_count].score := tracker[e].score;
  if FREE_RULE != 1 then
    fills[fill_count].entry := e;
  endif;
  fill_count := fill_count + 1;
end;

procedure release(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].live := false;
end;

procedure clear_frame(s: stream_t);
begin
  streams[s].last_in := false;
  streams[s].accepted := 0;
  streams[s].sent := 0;
  streams[s].tlast_sent := false;
  for x: senone_t do
    streams[s].requested[x] := 0;
    streams[s].answered[x] := 0;
  endfor;
end;

procedure reset_core();
begin
  for s: stream_t do
    streams[s].phase := IDLE;
    streams[s].epoch := 0;
    undefine streams[s].features;
    streams[s].codeword := false;
    clear_frame(s);
    undefine cache[s];
    cache[s].valid := false;
  endfor;
  undefine waiting;
  waiting.valid := false;
  for i: stage_t do
    undefine stages[i];
    stages[i].valid := false;
  endfor;
  for e: entry_t do
    release(e);
  endfor;
  undefine fills;
  fill_count := 0;
  for r: replay_t do
    undefine replays[r];
    replays[r].valid := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
end;

startstate "core out of reset"
  reset_core();
end;

-- CLOCK CYCLE

procedure clock(done: done_t; scrub: boolean; ready: boolean);
var action: action_t;
var target: entry_t;
var read: boolean;
var fill_now: boolean;
var finished: entry_t;
var finished_error: boolean;
var finished_count: count_t;
var finished_stream: stream_t;
var finished_senone: senone_t;
var replay_entry: entry_t;
var replay_record: replay_t;
var replay_now: boolean;
var free_now: array [entry_t] of boolean;
var leave: array [stream_t] of boolean;
var next_lookup: lookup_r;
var s: stream_t;
var x: senone_t;
var found: boolean;
begin
  -- Decisions from the state at the clock edge
  action := head_action();
  target := 0;
  if action = MERGE then
    for e: entry_t do
      if matches(e, stages[FILL_DELAY].stream, stages[FILL_DELAY].senone) then
        target := e;
      endif;
    endfor;
  elsif action = ALLOCATE then
    found := false;
    for e: entry_t do
      if !found & !tracker[e].live then
        target := e;
        found := true;
      endif;
    endfor;
  endif;
  read := reads(scrub);
  fill_now := fill_count > 0 & !scrub;

  if done > 0 then
    finished := (done - 1) / 2;
    finished_error := (done - 1) % 2 = 1;
    finished_count := tracker[finished].count;
    finished_stream := tracker[finished].stream;
    finished_senone := tracker[finished].senone;
  endif;

  -- The score FIFO takes one beat a cycle, and a hit goes before a replay beat.
  replay_now := false;
  if action != HIT & fifo_count < FIFO_DEPTH then
    if FREE_RULE = 1 then
      for r: replay_t do
        if !replay_now & replays[r].valid then
          replay_record := r;
          replay_now := true;
        endif;
      endfor;
    else
      for e: entry_t do
        if !replay_now & tracker[e].live & tracker[e].done & tracker[e].replayed < tracker[e].count then
          replay_entry := e;
          replay_now := true;
        endif;
      endfor;
    endif;
  endif;

  for e: entry_t do
    free_now[e] := frees(e, action, target);
  endfor;

  for t: stream_t do
    leave[t] := streams[t].phase = DRAIN & streams[t].last_in &
                streams[t].sent = streams[t].accepted &
                !(exists e: entry_t do tracker[e].live & tracker[e].stream = t endexists) &
                !(exists i: fill_slot_t do i < fill_count & fills[i].stream = t endexists);
  endfor;

  undefine next_lookup;
  next_lookup.valid := false;
  if read then
    s := waiting.stream;
    x := waiting.senone;
    next_lookup.valid := true;
    next_lookup.stream := s;
    next_lookup.senone := x;
    next_lookup.hit := cache[s].valid & cache[s].tag = x & cache[s].epoch = streams[s].epoch;
    if next_lookup.hit then
      next_lookup.score := cache[s].score;
    endif;
    next_lookup.early := false;
  endif;

  -- Ageing
  for e: entry_t do
    if tracker[e].live & tracker[e].done & tracker[e].filled & tracker[e].age < FILL_DELAY then
      tracker[e].age := tracker[e].age + 1;
    endif;
  endfor;

  -- Score port
  if ready then
    send_score();
  endif;

  -- Cache port
  if fill_now then
    write_fill();
  endif;

  -- Tracker check at the head of the pipeline
  if action = HIT then
    push_score(stages[FILL_DELAY].stream, stages[FILL_DELAY].senone, stages[FILL_DELAY].score, false);
  elsif action = MERGE then
    tracker[target].count := tracker[target].count + 1;
  elsif action = ALLOCATE then
    tracker[target].live := true;
    tracker[target].stream := stages[FILL_DELAY].stream;
    tracker[target].senone := stages[FILL_DELAY].senone;
    tracker[target].epoch := streams[stages[FILL_DELAY].stream].epoch;
    tracker[target].count := 1;
    tracker[target].replayed := 0;
    tracker[target].done := false;
    tracker[target].filled := false;
  endif;

  -- Replay beats
  if replay_now then
    if FREE_RULE = 1 then
      push_score(replays[replay_record].stream, replays[replay_record].senone,
                 replays[replay_record].score, replays[replay_record].read_error);
      replays[replay_record].remaining := replays[replay_record].remaining - 1;
      if replays[replay_record].remaining = 0 then
        undefine replays[replay_record];
        replays[replay_record].valid := false;
      endif;
    else
      push_score(tracker[replay_entry].stream, tracker[replay_entry].senone,
                 tracker[replay_entry].score, tracker[replay_entry].read_error);
      tracker[replay_entry].replayed := tracker[replay_entry].replayed + 1;
    endif;
  endif;

  -- Completion
  if done > 0 then
    tracker[finished].done := true;
    tracker[finished].read_error := finished_error;
    tracker[finished].score := streams[tracker[finished].stream].features;
    if !finished_error then
      queue_fill(finished);
    elsif !ERRORS_WAIT_FOR_FILL then
      tracker[finished].filled := true;
      tracker[finished].age := 1;
    endif;
    if FREE_RULE = 1 then
      found := false;
      for r: replay_t do
        if !found & !replays[r].valid then
          replays[r].valid := true;
          replays[r].stream := tracker[finished].stream;
          replays[r].senone := tracker[finished].senone;
          replays[r].remaining := finished_count;
          replays[r].score := tracker[finished].score;
          replays[r].read_error := finished_error;
          found := true;
        endif;
      endfor;
      assert found "replay records exhausted";
      release(finished);
    endif;
  endif;

  -- Free, after any merge of this cycle
  for e: entry_t do
    if free_now[e] then
      release(e);
    endif;
  endfor;

  -- Lookup pipeline
  if action != STALL then
    for i: stage_t do
      if i < FILL_DELAY then
        stages[FILL_DELAY - i + 1] := stages[FILL_DELAY - i];
      endif;
    endfor;
    stages[1] := next_lookup;
    if read then
      undefine waiting;
      waiting.valid := false;
    endif;
  endif;

  -- An errored result is never cached, so every lookup of its senone read so far has missed.
  if done > 0 & finished_error then
    mark_early(finished_stream, finished_senone);
  endif;

  -- Frame state
  for t: stream_t do
    if leave[t] then
      assert streams[t].tlast_sent "frame closed before its score_tlast";
      assert streams[t].codeword "frame closed before its coarse pass";
      streams[t].phase := IDLE;
      streams[t].epoch := streams[t].epoch + 1;
      undefine streams[t].features;
      streams[t].codeword := false;
      clear_frame(t);
    endif;
  endfor;
end;

procedure take_id(s: stream_t; x: senone_t; last: boolean);
begin
  waiting.valid := true;
  waiting.stream := s;
  waiting.senone := x;
  streams[s].accepted := streams[s].accepted + 1;
  streams[s].requested[x] := streams[s].requested[x] + 1;
  if last then
    streams[s].last_in := true;
    streams[s].phase := DRAIN;
  endif;
end;

-- A forced scrub cycle is taken only while fewer than FILLS fills wait, because forced
-- cycles come 256 apart and completions cannot fill the queue between them.
function clock_allowed(done: done_t; scrub: boolean; ready: boolean): boolean;
begin
  return (!ready | fifo_count > 0) &
         (done = 0 | (completes((done - 1) / 2) & (READ_ERRORS | (done - 1) % 2 = 0))) &
         (!scrub | (fill_count > 0 & fill_count < FILLS) | reads(false));
end;

-- The cycle's inputs are score_tready, a forced scrub cycle, done_valid with done_error,
-- and the ID that sen_ takes.  A feature frame or a coarse pass ends between two edges.

ruleset done: done_t; scrub: boolean; ready: boolean do
  rule "clk"
    clock_allowed(done, scrub, ready)
  ==>
  begin
    clock(done, scrub, ready);
  end;

  ruleset s: stream_t; x: senone_t; last: boolean do
    rule "clk, sen_ takes an ID"
      sen_ready(s) & (last | streams[s].accepted < LIST_MAX-1) &
      clock_allowed(done, scrub, ready) & slot_frees(scrub)
    ==>
    begin
      clock(done, scrub, ready);
      take_id(s, x, last);
    end;
  end;
end;

-- STREAM EVENTS

ruleset s: stream_t do
  rule "feature frame written"
    streams[s].phase = IDLE & streams[s].epoch < FRAMES
  ==>
  begin
    streams[s].phase := CODE;
    streams[s].features := streams[s].epoch;
    streams[s].codeword := false;
  end;

  rule "coarse pass chooses the codeword"
    (streams[s].phase = CODE | streams[s].phase = DRAIN) & !streams[s].codeword
  ==>
  begin
    streams[s].codeword := true;
    if streams[s].phase = CODE then
      streams[s].phase := SCORE;
    endif;
  end;
end;

-- END OF RUN

rule "core reset after the last frames"
  !waiting.valid & fill_count = 0 & fifo_count = 0 &
  (forall i: stage_t do !stages[i].valid endforall) &
  (forall e: entry_t do !tracker[e].live endforall) &
  (forall r: replay_t do !replays[r].valid endforall) &
  (forall s: stream_t do streams[s].phase = IDLE & streams[s].epoch = FRAMES endforall)
==>
begin
  reset_core();
end;

-- INVARIANTS

invariant "every accepted ID is answered exactly once"
  forall s: stream_t do forall x: senone_t do
    streams[s].requested[x] - streams[s].answered[x] = in_pipeline(s, x) + held(s, x)
  endforall endforall;

invariant "lookup that read before the fill is left behind a freed entry"
  !CHECK_REFETCH |
  forall i: stage_t do
    (stages[i].valid & stages[i].early) -> match_exists(stages[i].stream, stages[i].senone)
  endforall;

-- COVERAGE

cover "hit at the tracker check"
  stages[FILL_DELAY].valid & stages[FILL_DELAY].hit;

cover "miss waits for a free entry"
  stages[FILL_DELAY].valid & head_action() = STALL & !stages[FILL_DELAY].hit;

cover "merge into a completed entry"
  head_action() = MERGE &
  exists e: entry_t do
    matches(e, stages[FILL_DELAY].stream, stages[FILL_DELAY].senone) & tracker[e].done
  endexists;

cover "merge in the cycle the entry could be freed"
  head_action() = MERGE &
  exists e: entry_t do
    matches(e, stages[FILL_DELAY].stream, stages[FILL_DELAY].senone) &
    tracker[e].done & tracker[e].filled & tracker[e].age = FILL_DELAY &
    tracker[e].replayed = tracker[e].count
  endexists;

cover "same ID of both streams in two entries"
  exists e: entry_t do exists f: entry_t do
    tracker[e].live & tracker[f].live & tracker[e].stream != tracker[f].stream &
    tracker[e].senone = tracker[f].senone
  endexists endexists;

cover "lookup waits behind a fill"
  waiting.valid & fill_count > 0;

cover "miss on a line holding the other ID of this frame"
  exists i: stage_t do
    stages[i].valid & !stages[i].hit & cache[stages[i].stream].valid &
    cache[stages[i].stream].tag != stages[i].senone &
    cache[stages[i].stream].epoch = streams[stages[i].stream].epoch
  endexists;

cover "line of an earlier frame during a frame"
  exists s: stream_t do
    streams[s].phase != IDLE & cache[s].valid & cache[s].epoch != streams[s].epoch
  endexists;

cover "list ends before the coarse pass"
  exists s: stream_t do streams[s].phase = DRAIN & !streams[s].codeword endexists;

cover "errored score in the score FIFO"
  exists i: fifo_slot_t do i < fifo_count & fifo[i].read_error endexists;

cover "score FIFO full"
  fifo_count = FIFO_DEPTH;
