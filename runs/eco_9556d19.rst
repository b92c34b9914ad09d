ECO revision on the base of the 520-cycle rule
===============================================

``make eco`` ran the ECO stage (record ``eco_transition_hold``) on the routed base of commit ``9556d19``, inside
``make signoff`` from a clean clone.
The stage is the one developed on the earlier base, unchanged; it found its nets and cells by query on the new one.
Its routed DEF has the same SHA-256 in that clone and in a trial clone of the same base.

Rounds
------

Each line comes from the stage's round table (``build/eco/transitions.rounds.txt`` and ``hold.rounds.txt``),
timed by the stage's own extraction with sign-off's capacitance scale.

.. code-block:: text

   eco round 0 slow: pins over 0.70 ns 414 (worst 0.89 ns), over 0.65 ns 785, setup 0.273 ns, hold 0.196 ns
   eco round 1: 277 nets over the target, 81 drivers sized, 194 wires buffered, 550 nets routed again
   eco round 1 slow: pins over 0.70 ns 1 (worst 0.71 ns), over 0.65 ns 8, setup 0.276 ns, hold 0.195 ns
   eco round 2: 5 nets over the target, 4 drivers sized, 1 wires buffered, 10 nets routed again
   eco round 2 slow: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 1, setup 0.276 ns, hold 0.195 ns
   eco round 3: 1 nets over the target, 0 drivers sized, 1 wires buffered, 2 nets routed again
   eco round 3 slow: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 0.276 ns, hold 0.195 ns
   eco before hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.674 ns, hold 0.029 ns
   eco hold repair: 43 cells added, 0 resized, 83 nets routed again
   eco after hold repair fast: pins over 0.70 ns 0 (worst 0.00 ns), over 0.65 ns 0, setup 2.674 ns, hold 0.066 ns

.. list-table::
   :header-rows: 1

   * - step
     - pins over 0.7 ns, slow
     - hold at 60 ps, fast (ns)
     - setup, slow (ns)
   * - routed base
     - 414, worst 0.89 ns
     - +0.029
     - +0.273
   * - after the transition rounds
     - 0
     - +0.029
     - +0.276
   * - after the hold step
     - 0
     - +0.066
     - +0.276

Changes
-------

From ``build/eco/changes.tsv``, which ``make eco`` writes and ``make handoff`` copies beside the ECO's views:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - cells
   * - wire buffers added
     - 196
     - 190 ``buf_2``, 2 ``buf_4``, 3 ``buf_8``, 1 ``buf_16``
   * - hold buffers added
     - 43
     - ``buf_1``
   * - drivers resized
     - 84
     - 29 ``inv_1`` to ``inv_2``, 20 ``buf_1`` to ``buf_2``, 16 ``inv_2`` to ``inv_4``, 12 ``inv_4`` to ``inv_8``, and 7 more
   * - of those, moved
     - 31
     - up to 19.4 um, every one a resized driver
   * - base cells removed
     - 0
     -

31 of the base's 147,912 instances moved (0.02%, against 3%).
The 43 hold buffers take 312 um2, 0.012% of the 2,587,525 um2 of standard cells (against 2%), and every buffer the
ECO added, 239 in all, takes 0.084% (the ECO check's bound).

The clock spread
----------------

The target check, with the stage's own extraction, read the ``clk`` spread of the ECO layout at 0.166 ns at the slow
corner, over the own limit of 0.16 ns, where the base reads 0.145 ns; the latest register is the same in both.
With sign-off's SPEF of the ECO layout it reads 0.157 ns, and that is the figure the target check judges once
sign-off has run.
We looked for the cause before accepting that margin.
The net above the latest leaf, ``clknet_7_81__f_clk``, gained 12 fF, of which 16.6 fF is coupling to one address
net of the payload strips that the ECO routed again beside it, less what other nets gave up.
Three changes were tried on a copy of the base and none was kept:

- A length bound on every clock net, which the router routes first and rips up last: the same 19 clock nets changed
  by the same short jogs, and the spread did not move.
- A trim window of 0.135 ns in the base, to leave the ECO room: the trim took 2,567 leaves and ended at 0.145 ns.
- Twice the usual spacing on every net that the ECO routes: the transition rounds stopped converging, with 10 pins
  over 0.7 ns (worst 1.19 ns) after four rounds, because the wider nets took longer ways.

Sign-off
--------

``signoff run signoff/frydek_bhs_eco.toml --record`` gave SIGNOFF PASS with 30 checks (record ``signoff_9556d19``).
Setup slack is +0.303 ns at the slow corner, hold slack +0.067 ns at the fast corner with 60 ps of uncertainty, and
the worst transition 0.674 ns at the slow corner against 0.7 ns.
``cells_moved`` read 31 against its goal of 4,437, and ``frozen`` found no change to the clock tree, pins, pin order,
outline, ports or TopMetal1.
DRC with the kit's 590 main rules, LVS, antennas and IR drop passed, as did the bench on the ECO netlist and the
mutant and coverage checks, which run on the same RTL as the base's.
The own checks (``check-eco``, the equivalence with the base's routed netlist, the target check with sign-off's SPEF,
the scan shift and the X check) passed on the ECO layout in the same ``make signoff``.
