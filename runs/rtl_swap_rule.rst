RTL change after freeze: the commit rule
========================================

The bench case ``swap_walk`` failed on the frozen RTL (record ``swap_walk``).
A swap 16 cycles after its commit came before the plan store's walk of the armed plan had ended, so the swap
superframe sent guard words where dummy frames were due after the last data part, on every carrier.
The walk ends 4n + 6 cycles after the commit pulse for plans of n entries, so the interface note's 16 cycles covered
plans of up to 2 entries only.
This is the reason for the change, which is the first to the RTL since the freeze.

Change
------

The swap now takes the first ``sf_pulse`` sampled at least 520 cycles after the commit executes.
The largest plan has 128 entries on every carrier, its walk ends 518 cycles after the commit pulse, and the pulse
reaches the configuration unit one cycle after the port, so a port pulse at 520 cycles leaves two cycles spare.

- ``bhs_config``: the swap counter grows from 4 to 10 bits and ends at 520, derived from ``NUM_CARRIERS`` and
  ``PLAN_ENTRIES`` (commits ``f61ca61``, ``bf42f30``).
- ``bhs_carrier_walker``: its own search for the last dwell with a data part goes, since it served only a swap that
  cut the walk short (32 registers and their logic, ``d7a0fdd``).
- ``bhs_plan_store``: the drop of walk reads at a swap goes for the same reason (``d7a0fdd``).
- The interface note, the specification and the model-check note state the new rule.

The change was reviewed before it landed (design review, S1 to S5).
The review showed that the notes named the wrong pulse for superframes under 520 cycles and that a port pulse one
cycle short of the rule still swapped with the counter ending at 519; both are fixed in ``bf42f30``.
The bench assertion ``a_swap_after_walk`` now fails any swap that finds the walk or one of its reads in flight.
It fired in ``commit_sweep`` on the 16-cycle RTL:

::

   [62851000] %Error: bhs_design_rules.sv:215: Assertion failed in frydek_bhs_tb.dut.u_plan_store.u_plan_store_rules.a_swap_after_walk: swap during the walk of the armed plan: armed_known 0, walk_busy 1, reads 111, steps 11

Results
-------

All eighteen runs of ``make bench`` pass on the new RTL (RTL tree ``c87434f``), ``swap_walk`` among them.

.. list-table::
   :header-rows: 1

   * - item
     - frozen RTL (tree ``7933cac``)
     - new RTL (tree ``c87434f``)
   * - synthesized cells, synthesis's own count
     - 113,205
     - 113,537
   * - registers
     - 21,235
     - 21,209
   * - outline
     - 3471.84 x 2181.06 um
     - unchanged

The outline is unchanged, and the layout of the new netlist is in the sign-off record of the base.
Its first routing showed a fault in the flow that the old netlist had not met: the macro clock taps were chosen
among the trees of both clocks, and payload strip 14, beside the ring node, took a ``ring_clk`` leaf.
Sign-off's crossing and equivalence checks failed it (the strip's ``A_CLK`` on ``ring_clk``), and the taps are now
taken from the macro's own clock (``be57da8``).
