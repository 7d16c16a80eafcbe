const
  STREAMS: 2;
  SENONES: 2;                  -- IDs A and B
  FRAMES: 2;                   -- frames per stream before the core is reset
  LIST_MAX: 2;                 -- IDs in one list
  FEAT_BEATS: 2;               -- the first and the last beat of a feature frame
  ENTRIES: 2;                  -- tracker entries
  SLOTS: STREAMS * LIST_MAX;   -- lookup queue and score FIFO

  -- Fault switches, both false for the rule as specified.
  DRAIN_IGNORES_COUNT: false;  -- leave DRAIN without scores sent = IDs accepted
  DRAIN_IGNORES_TRACKER: false; -- leave DRAIN with a tracker entry of the stream

type
  stream_t: 0..STREAMS-1;
  senone_t: 0..SENONES-1;
  epoch_t: 0..FRAMES;
  count_t: 0..LIST_MAX;
  beat_t: 0..FEAT_BEATS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  occupancy_t: 0..SLOTS;
  phase_t: enum { IDLE, LOAD, CODE, SCORE, DRAIN };

  stream_r: record
    phase: phase_t;
    epoch: epoch_t;
    beats: beat_t;              -- feature beats taken, LOAD only
    features: epoch_t;          -- frame held in the register file rows
    codeword: boolean;          -- coarse pass done for this frame
    last_in: boolean;
    accepted: count_t;
    sent: count_t;
    requested: array [senone_t] of count_t;
    answered: array [senone_t] of count_t;
    tlast_sent: boolean;
  end;

  front_r: record
    frames: 0..FRAMES;          -- feature frames still to send
    beat: beat_t;               -- next beat of the frame
  end;

  feat_beat_r: record
    valid: boolean;
    stream: stream_t;
    beat: beat_t;
  end;

  sen_beat_r: record
    valid: boolean;
    stream: stream_t;
    senone: senone_t;
    last: boolean;
  end;

  request_r: record
    stream: stream_t;
    senone: senone_t;
  end;

  entry_r: record
    live: boolean;
    stream: stream_t;
    senone: senone_t;
    epoch: epoch_t;
    count: count_t;             -- requests held, counted live
    replayed: count_t;
    done: boolean;
    filled: boolean;
    score: epoch_t;             -- frame of the features the score was computed with
  end;

  line_r: record
    valid: boolean;
    epoch: epoch_t;
    score: epoch_t;
  end;

  score_beat_r: record
    stream: stream_t;
    senone: senone_t;
    score: epoch_t;
  end;

var
  streams: array [stream_t] of stream_r;
  front: array [stream_t] of front_r;
  decoder: array [stream_t] of count_t;   -- IDs offered in the current list
  feat_head: feat_beat_r;
  sen_head: sen_beat_r;
  queue: array [slot_t] of request_r;
  queue_count: occupancy_t;
  tracker: array [entry_t] of entry_r;
  cache: array [stream_t] of array [senone_t] of line_r;
  fifo: array [slot_t] of score_beat_r;
  fifo_count: occupancy_t;

-- READY VECTORS

function feat_ready(s: stream_t): boolean;
begin
  return streams[s].phase = IDLE | streams[s].phase = LOAD;
end;

function sen_ready(s: stream_t): boolean;
begin
  return streams[s].phase = CODE | streams[s].phase = SCORE;
end;

-- HELPERS

function entry_of(s: stream_t; x: senone_t): boolean;
begin
  for e: entry_t do
    if tracker[e].live & tracker[e].stream = s & tracker[e].senone = x then
      return true;
    endif;
  endfor;
  return false;
end;

function stream_has_entry(s: stream_t): boolean;
begin
  for e: entry_t do
    if tracker[e].live & tracker[e].stream = s then
      return true;
    endif;
  endfor;
  return false;
end;

function stream_has_fill(s: stream_t): boolean;
begin
  for e: entry_t do
    if tracker[e].live & tracker[e].stream = s & tracker[e].done & !tracker[e].filled then
      return true;
    endif;
  endfor;
  return false;
end;

function free_entry(): boolean;
begin
  for e: entry_t do
    if !tracker[e].live then
      return true;
    endif;
  endfor;
  return false;
end;

function hit(s: stream_t; x: senone_t): boolean;
begin
  return cache[s][x].valid & cache[s][x].epoch = streams[s].epoch;
