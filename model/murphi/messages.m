const
  PARTS: 2;
  FIFO_DEPTH: 2;
  OUTSTANDING: 2;
  BINS: 2;
  CONFIGS: 2;
  TAGS: 3;

  -- false gives the faulty variant in which a set reload waits for the
  -- beats to drain but not for busy
  RELOAD_WAITS_FOR_BUSY: true;

type
  part_t: 0..PARTS-1;
  set_t: 0..1;
  cfg_t: 0..CONFIGS-1;
  tag_t: 0..TAGS-1;
  bin_t: 0..BINS-1;
  count_t: 0..OUTSTANDING;
  credit_t: 0..FIFO_DEPTH;

  kind_t: enum { GATHER, CLEAR_BEAT, FLUSH };

  beat_t: record
    kind: kind_t;
    last: boolean;
    set: set_t;
    cfg: cfg_t;
    tag: tag_t;
  end;

  answer_t: record
    kind: kind_t;
    tag: tag_t;
  end;

  cells_t: record
    present: boolean;
    set: set_t;
    cfg: cfg_t;
  end;

  mode_t: enum { RUN, CLEARING, BIST };

  partition_t: record
    beats: array [0..OUTSTANDING-1] of beat_t;
    count: count_t;
    cells: cells_t;
    writes: array [set_t] of cells_t;
    mode: mode_t;
    clear_set: set_t;
    clear_cfg: cfg_t;
  end;

  phase_t: enum { WAIT_HEADER, HEADER_DRAIN, CLEAR_ALL, CLEAR_BEATS, BINS_OUT,
                  BIST_FLUSH, BIST_DRAIN, BIST_MARCH, BIST_CLEAR };

  scroll_t: enum { NO_SCROLL, STEP, JUMP };

var
  part: array [part_t] of partition_t;

  credits: array [part_t] of credit_t;
  outstanding: count_t;
  next_tag: tag_t;

  answers: array [part_t] of array [0..OUTSTANDING-1] of answer_t;
  answer_count: array [part_t] of count_t;
  join_tag: tag_t;
  output_count: count_t;

  phase: phase_t;
  scroll: scroll_t;
  reload: boolean;
  bin: bin_t;
  bist_request: boolean;

  set_cfg: array [set_t] of cfg_t;
  current_set: set_t;
  current_cfg: cfg_t;

  core_copy: cfg_t;

function partition_busy(p: part_t): boolean;
begin
  return part[p].count > 0 | part[p].cells.present
         | part[p].writes[0].present | part[p].writes[1].present
         | part[p].mode = CLEARING;
end;

function pipeline_idle(): boolean;
begin
  if outstanding > 0 then return false; end;
  for p: part_t do
    if partition_busy(p) then return false; end;
  end;
  return true;
end;

function beats_idle(): boolean;
begin
  return outstanding = 0;
end;

function set_in_use(s: set_t): boolean;
begin
  for p: part_t do
    for i: 0..OUTSTANDING-1 do
      if i < part[p].count & part[p].beats[i].set = s then return true; end;
    end;
    if part[p].cells.present & part[p].cells.set = s then return true; end;
    if part[p].writes[s].present then return true; end;
    if part[p].mode = CLEARING & part[p].clear_set = s then return true; end;
  end;
  return false;
end;

procedure check_set(s: set_t; c: cfg_t);
begin
  assert set_cfg[s] = c "set changed under a beat, cell or clear that uses it";
end;

procedure issue(kind: kind_t; last: boolean);
begin
  for p: part_t do
    assert part[p].mode = RUN "beat sent to a partition in clear-all or BIST";
    assert part[p].count < FIFO_DEPTH "input FIFO overflow";
    assert part[p].count < OUTSTANDING "partition holds more beats than the limit";
    alias b: part[p].beats[part[p].count] do
      b.kind := kind;
      b.last := last;
      b.set := current_set;
      b.cfg := current_cfg;
      b.tag := next_tag;
    end;
    part[p].count := part[p].count + 1;
    credits[p] := credits[p] - 1;
  end;
  outstanding := outstanding + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

