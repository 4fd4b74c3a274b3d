-- Skagit-QM fragmenter context pipeline, one rule firing per clk_core cycle

const
  NUM_FLOWS: 2;
  NUM_CELLS: 4;
  CELL_UNITS: 2;
  MAX_FRAME_UNITS: 3;
  MAX_GRANT_UNITS: 3;
  GRANTQ_DEPTH: 2;
  SEQ_MOD: 2;
  SHARED_CELLS: NUM_CELLS - NUM_FLOWS;
  MAX_BACKLOG: SHARED_CELLS * CELL_UNITS;

  -- Registers the stage 3 bypass compares against: 1 is the update register
  -- alone, 2 adds the update before it.
  BYPASS_DEPTH: 1;

  -- 1 lets stages 2 and 3 take every context write for their flow into the
  -- word they hold, because a stalled grant can hold its word for many cycles.
  WRITE_SNOOP: 1;

  -- Grants between the queue write and the end of stage 3
  MAX_IN_FLIGHT: 2;

type
  flow_t: 0..NUM_FLOWS-1;
  cell_t: 0..NUM_CELLS-1;
  offset_t: 0..CELL_UNITS;
  length_t: 0..MAX_FRAME_UNITS;
  units_t: 0..MAX_GRANT_UNITS;
  backlog_t: 0..MAX_BACKLOG;
  seq_t: 0..SEQ_MOD-1;

  grant_t: record
    valid: boolean;
    flow: flow_t;
    units: units_t;
  end;

  head_t: record
    head: cell_t;
    offset: offset_t;
    left: length_t;
    seq: seq_t;
  end;

  context_t: record
    valid: boolean;
    state: head_t;
  end;

  update_t: record
    valid: boolean;
    flow: flow_t;
    state: head_t;
  end;

  -- Stage 3 holds its grant and the context word captured from the read
  stage_t: record
    valid: boolean;
    flow: flow_t;
    units: units_t;
    read: context_t;
  end;

  link_t: record
    next: cell_t;
    end_of_frame: boolean;
  end;

  walk_t: record
    busy: boolean;
    flow: flow_t;
    state: head_t;
    todo: units_t;
    waiting: boolean;
    hop: boolean;
  end;

var
  -- buffer as the enqueue leaves it
  links: array [cell_t] of link_t;
  first_length: array [cell_t] of length_t;
  tail: array [flow_t] of cell_t;
  free_list: array [0..SHARED_CELLS-1] of cell_t;
  free_count: 0..SHARED_CELLS;

  -- grant queue, prefetch and stages
  grantq: array [0..GRANTQ_DEPTH-1] of grant_t;
  grantq_count: 0..GRANTQ_DEPTH;
  queue_read: grant_t;
  prefetch: grant_t;
  stage1: grant_t;
  stage2: stage_t;
  stage3: stage_t;

  -- head context memory, update registers, flow state
  context: array [flow_t] of context_t;
  update: update_t;
  update_fresh: boolean;
  previous: update_t;
  backlog: array [flow_t] of backlog_t;
  walk: walk_t;

  -- reference byte stream
  reference: array [flow_t] of head_t;
  pending: array [flow_t] of 0..GRANTQ_DEPTH+5;

function cells_for(units: length_t): length_t;
begin
  return (units + CELL_UNITS - 1) / CELL_UNITS;
end;

function invalid_context(f: flow_t): head_t;
var state: head_t;
begin
  state.head := f;
  state.offset := 0;
  state.left := 0;
  state.seq := 0;
  return state;
end;

function same_state(a: head_t; b: head_t): boolean;
begin
  return a.head = b.head & a.offset = b.offset & a.left = b.left & a.seq = b.seq;
end;

procedure clear_grant(var grant: grant_t);
begin
  grant.valid := false;
  undefine grant.flow;
  undefine grant.units;
end;

procedure free_cell(cell: cell_t);
begin
  free_list[free_count] := cell;
  free_count := free_count + 1;
  undefine links[cell];
  undefine first_length[cell];
end;

-- Sequential reference: the whole segment in one step
procedure reference_segment(f: flow_t; units: units_t; var first: boolean; var pointer: length_t);
var todo: units_t;
var step: units_t;
begin
  first := false;
  undefine pointer;
  todo := units;
  while todo > 0 do
    if reference[f].left = 0 then
      if !first then
        first := true;
        pointer := units - todo;
      end;
      reference[f].left := first_length[reference[f].head];
    end;
    step := todo;
    if step > reference[f].left then
      step := reference[f].left;
    end;
    if step > CELL_UNITS - reference[f].offset then
      step := CELL_UNITS - reference[f].offset;
    end;
    todo := todo - step;
    reference[f].offset := reference[f].offset + step;
    reference[f].left := reference[f].left - step;
    if reference[f].offset = CELL_UNITS | reference[f].left = 0 then
      reference[f].head := links[reference[f].head].next;
      reference[f].offset := 0;
    end;
  end;
  reference[f].seq := (reference[f].seq + 1) % SEQ_MOD;
end;

