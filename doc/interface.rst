Frydek-BHS interface
====================

This note defines what is seen at the ports and in the registers of ``frydek_bhs``.
It is the reference for the testbench and its reference model.
Cycles are rising edges of ``clk`` unless ``ring_clk`` is named.
"Cycle n" is the clock period that ends with rising edge n, and an input "sampled in cycle n" is the value at that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 127.5 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 40 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``in_tvalid``, ``in_tready``, ``in_tdata[63:0]``, ``in_tlast``, ``in_tuser[23:0]``
     - in/out
     - clk
     - AXI4-Stream ingress of baseband frames
   * - ``car{k}_req``
     - in
     - clk
     - word request of carrier k (k = 0 to 3)
   * - ``car{k}_valid``, ``car{k}_data[31:0]``
     - out
     - clk
     - answer to a request, exactly 4 cycles after it is sampled
   * - ``car{k}_sosf``, ``car{k}_sod``, ``car{k}_sof``
     - out
     - clk
     - first word of a superframe, of a dwell, of a frame or dummy frame
   * - ``car{k}_kind[1:0]``
     - out
     - clk
     - 0 data, 1 dummy, 2 guard, 3 idle (see "Idle frames")
   * - ``car{k}_beam[6:0]``, ``car{k}_modcod[6:0]``
     - out
     - clk
     - beam and MODCOD of the word
   * - ``sf_pulse``
     - in
     - clk
     - superframe start from the timing unit, one cycle high
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - ring_clk
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - ring_clk
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - clk, ring_clk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

Every output is driven by a register.
All carrier outputs other than ``car{k}_valid`` are 0 when ``car{k}_valid`` is 0.

Units of time on a carrier
--------------------------

A carrier word is 32 bits, a slot is 8 words and a cell is 2 slots (64 bytes).
A frame of L slots is 4L ingress words and 8L carrier words.
Ingress word i of a frame carries carrier words 2i (``in_tdata[31:0]``) and 2i+1 (``in_tdata[63:32]``).

Ingress
-------

The first word of a frame carries the frame's attributes in ``in_tuser``; ``in_tuser`` is ignored on the other words.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - beam
   * - ``[13:7]``
     - MODCOD
   * - ``[23:14]``
     - length L in slots, 1 to 512

A frame is expected to carry exactly 4L words with ``in_tlast`` on the last.
``in_tready`` is a registered output and words are transferred when ``in_tvalid`` and ``in_tready`` are both high.
With frames of any length, the ingress sustains one word per cycle, so ``in_tready`` stays high under a continuous stream while cells are available and the admission rules pass.
Refused frames are accepted and discarded at one word a cycle, so ``in_tready`` stays high under a continuous stream of well-formed frames, refused ones included, while cells are available for the admitted ones.

Admission is decided on the first word, in this order; the first rule that fails names the refusal reason and its counter:

1. the beam is below ``NUM_BEAMS`` and mapped in the active map (``REFUSED_MAP``);
2. L is 1 to 512 and not above the beam's active longest frame (``REFUSED_LENGTH``);
3. the free cells, less the cells reserved for admitted frames not yet stored, are at least ceil(L/2) (``REFUSED_CELLS``);
4. the beam's descriptor ring has a free entry, counting admitted frames not yet enqueued (``REFUSED_DESC``);
5. the beam's queued cells, plus cells of its admitted frames not yet enqueued, plus ceil(L/2), do not exceed ``CELL_QUOTA`` (``REFUSED_QUOTA``).

A refused frame is accepted word by word and discarded up to its ``in_tlast``.
An admitted frame is counted in ``ADMITTED``.
If ``in_tlast`` comes before word 4L, the frame is padded with zero words to its stated length, stored, and counted in ``EARLY_TLAST``.
The padding cells are written one every 3 cycles, and once the following words have filled the ingress buffers, ``in_tready`` may stay low for 3 cycles for each padded cell (767 cycles after an early ``in_tlast`` on word 1 of a 512-slot frame).
If word 4L has no ``in_tlast``, the words after it up to and including the one with ``in_tlast`` are discarded and counted once in ``LATE_TLAST``.
The same ``in_tlast`` rules apply to refused frames, which count their refusal reason and also ``EARLY_TLAST`` or ``LATE_TLAST``.
A frame with L = 0 fails the length rule unless an earlier rule fails, and is counted in ``LATE_TLAST``.

