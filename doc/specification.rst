Frydek-BHS specification
========================

Frydek-BHS is the beam-hopping dwell scheduler of a DVB-S2X gateway modulator.
It takes baseband frames from the encapsulator on one 64-bit AXI4-Stream, holds them per beam in a 64 KB cell buffer, and feeds four carrier streams to the modulator.
Each carrier engine walks its hopping plan dwell by dwell and fills every dwell with whole frames of the dwell's beam, dummy frames and guard words.
The block is closed flat in IHP SG13G2 at 127.5 MHz as one level, ``frydek_bhs``, with 21 SRAM macros.
What is seen at the ports and registers is defined in the interface note; this document describes how the block is built.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - beams (``NUM_BEAMS``)
     - 46, the sizing parameter; every per-beam structure scales with it
   * - carriers
     - 4
   * - cells
     - 1024 of 64 bytes, striped over 16 payload banks
   * - descriptors
     - 512, in rings of D = floor(512 / ``NUM_BEAMS``) per beam (11 at 46 beams)
   * - plan entries
     - 128 per carrier, in an active and a shadow plan
   * - scan chains
     - 15 on ``clk``, 1 on ``ring_clk``
   * - spare cells
     - 105 clusters of 16 cells, 1,680 cells and 28,767 um2, placed by the flow and connected to nothing but their
       own tie cells

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 7.843 ns
     - 40 ns
     - everything but the ring node
   * - ``ring_clk``
     - 25 ns
     - 40 ns
     - ring node, asynchronous to ``clk``

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through ``bhs_reset_sync`` in their own domain.
In functional mode ``scan_en`` and ``test_mode`` are 0; in shift mode both are 1 and the tester drives both clocks at 25 MHz.
Capture is timed by the functional mode.
In test mode the reset synchronizers pass the reset port straight through, so the tester controls the resets.

Every crossing between the domains goes through a wrapper: ``bhs_sync`` (two flops), ``bhs_reset_sync`` and ``bhs_async_fifo`` (Gray pointers).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``bhs_ingress``
     - admission, cell assembly in two 512-bit buffers, cell allocation, cell and link writes, enqueue
   * - ``bhs_free_map``
     - 1024-bit free-cell bitmap, pipelined find-first, free count, five free ports
   * - ``bhs_queue_state``
     - per-beam state in flops, update merge, refill requests, the admission select and the four carrier selects, flush of unmapped beams
   * - ``bhs_desc_store``
     - descriptor macro, writes ahead of refills
   * - ``bhs_bank_array``
     - 16 payload and 2 link macros, the bank schedule, bank-side registers, the drain
   * - ``bhs_carrier`` (x4)
     - plan walker, dwell timer, fit loop, lookahead, streaming, cell frees, cut and drop hand-off to the drain, output
   * - ``bhs_plan_store``
     - active and shadow plan macros, armed and active skip flags for every carrier's entries, swap, 4-slot read schedule with one next-entry search, walk of the armed plan from the commit
   * - ``bhs_config``
     - register file, shadows of map, offsets, longest frames and superframe length, commit and swap, quota, counters
   * - ``bhs_ring_node``
     - ring pass-through, command decode, crossing FIFOs to and from ``clk``
   * - wrappers
     - ``bhs_sram_512x64``, ``bhs_sram_512x32``, ``bhs_sram_512x16``, ``bhs_clock_gate``, ``bhs_sync``, ``bhs_reset_sync``, ``bhs_async_fifo``; the only modules that hold kit cells

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 42

   * - use
     - macro
     - count
     - organisation
   * - payload
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 16
     - cell c in row c[9:1], half c[0] of every bank; bank j holds piece j (carrier word j of the cell)
   * - links
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 2
     - next cell of cell c in macro c[0], row c[9:1], bits 9:0
   * - descriptors
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - beam b's ring in rows b*D to b*D+D-1; head cell in bits 9:0, length in 19:10, MODCOD in 26:20
   * - plans
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - active and shadow; carrier k in rows 128k to 128k+127, entry layout as the ``PLAN`` register

Every macro sits behind a wrapper that registers its inputs and registers its outputs beside its pins with no logic in between.
The slow-corner clock-to-output of these macros is 6.4 to 6.7 ns of the 7.843 ns period, so the output register is a rule.
A request presented to a wrapper in cycle t reaches the macro in cycle t+1, and the read data is on the wrapper's output in cycle t+3.
BIST inputs are tied inactive and ``A_DLY`` is tied to 1.

The wrappers gate their registers on the clock, each group on its own load:

.. list-table::
   :header-rows: 1

   * - register
     - loads in the cycle after
     - notes
   * - ``men_q``, ``wen_q``, ``ren_q``
     - every cycle
     - not gated
   * - ``addr_q``
     - a request
     -
   * - write data
     - a write request
     - one 32-bit ``piece_q`` in the payload wrapper, which drives both halves of ``A_DIN``
   * - ``half_q`` (payload only)
     - every cycle
     - ``A_BM`` is ``half_q`` on bits 63:32 and its inverse on bits 31:0
   * - output register
     - the read data settles at the macro's outputs (cycle t+2)
     - one gate for each 32-bit half in the payload wrapper, opened only for the half that was read

