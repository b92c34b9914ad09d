ECO for the extended-temperature stepping
=========================================

The next stepping raises the hold uncertainty from 40 ps to 60 ps and cuts the transition limit from 1.0 ns to
0.7 ns.
``make eco`` at commit ``8611cfe`` read the routed base of commit ``8ad1128`` (DEF SHA-256 beginning ``64abcf7f``),
repaired it in ``build/eco/`` and wrote ``frydek_bhs_eco.route.def``, ``.v``, ``.sdc`` and the GDS.
The clock tree, macros, pins and grid were left as they were.

Cause
-----

On the routed base, extracted with the kit's rules and the capacitance taken 1.12 times, 554 pins on 200 nets were
over 0.7 ns at the slow corner, the worst at 0.95 ns, and none at the fast corner.
None was on a clock net.
With sign-off's parasitics of the same layout the target check had counted 579 pins, the worst at 0.96 ns.
Hold at 60 ps kept +0.043 ns at the fast corner and +0.264 ns at the slow one, so only the transitions needed work.

We grouped the 200 nets by their driver and routed length before editing.
A net crosses a strip row when its pins lie on both sides of a row of macros, so its wire runs through a gap.

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - pins over 0.7 ns
     - routed length
     - crossing a strip row
   * - register outputs in the strip channels, 137 of them the macro output registers fixed at ``A_DOUT``
     - 142
     - 425
     - 300 to 600 um
     - 2
   * - repeaters of the base's repair (``inv_1`` to ``inv_8``, ``buf_1``, ``buf_2``)
     - 53
     - 119
     - 300 to over 1,000 um
     - 20
   * - logic gates (``a22oi_1``, ``o21ai_1``, ``nand4_1``, ``buf_2``)
     - 5
     - 10
     - under 300 um
     - 0

The largest group is the crossbar's input, since each macro output register is an ``sdfrbpq_1`` that drives the
next scan flop beside it and a crossbar gate about 430 um along its channel.
No net had a fanout over 5, and no port net was over the limit.

Fix
---

The transition step times the slow corner alone and repairs the nets over 0.65 ns, worst first.
A placed driver that has no pin on a clock network gets the next larger size of its cell that brings the net under
0.65 ns without taking a net into it over that.
Registers, clock gates and fixed cells keep their size, so every other net gets a buffer at the middle of its
routed wire from the driver to its far loads, sized from ``buf_2`` up, and loads within 30 um of the driver stay on
it.
Each round legalizes its new and resized cells with every other cell locked, routes the nets at their pins again
and extracts the layout once more.
The hold step then times the fast corner alone and repairs hold at 60 ps with 20 ps of margin.

Our first version put the buffer halfway along the straight line from the driver to its loads.
For a register in a strip channel whose scan successor lies beyond the next strip row, that point fell on the strip,
and the legalizer moved the buffer 230 um to the far side, so the register kept a wire of 577 um.
After four rounds 4 pins of that net stayed at up to 0.87 ns.
The step now walks the routed wire and takes its middle, or the nearest point along it that lies in a row, since a
gap between the columns has no rows.

.. code-block:: text

   eco round 0 slow: pins over 0.70 ns 554 (worst 0.95 ns), over 0.65 ns 1095, setup 0.341 ns, hold 0.264 ns
   eco round 1: 396 nets over the target, 138 drivers sized, 252 wires buffered, 774 nets routed again
   eco round 1 slow: pins over 0.70 ns 4 (worst 0.81 ns), over 0.65 ns 23, setup 0.348 ns, hold 0.264 ns
   eco before hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.693 ns, hold 0.043 ns
   eco hold repair: 15 cells added, 3 resized, 34 nets routed again
   eco after hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.693 ns, hold 0.063 ns

The hold repair found no endpoint under its margin, but the router pads endpoints that meet hold narrowly for
coupling and variation (23 of them), which took the worst from +0.043 ns to +0.063 ns.
The macro inputs keep +0.115 ns at the fast corner and +0.264 ns at the slow one at 60 ps, above the 0.08 ns that
the base's margin of 0.1 ns leaves after the ECO's 20 ps, so the hold step sets no margin of its own there.

Rounds
------

Figures of the stage's own extraction, at 60 ps of hold uncertainty.
The transition rounds time the slow corner and the hold step the fast one.