A frame is enqueued on its beam once its last cell is written, when no earlier frame is still being written, no later than 6 cycles after the frame's last word, or, after an early ``in_tlast``, no later than 3c + 8 cycles after the word with ``in_tlast``, where c = ceil(L/2) is the frame's cell count.
Cells of earlier frames, padding included, are written first, one every 3 cycles, so a frame behind a padded one waits for that padding.
Frames of one beam leave in the order of their first words.
If the beam is no longer mapped in the active map when the frame is enqueued, the frame is flushed (see below) and counted in ``FLUSHED``, never transmitted.

Carrier requests and answers
----------------------------

If ``car{k}_req`` is sampled high in cycle n, ``car{k}_valid`` is high in cycle n+4 with one word; otherwise ``car{k}_valid`` is low in cycle n+4.
The carrier's timeline advances by one word for every answered request, whatever the spacing of the requests.
While the core is in reset, requests are not answered, and a request sampled 4 or fewer cycles before reset asserts may go unanswered.

Superframe and dwell timeline
-----------------------------

``sf_pulse`` sampled high in cycle n starts a superframe.
The first request sampled in cycle n or later is word 0 of the superframe and carries ``car{k}_sosf``.
A request sampled before cycle n belongs to the previous superframe.
Words are numbered w = 0, 1, 2 and so on from the pulse, and slot s holds words 8s to 8s+7.

The carrier's plan holds entries e = 0, 1, ... up to and including the first with the last flag, or all 128.
Entry e gives beam b(e), dwell length D(e) slots and guard length G(e) slots.
With off(b) the beam's delay offset in slots and F the ``SF_SLOTS`` setting (0 for none), the dwell slots are derived as follows, with DE(-1) = 0:

- nominal start T(0) = 0 and T(e+1) = T(e) + D(e);
- shifted start S(e) = T(e) + off(b(e)), and end E(e) = S(e) + D(e), or min(S(e) + D(e), F) when F is not 0;
- data start DS(e) = max(S(e) + G(e), DE(e-1));
- if E(e) > DS(e), slots DS(e) to E(e)-1 are the dwell's data part and DE(e) = E(e); otherwise the dwell has no data part and DE(e) = DE(e-1).

When the delay offsets are all equal and no dwell exceeds F, the data part of dwell e is exactly slots S(e)+G(e) to S(e)+D(e)-1, so it carries D(e) - G(e) slots.
Where a dwell's shifted start lies inside the previous dwell's data part, its guard is consumed first and then its data part, so its end never moves.

Every slot before DE of the last dwell that lies in no data part is a guard slot.
Guard words carry ``kind`` guard, zero data, MODCOD 0, and the beam of the next dwell that has a data part.
Where dwells without a data part lie before that dwell, the guard words may instead carry the beam of any of those that lie after the previous dwell with a data part.
Slots from DE of the last dwell up to the next pulse are idle frames (below).

``car{k}_sod`` marks the first word of slot max(S(e), DE(e-1)) for every dwell e that has a data part.

A data part holds whole frames of its dwell's beam and dummy frames of one slot, which together fill it exactly.
Data and dummy words carry the dwell's beam; data words carry the frame's MODCOD, and dummy words MODCOD 0 and zero data.
``car{k}_sof`` marks the first word of every frame and dummy frame, idle frames included.
Word j of a frame is carrier word j of the ingress frame.
A frame is sent only within a data part of its beam's dwell on the carrier that its beam is mapped to, never past the data part's end, and a beam's frames leave in their enqueue order.