-- Walk step: consume units inside the current cell, then decide the next wait
procedure walk_advance();
var step: units_t;
begin
  walk.waiting := false;
  undefine walk.hop;
  if walk.todo = 0 then
    return;
  end;
  if walk.state.left = 0 then
    walk.waiting := true;
    walk.hop := false;
    return;
  end;
  step := walk.todo;
  if step > walk.state.left then
    step := walk.state.left;
  end;
  if step > CELL_UNITS - walk.state.offset then
    step := CELL_UNITS - walk.state.offset;
  end;
  walk.todo := walk.todo - step;
  walk.state.offset := walk.state.offset + step;
  walk.state.left := walk.state.left - step;
  if walk.state.offset = CELL_UNITS | walk.state.left = 0 then
    walk.waiting := true;
    walk.hop := true;
  else
    assert walk.todo = 0 "walk stops inside a cell with units to go";
  end;
end;

function in_flight(): 0..2*(GRANTQ_DEPTH+5);
var count: 0..2*(GRANTQ_DEPTH+5);
begin
  count := 0;
  for f: flow_t do
    count := count + pending[f];
  end;
  return count;
end;

startstate
begin
  for c: cell_t do
    undefine links[c];
    undefine first_length[c];
  end;
  undefine free_list;
  free_count := 0;
  for c: cell_t do
    if c >= NUM_FLOWS then
      free_list[free_count] := c;
      free_count := free_count + 1;
    end;
  end;

  undefine grantq;
  grantq_count := 0;
  clear_grant(queue_read);
  clear_grant(prefetch);
  clear_grant(stage1);
  stage2.valid := false;
  undefine stage2.flow;
  undefine stage2.units;
  undefine stage2.read;
  stage3.valid := false;
  undefine stage3.flow;
  undefine stage3.units;
  undefine stage3.read;

  update.valid := false;
  undefine update.flow;
  undefine update.state;
  update_fresh := false;
  previous.valid := false;
  undefine previous.flow;
  undefine previous.state;
  walk.busy := false;
  undefine walk.flow;
  undefine walk.state;
  undefine walk.todo;
  undefine walk.waiting;
  undefine walk.hop;

  for f: flow_t do
    tail[f] := f;
    context[f].valid := false;
    undefine context[f].state;
    backlog[f] := 0;
    reference[f] := invalid_context(f);
    pending[f] := 0;
  end;
end;

-- One cycle. Inputs: a grant written into the queue (cycle 0 of that grant),
-- a frame commit, and the end of the walk's link hop or first-word read.
-- Grants and frames are of one unit (inside a cell) or three. The walk's steps take
-- any number of cycles, which covers the three-cycle hop, the four-cycle
-- bank read and link port arbitration.
ruleset grant_in: 0..NUM_FLOWS*2; commit_in: 0..NUM_FLOWS*2; step: boolean do
rule "cycle"
  (grant_in = 0 | grantq_count < GRANTQ_DEPTH & in_flight() < MAX_IN_FLIGHT)
  & (commit_in = 0 | cells_for(((commit_in - 1) % 2 = 0) ? 1 : 3) <= free_count)