Every payload write stores exactly one 32-bit half, and both halves of the data input carry the same piece, so the 64-bit mask and data registers of 1.0 held one bit and 32 bits of information and are gone.
The link, descriptor and plan wrappers write whole words, so their masks are tied to all ones; the descriptor store writes zeros into bits 31:27, which are never read.
An output register holds its last read data in every other cycle, and every user reads it only in the cycle t+3 of its own request.

Ingress
-------

``bhs_ingress`` counts the words of each frame at the port, so the TLAST events and the admission decision come a fixed number of cycles after the words that cause them, whatever the state of the buffers behind.

.. list-table::
   :header-rows: 1

   * - event
     - pulse
   * - ``ev_early_tlast``, ``ev_late_tlast``
     - cycle n+1 for an ``in_tlast`` word transferred in cycle n
   * - admission (``ev_admitted`` or one ``ev_refused_*``)
     - cycle n+2 for a first word transferred in cycle n
   * - ``enq_valid``
     - the cycle after the frame's last cell write is taken

Words pass through a skid buffer of 2 entries.
``in_tready`` is a flop, high when the buffer holds fewer than 2 words after the current cycle, so the one word that can follow its fall always has room.
Words past the stated length are accepted at the port and never enter the buffer.

We decide admission in two stages:

- In the cycle a first word is transferred, its beam, MODCOD and length are loaded, and the beam drives ``adm_beam`` from the next cycle.
- In the next cycle the rules are applied to the queue state select, the cell quota and the free count as they are in that cycle.
  The frames of the beam not yet enqueued are counted from the decided frames and from the frame whose ``enq_valid`` is high in that cycle, so they agree with the queue state, which has not yet seen that enqueue.
  The queue state select is followed only by compares, because the room left for the frame is worked out from local flops.

A first word can come in every cycle, since each decision sees the one before it.
A frame with L = 0 is refused for its length and counted in ``LATE_TLAST``, because even its first word lies past its stated length.

An admitted frame reserves ceil(L/2) cells, and a frame passes the cell rule when the free count, less the cells reserved and not yet taken, covers its own need.
The reservation reaches its counter a cycle after the decision, so the next decision adds it directly.
Cells are taken from the free map only against the reservation and in frame order, into a queue of 2.
The cell behind a frame's cell in that queue is therefore its next cell, and it is written as the link.

Each word is stored in one of two 512-bit assembly buffers, ingress word i of a cell in pieces 2i and 2i+1.
A buffer is written when its cell is full or its frame ends, and words that were never stored are written as zeros.
The odd-length frame's last cell and the rest of the cell that holds an early ``in_tlast`` are padded this way.
After an early ``in_tlast`` the same buffer is written again, with every word masked, once for each remaining cell of the stated length.
Refused frames pass through the buffers in the same way and are dropped without a write.

Decided frames wait in a list of 4 until their last cell is written or dropped.
That is enough, because every decided frame still holds a skid entry or an assembly buffer.
``wr_valid`` is a flop and drops for one cycle after each write, which costs nothing because the ingress slots are 3 cycles apart.
Back-to-back frames of one slot and long frames both run at one word a cycle.

Bank schedule
-------------

``bhs_bank_array`` runs a free-running phase counter p = t mod 6, reset to 0.
Each requester presents its request in the cycle of its own phase, and ``bhs_bank_array`` tells it so with a strobe (``carrier_slot[k]``, ``ingress_slot``).

.. list-table::
   :header-rows: 1

   * - phase
     - owner
   * - 0
     - carrier 0
   * - 1
     - carrier 1
   * - 2
     - ingress
   * - 3
     - carrier 2
   * - 4
     - carrier 3
   * - 5
     - ingress

There is no arbitration, so no requester ever waits on another.
A cell write uses all sixteen banks at row c[9:1] with the bit mask on half c[0], and writes the link of cell c in link macro c[0].
A cell read uses all sixteen banks and link macro c[0] at row c[9:1].
Read data appears on the shared read bus (``rd_data``, ``rd_link``) with ``rd_valid[k]`` in cycle t+3 for a request presented in cycle t; the half selected by c[0] is muxed after the bank-side registers, and the carrier captures the bus into a cell buffer at the end of cycle t+3.
The ingress gets a cell write every 3 cycles against a worst need of one every 4 (back-to-back 1-slot frames, each in a cell of its own), and each carrier a read every 6 cycles against a need of one every 16 words.

The drain uses the link macros in cycles whose owner presents no request.
It holds a queue of chains (head cell, number of cells) pushed by the carriers and by the queue state's flush.
For a chain of n cells it reads the link of each cell but the last, and frees every cell on the free map's drain port, one a cycle at most.
It never delays a carrier fetch or an ingress write, because it uses only idle cycles.

We built the schedule as follows:

- The phase counter is one-hot, so each carrier strobe is a flop of the counter, and ``ingress_slot`` is a flop of its own.
- Half 0 of a row is bits 31:0.
  A carrier read is presented to the wrappers in the cycle it is taken, and the half select after their output registers drives ``rd_data`` and ``rd_link`` in cycle t+3.