function can_issue(): boolean;
begin
  if outstanding >= OUTSTANDING then return false; end;
  for p: part_t do
    if credits[p] = 0 then return false; end;
  end;
  return true;
end;

procedure start_clear_all();
begin
  for p: part_t do
    assert !partition_busy(p) "clear_all while the partition is busy";
    part[p].mode := CLEARING;
    part[p].clear_set := current_set;
    part[p].clear_cfg := current_cfg;
  end;
end;

function clear_all_done(): boolean;
begin
  for p: part_t do
    if part[p].mode = CLEARING then return false; end;
  end;
  return true;
end;

procedure after_header();
begin
  if scroll = JUMP then
    start_clear_all();
    phase := CLEAR_ALL;
  elsif scroll = STEP then
    phase := CLEAR_BEATS;
  else
    phase := BINS_OUT;
  end;
  bin := 0;
end;

startstate
begin
  for p: part_t do
    undefine part[p];
    part[p].count := 0;
    part[p].cells.present := false;
    part[p].writes[0].present := false;
    part[p].writes[1].present := false;
    part[p].mode := RUN;
    credits[p] := FIFO_DEPTH;
    undefine answers[p];
    answer_count[p] := 0;
  end;
  outstanding := 0;
  next_tag := 0;
  join_tag := 0;
  output_count := 0;

  phase := WAIT_HEADER;
  undefine scroll;
  reload := false;
  undefine bin;
  bist_request := false;

  core_copy := 0;
  set_cfg[0] := 0;
  undefine set_cfg[1];
  current_set := 0;
  current_cfg := 0;
end;

-- configuration crossing

ruleset v: cfg_t do
  rule "configuration copy changes"
    v != core_copy
  ==>
  begin
    core_copy := v;
  end;
end;

-- header and scroll decision

ruleset s: scroll_t do
  rule "header"
    phase = WAIT_HEADER & !bist_request
  ==>
  begin
    scroll := s;
    reload := set_cfg[current_set] != core_copy;
    if reload | s = JUMP then
      phase := HEADER_DRAIN;
    else
      current_cfg := set_cfg[current_set];
      after_header();
    end;
  end;
end;

rule "header drained"
  phase = HEADER_DRAIN
  & (RELOAD_WAITS_FOR_BUSY -> pipeline_idle())
  & (!RELOAD_WAITS_FOR_BUSY -> (beats_idle() & (scroll = JUMP -> pipeline_idle())))
==>
begin
  if reload then
    current_set := 1 - current_set;
    assert !set_in_use(current_set) "set reloaded while in use";
    set_cfg[current_set] := core_copy;
  end;
  current_cfg := set_cfg[current_set];
  reload := false;
  after_header();
end;

rule "clear-all ended"
  phase = CLEAR_ALL & clear_all_done()
==>
begin
  phase := BINS_OUT;
end;

-- router

rule "clear beat"
  phase = CLEAR_BEATS & can_issue()
==>
begin
  issue(CLEAR_BEAT, false);
  phase := BINS_OUT;
end;

rule "bin beat"
  phase = BINS_OUT & !bist_request & can_issue()
==>
begin
  issue(GATHER, bin = BINS-1);
  if bin = BINS-1 then
    phase := WAIT_HEADER;
    undefine bin;
    undefine scroll;
  else
    bin := bin + 1;
  end;
end;

-- BIST through the TAP

rule "BIST_RUN"
  !bist_request
==>
begin
  bist_request := true;
end;

rule "BIST hold"
  bist_request & (phase = WAIT_HEADER | phase = CLEAR_BEATS | phase = BINS_OUT)
==>
begin
  phase := BIST_FLUSH;
  undefine bin;
  undefine scroll;
end;

rule "flush beat"
  phase = BIST_FLUSH & can_issue()
==>
begin
  issue(FLUSH, true);
  phase := BIST_DRAIN;
end;

rule "BIST enable"
  phase = BIST_DRAIN & pipeline_idle()
