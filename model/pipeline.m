const
  SLOTS: 8;
  AHEAD: 3;

type
  port_t: 0..1;
  block_t: -1..AHEAD + 1;
  index_t: 0..SLOTS;
  slot_t: 0..SLOTS - 1;
  fill_t: 1..SLOTS;
  close_t: enum { NO_CLOSE, CLOSE_FULL, CLOSE_ONE };

  -- blocks are numbered from the head block, which is always 0
  cell_t: record
    block: block_t;
    slot: slot_t;
  end;

  stage_t: record
    valid: boolean;
    cell: cell_t;
  end;

  buffer_t: record
    valid: boolean;
    block: block_t;
  end;

  descriptor_t: record
    known: boolean;
    fill: fill_t;
  end;

  prefetch_t: record
    valid: boolean;
    block: block_t;
    due: boolean;
    delayed: boolean;
    closed: boolean;
    fill: fill_t;
  end;

var
  -- dequeue ports
  ready: boolean;
  input: array [port_t] of boolean;
  skid: array [port_t] of boolean;
  lookup: array [port_t] of boolean;
  update: array [port_t] of stage_t;

  -- head cache entry
  index: index_t;
  descriptor: array [0..1] of descriptor_t;
  buffer: array [0..1] of buffer_t;
  tried: boolean;

  -- prefetch stages
  issued: prefetch_t;
  reading: prefetch_t;
  returned: prefetch_t;

  -- tail side and banks
  closed: 1..AHEAD + 1;
  fill: array [block_t] of fill_t;
  announce: record
    valid: boolean;
    block: block_t;
    fill: fill_t;
  end;

  expect: cell_t;
  served: boolean;

function present(b: block_t): boolean;
begin
  return exists i: 0..1 do buffer[i].valid & buffer[i].block = b endexists;
end;

function in_flight(): boolean;
begin
  return issued.valid | reading.valid | returned.valid;
end;

function cell_at(position: 0..SLOTS * 2; var c: cell_t): boolean;
begin
  if position < descriptor[0].fill then
    c.block := 0;
    c.slot := position;
    return true;
  endif;
  if !descriptor[1].known | !present(1) then
    return false;
  endif;
  if position - descriptor[0].fill >= descriptor[1].fill then
    return false;
  endif;
  c.block := 1;
  c.slot := position - descriptor[0].fill;
  return true;
end;

procedure shift_block(var b: block_t);
begin
  if !isundefined(b) then
    b := b - 1;
  endif;
end;

-- the head enters block 1, which becomes block 0
procedure move();
begin
  for p: port_t do
    if update[p].valid then
      shift_block(update[p].cell.block);
    endif;
  endfor;
  shift_block(expect.block);

  for i := 0 to 1 do
    if buffer[i].valid then
      if buffer[i].block = 0 then
        buffer[i].block := -1;
      elsif buffer[i].block = -1 then
        buffer[i].valid := false;
        undefine buffer[i].block;
      else
        buffer[i].block := buffer[i].block - 1;
      endif;
    endif;
  endfor;

  descriptor[0] := descriptor[1];
  descriptor[1].known := false;
  undefine descriptor[1].fill;
  tried := issued.valid | reading.valid | returned.valid;

  if issued.valid then
    shift_block(issued.block);
  endif;
  if reading.valid then
    shift_block(reading.block);
  endif;
  if returned.valid then
    shift_block(returned.block);
  endif;
  if announce.valid then
    shift_block(announce.block);
  endif;

  for b := -1 to AHEAD do
    if isundefined(fill[b + 1]) then
      undefine fill[b];
    else
      fill[b] := fill[b + 1];
    endif;
  endfor;
  undefine fill[AHEAD + 1];
  closed := closed - 1;
end;

