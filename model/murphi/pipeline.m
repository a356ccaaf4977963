const
  CELLS: 3;
  ENTRIES: 2;
  QUEUE: 2;
  LANES: 2;
  VALUES: 2;
  CLEARED: 0;

  -- false gives the faulty variants: the look-up misses a cell that sits in
  -- the update stage, or a stalled beat does not finish the entries it leaves
  SEE_UPDATE_STAGE: true;
  FINISH_ON_STALL: true;

type
  cell_t: 0..CELLS-1;
  lane_cell_t: 0..CELLS;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  lane_t: 0..LANES-1;
  value_t: 0..VALUES-1;
  macro_t: 0..1;

  kind_t: enum { NONE, GATHER, CLEAR_BEAT };
  visit_t: enum { UNTOUCHED, OPEN, DONE };
  state_t: enum { FREE, TOUCHED, FINISHED };

  request_t: record
    active: boolean;
    cell: cell_t;
    granted: boolean;
  end;

  look_t: record
    kind: kind_t;
    last: boolean;
    lanes: array [lane_t] of request_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    from_read: boolean;
  end;

  buffer_entry_t: record
    state: state_t;
    cell: cell_t;
    value: value_t;
    ready: boolean;
  end;

  write_t: record
    cell: cell_t;
    value: value_t;
  end;

var
  mem: array [cell_t] of value_t;

  look: look_t;
  stage2: array [lane_t] of stage_t;
  stage3: array [lane_t] of stage_t;
  stage4: array [lane_t] of stage_t;

  buffer: array [entry_t] of buffer_entry_t;
  update_valid: boolean;
  update: write_t;
  queue: array [0..QUEUE-1] of write_t;
  queue_count: 0..QUEUE;

  -- map at the start of the current sweep, after its clears
  map: array [cell_t] of value_t;
  visit: array [cell_t] of visit_t;
  out_of_range: boolean;

function macro_of(c: cell_t): macro_t;
begin
  if c = CELLS-1 then return 1; else return 0; end;
end;

function in_update(c: cell_t): boolean;
begin
  return update_valid & update.cell = c;
end;

function in_queue(c: cell_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].cell = c then return true; end;
  end;
  return false;
end;

function find_entry(c: cell_t): entry_or_none_t;
begin
  for e: entry_t do
    if buffer[e].state != FREE & buffer[e].cell = c then return e; end;
  end;
  return ENTRIES;
end;

function copies(c: cell_t): 0..ENTRIES+QUEUE+1;
var
  count: 0..ENTRIES+QUEUE+1;
begin
  count := 0;
  for e: entry_t do
    if buffer[e].state != FREE & buffer[e].cell = c then count := count + 1; end;
  end;
  if in_update(c) then count := count + 1; end;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].cell = c then count := count + 1; end;
  end;
  return count;
end;

function referenced(e: entry_t): boolean;
begin
  for l: lane_t do
    if stage2[l].valid & stage2[l].entry = e then return true; end;
    if stage3[l].valid & stage3[l].entry = e then return true; end;
    if stage4[l].valid & stage4[l].entry = e then return true; end;
  end;
  return false;
end;

function waits_for_write(c: cell_t): boolean;
begin
  return in_queue(c) | (SEE_UPDATE_STAGE & in_update(c));
end;

-- the beat in the look-up stage is the newest beat, so only its own
-- req_last has moved the map on since it was offered
function expected(c: cell_t): value_t;
begin
  if look.last then
    return (map[c] + VALUES - 1) % VALUES;
  else
    return map[c];
  end;
end;

function second_lane_same_cell(): boolean;
begin
  return look.lanes[0].active & look.lanes[1].active
         & look.lanes[0].cell = look.lanes[1].cell;
end;

-- gather look-up stall, from the state at the start of the cycle
function gather_stalls(): boolean;
var
  entry: entry_or_none_t;
  needed: 0..LANES;
  free_count: 0..ENTRIES;
begin
  needed := 0;
  for l: lane_t do
    if look.lanes[l].active then
      entry := find_entry(look.lanes[l].cell);
      if entry != ENTRIES then
        if buffer[entry].state = FINISHED then return true; end;
      elsif waits_for_write(look.lanes[l].cell) then
        return true;
      elsif !(l = 1 & second_lane_same_cell()) then
        needed := needed + 1;
      end;
    end;
  end;
  free_count := 0;
  for e: entry_t do
    if buffer[e].state = FREE then free_count := free_count + 1; end;
  end;
  return needed > free_count;
end;

function clear_blocked(): boolean;
begin
  for l: lane_t do
    if look.lanes[l].active & !look.lanes[l].granted then
      if find_entry(look.lanes[l].cell) != ENTRIES | waits_for_write(look.lanes[l].cell) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- clears take what the write-back at the head of the queue leaves free
