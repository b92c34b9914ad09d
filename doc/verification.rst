Frydek-BHS verification
=======================

The testbench ``frydek_bhs_tb`` (``tb/frydek_bhs_tb.sv``) drives ``frydek_bhs`` at its ports and checks every carrier word, every ring word and every register read against a reference model, the package ``bhs_ref_model`` (``tb/bhs_ref_model.sv``).
We wrote both from the interface note alone, so the bench knows nothing of the units inside the block.
Where the note bounds a timing but does not fix it, the bench accepts every outcome the note allows and checks the bound.

Testbench
---------

The bench has four drivers, all driven on the falling edge of their clock:

- an AXI4-Stream source that sends frames back to back or with gaps, with noise on ``in_tuser`` after the first word;
- one requester per carrier, asking every cycle or at a set rate;
- the superframe pulse, periodic or placed by the run;
- a ring master that sends commands for node 2 and, in a set share of the other ring cycles, words of other nodes and response words of other nodes.

Every carrier word of a frame carries its beam in bits 31:25, the frame number in bits 24:12 and the word index in bits 11:0, so a word out of place is found at once.

The model keeps, per carrier and superframe, the dwell timeline computed from the plan, the offsets and ``SF_SLOTS`` exactly as the note defines it (nominal start, shifted start, data start, end, ``sod`` slot).
It takes a plan entry's guard from bits 27:20. The note gives bits 30:28 no field, so the model ignores them, and ``carrier_open`` case 5 checks that the design does as well.
It keeps, per beam, the frames in the order of their first words, with their admission and fate.
Admission follows the five rules of the note in order.
The rules use the map and longest frames in force at the first word.
When a rule depends on a dequeue or a swap that falls within a few cycles of the first word, the frame is held as possibly admitted until the carriers show it or show a later frame of its beam.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - latency
     - ``car{k}_valid`` exactly 4 cycles after every sampled request and never otherwise; all other carrier outputs 0 while it is low
   * - timeline
     - ``sosf``, ``sod``, guard slots, data parts, one-slot dummies with beam 0 after the plan and before any plan, all exact; guard words carry the beam of the next dwell with a data part or of an earlier dwell without one
   * - frames
     - only in a data part of their beam's dwell on the carrier the active map names, never past its end, whole, in order per beam, MODCOD and every payload word exact, zeros after an early ``in_tlast``, never before their last ingress word
   * - lost frames
     - refused, flushed, dropped and cut frames never appear; every frame the model knows to be admitted is sent or has a reason to be missing
   * - dummies
     - a dummy stands where a queued head frame fits only as the lookahead rule below allows
   * - ring
     - other nodes' words and response words leave one ``ring_clk`` cycle later unchanged; refused commands leave with bit 57 set; responses are well formed, in command order and only in free slots
   * - registers
     - ``ID``, shadows, ``CELL_QUOTA`` and unlisted addresses exact; ``STATUS`` and the counters within the range the model allows for the read's window
   * - resets
     - the reset table of the note: ``in_tready`` low and no answers while the core is in reset, ``in_tready`` back within 8 cycles, answers from the cycle after the core leaves reset, idle ring outputs during a ring reset, reset values afterwards
   * - ring at a core reset
     - a command for node 2 sampled at the first 3 ``ring_clk`` edges after the fall of ``rst_n`` may go either way, and one accepted later but before a ``ring_clk`` edge has followed the core's leaving reset fails the bench; every accepted command sampled after the fall executes (a write is read back, a read is answered once); a write sampled before the fall and not surely executed leaves its register at the written value or at the reset value; at most two reads sampled before the fall go unanswered in each core reset; words of other nodes pass unchanged throughout

A counter read is checked against a range.
Its low end counts the events that surely happened before the read was sampled on the ring, and its high end the events that may have happened before its response came back.
The swap is told from word 0 of the superframe, so runs that race a commit against a pulse use plans whose first words differ on every carrier.

The dummy rule reads the note's lookahead bound.
A dummy in a data part fails the bench when the beam's head frame is surely admitted, is not longer than the beam's longest frame, fits the remaining slots, and one of these holds:

- the previous frame of the same beam in this data part had 4 slots or more, ended at this slot, requests came every cycle since it started, and the head was already queued when it left;
- 9 cycles, plus 2 for the offset between request and fit cycles, have passed since the latest of: the head reaching its beam's head (12 cycles after the frame before it left, or its enqueue), the first word after the previous data part, and the start of the last cell of the previous frame on the carrier.

Where the shifted start of the next dwell lies inside the current data part, a dummy is always accepted from two slots before that start, because the lookahead may turn to the next beam there.

Bounds the bench assumes
------------------------

The note gives no figure for the following, so the bench uses generous values that only widen what it accepts.

.. list-table::
   :header-rows: 1

   * - interval
     - bound
   * - last ingress word to the enqueue
     - 24 cycles, plus 4 cycles per cell after an early ``in_tlast``
   * - first ingress word to the admission decision
     - 4 cycles
   * - ring sample of a command to its execution in the core
     - 28 cycles
   * - swap or enqueue to a flush
     - 512 cycles
   * - flush, cut or drop to the last freed cell
     - 64 cycles plus 6 cycles per cell waiting for the drain
   * - commands may be refused after the core leaves reset
     - 48 cycles
   * - core leaving reset to the execution of a command kept across the reset
     - 48 cycles
   * - commands may be refused after the ring node leaves reset
     - 8 ``ring_clk`` cycles
   * - ring command to its read response
     - 200 ``ring_clk`` cycles

Runs
----

