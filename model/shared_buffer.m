-- Skagit-QM shared buffer protocol, one message at a time

const
  NUM_FLOWS: 2;
  NUM_CELLS: 4;
  CELL_UNITS: 2;
  MAX_FRAME_UNITS: 3;
  MAX_GRANT_UNITS: 3;
  FRAME_FIFO_DEPTH: 1;
  GRANTQ_DEPTH: 1;
  WORK_DEPTH: 2;
  FREE_DEPTH: NUM_CELLS - NUM_FLOWS;

  -- Freeing rule of the fragmenter: 0 frees a cell when the walk leaves it,
  -- 1 when its last egress read returns, 2 when both are done (the design).
  FREE_RULE: 2;

type
  flow_t: scalarset(NUM_FLOWS);
  cell_t: scalarset(NUM_CELLS);
  unit_t: 0..CELL_UNITS-1;
  offset_t: 0..CELL_UNITS;
  length_t: 0..MAX_FRAME_UNITS;
  grant_units_t: 1..MAX_GRANT_UNITS;
  todo_t: 0..MAX_GRANT_UNITS;
  backlog_t: 0..FREE_DEPTH*CELL_UNITS;
  pos_t: 0..FREE_DEPTH*CELL_UNITS;
  count_t: 0..FRAME_FIFO_DEPTH+1;
  free_count_t: 0..NUM_CELLS;

  -- Cell word: distance of its unit from the flow's next unit to send, and
  -- the frame length in the first word
  word_t: record
    flow: flow_t;
    pos: pos_t;
    length: length_t;
  end;

  link_t: record
    next: cell_t;
    end_of_frame: boolean;
    fill: 1..CELL_UNITS;
  end;

  entry_kind_t: enum { ENTRY_TAG, ENTRY_WORD, ENTRY_ABORT };

  frame_entry_t: record
    kind: entry_kind_t;
    flow: flow_t;
    length: length_t;
    before_grant: boolean;
  end;

  grant_entry_t: record
    flow: flow_t;
    units: grant_units_t;
    frames_ahead: count_t;
  end;

  grant_t: record
    flow: flow_t;
    units: grant_units_t;
  end;

  context_t: record
    valid: boolean;
    head: cell_t;
    offset: offset_t;
    left: length_t;
  end;

  owner_kind_t: enum { OWNER_FREE, OWNER_FRAME, OWNER_FLOW, OWNER_PASSED, OWNER_FREEING };

  owner_t: record
    kind: owner_kind_t;
    flow: flow_t;
  end;

  enqueue_state_t: enum {
    EQ_IDLE, EQ_DISCARD, EQ_WORD, EQ_ALLOC,
    EQ_ABORT_READ, EQ_ABORT_PUSH
  };

  walk_state_t: enum { WALK_IDLE, WALK_UNITS, WALK_HOP, WALK_FREE };

  read_state_t: enum { READ_IDLE, READ_FREE };

  job_kind_t: enum { JOB_READ, JOB_FREE };

  job_t: record
    kind: job_kind_t;
    flow: flow_t;
    cell: cell_t;
    offset: unit_t;
    last: boolean;
  end;

  request_t: record
    valid: boolean;
    cell: cell_t;
  end;

