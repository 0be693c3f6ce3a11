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
  end;

  request_kind_t: enum { REQUEST_CLOSE, REQUEST_COUNT };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    queue: queue_t;
    block: block_t;
  end;

  head_status_t: enum { ABSENT, FILLING, ACTIVE };
  block_state_t: enum { OPEN, CLOSED };

  head_entry_t: record
    status: head_status_t;
    has_block: boolean;
    block: block_t;
    slot: slot_t;
    cells: cells_t;
    state: block_state_t;
    fill: fill_t;
    next: block_t;
    row: slot_row_t;
    requested: boolean;
    read_closed: boolean;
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

procedure release(b: block_t);
var k: bank_t;
begin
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

procedure send_notice(q: queue_t);
var m: message_t;
begin
  m.kind := NOTICE;
  m.queue := q;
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
  endfor;
  return forall k: bank_t do forall r: row_t do n[k][r] = 1 endforall endforall;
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
        for s: slot_t do
          if !isundefined(slot_row[k][r][s]) then
            if slot_row[k][r][s] = 0 then
              undefine slot_row[k][r][s];
            else
              slot_row[k][r][s] := slot_row[k][r][s] - 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;

  for i := 0 to WRITE_DEPTH - 1 do
    if i < writes.count then
      if writes.entry[i].queue = q then
        for s: slot_t do
          if !isundefined(writes.entry[i].row[s]) then
            writes.entry[i].row[s] := writes.entry[i].row[s] - 1;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  if tail[q].valid then
    for s: slot_t do
      if !isundefined(tail[q].row[s]) then
        tail[q].row[s] := tail[q].row[s] - 1;
      endif;
    endfor;
    tail[q].count := tail[q].count - 1;
  else
    tail_word[q].count := tail_word[q].count - 1;
  endif;

  for s: slot_t do
    if !isundefined(head[q].row[s]) then
      if head[q].row[s] = 0 then
        undefine head[q].row[s];
      else
        head[q].row[s] := head[q].row[s] - 1;
      endif;
    endif;
  endfor;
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

      -- read back the open row
      for s: slot_t do
        if s < tail_word[q].fill then
          tail[q].row[s] := slot_row[tail_word[q].block.bank][tail_word[q].block.row][s];
        endif;
      endfor;
      undefine slot_row[tail_word[q].block.bank][tail_word[q].block.row];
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
    tail[q].fill := tail[q].fill + 1;
    tail[q].count := tail[q].count + 1;
    send_notice(q);
    stored[q] := stored[q] + 1;
    undefine in_flight;
    in_flight.valid := false;
  end;

  ruleset b: bank_t do

    rule "enqueue first block"
      in_flight.valid & in_flight.queue = q & tail[q].valid & !tail[q].used
      & bank_allowed(b, false, b) & stream_room(2)
    ==>
    var n: block_t;
        m: message_t;
    begin
      allocate(b, n);

      -- head word before the announcement
      head_word[q].valid := true;
      head_word[q].block := n;
      head_word[q].slot := 0;
      m.kind := FIRST;
      m.queue := q;
      m.block := n;
      send(m);

      tail[q].used := true;
      tail[q].block := n;
      tail[q].count := 1;
      tail[q].fill := 1;
      undefine tail[q].row;
      tail[q].row[0] := 0;
      send_notice(q);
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
      tail[q].count := tail[q].count + 1;
      send_notice(q);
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
      allocate(b, n);
      close_block(q, n, tail[q].fill);
      take_request();
    end;

  endruleset;

  rule "early close of an empty block"
    request.valid & request.kind = REQUEST_CLOSE & request.queue = q
    & tail[q].valid & tail[q].used & tail[q].block = request.block & tail[q].fill = 0
    & stream_room(1)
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

  rule "count request"
    request.valid & request.kind = REQUEST_COUNT & request.queue = q
    & tail[q].valid & stream_room(1)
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
  writes.count > 0 & (writes.entry[0].kind = WRITE_BACK | stream_room(1))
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

-- read the descriptor and row of a block on entering it
procedure head_enter(q: queue_t);
var d: descriptor_t;
begin
  head[q].read_closed := false;
  undefine head[q].fill;
  undefine head[q].next;
  undefine head[q].row;
  d := descriptor[head[q].block.bank][head[q].block.row];
  if d.closed then
    head[q].read_closed := true;
    head_take_close(q, d.fill, d.next);
    assert head[q].slot < head[q].fill "head slot past the block's fill";
  else
    head[q].state := OPEN;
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
    if head[q].status = ACTIVE then
      head[q].cells := head[q].cells + 1;
    endif;

  case FIRST:
    if head[q].status = ACTIVE then
      assert !head[q].has_block "first block for a queue that has one";
    endif;
    if head[q].status != ABSENT then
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
    if head[q].status = ACTIVE & head[q].has_block & head[q].block = m.block then
      if head[q].state = CLOSED then
        assert head[q].read_closed "close announced twice";
        assert head[q].fill = m.fill & head[q].next = m.next "close differs from descriptor";
        head[q].read_closed := false;
      else
        head_take_close(q, m.fill, m.next);
      endif;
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
    head[q].status = ACTIVE & available(q) > 0 & head[q].state = CLOSED
    & (head[q].slot + 1 < head[q].fill | !head[q].requested)
  ==>
  begin
    assert head[q].has_block "cells without a head block";
    assert head[q].row[head[q].slot] = 0 "cell out of order";
    head[q].cells := head[q].cells - 1;
    stored[q] := stored[q] - 1;
    noticed[q] := noticed[q] - 1;
    renumber(q);

    if head[q].slot + 1 < head[q].fill then
      head[q].slot := head[q].slot + 1;
    else
      release(head[q].block);
      head[q].block := head[q].next;
      head[q].slot := 0;
      head_enter(q);
    endif;
  end;

  rule "head evict"
    head[q].status = ACTIVE & !head[q].requested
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
  for q: queue_t do
    tail_word[q].valid := false;
    head_word[q].valid := false;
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