function clear_finishes(): boolean;
var
  taken: array [macro_t] of boolean;
  m: macro_t;
begin
  if clear_blocked() then return false; end;
  for i: macro_t do taken[i] := false; end;
  if queue_count > 0 then taken[macro_of(queue[0].cell)] := true; end;
  for l: lane_t do
    if look.lanes[l].active & !look.lanes[l].granted then
      m := macro_of(look.lanes[l].cell);
      if taken[m] then return false; end;
      taken[m] := true;
    end;
  end;
  return true;
end;

function look_moves(): boolean;
begin
  if look.kind = NONE then return true; end;
  if look.kind = GATHER then return !gather_stalls(); end;
  return clear_finishes();
end;

function pipeline_idle(): boolean;
begin
  if look.kind != NONE | update_valid | queue_count > 0 then return false; end;
  for l: lane_t do
    if stage2[l].valid | stage3[l].valid | stage4[l].valid then return false; end;
  end;
  for e: entry_t do
    if buffer[e].state != FREE then return false; end;
  end;
  return true;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_look();
begin
  undefine look;
  look.kind := NONE;
end;

startstate
begin
  for c: cell_t do
    mem[c] := CLEARED;
    map[c] := CLEARED;
    visit[c] := UNTOUCHED;
  end;
  out_of_range := false;
  clear_look();
  for l: lane_t do
    clear_stage(stage2[l]);
    clear_stage(stage3[l]);
    clear_stage(stage4[l]);
  end;
  for e: entry_t do
    undefine buffer[e];
    buffer[e].state := FREE;
  end;
  update_valid := false;
  undefine update;
  undefine queue;
  queue_count := 0;
end;

