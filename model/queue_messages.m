const
  BEAMS: 2;
  CARRIERS: 2;
  CELLS: 4;
  DESC: 2;                  -- descriptors a beam
  MAX_CELLS: 2;             -- longest frame in cells
  INGRESS_FRAMES: 2;        -- admitted frames not yet enqueued
  CHAIN_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  DISCARD_LOOKAHEAD_AT_SWAP: true;

type
  beam_t: scalarset(BEAMS);
  carrier_t: scalarset(CARRIERS);
  cell_t: 0..CELLS-1;
  slot_t: 0..DESC-1;
  count_t: 0..DESC;
  len_t: 1..MAX_CELLS;
  index_t: 0..MAX_CELLS-1;
  free_count_t: 0..CELLS;

  owner_t: enum { FREE, INGRESS, QUEUED, CARRIER, DRAIN };

  descriptor_t: record
    head: cell_t;
    len: len_t;
  end;

  beam_state_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
    cache_valid: boolean;
    cache: descriptor_t;
    pending: boolean;
    mapped: boolean;
    carrier: carrier_t;
    longest: len_t;
  end;

  ingress_frame_t: record
    beam: beam_t;
    len: len_t;
    allocated: 0..MAX_CELLS;
    cells: array[index_t] of cell_t;
  end;

  carrier_state_t: record
    lookahead_valid: boolean;
    lookahead_cell: cell_t;
    lookahead_link: cell_t;
    lookahead_stale: boolean;   -- cell freed since it was fetched
    streaming: boolean;
    next_cell: cell_t;
  end;

  chain_t: record
    head: cell_t;
    cells: len_t;
  end;

  refill_t: record
    beam: beam_t;
    slot: slot_t;
  end;

  response_t: record
    beam: beam_t;
    data: descriptor_t;
  end;

var
  -- QUEUE STATE AND DESCRIPTOR MACRO
  queue: array[beam_t] of beam_state_t;
  desc_mem: array[beam_t] of array[slot_t] of descriptor_t;

  -- MESSAGES
  refill_valid: boolean;
  refill: refill_t;
  responses: array[0..RESPONSE_DEPTH-1] of response_t;
  response_count: 0..RESPONSE_DEPTH;
  chains: array[0..CHAIN_DEPTH-1] of chain_t;
  chain_count: 0..CHAIN_DEPTH;

  -- INGRESS
  ingress: array[0..INGRESS_FRAMES-1] of ingress_frame_t;
  ingress_count: 0..INGRESS_FRAMES;
  reserved: free_count_t;
  admitted: array[beam_t] of count_t;

  -- CARRIERS
  carrier: array[carrier_t] of carrier_state_t;

  -- CELLS AND FREE MAP
  free_bit: array[cell_t] of boolean;
  link: array[cell_t] of cell_t;

  -- GHOSTS
  owner: array[cell_t] of owner_t;
  order: array[beam_t] of array[slot_t] of cell_t;   -- head cells in enqueue order
  order_count: array[beam_t] of count_t;
  frozen: boolean;