end;

procedure push_score(s: stream_t; x: senone_t; score: epoch_t);
begin
  assert fifo_count < SLOTS "score FIFO overflow";
  fifo[fifo_count].stream := s;
  fifo[fifo_count].senone := x;
  fifo[fifo_count].score := score;
  fifo_count := fifo_count + 1;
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
    undefine streams[s].beats;
    undefine streams[s].features;
    streams[s].codeword := false;
    clear_frame(s);
    front[s].frames := FRAMES;
    front[s].beat := 0;
    decoder[s] := 0;
    for x: senone_t do
      cache[s][x].valid := false;
      undefine cache[s][x].epoch;
      undefine cache[s][x].score;
    endfor;
  endfor;
  undefine feat_head;
  feat_head.valid := false;
  undefine sen_head;
  sen_head.valid := false;
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].live := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
end;

startstate "core out of reset"
  reset_core();
end;

-- FRONT END

ruleset s: stream_t do
  rule "front end offers a feature beat"
    !feat_head.valid & front[s].frames > 0 & feat_ready(s)
  ==>
  begin
    feat_head.valid := true;
    feat_head.stream := s;
    feat_head.beat := front[s].beat;
    if front[s].beat = FEAT_BEATS-1 then
      front[s].frames := front[s].frames - 1;
      front[s].beat := 0;
    else
      front[s].beat := front[s].beat + 1;
    endif;
  end;
end;

-- FEATURE PORT

rule "feat_ takes a beat"
  feat_head.valid
==>
var s: stream_t;
var position: beat_t;
begin
  s := feat_head.stream;
  assert feat_ready(s) "feature beat for a stream that takes none";
  if streams[s].phase = IDLE then
    position := 0;
  else
    position := streams[s].beats;
  endif;
  assert feat_head.beat = position "feature beat out of place";

  -- The rows are overwritten from the first beat on.
  undefine streams[s].features;
  if position = FEAT_BEATS-1 then
    streams[s].phase := CODE;
    undefine streams[s].beats;
    streams[s].features := streams[s].epoch;
    streams[s].codeword := false;
  else
    streams[s].phase := LOAD;
    streams[s].beats := position + 1;
  endif;
  undefine feat_head;
  feat_head.valid := false;
end;

-- DECODER

ruleset s: stream_t; x: senone_t; last: boolean do
  rule "decoder offers an ID"
    !sen_head.valid & sen_ready(s) & (last | decoder[s] < LIST_MAX-1)
  ==>
  begin
    sen_head.valid := true;
    sen_head.stream := s;
    sen_head.senone := x;
    sen_head.last := last;
    if last then
      decoder[s] := 0;
    else
      decoder[s] := decoder[s] + 1;
    endif;
  end;
end;

-- SENONE PORT

rule "sen_ takes an ID"
  sen_head.valid & queue_count < SLOTS
==>
var s: stream_t;
var x: senone_t;
begin
  s := sen_head.stream;
  x := sen_head.senone;
  assert sen_ready(s) "ID for a stream that takes none";
  streams[s].accepted := streams[s].accepted + 1;
  streams[s].requested[x] := streams[s].requested[x] + 1;
  queue[queue_count].stream := s;
  queue[queue_count].senone := x;
  queue_count := queue_count + 1;
  if sen_head.last then
    streams[s].last_in := true;
    streams[s].phase := DRAIN;
  endif;
  undefine sen_head;
  sen_head.valid := false;
end;

-- COARSE PASS

ruleset s: stream_t do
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

-- LOOKUP

rule "lookup at the head of the queue"
  queue_count > 0 &
  (hit(queue[0].stream, queue[0].senone) | entry_of(queue[0].stream, queue[0].senone) | free_entry())
==>
var s: stream_t;
var x: senone_t;
var placed: boolean;
begin
  s := queue[0].stream;
  x := queue[0].senone;

  if hit(s, x) then
    push_score(s, x, cache[s][x].score);
  elsif entry_of(s, x) then
    for e: entry_t do
      if tracker[e].live & tracker[e].stream = s & tracker[e].senone = x then
        tracker[e].count := tracker[e].count + 1;
      endif;
    endfor;
  else
    placed := false;
    for e: entry_t do
      if !placed & !tracker[e].live then
        tracker[e].live := true;
        tracker[e].stream := s;
        tracker[e].senone := x;
        tracker[e].epoch := streams[s].epoch;
        tracker[e].count := 1;
        tracker[e].replayed := 0;
        tracker[e].done := false;
        tracker[e].filled := false;
        placed := true;
      endif;
    endfor;
  endif;

  for i: slot_t do
    if i < queue_count - 1 then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ENGINE AND TRACKER

