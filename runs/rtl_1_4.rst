RTL mends of release 1.4
========================

Release 1.4 mends four faults of the RTL of release 1.3 and takes the idle kind into the RTL, so its layout is a new
synthesis and layout run, with the extended-temperature ECO made again on the new base.
The bench cases below were written from the interface note and the fault reports, by another engineer than the
mends, and run in Verilator on the RTL of release 1.3 with the idle kind (commit ``ca131ab``) and on the merged RTL
(commit ``ef2819f``).

Core reset at the ring node
---------------------------

The command FIFO's ring side learnt of a core reset only through its two-flop chains, so it stayed open for two or
three ``ring_clk`` edges after ``rst_n`` fell.
A command for node 2 taken in that window was written and then thrown away when the pointers cleared, so it left
the ring without the refused bit and never executed.
After a reset shorter than a ring cycle the core was already out of reset by then, and a lost read let the next
read's response take its place.

The command FIFO's ring side now keeps a second copy of the core's up flag (``CLOSE_ON_READ_RESET``), a two-flop
chain that the core reset alone clears, and is open only while both copies are up, so it closes as soon as the core
reset asserts.
The chain's input is held low by the same reset, so its release cannot go metastable.
The new reset path is listed in the crossing configuration.

The first version cleared the existing copy by the AND of both resets.
Its layout passed every sign-off check but ``rtl``, which read the command FIFO's ring-side registers under other
names on its RTL side (``wr_gray`` as ``u_rd_wr_gray.d``) and so left 469 ring-side registers unmatched, while the
equivalence tool proved the same routed netlist equal to the RTL (``make equivalence``, EQUIVALENT)::

   FAIL  rtl          5 of 6 items passed, 2204 s
           fail registers: 469 of 20203 registers' next states differ from the RTL: u_ring_node.u_cmd_fifo.u_rd_wr_gray.d, ...

The second copy with a reset of its own gives the same behaviour, and ``signoff run --only rtl,crossings`` on its
layout passed both checks (7 of 7 and 8 of 8 items).
The response FIFO keeps its synchronous clear, since a ring reset only loses responses in flight, which the
interface note allows.

Response word in idle slots
---------------------------

``ring_out_data`` was loaded with the response FIFO's read entry in every slot without a passing word, so while the
FIFO was empty it sampled an entry that the core could be writing.
It is now loaded only in a slot that sends a word and holds otherwise, so the crossing waiver's reason (read only
while the synchronized pointer shows the entry written) is true.
The ring reset is not part of the load enable, so during a ring reset the register still takes passing words while
the valid bit is held low.
The interface note states the hold.

Walker behind a run of dwells without a data part
-------------------------------------------------

The walker took 4 cycles for each candidate dwell, held one next part, and walked on only once the current part was
over, so after a short part a run of dwells without a data part placed the next part after its sod slot.
Slot 0 was judged from entry 0 alone, so a plan starting with a zero-slot dwell lost its first sod.

The plan store's walk of the armed plan at commit now keeps each carrier's first data part, worked out in full, and
its second data part as entry, index and T.
Every superframe starts from these, slot 0 is judged from the first data part, and the walker walks ahead while it
holds fewer than three parts.
The prefetch queue keeps two plan reads in flight, so the walk runs at one dwell every 4 cycles (5 when a probe
waits), as measured.
The walk of the armed plan is no longer than before, so the 520-cycle commit rule stands.

A third or later data part can still be late when the dwells before it cost more walk than the parts ahead of it
leave, for example two parts of 2 slots followed by 6 dwells with D = 0 and a part whose sod falls in slot 4
(with 4 such dwells it is on time; 5 were not run).
The specification states the bound.

Hand-over during a head refill
------------------------------

``successor_fits`` needed the head cache valid, which is low during the refill after every dequeue, so from slot
S - 2 of an overlapping next dwell the carrier handed the part over right after each dequeue and filled the rest
with dummy frames.
The hand-over now waits while the selected beam still holds a frame and its head is being refilled (the queue
state's new ``sel_queued``).
The interface note states from which slot the carrier may stop serving the current part's beam.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL (``ca131ab``)
     - mended RTL (``ef2819f``)
   * - ``reset_short``
     - ``ring command 2800080600000000 accepted during a core reset``
     - pass
   * - ``reset_long``
     - ``ring command 2800080600000000 accepted during a core reset``
     - pass
   * - ``reset_core`` (window now from the assertion)
     - ``ring command 2800000100000000 accepted during a core reset``
     - pass
   * - ``ring_hold``
     - ``ring_out_data changed from 03b451412a13cc6f to 2c00000000000000 while ring_out_valid is low``
     - pass
   * - ``walk-1``
     - word 16 of superframe 10: ``sod 0`` where ``sod 1`` is due
     - pass
   * - ``walk-2``
     - word 104 of superframe 9: guard of beam 1 where beam 0's first dummy with sod is due
     - pass
   * - ``walk-3``
     - word 0 of superframe 9: ``sod 0`` where ``sod 1`` is due
     - pass
   * - ``handover-1``
     - ``dummy at slot 29 ... where frame 1 (beam 0, number 1, 3 slots) could be sent``
     - pass
   * - ``handover-2``
     - ``dummy at slot 21 ... where frame 2 (beam 0, number 2, 3 slots) could be sent``
     - pass
   * - ``random-4`` (model's hand-over allowance tightened)
     - ``carrier 2: dummy at slot 92 ... frame 89 (beam 17, number 89, 1 slots) could be sent``
     - pass

Each case failed on the check that names its fault, and each passed on its own mend's branch while the other
faults' cases still failed there.
With the four mends merged, all 35 runs of ``make bench`` pass.

Layout
------

Both versions were synthesized, placed and routed by ``make gds eco THREADS=8`` in about 6 minutes, with no router
marker and no antenna violation.
The figures are the flow's own reports (``build/route`` and ``build/eco/eco.txt``), before sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - first version (``cde5203``)
     - second version (``290a6c2``)
   * - synthesized cells
     - 110,604
     - 109,896
   * - base instances without fill
     - 144,142
     - 144,623
   * - setup WNS, slow corner (ns)
     - +0.582
     - +0.390
   * - hold WNS, fast corner, at 40 / 60 ps (ns)
     - +0.098 / +0.078
     - +0.080 / +0.060
   * - ECO: hold buffers, wire buffers, resized, moved
     - 54, 93, 113, 33
     - 236, 113, 122, 36
   * - ECO hold buffer area
     - 0.015%
     - 0.067%

Synthesis of release 1.3's RTL with the idle kind (``ca131ab``) gave 109,833 cells with the same script.
The two layouts differ by more than the ring node's few cells because a changed netlist places differently.

Slew at an SRAM data input
--------------------------

The record run on the second version's layout (``make signoff SIGNOFF_ARGS=--record`` at ``290a6c2``) failed the
base's ``electrical`` check on one pin, while every other check that had finished passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1130 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_array.g_payload[9].u_payload.u_macro/A_DIN[54] 0.5962 ns (at most 0.5952)

The SRAM's data inputs carry their own limit of 0.595 ns at the slow corner, and the flow's repairs had aimed at it
with no margin, on parasitics that sign-off's extraction prices higher.
The design repairs after global routing now keep 10% of every slew limit in hand, and the repair on the extracted
design 5%; the record run was stopped and started again on the new layout.