var
  -- host bus
  host_active: boolean;
  host_flow: flow_t;
  host_length: length_t;
  host_sent: length_t;
  frames_open: count_t;

  -- ingress FIFOs
  frame_fifo: array [0..FRAME_FIFO_DEPTH-1] of frame_entry_t;
  frame_count: 0..FRAME_FIFO_DEPTH;
  grant_fifo: grant_entry_t;
  grant_waiting: boolean;

  -- enqueue
  eq_state: enqueue_state_t;
  eq_flow: flow_t;
  eq_length: length_t;
  eq_written: length_t;
  eq_cell: cell_t;
  eq_next: cell_t;
  eq_walk: cell_t;
  eq_reserved: 0..MAX_FRAME_UNITS;
  eq_before_grant: boolean;
  tail: array [flow_t] of cell_t;
  home: array [flow_t] of cell_t;
  reserved: 0..NUM_CELLS;

  -- buffer, link RAM, free list
  words: array [cell_t] of array [unit_t] of word_t;
  links: array [cell_t] of link_t;
  free_list: array [0..FREE_DEPTH-1] of cell_t;
  free_list_count: 0..FREE_DEPTH;
  push_request: array [0..1] of request_t;

  -- link and bank requests in flight
  walk_link_read: boolean;

  -- fragmenter
  grantq: array [0..GRANTQ_DEPTH-1] of grant_t;
  grantq_count: 0..GRANTQ_DEPTH;
  context: array [flow_t] of context_t;
  backlog: array [flow_t] of backlog_t;
  walk_state: walk_state_t;
  walk_flow: flow_t;
  walk_head: cell_t;
  walk_offset: offset_t;
  walk_left: length_t;
  walk_todo: todo_t;
  walk_passed: cell_t;
  work: array [0..WORK_DEPTH-1] of job_t;
  work_count: 0..WORK_DEPTH;
  read_state: read_state_t;

  -- reference
  owner: array [cell_t] of owner_t;
  queued: array [flow_t] of backlog_t;

function cells_for(units: length_t): length_t;
begin
  return (units + CELL_UNITS - 1) / CELL_UNITS;
end;

function free_cells(): free_count_t;
begin
  return free_list_count;
end;

function context_of(f: flow_t): context_t;
var result: context_t;
begin
  if context[f].valid then
    return context[f];
  end;
  result.valid := false;
  result.head := home[f];
  result.offset := 0;
  result.left := 0;
  return result;
end;

function flow_head(f: flow_t): cell_t;
begin
  if walk_state != WALK_IDLE & walk_flow = f then
    return walk_head;
  end;
  if context[f].valid then
    return context[f].head;
  end;
  return home[f];
end;

-- Number of cells from a flow's head to its tail, 0 when the chain is broken
function chain_length(f: flow_t): free_count_t;
var cell: cell_t;
var steps: free_count_t;
begin
  cell := flow_head(f);
  steps := 1;
  while cell != tail[f] do
    if owner[cell].kind != OWNER_FLOW | owner[cell].flow != f then
      return 0;
    end;
    if isundefined(links[cell].next) | steps = NUM_CELLS then
      return 0;
    end;
    cell := links[cell].next;
    steps := steps + 1;
  end;
  if owner[cell].kind != OWNER_FLOW | owner[cell].flow != f then
    return 0;
  end;
  return steps;
end;

procedure free_fifo_clear();
begin
  for i: 0..FREE_DEPTH-1 do
    if i >= free_list_count then
      undefine free_list[i];
    end;
  end;
end;

procedure release_cell(cell: cell_t);
begin
  owner[cell].kind := OWNER_FREE;
  undefine owner[cell].flow;
  undefine words[cell];
  undefine links[cell];
end;

procedure frame_resolved();
begin
  frames_open := frames_open - 1;
  if grant_waiting & grant_fifo.frames_ahead > 0 then
    grant_fifo.frames_ahead := grant_fifo.frames_ahead - 1;
  end;
  reserved := reserved - eq_reserved;
  eq_state := EQ_IDLE;
  undefine eq_flow;
  undefine eq_length;
  undefine eq_written;
  undefine eq_cell;
  undefine eq_next;
  undefine eq_walk;
  undefine eq_reserved;
  eq_before_grant := false;
end;

procedure abort_done();
begin
  undefine words[tail[eq_flow]];
  undefine links[tail[eq_flow]];
  frame_resolved();
end;

procedure frame_pop();
begin
  for i: 0..FRAME_FIFO_DEPTH-1 do
    if i + 1 < frame_count then
      frame_fifo[i] := frame_fifo[i+1];
    end;
  end;
  undefine frame_fifo[FRAME_FIFO_DEPTH-1];
  frame_count := frame_count - 1;
end;

