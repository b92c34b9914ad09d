Queue manager model check
=========================

The queue manager links frames into per-beam queues across six units: the ingress admits and enqueues, the queue state keeps the rings and head caches, the descriptor store serves writes and refills, the carriers dequeue and free, and the drain and free map return cells.
We checked its ordering rules in two Rumur models before the RTL was written.
Both run at 2 beams, 2 carriers, 4 cells, 2 descriptors a beam and frames of 1 or 2 cells, the smallest size at which two beams share the cells, two carriers share the descriptor store, and a ring can be full.
``make model`` builds and runs them, and fails if either finds an error or runs past 5 minutes.

Checks
------

Both models check the same four properties:

- ownership: every cell belongs to exactly one of free, ingress (reserved or being written), a queued frame, a carrier and the drain; a free of a free cell is an error, and when nothing is queued or in flight every cell is free;
- data: a descriptor that a refill returns is the frame at the head of the beam, and a row that no live enqueue has written is never read (Rumur flags a read of an undefined value);
- order: every dequeue, by a carrier or by the flush, takes the oldest frame of its beam;
- deadlock: a beam with frames gets its head back, and every queue can empty.

Model A: messages
-----------------

``model/queue_messages.m`` treats each unit as a state machine that acts on messages: refill requests and responses between the queue state and the descriptor store, chains to the drain, cell allocation and frees.
A message that the receiving state does not expect is an error, for example a refill response for a beam that has a valid head or no refill pending.
It contains admission with cell reservation and the ring count of admitted frames, per-cell allocation with links, enqueue with the direct load of the head cache, refills, the lookahead fetch, dequeue and streaming by the mapped carrier, drops of frames longer than the beam's longest, cuts, the flush of unmapped beams, the drain's link walk, and swaps that map, unmap and move beams.
The deadlock check is a Rumur liveness property: from every reachable state, the map can be frozen and admission stopped, and a state can then be reached in which every queue is empty and every cell is free.

What we decided in it:

- The descriptor write is taken in the cycle of its enqueue, so the model applies it there. A refill is only issued for a row whose enqueue is in an earlier cycle, so it can never overtake the write. Model B checks the shared port cycle by cycle.
- A free is applied at once, because the free map sets the bit at the end of the cycle.
- The drain walks a whole chain in one step. The cells of a chain stay with the drain until they are freed, so no other unit can touch them during the walk.
- A swap changes one beam at a time. A swap of several beams is a run of these steps with nothing between them.
- A swap may come in any step. The models leave out the commit rule, which only spaces a swap at least 1,040 cycles after its commit, so every swap that the rule allows is among the ones they check.
- A carrier can give up its lookahead at any time, as it does when it turns to another beam.

Model B: queue state pipeline
-----------------------------

``model/queue_pipeline.m`` steps the queue state and the descriptor store one clock cycle at a time, as the specification and the handshakes between the units state them.
Each rule is one cycle, with the inputs of the cycle chosen freely: an admission, an enqueue, the beams that their carriers dequeue, a swap of one beam, and the drain's ready.
The model contains every table of the pipeline: the per-beam flops (ring pointers, frame and cell counts, head cache, refill pending, map), the descriptor rows, the registered refill request with its round-robin pointer, the three response stages, and the flush register.
The only stall is a refill that waits for a cycle without a descriptor write, and the only bypass is the direct load of the head cache from the enqueue.
A dequeue and an enqueue of one beam merge in one cycle, and a response, a dequeue, an enqueue, a flush and a swap can all meet in one cycle.

Instead of a liveness property, model B bounds the refill.
A ghost counter per beam counts the cycles that the beam has frames and no valid head, and the model fails if it passes ``REFILL_BOUND``.
This is a stronger check than "eventually", and it runs far faster than Rumur's liveness pass.

What we decided in it:

- ``deq[k]`` acts in the cycle whose select outputs the carrier decided on. The flush decides on the same flops, so a swap in that cycle cannot let both take one beam.
- The refill request is registered: the need (frames, no valid head, no refill pending) is read from the flops, and the round robin picks among the beams in need. ``rf_ready`` is high in every cycle without a descriptor write.
- The flush takes the lowest-numbered unmapped beam with a valid head. Unmapped beams receive only frames already admitted, so the flush cannot starve.
- Cells freed in a cycle are not allocated in that cycle.

Results
-------

Both models pass. Times are on 8 threads of the build machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - A, messages
     - 4,989,896
     - 49,882,904
     - 197 s (32 s of it the safety search)
   * - B, pipeline
     - 1,128,456
     - 29,341,256
     - 73 s

Model A found one fault, in the carrier's use of its lookahead buffer.
A carrier that keeps its lookahead cell across a swap can send another frame's data.
Beam 1 is mapped to carrier 1, which fetches the head cell 0 of frame A.
A swap moves the beam to carrier 0, which fetches cell 0 as well, sends A and frees the cell.
Frame B of beam 1 is given cell 0, and a second swap maps the beam back to carrier 1.
Carrier 1 still holds cell 0 with A's data, and the cell number matches B's head, so A's data is sent as B.
The rule is now that every carrier discards its lookahead at a swap, and the queue state section of the specification says so.
The trace is ``tests/cases/model_stale_lookahead.txt``, from the model with ``DISCARD_LOOKAHEAD_AT_SWAP`` set to false.

Model B found no fault in the plan.
The longest wait for a head was 7 cycles (the model fails at a bound of 6).
A lone refill takes 5 cycles from the cycle after the dequeue to the cycle the response is loaded.
Each refill ahead of it in the round robin adds a cycle, and so does each descriptor write in the wait.
At 2 beams that gives 5 + 1 + 1.
The same count at 64 beams, with four carriers and the flush emptying heads in one cycle, gives 5 + 4 + 3 = 12 cycles, because descriptor writes can fall in every third cycle of the wait.
The specification's bound of 8 cycles with 5 requesters was therefore wrong, and is corrected there.

To see that the checks can fail, we ran two changed copies of model B.
A refill issued without the pending test failed the beam-state invariant after 39,266 states.
A direct load that ignores a dequeue in the same cycle still passed, with waits of at most 7 cycles.
The refill issue rule alone keeps the beam from getting stuck, so the direct load only saves a refill.
It stays, because the interface note requires the new head to be taken from the ingress in that case.

What the models leave out
-------------------------

- Frame lengths above 2 cells, the ceil(L/2) rounding and the cell quota. Admission checks the map, the longest frame, the free cells less the reserved ones, and the ring.
- The bank schedule and the payload data. Model A checks a carrier's cells by ownership and marks a lookahead copy as stale when its cell is freed.
- In model B: the carriers, the drain and the ingress inside. A dequeued or drained frame frees all its cells at the end of the cycle, and cells are allocated at admission. The ingress holds one admitted frame, and enqueues may come every 2 cycles, closer than the ingress can make them.
- In model B, the flush's progress is not bounded by a check, and model A covers it with the liveness property.
- The flush's two choice registers. For timing, the RTL now registers the qualifying beams and then the one-hot choice, and takes the frame only if the beam is still unmapped with a valid head in the current flops. The models choose and take in one step. The take rule that keeps the flush off a mapped beam is the one the models check; only the delay of two cycles is not modelled.