At each slot of a data part where no frame is in progress, the carrier sends the beam's head frame when the beam is mapped to it, the frame's first cell is in its lookahead buffer and the frame fits in the remaining slots of the data part; otherwise it sends one dummy frame and decides again at the next slot.
A frame's descriptor reaches its beam's head no later than 12 cycles after the frame before it is dequeued (at once if the frame is enqueued into an empty queue).
The head frame's first cell is then in the carrier's lookahead buffer no later than 9 cycles after the latest of four events: the descriptor reaching the head, the beam becoming the beam of the carrier's current or next data part, the other cell buffer becoming free, and, after a drop or a cut on that carrier, the drain taking its chain.
The next part's beam takes the place of the current part's beam once every slot of the current part has been given to a frame or a dummy frame.
Where the next part's shifted start S lies inside the current part, the carrier may stop serving the current part's beam earlier, from slot S - 2 on, but only once that beam holds no frame or its head frame cannot be sent in the slots that the frame in progress leaves (the beam is not mapped to the carrier, or the frame is longer than the beam's longest frame or than those slots).
The rest of the current part is then dummy frames.
So when requests come every cycle, a frame already at its beam's head is ready at DS(e) whenever G(e) is at least 2 slots after any overlap, and any queued frame is ready whenever G(e) is at least 3.
While a frame's last cell streams, the other buffer fetches the next head cell, so frames of 3 slots or more follow each other without a dummy between them when requests come every cycle.
A head frame that is longer than its beam's active longest frame is never sent: it is dropped and counted in ``DROPPED``.
A head frame that does not fit the remaining slots waits for a later dwell of its beam.
``LONGEST[b]`` must not exceed the shortest data part of b's dwells, less the slots that a dwell with fewer than 2 guard slots after an overlap can lose at its start.
A longer head frame waits for ever and holds back the frames behind it.

Until the first pulse after reset, and for every superframe that starts with no plan swapped in since reset, the carrier sends idle frames; ``car{k}_sosf`` is still asserted after every pulse.
A committed plan that waits for its swap does not count, so the superframes between a commit and its swap are idle too.

Idle frames
~~~~~~~~~~~

An idle frame is a dummy frame of one slot with beam 0 that lies outside every dwell.
Idle frames fill exactly these slots:

- from DE of the plan's last dwell up to the next pulse, whether or not F ends the plan early;
- from the core leaving reset up to the first pulse;
- every slot of a superframe that starts with no plan swapped in since reset.

Every word of an idle frame carries ``car{k}_kind`` 3 (idle), zero data, MODCOD 0 and beam 0, and its first word carries ``car{k}_sof``.
A pulse that arrives before DE of the last dwell leaves no idle frame in that superframe.
Dummy frames inside a data part keep kind 1 and their dwell's beam, and guard words keep kind 2.
The modulator mutes the carrier on idle words, where no beam is lit.

Releases 1.0 to 1.2 send kind 1 on these words.

A pulse that arrives while a frame is being sent cuts it: the word of the first request sampled in or after the pulse cycle starts the new superframe, the rest of the frame is never sent, its cells are freed, and the cut is counted in ``CUT``.
A pulse that arrives before the plan's last dwell has ended starts the new superframe in the same way.

Plans, commits and the swap
---------------------------

Plan entries, the map, the offsets, the longest frames and ``SF_SLOTS`` are written into shadows over the ring.
A write of 1 to bit 0 of ``COMMIT`` arms a swap.
The swap takes place at the first ``sf_pulse`` that is sampled at least 1040 cycles after the commit executes in the core, which can be several superframes later when superframes are short.
So a commit must execute at least 1040 cycles before the pulse that is meant to swap, and the ring and its crossing come on top of that.
A command for node 2 executes at the 5th or 6th ``clk`` edge after the ``ring_clk`` edge that samples it, and commands execute in order, at most one a cycle, so a read that waits for room in the response FIFO holds back the commands behind it.
From the commit until the swap, ``STATUS`` shows the swap as pending, and every write to a shadow register, to a plan entry or to ``COMMIT`` is refused and counted in ``WRITES_REFUSED``.
At the swap, the shadow plan becomes active and all shadows are copied to their active copies in the same cycle; the superframe that the pulse starts uses the new plan completely.
At the swap, every beam that the new map leaves unmapped is flushed: its queued frames are dropped, their cells freed and every frame is counted in ``FLUSHED``.
The cells of dropped, cut and flushed frames return to the free count through one drain, at one cell every 4 cycles at most, and only in bank cycles that the ingress and the carriers leave idle.
While the ingress and all four carriers use every cycle of their schedule, the drain makes no progress, so no return rate is guaranteed under such a load (padding after an early ``in_tlast`` can fill the ingress cycles for up to 768 cycles).
After a swap the shadow plan is the one that was active before the swap, with its old entries except those that the block rewrote, so software rewrites every entry it needs before the next commit.
Between a commit and its swap the block can rewrite entries of the committed plan, which it uses to find the data parts in time.
It does so only where a dwell with D > 0 and no data part lies before a later data part of the same carrier, and only from that dwell on.
A rewritten entry has bit 31 set, so a plan committed again without software writing that entry again ends at the first such entry, whose beam, D and G are then bits of the block's record.
So switching between two plans by commits alone needs every entry written again before each commit.
``CELL_QUOTA`` has no shadow and acts from the cycle after its write.

Resets
------

The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises.
The ring node leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - during ``rst_n`` and after it
     - during ``ring_rst_n`` and after it
   * - ingress
     - ``in_tready`` is low from the assertion of ``rst_n`` until at least the core leaves reset, and is high again no later than 8 cycles after that if ``in_tvalid`` is waiting. Every stored frame is lost.
     - unaffected
   * - carriers
     - ``car{k}_valid`` is low. The first request answered is one sampled in the cycle after the core leaves reset or later, and from then on every request is answered. Carriers send idle frames until a plan is committed and swapped.
     - unaffected; the core keeps running on its active configuration
   * - ring
     - the ring keeps passing words for other nodes. Commands for this node sampled at the first 3 ``ring_clk`` edges after ``rst_n`` asserts may still be accepted. Later ones pass on unexecuted with the refused bit set until the node has seen the core out of reset, which is no later than 8 ``ring_clk`` cycles after the core leaves reset
     - ``ring_out_valid`` is low and input words are ignored. From the first ``ring_clk`` cycle after the node leaves reset, words pass again; commands for this node are refused until the node has seen the core out of reset
   * - registers
     - all registers and counters return to their reset values; no plan is active
     - registers keep their values
   * - in flight
     - commands and read responses waiting in the crossing FIFOs are kept. The commands, with those accepted after the assertion, execute in order once the node has seen the core out of reset. The responses may still leave during the first 3 ``ring_clk`` cycles after ``rst_n`` asserts, and the rest leave once the node has seen the core out of reset. A command that the core has already taken from its FIFO, and a read response that it has not yet passed to the other FIFO, are lost, so only a command sampled before ``rst_n`` asserts can be lost
     - commands waiting in the crossing FIFO may still execute during the first 3 ``clk`` cycles after ``ring_rst_n`` asserts; later ones are lost

A command for this node is accepted only when the node is out of reset, has seen the core out of reset and has room in its command FIFO.
Otherwise it passes on with the refused bit set, unexecuted.

Ring
----

The ring carries one 64-bit word per ``ring_clk`` cycle when ``ring_in_valid`` is high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - node number; this node is 2
   * - ``[59]``
     - 1 read, 0 write
   * - ``[58]``
     - 1 on a response made by a node
   * - ``[57]``
     - refused
   * - ``[56:48]``
     - 0
   * - ``[47:32]``
     - register address
   * - ``[31:0]``
     - write data or read data

A word whose node number is not 2, or whose response bit is set, leaves on ``ring_out_*`` one ``ring_clk`` cycle later, unchanged.
A command for node 2 (response bit 0) is consumed if accepted, and passes on one cycle later with bit 57 set if refused.
A write produces no response.
A read produces one response word: node 2, read 1, response 1, refused 0, the address and the data.
Responses leave in command order, each in the first ring output cycle that carries no passing word.
While ``ring_out_valid`` is low, ``ring_out_data`` holds the last word sent.
It is unknown until the first word after power-up, and from the assertion of ``ring_rst_n`` until the next word is sent.
Commands execute in ring order.

Registers
---------

Addresses are word addresses. Reads of an address that is not listed return 0, and writes to one are ignored.
Bits outside a register's fields read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - R
     - 0x42485301
   * - 0x0001
     - ``STATUS``
     - R
     - bit 0 swap pending; bit 1 a plan is active; bits 26:16 free cells (0 to 1024)
   * - 0x0002
     - ``COMMIT``
     - W
     - writing 1 to bit 0 arms a swap; reads 0
   * - 0x0003
     - ``CELL_QUOTA``
     - RW
     - bits 10:0, most cells one beam may hold queued; reset 1024
   * - 0x0004
     - ``SF_SLOTS``
     - RW, shadowed
     - bits 19:0, superframe length in slots for the dwell end limit F; 0 for none; reset 0
   * - 0x0010 + i
     - counters
     - R
     - 32-bit event counters, wrapping, reset 0 (table below)
   * - 0x0100 + b
     - ``MAP[b]``
     - RW, shadowed
     - bit 2 mapped, bits 1:0 carrier; reset 0
   * - 0x0200 + b
     - ``OFFSET[b]``
     - RW, shadowed
     - bits 9:0, delay offset in slots; reset 0
   * - 0x0300 + b
     - ``LONGEST[b]``
     - RW, shadowed
     - bits 9:0, longest frame in slots that the beam's dwells carry; reset 0
   * - 0x1000 + 128k + e
     - ``PLAN[k][e]``
     - W, shadowed
     - plan entry e of carrier k: bits 6:0 beam, 19:7 dwell slots D, 27:20 guard slots G, 31 last, with bits 30:28 ignored; reads 0. D may be 0, which gives a dwell without a data part. No reset value; after a core reset, software writes every entry it uses before the first commit

Reads of a shadowed register return the shadow.
Beam registers with b at or above ``NUM_BEAMS`` read 0 and ignore writes, which are not counted as refused.
A ``COMMIT`` write with bit 0 clear does nothing, except while a swap is pending, when it is refused and counted like any other.

.. list-table::
   :header-rows: 1

   * - i
     - counter
     - counts
   * - 0
     - ``REFUSED_MAP``
     - frames refused: beam out of range or not mapped
   * - 1
     - ``REFUSED_LENGTH``
     - frames refused: length 0, over 512 or over the beam's longest frame
   * - 2
     - ``REFUSED_CELLS``
     - frames refused: not enough free cells
   * - 3
     - ``REFUSED_DESC``
     - frames refused: descriptor ring full
   * - 4
     - ``REFUSED_QUOTA``
     - frames refused: beam over its cell quota
   * - 5
     - ``EARLY_TLAST``
     - frames with an early ``in_tlast``
   * - 6
     - ``LATE_TLAST``
     - frames with a late ``in_tlast``
   * - 7
     - ``DROPPED``
     - head frames longer than the beam's active longest frame
   * - 8
     - ``FLUSHED``
     - frames of unmapped beams dropped at a swap or at enqueue
   * - 9
     - ``CUT``
     - frames cut by a pulse
   * - 10
     - ``WRITES_REFUSED``
     - shadow, plan and commit writes refused while a swap is pending
   * - 11
     - ``ADMITTED``
     - frames admitted
   * - 12
     - ``SENT``
     - frames whose first word was sent, all carriers

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - enqueue and dequeue on one beam in one cycle
     - both take effect; if the queue held only the dequeued frame, the enqueued frame becomes the head in that cycle and its descriptor is taken from the ingress, not from the store
   * - enqueue of a beam whose head refill is outstanding
     - the refill returns the older frame; the new frame waits behind it
   * - head refill and descriptor write to one row
     - the write is served first, so a refill always reads what the last enqueue wrote
   * - two carriers and one beam
     - only the carrier that the active map names may dequeue the beam, so they never meet
   * - ring write to a shadow and a commit in flight
     - commands execute in ring order; a write that executes after the commit is refused and counted
   * - ring write and the swap in one cycle
     - the swap copies the shadows first; a write executed in the swap cycle is refused, since the swap is still pending in that cycle
   * - commit and a pulse fewer than 1040 cycles later
     - the pulse does not swap; the swap waits for the first pulse at least 1040 cycles after the commit
   * - pulse and a frame in flight
     - the frame is cut, as above
   * - cell write and cell read of one cell
     - cannot happen: a cell is read only after its frame is enqueued, which follows its write
   * - free and allocation of one cell in one cycle
     - a cell freed in cycle n is offered for allocation no earlier than cycle n+1