- A write with ``wr_link_valid`` low leaves the link of that cell as it was, since the link of a frame's last cell is never read.
- A push is granted round robin among the ports that are waiting, and the grant is a flop.
  It is given only when the chain queue of 8 will have room, and only to a port whose request is still held, so every grant is used.
  A chain holds one cell or more.
- The drain walks one chain at a time.
  It frees a cell when that cell's link read returns, so the cell cannot be reused before its link has been read, and it frees the last cell without a read.
  With idle slots a walk takes 4 cycles a cell.
- Each entry of the chain queue is gated on a push into it.

Free map
--------

``bhs_free_map`` holds one bit per cell, all free after reset, and a count of free cells.
It offers the lowest free cell (``alloc_valid``, ``alloc_cell``) from a pipelined find-first over 16 groups of 64 bits.
A take (``alloc_take``) clears the offered cell, and the offer is withdrawn until the search has seen the take; the ingress needs an offer at most every 3 cycles.
The five free ports (one per carrier and the drain) set their cells' bits at the end of the cycle, so a freed cell is offered at cycle n+1 at the earliest.

The first search stage registers, for each group, whether it holds a free cell and the lowest one, and the second registers the lowest group's cell as the offer.
The offer thus shows the bitmap of two cycles before, so it is withheld for the two cycles after a take.
Offers can be taken every 3 cycles, and a freed cell is offered 3 cycles after its free at the earliest.
``free_count`` adds the frees of the cycle and subtracts its take, so several events in one cycle are counted exactly.
The bitmap is gated in its 16 groups of 64 bits: a group is clocked in a cycle in which the take or one of the five frees names one of its cells, and while the core reset is asserted.

Queue state
-----------

Per beam, in flops: descriptor ring head and tail, frame count, queued cell count, the head cache (valid, length, MODCOD, head cell), the refill-pending flag, and the active map entry, delay offset and longest frame.

- Enqueue (``enq_valid``) writes the descriptor at the tail row, advances the tail, adds one to the frame count and adds ceil(L/2) to the cell count.
  If the frame count after the merge of this cycle's enqueue and dequeue is 1 and the head cache is empty or being dequeued, the head cache is loaded directly from the enqueue.
- Dequeue (``deq[k]`` from the carrier, or the flush) advances the head, subtracts one frame and the frame's cells, and invalidates the head cache.
- A refill is requested for a beam whenever its frame count after the merge is 1 or more, its head cache is invalid and no refill is pending; beams are served round robin.
  The returned descriptor loads the head cache.
- The admission select returns the state of ``adm_beam``; each carrier select returns the state of ``sel_beam[k]`` combinationally, so the carrier's fit loop completes in one cycle.
  The carrier select also tells whether the beam holds a frame (``sel_queued``), which the hand-over needs while the head cache refills.
  The map entry of a carrier select is the beam's entry when it names that carrier and zero otherwise.
- At ``swap`` the active map, offsets and longest frames load from the shadows.
- The flush dequeues, one frame at a time, the head of any beam that is not mapped in the active map and has a valid head cache, pushes its cells to the drain as a chain and counts it.
  This covers the beams that a swap leaves unmapped and frames enqueued for a beam that is no longer mapped.

Only the carrier that the active map names dequeues a beam, and the flush only takes unmapped beams, so two dequeues of one beam never meet.
The descriptor store serves writes ahead of refills, and the queue state issues a refill only for a row that an enqueue has already presented, so a refill never reads a row before its enqueue has written it.
A lone refill takes 5 cycles, counted from the first cycle with an invalid head cache to the cycle in which the response loads it.
Each refill ahead of it in the round robin adds a cycle, and so does each descriptor write while it waits.
When four carriers and the flush empty five heads in one cycle, the last head is loaded after 12 cycles.
The flush and a move of a beam between carriers can free a cell that a carrier still holds in its lookahead buffer, and the cell can come back as the head cell of a later frame.
Every carrier therefore discards its lookahead at a swap.
The queue manager's ordering rules were model-checked before this RTL was written (see the model-check note).

The descriptor write leaves in the cycle of its enqueue (``dw_valid`` is ``enq_valid``), at row b * ``DESC_PER_BEAM`` plus the tail, and ``rf_ready`` is low in that cycle only.
The refill need is read from the flops, so it is seen in the cycle after the merge that empties the head cache.
The round robin starts at the beam after the last grant, and the request is registered and held on ``rf_row`` and ``rf_beam`` until it is taken.
The pending flag is set when the request is loaded and cleared by its response.
A carrier asserts ``deq[k]`` in the cycle whose select outputs it decided on.
Each beam works out its next head pointer, frame count and cell count both with and without a dequeue, and ``deq`` only chooses between them, because it arrives late.
For the same reason each beam's registers have one clock gate whose enable uses "a carrier selects this beam or the flush has chosen it, and its head is valid" in place of the dequeue, and the head cache data has a gate of its own, enabled by a direct load or a response.
The flush takes the lowest-numbered beam that qualifies, because only frames admitted before the unmapping can still arrive, so no beam waits for long.
It chooses over two register stages: the qualifying beams are registered, then the lowest of them as a one-hot choice, and the chosen head is taken in the next cycle if the beam still qualifies in that cycle's flops.
A frame is therefore flushed 2 cycles after its beam qualifies at the earliest, and the take still reads the same flops as the carriers.
It holds ``fl_head`` and ``fl_cells`` (ceil(L/2)) until ``fl_ready``, and ``ev_flushed`` pulses in the cycle after the frame is taken.
After reset every beam is unmapped with offset and longest frame 0, as the registers are, and the head cache data is not reset.
A select of a beam at or above ``NUM_BEAMS`` returns zeros.

