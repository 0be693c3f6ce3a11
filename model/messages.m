const
  QUEUES: 2;
  BANKS: 2;
  ROWS: 2;
  SLOTS: 2;
  RESERVE: 2;
  STREAM_DEPTH: 4;
  WRITE_DEPTH: 2;
  BLOCKS: BANKS * ROWS;
  CAPACITY: BANKS * ROWS * SLOTS;

type
  queue_t: scalarset(QUEUES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  slot_t: 0..SLOTS - 1;
  fill_t: 0..SLOTS;
  cells_t: 0..CAPACITY;
  slot_row_t: array [slot_t] of cells_t;

  block_t: record
    bank: bank_t;
    row: row_t;
  end;

  descriptor_t: record
    closed: boolean;
    fill: fill_t;
    next: block_t;
  end;

  free_list_t: record
    count: 0..ROWS;
    entry: array [0..ROWS - 1] of row_t;
  end;

  ready_t: record
    valid: boolean;
    row: row_t;
  end;

  tail_word_t: record
    valid: boolean;
    block: block_t;
    fill: slot_t;
    count: cells_t;
  end;

  head_word_t: record
    valid: boolean;
    block: block_t;
    slot: slot_t;
  end;

  tail_entry_t: record
    valid: boolean;
    used: boolean;
    block: block_t;
    fill: slot_t;
    count: cells_t;
    row: slot_row_t;
  end;

  write_kind_t: enum { WRITE_CLOSE, WRITE_BACK };

  write_t: record
    kind: write_kind_t;
    queue: queue_t;
    block: block_t;
    row: slot_row_t;
    fill: fill_t;
    next: block_t;
  end;

  message_kind_t: enum { CLOSE, FIRST, NO_CELL, COUNT, NOTICE };

  message_t: record
    kind: message_kind_t;
    queue: queue_t;
    block: block_t;
    fill: fill_t;
    next: block_t;
    count: cells_t;
    used: boolean;
    slot: slot_t;
    word: cells_t;
  end;

  request_kind_t: enum { REQUEST_CLOSE, REQUEST_COUNT };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    queue: queue_t;
    block: block_t;
  end;

  -- notices of one block from slot first on, its close, and the block noticed before it
  capture_t: record
    valid: boolean;
    block: block_t;
    previous_valid: boolean;
    previous: block_t;
    first: slot_t;
    fill: fill_t;
    row: slot_row_t;
    closed: boolean;
    next: block_t;
  end;

  -- a block left at a hand-over, released once its close has passed
  owed_t: record
    valid: boolean;
    closed: boolean;
    block: block_t;
  end;

  head_status_t: enum { ABSENT, FILLING, ACTIVE };
  block_state_t: enum { OPEN, SHARED, CLOSED };

  head_entry_t: record
    status: head_status_t;
    has_block: boolean;
    block: block_t;
    slot: fill_t;
    cells: cells_t;
    state: block_state_t;
    fill: fill_t;
    next: block_t;
    row: slot_row_t;
    requested: boolean;
    read_closed: boolean;
    capture: capture_t;

    -- the row came from the capture, and the blocks whose slot 0 notice the entry took
    captured: boolean;
    heard: array [bank_t] of array [row_t] of boolean;

    owed: owed_t;

    -- the first block, taken from the notices ahead of FIRST
    first_early: boolean;
    first_block: block_t;
  end;

  first_due_t: record
    valid: boolean;
    block: block_t;
  end;

var
  free_list: array [bank_t] of free_list_t;
  ready: array [bank_t] of ready_t;
  descriptor: array [bank_t] of array [row_t] of descriptor_t;
  slot_row: array [bank_t] of array [row_t] of slot_row_t;
  tail_word: array [queue_t] of tail_word_t;
  head_word: array [queue_t] of head_word_t;
  tail: array [queue_t] of tail_entry_t;
  head: array [queue_t] of head_entry_t;
  first_due: array [queue_t] of first_due_t;
  writes: record
    count: 0..WRITE_DEPTH;
    entry: array [0..WRITE_DEPTH - 1] of write_t;
  end;
  stream: record
    count: 0..STREAM_DEPTH;
    entry: array [0..STREAM_DEPTH - 1] of message_t;
  end;
  request: request_t;
  in_flight: record
    valid: boolean;
    queue: queue_t;
  end;

  -- cells applied and not yet dequeued, and of those the ones whose notice the head side took
  stored: array [queue_t] of cells_t;
  noticed: array [queue_t] of cells_t;

function free_count(): cells_t;
var n: cells_t;
begin
  n := 0;
  for k: bank_t do
    n := n + free_list[k].count;
    if ready[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function available(q: queue_t): cells_t;
begin
  return head[q].cells;
end;

-- bank choice
function bank_allowed(b: bank_t; has_own: boolean; own: bank_t): boolean;
begin
  if !ready[b].valid then
    return false;
  endif;
  if !has_own | b != own then
    return true;
  endif;

  -- own bank only when no other bank has a ready block
  return !exists other: bank_t do other != own & ready[other].valid endexists;
end;

-- ready registers refill in the same step, so a bank without one has no free block
procedure allocate(b: bank_t; var block: block_t);
begin
  block.bank := b;
  block.row := ready[b].row;
  if free_list[b].count > 0 then
    ready[b].row := free_list[b].entry[free_list[b].count - 1];
    free_list[b].count := free_list[b].count - 1;
    undefine free_list[b].entry[free_list[b].count];
  else
    ready[b].valid := false;
    undefine ready[b].row;
  endif;
end;

function is_free(b: block_t): boolean;
begin
  if ready[b.bank].valid & ready[b.bank].row = b.row then
    return true;
  endif;
  for i := 0 to ROWS - 1 do
    if i < free_list[b.bank].count then
      if free_list[b.bank].entry[i] = b.row then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function close_pending(b: block_t): boolean;
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i < writes.count then
      if writes.entry[i].kind = WRITE_CLOSE & writes.entry[i].block = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure release(b: block_t);
var k: bank_t;
begin
  assert !is_free(b) "block released twice";
  assert descriptor[b.bank][b.row].closed & !close_pending(b) "block released before its close";
  assert forall s: slot_t do isundefined(slot_row[b.bank][b.row][s]) endforall
    "block released with a cell not taken";

  k := b.bank;
  if ready[k].valid then
    free_list[k].entry[free_list[k].count] := b.row;
    free_list[k].count := free_list[k].count + 1;
  else
    ready[k].valid := true;
    ready[k].row := b.row;
  endif;
  descriptor[k][b.row].closed := false;
  undefine descriptor[k][b.row].fill;
  undefine descriptor[k][b.row].next;
  undefine slot_row[k][b.row];
end;

-- ordered stream
function stream_room(n: 0..STREAM_DEPTH): boolean;
begin
  return stream.count + n <= STREAM_DEPTH;
end;

procedure send(m: message_t);
begin
  stream.entry[stream.count] := m;
  stream.count := stream.count + 1;
end;

procedure send_notice(q: queue_t; b: block_t; s: slot_t; word: cells_t);
var m: message_t;
begin
  m.kind := NOTICE;
  m.queue := q;
  m.block := b;
  m.slot := s;
  m.word := word;
  send(m);
end;

-- the head side learns of it through the request's ready
procedure take_request();
begin
  if request.kind = REQUEST_CLOSE then
    head[request.queue].requested := false;
  endif;
  undefine request;
  request.valid := false;
end;

procedure push_write(w: write_t);
begin
  writes.entry[writes.count] := w;
  writes.count := writes.count + 1;
end;

function write_back_waiting(q: queue_t): boolean;
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i < writes.count then
      if writes.entry[i].kind = WRITE_BACK & writes.entry[i].queue = q then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function needs_block(q: queue_t): boolean;
begin
  if tail[q].valid then
    return !tail[q].used | tail[q].fill = SLOTS - 1;
  endif;
  return !tail_word[q].valid | tail_word[q].fill = SLOTS - 1;
end;

-- close the open block of q with successor n, cells fill
procedure close_block(q: queue_t; n: block_t; fill: fill_t);
var w: write_t;
begin
  w.kind := WRITE_CLOSE;
  w.queue := q;
  w.block := tail[q].block;
  w.row := tail[q].row;
  w.fill := fill;
  w.next := n;
  push_write(w);
  tail[q].block := n;
  tail[q].fill := 0;
  undefine tail[q].row;
end;

-- ownership
function chain_holds(q: queue_t; b: block_t): boolean;
var x: block_t;
    last: block_t;
    found: boolean;
begin
  if head[q].status != ABSENT & head[q].has_block then
    x := head[q].block;
  elsif head_word[q].valid then
    x := head_word[q].block;
  elsif first_due[q].valid then
    x := first_due[q].block;
  else
    return false;
  endif;
  if tail[q].valid then
    last := tail[q].block;
  else
    last := tail_word[q].block;
  endif;

  for step := 0 to BLOCKS - 1 do
    if x = b then
      return true;
    endif;
    if x = last then
      return false;
    endif;

    -- follow a pending close before the descriptor
    found := false;
    for i := 0 to WRITE_DEPTH - 1 do
      if !found & i < writes.count then
        if writes.entry[i].kind = WRITE_CLOSE & writes.entry[i].block = x then
          x := writes.entry[i].next;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      assert descriptor[x.bank][x.row].closed "chain passes an open block";
      x := descriptor[x.bank][x.row].next;
    endif;
  endfor;
  error "chain does not reach the tail";
end;

function owned_once(): boolean;
var n: array [bank_t] of array [row_t] of 0..QUEUES + BANKS * (ROWS + 1);
    b: block_t;
begin
  for k: bank_t do
    for r: row_t do
      n[k][r] := 0;
    endfor;
    for i := 0 to ROWS - 1 do
      if i < free_list[k].count then
        n[k][free_list[k].entry[i]] := n[k][free_list[k].entry[i]] + 1;
      endif;
    endfor;
    if ready[k].valid then
      n[k][ready[k].row] := n[k][ready[k].row] + 1;
    endif;
  endfor;
  for q: queue_t do
    for k: bank_t do
      for r: row_t do
        b.bank := k;
        b.row := r;
        if chain_holds(q, b) then
          n[k][r] := n[k][r] + 1;
        endif;
      endfor;
    endfor;
    if head[q].status != ABSENT & head[q].owed.valid then
      n[head[q].owed.block.bank][head[q].owed.block.row] :=
        n[head[q].owed.block.bank][head[q].owed.block.row] + 1;
    endif;
  endfor;
  return forall k: bank_t do forall r: row_t do n[k][r] = 1 endforall endforall;
end;

-- the taken cell's word becomes undefined wherever it lies, so a stale word cannot pass
procedure renumber_row(var row: slot_row_t);
begin
  for s: slot_t do
    if !isundefined(row[s]) then
      if row[s] = 0 then
        undefine row[s];
      else
        row[s] := row[s] - 1;
      endif;
    endif;
  endfor;
end;

-- cells are numbered from the queue's head, so the next cell out is always 0
procedure renumber(q: queue_t);
var b: block_t;
begin
  for k: bank_t do
    for r: row_t do
      b.bank := k;
      b.row := r;
      if chain_holds(q, b) then
        renumber_row(slot_row[k][r]);
      endif;
    endfor;
  endfor;

  for i := 0 to WRITE_DEPTH - 1 do
    if i < writes.count then
      if writes.entry[i].queue = q then
        renumber_row(writes.entry[i].row);
      endif;
    endif;
  endfor;

  -- a notice still in the stream is never for the cell taken
  for i := 0 to STREAM_DEPTH - 1 do
    if i < stream.count then
      if stream.entry[i].kind = NOTICE & stream.entry[i].queue = q then
        stream.entry[i].word := stream.entry[i].word - 1;
      endif;
    endif;
  endfor;

  if tail[q].valid then
    renumber_row(tail[q].row);
    tail[q].count := tail[q].count - 1;
  else
    tail_word[q].count := tail_word[q].count - 1;
  endif;

  renumber_row(head[q].row);
  renumber_row(head[q].capture.row);
end;

-- tail cache
ruleset q: queue_t do

  rule "tail miss"
    !tail[q].valid & !write_back_waiting(q)
    & (in_flight.valid & in_flight.queue = q | request.valid & request.queue = q)
  ==>
  begin
    tail[q].valid := true;
    tail[q].used := tail_word[q].valid;
    if tail_word[q].valid then
      tail[q].block := tail_word[q].block;
      tail[q].fill := tail_word[q].fill;
      tail[q].count := tail_word[q].count;

      -- read back the open row, whose taken cells are undefined
      for s: slot_t do
        if s < tail_word[q].fill
          & !isundefined(slot_row[tail_word[q].block.bank][tail_word[q].block.row][s])
        then
          tail[q].row[s] := slot_row[tail_word[q].block.bank][tail_word[q].block.row][s];
        endif;
      endfor;
      undefine slot_row[tail_word[q].block.bank][tail_word[q].block.row];

      cover tail_word[q].fill > 0 & head[q].status = ACTIVE & head[q].has_block
        & head[q].block = tail_word[q].block & head[q].state = SHARED
        "open row read back while the head entry shares the block";
    endif;

    -- the word and the written-back row are idle while the entry holds the queue
    undefine tail_word[q];
    tail_word[q].valid := false;
  end;

  -- eviction stands in for the traffic of other queues
  rule "tail evict"
    tail[q].valid & (writes.count < WRITE_DEPTH | !tail[q].used | tail[q].fill = 0)
  ==>
  var w: write_t;
  begin
    if tail[q].used then
      tail_word[q].valid := true;
      tail_word[q].block := tail[q].block;
      tail_word[q].fill := tail[q].fill;
      tail_word[q].count := tail[q].count;

      if tail[q].fill > 0 then
        w.kind := WRITE_BACK;
        w.queue := q;
        w.block := tail[q].block;
        w.row := tail[q].row;
        push_write(w);
      endif;
    endif;
    undefine tail[q];
    tail[q].valid := false;
  end;

  rule "enqueue accept"
    !in_flight.valid & (free_count() > RESERVE | !needs_block(q))
  ==>
  begin
    in_flight.valid := true;
    in_flight.queue := q;
  end;

  rule "enqueue apply"
    in_flight.valid & in_flight.queue = q & tail[q].valid & tail[q].used
    & tail[q].fill < SLOTS - 1 & stream_room(1)
  ==>
  begin
    tail[q].row[tail[q].fill] := tail[q].count;
    send_notice(q, tail[q].block, tail[q].fill, tail[q].count);
    tail[q].fill := tail[q].fill + 1;
    tail[q].count := tail[q].count + 1;
    stored[q] := stored[q] + 1;
    undefine in_flight;
    in_flight.valid := false;
  end;

  ruleset b: bank_t do

    rule "enqueue first block"
      in_flight.valid & in_flight.queue = q & tail[q].valid & !tail[q].used
      & bank_allowed(b, false, b) & stream_room(1)
    ==>
    var n: block_t;
    begin
      allocate(b, n);
      first_due[q].valid := true;
      first_due[q].block := n;

      tail[q].used := true;
      tail[q].block := n;
      tail[q].count := 1;
      tail[q].fill := 1;
      undefine tail[q].row;
      tail[q].row[0] := 0;
      send_notice(q, n, 0, 0);
      stored[q] := stored[q] + 1;
      undefine in_flight;
      in_flight.valid := false;
    end;

    rule "enqueue fills block"
      in_flight.valid & in_flight.queue = q & tail[q].valid & tail[q].used
      & tail[q].fill = SLOTS - 1 & writes.count < WRITE_DEPTH & stream_room(1)
      & bank_allowed(b, true, tail[q].block.bank)
    ==>
    var n: block_t;
    begin
      tail[q].row[SLOTS - 1] := tail[q].count;
      send_notice(q, tail[q].block, SLOTS - 1, tail[q].count);
      tail[q].count := tail[q].count + 1;
      stored[q] := stored[q] + 1;
      allocate(b, n);
      close_block(q, n, SLOTS);
      undefine in_flight;
      in_flight.valid := false;
    end;

    rule "early close"
      request.valid & request.kind = REQUEST_CLOSE & request.queue = q
      & tail[q].valid & tail[q].used & tail[q].block = request.block & tail[q].fill > 0
      & writes.count < WRITE_DEPTH & bank_allowed(b, true, tail[q].block.bank)
    ==>
    var n: block_t;
    begin
      assert !head[q].heard[tail[q].block.bank][tail[q].block.row]
        "early close of a block whose every notice the head entry took";
      cover true "early close after a head-cache fill";
      allocate(b, n);
      close_block(q, n, tail[q].fill);
      take_request();
    end;

  endruleset;

  rule "early close of an empty block"
    request.valid & request.kind = REQUEST_CLOSE & request.queue = q
    & tail[q].valid & tail[q].used & tail[q].block = request.block & tail[q].fill = 0
    & stream_room(1) & !first_due[q].valid
  ==>
  var m: message_t;
  begin
    m.kind := NO_CELL;
    m.queue := q;
    m.block := request.block;
    send(m);
    take_request();
  end;

  -- its close is pending or already in the stream
  rule "early close of a closed block"
    request.valid & request.kind = REQUEST_CLOSE & request.queue = q
    & tail[q].valid & !(tail[q].used & tail[q].block = request.block)
  ==>
  begin
    take_request();
  end;

  -- the answer may fall behind the block's notices, but never behind its close
  rule "first answer"
    first_due[q].valid & stream_room(1)
  ==>
  var m: message_t;
  begin
    -- head word before the announcement
    head_word[q].valid := true;
    head_word[q].block := first_due[q].block;
    head_word[q].slot := 0;
    m.kind := FIRST;
    m.queue := q;
    m.block := first_due[q].block;
    send(m);
    undefine first_due[q];
    first_due[q].valid := false;
  end;

  -- an answer waits behind the first block's FIRST, so a fill never ends without a head block
  -- that the queue already has
  rule "count request"
    request.valid & request.kind = REQUEST_COUNT & request.queue = q
    & tail[q].valid & stream_room(1) & !first_due[q].valid
  ==>
  var m: message_t;
  begin
    m.kind := COUNT;
    m.queue := q;
    m.used := tail[q].used;
    if tail[q].used then
      m.count := tail[q].count;
      m.block := tail[q].block;
    else
      m.count := 0;
    endif;
    send(m);
    take_request();
  end;

endruleset;

-- bank writes, granted in the order made
rule "tail write grant"
  writes.count > 0
  & (writes.entry[0].kind = WRITE_BACK
     | stream_room(1) & !first_due[writes.entry[0].queue].valid)
==>
var w: write_t;
    m: message_t;
begin
  w := writes.entry[0];
  slot_row[w.block.bank][w.block.row] := w.row;
  if w.kind = WRITE_CLOSE then
    descriptor[w.block.bank][w.block.row].closed := true;
    descriptor[w.block.bank][w.block.row].fill := w.fill;
    descriptor[w.block.bank][w.block.row].next := w.next;
    m.kind := CLOSE;
    m.queue := w.queue;
    m.block := w.block;
    m.fill := w.fill;
    m.next := w.next;
    send(m);
  endif;

  for i := 0 to WRITE_DEPTH - 2 do
    writes.entry[i] := writes.entry[i + 1];
  endfor;
  undefine writes.entry[WRITE_DEPTH - 1];
  writes.count := writes.count - 1;
end;

-- head side
procedure head_take_close(q: queue_t; fill: fill_t; next: block_t);
begin
  head[q].state := CLOSED;
  head[q].fill := fill;
  head[q].next := next;
  head[q].row := slot_row[head[q].block.bank][head[q].block.row];
end;

function capture_holds(q: queue_t): boolean;
begin
  return head[q].capture.valid & head[q].capture.block = head[q].block
    & head[q].capture.first <= head[q].slot;
end;

-- take the row from the capture, without a read and without waiting for the close
procedure head_adopt(q: queue_t);
begin
  assert head[q].capture.fill >= head[q].slot "capture ends before the head slot";
  head[q].row := head[q].capture.row;
  head[q].fill := head[q].capture.fill;
  head[q].captured := true;
  if head[q].capture.closed then
    head[q].state := CLOSED;
    head[q].next := head[q].capture.next;
  else
    head[q].state := SHARED;
  endif;
end;

-- the capture first, else the descriptor and row of the block
procedure head_enter(q: queue_t);
var d: descriptor_t;
begin
  head[q].read_closed := false;
  head[q].captured := false;
  undefine head[q].fill;
  undefine head[q].next;
  undefine head[q].row;
  if capture_holds(q) then
    head_adopt(q);
  else
    d := descriptor[head[q].block.bank][head[q].block.row];
    if d.closed then
      head[q].read_closed := true;
      head_take_close(q, d.fill, d.next);
      assert head[q].slot < head[q].fill "head slot past the block's fill";
    else
      head[q].state := OPEN;
    endif;
  endif;
end;

procedure head_leave(q: queue_t);
begin
  cover head[q].captured "block released after a fill from the capture";
  release(head[q].block);
  head[q].heard[head[q].block.bank][head[q].block.row] := false;
  head[q].block := head[q].next;
  head[q].slot := 0;
  head_enter(q);
end;

procedure head_notice(q: queue_t; m: message_t);
var previous_valid: boolean;
    previous: block_t;
begin
  if m.slot = 0 then
    head[q].heard[m.block.bank][m.block.row] := true;
  endif;

  -- a notice of another block restarts the capture at its slot
  if head[q].capture.valid & head[q].capture.block = m.block then
    assert !head[q].capture.closed & m.slot = head[q].capture.fill "notice out of order";
  else
    previous_valid := head[q].capture.valid;
    previous := head[q].capture.block;
    undefine head[q].capture;
    head[q].capture.previous_valid := previous_valid;
    if previous_valid then
      head[q].capture.previous := previous;
    endif;
    head[q].capture.valid := true;
    head[q].capture.block := m.block;
    head[q].capture.first := m.slot;
    head[q].capture.closed := false;
  endif;
  head[q].capture.row[m.slot] := m.word;
  head[q].capture.fill := m.slot + 1;

  if head[q].status = ACTIVE then
    head[q].cells := head[q].cells + 1;
    if head[q].has_block & head[q].block = m.block then
      if head[q].state = SHARED then
        assert m.slot = head[q].fill "notice skips a slot of the shared row";
        cover true "notice written into a shared row";
        head[q].row[m.slot] := m.word;
        head[q].fill := head[q].fill + 1;
      elsif head[q].state = OPEN & capture_holds(q) then
        head_adopt(q);
      endif;
    endif;
  endif;
end;

procedure head_close(q: queue_t; m: message_t);
var b: block_t;
begin
  if head[q].capture.valid & head[q].capture.block = m.block then
    assert m.fill = head[q].capture.fill "capture misses a cell of its block";
    head[q].capture.closed := true;
    head[q].capture.next := m.next;
  endif;

  if head[q].status = ACTIVE & head[q].owed.valid & head[q].owed.block = m.block then
    assert !head[q].owed.closed "close of an owed block announced twice";
    assert m.fill = SLOTS "block left at a hand-over closes with a cell not taken";
    head[q].owed.closed := true;
  endif;

  if head[q].status = ACTIVE & head[q].has_block & head[q].block = m.block then
    b := head[q].block;
    switch head[q].state
    case CLOSED:
      assert head[q].read_closed "close announced twice";
      assert head[q].fill = m.fill & head[q].next = m.next "close differs from descriptor";
      head[q].read_closed := false;
    case SHARED:
      assert m.fill = head[q].fill "shared row misses a cell";
      for s: slot_t do
        if s >= head[q].slot & s < m.fill then
          assert head[q].row[s] = slot_row[b.bank][b.row][s] "shared row differs from the closed row";
        endif;
      endfor;
      head[q].state := CLOSED;
      head[q].next := m.next;
    case OPEN:
      head_take_close(q, m.fill, m.next);
    endswitch;
  endif;
end;

rule "stream deliver"
  stream.count > 0
==>
var m: message_t;
    q: queue_t;
begin
  m := stream.entry[0];
  for i := 0 to STREAM_DEPTH - 2 do
    stream.entry[i] := stream.entry[i + 1];
  endfor;
  undefine stream.entry[STREAM_DEPTH - 1];
  stream.count := stream.count - 1;
  q := m.queue;

  switch m.kind
  case NOTICE:
    noticed[q] := noticed[q] + 1;
    if head[q].status != ABSENT then
      head_notice(q, m);
    endif;

  case FIRST:
    if head[q].status = ACTIVE & head[q].first_early then
      assert head[q].first_block = m.block "first block differs from the one taken early";
      cover true "first block taken from the notices before FIRST";
      head[q].first_early := false;
      undefine head[q].first_block;
    elsif head[q].status != ABSENT then
      if head[q].status = ACTIVE then
        assert !head[q].has_block "first block for a queue that has one";
      endif;
      if head[q].has_block then
        assert head[q].block = m.block "first block differs from head word";
      else
        head[q].has_block := true;
        head[q].block := m.block;
        head[q].slot := 0;
        if head[q].status = ACTIVE then
          head_enter(q);
        endif;
      endif;
    endif;

  case COUNT:
    assert head[q].status = FILLING "count answer without a fill";
    assert m.used | !head[q].has_block "head word valid for an unused queue";
    head[q].status := ACTIVE;
    head[q].cells := m.count;
    if head[q].has_block then
      head_enter(q);
    endif;

  case CLOSE:
    if head[q].status != ABSENT then
      head_close(q, m);
    endif;

  case NO_CELL:
    assert head[q].status = ACTIVE & head[q].has_block & head[q].block = m.block
      "no-cell answer for another block";

    -- the head reports the queue empty from here on
    assert available(q) = 0 "queue reported empty with cells stored";
  endswitch;
end;

ruleset q: queue_t do

  rule "head miss"
    head[q].status = ABSENT & !request.valid
  ==>
  begin
    head[q].status := FILLING;
    head[q].requested := false;
    head[q].read_closed := false;
    head[q].captured := false;
    head[q].capture.valid := false;
    head[q].capture.previous_valid := false;
    head[q].owed.valid := false;
    head[q].owed.closed := false;
    head[q].first_early := false;
    for k: bank_t do
      for r: row_t do
        head[q].heard[k][r] := false;
      endfor;
    endfor;
    head[q].has_block := head_word[q].valid;
    if head_word[q].valid then
      head[q].block := head_word[q].block;
      head[q].slot := head_word[q].slot;
    endif;
    undefine head_word[q];
    head_word[q].valid := false;
    request.valid := true;
    request.kind := REQUEST_COUNT;
    request.queue := q;
  end;

  rule "head early close request"
    head[q].status = ACTIVE & head[q].has_block & head[q].state = OPEN
    & available(q) > 0 & !head[q].requested & !request.valid
  ==>
  begin
    head[q].requested := true;
    request.valid := true;
    request.kind := REQUEST_CLOSE;
    request.queue := q;
    request.block := head[q].block;
  end;

  rule "dequeue empty"
    head[q].status = ACTIVE & available(q) = 0
  ==>
  begin
    assert noticed[q] = 0 "queue reported empty with cells stored";
  end;

  -- a block is not released while an early close naming it waits, because the block
  -- could come back to this queue as its open block and be closed by the stale request
  rule "dequeue"
    head[q].status = ACTIVE & available(q) > 0 & head[q].has_block
    & head[q].state != OPEN & head[q].slot < head[q].fill
    & (head[q].state = SHARED | head[q].slot + 1 < head[q].fill | !head[q].requested)
  ==>
  begin
    assert head[q].row[head[q].slot] = 0 "dequeued cell differs from the one enqueued";
    if head[q].state = SHARED then
      cover true "cell taken from a shared row";
    endif;
    head[q].cells := head[q].cells - 1;
    stored[q] := stored[q] - 1;
    noticed[q] := noticed[q] - 1;
    renumber(q);

    if head[q].state = CLOSED & head[q].slot + 1 = head[q].fill then
      head_leave(q);
    else
      head[q].slot := head[q].slot + 1;
    endif;
  end;

  -- a shared block whose cells were all taken before its close
  rule "head leaves a taken block"
    head[q].status = ACTIVE & head[q].has_block & head[q].state = CLOSED
    & head[q].slot = head[q].fill & !head[q].requested
  ==>
  begin
    head_leave(q);
  end;

  -- a full shared block whose cells are all taken is left for the block noticed after it
  rule "head hand-over"
    head[q].status = ACTIVE & head[q].has_block & head[q].state = SHARED
    & head[q].slot = SLOTS & !head[q].owed.valid
    & head[q].capture.valid & head[q].capture.previous_valid
    & head[q].capture.previous = head[q].block & head[q].capture.block != head[q].block
    & head[q].capture.first = 0
  ==>
  begin
    head[q].owed.valid := true;
    head[q].owed.closed := false;
    head[q].owed.block := head[q].block;
    head[q].block := head[q].capture.block;
    head[q].slot := 0;
    head_enter(q);
  end;

  rule "head releases an owed block"
    head[q].status = ACTIVE & head[q].owed.valid & head[q].owed.closed
  ==>
  begin
    cover true "block released after a hand-over once its close passed";
    release(head[q].owed.block);
    head[q].heard[head[q].owed.block.bank][head[q].owed.block.row] := false;
    undefine head[q].owed;
    head[q].owed.valid := false;
    head[q].owed.closed := false;
  end;

  rule "head takes its first block early"
    head[q].status = ACTIVE & !head[q].has_block
    & head[q].capture.valid & !head[q].capture.previous_valid & head[q].capture.first = 0
  ==>
  begin
    head[q].has_block := true;
    head[q].block := head[q].capture.block;
    head[q].slot := 0;
    head[q].first_early := true;
    head[q].first_block := head[q].capture.block;
    head_enter(q);
  end;

  -- the head word holds slots 0 to SLOTS - 1 only, and a closed, taken block is left first.
  -- an entry that owes a release stays until it is sent, and one that took its first block
  -- early stays until FIRST has passed, because the tail side's head word may come later
  rule "head evict"
    head[q].status = ACTIVE & !head[q].requested
    & !head[q].owed.valid & !head[q].first_early
    & !(head[q].has_block & head[q].state != OPEN & head[q].slot = head[q].fill
        & (head[q].state = CLOSED | head[q].slot = SLOTS))
  ==>
  begin
    -- no write-back without a head block, as the first block may have been written meanwhile
    if head[q].has_block then
      head_word[q].valid := true;
      head_word[q].block := head[q].block;
      head_word[q].slot := head[q].slot;
    endif;
    undefine head[q];
    head[q].status := ABSENT;
  end;

endruleset;

startstate
begin
  undefine free_list;
  undefine ready;
  undefine descriptor;
  undefine slot_row;
  for k: bank_t do
    free_list[k].count := 0;
    ready[k].valid := false;
    for r: row_t do
      descriptor[k][r].closed := false;
      if ready[k].valid then
        free_list[k].entry[free_list[k].count] := r;
        free_list[k].count := free_list[k].count + 1;
      else
        ready[k].valid := true;
        ready[k].row := r;
      endif;
    endfor;
  endfor;

  undefine tail_word;
  undefine head_word;
  undefine tail;
  undefine head;
  undefine first_due;
  for q: queue_t do
    tail_word[q].valid := false;
    head_word[q].valid := false;
    first_due[q].valid := false;
    tail[q].valid := false;
    head[q].status := ABSENT;
    stored[q] := 0;
    noticed[q] := 0;
  endfor;

  undefine writes;
  writes.count := 0;
  undefine stream;
  stream.count := 0;
  undefine request;
  request.valid := false;
  undefine in_flight;
  in_flight.valid := false;
end;

invariant "every block has exactly one owner"
  owned_once();

invariant "free blocks are open"
  forall k: bank_t do
    forall r: 0..ROWS - 1 do
      r >= free_list[k].count | !descriptor[k][free_list[k].entry[r]].closed
    endforall
  endforall;

invariant "noticed cells are stored"
  forall q: queue_t do noticed[q] <= stored[q] endforall;

-- the head holds both dequeue ports while it waits, so nothing is released meanwhile
function early_close_served(): boolean;
var q: queue_t;
    block: block_t;
    fill: slot_t;
begin
  if !request.valid | request.kind != REQUEST_CLOSE then
    return true;
  endif;
  q := request.queue;
  if tail[q].valid then
    if !tail[q].used then
      return true;
    endif;
    block := tail[q].block;
    fill := tail[q].fill;
  else
    block := tail_word[q].block;
    fill := tail_word[q].fill;
  endif;
  if block != request.block | fill = 0 then
    return true;
  endif;
  return exists b: bank_t do bank_allowed(b, true, block.bank) endexists;
end;

invariant "an awaited early close finds a free block"
  early_close_served();

-- cells enqueued into block b of q so far, and those of them whose notice is still in the stream
function block_fill(q: queue_t; b: block_t): fill_t;
begin
  if tail[q].valid & tail[q].used & tail[q].block = b then
    return tail[q].fill;
  endif;
  if !tail[q].valid & tail_word[q].valid & tail_word[q].block = b then
    return tail_word[q].fill;
  endif;
  for i := 0 to WRITE_DEPTH - 1 do
    if i < writes.count then
      if writes.entry[i].kind = WRITE_CLOSE & writes.entry[i].block = b then
        return writes.entry[i].fill;
      endif;
    endif;
  endfor;
  assert descriptor[b.bank][b.row].closed "block neither open nor closed";
  return descriptor[b.bank][b.row].fill;
end;

function notices_in_stream(q: queue_t; b: block_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for i := 0 to STREAM_DEPTH - 1 do
    if i < stream.count then
      if stream.entry[i].kind = NOTICE & stream.entry[i].queue = q & stream.entry[i].block = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function close_in_stream(q: queue_t; b: block_t): boolean;
begin
  return exists i: 0..STREAM_DEPTH - 1 do
    i < stream.count & stream.entry[i].kind = CLOSE & stream.entry[i].queue = q
    & stream.entry[i].block = b
  endexists;
end;

invariant "a shared block's close is still to come"
  forall q: queue_t do
    head[q].status = ACTIVE & head[q].has_block & head[q].state = SHARED
    ->
    !descriptor[head[q].block.bank][head[q].block.row].closed | close_pending(head[q].block)
    | close_in_stream(q, head[q].block)
  endforall;

invariant "a shared row holds every noticed cell of its block"
  forall q: queue_t do
    head[q].status = ACTIVE & head[q].has_block & head[q].state = SHARED
    ->
    head[q].fill = block_fill(q, head[q].block) - notices_in_stream(q, head[q].block)
    & forall s: slot_t do
        s >= head[q].slot & s < head[q].fill -> !isundefined(head[q].row[s])
      endforall
  endforall;

invariant "an owed block's close is still to come until it passes"
  forall q: queue_t do
    head[q].status = ACTIVE & head[q].owed.valid & !head[q].owed.closed
    ->
    !descriptor[head[q].owed.block.bank][head[q].owed.block.row].closed
    | close_pending(head[q].owed.block) | close_in_stream(q, head[q].owed.block)
  endforall;
