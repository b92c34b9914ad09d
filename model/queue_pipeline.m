const
  BEAMS: 2;
  CARRIERS: 2;
  CELLS: 4;
  DESC: 2;                  -- descriptors a beam
  MAX_CELLS: 2;             -- longest frame in cells
  INGRESS_FRAMES: 1;        -- admitted frames not yet enqueued
  ENQUEUE_GAP: 2;           -- closer than the ingress can enqueue
  RESPONSE_LATENCY: 3;
  REFILL_BOUND: 8;
  DEQUEUE_SETS: 4;          -- subsets of the beams

type
  beam_t: 0..BEAMS-1;
  carrier_t: 0..CARRIERS-1;
  cell_t: 0..CELLS-1;
  slot_t: 0..DESC-1;
  count_t: 0..DESC;
  len_t: 1..MAX_CELLS;
  occupancy_t: 0..CELLS;
  stage_t: 1..RESPONSE_LATENCY;

  owner_t: enum { FREE, INGRESS, QUEUED, DRAIN };

  descriptor_t: record
    head: cell_t;
    len: len_t;
  end;

  map_t: record
    mapped: boolean;
    carrier: carrier_t;
  end;

  beam_state_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
    occupancy: occupancy_t;
    cache_valid: boolean;
    cache: descriptor_t;
    pending: boolean;
    map: map_t;
  end;

  response_t: record
    valid: boolean;
    beam: beam_t;
    data: descriptor_t;
  end;

  ingress_frame_t: record
    beam: beam_t;
    frame: descriptor_t;
  end;

var
  -- QUEUE STATE FLOPS
  queue: array[beam_t] of beam_state_t;
  refill_valid: boolean;
  refill_beam: beam_t;
  refill_slot: slot_t;
  round_robin: beam_t;
  flush_valid: boolean;
  flush_chain: descriptor_t;

  -- DESCRIPTOR STORE
  desc_mem: array[beam_t] of array[slot_t] of descriptor_t;
  response: array[stage_t] of response_t;

  -- INGRESS
  ingress: array[0..INGRESS_FRAMES-1] of ingress_frame_t;
  ingress_count: 0..INGRESS_FRAMES;
  admitted: array[beam_t] of count_t;
  enqueue_wait: 0..ENQUEUE_GAP-1;

  -- CELLS
  free_bit: array[cell_t] of boolean;
  link: array[cell_t] of cell_t;

  -- GHOSTS
  owner: array[cell_t] of owner_t;
  order: array[beam_t] of array[slot_t] of cell_t;
  order_count: array[beam_t] of count_t;
  stall: array[beam_t] of 1..REFILL_BOUND+1;   -- cycles with frames and no head