procedure frame_push(kind: entry_kind_t);
begin
  assert frame_count < FRAME_FIFO_DEPTH "frame FIFO overflow";
  undefine frame_fifo[frame_count];
  frame_fifo[frame_count].kind := kind;
  frame_fifo[frame_count].before_grant := false;
  frame_count := frame_count + 1;
end;

procedure work_push(kind: job_kind_t; flow: flow_t; cell: cell_t);
begin
  assert work_count < WORK_DEPTH "work queue overflow";
  undefine work[work_count];
  work[work_count].kind := kind;
  work[work_count].flow := flow;
  work[work_count].cell := cell;
  work_count := work_count + 1;
end;

procedure work_pop();
begin
  for i: 0..WORK_DEPTH-2 do
    work[i] := work[i+1];
  end;
  undefine work[WORK_DEPTH-1];
  work_count := work_count - 1;
end;

procedure push_cell(port: 0..1; cell: cell_t);
begin
  assert !push_request[port].valid "second push while the first waits";
  assert owner[cell].kind = OWNER_FRAME | owner[cell].kind = OWNER_PASSED | owner[cell].kind = OWNER_FLOW
    "push of a cell that is not in use";
  owner[cell].kind := OWNER_FREEING;
  push_request[port].valid := true;
  push_request[port].cell := cell;
end;

procedure walk_done();
begin
  context[walk_flow].valid := true;
  context[walk_flow].head := walk_head;
  context[walk_flow].offset := walk_offset;
  context[walk_flow].left := walk_left;
  walk_state := WALK_IDLE;
  undefine walk_flow;
  undefine walk_head;
  undefine walk_offset;
  undefine walk_left;
  undefine walk_todo;
end;

-- Writes to a cell that the egress still needs are the fault we look for
procedure check_write(cell: cell_t);
begin
  for i: 0..WORK_DEPTH-1 do
    if i < work_count then
      assert work[i].kind = JOB_FREE | work[i].cell != cell "cell written while a read of it is queued";
    end;
  end;
  assert owner[cell].kind = OWNER_FRAME | (owner[cell].kind = OWNER_FLOW & cell = tail[eq_flow])
    "cell written that the frame does not own";
end;

startstate
begin
  host_active := false;
  undefine host_flow;
  undefine host_length;
  undefine host_sent;
  frames_open := 0;

  undefine frame_fifo;
  frame_count := 0;
  undefine grant_fifo;
  grant_waiting := false;

  eq_state := EQ_IDLE;
  undefine eq_flow;
  undefine eq_length;
  undefine eq_written;
  undefine eq_cell;
  undefine eq_next;
  undefine eq_walk;
  undefine eq_reserved;
  eq_before_grant := false;
  reserved := 0;

  undefine words;
  undefine links;
  for p: 0..1 do
    push_request[p].valid := false;
    undefine push_request[p].cell;
  end;

  walk_link_read := false;

  undefine grantq;
  grantq_count := 0;
  walk_state := WALK_IDLE;
  undefine walk_flow;
  undefine walk_head;
  undefine walk_offset;
  undefine walk_left;
  undefine walk_todo;
  undefine walk_passed;
  undefine work;
  work_count := 0;
  read_state := READ_IDLE;

  -- Flow f owns cell f, every other cell starts in the free list
  undefine free_list;
  free_list_count := 0;
  undefine home;
  for c: cell_t do
    owner[c].kind := OWNER_FREE;
    undefine owner[c].flow;
    for f: flow_t do
      if isundefined(home[f]) & owner[c].kind = OWNER_FREE then
        home[f] := c;
        tail[f] := c;
        owner[c].kind := OWNER_FLOW;
        owner[c].flow := f;
      end;
    end;
    if owner[c].kind = OWNER_FREE then
      free_list[free_list_count] := c;
      free_list_count := free_list_count + 1;
    end;
  end;
  for f: flow_t do
    context[f].valid := false;
    undefine context[f].head;
    undefine context[f].offset;
    undefine context[f].left;
    backlog[f] := 0;
    queued[f] := 0;
  end;
end;

------------------------------------------------------------------------------
-- Host and ingress