-- HELPERS
function free_cells(): free_count_t;
var n: free_count_t;
begin
  n := 0;
  for c: cell_t do
    if free_bit[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure forget_lookahead(k: carrier_t);
begin
  carrier[k].lookahead_valid := false;
  undefine carrier[k].lookahead_cell;
  undefine carrier[k].lookahead_link;
  undefine carrier[k].lookahead_stale;
end;

procedure swap_lookahead();
begin
  if DISCARD_LOOKAHEAD_AT_SWAP then
    for k: carrier_t do
      forget_lookahead(k);
    endfor;
  endif;
end;

-- A free port sets the bit at the end of the cycle, so frees are applied at once.
procedure free_cell(c: cell_t);
begin
  if free_bit[c] then
    error "double free";
  endif;
  free_bit[c] := true;
  owner[c] := FREE;
  undefine link[c];
  for k: carrier_t do
    if carrier[k].lookahead_valid then
      if carrier[k].lookahead_cell = c then
        carrier[k].lookahead_stale := true;
      endif;
    endif;
  endfor;
end;

procedure push_chain(h: cell_t; n: len_t);
var c: cell_t;
begin
  assert chain_count < CHAIN_DEPTH "drain queue overflow";
  chains[chain_count].head := h;
  chains[chain_count].cells := n;
  chain_count := chain_count + 1;
  c := h;
  for i := 1 to n do
    assert owner[c] = QUEUED | owner[c] = CARRIER "chain holds a cell that is not in a frame";
    owner[c] := DRAIN;
    if i < n then
      c := link[c];
    endif;
  endfor;
end;

-- Dequeue the head of a beam and check it against the order of enqueue.
procedure dequeue(b: beam_t);
begin
  assert queue[b].cache_valid "dequeue without a head";
  assert order_count[b] > 0 & queue[b].cache.head = order[b][0] "dequeue out of order";
  if order_count[b] > 1 then
    order[b][0] := order[b][1];
  endif;
  order_count[b] := order_count[b] - 1;
  undefine order[b][order_count[b]];
  undefine desc_mem[b][queue[b].head];
  queue[b].head := (queue[b].head + 1) % DESC;
  queue[b].count := queue[b].count - 1;
  queue[b].cache_valid := false;
  undefine queue[b].cache;
end;

startstate "reset"
begin
  for b: beam_t do
    queue[b].head := 0;
    queue[b].tail := 0;
    queue[b].count := 0;
    queue[b].cache_valid := false;
    undefine queue[b].cache;
    queue[b].pending := false;
    queue[b].mapped := false;
    undefine queue[b].carrier;
    queue[b].longest := 1;
    admitted[b] := 0;
    order_count[b] := 0;
  endfor;
  undefine order;
  undefine desc_mem;
  refill_valid := false;
  undefine refill;
  undefine responses;
  response_count := 0;
  undefine chains;
  chain_count := 0;
  undefine ingress;
  ingress_count := 0;
  reserved := 0;
  for k: carrier_t do
    forget_lookahead(k);
    carrier[k].streaming := false;
    undefine carrier[k].next_cell;
  endfor;
  for c: cell_t do
    free_bit[c] := true;
    owner[c] := FREE;
  endfor;
  undefine link;
  frozen := false;
end;

-- CONFIGURATION
-- A swap that changes several beams is a run of these with nothing in between.
ruleset b: beam_t; k: carrier_t; longest: len_t do
  rule "swap maps beam"
    !frozen
  ==>
  begin
    queue[b].mapped := true;
    queue[b].carrier := k;
    queue[b].longest := longest;
    swap_lookahead();
  end;
end;

ruleset b: beam_t; longest: len_t do
  rule "swap unmaps beam"
    !frozen
  ==>
  begin
    queue[b].mapped := false;
    undefine queue[b].carrier;
    queue[b].longest := longest;
    swap_lookahead();
  end;
end;

rule "freeze map and stop admission"
  !frozen
==>
begin
  frozen := true;
end;

-- INGRESS
ruleset b: beam_t; len: len_t do
  rule "admit"
    !frozen &
    ingress_count < INGRESS_FRAMES &
    queue[b].mapped &
    len <= queue[b].longest &
    free_cells() - reserved >= len &
    queue[b].count + admitted[b] < DESC
  ==>
  begin
    ingress[ingress_count].beam := b;
    ingress[ingress_count].len := len;
    ingress[ingress_count].allocated := 0;
    ingress_count := ingress_count + 1;
    reserved := reserved + len;
    admitted[b] := admitted[b] + 1;
  end;
end;

-- Cells are taken in frame order, lowest free first; taking a frame's second cell writes the first cell's link.
rule "allocate and write cell"
  exists i: 0..INGRESS_FRAMES-1 do
    i < ingress_count & ingress[i].allocated < ingress[i].len
  endexists
==>
var i: 0..INGRESS_FRAMES;
    c: cell_t;
    found: boolean;
begin
  i := 0;
  while ingress[i].allocated = ingress[i].len do
    i := i + 1;
  endwhile;
  found := false;
  for j: cell_t do
    if !found & free_bit[j] then
      c := j;
      found := true;
    endif;
  endfor;
  assert found "no free cell for an admitted frame";
  assert owner[c] = FREE "allocated cell is owned";
  free_bit[c] := false;
  owner[c] := INGRESS;
  reserved := reserved - 1;
  if ingress[i].allocated > 0 then
    link[ingress[i].cells[ingress[i].allocated - 1]] := c;
  endif;
  ingress[i].cells[ingress[i].allocated] := c;
  ingress[i].allocated := ingress[i].allocated + 1;
end;

-- The descriptor write is taken in the cycle of its enqueue, so it is applied here.
rule "enqueue"
  ingress_count > 0 & ingress[0].allocated = ingress[0].len
==>
var b: beam_t;
    d: descriptor_t;
begin
  b := ingress[0].beam;
  d.head := ingress[0].cells[0];
  d.len := ingress[0].len;
  assert queue[b].count < DESC "descriptor ring overflow";
  for i := 0 to ingress[0].len - 1 do
    owner[ingress[0].cells[i]] := QUEUED;
  endfor;
  order[b][order_count[b]] := d.head;
  order_count[b] := order_count[b] + 1;

  desc_mem[b][queue[b].tail] := d;
  queue[b].tail := (queue[b].tail + 1) % DESC;
  queue[b].count := queue[b].count + 1;
  if queue[b].count = 1 then
    assert !queue[b].cache_valid & !queue[b].pending "first frame meets a head";
    queue[b].cache_valid := true;
    queue[b].cache := d;
  endif;

  admitted[b] := admitted[b] - 1;
  if ingress_count > 1 then
    ingress[0] := ingress[1];
  endif;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

-- QUEUE STATE
ruleset b: beam_t do
  rule "issue refill"
    queue[b].count >= 1 & !queue[b].cache_valid & !queue[b].pending & !refill_valid
  ==>
  begin
    refill_valid := true;
    refill.beam := b;
    refill.slot := queue[b].head;
    queue[b].pending := true;
  end;
end;

rule "refill response"
  response_count > 0
==>
var r: response_t;
begin
  r := responses[0];
  if response_count > 1 then
    responses[0] := responses[1];
  endif;
  response_count := response_count - 1;
  undefine responses[response_count];
  if !queue[r.beam].pending | queue[r.beam].cache_valid then
    error "refill response that the beam does not expect";
  endif;
  assert order_count[r.beam] > 0 & r.data.head = order[r.beam][0] "refill returned another frame";
  assert owner[r.data.head] = QUEUED "refill head cell is not queued";
  queue[r.beam].cache_valid := true;
  queue[r.beam].cache := r.data;
  queue[r.beam].pending := false;
end;

ruleset b: beam_t do
  rule "flush"
    !queue[b].mapped & queue[b].cache_valid & chain_count < CHAIN_DEPTH
  ==>
  begin
    push_chain(queue[b].cache.head, queue[b].cache.len);
    dequeue(b);
  end;
end;

-- DESCRIPTOR STORE
-- Reading a row that no live enqueue has written is an error of its own (undefined read).
rule "store refill"
  refill_valid & response_count < RESPONSE_DEPTH
==>
begin
  responses[response_count].beam := refill.beam;
  responses[response_count].data := desc_mem[refill.beam][refill.slot];
  response_count := response_count + 1;
  refill_valid := false;
  undefine refill;
end;

-- CARRIERS
ruleset k: carrier_t; b: beam_t do
  rule "fetch lookahead"
    queue[b].mapped & queue[b].carrier = k & queue[b].cache_valid & !carrier[k].lookahead_valid
  ==>
  var c: cell_t;
  begin
    c := queue[b].cache.head;
    assert owner[c] = QUEUED "lookahead reads a cell outside any queued frame";
    carrier[k].lookahead_valid := true;
    carrier[k].lookahead_cell := c;
    carrier[k].lookahead_stale := false;
    if queue[b].cache.len > 1 then
      carrier[k].lookahead_link := link[c];
    endif;
  end;

  rule "dequeue and send"
    queue[b].mapped & queue[b].carrier = k & queue[b].cache_valid &
    queue[b].cache.len <= queue[b].longest &
    carrier[k].lookahead_valid & carrier[k].lookahead_cell = queue[b].cache.head &
    !carrier[k].streaming
  ==>
  var d: descriptor_t;
  begin
    d := queue[b].cache;
    assert !carrier[k].lookahead_stale "lookahead holds a freed cell";
    owner[d.head] := CARRIER;
    if d.len > 1 then
      carrier[k].streaming := true;
      carrier[k].next_cell := carrier[k].lookahead_link;
      owner[carrier[k].lookahead_link] := CARRIER;
    endif;
    forget_lookahead(k);
    dequeue(b);
    free_cell(d.head);
  end;

  rule "drop"
    queue[b].mapped & queue[b].carrier = k & queue[b].cache_valid &
    queue[b].cache.len > queue[b].longest & chain_count < CHAIN_DEPTH
  ==>
  begin
    if carrier[k].lookahead_valid then
      if carrier[k].lookahead_cell = queue[b].cache.head then
        forget_lookahead(k);
      endif;
    endif;
    push_chain(queue[b].cache.head, queue[b].cache.len);
    dequeue(b);
  end;
end;

ruleset k: carrier_t do
  rule "carrier turns to another beam"
    carrier[k].lookahead_valid
  ==>
  begin
    forget_lookahead(k);
  end;

  rule "load next cell"
    carrier[k].streaming
  ==>
  var c: cell_t;
  begin
    c := carrier[k].next_cell;
    assert owner[c] = CARRIER "carrier loads a cell it does not hold";
    carrier[k].streaming := false;
    undefine carrier[k].next_cell;
    free_cell(c);
  end;

  rule "cut"
    carrier[k].streaming & chain_count < CHAIN_DEPTH
  ==>
  begin
    push_chain(carrier[k].next_cell, 1);
    carrier[k].streaming := false;
    undefine carrier[k].next_cell;
  end;
end;

-- DRAIN
-- A chain's cells are held by the drain until freed, so its link walk is taken in one step.
rule "drain chain"
  chain_count > 0
==>
var c: cell_t;
    next: cell_t;
    n: len_t;
begin
  c := chains[0].head;
  n := chains[0].cells;
  for i := 1 to n do
    if owner[c] != DRAIN then
      error "drain frees a cell that it does not hold";
    endif;
    if i < n then
      next := link[c];
    endif;
    free_cell(c);
    if i < n then
      c := next;
    endif;
  endfor;
  if chain_count > 1 then
    for i := 1 to chain_count - 1 do
      chains[i - 1] := chains[i];
    endfor;
  endif;
  chain_count := chain_count - 1;
  undefine chains[chain_count];
end;

-- PROPERTIES
invariant "free bit matches owner"
  forall c: cell_t do
    free_bit[c] = (owner[c] = FREE)
  endforall;

invariant "reservation covered by free cells"
  reserved <= free_cells();

invariant "head cache only with frames"
  forall b: beam_t do
    (queue[b].cache_valid -> queue[b].count >= 1) &
    (queue[b].pending -> queue[b].count >= 1 & !queue[b].cache_valid) &
    queue[b].count = order_count[b]
  endforall;

invariant "idle means every cell free"
  (ingress_count = 0 & chain_count = 0 &
   (forall b: beam_t do queue[b].count = 0 endforall) &
   (forall k: carrier_t do !carrier[k].streaming endforall))
  ->
  (forall c: cell_t do owner[c] = FREE endforall);

liveness "with the map frozen every queue empties and every cell returns"
  frozen & ingress_count = 0 & chain_count = 0 &
  (forall b: beam_t do queue[b].count = 0 endforall) &
  (forall c: cell_t do free_bit[c] endforall);
