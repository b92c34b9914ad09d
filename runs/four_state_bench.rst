Run record four_state_bench: the prefetch queue restarts from an unset index
============================================================================

In release 1.4 every bench run passes in Verilator, but the four-state runs of ``make bench`` fail three runs on the
RTL (``dwells``, ``admission``, ``walk-2``) and eight on both routed netlists (``dwells``, ``unmap``, ``admission``,
``pulses``, ``walk-1``, ``walk-2``, ``handover-1``, ``handover-2``).
All three RTL runs pass in the four-state simulator when every register starts at 0, so we looked for a register
that is read before it is written.

Cause
-----

The plan store keeps the first two data parts of the armed plan for each carrier, and the walker copies them at the
swap.
The second part's registers (``second_entry_q``, ``second_index_q``, ``second_nominal_q`` in ``g_walk``) are loaded
only when the walk finds a second data part, and they had no reset value.
At every swap the carrier's prefetch queue restarts from ``armed_second_index``, whether or not the plan has a second
part, so a swap to a plan with a single data part after reset restarts it from an unknown index.

We compared waves of ``walk-2`` from the plain run and from a run with every register starting at 0.
The first difference in any register is carrier 0's ``plan_req`` at 7.0096 us, two cycles after the first swap.
Carrier 0's first plan has one data part, and the walk leaves ``second_index_q`` unset:

.. code-block:: text

   1.7228 us  commit, u_plan_store.g_walk[0].second 0, second_index_q x
   6.9939 us  swap, u_plan_fetch.first_index x
   7.0018 us  u_plan_fetch.next_index x
   7.0096 us  u_plan_fetch.outstanding x (0 to 1 in the run from 0)
   7.2057 us  u_plan_fetch.stale x

Only the core reset clears ``outstanding`` and ``stale``, so the queue never pushes a valid answer again.
On the RTL an unknown ``issue`` takes the else branch and no read goes out, which only this carrier sees.
In ``walk-2`` the next plan has three data parts, and its third part comes late, the symptom that the walker of
release 1.3 showed:

.. code-block:: text

   check failed: carrier 0: word 104 of superframe 9 (answer cycle 1800): got data 00000000 sosf 0 sod 0 sof 0
   kind 2 beam 2 modcod 0, want data 00000000 sosf 0 sod 1 sof 1 kind 1 beam 0 modcod 0

``dwells`` takes the same path on carriers 1 to 3 and ``admission`` on all four carriers, with ``outstanding``
unknown from the first swap at 32.06 us and 8.05 us.
In the netlist no branch hides the unknown value, so ``plan_req`` itself becomes unknown and reaches the active plan
macro, which every carrier reads.
In the routed base's ``walk-1`` the first swap comes at 6.324 us. Carrier 0's ``next_index`` is unknown from that
edge and ``plan_req`` from the next one, and the bench stops at cycle 1938:

.. code-block:: text

   [1519100] check failed: carrier 0: unknown bits on an answered word

The first part has the same hazard in a plan with no data part on a carrier.
The walker then shows the kept ``first_beam`` on ``sel_beam`` for the whole superframe, and ``carrier_open-2`` ran
with ``sel_beam`` unknown on all four carriers after its swap, although it passed.

Fix
---

Both kept parts in ``rtl/bhs_plan_store.sv`` now have an asynchronous reset to 0, with their clock gates open while
``rst_n`` is low, as in the other gated banks with a reset value.
A plan without one of the parts leaves it as the previous plan left it.
The walker uses neither for the timeline then, so only the queue's restart index and the idle select change, and
both are known.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - runs
     - release 1.4 RTL
     - mended RTL
   * - Verilator, 35 runs
     - 35 pass
     - 35 pass
   * - four-state, RTL, 35 runs
     - 32 pass
     - 35 pass
   * - four-state, synthesized netlist
     - the 8 above fail, as on the routed netlists
     - 35 pass
   * - four-state, routed base and ECO netlists, 8 runs
     - 8 fail on each
     - not built
   * - four-state reset check, RTL
     - not run
     - pass

A probe bound into the walker and the prefetch queue in a scratch copy reported no unknown ``sel_beam``, restart
index or queue state in any of the 35 runs on the mended RTL.
On the release 1.4 RTL it reported them in 12 runs, among them all eight that fail on the netlists.
In the eight failing runs the only differences left between the plain run and the run from 0 are the carriers'
combinational ``taken_valid``, ``taken_cells`` and ``taken_head`` at a pulse, formed from a head length and link
buffers that have not been loaded yet. No register takes them, because there is no ``take`` in those cycles.

Synthesis of the mended RTL gives 110,236 cells and 4,556,914 um2 with an estimated 0.16 ns to spare, against
109,896 cells, 4,554,968 um2 and 0.23 ns for release 1.4.
The registers are the same 20,228. A variant that left the other first-part registers without a reset gave 111,064
cells, so we take these differences to come from restructuring by synthesis rather than from the reset itself.

Not checked
-----------

- The routed netlists were not rebuilt from the mended RTL, so ``bench-gate`` and ``eco-bench-gate`` stay failing
  until the next layout. The synthesized netlist stands in for them here.
- Equivalence, sign-off and the mutant runs were not made on the mended RTL.