ruleset arrive0: boolean; arrive1: boolean; conflict: boolean; close: close_t do
  rule "clock"
    (ready | !arrive0 & !arrive1)
    & (!conflict | issued.valid & !issued.delayed)
    & (close = NO_CLOSE | closed <= AHEAD)
  ==>
  var
    stall: boolean;
    taken: 0..2;
    position: 0..SLOTS * 2;
    c: cell_t;
    cells: array [port_t] of stage_t;
    waiting: 0..2;
    last: 0..SLOTS * 2;
    arrive: array [port_t] of boolean;
    fetch: prefetch_t;
  begin
    arrive[0] := arrive0;
    arrive[1] := arrive1;
    served := false;

    -- slot read
    for p: port_t do
      if update[p].valid then
        assert present(update[p].cell.block) "row of the cell present at slot read";
        assert update[p].cell = expect "cells in order";
        served := true;
        if expect.slot + 1 < fill[expect.block] then
          expect.slot := expect.slot + 1;
        else
          expect.block := expect.block + 1;
          expect.slot := 0;
        endif;
      endif;
    endfor;

    -- an exhausted head block is left as soon as its successor is present, because two
    -- requests that need the successor's successor would otherwise wait for a free buffer
    if index = descriptor[0].fill & descriptor[1].known & present(1) then
      index := 0;
      move();
    endif;

    -- head-index update, port 0 first
    stall := false;
    taken := 0;
    undefine cells;
    for p: port_t do
      cells[p].valid := false;
      if lookup[p] then
        position := index + taken;
        if cell_at(position, c) then
          cells[p].valid := true;
          cells[p].cell := c;
          taken := taken + 1;
        else
          stall := true;
          if position >= descriptor[0].fill then
            assert !(issued.valid & issued.block = 1 & issued.due
              | reading.valid & reading.block = 1 & reading.due
              | returned.valid & returned.block = 1 & returned.due) "prefetched row late";
          endif;
        endif;
      endif;
    endfor;

    -- a stall holds both ports
    if stall then
      undefine update;
      for p: port_t do
        update[p].valid := false;
      endfor;
    else
      update := cells;
      if index + taken > descriptor[0].fill then
        index := index + taken - descriptor[0].fill;
        move();
      else
        index := index + taken;
      endif;
    endif;

    -- lookup, with the prefetch for the block after the one these requests enter
    undefine fetch;
    fetch.valid := false;
    if !stall then
      waiting := 0;
      for p: port_t do
        if input[p] then
          waiting := waiting + 1;
        endif;
      endfor;
      if waiting > 0 & !in_flight() & descriptor[1].known & present(1) then
        last := index + waiting - 1;
        if last >= descriptor[0].fill & last - descriptor[0].fill < descriptor[1].fill then
          fetch.valid := true;
          fetch.block := 2;
          fetch.due := descriptor[1].fill = SLOTS & closed > 2;
        endif;
      endif;
      lookup := input;
    endif;

    -- refetch of block 1 once it is announced or never tried
    if !fetch.valid & !in_flight() & !present(1) & (descriptor[1].known | !tried)
      & (exists p: port_t do input[p] | lookup[p] endexists)
    then
      fetch.valid := true;
      fetch.block := 1;
      fetch.due := false;
    endif;

    -- prefetch write into the entry, seen by the lookup and update from the next cycle
    if returned.valid then
      if returned.closed then
        assert returned.block = 1 "prefetch lands before the head entered its predecessor";
        for i := 0 to 1 do
          if !(buffer[i].valid & buffer[i].block = 0) then
            buffer[i].valid := true;
            buffer[i].block := 1;
          endif;
        endfor;
        descriptor[1].known := true;
        descriptor[1].fill := returned.fill;
      else
        tried := true;
      endif;
    endif;
    undefine returned;
    returned.valid := false;

    -- return register
    if reading.valid then
      returned := reading;
    endif;
    undefine reading;
    reading.valid := false;

    -- bank read, held one cycle by a conflict
    if issued.valid & !conflict then
      reading := issued;
      reading.closed := issued.block < closed;
      if reading.closed then
        reading.fill := fill[issued.block];
      endif;
      undefine issued;
      issued.valid := false;
    elsif conflict then
      issued.delayed := true;
    endif;

    -- issue register
    if fetch.valid then
      issued := fetch;
      issued.delayed := false;
    endif;

    -- announcement from the ordered stream
    if announce.valid & announce.block = 1 then
      descriptor[1].known := true;
      descriptor[1].fill := announce.fill;
    endif;
    undefine announce;
    announce.valid := false;

    -- input registers and skid buffers
    if stall then
      for p: port_t do
        if arrive[p] then
          assert !skid[p] "skid buffer overrun";
          skid[p] := true;
        endif;
      endfor;
    elsif exists p: port_t do skid[p] endexists then
      assert !arrive0 & !arrive1 "request accepted while the skid buffer drains";
      input := skid;
      skid[0] := false;
      skid[1] := false;
    else
      input := arrive;
    endif;
    ready := !stall & !skid[0] & !skid[1];

    -- tail side closes its open block
    if close != NO_CLOSE then
      if close = CLOSE_FULL then
        fill[closed] := SLOTS;
      else
        fill[closed] := 1;
      endif;
      announce.valid := true;
      announce.block := closed;
      announce.fill := fill[closed];
      closed := closed + 1;
    endif;
  end;
endruleset;

startstate
begin
  ready := true;
  for p: port_t do
    input[p] := false;
    skid[p] := false;
    lookup[p] := false;
    update[p].valid := false;
    undefine update[p].cell;
  endfor;

  index := 0;
  descriptor[0].known := true;
  descriptor[0].fill := SLOTS;
  descriptor[1].known := false;
  undefine descriptor[1].fill;
  buffer[0].valid := true;
  buffer[0].block := 0;
  buffer[1].valid := false;
  undefine buffer[1].block;
  tried := false;

  undefine issued;
  issued.valid := false;
  undefine reading;
  reading.valid := false;
  undefine returned;
  returned.valid := false;

  closed := 1;
  undefine fill;
  fill[0] := SLOTS;
  undefine announce;
  announce.valid := false;

  expect.block := 0;
  expect.slot := 0;
  served := false;
end;

invariant "both ports never take the same cell"
  !(update[0].valid & update[1].valid & update[0].cell = update[1].cell);

invariant "two buffers never hold one block"
  !(buffer[0].valid & buffer[1].valid & buffer[0].block = buffer[1].block);

liveness "a cell is always served again"
  served;