-- Frames of one unit end inside their cell, frames of three cross one
ruleset f: flow_t; choice: 0..1 do
  rule "host begins frame"
    !host_active & frame_count < FRAME_FIFO_DEPTH
  ==>
  var length: length_t;
  begin
    length := (choice = 0) ? 1 : 3;
    frame_push(ENTRY_TAG);
    frame_fifo[frame_count-1].flow := f;
    frame_fifo[frame_count-1].length := length;
    host_active := true;
    host_flow := f;
    host_length := length;
    host_sent := 0;
    frames_open := frames_open + 1;
  end;
end;

rule "host sends word"
  host_active & frame_count < FRAME_FIFO_DEPTH
==>
begin
  frame_push(ENTRY_WORD);
  host_sent := host_sent + 1;
  if host_sent = host_length then
    host_active := false;
    undefine host_flow;
    undefine host_length;
    undefine host_sent;
  end;
end;

-- A new message's start beat cuts the frame short
rule "host cuts frame"
  host_active & frame_count < FRAME_FIFO_DEPTH
==>
begin
  frame_push(ENTRY_ABORT);
  host_active := false;
  undefine host_flow;
  undefine host_length;
  undefine host_sent;
end;

-- Grants of one unit stay inside a cell; three units cross one or two
ruleset f: flow_t; choice: 0..1 do
  rule "host sends grant"
    !host_active & !grant_waiting
  ==>
  var units: grant_units_t;
  begin
    units := (choice = 0) ? 1 : 3;
    grant_fifo.flow := f;
    grant_fifo.units := units;
    grant_fifo.frames_ahead := frames_open;
    grant_waiting := true;
    for i: 0..FRAME_FIFO_DEPTH-1 do
      if i < frame_count & frame_fifo[i].kind = ENTRY_TAG then
        frame_fifo[i].before_grant := true;
      end;
    end;
    if eq_state != EQ_IDLE & eq_state != EQ_DISCARD then
      eq_before_grant := true;
    end;
  end;
end;

------------------------------------------------------------------------------
-- Enqueue

rule "enqueue takes frame entry"
  frame_count > 0 & (eq_state = EQ_IDLE | eq_state = EQ_DISCARD | eq_state = EQ_WORD)
==>
var entry: frame_entry_t;
var need: length_t;
begin
  entry := frame_fifo[0];
  frame_pop();

  switch entry.kind
  case ENTRY_TAG:
    assert eq_state != EQ_WORD "frame tag inside a frame";
    need := cells_for(entry.length);
    eq_state := EQ_IDLE;
    if free_cells() - reserved >= need then
      eq_state := EQ_WORD;
      eq_flow := entry.flow;
      eq_length := entry.length;
      eq_written := 0;
      eq_cell := tail[entry.flow];
      eq_reserved := need;
      eq_before_grant := entry.before_grant;
      reserved := reserved + need;
    else
      eq_reserved := 0;
      frame_resolved();
      eq_state := EQ_DISCARD;
    end;

  case ENTRY_WORD:
    if eq_state = EQ_IDLE then
      error "data word with no frame";
    elsif eq_state = EQ_WORD then
      check_write(eq_cell);
      words[eq_cell][eq_written % CELL_UNITS].flow := eq_flow;
      words[eq_cell][eq_written % CELL_UNITS].pos := backlog[eq_flow] + queued[eq_flow] + eq_written;
      if eq_written = 0 then
        words[eq_cell][0].length := eq_length;
      else
        words[eq_cell][eq_written % CELL_UNITS].length := 0;
      end;
      eq_written := eq_written + 1;
      if eq_written % CELL_UNITS = 0 | eq_written = eq_length then
        eq_state := EQ_ALLOC;
      end;
    end;

  case ENTRY_ABORT:
    if eq_state = EQ_IDLE then
      error "abort with no frame";
    elsif eq_state = EQ_DISCARD then
      eq_state := EQ_IDLE;
    elsif eq_cell = tail[eq_flow] then
      undefine words[eq_cell];
      frame_resolved();
    else
      eq_walk := tail[eq_flow];
      eq_state := EQ_ABORT_READ;
    end;
  end;