Carrier engine
--------------

Each carrier answers every request with one word, 4 cycles after it is sampled.
A request passes four registers:

1. request sampled;
2. request registered again, while the pulse resets the timeline;
3. timeline, fit loop and markers;
4. word select from the cell buffers into the output register.

We register the request a second time before the timeline, because a swap shows the new map, offsets, longest frames and ``SF_SLOTS`` only in the cycle after the pulse, and word 0 must meet them.
The word select is a choice of one 32-bit piece out of two buffers and shares its cycle with the output register.

The timeline follows the interface note: dwell data parts from the plan, offsets and ``SF_SLOTS``, guard between them, idle frames after the plan's end.
Each slot is opened as one of three classes: a slot of a data part (``decide_slot``), a slot outside every dwell (``dummy_slot``, the idle frames of the interface note) or a guard slot.
``dummy_slot`` holds whenever the superframe runs no plan (``plan_on`` low), and otherwise when slot 0 finds no data part in the superframe or a later slot finds the walk ended with no part in hand.
The two classes never hold together, so the kind of the slot's words is idle for ``dummy_slot``, dummy for ``decide_slot`` without a frame, and guard otherwise.
The plan walker (``bhs_carrier_walker``) gives the timeline the current data part and the next one, so the next part takes over in the cycle after the current one is given out (see "Plan walker" below).

The fit loop runs in one cycle at the first word of every slot of a data part where no frame is in progress.
It selects the dwell beam's state (one of ``NUM_BEAMS``, in ``bhs_queue_state``), checks that the beam is mapped to this carrier, the head cache is valid, the head frame's first cell is in the lookahead buffer, and the length fits the slots from this one to E (13-bit compare), and records the first slot that the frame or dummy leaves free.
If the frame fits it is dequeued; otherwise one dummy slot is sent.
The slots left to E, and whether the slot lies in the part, are registered a cycle ahead from the next slot and the part's next bounds, so the loop starts from flops.
A head frame longer than the beam's active longest frame is dequeued and handed to the drain, and counted.
Dequeues and drops wait while the carrier's drain register is full or a cut waits for a read, so a cut always finds the register empty.

Each carrier has two 512-bit cell buffers (``bhs_carrier_buffers``).
A frame streams from one buffer while the next cell of the frame, found from the link read with the current cell, is fetched into the other in the carrier's schedule cycle.
While the last cell of the current frame streams, or as soon as a data part ends, the other buffer fetches the head cell of the head frame of the beam of the current or next data part (the lookahead).
A cell is freed on the carrier's free port when it is loaded for a dequeued frame, or, for the lookahead cell, when its frame is dequeued.
At a cut, the carrier hands the cells of the cut frame that it has not loaded to the drain as a chain.

We had to fix these points of the lookahead and the cut:

- A read into a buffer is raised once the last word that the buffer still has to send has been sampled in stage 1. A read lands 4 cycles after it is raised at the earliest, so that word is always selected first, however the requests are spaced.
- The fit loop accepts a lookahead whose data arrives in the decision cycle, because the frame's first word is selected in the cycle after. A lookahead read is raised in the cycle in which the head shows in the select, waits up to 5 cycles for the carrier's bank slot and lands 3 cycles later, so the fit loop can use it 9 cycles after the head appears.
- With both rules, the read for an odd frame's successor, whose last cell streams only 8 words, lands no later than the next decision at one request per cycle. Frames of 3 slots or more therefore follow each other without a dummy, odd or even.
- No lookahead is read for a head frame longer than the beam's longest frame. The lookahead is dropped at a swap and when its frame is dropped, and a dropped lookahead is never freed.
- When the next part's shifted start lies inside the current part, the lookahead turns to the next part's beam from slot S - 2 on, as soon as the current part's beam holds no frame or its head can no longer follow the frame in progress. The current part's remaining slots are then dummy frames. While the head cache refills after a dequeue or a drop, the turn waits for the new head (at most 12 cycles), because an empty cache says nothing about the next frame.
- At a cut, a read of the cut frame that is still pending is withdrawn and the chain starts at its cell. A read that is already taken is waited for, its cell is freed on arrival, and the chain starts at its link. A lookahead read in flight lands and is ignored if the lookahead was dropped.

Plan walker
~~~~~~~~~~~

