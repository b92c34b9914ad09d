Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show.
The first review gave R1 to R9, the second C1 to C6. Later changes to the floorplan (F1 to F4), the clock structure (K1 to K7), the clock skew trim (T1 to T3), the commit rule (S1 to S5), the spare cells and ring clock boxes (P1 to P6) the idle kind's metal-only fix (M1 to M5, m1 to m3) the mends of release 1.4 (D1 to D4, V1 to V3), its second layout (W1 to W4, F1 to F5) and the walker's records of its third (G1 to G3) were reviewed in the same way.
Each row names the fix that the plan or the specification took and the bench run (``+test=NAME``) or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A head refill read a descriptor row before its enqueue had written it, so a carrier sent an old descriptor, freed cells twice and lost a frame. An enqueue and a dequeue of the only frame in one cycle left the head invalid with a count of 1, and the beam stuck.
     - serious
     - Writes are served ahead of refills; the head cache is loaded from the ingress whenever the new frame becomes the head; a refill is issued whenever the merged count is 1 or more and the head is invalid.
     - both queue-manager models; ``enq_deq``
   * - R2
     - One ingress cell write in 5 cycles could not carry back-to-back 1-slot frames (one cell every 4 cycles); ingress fell to 0.8 words a cycle.
     - serious
     - Six-cycle bank schedule with two ingress cycles.
     - ``short_frames``, ``workload``
   * - R3
     - A head frame that did not fit an empty dwell was dropped, although a longer dwell of the same beam would carry it.
     - serious
     - Per-beam longest frame, set over the ring; admission refuses longer frames; a frame that does not fit waits; only one longer than the active value is dropped.
     - ``dwells``
   * - R4
     - Frames of beams that no carrier serves held their cells for ever, and admission stopped.
     - serious
     - Admission needs the beam mapped in the active map; the beams that a swap leaves unmapped are flushed.
     - ``unmap``
   * - R5
     - Each side of a ring FIFO was reset by its own domain only, so a reset of one domain replayed stale commands (an old commit among them) or stale responses.
     - serious
     - Each FIFO is reset as a unit; commands in flight are lost; the node refuses commands until both domains are out of reset.
     - ``reset_ring``, ``reset_core``
   * - R6
     - The delay offset shortened a dwell instead of shifting it.
     - serious
     - The whole dwell shifts; the data part starts at the shifted start plus the guard and keeps D - G slots; words between shifted dwells are guard.
     - ``dwells``
   * - R7
     - A commit a few cycles before a pulse gave a late or mixed first dwell.
     - serious
     - A swap needs 16 cycles after the commit, else waits a superframe; entry 0 of the armed plan is prefetched at commit; the status shows the pending swap.
     - ``commit_sweep``
   * - R8
     - The refill bound of 5 cycles could not be met with five requesters, so 2-slot frames could not follow each other without a dummy.
     - minor
     - Refill bound of 8 cycles; the no-dummy claim holds for frames of 4 slots or more.
     - ``short_frames``
   * - R9
     - SRAM input hold was budgeted at the fast corner only, although the slow corner binds (0.85 to 0.99 ns), so macro inputs would sit at zero hold slack there.
     - minor
     - Hold margin of 0.1 ns on macro inputs at both corners; useful skew leads the macro clock on the read path.
     - sign-off's hold at every corner, macro inputs included, at 40 ps on the bases and 60 ps on the ECO revision (record ``release_1_3``)
   * - C1
     - A dwell that starts right after a dwell shifted later found no lookahead for its beam at its first data slot, sent a dummy, and its longest-length head frame (D - G slots) then never fitted, so the beam stalled for good.
     - serious
     - The carrier switches its lookahead to the next data part's beam as soon as the current data part is full, so the fetch runs during the guard; the specification asks for at least 2 guard slots after any overlap, first dwell included, and guarantees the ready frame at the data start in that case.
     - ``dwells``
   * - C2
     - A reset of one domain changed the other side of a crossing FIFO in mid-cycle, so the running domain could read a mixed command or corrupt a passing ring word.
     - serious
     - The other domain's reset enters each side through a synchronizer as a synchronous clear; the pointer synchronizers are one stage longer than the clear's. Since release 1.4 the core reset also closes the command FIFO's ring side at once (D1, V1).
     - ``reset_ring``, ``reset_core``
   * - C3
     - With every beam offset by 2 slots, the last dwell ended 2 slots after the next pulse, so a frame was cut in every superframe.
     - serious
     - ``SF_SLOTS`` limits every dwell's end to the superframe length; it is shadowed and swaps with the plan.
     - ``pulses``
   * - C4
     - With odd-length frames the last cell holds only 8 words, and the lookahead fetch could land one cycle after the fit decision, so a dummy halved the capacity of a dwell sized for two frames.
     - serious
     - The carrier issues the lookahead early enough, or accepts a fetch that lands before the frame's first word is selected, so frames of 4 slots or more of any length follow without a dummy.
     - ``short_frames``
   * - C5
     - A long frame still arriving when a swap unmapped its beam was enqueued after the flush and held its cells until a later plan sent it.
     - serious
     - The flush takes the head of every unmapped beam at any time, so a frame enqueued after the unmap is flushed and counted.
     - ``unmap``
   * - C6
     - Map and offset writes after a commit changed the shadows that the pending swap copies.
     - serious
     - While a swap is pending, every shadow, plan and commit write is refused and counted.
     - ``commit_sweep``