end;

-- Allocation, link write and commit of a closed cell
rule "enqueue closes cell"
  eq_state = EQ_ALLOC
==>
var cell: cell_t;
var fill: offset_t;
begin
  assert free_cells() > 0 "no free cell for a reserved frame";
  cell := free_list[0];
  for i: 0..FREE_DEPTH-2 do
    if i + 1 < free_list_count then
      free_list[i] := free_list[i+1];
    end;
  end;
  free_list_count := free_list_count - 1;
  free_fifo_clear();
  assert owner[cell].kind = OWNER_FREE "allocated cell is not free";
  assert eq_reserved > 0 "allocation beyond the reservation";
  owner[cell].kind := OWNER_FRAME;
  eq_reserved := eq_reserved - 1;
  reserved := reserved - 1;

  fill := eq_written % CELL_UNITS;
  if fill = 0 then
    fill := CELL_UNITS;
  end;
  links[eq_cell].next := cell;
  links[eq_cell].end_of_frame := eq_written = eq_length;
  links[eq_cell].fill := fill;
  eq_cell := cell;
  eq_state := EQ_WORD;
  if eq_written < eq_length then
    return;
  end;

  assert eq_reserved = 0 "commit with cells still reserved";
  for c: cell_t do
    if owner[c].kind = OWNER_FRAME then
      owner[c].kind := OWNER_FLOW;
      owner[c].flow := eq_flow;
    end;
  end;
  tail[eq_flow] := eq_cell;
  backlog[eq_flow] := backlog[eq_flow] + eq_length;
  frame_resolved();
end;

-- Abort walk: cells after the flow's tail up to the current cell go back
rule "enqueue walks aborted frame"
  eq_state = EQ_ABORT_READ
==>
var next: cell_t;
begin
  assert !isundefined(links[eq_walk].next) "abort walk reads a freed link";
  next := links[eq_walk].next;
  if eq_walk != tail[eq_flow] then
    push_cell(1, eq_walk);
    eq_walk := next;
    eq_state := EQ_ABORT_PUSH;
  elsif next = eq_cell then
    push_cell(1, next);
    eq_walk := next;
    eq_state := EQ_ABORT_PUSH;
  else
    eq_walk := next;
  end;
end;

------------------------------------------------------------------------------
-- Free list push port

ruleset port: 0..1 do
  rule "free list takes push"
    push_request[port].valid
  ==>
  var cell: cell_t;
  begin
    cell := push_request[port].cell;
    assert free_list_count < FREE_DEPTH "free list overflow";
    assert owner[cell].kind = OWNER_FREEING "pushed cell was not being freed";
    free_list[free_list_count] := cell;
    free_list_count := free_list_count + 1;
    release_cell(cell);
    push_request[port].valid := false;
    undefine push_request[port].cell;

    if port = 0 then
      if FREE_RULE = 0 then
        assert walk_state = WALK_FREE "free acknowledged outside WALK_FREE";
        undefine walk_passed;
        walk_state := WALK_UNITS;
      else
        assert read_state = READ_FREE "free acknowledged outside READ_FREE";
        read_state := READ_IDLE;
      end;
    else
      assert eq_state = EQ_ABORT_PUSH "abort push acknowledged outside EQ_ABORT_PUSH";
      if cell = eq_cell then
        abort_done();
      elsif eq_walk = eq_cell then
        push_cell(1, eq_walk);
      else
        eq_state := EQ_ABORT_READ;
      end;
    end;
  end;
end;

------------------------------------------------------------------------------
-- Grants into the grant queue, in bus order after the frames begun before them

rule "enqueue forwards grant"
  grant_waiting & grant_fifo.frames_ahead = 0
