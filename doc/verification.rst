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
     - the reset table of the note: ``in_tready`` low and no answers while the core is in reset, ``in_tready`` back within 8 cycles, answers from the cycle after the core leaves reset, idle ring outputs during a ring reset, commands refused while the core is in reset, reset values afterwards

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
   * - commands may be refused after the ring node leaves reset
     - 8 ``ring_clk`` cycles
   * - ring command to its read response
     - 200 ``ring_clk`` cycles

Runs
----

Each run is selected with ``+test=NAME`` and, for the random runs, ``+seed=N``.
Every run has a watchdog, checks everything above in every cycle and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The findings R1 to R9 and C1 to C6 are those of ``doc/design_review.rst``.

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
     - ``rst_n`` alone in mid-traffic with reads in flight and commands sent during the reset, the source and all carriers active from the first cycle after it, reset values of every register and of every beam's map, offset and longest frame read back, then a new plan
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
     - short and long dwells of one beam with a frame that waits for the long one, unequal offsets on neighbouring dwells, an overlap inside a guard, an overlap that takes the whole guard of a dwell whose head frame is D-G slots, an overlap larger than the guard, a D-G frame right after a shifted dwell, two 45-slot frames in a 90-slot data part; then two 46-entry plans on every carrier in which every beam's offset rises with the beam number (20 to 965 slots) and then takes its complement (58 to 1003), with two frames per beam, the second plan cut by a pulse in mid-frame
     - R3, R6, C1, C4
   * - ``unmap``
     - a beam moved to another carrier while the first carrier holds its head cell, whose freed cell then goes to a frame that the first carrier sends; a commit that unmaps two beams with queued frames; a 512-slot frame whose beam is unmapped by a swap while it arrives and mapped again later
     - R4, C5, ``tests/cases/model_stale_lookahead.txt``
   * - ``commit_sweep``
     - commits sampled 2 to 52 cycles before a pulse, alternating two plans whose entry 0 is 2 slots and whose entry 1 has no guard; shadow, plan, longest-frame and commit writes while the swap is pending
     - R7, C6
   * - ``admission``
     - every refusal reason, rule order, early and late ``in_tlast`` on admitted and refused frames, descriptor ring and quota limits, the cell limit with padded 512-slot frames, head frames dropped after a commit shrinks their beam's longest frame, counters read over the ring; then the cell buffer filled to 1020 cells on all 46 beams with the carriers stopped and drained under new frames, the cells taken last freed first on every carrier and by the drain
     - R3, R4
   * - ``pulses``
     - the last dwell cut short by ``SF_SLOTS`` when its offset pushes it past the end, an early pulse that cuts a frame, a late pulse and a missing pulse; ``SF_SLOTS`` at and inside entry 0 on every carrier, last dwells without a data part, 48 pulses that cut a 24-slot frame 0 to 47 cycles after it leaves, an entry 0 of 1 slot with entry 1's data part from slot 1 after pulses before the plan's end, and a plan in which no dwell has a data part
     - C3
   * - ``carrier_open`` (cases 1 to 5)
     - cases 1 to 3: the plans of the table under "Faults found in the RTL" on every carrier, committed before a pulse 80 cycles apart, then an early pulse without a swap and two more superframes; case 4: three one-slot dwells ahead of a 4-slot dwell on every carrier, with four swaps and four early pulses, one in each phase of the plan store's four-cycle read schedule, so that entry 2 must be placed by slot 2 of every swap superframe; case 5: two 4-slot dwells with guards of 2 and 1 slots on every carrier, whose entries set bits 30:28, in the sequence of cases 1 to 3
     - swap superframe, plan reads after a restart, unused plan bits
   * - ``random`` (seeds 4 and 17)
     - random maps of all 46 beams, offsets, plans of 2 to 8 entries, longest frames, ``SF_SLOTS``, quota, frame lengths, ``in_tlast`` errors, request rates and source gaps, with a second plan committed halfway and register reads throughout
     - all

R9 (hold at the SRAM inputs) is a timing finding and is covered by the routed runs, not by the testbench.

The note guarantees a frame at DS(e) only when at least 2 guard slots remain after an overlap.
The overlap in ``dwells`` that takes the whole guard of dwell 5 leaves none, so there the bench reports the slot at which the D-G frame left instead of requiring slot 242.

Results
-------