Floorplan change
----------------

Placement favoured the plan's alternative floorplan, a 4 x 4 array of payload strips in the north half, over the two columns (record ``floorplan_columns_vs_array``).
The change was reviewed in the same way before it was taken, by a reader who had only the requirements, the plan and that record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Every signal between a strip's channel and the logic south of the array must pass through the five gaps between strips (277 um in all, about 690 usable tracks on Metal2 and Metal4 at the route stage's adjustments). The lowest gap row must carry the read and write data of twelve strips, about 850 nets, or 123% of its capacity.
     - serious
     - Judge both floorplans, and a split array (two rows of strips on the north edge, two mirrored on the south edge, logic between), by the route stage's own global route with overflow per gap, before the array is taken. The global route confirmed it: the array was 8,753 tracks short, 5,695 of them in the gaps, and the columns 46,203. A split array with 78.6 um inner gaps was 626 short with none in a gap, so the split array is taken.
     - record ``floorplan_global_route``
   * - F2
     - A centred row of the link, descriptor and plan macros under the array covers the three inner gaps and forces about 600 nets sideways through one 53 um channel.
     - minor
     - Place those macros under the strip columns and leave every gap open.
     - record ``floorplan_global_route`` (variants ``array`` and ``split``)
   * - F3
     - The comparison record takes the placer's routability estimate for the global route's, and places the congestion under the array where its bins show it between the lower strips.
     - minor
     - Repeat the comparison with the route stage's global route.
     - record ``floorplan_global_route``
   * - F4
     - The floorplan check, the pin script, the clock structure and the timing budget notes still describe the columns.
     - minor
     - Rewrite them with the change once F1 is settled.
     - floorplan check on run ``place_split``

The review found no fault in the fit of the array, the crossbar and ingress write budgets over the longest distances, the fit loop, the clock tree's insertion from the south edge, the power grid over the array or the room for hold buffers.

Clock structure change
----------------------

The clock structure later moved from the plan's hand-built trunk to one tree grown from each clock pin, because the trunk's branches were balanced apart and left twice the skew (record ``cts_b46_r2``).
That change was reviewed by a reader who had only the requirements, the plan, the clock section of the physical design note, the tree stage's scripts and constraints, and the records ``cts_b46_r2`` and ``route_split``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The ECO freezes the tree and cuts the transition limit to 0.7 ns. Hung straight on a net three levels up, a macro's clock pin saw 0.77 ns at the slow corner, and since each macro got a buffer of its own the slow end of that wire is the buffer's input, which no report listed. The same holds for the outputs of the 182 clock gates. A clock pin over 0.7 ns could not be mended in the ECO.
     - medium
     - The ECO-size report now counts the pins over the limit that lie on a clock network. On the routed design of the current RTL it lists 525 pins over 0.7 ns at the slow corner and none of them on a clock network (3 are clock-gate enables, which are data).
     - ECO-size report (``make eco-report``), line "of them on a clock network"
   * - K2
     - The macro hang-up fell back to a lower level, the root net or a clock gate's output when no net three levels up had a free slot. A lower level makes the macro lag its registers by its own buffer (the read has 0.118 ns without lead), the root leads them by the whole 1.9 ns insertion delay, and a gated net stops the macro with the gate. In the mirrored strips the buffer was placed 6 um inside the macro.
     - low
     - A macro's clock now hangs on the tap whose arrival lies nearest 0.55 ns before its earliest output register, among the tree's nets with a free slot within 400 um (600 um since record ``clock_cells``) and outside every clock gate, and the stage stops when none qualifies. Its buffer stands beside the tap's driver, which also took the long wire off the tap (record ``route_tap``). The target check fails a lag or a lead over 0.75 ns.
     - tree stage log, lines "macro clock:"
   * - K3
     - The macro lead of 0.31 to 0.50 ns was quoted from the placement run, never measured on the routed design, and not at the fast corner, where the cell delay of the three levels shrinks more than the wire.
     - low
     - Measure it on the routed design at both corners with the project's target check, which fails on a lag.
     - ``make check-targets``
   * - K4
     - The physical design note compared the trunk on one placement with the tree on another, and the record's branch latencies of 0.73 to 2.06 ns disagree with its own register arrivals of 2.58 to 2.95 ns.
     - low
     - Compared like for like (371 and 648 ps against 160 and 419 ps on the same placement), which keeps the decision. The record now says that the source of the branch range was not kept.
     - record ``cts_b46_r2``
   * - K5
     - The record put the 2.5 ns latency down to the fanout limit of 8 (17 levels), but five levels of fanout 8 reach 32,768 sinks.
     - low
     - Corrected in the record. The depth comes from the builder's buffering across the die, and 195 ps of the timer's 315 ps spread is OCV on it.
     - record ``cts_b46_r2``
   * - K6
     - The buffer for a small gated clock could drive 9 or 10 registers, over the fanout limit of 8.
     - low
     - The tree stage now stops on a net that one buffer cannot drive within the limit. The builder has given every gated clock a tree of its own so far, so the buffer was not used.
     - tree stage log, lines "small clock:"
   * - K7
     - The extra hold margin at the macro inputs lives only in the tree stage, so later repairs and the ECO keep only the general margin.
     - low
     - None needed for the base: the routed design keeps +0.117 ns at the macro inputs at the fast corner with 40 ps and +0.097 ns with 60 ps, above the plan's 0.1 ns and 0.08 ns. The ECO must carry the macro inputs' margin into its own repair.
     - ECO-size report, line "hold WNS at macro inputs"