==>
begin
  for i: 0..FRAME_FIFO_DEPTH-1 do
    if i < frame_count then
      assert !(frame_fifo[i].kind = ENTRY_TAG & frame_fifo[i].before_grant) "grant passes an earlier frame";
    end;
  end;
  assert !eq_before_grant "grant passes the frame in progress";
  if grantq_count < GRANTQ_DEPTH then
    grantq[grantq_count].flow := grant_fifo.flow;
    grantq[grantq_count].units := grant_fifo.units;
    grantq_count := grantq_count + 1;
  end;
  undefine grant_fifo;
  grant_waiting := false;
end;

------------------------------------------------------------------------------
-- Fragmenter walk

rule "walk takes grant"
  walk_state = WALK_IDLE & grantq_count > 0
==>
var current: context_t;
var units: todo_t;
begin
  walk_flow := grantq[0].flow;
  units := grantq[0].units;
  for i: 0..GRANTQ_DEPTH-1 do
    if i + 1 < grantq_count then
      grantq[i] := grantq[i+1];
    end;
  end;
  undefine grantq[GRANTQ_DEPTH-1];
  grantq_count := grantq_count - 1;

  current := context_of(walk_flow);
  walk_head := current.head;
  walk_offset := current.offset;
  walk_left := current.left;
  if backlog[walk_flow] < units then
    units := backlog[walk_flow];
  end;
  backlog[walk_flow] := backlog[walk_flow] - units;
  queued[walk_flow] := queued[walk_flow] + units;
  walk_todo := units;
  walk_state := WALK_UNITS;
end;

rule "walk reads frame length"
  walk_state = WALK_UNITS & walk_todo > 0 & walk_left = 0
==>
var word: word_t;
begin
  assert walk_offset = 0 "frame does not start at word 0";
  assert !isundefined(words[walk_head][0].flow) "length read of a freed or unwritten word";
  word := words[walk_head][0];
  assert word.flow = walk_flow & word.length > 0 "length read finds no frame start";
  walk_left := word.length;
end;

rule "walk queues unit"
  walk_state = WALK_UNITS & walk_todo > 0 & walk_left > 0 & work_count < WORK_DEPTH
==>
begin
  assert walk_offset < CELL_UNITS "unit beyond the cell";
  work_push(JOB_READ, walk_flow, walk_head);
  work[work_count-1].offset := walk_offset;
  work[work_count-1].last := walk_offset + 1 = CELL_UNITS | walk_left = 1;
  walk_offset := walk_offset + 1;
  walk_left := walk_left - 1;
  walk_todo := walk_todo - 1;
  if walk_offset = CELL_UNITS | walk_left = 0 then
    walk_link_read := true;
    walk_state := WALK_HOP;
  end;
end;

rule "walk ends segment"
  walk_state = WALK_UNITS & walk_todo = 0
==>
begin
  walk_done();
end;

rule "link RAM answers walk"
  walk_link_read
==>
var link: link_t;
begin
  assert walk_state = WALK_HOP "walk link data outside WALK_HOP";
  assert !isundefined(links[walk_head].next) "walk reads a freed link";
  link := links[walk_head];
  assert link.end_of_frame = (walk_left = 0) "end of frame disagrees with the walk";
  assert link.fill = walk_offset "cell fill disagrees with the walk";
  walk_link_read := false;
  walk_passed := walk_head;
  if owner[walk_head].kind = OWNER_FLOW then
    owner[walk_head].kind := OWNER_PASSED;
  end;
  walk_head := link.next;
  walk_offset := 0;

  switch FREE_RULE
  case 0:
    push_cell(0, walk_passed);
    walk_state := WALK_FREE;
  case 1:
    undefine walk_passed;
    walk_state := WALK_UNITS;
  else
    walk_state := WALK_FREE;
  end;
end;

rule "walk queues free"
  FREE_RULE = 2 & walk_state = WALK_FREE & work_count < WORK_DEPTH
==>
begin
  work_push(JOB_FREE, walk_flow, walk_passed);
  undefine walk_passed;
  walk_state := WALK_UNITS;
end;

------------------------------------------------------------------------------
-- Fragmenter reads and frees, behind the walk

rule "reader reads unit"
  read_state = READ_IDLE & work_count > 0 & work[0].kind = JOB_READ