==>
begin
  for p: part_t do
    assert !partition_busy(p) "BIST enabled on a busy partition";
    part[p].mode := BIST;
  end;
  phase := BIST_MARCH;
end;

rule "march done"
  phase = BIST_MARCH
==>
begin
  for p: part_t do
    part[p].mode := RUN;
  end;
  start_clear_all();
  phase := BIST_CLEAR;
end;

rule "BIST done"
  phase = BIST_CLEAR & clear_all_done()
==>
begin
  bist_request := false;
  phase := WAIT_HEADER;
end;

-- partitions

procedure post_writes(p: part_t);
begin
  alias c: part[p].cells; w: part[p].writes[part[p].cells.set] do
    if w.present then
      assert w.cfg = c.cfg "write-backs of one set under two configurations";
    end;
    w := c;
    c.present := false;
    undefine c.set;
    undefine c.cfg;
  end;
end;

ruleset p: part_t do
  rule "answer beat"
    part[p].count > 0
  ==>
  var
    head: beat_t;
  begin
    head := part[p].beats[0];
    check_set(head.set, head.cfg);

    if head.kind = GATHER then
      if part[p].cells.present then
        assert part[p].cells.set = head.set & part[p].cells.cfg = head.cfg
          "cells of two sweeps in the buffer";
      end;
      part[p].cells.present := true;
      part[p].cells.set := head.set;
      part[p].cells.cfg := head.cfg;
    end;

    if head.last & part[p].cells.present then
      post_writes(p);
    end;

    for i: 0..OUTSTANDING-2 do
      part[p].beats[i] := part[p].beats[i+1];
    end;
    undefine part[p].beats[OUTSTANDING-1];
    part[p].count := part[p].count - 1;
    assert credits[p] < FIFO_DEPTH "credit beyond the FIFO depth";
    credits[p] := credits[p] + 1;

    assert answer_count[p] < OUTSTANDING "response FIFO overflow";
    answers[p][answer_count[p]].kind := head.kind;
    answers[p][answer_count[p]].tag := head.tag;
    answer_count[p] := answer_count[p] + 1;
  end;

  rule "evict finished cells"
    part[p].cells.present
  ==>
  begin
    post_writes(p);
  end;

  ruleset s: set_t do
    rule "write-back lands"
      part[p].writes[s].present
    ==>
    begin
      check_set(s, part[p].writes[s].cfg);
      part[p].writes[s].present := false;
      undefine part[p].writes[s].set;
      undefine part[p].writes[s].cfg;
    end;
  end;

  rule "partition clear-all ends"
    part[p].mode = CLEARING
  ==>
  begin
    check_set(part[p].clear_set, part[p].clear_cfg);
    part[p].mode := RUN;
    undefine part[p].clear_set;
    undefine part[p].clear_cfg;
  end;
end;

-- response join and vout

rule "join answers"
  forall p: part_t do answer_count[p] > 0 endforall
==>
var
  kind: kind_t;
begin
  kind := answers[0][0].kind;
  for p: part_t do
    assert answers[p][0].tag = join_tag "answers joined out of order";
    assert answers[p][0].kind = kind "answers of different beats joined";
    for i: 0..OUTSTANDING-2 do
      answers[p][i] := answers[p][i+1];
    end;
    undefine answers[p][OUTSTANDING-1];
    answer_count[p] := answer_count[p] - 1;
  end;
  join_tag := (join_tag + 1) % TAGS;

  if kind = GATHER then
    output_count := output_count + 1;
  else
    outstanding := outstanding - 1;
  end;
end;

rule "vout taken"
  output_count > 0
==>
begin
  output_count := output_count - 1;
  outstanding := outstanding - 1;
end;

invariant "outstanding covers every beat"
  forall p: part_t do
    part[p].count + answer_count[p] + output_count = outstanding
  endforall;

invariant "credits match the FIFO"
  forall p: part_t do
    credits[p] + part[p].count = FIFO_DEPTH
  endforall;

liveness "every beat answered" outstanding = 0;
liveness "BIST completes" !bist_request;