The review found the rest sound: the timer's spread is the latency range under the 5% derate, setup keeps over 0.3 ns with that OCV, the read and the macro input hold keep their margins with the lead, every net of the tree stays within the fanout limit, the clock gates are balanced, ``ring_clk`` is local with 16 ps of skew, and the port budgets count from the tree's mean arrival.

Clock skew trim
---------------

The flow later added a trim of the ``clk`` leaves on the routed design, which puts a buffer in front of each early leaf (record ``clock_trim``).
That change was reviewed by a reader who had only the requirements, the plan, the trim script, the scripts around it, its record and the routed database, and who routed the same global database without the trim to compare.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The record compared fast-corner hold from the ECO-size report, +0.110 ns without the trim against +0.064 ns with it, and put the fall down to the trimmed registers. Timed one corner per session, the untrimmed layout has +0.058 ns at 40 ps, and the worst endpoint in both is a scan input that the trim does not touch.
     - low
     - The record gives the like-for-like figures, and the ECO-size report now times each corner in a session of its own, which reads +0.062 ns on the trimmed layout.
     - ECO-size report and target check, hold at both corners
   * - T2
     - The record named a sign-off of the trimmed layout that had not yet been run, and the pending list still gave the untrimmed spread.
     - medium
     - The sign-off ran on the trimmed layout; the record, the pending list and the README follow it.
     - record ``signoff_8ad1128``
   * - T3
     - The loop's last pass routed its steps without measuring them, the candidates were not in the order of their delay (``buf_2`` is 13 ps faster than ``buf_4`` into a ``buf_8`` leaf), and the delay cell could only be reached in that unmeasured pass.
     - low
     - Candidates in the order of delay, and a last pass that only steps back. On this design every leaf settled with ``buf_8`` by the third pass, and the routed result was the same to the bit.
     - clock trim lines in the detailed-route log

The review found the rest sound: hold at 60 ps in both modes and corners, the macro lead, which no trimmed leaf touches, the placement, where only the new buffers moved and 1,150 firm cells kept their status, the nets that are routed again, and the agreement of the trim's own timing with the target check's within 1 ps.
It did not run the sign-off command, the equivalence check or the scan shift simulation, which the sign-off run then covered.

Commit rule change
------------------

After RTL freeze the bench case ``swap_walk`` showed guard words where dummy frames were due in a swap superframe, because a swap 16 cycles after its commit cut the walk of the armed plan short (record ``swap_walk``).
The swap now takes the first pulse sampled at least 520 cycles after the commit executes, a bound derived from the 128-entry plan, and the logic that only served a cut walk was removed (record ``rtl_swap_rule``).
The change was reviewed before it landed by a reader who had only the requirements, the plan, the change and the files it touched, and who simulated the configuration unit and the plan store together for the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With superframes of 256 cycles and a commit executed in cycle c, the notes named the pulse in c + 266 ("the pulse after that") as the swap, but the RTL swaps at the pulse in c + 522, the first one at least 520 cycles after the commit.
     - minor
     - The interface note and the specification name the first pulse at least 520 cycles after the commit, which can be several superframes later, and say that a commit must execute 520 cycles before the pulse that is meant to swap.
     - ``commit_sweep``
   * - S2
     - ``sf_pulse`` is registered once after the port, so with the counter ending at 519 a port pulse 519 cycles after the commit swapped, one cycle sooner than the rule (the old RTL had the same offset, 15 against 16).
     - note
     - The counter ends at 520, so the port pulse 520 cycles after the commit is the first that swaps, and the walk has two cycles to spare.
     - ``swap_walk``, ``commit_sweep``
   * - S3
     - The plan as reviewed still states the 16-cycle rule.
     - note
     - The specification and the interface note, which the bench verifies against, state the new rule and its derivation.
     - none needed
   * - S4
     - The counter's end value was written as a number, and with the walk guards removed a swap during the walk would read the wrong macro if the plan sizes ever grew.
     - note
     - The end value is derived from ``NUM_CARRIERS`` and ``PLAN_ENTRIES``, and a bench assertion fails any swap that comes while the walk or its reads are still in flight.
     - assertion ``swap_after_walk`` in every run
   * - S5
     - The specification kept change history and gave only the minimum wait.
     - note
     - History moved to this table and the record; the specification states the wait as a rule.
     - none needed

The review worked the five cases through and found each correct: a commit and shadow writes refused while the swap is pending, with the later swap finding the walk and entries 0 and 1 in place; a core reset between commit and pulse, which clears the pending swap so that no later pulse swaps; a ring reset during the walk, which reaches only the ring node and its FIFOs; pulses closer than the walk, which never swap before the counter ends; and a commit in the same cycle as a pulse or one cycle around it, where none of those pulses swaps.
It found the removed logic needed by no remaining case.
It did not simulate the carrier outputs at the top level, which ``swap_walk`` and ``commit_sweep`` cover.

Clock gating of release 1.1
---------------------------