The walker holds up to four data parts: the current part, the next part, a queued part behind it, and a part found beyond these, which waits in the evaluation registers.
When the current part has been given out, the next part takes over in the cycle after.
The queued part becomes the next part one cycle later, and a waiting part is queued in that same cycle.
The next part's registers are therefore written only in a cycle in which ``next_valid`` rises.
A part that is placed late can end as soon as it takes over, and the queued part then takes over directly.

A candidate dwell takes 4 cycles: the entry is taken and the probe placed, the offset is registered, the candidate's slots are worked out with it and registered, and the part is placed from these registers.
The probe points ``sel_beam`` at the candidate's beam for one cycle to read its offset.
It is placed only in a cycle whose word is not the first of a slot, so it never meets a fit decision, and the lookahead starts no read in that cycle.
Where the probe has to wait for such a cycle, the candidate takes 5 cycles.

Each superframe starts from the result of the plan store's walk of the armed plan, which the walker copies at the swap:

- the first data part, with its beam, DS, E and sod slot;
- the second data part's entry, index and T;
- the index of the last dwell with a data part, or that no dwell has one.

The plan, the offsets and ``SF_SLOTS`` change only at a swap, so the copy holds until the next one.
Rows from the second data part on come through a two-entry prefetch queue (``bhs_carrier_plan_fetch``), which keeps two reads in flight and so takes one row in every 4-cycle turn of the plan store's schedule.
It reads only the rows that the walk of the armed plan left for it (see "Plan store"): the own rows of data parts, and the records that the walk wrote into the row before a part.
It reads the row of a dwell without a data part only where the walk wrote a record into it.
The queue does not search for its rows itself.
It asks the plan store for the next row after the one it read last (``plan_after``), and the plan store's search over the carrier's skip flags returns that row's index with the acknowledge.
The request is registered, so it is low in the cycle after a restart, and the first read after a restart is made in the carrier's first read slot from the second cycle after the restart on.
The prefetch never reads past the last row that it needs (``plan_last``), and every row carries its index and its kind, which the plan store hands over in place of bits 31:28.
The queue also keeps a copy of its first two rows, the second part's entry and the next row it read.
At a swap the second part's entry comes from the plan store into the queue and the copy in the swap cycle, and the queue reads on from the row after it.
When a superframe's plan is done, and at a pulse before that without a swap, the queue is reloaded from the copy in one cycle and reads on after it.

A row reaches the walker in one of three kinds:

- a plain row, a dwell as software wrote it. The walker works its slots out from the running T, its beam's offset, D and G, and adds D to T;
- a short record, for a part whose sod slot is DE of the part before it. Its G field holds DS - DE and its D field E - DE, so the walker places the part at DE with no T and no offset. Bit 29 tells that S lies inside the part before, which the hand-over uses (S counts as DE - 1);
- a far record, for a part whose S lies past DE. It gives the part's T and loads the running T alone, and the part's own row follows as a plain row.

After a short record the walker has no T, so the walk gives every later part a record as well, until a far record sets T again.

The walker guarantees the following in every superframe, the first after a swap included:

- The first data part is placed in the cycle after the pulse. Word 0 can reach the timeline in that cycle, so slot 0 is judged from the copy: whether it lies in the first part, whether it carries the dwell marker, and whether the frame fits the part's slots from slot 0, compared side by side with ``SF_SLOTS``. Without any data part, slot 0 and every later slot are idle frames.
- The second data part is placed from its own entry with DE set to the first part's E, so no dwell before it is walked. Its entry is taken 2 cycles after the pulse and the part is placed at the end of the fifth cycle after the pulse, or the sixth when the probe waits. The first word of slot 1 reaches the timeline 9 cycles after the pulse at the earliest.
- After the second part the walker takes one row every 4 cycles, or 5 where a probe waits, and walks on as long as it holds fewer than four parts. Each later part costs one row, or two for a far record.
  Part p (the third or later) is found by cycle c(p) = max(c(p - 1), 8 E(p - 4) - 5) + 5 n(p), with n(p) = 1, or 2 for a far record, and c(2) = 6, or 10 in the superframe of a swap (for p = 3 and 4 the E term drops out).
  Every part lasts at least one slot, so sod(p) >= sod(p - 1) + 1 and sod(p) >= E(p - 4) + 3, and a far record's part starts at least one slot after the part before ends, which adds one slot to both.
  So c(p) is at most 8 sod(p) for every plan, and every part is found before the first word of its sod slot reaches the timeline at one request a cycle.
- The walk ends at the last row that the walker needs, so the slots after the last part's E are idle frames, however many dwells follow it.

Guard words before a placed part carry that part's beam.
Between the end of a part and the placement of the next one, they carry ``sel_beam``, which shows the candidate being walked, so they name a dwell that lies after the previous data part, as the interface note allows.

Plans, ring and configuration
-----------------------------

