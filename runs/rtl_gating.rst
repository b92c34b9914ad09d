Clock gating of release 1.1
===========================

The power record of release 1.0 (record ``power_1_0``) found 8,708 registers clocked every cycle, 48.0 mW of the
block's 106.1 mW, though most of them hold their value in nearly every cycle of the workload.
The payload wrappers' mask, data and output registers and the free-cell bitmap alone were 4,240 registers and
24.8 mW, and the walker's dwell registers changed in under 0.02% of the cycles.
That record is the reason for this change to the RTL after its freeze (commit ``ff56911``).

Change
------

* The payload wrapper's 64-bit mask register held one bit of information, because every write stores exactly one
  32-bit half.
  It is replaced by the half bit, whose value and inverse drive the mask pins.
  Both halves of the data input always took the same piece, so one 32-bit register serves both.
* The link, descriptor and plan wrappers write whole words, so their mask pins are tied to all ones and their mask
  registers are gone.
* In every wrapper the address and the write data are gated on their own request, and the output register on the
  cycle in which a read settles at the macro outputs, each payload half on its own.
* The free-cell bitmap is gated in its 16 groups of 64 on the take and the five frees that hit the group.
* The walker's dwell registers are gated in six groups on the walk's own load conditions, and each carrier's
  frame descriptor, read in flight, lookahead cell and buffer links, and the drain's chain queue, on theirs.
* Every new gate has ``scan_en`` as its test enable, and the bitmap's gates, whose registers carry a reset, are
  also open while the core reset is asserted.

A reader who had no part in the change worked seven cases through it and ran the parent RTL in lock-step with it;
the design review table gives the cases and found no fault.
A follow-up in commit ``76b170d`` takes the dequeue out of the head cache gate's enable, because that gate's clock
came 0.87 ns before its registers' and the enable path was the worst setup path (+0.169 ns) of the routed layout
of ``ff56911``.

Result
------

Synthesis of ``ff56911`` and the flow of that commit through routing, then ``signoff run --only power`` on the
routed layout with the bench's workload run, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ``ff56911``
   * - synthesized cells
     - 113,516
     - 107,466
   * - registers, clock gates
     - 21,209, 248
     - 19,598, 395
   * - power on the workload run (mW)
     - 106.13
     - 47.47
   * - registers (mW)
     - 48.88
     - 13.43
   * - ``clk`` and ``ring_clk`` tree buffers (mW)
     - 27.46
     - 12.98
   * - trim buffers (count, mW)
     - 2,411, 9.29
     - 2,655, 3.36
   * - SRAM macros (mW)
     - 12.24
     - 12.13
   * - hold buffers (count, mW)
     - 4,938, 2.66
     - 2,728, 0.12
   * - hold buffers, share of the cell area
     - 2.59%
     - 1.04%

The power figures are sign-off's instance power, summed by class with the names of record ``power_1_0``.
The hold-buffer shares in this table are the ``hold*`` cells' area over the routed DEF's standard-cell area
without fill, which reads 2.59% on the release where the record counts 2.57% against sign-off's cell area.

.. code-block:: text

   PASS  power        4 of 4 items passed, 410 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=47.465

The hold buffers sit mostly in front of the macros' input pins (record ``power_1_0``), and the mask and data pins of
each payload macro are now driven by 33 registers in place of 128.
How the repairs shared their delay among those pins was not traced.
The hold buffers' power fell further, since the data registers now change only on writes.
The layout of this run was not signed off; the release's figures are in its own records.