All seventeen runs pass on the RTL in Verilator and in the four-state simulator: the twelve of ``design.json`` and the five ``carrier_open`` cases, which sign-off runs as an extra bench.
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
     - 16,372
     - 80
     - 0
     - 0
     - 0
     - 0
   * - ``reset_core``
     - 5,937
     - 17
     - 37
     - 0
     - 0
     - 0
   * - ``reset_ring``
     - 7,505
     - 104
     - 0
     - 0
     - 0
     - 0
   * - ``short_frames``
     - 7,942
     - 633
     - 6
     - 0
     - 0
     - 0
   * - ``enq_deq``
     - 67,382
     - 3,772
     - 0
     - 0
     - 0
     - 0
   * - ``dwells``
     - 54,468
     - 195
     - 0
     - 0
     - 0
     - 1
   * - ``unmap``
     - 9,411
     - 7
     - 0
     - 7
     - 0
     - 0
   * - ``commit_sweep``
     - 11,037
     - 303
     - 0
     - 0
     - 0
     - 0
   * - ``admission``
     - 34,370
     - 238
     - 15
     - 17
     - 3
     - 0
   * - ``pulses``
     - 28,709
     - 20
     - 0
     - 0
     - 0
     - 91
   * - ``carrier_open`` case 1
     - 842
     - 4
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 2
     - 842
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 3
     - 918
     - 4
     - 0
     - 0
     - 0
     - 0
   * - ``carrier_open`` case 4
     - 2,301
     - 31
     - 0
     - 0
     - 0
     - 1
   * - ``carrier_open`` case 5
     - 842
     - 8
     - 0
     - 0
     - 0
     - 0
   * - ``random`` seed 4
     - 18,498
     - 87
     - 93
     - 14
     - 0
     - 1
   * - ``random`` seed 17
     - 17,296
     - 85
     - 72
     - 8
     - 0
     - 1

The frame counts of ``reset_core`` start at its reset.
The random runs leave frames queued at their end, since their plans visit only some of the beams that the source feeds.
All of seeds 1 to 40 pass, also with the model that reads the guard from bits 27:20, and ``design.json`` runs seeds 4 and 17.
Seed 35 failed once with ``REFUSED_LENGTH`` at 18 where the model allowed only 17. The model then judged a frame whose first word came before a swap by the longest frames in force after it, and the RTL was right. Since the model judges by the configuration in force at the first word, that run passes.
The seventeen runs take about 12 s of simulation together in Verilator, of which ``enq_deq`` takes 4 s, and ``make sim`` takes 28 s with 4 threads.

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
     - 40 cycles from commit to pulse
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
The file is not in the sign-off bench lists, because the sign-off design check refuses a bench that reaches inside the design (item ``bench/inside``, which failed on the four ``bind`` statements).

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

All seventeen runs pass with the assertions in Verilator and in the four-state simulator, and so do ``random`` seeds 1 to 40 in Verilator.
We counted the cases in a scratch copy of the file.
Over the seventeen runs the queue state issued 2,016 refill requests, 429 of them with another beam waiting, and loaded a head directly at the dequeue of its beam's only frame 46 times, once for every beam and all in ``enq_deq``.
The walkers placed 3,962 next parts, every carrier restarted its plan fetch at 70 swaps with entry 1 at hand, and the ingress wrote 6,942 cells with a link and 6,060 without one.

The round robin bounds each beam's wait to one turn, which follows from ``a_refill_order`` since that fixes every grant.
We kept no separate check of the wait, because in a scratch copy with a fixed-priority arbiter, which fails ``a_refill_order`` in ``admission`` and ``short_frames``, no beam waited long enough for another to be served twice.

To see each assertion fail, we changed a scratch copy of the RTL outside the repository and ran all seventeen cases on it.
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
     - 16 of 17, all but ``carrier_open`` case 2
     - ``a_next_part_write: next part written without a placement: beam 0 to 12, next_valid 0 to 0`` (``workload``)
   * - ``wr_link_valid_q`` stuck at 1 after an issue
     - 16 of 17, all but ``carrier_open`` case 2
     - ``a_link_last: enqueue 1 in the cycle after a cell write 1 with link valid 1`` (``workload``), and in the four-state simulator also ``a_link_next: cell 2 written where the link named cell 0`` (``short_frames``)
   * - ``rf_row`` and ``rf_beam`` loaded in every cycle while a request is held
     - ``admission``, ``commit_sweep``, ``short_frames``, both ``random``
     - ``a_refill_hold: refill request of beam 6 row 67 changed to beam 7 row 78 before it was taken`` (``admission``)
   * - carrier 2 given no entry 1 at a swap, with ``fresh`` stuck at 1 in its ``write_slot``
     - every run
     - ``a_restart_source: restart at a swap without entry 1 of the new plan``, then ``a_fetch_slots: entry queue: write slot 1, read slot 0, count 0`` (``carrier_open`` case 1)
   * - carrier 2 given no entry 1 at a swap
     - ``a_restart_source`` in every run, no ``a_fetch_slots``
     - ``a_restart_source: restart at a swap without entry 1 of the new plan`` (``carrier_open`` case 1)