-- HELPERS
function free_cells(): occupancy_t;
var n: occupancy_t;
begin
  n := 0;
  for c: cell_t do
    if free_bit[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Frees are applied at the end of the cycle, after every allocation of the cycle.
procedure free_frame(d: descriptor_t; expected: owner_t);
var c: cell_t;
begin
  c := d.head;
  for i := 1 to d.len do
    if free_bit[c] then
      error "double free";
    endif;
    assert owner[c] = expected "freed cell has another owner";
    free_bit[c] := true;
    owner[c] := FREE;
    if i < d.len then
      c := link[c];
      undefine link[d.head];
    endif;
  endfor;
end;

procedure set_owner(d: descriptor_t; o: owner_t);
var c: cell_t;
begin
  c := d.head;
  for i := 1 to d.len do
    owner[c] := o;
    if i < d.len then
      c := link[c];
    endif;
  endfor;
end;

procedure pop_order(b: beam_t; d: descriptor_t);
begin
  assert order_count[b] > 0 & d.head = order[b][0] "dequeue out of order";
  if order_count[b] > 1 then
    order[b][0] := order[b][1];
  endif;
  order_count[b] := order_count[b] - 1;
  undefine order[b][order_count[b]];
end;

startstate "reset"
begin
  for b: beam_t do
    queue[b].head := 0;
    queue[b].tail := 0;
    queue[b].count := 0;
    queue[b].occupancy := 0;
    queue[b].cache_valid := false;
    undefine queue[b].cache;
    queue[b].pending := false;
    queue[b].map.mapped := false;
    undefine queue[b].map.carrier;
    admitted[b] := 0;
    order_count[b] := 0;
    undefine stall[b];
  endfor;
  refill_valid := false;
  undefine refill_beam;
  undefine refill_slot;
  round_robin := 0;
  flush_valid := false;
  undefine flush_chain;
  undefine desc_mem;
  for s: stage_t do
    response[s].valid := false;
    undefine response[s].beam;
    undefine response[s].data;
  endfor;
  undefine ingress;
  ingress_count := 0;
  enqueue_wait := 0;
  for c: cell_t do
    free_bit[c] := true;
    owner[c] := FREE;
  endfor;
  undefine link;
  undefine order;
end;

-- Bit b of the choice dequeues beam b through the carrier that the map names.
function dequeues_allowed(choice: 0..DEQUEUE_SETS-1): boolean;
var k: carrier_t;
    used: array[carrier_t] of boolean;
begin
  for j: carrier_t do
    used[j] := false;
  endfor;
  for b: beam_t do
    if (choice >> b) % 2 = 1 then
      if !(queue[b].map.mapped & queue[b].cache_valid) then
        return false;
      endif;
      k := queue[b].map.carrier;
      if used[k] then
        return false;
      endif;
      used[k] := true;
    endif;
  endfor;
  return true;
end;

function admission_passes(choice: 0..BEAMS*MAX_CELLS): boolean;
var b: beam_t;
    len: len_t;
begin
  if choice = 0 then
    return true;
  endif;
  b := (choice - 1) / MAX_CELLS;
  len := (choice - 1) % MAX_CELLS + 1;
  return ingress_count < INGRESS_FRAMES &
         queue[b].map.mapped &
         free_cells() >= len &
         queue[b].count + admitted[b] < DESC;
end;

-- ONE CLOCK CYCLE
-- The inputs of a cycle are an admission (beam and length, or none), an enqueue, the beams that
-- their carriers dequeue, a swap that sets the map of one beam, and the drain's ready.
ruleset
  admit: 0..BEAMS*MAX_CELLS;
  enqueue: boolean;
  deq: 0..DEQUEUE_SETS-1;
  swap: 0..BEAMS*(CARRIERS+1);
  drain_ready: boolean
do
rule "cycle"
  (!drain_ready | flush_valid) &
  (!enqueue | (ingress_count > 0 & enqueue_wait = 0)) &
  dequeues_allowed(deq) &
  admission_passes(admit)
==>
var
  dequeue: array[beam_t] of boolean;
  carrier_dequeue: array[beam_t] of boolean;
  dequeued: array[beam_t] of descriptor_t;
  enq_beam: beam_t;
  enq_frame: descriptor_t;
  refill_take: boolean;
  refill_load: boolean;
  pick: beam_t;
  picked: boolean;
  flush_take: boolean;
  flush_beam: beam_t;
  next_count: count_t;
  direct_load: boolean;
  response_load: boolean;
  adm_beam: beam_t;
  adm_len: len_t;
  swap_beam: beam_t;
  c: cell_t;
  c2: cell_t;
begin
  -- CARRIER DEQUEUES
  for b: beam_t do
    carrier_dequeue[b] := (deq >> b) % 2 = 1;
    dequeue[b] := carrier_dequeue[b];
  endfor;

  -- FLUSH ENGINE
  flush_take := false;
  if !flush_valid | drain_ready then
    for b: beam_t do
      if !flush_take & !queue[b].map.mapped & queue[b].cache_valid then
        flush_take := true;
        flush_beam := b;
      endif;
    endfor;
  endif;
  if flush_take then
    assert !dequeue[flush_beam] "flush and carrier dequeue one beam";
    dequeue[flush_beam] := true;
  endif;

  -- ENQUEUE
  if enqueue then
    enq_beam := ingress[0].beam;
    enq_frame := ingress[0].frame;
  endif;

  -- REFILL ISSUE AND TAKE
  -- The descriptor write of an enqueue is always taken, so a refill waits for a cycle without one.
  refill_take := refill_valid & !enqueue;
  refill_load := !refill_valid | refill_take;
  picked := false;
  if refill_load then
    for i := 0 to BEAMS - 1 do
      if !picked then
        if queue[(round_robin + i) % BEAMS].count >= 1 &
           !queue[(round_robin + i) % BEAMS].cache_valid &
           !queue[(round_robin + i) % BEAMS].pending then
          pick := (round_robin + i) % BEAMS;
          picked := true;
        endif;
      endif;
    endfor;
  endif;

  -- END OF CYCLE: DESCRIPTOR STORE
  -- Read data is captured when the refill is taken, because no write shares that cycle.
  response[3] := response[2];
  response[2] := response[1];
  response[1].valid := refill_take;
  if refill_take then
    response[1].beam := refill_beam;
    response[1].data := desc_mem[refill_beam][refill_slot];
  else
    undefine response[1].beam;
    undefine response[1].data;
  endif;
  if enqueue then
    desc_mem[enq_beam][queue[enq_beam].tail] := enq_frame;
  endif;

  -- END OF CYCLE: ALLOCATION AT ADMISSION
  -- Cells freed in this cycle are not offered until the next, so allocation comes before the frees.
  if admit != 0 then
    adm_beam := (admit - 1) / MAX_CELLS;
    adm_len := (admit - 1) % MAX_CELLS + 1;
    c := 0;
    while !free_bit[c] do
      c := c + 1;
    endwhile;
    free_bit[c] := false;
    owner[c] := INGRESS;
    if adm_len > 1 then
      c2 := c + 1;
      while !free_bit[c2] do
        c2 := c2 + 1;
      endwhile;
      free_bit[c2] := false;
      owner[c2] := INGRESS;
      link[c] := c2;
    endif;
  endif;

  -- END OF CYCLE: BEAM MERGE
  for b: beam_t do
    next_count := queue[b].count;
    direct_load := false;
    if enqueue then
      if enq_beam = b then
        next_count := next_count + 1;
      endif;
    endif;
    if dequeue[b] then
      next_count := next_count - 1;
    endif;
    if enqueue then
      if enq_beam = b then
        direct_load := next_count = 1 & (!queue[b].cache_valid | dequeue[b]);
      endif;
    endif;
    response_load := false;
    if response[3].valid then
      response_load := response[3].beam = b;
    endif;

    if response_load then
      if !queue[b].pending | queue[b].cache_valid then
        error "refill response that the beam does not expect";
      endif;
      assert !dequeue[b] & !direct_load "refill response meets a dequeue or a direct load";
    endif;
    if direct_load then
      assert !queue[b].pending "direct load meets a pending refill";
    endif;

    if dequeue[b] then
      dequeued[b] := queue[b].cache;
      pop_order(b, queue[b].cache);
      undefine desc_mem[b][queue[b].head];
      queue[b].head := (queue[b].head + 1) % DESC;
      queue[b].occupancy := queue[b].occupancy - queue[b].cache.len;
    endif;
    if enqueue then
      if enq_beam = b then
        assert next_count <= DESC "descriptor ring overflow";
        queue[b].tail := (queue[b].tail + 1) % DESC;
        queue[b].occupancy := queue[b].occupancy + enq_frame.len;
      endif;
    endif;

    if direct_load then
      queue[b].cache_valid := true;
      queue[b].cache := enq_frame;
    elsif response_load then
      queue[b].cache_valid := true;
      queue[b].cache := response[3].data;
      queue[b].pending := false;
    elsif dequeue[b] then
      queue[b].cache_valid := false;
      undefine queue[b].cache;
    endif;
    queue[b].count := next_count;
  endfor;

  -- END OF CYCLE: REFILL REGISTER
  if refill_load then
    refill_valid := picked;
    if picked then
      refill_beam := pick;
      refill_slot := queue[pick].head;
      queue[pick].pending := true;
      round_robin := (pick + 1) % BEAMS;
    else
      undefine refill_beam;
      undefine refill_slot;
    endif;
  endif;

  -- END OF CYCLE: FLUSH REGISTER AND DRAIN
  if flush_valid & drain_ready then
    free_frame(flush_chain, DRAIN);
    flush_valid := false;
    undefine flush_chain;
  endif;
  if flush_take then
    flush_valid := true;
    flush_chain := dequeued[flush_beam];
    set_owner(flush_chain, DRAIN);
  endif;

  -- END OF CYCLE: CARRIER FREES
  for b: beam_t do
    if carrier_dequeue[b] then
      free_frame(dequeued[b], QUEUED);
    endif;
  endfor;

  -- END OF CYCLE: INGRESS
  if enqueue then
    set_owner(enq_frame, QUEUED);
    order[enq_beam][order_count[enq_beam]] := enq_frame.head;
    order_count[enq_beam] := order_count[enq_beam] + 1;
    admitted[enq_beam] := admitted[enq_beam] - 1;
    if ingress_count > 1 then
      ingress[0] := ingress[1];
    endif;
    ingress_count := ingress_count - 1;
    undefine ingress[ingress_count];
    enqueue_wait := ENQUEUE_GAP - 1;
  elsif enqueue_wait > 0 then
    enqueue_wait := enqueue_wait - 1;
  endif;
  if admit != 0 then
    ingress[ingress_count].beam := adm_beam;
    ingress[ingress_count].frame.head := c;
    ingress[ingress_count].frame.len := adm_len;
    ingress_count := ingress_count + 1;
    admitted[adm_beam] := admitted[adm_beam] + 1;
  endif;

  -- END OF CYCLE: SWAP
  -- Swap choice 1 + b*(CARRIERS+1) unmaps beam b, and the following choices map it to carrier 0, 1 and so on.
  if swap != 0 then
    swap_beam := (swap - 1) / (CARRIERS + 1);
    if (swap - 1) % (CARRIERS + 1) = 0 then
      queue[swap_beam].map.mapped := false;
      undefine queue[swap_beam].map.carrier;
    else
      queue[swap_beam].map.mapped := true;
      queue[swap_beam].map.carrier := (swap - 1) % (CARRIERS + 1) - 1;
    endif;
  endif;

  -- REFILL BOUND
  for b: beam_t do
    if queue[b].count >= 1 & !queue[b].cache_valid then
      if isundefined(stall[b]) then
        stall[b] := 1;
      else
        assert stall[b] < REFILL_BOUND "refill bound exceeded";
        stall[b] := stall[b] + 1;
      endif;
    else
      undefine stall[b];
    endif;
  endfor;
end;
end;

-- PROPERTIES
invariant "free bit matches owner"
  forall c: cell_t do
    free_bit[c] = (owner[c] = FREE)
  endforall;

invariant "beam counts agree"
  forall b: beam_t do
    queue[b].count = order_count[b] &
    (queue[b].cache_valid -> queue[b].count >= 1 & queue[b].cache.head = order[b][0]) &
    (queue[b].pending -> !queue[b].cache_valid)
  endforall;

invariant "idle means every cell free"
  (ingress_count = 0 & !flush_valid &
   (forall b: beam_t do queue[b].count = 0 & queue[b].occupancy = 0 endforall))
  ->
  (forall c: cell_t do owner[c] = FREE endforall);