The ring node passes words for other nodes through one ``ring_clk`` register stage, decodes commands for node 2, and moves them to ``clk`` through an 8-deep ``bhs_async_fifo``; read responses return through a second one and leave in the first idle ring slot.
``bhs_config`` executes one command a cycle at most, in order.
A commit arms the swap, and the swap happens at the first pulse sampled at least 1040 cycles after the commit executes.
The bound comes from the walk of the armed plan, which must have ended at the swap (see below).
At commit, ``bhs_plan_store`` walks the armed plan in the shadow macro, so the first two data parts and the last dwell with a data part are known at the swap.
The plan store reads the active macro on a 4-cycle schedule, cycle t mod 4 = k for carrier k, and answers 3 cycles after the read is issued.

Only the ring reset empties the crossing FIFOs.
A core reset closes them for a while but leaves their contents in place, so commands and responses in flight survive it (see "Ring node").
Until the ring node has seen the core out of reset, it refuses commands.

Ring node
~~~~~~~~~

The node decodes the input ports straight into its output register, so a passing word leaves one ``ring_clk`` cycle after it is sampled.
A command for node 2 is accepted when the command FIFO's ring side is open and not full.
Otherwise it leaves in its own slot with bit 57 set.
An output slot carries a response when its input slot held no word or held a command that was accepted, so a read can be answered in the slot that a later command of the same burst frees.
The output data register is loaded only in a slot that sends a word, and holds the last word sent through idle slots.
During the ring reset it still takes passing words, while the valid bit is held low.
The response FIFO is therefore read only when its write pointer shows the entry written.

A core reset can be shorter than one ``ring_clk`` period, so a plain synchronized reset could be missed by the ring side.
We therefore keep a handshake on both sides of each crossing FIFO:

- Each side has an up flag that its own reset clears, and two ``bhs_sync`` chains.
  One carries the other side's up flag, and the other (reset to 1) echoes back the other side's view of this side's flag.
- A side sets its up flag only once the echo has shown the flag seen low, so the other side notices every reset, however short.
- A side is open while its own flag is up, the echo shows it seen up, and it sees the other side's flag up.
  Only an open side takes a transfer.

The ring reset clears the ring side's pointer, flag and chains.
The core side keeps its pointer across a core reset, so that pointer and the two chains that carry the ring side's flag and pointer into ``clk`` have no reset.
They settle from their inputs on the running clock, and the pointer is cleared synchronously while the core side sees the ring side's flag low.
The core reset clears only the core side's flag and echo chain, so it closes both sides of both FIFOs without moving a pointer, and nothing in the ring domain depends on it except the first stages of the chains that sample the core's flags.

The ring side sees the core's flag low only two or three ``ring_clk`` edges after ``rst_n`` asserts, so a command sampled at those edges is accepted and waits in the command FIFO.
Every command in the FIFO executes once both sides are open again, and responses already in the response FIFO stay there until then.
A command that ``bhs_config`` has taken into its command register, and a response in its response register, are lost with those registers.

Three details keep a transfer whole:

- Each pointer is a single Gray register from which the binary count is derived, so a core reset that asserts near a ``clk`` edge can take or skip one transfer on the core side but never half of one.
- The free entry at the write pointer is loaded in every cycle in which the writer sees the reader up and the FIFO is not full, whether or not a word is pushed. A push that the core reset stops near an edge therefore cannot move the pointer past an entry that was not loaded.
- The pointer synchronizers have three stages, one more than the handshake's, so the core side closes before the reset value of the ring side's pointer can reach it.

The FIFO storage has no reset and is written only in a slot that the reader cannot be reading.

Note that a command already in the command FIFO when ``ring_rst_n`` asserts can still execute in the two or three ``clk`` cycles before the core side closes.
Every later command and response in flight is lost.
While the core side sees the ring side's flag low, ``rsp_ready`` is high and the core's response is dropped, so a read held in ``bhs_config`` across a ring reset never reaches the ring.
While the ring side is up but the response FIFO's core side is not yet open, the response waits in ``bhs_config``.

Configuration
~~~~~~~~~~~~~

``bhs_config`` takes a command from the FIFO into a command register and executes it in the next cycle.
A write executes in that cycle, and a read waits there until the response register is free, so one command a cycle is executed when no read is held.
The read data is registered with the address and goes to the response FIFO.

- ``commit`` is a registered pulse, high in the first cycle in which ``STATUS`` shows the swap pending.
  An 11-bit cycle counter starts at 0 in that cycle and stops at 1040.
  ``swap`` is the registered ``sf_pulse`` while pending with the counter at 1040, so a pulse sampled at the port 1040 cycles after the commit executes is the first that can swap, in the cycle after.
- The ``sf_slots`` output shows the shadow already in the swap cycle, and every carrier registers it before use, so the carriers' copies change in the cycle after the swap, as the active copy does.
- A write to ``COMMIT`` with bit 0 clear does nothing while idle, but is refused and counted while pending.
- Beam registers at or above ``NUM_BEAMS`` are not registers, so a write to one is ignored and never counted as refused.
- ``STATUS`` bit 1 comes from a flag in ``bhs_config`` that the first swap after reset sets.
- Event pulses are registered before the counter adders, so a counter reflects an event one cycle later.
  Vector events add their number of ones.