Case 2 of ``carrier_open`` has no data part and no frame, so neither a next part nor a cell write occurs in it.
The ``fresh`` mutant alone passes all seventeen runs and fires neither plan fetch assertion, since every swap has entry 1 at hand.
The last two rows show that ``a_fetch_slots`` tells this mutant from the correct fetch once a swap without entry 1 happens, which no legal stimulus makes.

Mutants and coverage
--------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic.
Before the runs were widened to all 46 beams, most survivors sat in the state of high-numbered beams, in carrier 3's offset select, in the high cells of the free map and in plan fetch and walker corners that no run reached.
Each of these now has a run that shows it at the ports.
The last one to get a run was a plan fetch that drops its first read after a restart, which ``carrier_open`` case 4 now catches.

.. list-table::
   :header-rows: 1

   * - figure
     - widened runs
     - walk of the armed plan
     - ``carrier_open`` 4 and 5
     - bar
   * - mutants caught, all modules
     - 21 of 30
     - 28 of 30
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
     - 14
   * - lines covered
     - 98.3 %
     - 100 % (1,243)
     - 100 % (1,242)
     - 90 %
   * - branches covered
     - 91.8 %
     - 93.7 % (472 of 504)
     - 94.0 % (472 of 502)
     - 90 %

The check also proved three mutants equivalent (clock gate enables and a test pin) and set one aside (a read enable that changes only unused reads).
Of the 29 mutants caught over all modules, 28 fail a run of ``design.json`` and one (``plan_req`` in carrier 3's ``stale``) fails only ``carrier_open`` case 4.
Five survivors remain, and we found no stimulus within the interface note that shows any of them at the ports.
The check counts a mutant as caught only when a run fails at the ports, because it simulates a flat netlist of the mutated RTL, read without assertions and without the RTL's hierarchy, so the design-rule assertions cannot act there.
Four of the survivors break a rule of the specification, and an assertion catches each of them in ``make bench`` when it is applied by hand (see the table above).
With the assertions in the bench, ``signoff run --only lock,design,bench,mutants -j 4`` on this branch still gives 29 of 30 over all modules and 16 of 20 in control logic, with the same five survivors:

- ``need_after[28]`` stuck at 0 in the refill arbiter. Beam 28 then loses its round-robin turn whenever a lower beam needs a refill in the same cycle, and is served as soon as none does. Refills follow only dequeues and flushes, so the wait is a few cycles, which the 12-cycle head bound and the lookahead bound of the interface absorb. ``a_refill_order`` catches it in ``admission``.
- The dequeue term of ``direct_load`` stuck at 0 for beam 33. A frame enqueued in the cycle that dequeues the only frame of its beam then reaches the head by a refill of the row it was just written to, which the write-first rule makes correct, a few cycles later. That is exactly what the correct design does when the same frame is enqueued one cycle earlier, and the note fixes no enqueue latency, so no check at the ports can tell the two apart. ``a_direct_load`` catches it in ``enq_deq``.
- ``place_current`` stuck at 0 in the logic of carrier 3's ``next_beam``. The register is then also written when a part is placed as the current one. That happens only in ``W_EVAL``, and the walker is never in ``W_EVAL`` while a next part is held, so the next part that is marked valid always writes the register in the same cycle. ``next_beam`` is used only while ``next_valid`` is set, so the extra write is never seen at the ports. ``a_next_part_write`` catches it in 16 of the 17 runs.
- ``wr_link_valid_q`` stuck at 1 after an issue. The link of a frame's last cell is then written with the cell held for the next frame, in the same cycle as the cell itself. No reader uses that link, because a carrier streams only the frame's cells, a cut hands over only the cells not yet fetched, and the drain reads a link only while more than one cell of its chain is left. ``a_link_last`` catches it in 16 of the 17 runs.
- ``fresh`` stuck at 1 in carrier 2's ``write_slot`` at a restart. This changes the queue only at a restart that neither keeps the plan nor has entry 1 preloaded, which is a swap with ``first_valid`` low. ``first_valid`` is set 12 cycles after the commit executes, once the walk of the armed plan has read entries 0 and 1 of every carrier, and only the swap and the core reset clear it. The swap needs a pulse at least 16 cycles after the commit, a second commit is refused while the swap is pending, and a core reset clears the pending swap. So ``first_valid`` is high at every swap, at the shortest legal distance and after a reset between commit and pulse as well. The proof of the check stops before that depth. No assertion can catch this one in a run, because the design with it behaves as the specification requires in every state that a legal stimulus reaches. ``a_restart_source`` checks in every run that the state in which it acts is not reached, and ``a_fetch_slots`` would catch it there.

The figures in the last column come from ``signoff run --only lock,design,bench,mutants -j 4`` and ``--only coverage`` on the seventeen runs.
By the twelve runs of ``design.json`` alone, 28 of 30 mutants are caught over all modules and 16 of 20 in control logic, and 93.8 % of the branches are covered.
The reset synchronizer now selects its output with a kit multiplexer cell, so its ``test_mode`` arm is no longer counted, and one line and two branches fewer are counted in all.

``a_restart_source`` now checks at every swap of every run that entry 1 is at hand, and it held at all 70 swaps of the seventeen runs.
An earlier probe in a scratch copy of the RTL saw the earliest swap, in ``commit_sweep``, 16 cycles after its commit executed.

Of the 30 branches not covered, 26 are the ``else`` arms of an enable test inside a register block whose clock gate opens on that same enable.
These need ``scan_en`` high, which the functional runs hold low.
The other four are in the walker.
A probe that waits for a safe cycle was not reached before either.
Since entry 1 reaches the queue at the swap, the walker no longer waits for an entry in any run.
Walks without the index of the last dwell with a data part now run only after a swap that came before the walk of the armed plan had ended, and in no such run is the final dwell without a data part, so the two arms for that case are not reached.

Faults found in the RTL
-----------------------

The wider runs found two cases where the carrier output departed from the interface note in the superframe that a swap starts.
``carrier_open`` runs them, one case each, with offsets 0 and ``SF_SLOTS`` 0 on every carrier.
The previous RTL failed all three on every carrier.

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
The walk ends 4n + 6 cycles after the commit for plans of up to n entries.
A swap sooner than that still leaves the swap superframe as before, and the walker then learns the index from its first complete walk.
The specification gives the reason and the bound.
In ``commit_sweep`` one swap of its 3-entry plans comes before the walk has ended, and in ``enq_deq`` one swap of its 12-entry plans, so the walker's own walk still runs as well.

We ran ``make bench`` and ``make sim`` with the three cases added to the run list, ``random`` with seeds 1 to 40 in Verilator, and the sign-off checks lock, design, bench, mutants and coverage.
All pass.
A scratch copy of the walker also checked, at every dwell it placed after a swap, that the index from the walk agreed with the dwell's data part.
It saw no disagreement in the fifteen runs and the 40 seeds, and 552 of 560 carrier swaps had the index from the walk.
That copy is not kept.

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

Running
-------

``make bench`` builds the testbench in Verilator and runs all seventeen cases, one log each in ``build/bench``.
``make sim`` runs the same cases in the four-state simulator (see ``tools/README.rst``).
Both include the design-rule assertions, which the sign-off bench leaves out.
``make scan-shift`` and ``make x-check`` run the two checks above on ``build/route/frydek_bhs.route.v`` and the RTL,
and ``make scan-shift-selftest`` and ``make x-check-selftest`` their failing runs.
Another netlist can be given as ``GATE_NETLIST``.
A single case runs as, for example::

   make bench-dwells
   make bench-carrier_open-2
   build/bench/frydek_bhs_tb +test=carrier_open +case=2 +period_ns=7.843

The SRAM macros use the behavioural models of the PDK with ``FUNCTIONAL`` defined, and the clock-gate cell uses the small model in ``tb/models``.
Verilator 5.046 folded a sum in one model function to its start value, so ``held_cells`` keeps its sums in members and its caller subtracts them.
