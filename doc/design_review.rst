Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show.
The first review gave R1 to R9, the second C1 to C6.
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
     - routed run: macro-input hold at both corners, at 40 and 60 ps uncertainty (not yet run)
   * - C1
     - A dwell that starts right after a dwell shifted later found no lookahead for its beam at its first data slot, sent a dummy, and its longest-length head frame (D - G slots) then never fitted, so the beam stalled for good.
     - serious
     - The carrier switches its lookahead to the next data part's beam as soon as the current data part is full, so the fetch runs during the guard; the specification asks for at least 2 guard slots after any overlap, first dwell included, and guarantees the ready frame at the data start in that case.
     - ``dwells``
   * - C2
     - A reset of one domain changed the other side of a crossing FIFO in mid-cycle, so the running domain could read a mixed command or corrupt a passing ring word.
     - serious
     - The other domain's reset enters each side through a synchronizer as a synchronous clear; the pointer synchronizers are one stage longer than the clear's.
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

The clock structure later moved from the plan's hand-built trunk to one tree grown from each clock pin, because the trunk's branches were balanced apart and left twice the skew (record ``cts_b46_r2``).
That change has not had its own review yet.