- There is one clock gate per beam for its map, offset and longest-frame shadows, and one each for ``SF_SLOTS`` (shadow and active), ``CELL_QUOTA``, every counter, the plan write register, the command register and the response register.
  The gates of banks with a reset value are also open while ``rst_n`` is low, so a simulator that sees no reset edge at time zero still loads the reset value.

Plan store
~~~~~~~~~~

Macro 0 holds the active plan after reset and macro 1 the shadow.
The roles flip at every swap, so the new shadow holds the plan that was active before.
Since no plan is active until the first swap, the reset roles are not visible at the ports.
A two-bit phase counter, 0 in the first cycle after reset, gives the carrier read schedule.
``plan_ack[k]`` is ``plan_req[k]`` in phase k, when the search has found an entry, and is combinational, so the carrier sees it in the cycle the read is issued.
The macro that served each read is carried down the three-cycle read pipeline, so a read issued in the swap cycle still returns the old plan's entry.
The entry index is carried with it, and every answer returns it on ``rd_index``.

Each carrier has a skip flag for every one of its 128 entries, in an armed register and an active register, so the flags take 2 x 512 flops.
A carrier's reads pass over every entry whose active flag is set.

- The walk of the armed plan (below) clears the flag of a data part's own row from the third part on, unless the part is given by a short record, and of every row into which it writes a record. Every other flag is set: dwells without a data part, the first and second parts' rows, and every row after the carrier's walk has ended.
- The armed register is a shift register. The walk shifts in one flag each time it reaches one of the carrier's entries, and clears the flag shifted in before it when it writes a record into that row. The register's clock gate is enabled only by these steps, so no flop needs a hold multiplexer. After the walk, entry e's flag is in bit e.
- At the swap every active register loads its armed twin, through one clock gate per carrier that the swap enables. The active flags therefore change in the cycle after the swap, with the macro roles.
- The core reset clears both registers. No read uses the flags before the first swap, and every swap follows a complete walk.

One search serves the four carriers on the read schedule.
In phase k - 1 it takes carrier k's active flags, the entry of that carrier's last read (``rd_after``) and its last data part's own row (``rd_last``).
It finds the first entry after ``rd_after`` whose flag is clear, and registers its index and whether it lies at or before ``rd_last``.
In phase k the read is acknowledged when the carrier requests one and the search found an entry. The macro then reads that entry, and ``rd_row`` gives its index to the carrier.
Only entry indices cross to the carriers.

.. list-table:: Plan read port of carrier k
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rd_req[k]``
     - in
     - a read is wanted, from a carrier register
   * - ``rd_after[k]``
     - in
     - entry of the carrier's last read, or the entry after which a restart resumes
   * - ``rd_last[k]``
     - in
     - last data part's own row; no read goes past it
   * - ``rd_ack[k]``
     - out
     - read issued in this cycle
   * - ``rd_row``
     - out
     - entry of the acknowledged read, shared by the carriers
   * - ``rd_valid[k]``, ``rd_data``, ``rd_index``
     - out
     - answer 3 cycles after the acknowledge, with its entry; bits 31:28 replaced by the row's kind (plain, short record, short record inside the part before, far record)

From the cycle after the ``commit`` pulse, the plan store reads the shadow macro one row a cycle.
Entry e of carrier k is read in step 4e + k, so each carrier's entries follow each other 4 cycles apart.

The walk works out every entry's slots exactly as the walker does, from the shadow offsets and the shadow ``SF_SLOTS``, which no write can change from the commit on.
A read takes 3 cycles, and each entry then passes three stages:

1. the entry and its beam's offset (a ``NUM_BEAMS``-way select) are registered;
2. T comes from the carrier's running sum, and E and whether E lies past S + G are registered;
3. the carrier's DE is compared with E, and DE, the index of the last dwell with a data part and whether there is one are updated. The first and second data parts are kept.

Each carrier's running T and DE are read and written once in every 4 cycles, so the sums have a whole cycle.
A carrier's walk ends at the entry with the last flag, at entry 127, or where T + D reaches ``SF_SLOTS``, as the walker's does.
The reads go on to entry 127 of every carrier whatever the plan's length, and the entries after a carrier's walk has ended only shift in their skip flags.
For the first data part the walk keeps its beam, DS (S + G, since DE is 0 before it), E and sod slot (S), and for the second its entry, index and T.
The walker copies these with ``armed_none`` and ``armed_last`` at the swap.
The kept parts have a reset value, and a plan with fewer than two data parts leaves the missing part as it was.
The walker copies both parts at every swap, and the prefetch queue restarts from the second part's index, while ``sel_beam`` shows the first part's beam even where that part does not exist.
Neither reaches the timeline then, but an unset index would leave the queue's count of reads in flight unknown, and a netlist would then send unknown plan reads to the active macro, which holds every carrier's entries.