Each run is selected with ``+test=NAME`` and, for the random runs, ``+seed=N``.
Every run has a watchdog, checks everything above in every cycle and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The findings R1 to R9, C1 to C6 and S1 to S5 are those of ``doc/design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - stimulus and purpose
     - covers
   * - ``workload``
     - sixteen beams on four carriers, four dwells of 96 slots each, frames of 2 to 60 slots offered every cycle for three superframes while every carrier requests every cycle, then drained; prints ``ingress_words_per_cycle``, ``carrier_words_per_cycle`` and ``workload_drops``, and gives the activity for power
     - sustained rate, R2, R6
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, falling in the core cycle after the ring samples a write to ``OFFSET[5]``, with reads in flight and commands sent during the reset; the source and all carriers active from the first cycle after it, reset values of every register and of every beam's map, offset and longest frame read back (``OFFSET[5]`` may read the written value), then a new plan
     - R5, C2
   * - ``reset_ring``
     - map, offset and longest frame of beams 8 to 45 written without a commit, each field with both levels of every bit, and beams 46, 127 and 255 written and read as 0; then ``ring_rst_n`` alone with writes and reads in flight, commands from the first ``ring_clk`` cycle after it, every beam's shadows read back, no swap, and the shadows committed at the end
     - R5, C2
   * - ``short_frames``
     - one-slot frames on sixteen beams at one word a cycle with ``in_tready`` held high, then six frames each of 1 to 6 slots queued ahead of their dwells, with the dummies between them counted
     - R2, R8, C4
   * - ``enq_deq``
     - all 46 beams at once, each with one 12-slot dwell on its own carrier and the carriers' decisions 24 cycles apart; every beam's lone frame leaves at its data start while the next frame's last word lands from 24 cycles before to 16 cycles after that decision
     - R1
   * - ``dwells``
     - short and long dwells of one beam with a frame that waits for the long one, unequal offsets on neighbouring dwells, an overlap inside a guard, an overlap that takes the whole guard of a dwell whose head frame is D-G slots, an overlap larger than the guard, a D-G frame right after a shifted dwell, two 45-slot frames in a 90-slot data part; then two 46-entry plans on every carrier in which every beam's offset rises with the beam number (20 to 965 slots) and then takes its complement (58 to 1003), with two frames per beam, the second plan cut by a pulse in mid-frame; then four commits in which beam b is mapped to carrier (b + r) mod 4 in round r, every carrier's plan holds a 6-slot dwell with a guard of 2 for each of its beams, and every beam gets one frame of 1 to 3 slots per round, so that each beam is sent on each carrier
     - R3, R6, C1, C4
   * - ``unmap``
     - a beam moved to another carrier while the first carrier holds its head cell, whose freed cell then goes to a frame that the first carrier sends; a commit that unmaps two beams with queued frames; a 512-slot frame whose beam is unmapped by a swap while it arrives and mapped again later
     - R4, C5, ``tests/cases/model_stale_lookahead.txt``
   * - ``commit_sweep``
     - a pulse placed 1, 16, 100, 300 and 500 cycles, every cycle from 506 to 524, every fourth cycle from 528 to 556, and 600 cycles after the ring sample of a commit, alternating two plans whose entry 0 is 2 slots and whose entry 1 has no guard; shadow, plan, longest-frame and commit writes while the swap is pending, after every other commit
     - R7, C6, S1, S2
   * - ``admission``
     - every refusal reason, rule order, early and late ``in_tlast`` on admitted and refused frames, descriptor ring and quota limits, the cell limit with padded 512-slot frames, head frames dropped after a commit shrinks their beam's longest frame, counters read over the ring; then the cell buffer filled to 1020 cells on all 46 beams with the carriers stopped and drained under new frames, the cells taken last freed first on every carrier and by the drain
     - R3, R4
   * - ``pulses``
     - the last dwell cut short by ``SF_SLOTS`` when its offset pushes it past the end, an early pulse that cuts a frame, a late pulse and a missing pulse; ``SF_SLOTS`` at and inside entry 0 on every carrier, last dwells without a data part, 48 pulses that cut a 24-slot frame 0 to 47 cycles after it leaves, an entry 0 of 1 slot with entry 1's data part from slot 1 after pulses before the plan's end, and a plan in which no dwell has a data part
     - C3
   * - ``carrier_open`` (cases 1 to 5)
     - cases 1 to 3: the plans of the table under "Faults found in the RTL" on every carrier, committed while pulses come 80 cycles apart, then an early pulse without a swap and two more superframes; case 4: three one-slot dwells ahead of a 4-slot dwell on every carrier, with four swaps and four early pulses, one in each phase of the plan store's four-cycle read schedule, so that entry 2 must be placed by slot 2 of every swap superframe; case 5: two 4-slot dwells with guards of 2 and 1 slots on every carrier, whose entries set bits 30:28, in the sequence of cases 1 to 3
     - swap superframe, plan reads after a restart, unused plan bits
   * - ``swap_walk``
     - beams 2k+1 and 2k+2 on carrier k; after a short plan, plans of all 128 entries on every carrier (a 2-slot data part, a 6-slot dwell with guard 3 that carries a queued 3-slot frame, then 126 dwells without a data part), written in one burst of 512 ring writes and committed with the pulse 19, 20, 104, 304, 504, 519 to 525 and 548 cycles after the commit's ring sample; two such plans alternate, so word 0 shows the swap, and every slot after the last data part of the swap superframe must be a dummy frame of beam 0
     - walk of the armed plan ended at the swap, S2
   * - ``random`` (seeds 4 and 17)
     - random maps of all 46 beams, offsets, plans of 2 to 8 entries, longest frames, ``SF_SLOTS``, quota, frame lengths, ``in_tlast`` errors, request rates and source gaps, with a second plan committed halfway and register reads throughout
     - all
   * - ``flood``
     - beams 20 to 27, two on each carrier, whose plans give every beam data parts of 1 and 2 slots behind guards of 3 slots; 644 frames offered at one word a cycle in bursts of 1 to 6 a beam (1-slot frames, one-word frames padded to a slot, 2-slot frames, and a few that the map or the length rule refuses), a drain, one closing frame a beam, six frames flushed and three dropped at a swap, and 14 frames against a quota of 10 cells; then the counters must give ADMITTED plus the refusals equal to the frames offered at the port, ADMITTED equal to SENT plus FLUSHED plus DROPPED, SENT equal to the frames seen on the carriers, every refusal under the rule the model gives it, both TLAST counts, no cut and 1024 free cells. It fails on 18 of the 19 broken copies of the table under "Descriptor-ring flood"
     - descriptor ring full, frame accounting, quota at equality

   * - ``idle`` (cases 1 to 8)
     - the idle-frame cases of the table under "Idle kind of release 1.3"
     - idle frames outside every dwell
   * - ``reset_short``, ``reset_long``
     - a command for node 2 in every ring slot (reads of distinct unlisted addresses and writes of distinct values to ``OFFSET``), with ``rst_n`` low for 1 to 3 cycles from a random point of a ``clk`` period in 12 rounds, or for 40 to 80 cycles in 4 rounds, checked by the ring rules of a core reset above; every accepted read must be answered with its own address, and the writes are read back. ``reset_short`` adds two rounds in which every free ring slot carries a passing word, so responses leave only in the slots of accepted reads. A first reset of 1 cycle leaves reads waiting for their responses, and the reset under test (1 or 3 cycles) falls with them in the response FIFO, the core and the command FIFO while reads of distinct addresses go on in every slot
     - commands and responses kept across a core reset
   * - ``ring_hold``
     - reads whose responses leave while the ring is otherwise idle; ``ring_out_data`` must not change while ``ring_out_valid`` is low (checked in this run only, so that the other runs fail on their own faults first)
     - response word loaded only when sent (D2)
   * - ``walk`` (cases 1 to 3)
     - carrier 0 with a pulse every 20 slots: a 2-slot part, 16 zero-slot dwells and a part from slot 4; offset dwells that lie inside an earlier part before a part from slot 13; a zero-slot dwell ahead of a part whose sod is word 0; each with a queued frame that fills the part, checked word by word in every superframe, the swap's included, and against hard-coded parts
     - walker ahead of the timeline (D3)
   * - ``walk`` (cases 4 to 6)
     - carrier 0 checked word by word against a slot list in the swap superframe and the three after it (kind, beam, ``sod`` only at each part's sod slot, the frames in order, idle words from DE of the last dwell). Case 4 has five 1-slot parts of beam 0 with runs of five zero-slot dwells between them. In case 5 thirty 1-slot dwells of beam 3 lie inside the offset parts of beams 0 to 2 and have no part, and beam 4's part is slot 34. Case 6 is a 128-entry plan with twelve 1-slot parts behind runs of 0 to 44 zero-slot dwells, and its list is derived from the plan in the bench. Every beam is topped up to one frame per part after the last part of each superframe; in case 6 only parts with at least 2 guard slots after any overlap get a frame, since the interface note does not have the others' frames ready at their data start
     - data parts after the second of a superframe (W1)
   * - ``walk`` (case 7)
     - the same checks on a 128-entry plan whose five 1-slot parts at offset 1023 (slots 1023 to 1027) are followed by 122 dwells with D > 0 that lie inside them and a last part with its sod at slot 1028, superframes of 1,032 slots
     - a part after a run of dwells that the walk reaches while it holds four parts (W2)
   * - ``walk`` (cases 8 and 9)
     - case 8: forty 1-slot parts back to back in slots 80 to 119, each after two 1-slot dwells of beam 40 that end inside the parts before it, reached by offsets that fall by 2 a part. Case 9: a 2,088-slot superframe with a part 928 slots after the one before, 1-slot parts after runs of 10 to 16 dwells with D > 0 that end inside DE at gaps of 0, 1, 6, 7 and 8 slots, offsets that rise from 80 to 1020 and fall to 935, and two parts whose sod an overlap moved. Both have stated slot lists that must equal the lists derived from the formulas, and every part gets a frame
     - short records in a chain, far records at every gap (W2)
   * - ``walk`` (cases 10 to 13)
     - random plans on carrier 0 drawn from the case number: up to 128 rows on up to ``NUM_BEAMS`` beams, D of 0 to a few slots and sometimes up to 200, G of 0 to 4, offsets of 0 to 1023, most rows ending inside DE or placing a short part at DE or a few slots after it, and ``SF_SLOTS`` cutting the last slots in three plans of ten; the slot list comes from the formulas alone
     - the timeline for every plan (W2)
   * - ``walk`` (case 14)
     - ``SF_SLOTS`` = 60 in a 66-slot superframe, cutting a part that starts inside the one before from 20 slots to 4, and a dwell that starts past F without a part
     - E = min(S + D, F) in the formulas, the model and the carrier
   * - ``handover`` (cases 1 and 2)
     - five frames of 1, 3, 2, 5 and 4 slots in a part that the next dwell's shifted start overlaps, which must all leave within the part, the first at its start; a next dwell 2 guard slots after an overlap while the current beam has frames through the whole part, whose queued head frame must leave at its DS
     - hand-over during a head refill (D4), readiness at DS

R9 (hold at the SRAM inputs) is a timing finding and is covered by the routed runs, not by the testbench.

The note guarantees a frame at DS(e) only when at least 2 guard slots remain after an overlap.
The overlap in ``dwells`` that takes the whole guard of dwell 5 leaves none, so there the bench reports the slot at which the D-G frame left instead of requiring slot 242.

Results
-------

All eighteen runs pass on the RTL in Verilator and in the four-state simulator.
They are the twelve of ``design.json`` and the six that sign-off runs from its extra bench list, since ``design.json`` holds at most twelve: the five ``carrier_open`` cases and ``swap_walk``.
The workload gives 1.000 ingress words per cycle over 9,595 offered cycles, 1.000 answered words per requesting cycle on every carrier, and no drops.
Between back-to-back frames in one data part we counted one dummy for frames of 1 slot and none for frames of 2 to 6 slots.
In ``dwells`` the D-G frame of dwell 5 left at slot 242, the first slot of its data part.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - sent
     - refused
     - flushed
     - dropped
     - cut
   * - ``workload``
     - 19,438
     - 80
     - 0
     - 0
     - 0
     - 0
   * - ``reset_core``
     - 6,712
     - 17
     - 36
     - 0
     - 0
     - 0
   * - ``reset_ring``
     - 9,045
     - 116
     - 0
     - 0
     - 0
     - 0
   * - ``short_frames``
     - 11,177
     - 633
     - 6
     - 0
     - 0
     - 0
   * - ``enq_deq``
     - 68,890
     - 3,772
     - 0
     - 0
     - 0
     - 0
   * - ``dwells``
     - 71,497
     - 379
     - 0
     - 0
     - 0
     - 1
   * - ``unmap``
     - 11,827
     - 7
     - 0
     - 7
     - 0
     - 0
   * - ``commit_sweep``
     - 30,376
     - 294
     - 0
     - 0
     - 0
     - 0
   * - ``admission``
     - 38,366
     - 239
     - 15
     - 17
     - 2
     - 0
   * - ``pulses``
     - 31,861
     - 19
     - 0
     - 0
     - 0
     - 92
   * - ``carrier_open`` case 1
     - 1,387
     - 4
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 2
     - 1,387
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 3
     - 1,463
     - 4
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 4
     - 4,865
     - 32
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 5
     - 1,387
     - 8
     - 0
     - 0
     - 0
     - 0
   * - ``swap_walk``
     - 58,487
     - 52
     - 0
     - 0
     - 0
     - 0
   * - ``random`` seed 4
     - 19,747
     - 100
     - 103
     - 2
     - 0
     - 1
   * - ``random`` seed 17
     - 18,807
     - 76
     - 80
     - 9
     - 1
     - 0

The table gives the Verilator runs. The four-state simulator gives the same figures except for three runs.
``reset_core`` counts 20 frames sent after its reset, and the random runs take another course there (seed 4: 20,971 cycles, 78 sent, 88 refused, 4 flushed, none cut; seed 17: 19,951 cycles, 92 sent, 85 refused, 5 flushed, none dropped, 2 cut).
The frame counts of ``reset_core`` start at its reset.
The random runs leave frames queued at their end, since their plans visit only some of the beams that the source feeds.
All of seeds 1 to 40 pass, also with the model that reads the guard from bits 27:20, and ``design.json`` runs seeds 4 and 17.
Seed 35 failed once with ``REFUSED_LENGTH`` at 18 where the model allowed only 17. The model then judged a frame whose first word came before a swap by the longest frames in force after it, and the RTL was right. Since the model judges by the configuration in force at the first word, that run passes.
The eighteen runs take 11 to 13 s of simulation together in Verilator, of which ``enq_deq`` takes 2.1 to 2.5 s and ``dwells`` 1.6 to 2.5 s, and ``make sim`` takes 18 to 20 s with 4 threads.
The rotation of every beam over the carriers at the end of ``dwells`` added 13,412 cycles to that run, and we ran ``make bench`` and ``make sim`` again with it, but not the sign-off checks.
The counts of the assertion section below were taken before that phase was added.

On the RTL and bench of commit ``7c6deff`` we ran ``make bench``, ``make sim``, ``random`` seeds 1 to 40 in Verilator, the sign-off checks lock, design, bench, mutants and coverage, and the scratch copies that the sections below name.
Of the wrong expectations in the next section we repeated only that of the swap.
We did not repeat the copy with a fixed-priority arbiter, nor the scan shift and reset X runs below, which were made on netlists from before the commit rule changed.

Ring at a core reset
--------------------

Since the crossing FIFOs and their contents are kept across a core reset, the ring checks of ``reset_short``, ``reset_long`` and ``reset_core`` follow the rules of the ring table above.
The bench counts ``ring_clk`` edges from the fall of ``rst_n`` itself, and it takes the node to have possibly seen the core out of reset only from the first ``ring_clk`` edge after the core has left reset.
The model holds the writes accepted during the reset and applies them in ring order when the core leaves reset.
A write that was still crossing at the fall is applied then as well, and its register may read either its new value or its reset value.
The bench cannot tell which command the core had taken at the fall, so it allows this for every write sampled before the fall and within the crossing bound of it, and limits only the reads, at two per reset.

In the two added rounds of ``reset_short``, 7 reads were unanswered at the fall.
Of the reads sampled after the fall, 25 of 27 and 26 of 28 were answered once with their own address and the others were refused, and one read sampled before the fall went unanswered in each round.
We could not fill the response FIFO from the ports.
Under passing traffic only an accepted read frees an output slot, and every free slot carries the oldest response that is ready.
So the responses waiting at the ring side never outnumber the reads taken within one crossing latency, about 6 ``ring_clk`` cycles, and the round holds at most 8 reads unanswered, most of them still in the command FIFO, the core or the pointer synchronizers.
A trial with up to eight 1-cycle resets ahead of the reset under test still left 7 reads unanswered.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - scratch copy of the RTL
     - run
     - first failure
   * - the ring side of the command FIFO samples the core's flag through 4 stages, so it accepts up to the fourth edge after the fall
     - ``reset_long``, ``reset_core``
     - ``ring command 2800080900000000 accepted at ring_clk edge 4 after the fall of rst_n``
   * - the core side's read pointer follows the write pointer while the core is in reset, which empties the command FIFO
     - ``reset_short``, ``reset_long``, ``reset_core``
     - ``ring response for 0000081d while the read of 00000806 is due`` (``reset_long``)

``reset_short`` passes on the first copy.
Its resets of 1 to 3 cycles end before the fourth edge after the fall, and a node that has seen the core out of reset may then accept.

Checks shown to fail
--------------------

To show that the checks can fail, we gave each main check a wrong expectation in a scratch copy of the bench and ran a case that exercises it.
None of these changes is kept.

For the new cases we also changed the design, in a scratch copy of the RTL outside the repository, and ran the unchanged bench on it:

- With mutant 6 of the sign-off check applied by hand (``plan_req`` stuck at 1 in the ``stale`` update of carrier 3's plan fetch), ``carrier_open`` case 4 fails at the first swap: word 16 of the superframe on carrier 3 is a guard word without ``sod`` where a dummy frame with ``sod`` and beam 7 is due. Cases 1, 2, 3 and 5 pass on that copy.
- With the guard field widened to bits 30:20 in the package, case 5 fails at word 0 of the swap superframe on every carrier: the design sends dummy frames with beam 0 where a guard word with ``sod`` is due. Case 4 passes on that copy.

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - check
     - wrong expectation
     - run
     - first failure
   * - latency
     - answers 5 cycles after the request
     - ``workload``
     - valid without a request sampled in cycle 9
   * - guard
     - data start one slot late
     - ``dwells``
     - a dummy where a guard word is due
   * - ``sod``
     - at the shifted start only
     - ``dwells``
     - ``sod`` on word 1720, at the end of the previous data part
   * - payload
     - word index off by one
     - ``enq_deq``
     - data 00000000 where 00000001 is due
   * - order
     - later frames counted as earlier
     - ``short_frames``
     - frame 17 of beam 1 overtaken by frame 1
   * - lookahead
     - first cell due at once
     - ``short_frames``
     - a dummy where frame 45 could be sent
   * - lost frames
     - mapped beams flushed at the swap
     - ``unmap``
     - a flushed frame is sent
   * - counters
     - low end of ``SENT`` doubled
     - ``enq_deq``
     - counter 12 reads 3772, want 7544 to 3776
   * - free cells
     - low end one higher
     - ``unmap``
     - free cells 994, want 995 to 1024
   * - descriptors
     - rings one entry shorter
     - ``admission``
     - free cells 236, want 237 to 1024
   * - swap
     - 560 cycles from commit to pulse
     - ``commit_sweep``
     - word 0 of the new plan where the old one is due
   * - ring
     - words pass in two cycles
     - ``reset_ring``
     - ``ring_out_valid`` high in the cycle the bench holds idle
   * - ring refusal
     - no refusal around a core reset
     - ``reset_core``
     - a command refused during the reset
   * - ``in_tready``
     - back 1 cycle after the reset
     - ``reset_core``
     - ``in_tready`` not back in time
   * - guard field
     - guard from bits 30:20, as the model read it before
     - ``carrier_open`` case 5
     - word 0 of the swap superframe on carrier 0 is a guard word of beam 1 with ``sod``, where the model wants a dummy frame with beam 0

Design-rule assertions
----------------------

Some rules of the specification cannot be seen at the ports, so the bench checks them with immediate assertions in ``tb/bhs_design_rules.sv``.
Each checker is bound to its module and runs in every instance of it, and the queue state checker covers all 46 beams.
A failed assertion stops a Verilator run with ``%Error`` before ``BENCH PASS``, and makes the four-state simulator exit with 1, so ``make bench`` and ``make sim`` both fail the run.
The file is not in the sign-off bench lists, because the sign-off design check refuses a bench that reaches inside the design (item ``bench/inside``, which failed on the ``bind`` statements).

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - assertion
     - bound to
     - rule
   * - ``a_refill_order``
     - queue state
     - a refill request goes to the first beam after the last grant, in round-robin order, whose frame count is 1 or more, whose head cache is invalid and which has no refill pending, and it names row b * ``DESC_PER_BEAM`` plus that beam's head
   * - ``a_refill_hold``
     - queue state
     - a request stays on ``rf_beam`` and ``rf_row`` until it is taken
   * - ``a_direct_load``
     - queue state
     - an enqueue after which its beam holds one frame, with the head cache empty or dequeued in that cycle, loads the head cache with the enqueued length, MODCOD and head cell at that edge
   * - ``a_next_part_write``
     - walker, 4
     - the next part's beam, data start, end, ``sod`` slot and final flag change only at the edge at which ``next_valid`` rises
   * - ``a_fetch_slots``
     - plan fetch, 4
     - the entry queue holds at most 2 entries, and its write slot lies ``count`` places after its read slot
   * - ``a_restart_source``
     - plan fetch, 4
     - every restart keeps the plan or has entry 1 of the new plan at hand, which holds when ``first_valid`` is high at every swap
   * - ``a_link_last``
     - ingress
     - a cell write carries a link exactly when the cell is not its frame's last, which ``enq_valid`` in the next cycle marks
   * - ``a_link_next``
     - ingress
     - the link of a cell names the cell of its frame's next write
   * - ``a_swap_after_walk``
     - plan store
     - at every swap the walk of the armed plan has ended (every carrier's ``walk_done`` high, ``walk_busy`` low) and none of its reads, steps or placements is still in flight

All eighteen runs pass with the assertions in Verilator and in the four-state simulator, and so do ``random`` seeds 1 to 40 in Verilator.
We counted the cases with counters in a scratch file bound beside the checkers, which is not kept.
Over the eighteen runs the queue state issued 2,043 refill requests, 410 of them with another beam waiting, and loaded a head directly at the dequeue of its beam's only frame 47 times, 46 of them in ``enq_deq`` and one in ``short_frames``.
The walkers placed 4,392 next parts, every carrier restarted its plan fetch at 90 swaps with entry 1 at hand, and the ingress wrote 7,017 cells with a link and 6,149 without one.
At all 90 swaps the walk of the armed plan had ended.

The round robin bounds each beam's wait to one turn, which follows from ``a_refill_order`` since that fixes every grant.
We kept no separate check of the wait, because in a scratch copy with a fixed-priority arbiter, which fails ``a_refill_order`` in ``admission`` and ``short_frames``, no beam waited long enough for another to be served twice.

To see each assertion fail, we changed a scratch copy of the RTL outside the repository and ran all eighteen cases on it.
The first four rows are survivors of the sign-off mutant check, applied by hand to exactly the instance that the check named.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - change
     - runs that fail
     - first failing line
   * - ``need_after[28]`` stuck at 0
     - ``admission``
     - ``a_refill_order: refill of beam 29 row 320 requested, round robin after beam 25 gives beam 28 row 309``
   * - dequeue term of ``direct_load`` stuck at 0 for beam 33
     - ``enq_deq``
     - ``a_direct_load: beam 33: head cache not loaded from the enqueue of cell 0 (valid 0, cell 33)``
   * - ``place_current`` stuck at 0 in the logic of carrier 3's ``next_beam``
     - 17 of 18, all but ``carrier_open`` case 2
     - ``a_next_part_write: next part written without a placement: beam 0 to 12, next_valid 0 to 0`` (``workload``)
   * - ``wr_link_valid_q`` stuck at 1 after an issue
     - 17 of 18, all but ``carrier_open`` case 2
     - ``a_link_last: enqueue 1 in the cycle after a cell write 1 with link valid 1`` (``workload``)
   * - ``rf_row`` and ``rf_beam`` loaded in every cycle while a request is held
     - ``short_frames``, ``enq_deq``, both ``random``
     - ``a_refill_hold: refill request of beam 5 row 56 changed to beam 9 row 100 before it was taken`` (``short_frames``)
   * - carrier 2 given no entry 1 at a swap, with ``fresh`` stuck at 1 in its ``write_slot``
     - every run
     - ``a_restart_source: restart at a swap without entry 1 of the new plan``, then ``a_fetch_slots: entry queue: write slot 1, read slot 0, count 0`` (``carrier_open`` case 1)
   * - carrier 2 given no entry 1 at a swap
     - ``a_restart_source`` in every run, no ``a_fetch_slots``
     - ``a_restart_source: restart at a swap without entry 1 of the new plan`` (``carrier_open`` case 1)
   * - the RTL of the 16-cycle commit rule, with the bench of that rule
     - ``commit_sweep``, ``dwells``, ``enq_deq``, ``swap_walk``
     - ``a_swap_after_walk: swap during the walk of the armed plan: armed_known 0, walk_busy 1, reads 111, steps 11`` (``commit_sweep``)

Case 2 of ``carrier_open`` has no data part and no frame, so neither a next part nor a cell write occurs in it.
The ``fresh`` mutant alone passes all eighteen runs and fires neither plan fetch assertion, since every swap has entry 1 at hand.
The two rows in which carrier 2 gets no entry 1 show that ``a_fetch_slots`` tells this mutant from the correct fetch once such a swap happens, which no legal stimulus makes.
Verilator stops a run at its first failed assertion, so the ``a_fetch_slots`` line was taken with its error limit raised.

On the RTL of the 16-cycle rule, ``a_swap_after_walk`` failed in ``commit_sweep``, ``enq_deq`` and ``swap_walk`` with the walk still running.
In ``dwells`` it failed with ``armed_known`` high and no read in flight, only the step and placement stages of the walk's last reads.
That RTL dropped those stages at a swap, and ``dwells`` passed at the ports.
Nothing drops them now, which is why the assertion keeps the stricter rule.

Mutants and coverage
--------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic.
Before the runs were widened to all 46 beams, most survivors sat in the state of high-numbered beams, in carrier 3's offset select, in the high cells of the free map and in plan fetch and walker corners that no run reached.
Each of these now has a run that shows it at the ports.
The last one to get a run was a plan fetch that drops its first read after a restart, which ``carrier_open`` case 4 now catches.
The 520-cycle commit rule then cost two control mutants that only the random runs had caught.

.. list-table::
   :header-rows: 1

   * - figure
     - widened runs
     - walk of the armed plan
     - ``carrier_open`` 4 and 5
     - 520-cycle rule
     - longer ``dwells``
     - bar
   * - mutants caught, all modules
     - 21 of 30
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
     - 14 of 20
     - 16 of 20
     - 14
   * - lines covered
     - 98.3 %
     - 100 % (1,243)
     - 100 % (1,242)
     - 100 % (1,230)
     - 100 % (1,230)
     - 90 %
   * - branches covered
     - 91.8 %
     - 93.7 % (472 of 504)
     - 94.0 % (472 of 502)
     - 94.1 % (464 of 493)
     - 94.1 % (464 of 493)
     - 90 %

The last column comes from the sign-off run of both revisions at commit ``9556d19`` (record ``signoff_9556d19``), whose bench has the longer ``dwells`` below; by the twelve runs of ``design.json`` alone, which bind at a release, it catches 93.3 % over all modules and 80 % in control logic, and covers 100 % of the lines and 93.9 % of the branches.
The column of the 520-cycle rule comes from ``signoff run signoff/frydek_bhs.toml --only lock,design,bench,mutants,coverage -j 4`` on the RTL and bench of commit ``7c6deff``, with all eighteen runs (17 min).
The lock check had nothing to compare in that checkout, and the other four passed.
The column before it came from ``signoff run --only lock,design,bench,mutants -j 4`` and ``--only coverage`` on the seventeen runs of that time.
By the twelve runs of ``design.json`` alone, 28 of 30 mutants are caught over all modules and 14 of 20 in control logic, and 100 % of the lines and 93.9 % of the branches are covered.
Since the walker's own walk and the plan store's drop of walk reads at a swap are gone, 12 lines and 9 branches fewer are counted than in the column before.
Between the two columns before that, the reset synchronizer lost its ``test_mode`` arm when it moved to a kit multiplexer cell, one line and two branches.

With the 520-cycle rule alone the control figure, 14 of 20, was exactly at the bar.
Two mutants moved from caught to survived with the commit rule, 97 and 109 below.
Both sit in the carrier selects of the queue state and show at the ports only when one beam is mapped to one carrier. Before the change only seeds 17 and 4 of the random runs caught them, as ``runs/swap_walk.rst`` records.
The random runs draw request rates and source gaps from one generator in every cycle, so the longer wait of every commit moves all later draws of seeds 4 and 17, their second plans included.
We kept the seeds and gave ``dwells`` a last phase in which every beam is mapped to each of the four carriers in turn, which catches both in ``make bench``.
The sign-off run at ``9556d19`` counts both as caught, 16 of 20.
Mutant 6 and the five survivors of the previous state are drawn again under the same names.

The check also proved three mutants equivalent (clock gate enables and a test pin) and set one aside (106, the inverted read flag of the command register, which its rule counts as changing only unused reads).
Of the 29 mutants caught over all modules, 28 fail a run of ``design.json`` and one (``plan_req`` in carrier 3's ``stale``) fails only ``carrier_open`` case 4.
Five survivors remain at ``9556d19``, and we found no stimulus within the interface note that shows any of them at the ports.
Mutants 97 and 109, listed last below, survived only in the state before the longer ``dwells``.
The check counts a mutant as caught only when a run fails at the ports, because it simulates a flat netlist of the mutated RTL, read without assertions and without the RTL's hierarchy, so the design-rule assertions cannot act there.
Four of the survivors break a rule of the specification, and an assertion catches each of them in ``make bench`` when it is applied by hand (see the table above).
We applied all seven by hand to a scratch copy of the RTL and ran the eighteen runs on each:

- ``need_after[28]`` stuck at 0 in the refill arbiter. Beam 28 then loses its round-robin turn whenever a lower beam needs a refill in the same cycle, and is served as soon as none does. Refills follow only dequeues and flushes, so the wait is a few cycles, which the 12-cycle head bound and the lookahead bound of the interface absorb. ``a_refill_order`` catches it in ``admission``.
- The dequeue term of ``direct_load`` stuck at 0 for beam 33 (mutant 92). A frame enqueued in the cycle that dequeues the only frame of its beam then reaches the head by a refill of the row it was just written to, which the write-first rule makes correct, a few cycles later. That is exactly what the correct design does when the same frame is enqueued one cycle earlier, and the note fixes no enqueue latency, so no check at the ports can tell the two apart. ``a_direct_load`` catches it in ``enq_deq``.
- ``place_current`` stuck at 0 in the logic of carrier 3's ``next_beam`` (mutant 93). The register is then also written when a part is placed as the current one. That happens only in ``W_EVAL``, and the walker is never in ``W_EVAL`` while a next part is held, so the next part that is marked valid always writes the register in the same cycle. ``next_beam`` is used only while ``next_valid`` is set, so the extra write is never seen at the ports. ``a_next_part_write`` catches it in 17 of the 18 runs.
- ``wr_link_valid_q`` stuck at 1 after an issue (mutant 110). The link of a frame's last cell is then written with the cell held for the next frame, in the same cycle as the cell itself. No reader uses that link, because a carrier streams only the frame's cells, a cut hands over only the cells not yet fetched, and the drain reads a link only while more than one cell of its chain is left. ``a_link_last`` catches it in 17 of the 18 runs.
- ``fresh`` stuck at 1 in carrier 2's ``write_slot`` at a restart (mutant 94). This changes the queue only at a restart that neither keeps the plan nor has entry 1 preloaded, which is a swap with ``first_valid`` low. ``first_valid`` is set 12 cycles after the commit pulse, once the walk of the armed plan has read entries 0 and 1 of every carrier, and only the swap and the core reset clear it. The walk cannot end before its tenth read, so this holds for plans of one entry as well. The swap needed a pulse sampled at least 520 cycles after the commit executed (1,040 since the walker's records), a second commit is refused while the swap is pending, and a core reset clears the pending swap. So ``first_valid`` has been high for more than 500 cycles at every swap, and after a reset between commit and pulse no swap comes at all. The check's proof did not reach that depth, so it counts the mutant as a survivor and not as equivalent. No assertion can catch this one in a run, because the design with it behaves as the specification requires in every state that a legal stimulus reaches. ``a_restart_source`` checks in every run that the state in which it acts is not reached, and ``a_fetch_slots`` would catch it there.
- ``map_of[b][MAPPED_BIT-1:0] == 2'(k)`` stuck at 0 in ``mapped_to`` (mutant 97). In the netlist that the check simulates this is the term of carrier 2 and beam 12, so carrier 2 never finds beam 12 mapped to it. The carrier then fills beam 12's dwells with dummy frames while the beam's frames wait, which the dummy rule fails as soon as beam 12 is mapped to carrier 2 with a dwell there and a frame queued. ``dwells`` builds that case in round 2 of its last phase. With the compare forced false for carrier 2 and beam 12 alone, it fails with ``carrier 2: dummy at slot 20 (request cycle 67062) where frame 300 (beam 12, number 300, 3 slots) could be sent (head since cycle 67035), lookahead due by cycle 67057``. Of ``random`` seeds 1 to 40, seeds 8, 16, 20, 22, 29, 31, 33 and 38 fail it at the ports, for example ``carrier 2: dummy at slot 27 (request cycle 16471) where frame 272 (beam 12, number 272, 11 slots) could be sent``. No design-rule assertion covers it.
- ``mapped_to[28]`` stuck at 0 in ``sel_mapped`` (mutant 109), which is the term of carrier 3, so carrier 3 never finds beam 28 mapped to it. It acts as mutant 97 does. Seeds 9, 13, 20 and 38 fail it at the ports (``carrier 3: dummy at slot 32 (request cycle 6052) where frame 36 (beam 28, number 36, 7 slots) could be sent``), and no assertion covers it. With ``mapped_to[3][28]`` forced low in the ``sel_mapped`` term alone, ``dwells`` fails it in round 3 of its last phase with ``carrier 3: dummy at slot 44 (request cycle 70454) where frame 362 (beam 28, number 362, 2 slots) could be sent (head since cycle 70355), lookahead due by cycle 70449``. On both copies ``dwells`` and ``unmap`` passed before the phase was added.

``a_restart_source`` checks at every swap that entry 1 is at hand, and ``a_swap_after_walk`` that the walk of the armed plan has ended. Both held at all 90 swaps of the eighteen runs counted before ``dwells`` gained its last phase, and every run passes with them since.
The bench's own lines gave the earliest swap at the ports under the 520-cycle rule.
In ``commit_sweep`` and ``swap_walk`` a pulse 524 cycles after the ring sample of the commit waits for the next pulse, and one 525 (``swap_walk``) or 528 (``commit_sweep``) cycles after it swaps.
A probe in a scratch copy of the bench and RTL, which is not kept, saw each of the 46 commits that these two runs place against a pulse execute 5 cycles after its ring sample.
So the earliest swap took a pulse sampled 520 cycles after its commit executed, as the rule asks, and at that swap ``armed_known`` had been high for two cycles and ``first_valid`` for 508.

Of the 29 branches not covered, 27 are the ``else`` arms of an enable test inside a register block whose clock gate opens on that same enable, the walker's entry 0 register among them.
These need ``scan_en`` high, which the functional runs hold low.
The other two are in the walker.
A probe that waits for a safe cycle was not reached before either.
The other is the arm that ends a walk at a final dwell without a data part while a part is still running.
The walker reaches it only when it does not know the plan's last dwell with a data part, and every swap now hands that index over, so each walk stops at that dwell.
The walker's own search for the index, whose two arms for a final dwell without a data part were not reached before, is gone.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The clock gating of release 1.1 changed the RTL that the check draws from, and with it the numbers of the mutants.
The sign-off run of both revisions at commit ``9c12edf`` (record ``signoff_9c12edf``) catches 28 of 30 mutants over all modules and 16 of 20 in control logic, and covers 100 % of the 1,241 lines and 93.9 % of the branches (449 of 478).
By the twelve runs of ``design.json`` alone, which bind at a release, it catches 27 of 30 (90 %) and 16 of 20 (80 %), and covers 100 % of the lines and 93.7 % of the branches.
The extra catch is mutant 7, ``plan_req`` stuck at 1 in carrier 3's ``stale``, which only ``carrier_open`` case 4 fails, as mutant 6 did in release 1.0.
The check set three mutants aside by its rule: 1 (the link wrapper's ``read_q`` stuck at 1, which only clocks the output register in more cycles), 14 (the descriptor wrapper's write gate always open, which only clocks the write data in more cycles) and 106 (as in release 1.0).

Four survivors are those of release 1.0 under new numbers, with the same arguments as above: 2 is ``need_after[28]`` stuck at 0, 93 the dequeue term of ``direct_load`` for beam 33 (92 before), 94 ``fresh`` stuck at 1 in carrier 2's ``write_slot``, and 110 ``wr_link_valid_q`` stuck at 1 after an issue.
Two are new, and we applied each by hand to a scratch copy of the RTL, where all eighteen runs pass:

- The clock of the free map's gate for cells 128 to 191 inverted (mutant 10). The group then loads at the falling edge in the middle of the cycle in which it is enabled, with the frees and the take of that cycle, instead of at the rising edge that ends it. The search stage reads the group at that rising edge, so it sees a take or a free one cycle sooner than the RTL says. An offer is withheld for two cycles after a take, and the ingress takes an offer at most every 3 cycles, so the earlier view never changes which cell is offered. In the simulation the change is invisible at the ports. In silicon it would give the path from the frees to the group half a cycle, which the layout's timing would have to show.
- ``free_valid`` of carrier 3 without its reset value (mutant 105; by hand we removed it in all four carriers). The register loads ``take | stream_landing | stale_landing`` in every cycle, and all three are functions of registers that the core reset clears, so it is 0 from the first clock edge inside the reset. While the reset is asserted the free map's bits are held at their reset value whatever the frees say, so a stale free reaches no bit.

Neither can be shown at the ports by a stimulus within the interface note, and the testbench is locked at release 1.0, so neither got a new test.

Release 1.2 leaves the RTL and the testbench as they were.
Its record run at commit ``4a66d48`` (record ``signoff_1_2``) drew the same mutants and caught the same 28 of 30 and 16 of 20, with the same six survivors, and covered the same 100 % of lines and 93.9 % of branches.
The spare cells of its layout are not in the RTL, so the testbench and the checks on the RTL do not see them, and the gate-level runs on the routed netlists passed with them in place.

Idle kind of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made the idle kind as a patch on copies of the RTL, the model and the testbench
(``eco/idle_kind_rtl.patch`` and ``eco/idle_kind_bench.patch``); since release 1.4 the patches are applied in the
tree, and what follows describes release 1.3 at commit ``71017bc``.
In the patched model every word outside every dwell wants kind 3, and the bench compares the kind of every answered
word with it, as it compares every other field.
The bench patch only adds: the eighteen runs keep every check, and ``+test=idle`` adds eight cases.
The fixed base's and the ECO revision's sign-off configurations list them as extra bench runs, which the sign-off
command counts in its mutant and coverage checks only, and not at a release.
``make metal-bench-rtl``, ``metal-bench-gate`` and ``eco-bench-gate`` run all 27 runs of the patched bench in the
four-state simulator on the patched RTL and on both fixed revisions' routed netlists, and all pass.
``make metal-bench-selftest`` requires idle cases 1 and 6 to fail on the base's routed netlist.
Each case also counts the idle words of each carrier and superframe and requires them from the slot where the model
puts the first one.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - stimulus
     - on the base RTL
   * - 1
     - a plan whose last dwell ends before ``SF_SLOTS``, three superframes
     - fails: kind 1 where 3 is due after DE of the last dwell
   * - 2
     - a plan cut by ``SF_SLOTS``
     - fails in the same way
   * - 3
     - a pulse before DE of the last dwell, so no idle word
     - passes, as it must
   * - 4
     - superframes between a commit and its swap
     - fails at word 0 of the first waiting superframe
   * - 5
     - the first superframe after a swap
     - fails after DE of its last dwell
   * - 6
     - no plan committed, requests from reset on
     - fails at the first word
   * - 7
     - a core reset in mid-superframe
     - fails at the first word after the reset
   * - 8
     - a request in the first cycle after the core reset ends
     - fails at that word

``make idle-selftest``, one of the self-tests of ``make signoff``, builds the patched bench on the base's unpatched RTL
and requires cases 1, 2 and 4 to 8 to fail on a word sent as kind 1 where kind 3 is due and case 3 to pass.
On the patched RTL it fails, because those cases then pass.

Mutants of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

With the testbench no longer locked, we took up the six survivors of release 1.2 again.
We applied each by hand to a scratch copy of the RTL, ran the eighteen runs on it, and compared its ports with those of the RTL cycle by cycle (``in_tready`` and every carrier output), with a probe bound into the copy where a count was needed.
The copies are kept as patches in ``tests/cases/mutants/``, which ``patch -p1`` applies to a copy of the checkout. The probes are not kept.
Where an argument rests on a property of the RTL, we proved that property with SymbiYosys.
Both proofs run from the root of the checkout with ``sby -f tests/cases/mutants/NAME.sby -d build/proofs/NAME``.

None of the six changes what the ports show in any of the eighteen runs, and we found no stimulus within the interface note that makes any of them fail.
Mutants 94 and 105 are equivalent at the ports by proof, and 110 by the argument in the table.
Mutants 2, 10 and 93 only move the cycle in which a head frame or a free cell becomes available, inside bounds that the note leaves open, so no check written from the note can tell them from the RTL.
We therefore added no test, and all six remain survivors of the check.

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - mutant
     - change
     - argument and evidence
     - run
   * - 2
     - ``need_after[28]`` stuck at 0 in the refill arbiter
     - Beam 28 is then granted only in a cycle in which no other beam needs a refill. Refills follow dequeues only, which the drain (one chain in two cycles) and the carriers' slots limit, so requests of other beams seldom meet it. A refill takes 5 cycles from the dequeue to the head, which leaves 7 cycles of waiting under the note's 12-cycle head bound, and the lookahead bound adds 9 more before a dummy can fail the bench. The longest wait of beam 28 on the copy was 3 cycles over the eighteen runs (2 on the RTL). A scratch run that flushed 220 one-slot frames of beams 0 to 19 while beam 28 and beams 29 to 45 were sent and beams 20 to 27 were fed raised it to 5 cycles (1 on the RTL). This is a measurement and not a proof. A run that held the arbiter busy for more than 7 cycles could still show the mutant, and we did not find one.
     - ``admission`` is the run that reaches it, and the port traces are equal in all 18 runs
   * - 10
     - clock of the free map's gate for cells 128 to 191 inverted
     - The group loads at the falling edge, so the search sees a take or a free in it one cycle early. After a take the offer is withheld for two cycles in any case. A free of that group may be offered one cycle sooner, which is still later than the note's bound for a freed cell. Cell numbers never reach the ports. Only when no cell at all is free could ``in_tready`` rise a cycle sooner, which the note allows.
     - port traces equal in all 18 runs, ``admission`` with 1,020 cells in use among them
   * - 93
     - dequeue term of ``direct_load`` stuck at 0 for beam 33
     - A frame enqueued in the cycle that dequeues the beam's only frame reaches the head by a refill 5 cycles later instead of at once. Count, occupancy, ring pointers, flush and drop are unchanged. Apart from one cycle of the refill arbiter, the design then behaves as the RTL does when that enqueue comes 5 cycles later. The note fixes no enqueue latency, and the enqueue cannot be seen at the ports.
     - ``enq_deq`` reaches it once (1,013 refills against 1,012 on the RTL), and the port traces are equal in all 18 runs
   * - 94
     - ``fresh`` stuck at 1 in carrier 2's ``write_slot``
     - The change acts only at a swap with ``first_valid`` low. The proof shows that ``first_valid`` is high at every swap, for any ring command, pulse, carrier read and plan word and from any reset. The plan macros' read data is left free, the clock gates use the bench's latch model, and the clock is free.
     - ``swap_first_valid.sby`` passes by k-induction at depth 34, and all 18 runs pass on the copy with the design-rule assertions
   * - 105
     - ``free_valid`` of carrier 3 without its reset value
     - The proof shows that the register's next value (``take | stream_landing | stale_landing``) is 0 whenever the core reset is asserted, for any input of the carrier. The core reset spans at least one clock edge, and the free map's bits and count are held in reset meanwhile, so the register agrees with the RTL from the first edge of every reset.
     - ``free_valid_reset.sby`` passes by k-induction, and no cycle differs over the 18 runs from a random start state
   * - 110
     - ``wr_link_valid_q`` stuck at 1 after an issue
     - The link of a frame's last cell is then written as well, and nothing reads it. A carrier follows a link only to a cell of its frame that is still to come, and hands over a link at a cut or a stale read only when cells remain. The drain reads a link only while more than one cell of its chain is left. In the RTL that link word already holds whatever an earlier frame left there.
     - 6,333 extra link writes over the 18 runs with equal port traces, and with the inverted cell number written as that link, all 18 runs and ``random`` seeds 1 to 40 pass

The proof for mutant 94 carries the walk's schedule from the commit as helper assertions, because the swap comes 520 cycles after the commit, deeper than the check's own proof reaches.
To see that both proofs can fail, we ran them on changed copies.
With the swap counter set to 8 in a scratch copy of ``bhs_config``, the swap property fails in a bounded run, and the reset property fails when it is asked to hold outside the reset.

Our run of the check, ``signoff run signoff/frydek_bhs.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants13`` on the RTL and testbench of commit ``c41482d``, passed all four checks (mutants in 881 s).
It caught 28 of 30 mutants over all modules and 16 of 20 in control logic (90 % and 80 % by the twelve runs of ``design.json`` alone), the figures of release 1.2, with the same six survivors.

On the patched RTL and bench of commit ``1101ae6``, with the idle cases and ``flood`` among the extra runs, ``signoff run signoff/frydek_bhs_metal.toml --only lock,design,bench,mutants,coverage -j 2`` passed all five checks (mutants in 1,734 s).
It left the same six survivors (2, 10, 93, 94, 105 and 110), so 28 of 30 and 16 of 20 are caught, with 90 % and 80 % by the twelve runs alone, and the twelve runs cover 100 % of the lines and 93.8 % of the branches.
The score does not fall with the patch, and neither the idle cases nor ``flood`` kill a survivor.
The record run of release 1.3 in a clean clone of ``7899008`` gave the same 28 of 30 and 16 of 20, with the same six survivors, on all three revisions (record ``record_1_3``).

Mutants of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The mends of release 1.4 changed the RTL that the check draws from.
``signoff run signoff/frydek_bhs.toml --only lock,design,bench,mutants,coverage -j 4`` on the RTL and testbench of
commit ``cde5203`` passed the bench, mutant and coverage checks (mutants in 1,516 s; ``lock`` failed only because the
limits file was copied after that run started).
It caught 28 of 30 mutants over all modules and 17 of 20 in control logic, 93.3 % and 85.0 % by the twelve runs of
``design.json`` alone, and the twelve runs cover 99.7 % of the lines and 94.2 % of the branches.
The survivors are 2, 10 and 93, the same changes as the survivors of those numbers in release 1.3, and two new ones:

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - mutant
     - change
     - argument and evidence
     - run
   * - 94
     - the case match for ``W_START`` inverted in carrier 0's walker, in the logic of ``first_open``
     - ``first_open`` stays high one cycle longer after the pulse. The slot-0 path gives the same answers in that cycle, but the longer flag also keeps ``look_serves`` high, so when the first part is one slot at slot 0 and the second part is not yet placed, the mutant can raise a lookahead read for the first beam one cycle early. A two-copy comparison of carrier 0 in SymbiYosys (RTL against mutant, with consistent armed values and pulse spacing) found that trace. At the ports this only moves a lookahead read inside the note's 9-cycle bound, which the bench accepts. It is not equivalent, and no test kills it yet.
     - all 33 fixed runs and ``random`` seeds 1 to 30 pass on a copy with the mutant
   * - 108
     - ``free_valid`` of carrier 3 without its reset value
     - The same change as mutant 105 of release 1.3. The proof is connected to the carrier's current ports and passes.
     - ``free_valid_reset.sby`` passes by k-induction, and a copy with the condition inverted fails

``tests/cases/mutants/swap_first_valid.sv`` and ``.sby`` no longer elaborate, because the plan store's ``first_valid``,
``first_entry`` and ``armed_known`` ports are gone; they hold the proof of release 1.3 at commit ``71017bc``.
The walker now needs the armed walk to be complete at every swap, which the bench assertion ``a_swap_after_walk``
checks in every run (with ``walk_done`` of every carrier since the walk reads every row), and no proof of that has
been written.

The record run of release 1.4's second layout (record ``record_1_4b``) caught 28 of 30 mutants over all modules and
16 of 20 in control logic, 93.3 % and 80.0 % by the twelve runs of ``design.json`` alone, and the twelve runs cover
99.7 % of the lines and 94.4 % of the branches.
Its survivors are 2, 10, 93 and 94 as above, 106 (carrier 3's ``free_valid`` never reset, the change that the first
layout's numbering called 108; its proof was not run again on this RTL) and 112 (the response FIFO's echo chain on
the ring side never reset).
Mutant 112 is new with the crossing FIFOs that a core reset keeps, and it is argued equivalent at the ports, not proved.
The chain holds 1, its reset value, except in the first four or so ``ring_clk`` edges after a ring reset ends, so the
mutant acts only on a second ring reset within that time, where it lets the ring side's up flag rise up to two edges
early.
The core still sees the ring side down, because the node stays in reset for at least one 25 ns period and the core
samples its flag every 7.843 ns, so it clears its write pointer and drops any response whatever the echo says; and
the command FIFO's own handshake opens at the edge at which the unchanged echo would, so no read is in flight while
the mutant's chain holds 0.
A scratch case of 24 rounds (a ring reset, then a second one 0 to 7 edges after the node leaves it, low for 1, 30 or
80 ns at four points of the clock period, with reads before and after) passed on the RTL and on a copy with the
mutant, with identical ``ring_out_valid`` and ``ring_out_data`` on all 1,725 edges, while the mutant's response side
opened two edges early; the case was not committed, since it cannot fail on the mutant.
The same work found two weaknesses of the bench: its ring monitor samples ``ring_rst_n`` on rising ``ring_clk`` edges
only, so a ring reset pulse between two edges is missed and the node would be failed for it, and a ring reset only
marks pending reads optional, so a response to a read sampled before the reset would still be accepted.

Descriptor-ring flood
---------------------

The record of release 1.3 lists a scratch stimulus that flooded beams 20 to 27 with one-word frames under 2-slot dwells without guard and left 41 admitted frames unsent.
Its model held a frame as possibly admitted whenever a dequeue of its beam fell within the admission window of the frame's first word, and nothing was ever asserted about such frames, so a refused frame could not be told from a lost one.
The ``flood`` case of the patched bench asks the question again in a form that has a single answer:

- Every data part follows a guard of 3 slots, so the interface note requires any queued frame to be ready at the data start, and the dummy rule applies in every data part.
- After the drain each beam gets one closing frame on an empty ring. Frames of one beam leave in order, so once it has gone the model knows every earlier frame of that beam as sent or refused.
- The counters and ``STATUS`` are read once past the model's range check, so that every rule of the accounting that fails is reported, and then again with the check.
- A swap unmaps beam 27 with six frames queued and lowers the longest frame of beam 25 to 1 slot under three 2-slot frames, so ``FLUSHED`` and ``DROPPED`` are not zero.
- With carrier 0 stopped and ``CELL_QUOTA`` at 10, beam 20 takes 14 one-cell frames, so the tenth meets the quota exactly and the last four are refused for it.

On the patched RTL the run passes in 10,093 cycles (0.32 s in Verilator).

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - frames offered at the port
     - 678
   * - ``ADMITTED``
     - 346
   * - ``SENT``, ``FLUSHED``, ``DROPPED``, ``CUT``
     - 337, 6, 3, 0
   * - ``REFUSED_MAP``, ``_LENGTH``, ``_CELLS``, ``_DESC``, ``_QUOTA``
     - 24, 7, 0, 297, 4
   * - ``EARLY_TLAST``, ``LATE_TLAST``
     - 169, 1
   * - free cells at the end
     - 1024
   * - frames still possibly admitted after the drain
     - 19

All 19 frames that the drain left undecided turned out to be refused for a full descriptor ring, and ``REFUSED_DESC`` counts exactly the 297 frames that the model holds refused by rule 4.
No admitted frame was lost.
A scratch copy of the case with the plan of the old stimulus (2-slot dwells without guard), run before the quota phase was added, also passed, with 583 frames admitted, 574 sent, 6 flushed, 3 dropped and 5 frames undecided after the drain, all of them refused.
The old stimulus itself is not kept, so we could not run it again, and its 41 frames are explained only in that the same plan and beams leave no admitted frame unsent here.

To see the case fail, we changed scratch copies of the patched RTL outside the repository, one change each, and ran all 27 runs of the patched bench on each.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - change
     - runs that fail
     - first failing line of ``flood``
   * - descriptor rule passes at ``<=`` (a ring holds one frame too many)
     - ``short_frames``, ``admission``, ``flood``
     - ``frame number 92 of beam 22 sent at request cycle 2550 is not queued``
   * - descriptor rule refuses one frame early
     - ``short_frames``, ``admission``, ``flood``
     - ``frame 87 (beam 21, number 87, 1 slots) overtaken by frame 115``
   * - the frame enqueued in the decision cycle not counted against the ring
     - ``flood`` only
     - ``frame number 199 of beam 27 sent at request cycle 2942 is not queued``
   * - decided frames not yet enqueued not counted against the ring
     - ``admission``, ``flood``
     - ``frame number 107 of beam 26 sent at request cycle 1734 is not queued``
   * - descriptor refusals counted as quota refusals
     - ``short_frames``, ``flood``
     - ``REFUSED_DESC against the frames refused for a full ring is 4, want 297``
   * - descriptor refusals not counted
     - ``short_frames``, ``admission``, ``flood``
     - ``ADMITTED plus the refusals against the frames offered is 381, want 678``
   * - carrier 3's sent frames not counted
     - 13, ``flood`` among them
     - ``SENT plus FLUSHED plus DROPPED against ADMITTED is 264, want 346``
   * - length refusals also counted as admitted
     - ``admission``, both ``random``, ``flood``
     - ``ADMITTED plus the refusals against the frames offered is 685, want 678``
   * - flushed frames not counted
     - ``unmap``, ``admission``, both ``random``, ``flood``
     - ``SENT plus FLUSHED plus DROPPED against ADMITTED is 340, want 346``
   * - dropped frames not counted
     - ``admission``, ``random`` seed 17, ``flood``
     - ``SENT plus FLUSHED plus DROPPED against ADMITTED is 343, want 346``
   * - dropped frames also counted as cut
     - ``admission``, ``random`` seed 17, ``flood``
     - ``CUT is 3, want 0``
   * - map and cell refusals counted under each other's counter
     - ``reset_core``, ``admission``, both ``random``, ``flood``
     - ``REFUSED_MAP is 0, want 24``
   * - length refusals counted as late ``in_tlast``
     - ``admission``, both ``random``, ``flood``
     - ``ADMITTED plus the refusals against the frames offered is 671, want 678``
   * - early ``in_tlast`` on a first word not counted
     - ``admission``, ``flood``
     - ``EARLY_TLAST is 0, want 169``
   * - the drain never frees the last cell of a chain
     - 7, ``flood`` among them
     - ``free cells in STATUS is 1015, want 1024``
   * - an enqueue that meets a dequeue of its beam not added to the frame count
     - ``short_frames``, ``enq_deq``, ``flood``
     - ``frame number 114 of beam 20 sent at request cycle 2798 is not queued``
   * - quota rule refuses at equality
     - ``flood`` only
     - ``carrier 0: dummy at slot 16 (request cycle 9694) where frame 673 (beam 20, number 673, 1 slots) could be sent``
   * - late ``in_tlast`` counted only for frames of length 0
     - both ``random``, ``flood``
     - ``LATE_TLAST is 0, want 1``
   * - cell rule refuses at equality
     - none
     - none, because no run fills the cell buffer to exactly the need of a frame

The ring full tests, the counting of frames in flight, the frame count and the drain show as wrong words or wrong order at the carriers, and the counters' wiring shows only in the accounting.
The copy that forgets the enqueue of the decision cycle fails no other run, because only a burst of one-slot frames to one beam against a full ring brings that enqueue and a decision of the same beam together.
Before the quota phase was added, the quota copy passed all 27 runs and the late ``in_tlast`` copy failed only the random runs.

The bench's own guards of the case (every frame decided, a single refusal reason, the outcome the stimulus wants, a ring filled at all, the frame count at the port) were each seen to fail on a changed copy of the bench, four of them before the quota phase was added: without the closing frames the frames left by the drain stay undecided, with only 8 frames offered no ring fills, with a quota of 11 cells during the flood the model cannot tell rule 4 from rule 5, a wrong count of flushed frames fails against the model, and a lost entry of the outcome list fails against the port count.

We ran the 27 runs of the patched bench (the twelve of ``design.json``, the five ``carrier_open`` cases, ``swap_walk``, the eight ``idle`` cases and ``flood``) in Verilator on the patched RTL, and all pass.
``signoff run signoff/frydek_bhs_metal.toml --only lock,design,bench`` passed its three checks, but its bench check runs the twelve runs of ``design.json`` only. The extra runs, ``flood`` among them, count in the mutant and coverage checks, which we did not run for this case.

What the case leaves out:

- Requests come every cycle, so it says nothing of the flood at lower request rates.
- The cell rule is never met at equality, and no run of the bench does it.
- It runs one seed and one sequence of bursts.

Faults found in the RTL
-----------------------

The wider runs found two faults in the carrier output of the superframe that a swap starts, where it departed from the interface note, and ``swap_walk`` later found a third.
``carrier_open`` runs the first two in three cases, with offsets 0 and ``SF_SLOTS`` 0 on every carrier.
The RTL of that time failed all three cases on every carrier.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - plan of every carrier
     - first wrong word on the previous RTL
   * - 1
     - entry 0 of 1 slot without guard, then entry 1 of 5 slots without guard
     - word 8 of the swap superframe is a guard word without ``sod``, where a dummy frame with ``sod`` and entry 1's beam is due
   * - 2
     - entry 0 of 2 slots with guard 2, then entry 1 of 3 slots with guard 5, so no dwell has a data part
     - word 0 of the swap superframe is a guard word of entry 0's beam, where a dummy frame with beam 0 is due
   * - 3
     - a 2-slot data part, then dwells of 2, 2 and 1 slots with guards of 3, 4 and 1
     - word 16 of the swap superframe is a guard word, where a dummy frame with beam 0 is due

Case 1 came from the plan reads.
Only entry 0 of the new plan was read at the commit, and entry 1 reached the carrier 4 to 7 cycles after the pulse, too late for slot 1.
The plan store now reads entries 0 and 1 of every carrier at the commit and hands entry 1 to the carrier's queue at the swap, so it is ready in the cycle after the pulse.

Cases 2 and 3 came from the last dwell with a data part, which the walker learned only by passing every later dwell.
The plan store now walks the armed plan from the commit, with the shadow offsets and ``SF_SLOTS``, and gives each carrier that index at the swap.
The walk then ended 4n + 6 cycles after the commit pulse for plans of up to n entries; since release 1.4 it reads every row and ends at 518 cycles.
The specification gives the reason and the bound.

We ran ``make bench`` and ``make sim`` with the three cases added to the run list, ``random`` with seeds 1 to 40 in Verilator, and the sign-off checks lock, design, bench, mutants and coverage.
All pass.
A scratch copy of the walker also checked, at every dwell it placed after a swap, that the index from the walk agreed with the dwell's data part.
It saw no disagreement in the fifteen runs and the 40 seeds, and 552 of 560 carrier swaps had the index from the walk.
That copy is not kept.

Swap before the end of the walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the commit rule of 16 cycles a swap could still come before the walk of the armed plan had ended.
The walker then learned the index from its own first complete walk, too late for the swap superframe.
``swap_walk`` shows this at the ports with plans of 128 entries, whose 126 dwells after entry 1 have no data part.
On the RTL of that rule, with the bench of that rule less its plan store checker and the pulse 20 cycles after the ring sample of the commit (``+dist=20``, 15 cycles after the commit executed), word 64 of the swap superframe is a guard word on every carrier.
It is the first word after the last data part, and a dummy frame of beam 0 is due there::

   [22627000] check failed: carrier 0: word 64 of superframe 4 (answer cycle 2885): got data 00000000 sosf 0 sod 0 sof 0 kind 2 beam 40 modcod 0, want data 00000000 sosf 0 sod 0 sof 1 kind 1 beam 0 modcod 0

In the whole run of that bench ``a_swap_after_walk`` stops ``swap_walk`` at the swap, before this word, and it also fails ``commit_sweep`` and ``enq_deq``, whose 3-entry and 12-entry plans were swapped in before their walks had ended.
``runs/swap_walk.rst`` gives the outcome by distance and the exact bound.

The fix is in the commit rule.
A swap then took the first pulse sampled at least 520 cycles after the commit executed, so the walk of the largest plan had ended two cycles before the earliest swap. Since the walk writes the walker's records the rule is 1,040 cycles, for the same reason (specification, configuration).
Since no swap can cut the walk short, the walker's own search for the last dwell with a data part and the plan store's drop of walk reads at a swap are removed, and the index from the walk of the armed plan is the walker's only source.
On the RTL of the new rule, ``swap_walk`` passes at every distance, and ``a_swap_after_walk`` holds at every swap of the eighteen runs.

Scan shift and reset checks
---------------------------

Two short runs in the four-state simulator cover what the bench cannot see at the functional ports: the scan chains
of the routed netlist, and unknown control outputs after reset.
Both start the design from X with no start values.
The netlist runs use the kit's cell models without delays and the same SRAM models as the bench.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces each chain of the routed netlist from ``scan_in[i]`` through the ``SCD`` pins of
its flops, and through buffers, delay cells and inverters, to ``scan_out[i]``.
It fails when a chain is open, forks, loops or ends at another port, or when a scan flop is on no chain.
A spare flop whose clock is tied off is counted apart, and one that a fix has clocked counts as any other flop, so a
copy of the routed netlist with one spare clocked fails with ``1 scan flops are on no chain``.
Otherwise it writes the length and polarity of each chain for the testbench.
``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and both resets inactive, because in test mode the
reset ports reach the flops directly.
Both clocks run at 40 ns.
Every chain gets zeros until the longest chain is full, one marker bit, 1,500 bits of its own 16-bit LFSR sequence,
and zeros again until the sequence has left the longest chain, 4,225 cycles in all.
From cycle L on, where L is the chain's length in the table, ``scan_out[i]`` must equal the bit shifted in L cycles
earlier, and an X fails as a mismatch.
The cycle at which the marker leaves gives the flushed length, which must equal L.
Each failure names the chain and the cycle.

The routed netlist of the frozen RTL holds 21,235 scan flops, all on chains, and no chain inverts (``make signoff``
at commits ``b430fa6`` and ``8ad1128``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, traced and flushed
   * - 0, 3, 7, 11
     - ``clk``
     - 1381
   * - 1, 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk``
     - 1382
   * - 15
     - ``ring_clk``
     - 509

Every chain passed, with 2,899 to 3,772 bits checked per chain and no mismatch::

   chain  netlist  flush  checked  mismatches
       0     1381   1381     2900           0
      15      509    509     3772           0
   SCAN PASS

``make scan-shift-selftest`` writes a copy of the netlist in which a flop a third of the way along chain 3 and one
two thirds along chain 4 exchange their scan inputs, so that each chain ends at the other's port.
The trace rejects the copy, and the flush against the intact netlist's table fails on both chains::

   FAIL chain 3: ends at scan_out[4] after 921 flops
   FAIL chain 4: ends at scan_out[3] after 1842 flops
   ERROR: tb/scan_shift_tb.sv:160: chain 3 cycle 1381: scan_out x, expected 0 (bit 0 of the stream)
   ERROR: tb/scan_shift_tb.sv:160: chain 4 cycle 2311: scan_out 1, expected 0 (bit 929 of the stream)
   ERROR: tb/scan_shift_tb.sv:190: chain 3: flush gives 1842 flops, netlist gives 1381
   ERROR: tb/scan_shift_tb.sv:190: chain 4: flush gives 921 flops, netlist gives 1382
   SCAN FAIL 2221

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/reset_x_tb.sv`` runs in functional mode with ``clk`` at 7.843 ns and ``ring_clk`` at 25 ns.
Both resets are asserted from time 0 for 16 ``clk`` cycles (5 ``ring_clk`` cycles) and released at a falling edge of their own clock.
Every input is driven to a known value.
The ingress stays idle, the carriers request every cycle from cycle 200 after the release, one ``sf_pulse`` comes at
cycle 320, and the ring carries one word for node 3 and one read of ``ID``.
The outputs are sampled at every falling edge of their clock.

.. list-table::
   :header-rows: 1

   * - outputs
     - class
     - check
   * - ``in_tready``, ``car{k}_valid``, ``car{k}_sosf``, ``car{k}_sod``, ``car{k}_sof``, ``car{k}_kind``
     - control, ``clk``
     - 0 or 1 from the third edge of ``rst_n`` and for 600 cycles after its release
   * - ``ring_out_valid``
     - control, ``ring_clk``
     - 0 or 1 from the third edge of ``ring_rst_n`` and for 200 cycles after its release
   * - ``car{k}_data``, ``car{k}_beam``, ``car{k}_modcod``, ``ring_out_data`` while ``ring_out_valid`` is high
     - data
     - unknown samples are counted, not failed
   * - ``scan_out``
     - test
     - not sampled

The check passed on the RTL and on the routed netlist, and no data output was unknown either::

   614 clk and 203 ring_clk samples, 0 unknown control values, data outputs unknown in 0 samples
   X CHECK PASS

``make x-check-selftest`` applies ``tests/cases/reset_x_skid_count.patch`` to a copy of the RTL, which takes the
reset off the ingress skid counter.
``in_tready`` then stays X from the cycle the core leaves reset::

   ERROR: tb/reset_x_tb.sv:120: clk cycle 2 after rst_n release: in_tready is x
   614 clk and 203 ring_clk samples, 598 unknown control values, data outputs unknown in 0 samples
   X CHECK FAIL

What these runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The scan run shifts only. It applies no capture cycle, and without delays it says nothing of shift timing, which
  the sign-off slack check covers in mode ``shift``.
* The synthesized netlist has no chains, since they are stitched after placement, so the scan run takes the routed
  netlist alone.
* The reset run releases both resets together. Each reset alone, in mid-traffic, is the bench's ``reset_core`` and
  ``reset_ring``.
* The failing run of the reset check was made on the RTL only.

Reset crossings
---------------

Each domain's flops are cleared asynchronously by that domain's synchronized reset (specification, "Clocks, resets
and modes").
A flop that the core reset clears can change at any moment of a ``ring_clk`` cycle, and one that the ring reset
clears at any moment of a ``clk`` cycle.
A register of the other domain that takes data from such a flop can therefore go metastable when that reset
asserts, unless a synchronizer or a qualifier stands between them.
``make check-reset-crossings`` lists every such register and fails unless the crossing tables of
``signoff/frydek_bhs_common.toml`` name it.

The check reads the RTL, which synthesis elaborates into a flat netlist of one-bit generic gates, before any logic
optimization or mapping and with no register dropped or joined.
The kit's cells in the wrappers stay instances.
``scripts/reset_crossings.py`` then applies these rules to the netlist:

- The clock domain of a flop is the clock port (``clk`` or ``ring_clk``) that its clock pin reaches through
  buffers, inverters and clock gates.
- A flop is cleared by a reset when its asynchronous reset or set pin reaches that reset port (``rst_n`` or
  ``ring_rst_n``) through logic, the bypass muxes and the flops of the reset synchronizers.
  ``test_mode`` reaches it only through the mux select and is not a reset.
- The data cone of a flop R starts at all its inputs but the clock and the asynchronous reset and set (D, enable,
  synchronous reset), and at the enables of the clock gates on its clock path.
  It runs back through logic to flops, ports and SRAM outputs.
- R and a flop F in its data cone form a pair when F is cleared by the reset of the domain that R is not clocked
  in. The pair is direct when F reaches R through buffers alone, and through logic otherwise.

A pair is accepted when a crossing table names it as follows, where a name covers its bits and ``*`` stands for
any index.
Every other pair fails, and so does a flop whose clock or reset leads anywhere but these ports.

.. list-table::
   :header-rows: 1

   * - scheme
     - accepted pair
   * - ``synchroniser``
     - F in ``from``, and the pair direct, so R is the first stage of the chain
   * - ``qualified``
     - F in ``from`` and R in ``to``

The check prints every pair, the bits of one vector with the same source on one line, with the table that accepts
it, and ends with ``RESET CROSSINGS PASS`` or ``RESET CROSSINGS FAIL``.
``build/reset_crossings/pairs.tsv`` lists the pairs bit by bit.

Result on the release 1.4 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit ``7212450`` the netlist holds 20,228 flops, 19,717 on ``clk`` and 511 on ``ring_clk``.
The check lists 499 pairs and fails on 474 of them::

   FAIL u_ring_node.ring_out_valid (ring_clk) takes u_ring_node.u_cmd_fifo.g_reader_up.u_wr_reader_up.stage[1] (cleared by rst_n) through logic, 1 pairs: not named by any crossing
   RESET CROSSINGS FAIL: 474 of 499 pairs are not named, 15 failing lines

Every failing pair has the same source, the last stage of ``u_ring_node.u_cmd_fifo.g_reader_up.u_wr_reader_up``,
which the core reset clears on ``ring_clk``.
It enters the command FIFO's ``wr_open`` and through it the ring node's ``accept``, ``pass`` and
``send_response``.

.. list-table::
   :header-rows: 1

   * - registers on ``ring_clk``
     - bits
     - path
   * - ``u_ring_node.ring_out_valid``
     - 1
     - ``pass`` and ``send_response``
   * - ``u_ring_node.ring_out_data``
     - 64
     - ``pass`` and ``send_response`` in the load enable
   * - ``u_ring_node.u_cmd_fifo.wr_bin``, ``wr_gray``
     - 8
     - ``wr_open`` clears them and ``wr_take`` advances them
   * - ``u_ring_node.u_cmd_fifo.g_entry[0:7].entry``
     - 392
     - ``wr_take`` in the load and in the clock gate enable
   * - ``u_ring_node.u_rsp_fifo.rd_bin``, ``rd_gray``
     - 8
     - ``send_response`` is the response FIFO's read pop

The 25 accepted pairs are the first stages of the twelve ``bhs_sync`` chains of the two FIFOs, each taking an up
flag, an echo flag or a Gray pointer of the other side directly (``synchroniser`` table).
The second stage of ``u_wr_reader_up`` takes the first stage, which the core reset also clears, and fails too.
No pair of the two ``qualified`` tables shows up, because the FIFO storage has no reset.

With the crossing FIFOs kept across a core reset the second copy of the flag is gone, and the check passes with
14 pairs, each the first stage of a ``bhs_sync`` chain named in the ``synchroniser`` table::

   RESET CROSSINGS PASS: 14 pairs, all named

``make check-reset-crossings-selftest`` runs the check on ``tests/cases/reset_crossing_bad.sv`` with the crossing
table ``tests/cases/reset_crossing_bad.toml``.
In that case a ``clk_b`` flop cleared by the domain A reset feeds the register ``busy_b`` through an AND gate, and
a two-flop chain takes a domain A flag, which the table names.
The target passes only when the check fails on ``busy_b`` alone and accepts the chain::

   FAIL busy_b (clk_b) takes hold_b (cleared by rst_a_n) through logic, 1 pairs: not named by any crossing
   ok   up_sync_b[0] (clk_b) takes up_a (cleared by rst_a_n) direct, 1 pairs: crossing 1 (synchroniser), domain A up flag through a two-flop chain on clk_b
   RESET CROSSINGS FAIL: 1 of 2 pairs are not named, 1 failing lines

What the check leaves out:

* It follows structure alone, so a path that logic blocks while the reset can assert still counts as a pair.
* Flops without a reset are sources of no pair, so plain data crossings, the FIFO storage among them, are outside
  the check.
* SRAM macros end a cone, and their inputs are not checked. They come from registers of the SRAM wrappers, which
  are checked.
* In test mode the reset ports reach the flops through the bypass muxes. The check takes them as the same resets,
  and it does not look at shift mode further.

Running
-------

``make bench`` builds the testbench in Verilator and runs all 35 runs, one log each in ``build/bench``.
``make sim`` runs the same cases in the four-state simulator (see ``tools/README.rst``).
Both include the design-rule assertions, which the sign-off bench leaves out.
``make bench-gate`` and ``make eco-bench-gate`` run the same 35 in the four-state simulator on the two revisions' routed netlists, without the design-rule assertions, which reach inside the design.
``make scan-shift`` and ``make x-check`` run the two checks above on ``build/route/frydek_bhs.route.v`` and the RTL,
and ``make scan-shift-selftest`` and ``make x-check-selftest`` their failing runs.
``make check-reset-crossings`` and ``make check-reset-crossings-selftest`` run the reset crossing check and its
failing case.
Another netlist can be given as ``GATE_NETLIST``.
A single case runs as, for example::

   make bench-dwells
   make bench-carrier_open-2
   build/bench/frydek_bhs_tb +test=carrier_open +case=2 +period_ns=7.843
   build/bench/frydek_bhs_tb +test=swap_walk +dist=525 +period_ns=7.843

The SRAM macros use the behavioural models of the PDK with ``FUNCTIONAL`` defined, and the clock-gate cell uses the small model in ``tb/models``.
Verilator 5.046 folded a sum in one model function to its start value, so ``held_cells`` keeps its sums in members and its caller subtracts them.