-- one firing is one clock cycle; the ruleset picks the beat that the input
-- FIFO offers, which the input register takes only if the look-up moves on
ruleset kind: kind_t; last: boolean; cell0: lane_cell_t; cell1: lane_cell_t do
  rule "clock"
    (kind = NONE -> (!last & cell0 = CELLS & cell1 = CELLS))
    & (kind != NONE -> look_moves())
    & (kind = CLEAR_BEAT -> (!last & cell0 != CELLS & cell0 != cell1
                             & forall c: cell_t do visit[c] = UNTOUCHED endforall))
    -- the two lanes of a gather name one cell or cells in different macros
    & ((kind = GATHER & cell0 != CELLS & cell1 != CELLS & cell0 != cell1)
       -> macro_of(cell0) != macro_of(cell1))
    -- in-range bins are a prefix of the sweep, and every in-range bin has
    -- exactly one footprint cell in each partition
    & (kind = GATHER -> ((cell0 = CELLS -> cell1 = CELLS) & (out_of_range -> cell0 = CELLS)))
    -- bins that touch one cell in a sweep are contiguous
    & (kind = GATHER -> ((cell0 = CELLS | visit[cell0] != DONE)
                         & (cell1 = CELLS | visit[cell1] != DONE)))
  ==>
  var
    moves: boolean;
    blocked: boolean;
    macro_busy: array [macro_t] of boolean;
    entry: entry_or_none_t;
    touched: array [entry_t] of boolean;
    next_stage2: array [lane_t] of stage_t;
    next_entry: entry_t;
    victim: entry_or_none_t;
    cells: array [lane_t] of lane_cell_t;
    in_use: array [entry_t] of boolean;
  begin
    moves := look_moves();
    blocked := look.kind = CLEAR_BEAT & clear_blocked();
    for e: entry_t do
      in_use[e] := referenced(e);
    end;

    -- adds land
    for l: lane_t do
      if stage4[l].valid then
        alias b: buffer[stage4[l].entry] do
          assert b.state != FREE "add lost: its entry was evicted";
        end;
      end;
    end;

    -- select buffer or read data
    for l: lane_t do
      if stage3[l].valid & !stage3[l].from_read then
        assert buffer[stage3[l].entry].ready "gather served from an entry before its read returned";
      end;
    end;
    for l: lane_t do
      if stage3[l].valid & stage3[l].from_read then
        buffer[stage3[l].entry].ready := true;
      end;
    end;

    for l: lane_t do
      stage4[l] := stage3[l];
      stage3[l] := stage2[l];
      clear_stage(next_stage2[l]);
    end;

    for m: macro_t do
      macro_busy[m] := false;
    end;

    -- look-up, allocation and gather reads
    if look.kind = GATHER then
      for e: entry_t do
        touched[e] := false;
      end;
      for l: lane_t do
        if look.lanes[l].active then
          alias r: look.lanes[l]; n: next_stage2[l] do
            entry := find_entry(r.cell);
            if moves then
              n.valid := true;
              if entry != ENTRIES then
                n.entry := entry;
                n.from_read := l = 1 & second_lane_same_cell() & next_stage2[0].from_read;
                assert buffer[entry].value = expected(r.cell)
                  "gather served a value other than the map at sweep start";
              else
                next_entry := 0;
                for e: entry_t do
                  if buffer[ENTRIES-1-e].state = FREE then next_entry := ENTRIES-1-e; end;
                end;
                assert !macro_busy[macro_of(r.cell)] "two gather reads on one macro";
                macro_busy[macro_of(r.cell)] := true;
                assert mem[r.cell] = expected(r.cell) "gather read a value other than the map at sweep start";
                buffer[next_entry].state := TOUCHED;
                buffer[next_entry].cell := r.cell;
                buffer[next_entry].value := mem[r.cell];
                buffer[next_entry].ready := false;
                n.entry := next_entry;
                n.from_read := true;
              end;
              touched[n.entry] := true;
            elsif entry != ENTRIES then
              touched[entry] := true;
            end;
          end;
        end;
      end;

      -- an entry that the newest beat does not touch is finished
      if moves | FINISH_ON_STALL then
        for e: entry_t do
          if buffer[e].state = TOUCHED & (!touched[e] | (moves & look.last)) then
            buffer[e].state := FINISHED;
          end;
        end;
      end;
    end;

    -- write-back from the head of the queue
    if queue_count > 0 then
      if !macro_busy[macro_of(queue[0].cell)] then
        macro_busy[macro_of(queue[0].cell)] := true;
        mem[queue[0].cell] := queue[0].value;
        for i: 0..QUEUE-1 do
          if i + 1 < QUEUE then queue[i] := queue[(i + 1) % QUEUE]; end;
        end;
        undefine queue[QUEUE-1];
        queue_count := queue_count - 1;
      end;
    end;

    -- clears
    if look.kind = CLEAR_BEAT & !blocked then
      for l: lane_t do
        if look.lanes[l].active & !look.lanes[l].granted then
          if !macro_busy[macro_of(look.lanes[l].cell)] then
            macro_busy[macro_of(look.lanes[l].cell)] := true;
            assert copies(look.lanes[l].cell) = 0 "clear written ahead of a write-back of its cell";
            mem[look.lanes[l].cell] := CLEARED;
            look.lanes[l].granted := true;
          end;
        end;
      end;
    end;

    -- update stage into the write queue
    if update_valid & queue_count < QUEUE then
      queue[queue_count] := update;
      queue_count := queue_count + 1;
      update_valid := false;
      undefine update;
    end;

    -- evict one finished entry whose adds have landed
    if !update_valid then
      victim := ENTRIES;
      for e: entry_t do
        if victim = ENTRIES & buffer[e].state = FINISHED & !in_use[e]
           & !exists l: lane_t do next_stage2[l].valid & next_stage2[l].entry = e endexists then
          victim := e;
        end;
      end;
      if victim != ENTRIES then
        assert buffer[victim].ready "evicted an entry before its read returned";
        update_valid := true;
        update.cell := buffer[victim].cell;
        update.value := (buffer[victim].value + 1) % VALUES;
        undefine buffer[victim];
        buffer[victim].state := FREE;
      end;
    end;

    for l: lane_t do
      stage2[l] := next_stage2[l];
    end;

    -- input register
    if moves then
      clear_look();
      if kind != NONE then
        cells[0] := cell0;
        cells[1] := cell1;
        look.kind := kind;
        look.last := last;
        for l: lane_t do
          look.lanes[l].active := cells[l] != CELLS;
          if cells[l] != CELLS then
            look.lanes[l].cell := cells[l];
            if kind = CLEAR_BEAT then
              look.lanes[l].granted := false;
            end;
          end;
        end;

        if kind = CLEAR_BEAT then
          for l: lane_t do
            if cells[l] != CELLS then map[cells[l]] := CLEARED; end;
          end;
        else
          for c: cell_t do
            if visit[c] = OPEN then visit[c] := DONE; end;
          end;
          for l: lane_t do
            if cells[l] != CELLS then visit[cells[l]] := OPEN; end;
          end;
          out_of_range := cell1 = CELLS & !last;
          if last then
            for c: cell_t do
              if visit[c] != UNTOUCHED then map[c] := (map[c] + 1) % VALUES; end;
              visit[c] := UNTOUCHED;
            end;
          end;
        end;
      end;
    elsif look.kind = CLEAR_BEAT then
      -- a clear leaves once every lane has been granted
      if forall l: lane_t do !look.lanes[l].active | look.lanes[l].granted endforall then
        clear_look();
      end;
    end;
  end;
end;

invariant "a cell has at most one entry, update or queued write"
  forall c: cell_t do copies(c) <= 1 endforall;

invariant "an idle partition holds the map"
  pipeline_idle() ->
    forall c: cell_t do
      visit[c] != OPEN
      & mem[c] = (visit[c] = DONE ? (map[c] + 1) % VALUES : map[c])
    endforall;