The clock gates that the power record of release 1.0 called for (record ``power_1_0``) changed the RTL after its freeze, in commit ``ff56911``.
Before it landed, a reader who had no part in it got the requirements, the plan and the change, worked the cases below through it, and ran the parent's RTL in lock-step with the new one inside the testbench.
The lock-step run compared every port and the bank read return, descriptor and plan responses, free map and drain frees in every cycle of the 18 bench runs and four more random seeds (483,491 cycles, 12,824 read returns) and found no difference; a copy with one output gate opening a cycle early failed it.
No fault with a failing case was found.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - case worked
     - severity
     - outcome
     - covered by
   * - G1
     - A carrier read in the cycle that a payload output gate opens, and reads of opposite halves in consecutive schedule cycles.
     - none found
     - Each read loads only its own half in cycle t+3, and the bank array selects the half of that read.
     - lock-step, ``workload``, ``short_frames``
   * - G2
     - A write and a read of one bank in one cycle, and a read of the same row in the next slot.
     - none found
     - The schedule never gives one cycle to both; after a write the address and half load again for the read while the write data holds, and only the ungated write enable marks the write.
     - lock-step (96 such reads)
   * - G3
     - A core reset in mid-traffic and the first access after it.
     - none found
     - Only the free-map groups carry a reset, and their gates are open while the reset is asserted; every other new gated group is loaded before its first use.
     - ``reset_core``, four-state reset check
   * - G4
     - A ring reset alone in mid-traffic.
     - none found
     - The core runs cycle for cycle as before.
     - ``reset_ring``, lock-step
   * - G5
     - Scan shift and capture with the 22 new kinds of gate.
     - none found
     - Every new gate has ``scan_en`` as its test enable, and no enable comes from a latch or ``test_mode``.
     - scan shift check on the routed netlist
   * - G6
     - A dummy frame decided at the edge of the 6-cycle bound, with the lookahead landing in the decision cycle.
     - none found
     - The frame, flight, lookahead and link registers load on the same conditions as before.
     - lock-step (209 such takes), bench latency check
   * - G7
     - A gated output register read outside the cycle of its own response.
     - none found
     - Every user reads it only in cycle t+3 of its request.
     - lock-step, by reading every user

   * - G8
     - Commit ``76b170d`` opens the head cache's gate on every enqueue to the beam and selects the direct load in the data: an enqueue to an empty queue, to a queue whose one frame is dequeued in the same cycle, to one whose frame stays, and to one with several; an enqueue and a response in one cycle; a flush in the cycle of an enqueue; a core reset and the first enqueue after it.
     - none found
     - The direct load is true only with an enqueue, so the next value is the same as before in every case; a second reader checked it by reading and by running the old and new unit side by side on random inputs (three runs of 270,000 cycles with 155 resets), which a broken hold made fail at once.
     - side-by-side run, ``enq_deq``, ``workload``

The review did not check timing at the gates, which the layout runs and sign-off cover, and rests case G7 on the macro model, whose output changes only on a read.
A write and a read of the same cell in consecutive slots was not reached in simulation and was traced by reading only.

Spare cells and ring clock boxes of release 1.2
-----------------------------------------------

Release 1.2 adds spare cells to the placement, holds the ``ring_clk`` registers and gates in boxes near the ring
clock's pin, and gives the latest ``clk`` gates a buffer from an earlier branch before the trim (records
``ring_region`` and ``signoff_1_2``).
A reader who had no part in the changes got the requirements, the scripts, the notes and the placed and routed
databases, worked the cases below through them and reported the faults it could show.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The late-tail step charged each register to the nets above it by walking each cell's first input, which on a clock gate is the enable, so the latest register of payload piece 5 was charged to an unrelated branch, and the tap chosen for the piece's low gate fed two of the other late gates.
     - serious
     - The walk goes through each gate's clock pin (commit ``c7c9ed3``), and four of the five late gates then found a tap with the spread still at 0.145 ns.
     - routed layout, target check
   * - P2
     - A drive-1 spare gate on 300 um of wire reaches 1.26 ns (NOR3) and 0.99 ns (OAI21) at the slow corner, over the ECO's 0.7 ns limit, so the reach of 300 um does not hold for every spare cell as a driver.
     - serious for the plan's use, none for the layouts
     - The specification gives the drives' reach and sends a long net through the cluster's ``buf_8``, one long net a cluster. A mix with drive-2 gates is left to the next base.
     - none, listed as open
   * - P3
     - A metal fix that uses a spare fails the floorplan check, which holds every spare unused and in the list; a used spare flop left off the chain passed the scan and target checks, which counted spares by name.
     - minor
     - The scan and target checks count a spare flop apart only while its clock is tied off, which a copy with one spare clocked fails (commit ``cddb7bf``). A fix must also update the spare list, which stays open.
     - scan check, listed as open
   * - P4
     - The late-tail step's comment said that no macro's lead changes, but the moved gate of payload piece 5 clocks that macro's output registers, whose lead shrinks by the gain.
     - minor
     - The script and the physical note say so, and the target check reads the leads after the step.
     - target check
   * - P5
     - The spare-flop rule named the core reset for any new bit, which would let a core reset alone clear ``ring_clk`` state.
     - minor
     - The specification and the integration note name the reset and chain of the bit's own clock, and ``RESET_B`` held high through an inverter for a bit without reset.
     - none needed
   * - P6
     - The notes put the ring node east of the middle gap and the ring registers five buffers from the pin, and said each cluster serves about the same logic.
     - minor
     - Corrected: seven ``buf_16`` to a register without a gate and four buffers and the gate to an entry, and 1,036 to 58,054 um2 of logic a cluster.
     - none needed