.. list-table::
   :header-rows: 1

   * - round
     - nets over 0.65 ns
     - sized
     - buffered
     - nets routed again
     - pins over 0.7 ns (worst)
     - pins over 0.65 ns
     - setup, slow
     - hold
   * - before
     -
     -
     -
     -
     - 554 (0.95 ns)
     - 1095
     - +0.341 ns
     - +0.264 ns slow, +0.043 ns fast
   * - 1
     - 396
     - 138
     - 252
     - 774
     - 4 (0.81 ns)
     - 23
     - +0.348 ns
     - +0.264 ns slow
   * - 2
     - 10
     - 7
     - 3
     - 20
     - 0
     - 1
     - +0.348 ns
     - +0.264 ns slow
   * - 3
     - 1
     -
     - 1
     - 2
     - 0
     - 1
     - +0.348 ns
     - +0.264 ns slow
   * - 4
     - 1
     - 1
     -
     - 2
     - 0
     - 0
     - +0.348 ns
     - +0.264 ns slow
   * - hold
     -
     - 3
     - 15 hold buffers
     - 34
     - 0
     - 0
     - +2.693 ns fast
     - +0.063 ns fast

Round 4 sized the buffer that round 3 had put on the one net left.
The router found no violation after any round, and no antenna violation was left.

Result
------

``make eco`` took 2 minutes 10 seconds with 8 threads from an empty ``build/eco/``: 56 seconds for the transition
step, 20 for the hold step, 3 for fill and views, and the rest for the two reports, the GDS and the change list.
The layout and netlist came out with the same SHA-256 in three runs.

Sign-off ran ``--only frozen,equiv,slack,electrical,routing,antenna,placement,macros,grid`` on the ECO's DEF in 16
minutes, and an earlier run on the same DEF added ``sdc``, ``constrained``, ``exceptions``, ``clocks`` and the
goals.
Every check passed.
Of the goals only ``cells_moved`` was measured (38, at most 4,360), since the bench and the die area were not run.
The equivalence check compared all 290 outputs, the scan outputs among them, with the base's routed netlist.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 167 s
   PASS  frozen       7 of 7 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        39 of 39 items passed, 351 s
   PASS  routing      6 of 6 items passed, 941 s
   figures: ... setup_slack_ns=0.36541 hold_slack_ns=0.060561
   SIGNOFF PARTIAL frydek_bhs_eco (not signed off): 9 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - pins over 0.7 ns, slow corner, own extraction
     - 554, worst 0.95 ns
     - 0, worst 0.669 ns
   * - worst transition, slow corner, sign-off
     - 0.96 ns
     - 0.680 ns (limit 0.7)
   * - hold at 60 ps, fast corner, sign-off's parasitics, both modes
     - +0.045 ns (target check)
     - +0.061 ns
   * - hold at 60 ps, slow corner, sign-off's parasitics, both modes
     - +0.254 ns (target check)
     - +0.254 ns
   * - setup, slow corner, sign-off, functional mode
     - +0.366 ns
     - +0.365 ns
   * - setup, slow corner, sign-off, shift mode
     -
     - +6.759 ns
   * - cells added (wire buffers, hold buffers)
     -
     - 271 (256, 15)
   * - cells resized, removed
     -
     - 146, 0
   * - cells moved, of 145,354 instances (limit 4,360)
     -
     - 38 (0.03%), all of them resized cells, up to 27.7 um
   * - nets routed again (frozen check)
     -
     - 1,328
   * - hold buffer area, share of the standard-cell area
     -
     - 108.9 um2 of 2,529,433 um2 (0.004%, limit 2%)

Of the 256 wire buffers, 211 drive the crossbar from a macro output register, 11 follow other registers, 19 follow
logic gates and 13 follow repeaters, and two more follow another wire buffer.
Of the 146 resized cells, 142 are inverters and buffers and one an ``or3_1`` that went up one size each, and 3 are
buffers that the hold repair took down to ``buf_1``.
The worst pin at sign-off, ``B1`` of an ``a22oi_1`` about 780 um from the inverter that drives it, read 0.649 ns in
the stage's extraction, so sign-off read 30 ps more there.
``make eco-equivalence`` proved the ECO's netlist equal to the base's, register by register with the scan ports
compared, in 4 seconds, and sign-off's ``equiv`` passed with the base's routed netlist as its reference.

Unchecked
---------

* DRC, LVS, IR drop, power, crossings, the bench on the netlist and the rest of a full sign-off were not run on the
  ECO layout.
* The project's own target check (clock trees, macro lead, hold at 60 ps) was not run on the ECO layout; the
  frozen check found no change in the clock tree.
* The sign-off configuration cannot state the 0.7 ns transition limit itself, because the locked limits set it at
  1.0 ns, so the electrical check holds the layout to the limit that the ECO constraints set.