The walk also writes the records.
Let part p be the third or a later data part of a carrier.
It gets a record in row p - 1 when a dwell with D > 0 and no data part lies between it and the part before, or when the part before was given by a short record.
That row is free: it is a dwell without a data part, or the own row of a part that a short record gives.
The record is short when the part's sod slot is DE (S at or inside DE) and far when S lies past DE.
A short record holds the beam in bits 6:0, E - DE in bits 19:7 (at most D, so it fits the D field), DS - DE in bits 27:20 (at most G) and in bit 29 whether S lies before DE.
A far record holds T in bits 19:0, and the part's own row is read after it.
Both set bit 31, and a far record also bit 30.
The plan store tells a record by bit 31 on every row read except the carrier's last part's own row, where bit 31 is the plan's last flag, and hands the kind to the carrier in place of bits 31:28.
Rows before the plan's last entry have bit 31 clear as software wrote them, so a plain row is never taken for a record.
A record stays in its row after the swap, in the macro that becomes the shadow at the next swap, until software writes the row again. If that plan is committed again without the write, the walk takes the record's bit 31 as the last flag, and the plan ends at that row.
A plan in which every dwell with D > 0 has a data part gets no record.

A record write takes the shadow macro for one cycle and holds the walk's read step, so a carrier's entries only move further apart in the pipeline.

The commit rule comes from the largest plan.
The walk reads all 4 x 128 rows and writes at most one record a row, so it ends at most 2 x 4 x 128 + 6 = 1030 cycles after the ``commit`` pulse, and its results and skip flags are complete from 1031 cycles after the commit executes.
A port pulse sampled 1032 cycles after the commit would leave two cycles to spare, and the rule of 1040 leaves ten.
So the walk has ended at every swap, and the macro never changes role under it.
The counter's end value is derived from ``NUM_CARRIERS`` and ``PLAN_ENTRIES``.
Between a commit and its swap more than 8.1 us pass at 127.5 MHz, and every shadow write is refused while the swap is pending.

Whether a dwell has a data part depends on DE of all earlier dwells, on its beam's offset and on ``SF_SLOTS``.
With ``SF_SLOTS`` at 0, a dwell can have one only when D > G, but an earlier dwell with a larger offset can still reach past its E, so which dwell is the last with a data part depends on the offsets.
With ``SF_SLOTS`` set, a dwell whose S + G reaches ``SF_SLOTS`` has none either, which depends on T and the offset.
A flag kept per entry at write time could not give the answer, because a later write of an earlier entry, an offset or ``SF_SLOTS`` changes it.
The walk is therefore made once the commit has frozen all of them.

Config writes reach the shadow macro in order through the same input register, and writes are refused from the commit until the swap, so a write meets neither a walk read nor a record.
The entry registers and each carrier's running sums are gated, with ``scan_en`` as the test enable.

Limits and errors
-----------------

The rules of admission, early and late ``in_tlast``, drops, flushes and cuts are in the interface note.
Before the first commit no beam is mapped, so nothing is admitted and every carrier sends dummy frames.

Test structures
---------------

Every flop becomes a scan flop, stitched by location after the first global placement into 15 chains on ``clk`` and one on ``ring_clk``; no chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind ``bhs_clock_gate``, with the test enable on ``scan_en``.
Every register bank with a load enable is gated: carrier cell buffers, ingress assembly buffers, per-beam queue state and the configuration shadows.
Since release 1.1 the register groups that the power record of release 1.0 found clocked every cycle but holding their value are gated too (record ``power_1_0``): the wrappers' address, write data and output registers, the free-cell bitmap, the walker's dwell registers, each carrier's frame descriptor, read in flight, lookahead cell and buffer links, and the drain's chain queue.
A gate whose registers carry a reset is held open while the core reset is asserted.
The asynchronous reset acts without a clock in silicon, but a simulation that starts with the synchronized reset already low sees no reset edge, and only the clock edges then reset those registers.

Spare cells
-----------

The layout holds spare cells for later fixes that change only metal and vias.
They are not in the RTL or the synthesized netlist; the placement step adds them after global placement.
Each cluster holds the same 16 cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a state bit or pipeline stage, scan flop with asynchronous reset
   * - ``sg13g2_mux2_1``
     - 1
     - a select
   * - ``sg13g2_buf_8``
     - 1
     - a driver for a wire across a channel
   * - ``sg13g2_inv_2``
     - 2
     - inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - gates of two and three inputs
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND gates
   * - ``sg13g2_tielo``
     - 4
     - the cluster's tie cells, eight inputs each

Every input of a spare cell, the flops' ``CLK``, ``D``, ``RESET_B``, ``SCD`` and ``SCE`` included, is tied low through the cluster's own tie cells, and every output is open.
A spare flop is therefore held in reset with its clock stopped, and stands on no scan chain.
A fix that uses one joins its clock to a tree leaf of the new bit's own clock and its reset to that domain's synchronized reset (``ring_clk`` bits to the ring reset, and on chain 15), or holds ``RESET_B`` high through one of the cluster's inverters for a bit without reset, and puts it on that clock's chain.
The gates of drive 1 serve short nets only.
At the slow corner 300 um of wire takes the NOR3 to 1.26 ns and the OAI21 to 0.99 ns, over the ECO's 0.7 ns limit, so a long net is driven by the cluster's ``buf_8`` or an inverter, and one cluster carries about one long net.
The spares do not change the function, and equivalence and the testbench compare the layout's netlist with the RTL as before.