The review found the rest sound: every cell within 300 um of a cluster at placement and after routing, every row site within 298 um, the ties at eight loads against the library's fanout of 8, the spares untouched by the ECO stage, equivalence and sign-off's structure check with the spares in place, the command FIFO's crossing with 5.17 ns to spare against its 7.843 ns bound, the density around the ring boxes, ``ring_clk`` unchanged by dropping the boxes after the tree, and the late tail's 20 ps of setup and the hold at 60 ps.
It did not run the sign-off command, which the record run covers.

Idle kind as a metal-only fix of release 1.3
--------------------------------------------

Release 1.3 adds the idle kind (``car{k}_kind`` 3) on the beam-0 dummy frames outside every dwell, made in metal and
vias alone on release 1.2's spare cells (records ``metal_feasibility``, ``metal_fix`` and ``signoff_1_3``).
The plan of that change was read before the work by a reader who had only the requirements and the plan, and who
worked cases through it (M1 to M5, m1 to m3).
The rows E1 to E11 are faults and weaknesses that we found while doing the work.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 26 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The fix assumed that the idle condition (``dummy_slot``) survives synthesis as a net. If synthesis had folded it into the kind registers' cones, a cluster of 16 cells could not rebuild it, and that would show only after the RTL and testbench had changed.
     - serious
     - A feasibility step on the 1.2 routed netlist came first. In every carrier the idle, decide, ``open_slot`` and ``plan_on`` terms exist as nets, proved equal to the RTL's signals through probe ports, and the new bit 1 of an opened slot is exactly ``not decide_slot``, so the idle term itself is not needed. The patch keeps every register.
     - record ``metal_feasibility`` (its probe proof fails on a wrong net list); ``equiv`` and ``rtl`` of the fixed base pass (record ``signoff_1_3``)
   * - M2
     - A gate in series at the kind registers' D pins, fed by a drive-1 spare up to 290 um away, costs the fit loop's path into ``word_kind`` and can break the transition limits, and a hold miss on a new path cannot get a delay cell.
     - serious
     - The new term joins on the decide term, never on ``take``. Setup at bit 1 gains 0.24 to 0.47 ns in carriers 0 to 2 and carrier 3 keeps 0.780 ns, hold stays at 0.271 ns or more, and the new nets reach 0.646 ns at most, so no ``buf_8`` and no hold cell was needed.
     - record ``metal_fix``, slack at the eight kind registers before and after and the new nets' transition
   * - M3
     - Rebuilding 1.2 from the history and keeping only the new RTL in the tree would break the rule that the frozen design's RTL and scripts stay as they are, and CI would place a new layout that never ships.
     - serious
     - ``rtl/`` and the flow stay those of 1.2. The RTL, model and testbench change is a patch in ``eco/`` that make applies to a copy under the build folder, and the fixed base has its own sign-off configuration with ``[frozen]`` against the base's routed DEF.
     - the base's routed DEF equals record ``release_1_2`` (SHA-256 ``9c0766ee...``); ``frozen`` of the fixed base passes
   * - M4
     - A router that moves Metal5 on a live database would change frozen layers, and narrowing the frozen layers would hide it.
     - serious
     - The fix's nets are routed in a scratch session with every other net held as special wiring, on Metal1 to Metal4, and spliced into the base's DEF. ``[frozen] layers`` holds Metal5, TopVia1 and TopMetal1, and a goal bounds ``nets_rerouted`` by the fix's 26 nets.
     - ``frozen`` 9 of 9 and the goal in record ``signoff_1_3``; the layer comparison in record ``metal_fix``
   * - M5
     - The extra DRC rules, run after a rebuild and beside other runs, cannot end in a session, and running both revisions at once can take 40 GB.
     - serious
     - The extra rules run at the start of a session with nothing else heavy, both revisions together while the measured peak memory allows, with a wall limit of about six hours, else a ``tool:`` row and a stand-in.
     - record ``drc_extra_1_3``: both revisions together, peak 37.2 GB, both clean under 862 rules in 3 h 44 min
   * - m1
     - "No plan committed since reset" misses the superframes between a commit and its swap, which also carry beam-0 dummy frames.
     - minor
     - The idle region is every superframe that starts with no plan swapped in since reset, a waiting commit included.
     - ``+test=idle +case=4``, which fails on the base RTL
   * - m2
     - A floorplan check that reads the used spares from the hand-off list written from the same layout would be circular.
     - minor
     - The used spares and their functions are a committed input of the fix stage (``eco/metal_spares.tsv``), which the check and the hand-off list read.
     - ``check-floorplan-selftest`` fails on a used spare that the list lacks
   * - m3
     - A metal-only fix cannot add antenna diodes.
     - minor
     - Antennas are met by the route of the fix's nets.
     - the scratch session's antenna check (0) and ``antenna`` of the fixed base (record ``signoff_1_3``)
   * - E1
     - A first layout built ``guard or dummy_slot`` from the local nets, which put one or two spares in series with ``dummy_slot`` and cost up to 0.96 ns (carrier 1's ``slot_kind[1]`` at -0.140 ns).
     - serious
     - The fix takes the decide term instead, which arrives 1.1 to 1.6 ns before the edge.
     - record ``metal_feasibility``
   * - E2
     - The router routes a net that gains a pin again as a whole, so the four decide-term nets would have lost their Metal5 wiring.
     - serious
     - Each decide-term net keeps its wiring and gains a branch from the pin nearest the spare, routed in the scratch session and spliced into the parent net. The scratch session's 9 Metal1 markers all sit where a branch meets its parent, and the sign-off ``routing`` and ``drc`` of the spliced DEF pass.
     - record ``metal_fix``, masks changed; ``routing`` and ``drc`` in record ``signoff_1_3``
   * - E3
     - A DEF carries no don't-touch marks, so the ECO stage that starts from the fixed DEF could have resized or buffered spares and ties.
     - minor
     - The views step marks every spare gate and tie net again before the ECO starts.
     - the floorplan check of the ECO revision (``eco-check-floorplan``), which holds every unused spare to its place and ties
   * - E4
     - The three gates whose function the spares took over (``_170021_``, ``_173002_``, ``_172135_``) cannot be removed in metal.
     - minor
     - They stay placed and powered with no wiring on their outputs, and draw leakage only.
     - ``equiv`` and the floorplan check of the fixed base
   * - E5
     - Two decide-term nets with their branch reach 0.739 and 0.717 ns at the slow corner, under the fixed base's 1.0 ns but over the extended-temperature revision's 0.7 ns.
     - minor
     - The ECO revision, which starts from the fixed base, brings them under 0.7 ns. The fixed base alone does not meet the extended-temperature limit.
     - ``electrical`` of the ECO revision, worst 0.685 ns (record ``signoff_1_3_eco_mended``)
   * - E6
     - The ECO stage read the fixed base from DEF, which lacks the routing layers' bound and the supply connection rules, so it put 123 nets on TopMetal1 and left 382,702 supply pins on no net, and failed ``frozen``, ``routing`` and ``grid``.
     - serious
     - The views step sets both as the base's flow does (commit ``29ae4af``). The ECO revision then has no signal wiring on TopMetal1 and passes those checks.
     - record ``signoff_1_3``: ``frozen``, ``routing`` and ``grid`` pass, and the whole sign-off of the mended revision passes (``signoff_1_3_eco_mended``)
   * - E7
     - Three of the six surviving mutants of 1.2 (2, 10 and 93) are not equivalent: they move the cycle in which a head frame or a free cell becomes available, inside bounds that the interface note leaves open. For mutant 2 that rests on a measurement, not a proof.
     - minor
     - None; no test written from the note can tell them from the RTL. 94 and 105 are proved equivalent and 110 is argued with a run.
     - verification note, mutants of release 1.3; listed as open
   * - E8
     - A scratch stimulus that flooded beams 20 to 27 under 2-slot dwells without guard left 41 admitted frames unsent, and its cause was not shown.
     - minor
     - ``+test=flood`` decides every frame with a closing frame a beam and holds the counters to the model: all frames left by the drain were refused for a full descriptor ring, and no admitted frame is lost. The old stimulus is not kept, so its 41 frames are not rerun.
     - ``+test=flood``, which fails 18 of 19 broken copies (verification note, descriptor-ring flood)
   * - E9
     - The sign-off command's bench and netlist checks take only the twelve runs of the design file, and it counts the extra runs only for mutants and coverage and not at a release, so the idle cases and ``flood`` would never run on a fixed netlist.
     - serious
     - All 27 runs of the patched bench run in the four-state simulator on the patched RTL and on both fixed netlists as own checks, with a self-test on the base's netlist.
     - ``metal-bench-rtl``, ``metal-bench-gate``, ``eco-bench-gate``, ``metal-bench-selftest`` in 1.3; since 1.4 every run of ``make bench`` on the RTL and both routed netlists (``bench-rtl``, ``bench-gate``, ``eco-bench-gate``)
   * - E10
     - A clean clone placed in a folder without the locked limits beside it runs sign-off with ``lock`` not applicable, and still ends with SIGNOFF PASS, so a record run there does not hold the limits to the lock.
     - minor
     - The record run's lock was checked apart in a second clone, and the release run was made in a clone beside the locked limits, where ``lock`` passed on all three revisions.
     - records ``record_1_3`` and ``release_1_3``
   * - E11
     - The integration note's ECO column of 1.3 took the worst of the register, output and recovery checks (fast ``func`` +2.816 ns, ``shift`` +6.612 ns), while release 1.2's table gives register checks alone, so the two did not compare.
     - minor
     - The note now gives the register checks of every revision, and the record lists the output and recovery checks apart.
     - record ``record_1_3``

Release 1.4: four mends in the RTL
----------------------------------

Release 1.4 takes the idle kind into the RTL and mends four faults of release 1.3, found at its ports after the
release (D1 to D4), so its layout is a new synthesis and layout run (record ``rtl_1_4``).
The mends were then reviewed by a reader who had only the requirements, the interface note, the specification and
the RTL changes, and who worked cases through them and ran the bench on scratch copies (V1 to V3).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run that covers it
   * - D1
     - The command FIFO's ring side learnt of a core reset through two-flop chains and stayed open for two or three ``ring_clk`` edges after ``rst_n`` fell, so a command for node 2 was taken and lost, and a lost read let the next read's response take its place.
     - serious
     - A second copy of the core's up flag on the ring side, a synchronizer that the core reset alone clears, closes the ring side at once; its release stays synchronous, with its input held low by the same reset. A first version cleared the existing copy by the AND of both resets, which sign-off's ``rtl`` check could not pair (record ``record_1_4``).
     - ``reset_short``, ``reset_long``, ``reset_core`` from the assertion
   * - D2
     - ``ring_out_data`` was loaded with the response FIFO's read entry in every idle slot, so the crossing waiver's reason was not true while the FIFO was empty.
     - minor
     - The register is loaded only in a slot that sends a word.
     - ``ring_hold``; sign-off ``crossings``
   * - D3
     - After a short data part, a run of dwells without a data part placed the next part after its sod slot (a 2-slot part, 16 zero-slot dwells and a part from slot 4 never sent its part), and slot 0 was judged from entry 0 alone.
     - serious
     - The armed walk keeps the first two data parts, every superframe starts from them, and the walker walks ahead holding up to three parts; the prefetch queue keeps two reads in flight.
     - ``walk-1`` to ``walk-3``
   * - D4
     - During the head refill after every dequeue, the carrier handed an overlapped part over to the next dwell, so four of five queued frames waited for later superframes.
     - serious
     - The hand-over waits while the beam holds a frame and its head is being refilled.
     - ``handover-1``, ``handover-2``, ``random-4``
   * - V1
     - The core reset now closes the ring side asynchronously, and the close reaches ``accept`` and ``pass`` combinationally. A reset that falls within the logic delay before a ``ring_clk`` edge while a command for node 2 is decoded lets the output registers and the FIFO's write logic sample different values, so the command can vanish unrefused, or a valid ring word can mix bits of the passing word and a response.
     - serious
     - None in release 1.4; listed as open. A sampled close would let commands in through the synchronizer's latency, which D1 forbids; a safe mend takes the response word's slot choice and the ring's valid bit off the decision, which changes when responses leave.
     - reasoned, not simulated: an RTL run has no delays, and no gate-level run with delays was made
   * - V2
     - The walk still costs 4 or 5 cycles a dwell, so a third or later data part behind a long run of dwells without a data part is late (entry 0 of 1 slot, then three times five zero-slot dwells and a 1-slot part: slot 2 is guard without sod in the swap superframe), while the interface note gave the timeline for every plan.
     - serious
     - The interface note states the rule that plans must keep for a third or later part and what the ports show when a part is late; the timeline for every plan is not reached (open).
     - shown in a scratch run of the reviewer; the rule's limits agree with ``walk`` runs of 4 zero-slot dwells (on time) and 6 (late)
   * - V3
     - The output data register's load enable includes the ring reset, which falls asynchronously, so a ring reset just before an edge can load part of a passing word while the valid bit clears, and "holds the last word sent" was not true across a ring reset.
     - minor
     - The ring reset left the load enable, so the register takes passing words during the reset while the valid bit is held low, and the interface note gives ``ring_out_data`` as unknown from the assertion of ``ring_rst_n`` until the next word.
     - reasoned; ``ring_out_valid`` is low in that cycle, so no port takes the word


Release 1.4: second layout
--------------------------

The first layout of release 1.4 left two of its mends short of the cause (W1, W3), and its four-state bench runs
failed (W4), so release 1.4 gets a second synthesis and layout (record ``rtl_1_4b``).
The planned changes were then reviewed by a reader who had no part in them and worked cases through the plan and the
RTL (F1 to F5 and W2).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run that covers it
   * - W1
     - A data part after the second of a superframe was placed late or never, behind dwells with D = 0 (five 1-slot parts of beam 0, each after five zero-slot dwells: the parts at slots 2 to 4 never sent) and behind dwells lying inside three parts held at once (thirty such dwells after parts at slots 30 to 33: beam 4's part at slot 34 never sent).
     - serious
     - The walk of the armed plan marks every row with D = 0, the prefetch reads only unmarked rows, and the walker holds one more part, so it walks on past a part found early.
     - ``walk-4``, ``walk-5``, ``walk-6``
   * - W2
     - The walker still reads every dwell with D > 0. A walk held by four parts placed early can meet a long run of such dwells that lie inside them: five 1-slot parts at offset 1023 (slots 1023 to 1027), then 122 dwells inside them, then a part whose sod slot is 1028; the walk resumes near slot 1024 and needs about 500 cycles, so that part is not sent.
     - serious
     - None in the second layout. Holding a gap sum for every part of the active and the armed plan takes about 11,000 scan flops (about 0.7 mm2) against about 0.11 mm2 left under the floorplan's utilization bound. The third layout writes records into the armed plan's rows (below).
     - ``walk-7`` fails on the second layout's RTL and passes on the third
   * - W3
     - The first mend of D1 closed the command FIFO's ring side through a flag that the core reset cleared asynchronously, and the flag reached ``ring_out_valid``, the 64-bit load select of ``ring_out_data``, the command FIFO's write pointer and entries and the response FIFO's read pointer through logic (design review V1), so an assertion near a ``ring_clk`` edge could lose a command unrefused, mix an output word or send a response twice.
     - serious
     - A core reset no longer clears the crossing FIFOs. The ring side refuses commands once its synchronized view shows the core down, so a command sampled at the first 3 ``ring_clk`` edges after the assertion can be accepted and executes after the reset; the core side's pointers have no core reset. No ``ring_clk`` register depends on the core reset except the first stages of the synchronizers.
     - ``check-reset-crossings`` (fails on the first layout's RTL with 473 pairs, passes with 14 pairs, all named); ``reset_short``, ``reset_long``, ``reset_core``; sign-off ``crossings``
   * - W4
     - The four-state runs failed where two-state runs passed: the plan store's second data part had no reset and is copied at every swap, so a swap to a plan with one data part on a carrier restarted its prefetch queue from an unknown row.
     - serious
     - The kept first and second data parts get a reset value.
     - ``bench-rtl``, ``bench-gate``, ``eco-bench-gate`` (record ``four_state_bench``)
   * - F1
     - The planned core-side pointer was a binary and a Gray register, whose enables change when the core reset asserts, so the two could split at a ``clk`` edge (a command FIFO pointer from 0111 to 0000 replays eight commands); a push that the reset stops could also move the response FIFO's pointer past an entry that was never loaded.
     - serious
     - Each pointer is one Gray register with the binary count derived from it, and the free entry loads in every cycle in which the writer sees the reader up and the FIFO has room.
     - reasoned; ``reset_short``, ``reset_core``
   * - F2
     - The core side's chains from ``ring_clk`` have no reset, so a power-up in which ``clk`` starts only after ``ring_rst_n`` has risen leaves the core side's pointer unknown.
     - serious
     - The integration note requires ``clk`` to run while ``ring_rst_n`` is asserted at power-up, as the reset synchronizers already need.
     - ``x-check`` runs both clocks through both resets; no run stops ``clk``
   * - F3
     - Commands waiting in the command FIFO at a core reset now execute after it, on the reset state (a ``COMMIT`` sampled just before the fall arms a swap of the shadow's old rows).
     - serious
     - Kept: it is the price of executing every command accepted after the assertion, and the interface note states it, so software that resets the core does not leave commands in flight.
     - ``reset_core`` (a write waiting at the fall reads back)
   * - F4
     - A read held in ``bhs_config``'s response register at a core reset is lost while reads behind it in the FIFO are answered after the reset, so a master that pairs responses by order and not by address takes a later response for the lost read.
     - minor
     - None; the interface note gives every response its address and says that a read sampled before the assertion can be lost.
     - ``reset_short`` (every read sampled after the fall answered once, with its own address)
   * - F5
     - After a core reset the command side can open before the response side, and a response taken while the response side is still closed was dropped.
     - minor
     - A response is dropped only while the core side sees the ring side down; otherwise it waits in ``bhs_config``.
     - ``reset_short``, ``reset_long``


Release 1.4: third layout
-------------------------

The third layout mends W2 by records that the walk of the armed plan writes into the row before a part, so the
walker reads one row for each part (record ``rtl_1_4c``).
The change was reviewed by a reader who had no part in it, with the requirements, the interface note and the
specification, and then the RTL and the bench to build cases.
The reader ran walk cases 1 to 14, cases 10 to 13 with 150 seeds each, six new cases in a copy of the bench (far
records before every part of a 128-row plan, a 500-slot dwell without a part cut by ``SF_SLOTS`` at offsets 0 and
1023, 500 short records on four carriers with the swap at the first pulse allowed, a superframe shorter than the
plan), requests at random rates on nine cases with 40 seeds each, a core reset in mid-walk and three commits in a
row, and all passed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run that covers it
   * - W2
     - (second layout, above) a part after a long run of dwells with D > 0 that lie inside parts held early was found too late.
     - serious
     - The walk writes a short record (gap and length against the previous DE) or a far record (start slot, with the part's own row after it) into the row before each part from the third on that follows a dwell with D > 0 and no data part or a part given by a short record; the commit rule goes from 520 to 1040 cycles.
     - ``walk-7`` to ``walk-12`` fail on the second layout's RTL; ``walk-7`` to ``walk-14`` pass on the third, on the RTL and both netlists
   * - G1
     - Plan P, whose 17 parts after a dwell without a data part take short records, is committed and swapped, then plan Q, then P is committed again without plan writes. The walk takes the record in P's row 2 as the last flag, so only P's first two parts are sent and slots 102 to 118 are idle. Before the records the same commits swapped back to P unchanged, and the notes gave no outcome.
     - minor
     - The interface note and the specification state the outcome: such a plan ends at the first rewritten entry, so switching between two plans needs every entry written again before each commit.
     - the reader's scratch run of the case (not kept in the bench, whose model has no plan it did not write)
   * - G2
     - The specification gave at least 8.2 us between a commit and its swap; the earliest swap comes 1,041 cycles after the commit executes, 8.165 us.
     - minor
     - The specification gives more than 8.1 us.
     - reasoned
   * - G3
     - The specification said the walker never reads a dwell without a data part, but it reads such a row where the walk wrote a record into it.
     - minor
     - Sentence corrected.
     - reasoned

The review found the rest sound: the record fields fit their bit fields, a chain of short records ends only at a far
record, records go only into free rows, no slot position overflows before the last part, the walker takes the third
part's row in time at the start of a swap superframe, and the walk of 500 records ended 28 cycles before the earliest
swap (at most 125 records a carrier, so the specification's bound of 1030 cycles holds with room).
Record writes cannot meet plan writes, which are refused from the commit to the swap, reads issued in the swap cycle
are dropped by the prefetch, and a core reset in mid-walk clears the walk and both skip-flag registers.