==>
var start: head_t;
var units: units_t;
var first: boolean;
var pointer: length_t;
var reference_first: boolean;
var reference_pointer: length_t;
var next_update: update_t;
var hold3: boolean;
var in_place: boolean;
var commit_flow: flow_t;
var commit_units: length_t;
var cell: cell_t;
var last: cell_t;
var new_backlog: array [flow_t] of backlog_t;
var arriving: grant_t;
var port_busy: boolean;
begin
  next_update.valid := false;
  undefine next_update.flow;
  undefine next_update.state;
  for f: flow_t do
    new_backlog[f] := backlog[f];
  end;

  -- Walk: a link hop or a first-word read finishes
  if walk.busy & step then
    if walk.hop then
      cell := walk.state.head;
      walk.state.head := links[cell].next;
      walk.state.offset := 0;
      free_cell(cell);
    else
      walk.state.left := first_length[walk.state.head];
    end;
    walk_advance();
    if !walk.waiting then
      assert same_state(walk.state, reference[walk.flow]) "walk end state differs from the reference";
      next_update.valid := true;
      next_update.flow := walk.flow;
      next_update.state := walk.state;
      walk.busy := false;
      undefine walk.flow;
      undefine walk.state;
      undefine walk.todo;
      undefine walk.waiting;
      undefine walk.hop;
    end;
  end;

  -- Stage 3: starting state by bypass or from the read word
  hold3 := true;
  if stage3.valid & !(walk.busy & walk.flow = stage3.flow) & !next_update.valid then
    hold3 := false;
    if update.valid & update.flow = stage3.flow then
      start := update.state;
    elsif BYPASS_DEPTH = 2 & previous.valid & previous.flow = stage3.flow then
      start := previous.state;
    elsif stage3.read.valid then
      start := stage3.read.state;
    else
      start := invalid_context(stage3.flow);
    end;
    units := stage3.units;
    if units > backlog[stage3.flow] then
      units := backlog[stage3.flow];
    end;
    in_place := units = 0 | (units < start.left & start.offset + units < CELL_UNITS);
    if !in_place & walk.busy then
      hold3 := true;
    end;
  end;

  -- Stage 3: header fields and the head update or the start of a walk
  if stage3.valid & !hold3 then
    assert same_state(start, reference[stage3.flow]) "stage 3 starts from a stale head context";
    new_backlog[stage3.flow] := new_backlog[stage3.flow] - units;
    first := start.left < units & backlog[stage3.flow] > start.left;
    if first then
      pointer := start.left;
    else
      undefine pointer;
    end;
    reference_segment(stage3.flow, units, reference_first, reference_pointer);
    assert first = reference_first "FIRST_FRAME differs from the reference";
    assert !first | pointer = reference_pointer "POINTER differs from the reference";

    start.seq := (start.seq + 1) % SEQ_MOD;
    if in_place then
      start.offset := start.offset + units;
      start.left := start.left - units;
      assert same_state(start, reference[stage3.flow]) "head update differs from the reference";
      next_update.valid := true;
      next_update.flow := stage3.flow;
      next_update.state := start;
    else
      walk.busy := true;
      walk.flow := stage3.flow;
      walk.state := start;
      walk.todo := units;
      walk_advance();
      assert walk.waiting "walk with nothing to wait for";
    end;
    pending[stage3.flow] := pending[stage3.flow] - 1;
    stage3.valid := false;
    undefine stage3.flow;
    undefine stage3.units;
    undefine stage3.read;
  end;

  -- Context memory: the update register drives the write in the cycle after
  -- the update, and a stage 1 read waits for a free port
  port_busy := update_fresh;
  if update_fresh then
    context[update.flow].valid := true;
    context[update.flow].state := update.state;
    if WRITE_SNOOP = 1 then
      if stage2.valid & stage2.flow = update.flow then
        stage2.read := context[update.flow];
      end;
      if stage3.valid & stage3.flow = update.flow then
        stage3.read := context[update.flow];
      end;
    end;
  end;
  update_fresh := next_update.valid;
  if next_update.valid then
    previous := update;
    update := next_update;
  end;

  -- Stages move up when the next one is free
  if !stage3.valid & stage2.valid then
    stage3 := stage2;
    stage2.valid := false;
    undefine stage2.flow;
    undefine stage2.units;
    undefine stage2.read;
  end;
  if !stage2.valid & stage1.valid & !port_busy then
    stage2.valid := true;
    stage2.flow := stage1.flow;
    stage2.units := stage1.units;
    stage2.read := context[stage1.flow];
    clear_grant(stage1);
  end;
  if !stage1.valid & prefetch.valid then
    stage1 := prefetch;
    clear_grant(prefetch);
  end;

  -- Grant queue read into the prefetch register, and the bypass for an
  -- arriving grant that finds the queue and the prefetch register empty
  if queue_read.valid & !prefetch.valid then
    prefetch := queue_read;
    clear_grant(queue_read);
  end;
  if !queue_read.valid & grantq_count > 0 then
    queue_read := grantq[0];
    for i: 0..GRANTQ_DEPTH-2 do
      grantq[i] := grantq[i+1];
    end;
    clear_grant(grantq[GRANTQ_DEPTH-1]);
    grantq_count := grantq_count - 1;
  end;
  if grant_in > 0 then
    arriving.valid := true;
    arriving.flow := (grant_in - 1) / 2;
    arriving.units := ((grant_in - 1) % 2 = 0) ? 1 : 3;
    pending[arriving.flow] := pending[arriving.flow] + 1;
    if !prefetch.valid & !queue_read.valid & grantq_count = 0 then
      prefetch := arriving;
    else
      grantq[grantq_count] := arriving;
      grantq_count := grantq_count + 1;
    end;
  end;

  -- Frame commit, applied with the segment's debit in the same cycle
  if commit_in > 0 then
    commit_flow := (commit_in - 1) / 2;
    commit_units := ((commit_in - 1) % 2 = 0) ? 1 : 3;
    cell := tail[commit_flow];
    first_length[cell] := commit_units;
    for i: 1..MAX_FRAME_UNITS do
      if i <= cells_for(commit_units) then
        last := cell;
        cell := free_list[0];
        for j: 0..SHARED_CELLS-2 do
          if j + 1 < free_count then
            free_list[j] := free_list[j+1];
          end;
        end;
        free_count := free_count - 1;
        undefine free_list[free_count];
        links[last].next := cell;
        links[last].end_of_frame := i = cells_for(commit_units);
      end;
    end;
    tail[commit_flow] := cell;
    new_backlog[commit_flow] := new_backlog[commit_flow] + commit_units;
  end;
  for f: flow_t do
    backlog[f] := new_backlog[f];
  end;
end;
end;

------------------------------------------------------------------------------
-- Properties

-- Context word of a flow as stage 3 would see it with no update in flight
function settled(f: flow_t): boolean;
var state: head_t;
begin
  if context[f].valid then
    state := context[f].state;
  else
    state := invalid_context(f);
  end;
  return same_state(state, reference[f]);
end;

invariant "head context settles to the reference"
  forall f: flow_t do
    (pending[f] = 0 & !(walk.busy & walk.flow = f) & !(update_fresh & update.flow = f))
    -> settled(f)
  end;