ruleset e: entry_t do
  rule "senone completes"
    tracker[e].live & !tracker[e].done & streams[tracker[e].stream].codeword
  ==>
  begin
    tracker[e].done := true;
    tracker[e].score := streams[tracker[e].stream].features;
  end;

  rule "fill written"
    tracker[e].live & tracker[e].done & !tracker[e].filled
  ==>
  var s: stream_t;
  var x: senone_t;
  begin
    s := tracker[e].stream;
    x := tracker[e].senone;
    cache[s][x].valid := true;
    cache[s][x].epoch := tracker[e].epoch;
    cache[s][x].score := tracker[e].score;
    tracker[e].filled := true;
  end;

  rule "replay beat"
    tracker[e].live & tracker[e].done & tracker[e].replayed < tracker[e].count
  ==>
  begin
    push_score(tracker[e].stream, tracker[e].senone, tracker[e].score);
    tracker[e].replayed := tracker[e].replayed + 1;
  end;

  rule "entry freed"
    tracker[e].live & tracker[e].done & tracker[e].filled & tracker[e].replayed = tracker[e].count
  ==>
  begin
    undefine tracker[e];
    tracker[e].live := false;
  end;
end;

-- SCORE PORT

rule "score_ sends a beat"
  fifo_count > 0
==>
var s: stream_t;
var x: senone_t;
var tlast: boolean;
var complete: boolean;
begin
  s := fifo[0].stream;
  x := fifo[0].senone;
  assert streams[s].phase = CODE | streams[s].phase = SCORE | streams[s].phase = DRAIN
    "score beat for a stream with no open frame";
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

  for i: slot_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i+1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- DRAIN EXIT

ruleset s: stream_t do
  rule "stream leaves DRAIN"
    streams[s].phase = DRAIN & streams[s].last_in &
    (DRAIN_IGNORES_COUNT | streams[s].sent = streams[s].accepted) &
    (DRAIN_IGNORES_TRACKER | !stream_has_entry(s)) &
    !stream_has_fill(s)
  ==>
  begin
    assert streams[s].tlast_sent "frame closed before its score_tlast";
    assert streams[s].codeword "frame closed before its coarse pass";
    streams[s].phase := IDLE;
    streams[s].epoch := streams[s].epoch + 1;
    streams[s].codeword := false;
    clear_frame(s);
  end;
end;

-- END OF RUN

rule "core reset after the last frames"
  feat_head.valid = false & sen_head.valid = false & queue_count = 0 & fifo_count = 0 &
  forall s: stream_t do front[s].frames = 0 & streams[s].phase = IDLE endforall &
  forall e: entry_t do !tracker[e].live endforall
==>
begin
  reset_core();
end;

-- COVERAGE

cover "feature beat waits while the other stream's last ID waits"
  feat_head.valid & sen_head.valid & sen_head.last & feat_head.stream != sen_head.stream;

cover "next frame offered while the other stream drains"
  exists s: stream_t do exists t: stream_t do
    s != t & feat_head.valid & feat_head.stream = s & streams[s].epoch = 1 &
    streams[t].phase = DRAIN
  endexists endexists;

cover "list ends before the coarse pass"
  exists s: stream_t do streams[s].phase = DRAIN & !streams[s].codeword endexists;

cover "miss waits for a free entry"
  queue_count > 0 & !hit(queue[0].stream, queue[0].senone) &
  !entry_of(queue[0].stream, queue[0].senone) & !free_entry();

cover "merge into a completed entry"
  queue_count > 0 & !hit(queue[0].stream, queue[0].senone) &
  exists e: entry_t do
    tracker[e].live & tracker[e].stream = queue[0].stream &
    tracker[e].senone = queue[0].senone & tracker[e].done
  endexists;

cover "hit at the head of the queue"
  queue_count > 0 & hit(queue[0].stream, queue[0].senone);