==>
var job: job_t;
var word: word_t;
begin
  job := work[0];
  assert !isundefined(words[job.cell][job.offset].flow) "egress read of a freed or unwritten word";
  word := words[job.cell][job.offset];
  assert word.flow = job.flow "egress word belongs to another flow";
  assert word.pos = 0 "egress byte order";
  undefine words[job.cell][job.offset];
  for c: cell_t do
    for u: unit_t do
      if !isundefined(words[c][u].flow) then
        if words[c][u].flow = job.flow then
          words[c][u].pos := words[c][u].pos - 1;
        end;
      end;
    end;
  end;
  queued[job.flow] := queued[job.flow] - 1;
  work_pop();
  if FREE_RULE = 1 & job.last then
    push_cell(0, job.cell);
    read_state := READ_FREE;
  end;
end;

rule "reader frees cell"
  read_state = READ_IDLE & work_count > 0 & work[0].kind = JOB_FREE
==>
begin
  push_cell(0, work[0].cell);
  work_pop();
  read_state := READ_FREE;
end;

------------------------------------------------------------------------------
-- Properties

invariant "reservation covers the free cells"
  reserved <= free_cells();

invariant "every cell in the free list is free"
  forall i: 0..FREE_DEPTH-1 do
    i < free_list_count -> owner[free_list[i]].kind = OWNER_FREE
  end;

function owned(kind: owner_kind_t): free_count_t;
var count: free_count_t;
begin
  count := 0;
  for c: cell_t do
    if owner[c].kind = kind then
      count := count + 1;
    end;
  end;
  return count;
end;

function owned_by(f: flow_t): free_count_t;
var count: free_count_t;
begin
  count := 0;
  for c: cell_t do
    if owner[c].kind = OWNER_FLOW & owner[c].flow = f then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "free count matches the free cells"
  owned(OWNER_FREE) = free_cells();

invariant "every flow cell is in its flow chain"
  forall f: flow_t do
    chain_length(f) > 0 & owned_by(f) = chain_length(f)
  end;

invariant "frame cells only while a frame is stored"
  (eq_state = EQ_IDLE | eq_state = EQ_DISCARD) -> owned(OWNER_FRAME) = 0;

invariant "cells being freed sit in a push request"
  owned(OWNER_FREEING) =
    (push_request[0].valid ? 1 : 0) + (push_request[1].valid ? 1 : 0);

function stored_units(f: flow_t): pos_t;
var count: pos_t;
begin
  count := 0;
  for c: cell_t do
    for u: unit_t do
      if !isundefined(words[c][u].flow) then
        if words[c][u].flow = f then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- Every committed unit not yet sent is in the backlog or queued for the egress
invariant "committed units are sent or still counted"
  (eq_state != EQ_ABORT_READ & eq_state != EQ_ABORT_PUSH) ->
  forall f: flow_t do
    stored_units(f) = backlog[f] + queued[f]
      + ((eq_state != EQ_IDLE & eq_state != EQ_DISCARD & eq_flow = f) ? eq_written : 0)
  end;

function chain_cells(): free_count_t;
var count: free_count_t;
begin
  count := 0;
  for f: flow_t do
    count := count + chain_length(f);
  end;
  return count;
end;

-- Quiescent: nothing in flight anywhere
function quiescent(): boolean;
begin
  return !host_active & frame_count = 0 & !grant_waiting
    & (eq_state = EQ_IDLE | eq_state = EQ_DISCARD)
    & grantq_count = 0 & walk_state = WALK_IDLE & work_count = 0 & read_state = READ_IDLE
    & !push_request[0].valid & !push_request[1].valid;
end;

invariant "no cell leaks"
  quiescent() ->
    (free_cells() + chain_cells() = NUM_CELLS
     & ((forall f: flow_t do backlog[f] = 0 end) -> free_cells() = NUM_CELLS - NUM_FLOWS));

liveness "grants drain"
  grantq_count = 0 & walk_state = WALK_IDLE & work_count = 0;
